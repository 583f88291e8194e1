source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/clock_leaves.tcl
source $flow_dir/report.tcl
source $flow_dir/eco_cones.tcl

set stage_start [clock seconds]
proc step_done {step} {
  global step_start
  set now [clock seconds]
  puts [format "eco: %-16s %5d s" $step [expr {$now - $step_start}]]
  set step_start $now
}
set step_start $stage_start

read_stage $base_dir/6_final.odb $corners
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the base placement, for the count of moved cells
set base_places [dict create]
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
add_keepouts
global_route -start_incremental
step_done read

# changed endpoints
eco_read_netlist $build_dir/1_synth.v
set patched_endpoints [eco_patched_endpoints]
set block_endpoints [eco_block_endpoints]
set changed {}
set new_registers {}
dict for {key net} $patched_endpoints {
  if {![dict exists $block_endpoints $key]} {
    if {![string match reg:* $key]} {
      utl::error FLW 45 "eco: the patched netlist has $key, which the block lacks"
    }
    lappend new_registers $key
  } elseif {[eco_patched_word $net] != [eco_endpoint_word [dict get $block_endpoints $key]]} {
    lappend changed $key
  }
}
dict for {key object} $block_endpoints {
  if {![dict exists $patched_endpoints $key]} {
    utl::error FLW 46 "eco: the block has $key, which the patched netlist lacks"
  }
}
puts "eco: [llength $changed] endpoints changed, [llength $new_registers] new registers"
foreach key [concat $changed $new_registers] {
  puts "eco:   $key"
}
step_done compare

# new registers
# Each takes the scan flop of its size and flavour, as the flow swaps every
# flop, and keeps its name from the patched netlist. Its output is known
# before any cone is copied, since the cones read it.
set eco_added {}
set new_flops {}
foreach inst $patched(instances) {
  set key [eco_register_key $inst]
  if {$key ni $new_registers} {
    continue
  }
  set master $patched(master:$inst)
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    utl::error FLW 47 "eco: no scan flop for $inst ($master)"
  }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $inst]]
  set output [odb::dbNet_create $block [eco_new_name eco_net]]
  [$flop findITerm QN] connect $output
  set eco_resolved([dict get $patched(pins:$inst) QN]) $output
  lappend eco_added $flop
  lappend new_flops [list $flop $inst]
}

# cones
# Every attach point is found before any net is reused, since the buffers
# between an attach point and its endpoint change their function.
set attach_points [dict create]
foreach key [concat $changed $new_registers] {
  if {$key in $new_registers} {
    foreach entry $new_flops {
      if {[eco_register_key [lindex $entry 1]] eq $key} {
        dict set attach_points $key [[lindex $entry 0] findITerm D]
      }
    }
  } else {
    dict set attach_points $key [eco_attach_point [dict get $block_endpoints $key]]
  }
}
eco_index_block
step_done index

