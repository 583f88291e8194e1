# clock trunk and first branches of the top
#
# The clock pin sits at the southwest corner. The trunk runs along the south margin
# and up the channel west of the search partition, straight to its clock pin, which
# is the farthest sink. Taps on the trunk feed the stream port registers, the hub
# and the clock divider. The branch balance after the tree then delays every
# branch that is early against the latest one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The trunk's and its taps' buffers are SLVT. On the build of commit af5322f the
# post-route repair changed the first six of them from LVT to SLVT, because the
# stream inputs' paths start at a reference pin's clock latency, which runs
# through the trunk; the build of commit 107e435, whose repair left them in LVT,
# reached the divider's root 22.9 ps later, and its flat insertion rose from
# 620.6 to 671.3 ps at SS (at most 595). The tree stage now sets the flavour.
set trunk_cell BUFx16f_ASAP7_75t_SL

# The stream port region's cells, held in place since global placement, are
# free again from here on.
set held_region [$block findRegion stream_ports]
if {$held_region ne "NULL"} {
  foreach inst [$held_region getRegionInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
set trunk_step 50.0

# legalization with a longer reach
# The hold buffers on the stream port stages' nets fill the rows at the west
# channel's mouth, and the nearest free rows beyond them can lie more than the
# legalizer's default reach of 27 um away (DPL-0036 on 19 hold buffers). A
# legalization that leaves cells without a site is run again with a reach of
# 2,000 um across and 400 um along the columns, which the legalizer takes in
# microns.
rename detailed_placement detailed_placement_within_reach
proc detailed_placement {args} {
  if {![catch {detailed_placement_within_reach {*}$args} message]} {
    return
  }
  if {[llength $args] > 0 || ![string match *DPL-0036* $message]} {
    error $message
  }
  puts "legalization: cells without a site, legalized again with a reach of 2000 by 400 um"
  detailed_placement_within_reach -max_displacement {2000 400}
}


proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# points at most one step apart along straight legs between the waypoints
proc leg_points {waypoints step} {
  set points [list [lindex $waypoints 0]]
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set pieces [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}] [expr {$y0 + ($y1 - $y0) * $piece / double($pieces)}]]
    }
  }
  return $points
}

# A chain of buffers at the points, the last one driving the loads. Each new buffer
# takes the pins of the one after it, so the first one's input stays on the loads'
# old net. insert_buffer appends a number to the names it is given.
proc buffer_chain {loads points prefix} {
  global trunk_cell
  set chain {}
  set count [llength $points]
  foreach point [lreverse $points] {
    set name ${prefix}_$count
    insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location $point \
      -buffer_name $name -net_name ${name}_net
    set buffer [driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
    set chain [linsert $chain 0 $buffer]
    set loads [list [get_pins [$buffer getName]/A]]
    incr count -1
  }
  return $chain
}

proc feed_from {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

# geometry
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fpi_search"} {
    set search $inst
  }
}
set search_box [$search getBBox]
set slice_east_box [[$block findInst u_slice3] getBBox]
set west_box [[$block findInst u_slice0] getBBox]
set east_box [[$block findInst u_slice1] getBBox]
set hub_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
set hub_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set channel_x [expr {([$slice_east_box xMax] + [$search_box xMin]) / 2.0 / $dbu}]
set margin_y [expr {([[$block getCoreArea] yMin] + [[[$block findInst u_slice2] getBBox] yMin]) / 2.0 / $dbu}]

# loads of the clock pin, by branch
set clock_port_net [[$block findBTerm clk] getNet]
set port_region [$block findRegion stream_ports]
set region_chain {}
set search_pin ""
set divider_pins {}
set region_pins {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  if {$inst eq $search} {
    set search_pin $iterm
  } elseif {[string match {u_clocking.u_divider.*} $name] || [string match {u_clocking.u_axil_mux.*} $name]} {
    lappend divider_pins [pin_of $iterm]
  } elseif {$port_region ne "NULL" && [$inst getRegion] eq $port_region} {
    lappend region_pins [pin_of $iterm]
  }
}
if {$search_pin eq ""} {
  utl::error FLW 31 "the search partition's clock pin is not on the clock port's net"
}

# trunk
lassign [pin_location $search_pin] search_x search_y
set trunk_points [leg_points [list [list 2.0 $margin_y] [list $hub_x $margin_y] [list $channel_x $margin_y] [list $channel_x $search_y]] $trunk_step]
set trunk [buffer_chain [list [pin_of $search_pin]] $trunk_points clock_trunk]
set hub_tap ""
foreach buffer $trunk point $trunk_points {
  if {abs([lindex $point 0] - $hub_x) < 0.01 && abs([lindex $point 1] - $margin_y) < 0.01} {
    set hub_tap [[$buffer findITerm Y] getNet]
  }
}
puts "clock trunk: [llength $trunk] buffers to [get_full_name [pin_of $search_pin]]"

