source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/checks.tcl

# A generated clock's latency mixes the corners of a session that holds several,
# so the alignment measures in a session with the slow corner alone.
read_stage $::env(ARRIVAL_DATABASE) {ss}
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrivals $clock [sta::get_full_name $pin] [expr {1e12 * [lindex $corners 1]}]
  }
}

# the clock multiplexer's inputs, function (A2) and test (B2)
foreach input {A2 B2} {
  set pin [get_pins u_clocking.u_axil_mux.u_mux/$input]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} {
    utl::error FLW 42 "clock alignment: [dict size $times] clocks reach u_clocking.u_axil_mux.u_mux/$input"
  }
  dict for {clock corners} $times {
    dict set arrivals mux $input [expr {1e12 * [lindex $corners 1]}]
  }
}

set handle [open $::env(ARRIVAL_FILE) w]
puts $handle [list set arrivals $arrivals]
close $handle