proc pin_centre {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set old_nets {}
set touched [dict create]
set eco_rewired {}
set centre_x 0
set centre_y 0
dict for {key object} $attach_points {
  lassign [pin_centre $object] x y
  incr centre_x $x
  incr centre_y $y
}
set centre [list [expr {$centre_x / [dict size $attach_points]}] [expr {$centre_y / [dict size $attach_points]}]]
dict for {key object} $attach_points {
  set patched_net [dict get $patched_endpoints $key]
  # the new registers are not placed yet, so their cones look from the centre of the others
  set eco_reference [expr {$key in $new_registers ? $centre : [pin_centre $object]}]
  set before [llength $eco_added]
  if {$key ni $new_registers && [eco_rewire $object $patched_net]} {
    puts "eco:   $key kept its gate, [expr {[llength $eco_added] - $before}] cells added"
    continue
  }
  set net [eco_resolve $patched_net]
  puts "eco:   $key copied, [expr {[llength $eco_added] - $before}] cells added"
  set old [$object getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    dict set touched [$old getName] 1
    $object disconnect
  }
  $object connect $net
  dict set touched [$net getName] 1
}
foreach entry $eco_rewired {
  lassign $entry gate pin old new
  lappend old_nets $old
  dict set touched $old 1
  dict set touched $new 1
}
set eco_removed {}
set eco_sweep_inputs {}
foreach name [lsort -unique $old_nets] {
  eco_sweep $name
}
puts "eco: [llength $eco_added] cells added, [llength $eco_removed] removed, [llength $eco_rewired] pins moved on kept gates"

# every endpoint against the patched netlist once more
array unset block_words
set block_endpoints [eco_block_endpoints]
set wrong 0
dict for {key net} $patched_endpoints {
  if {[eco_patched_word $net] != [eco_endpoint_word [dict get $block_endpoints $key]]} {
    puts "eco: $key still differs"
    incr wrong
  }
}
if {$wrong > 0} {
  utl::error FLW 48 "eco: $wrong endpoints differ from the patched netlist after the patch"
}
step_done cones

# placement of the new cells
# Each new cell starts at the mean of the pins that it connects to, pulled into
# the bank strip nearest to it, since the changed logic feeds the macros. The
# means are taken again a few times, because new cells also connect to each
# other.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set strips {}
foreach {west east} [lsort -integer -index 0 $banks] {
  lappend strips [list [[lindex $west 1] xMax] [[lindex $east 1] xMin]]
}
set core [$block getCoreArea]
set new_cells [dict create]
foreach inst $eco_added {
  dict set new_cells [$inst getName] 1
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set pass 0} {$pass < 5} {incr pass} {
  foreach inst $eco_added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ($pass > 0 || ![dict exists $new_cells [[$other getInst] getName]])} {
          lappend points [pin_centre $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [pin_centre $bterm]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set nearest {}
    foreach strip $strips {
      lassign $strip low high
      set inside [expr {min(max($x, $low), $high)}]
      if {$nearest eq "" || abs($inside - $x) < abs($nearest - $x)} {
        set nearest $inside
      }
    }
    $inst setLocation [expr {$nearest - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
}
foreach inst $eco_added {
  $inst setPlacementStatus PLACED
}

# clock leaves and scan chains of the new registers
# A new register joins the nearest leaf buffer of its clock. It goes into the
# shortest scan chain, so that the chains stay balanced, right after the
# nearest flop of that chain, one on its own leaf where there is one, and takes
# that flop's scan enable.
proc clock_root {net} {
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port:[eco_plain_name [$bterm getName]] $inverted]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate:[eco_plain_name [$inst getName]] $inverted]
    }
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|CKINV)} [[$inst getMaster] getName]] && [llength [leaf_sinks $inst]] > 0} {
    lappend leaves [list $inst [clock_root [[$inst findITerm A] getNet]]]
  }
}

# The scan input of the next flop, found from a net through buffers and
# inverters, with whether the net itself holds it.
proc scan_successor {net} {
  set front [list $net]
  set direct 1
  while {[llength $front] > 0} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $iterm $direct]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next_front [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next_front
    set direct 0
  }
  return {}
}

set scan_chain [dict create]
set chain_lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set length 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set successor [scan_successor $net]] ne ""} {
    set flop [[lindex $successor 0] getInst]
    dict set scan_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend chain_lengths $length
}
puts "eco: scan chains of $chain_lengths flops"

