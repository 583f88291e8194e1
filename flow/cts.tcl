source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

read_stage $build_dir/3_place.odb {ss ff}
set_dont_use $dont_use
read_constraints $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire is 51 ohm/um, the resistance of M2. The tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# memories off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers, so the memories' clock pins are taken off and hung on a leaf of the
# register tree once it is built. Partitions stay on the macro tree, which the
# tree builder balances against their own insertion delay from their timing views.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match {fakeram*} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    lappend macro_clocks [list $inst $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# clock gates
# The RTL names the smallest gate. Each gate drives the root buffer of its own
# branch, so a stronger LVT gate keeps the branches' delays alike.
foreach inst [$block getInsts] {
  if {[string match {ICGx*} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# clock tree
# A level can build its own trunk first and name the nets that get a tree.
set cts_nets {}
if {[file exists $flow_dir/$level/cts_trunk.tcl]} {
  source $flow_dir/$level/cts_trunk.tcl
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none \
  {*}[expr {[llength $cts_nets] > 0 ? [list -clk_nets [join $cts_nets " "]] : {}}]

# The clock wires are routed on M4 to M6. A partition's leaves are short and
# extract closer to the platform's estimate, which its later steps use. The
# top's trunk and branches run hundreds of microns on M5: at the platform's
# 51 ohm/um its branch balance read the gated branches about 100 ps later than
# the routed tree of release 1.0 did, so the top keeps M5's wire for the clock.
source $platform_dir/setRC.tcl
if {[llength $partitions] > 0} {
  set_wire_rc -clock -layer M5
}

# Each macro clock pin joins the register leaf net whose driver lies nearest to it.
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The pin gets a leaf buffer of its own on the net that feeds the nearest leaf
# buffer, so it is clocked with the registers around it.
set macro_buffer_count 0
foreach entry $macro_clocks {
  lassign $entry inst iterm root_name
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 10 "no register leaf under $root_name for [$inst getName]"
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent
  set name macro_clock_[incr macro_buffer_count]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "%s clock from %s, beside %s, %.1f um from the pin" [$inst getName] [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
repair_clock_nets
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_func
estimate_parasitics -placement

# slow and far leaves
source $flow_dir/clock_leaves.tcl
set clock_leaf_move 20
if {[relocate_far_leaves $clock_leaf_move] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
# The top splits its leaves behind added buffers and keeps its delay buffers, as
# its signed-off tree was built. A partition's split adds no stage, and its tree
# is balanced by sizing its clock cells.
set partition_level [expr {[llength $partitions] == 0}]
split_leaves_rounds 3 $clock_sink_slew placement $partition_level

# Delay buffers on early gated branches and leaves. A level's setup can turn
# them off with clock_balance 0.
# A partition's tree is balanced by sizing its clock cells instead.
if {!$partition_level && (![info exists clock_balance] || $clock_balance)} {
  source $flow_dir/clock_balance.tcl
}

if {$partition_level} {
  balance_clock_tree $clock_sink_slew placement {100 2}
}

write_db $build_dir/4_1_cts_tree.odb
if {[info exists ::env(TREE_ONLY)]} {
  exit
}

# repair
# Hold is repaired at both corners with a margin for the flat timing of the
# hierarchy, which reads hold inside a partition a few picoseconds worse.
repair_timing -setup -setup_margin 10 -repair_tns 100
# The kit's delay cells are barred by the platform's pattern for small cells, and
# are freed for hold alone. Each memory input needs about 50 ps at every corner.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency
report_stage cts
write_db $build_dir/4_cts.odb
