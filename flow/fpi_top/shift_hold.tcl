source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/checks.tcl

# Hold misses of mode shift at SS, in a session of their own, since the repair's
# session holds mode func's constraints and every corner. Each endpoint that
# misses is written with its slack in ps. Given the endpoints (SHIFT_ENDPOINTS),
# the session reads mode func at SS instead and writes their setup slack, since
# the repair's session, with every corner, mixes the corners in axil_clk's
# latency.
read_stage $::env(SHIFT_DATABASE) {ss}
read_spef $::env(SHIFT_SPEF)
set ::clock_tree_built 1
set endpoints [expr {[info exists ::env(SHIFT_ENDPOINTS)] ? $::env(SHIFT_ENDPOINTS) : ""}]
read_constraints [expr {$endpoints eq "" ? "$project_dir/constraints/${level}_shift.sdc" : $sdc_func}]
set_propagated_clock [all_clocks]

set slacks [dict create]
if {$endpoints eq ""} {
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]
  }
  puts "shift hold at SS: [dict size $slacks] endpoints miss"
} else {
  foreach name $endpoints {
    dict set slacks $name [get_property [get_pins $name] slack_max]
  }
}
set handle [open $::env(SHIFT_FILE) w]
puts $handle [list set slacks $slacks]
close $handle