# stream port registers, from a buffer of their own beside the clock pin
# Hung on the trunk's first buffer, their 117 um of wire slowed every later stage.
if {[llength $region_pins] > 0} {
  set box [lindex [$port_region getBoundaries] 0]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set region_chain [buffer_chain $region_pins [list [list 2.0 $margin_y] $centre] clock_ports]
  set root [lindex $region_chain end]
  $root setSourceType NETLIST
  # The stages' gates need most of a branch's delay. Taken at each gate, it was
  # 16 to 19 buffers in the channel mouth, where legalization spread one chain over
  # 147 um and clocked its registers 80 ps late. The common part goes beside the
  # clock pin instead.
  set ::clock_shared_delay [list [[lindex $region_chain 0] getName] [list 3.0 $margin_y]]
  # The registers without a clock gate get a root of their own, which the branch
  # balance delays alone, while the gates behind the first root are delayed one by one.
  set register_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $region_pins {
    if {[regexp {^(DFF|SDF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      lappend register_pins $pin
      lassign [pin_location [sta::sta_to_db_pin $pin]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $register_pins] > 0} {
    set centre [list [expr {$sum_x / [llength $register_pins]}] [expr {$sum_y / [llength $register_pins]}]]
    set register_root [lindex [buffer_chain $register_pins [list $centre] clock_ports_registers] 0]
    $register_root setSourceType NETLIST
    lappend ::clock_branch_roots [$register_root getName]
  }
  puts "clock to the stream ports: [llength $region_pins] pins behind [$root getName], [llength $register_pins] of them registers"
}

# clock divider and the clock mux's test input, from the hub's tap
if {[llength $divider_pins] > 0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $divider_pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {$sum_x / [llength $divider_pins]}] [expr {$sum_y / [llength $divider_pins]}]]
  set divider_root [lindex [buffer_chain $divider_pins [list $centre] clock_divider_root] 0]
  feed_from $divider_root $hub_tap
  puts "clock to the divider: [llength $divider_pins] pins behind [$divider_root getName]"
}

# The divider's register is the source of axil_clk and no sink of clk, so its
# leaf is left out of the leaf balance, which on the top of commit 48984b1 put
# four delay buffers ahead of the divider and the mux's test input.
set ::clock_leaf_skip {u_clocking.u_divider.*}

# axil_clk is balanced against clk at the mux's output, in function and in test
set ::clock_balance_masters {axil_clk clk}
set ::clock_mux_outputs {axil_clk u_clocking.u_axil_mux.u_mux}
set ::clock_mux_test_pins [lsearch -all -inline [lmap pin $divider_pins {get_full_name $pin}] u_clocking.u_axil_mux.u_mux/*]
if {[llength $::clock_mux_test_pins] != 1} {
  utl::error FLW 32 "the clock mux's test input is not one pin on the clock port's net: $::clock_mux_test_pins"
}

# hub
set hub_loads {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni [list [lindex $trunk 0] [lindex $region_chain 0]]} {
    lappend hub_loads [pin_of $iterm]
  }
}
set hub_chain [buffer_chain $hub_loads [lrange [leg_points [list [list $hub_x $margin_y] [list $hub_x $hub_y]] $trunk_step] 1 end] clock_hub]
feed_from [lindex $hub_chain 0] $hub_tap
set trunk_net [[[lindex $hub_chain end] findITerm Y] getNet]
puts "clock to the hub: [llength $hub_chain] buffers, root net [$trunk_net getName]"
set trunk_net [$trunk_net getName]

# groups on the hub's root net, each root at the centre of its pins
set partition_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [[$block findNet $trunk_net] getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [pin_of $iterm]
  if {[$master isBlock]} {
    lappend partition_pins $pin
  } elseif {[string match {ICG*} [$master getName]]} {
    lappend gate_pins $pin
  } elseif {[regexp {^(DFF|SDF|DLL)} [$master getName]]} {
    # Lock-up latches join the registers. One left on the hub's root net on the
    # top of commit 48984b1 made that net a leaf of one early sink, and the leaf
    # balance put four delay buffers ahead of the whole hub.
    lappend register_pins $pin
  }
}

# slices
# Each slice's pin gets a buffer of its own just outside its edge, fed from the hub's
# root, so that the branch balance can delay it alone.
set root_location [list $hub_x $hub_y]
foreach pin $partition_pins {
  lassign [pin_location [sta::sta_to_db_pin $pin]] pin_x pin_y
  set step [expr {$pin_x < $hub_x ? 3.0 : -3.0}]
  buffer_chain [list $pin] [list [list [expr {$pin_x + $step}] $pin_y]] clock_partition
  puts "clock to [get_full_name $pin]: 1 buffer"
}

set group_roots [dict create]
foreach {group pins} [list gates $gate_pins registers $register_pins] {
  if {[llength $pins] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set root [lindex [buffer_chain $pins [list $centre] clock_${group}_root] 0]
  # The tree builder skips a net whose driver is one of its own buffer cells
  # inserted for timing (CTS-0105), so the group roots are marked as netlist cells.
  $root setSourceType NETLIST
  dict set group_roots $group [$root getName]
  puts "clock group $group: [llength $pins] pins behind [$root getName]"
}
set clock_register_root [dict get $group_roots registers]

# nets that get a tree: the groups, the stream ports, every gated clock and the divided clock
set cts_nets {}
dict for {group name} $group_roots {
  lappend cts_nets [[[$block findInst $name] findITerm Y] getNet]
}
if {[llength $region_chain] > 0} {
  lappend cts_nets [[[lindex $region_chain end] findITerm Y] getNet]
}
foreach name [expr {[info exists ::clock_branch_roots] ? $::clock_branch_roots : {}}] {
  lappend cts_nets [[[$block findInst $name] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend cts_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set net [[sta::sta_to_db_pin $source] getNet]
    if {$net ne "NULL"} {
      lappend cts_nets $net
    }
  }
}
# registers behind the clock mux
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
    lappend cts_nets $net
  }
}
set cts_nets [lsort -unique [lmap net $cts_nets {$net getName}]]
puts "tree nets: [llength $cts_nets]"
detailed_placement