foreach entry $new_flops {
  lassign $entry flop patched_name
  set clock_net [dict get $patched(pins:$patched_name) CLK]
  if {[info exists patched(driver:$clock_net)]} {
    set root [list gate:[lindex $patched(driver:$clock_net) 0] 0]
  } else {
    set root [list port:$clock_net 0]
  }
  lassign [$flop getLocation] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf buffer leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $buffer $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 49 "eco: no clock leaf of [lindex $root 0] for [$flop getName]"
  }
  set leaf_net [[[lindex $best 0] findITerm Y] getNet]
  [$flop findITerm CLK] connect $leaf_net
  dict set touched [$leaf_net getName] 1

  set shortest [lsearch -exact $chain_lengths [tcl::mathfunc::min {*}$chain_lengths]]
  set previous {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $scan_chain $name] || [dict get $scan_chain $name] != $shortest} {
      continue
    }
    set successor [scan_successor [[$inst findITerm QN] getNet]]
    if {$successor eq "" || ![lindex $successor 1]} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    # a flop on another leaf ranks after every flop on this one, and one
    # behind another clock gate after both
    set rank [expr {abs($other_x - $x) + abs($other_y - $y)}]
    set other_clock [[$inst findITerm CLK] getNet]
    if {$other_clock ne $leaf_net} {
      incr rank 1000000000
    }
    if {[clock_root $other_clock] ne $root} {
      incr rank 1000000000
    }
    if {$previous eq "" || [lindex $previous 2] > $rank} {
      set previous [list $inst [lindex $successor 0] $rank]
    }
  }
  if {$previous eq ""} {
    utl::error FLW 50 "eco: no flop of scan chain $shortest for [$flop getName]"
  }
  lassign $previous other next
  set enable [[$other findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect [[$other findITerm QN] getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  foreach net [list $enable [[$other findITerm QN] getNet] [[$flop findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  dict set scan_chain [$flop getName] $shortest
  lset chain_lengths $shortest [expr {[lindex $chain_lengths $shortest] + 1}]
  puts "eco: [$flop getName] on [[lindex $best 0] getName], chain $shortest after [$other getName]"
}
puts "eco: scan chains of $chain_lengths flops"
step_done clocks_scan

# legalization with every other cell locked
proc legalize_new_cells {} {
  global block base_places
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells
step_done legalize

# timing of the new logic
# The patched netlist's gates were sized for no wires. Only the new cells and
# the nets that the patch touched may be resized or buffered, on the placement
# estimate, so that the rest of the block keeps its extracted timing.
estimate_parasitics -placement
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} {
    lappend frozen $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    lappend frozen $net
  }
}
foreach object $frozen {
  $object setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold buffers go in front of loads, and the resizer skips loads that it may not
# touch, so the kept cells are freed and only their nets stay frozen.
foreach object $frozen {
  if {[string match *dbInst* $object]} {
    $object setDoNotTouch 0
  }
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use [get_lib_cells $hold_cells]
foreach object $frozen {
  $object setDoNotTouch 0
}
legalize_new_cells
step_done repair

# counts against the base revision
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    incr added
  } elseif {[dict get $base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: $added cells added, $moved moved, [llength $eco_removed] removed, [expr {$added + $moved}] added or moved"

# routing
# Nets whose pins changed lose their wires, and the incremental route gives
# them new ones. The rest of the block keeps its routing.
foreach name $eco_sweep_inputs {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [dict get $base_places $name] eq [list {*}[$inst getLocation] [$inst getOrient]] &&
      [dict get $base_masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
step_done global_route

set route_arguments [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter 30 -or_seed 1 -verbose 1]
file delete $report_dir/eco_drc.rpt
detailed_route {*}$route_arguments
for {set repairs 0} {$repairs < 3 && [check_antennas -report_file $report_dir/eco_antennas.txt] > 0} {incr repairs} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_arguments
}
set handle [open $report_dir/eco_drc.rpt a+]
seek $handle 0
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  utl::error FLW 52 "eco: $violations router violations left, listed in $report_dir/eco_drc.rpt"
}
step_done detailed_route

# The patched block takes the place of the routed one, so the flow's own
# post-route repair and final stage run on it next.
write_db $build_dir/5_route.odb
report_stage eco_functional
puts [format "eco: %-16s %5d s" total [expr {[clock seconds] - $stage_start}]]
