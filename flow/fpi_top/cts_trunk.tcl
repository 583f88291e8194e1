# clock trunk and first split of the top's tree
#
# The clock pin sits at the southwest corner, 240 um from the hub. Left to the
# tree builder, the root buffer was reached at 212 ps and the clock gates only
# at the leaves of the register tree, so the gated registers stood at 700 ps and
# more. The trunk is built here along the south margin and up the hub. Its root
# drives the partitions' clock pins through buffers of their own, and two
# groups with a tree each, the clock gates and the other registers. The branch
# balance after the tree then delays the early groups.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L

# hub centre, and the south margin below the southern slices
set west_box [[$block findInst u_slice0] getBBox]
set east_box [[$block findInst u_slice1] getBBox]
set hub_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
set hub_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set margin_y [expr {([[$block getCoreArea] yMin] + [[[$block findInst u_slice2] getBBox] yMin]) / 2.0 / $dbu}]

# trunk buffers about every 50 um
set clock_port_net [[$block findBTerm clk] getNet]
set trunk_points [list [list 2.0 $margin_y]]
for {set x 50.0} {$x < $hub_x - 25.0} {set x [expr {$x + 50.0}]} {
  lappend trunk_points [list $x $margin_y]
}
lappend trunk_points [list $hub_x $margin_y]
for {set y [expr {$margin_y + 45.0}]} {$y < $hub_y - 25.0} {set y [expr {$y + 45.0}]} {
  lappend trunk_points [list $hub_x $y]
}
lappend trunk_points [list $hub_x $hub_y]

# insert_buffer appends a number to the names it is given, so each new buffer
# is found as the driver of the pins it took over.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set trunk_net $clock_port_net
set count 0
foreach point $trunk_points {
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set load $iterm
      break
    }
  }
  set name clock_trunk_[incr count]
  insert_buffer -buffer_cell $trunk_cell -net [get_nets [$trunk_net getName]] -location $point \
    -buffer_name $name -net_name ${name}_net
  set trunk_net [[[driver_of [$load getNet]] findITerm Y] getNet]
}
set trunk_net [$trunk_net getName]
puts "clock trunk: [llength $trunk_points] buffers, root net $trunk_net"

# groups on the root net, each root at the centre of its pins
set partition_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [[$block findNet $trunk_net] getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[$master isBlock]} {
    lappend partition_pins $pin
  } elseif {[string match {ICG*} [$master getName]]} {
    lappend gate_pins $pin
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend register_pins $pin
  }
}
# partitions
# Each partition's pin gets a buffer of its own just outside its edge, fed
# straight from the root, and the search partition's pin a chain along the
# channel, so that the partitions' registers are reached about when the top's
# are. The tree builder's own tree for these five pins reached them at 360 to
# 440 ps.
set root_location [list $hub_x $hub_y]
foreach pin $partition_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set step [expr {$pin_x < $hub_x ? 3.0 : -3.0}]
  set points [list [list [expr {$pin_x + $step}] $pin_y]]
  for {set x [expr {$pin_x + $step - 50.0}]} {$x > $hub_x + 25.0} {set x [expr {$x - 50.0}]} {
    lappend points [list $x $pin_y]
  }
  set loads [list $pin]
  set count 0
  foreach point $points {
    set name clock_partition_[incr count]
    insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location $point \
      -buffer_name $name -net_name ${name}_net
    set buffer [driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
    set loads [list [get_pins [$buffer getName]/A]]
  }
  puts "clock to [get_full_name $pin]: [llength $points] buffers"
}

set group_roots [dict create]
foreach {group pins} [list gates $gate_pins registers $register_pins] {
  if {[llength $pins] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  set name clock_${group}_root
  insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location $centre \
    -buffer_name $name -net_name ${name}_net
  set root [driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
  # The tree builder skips a net whose driver is one of its own buffer cells
  # inserted for timing (CTS-0105), so the group roots are marked as netlist cells.
  $root setSourceType NETLIST
  dict set group_roots $group [$root getName]
  puts "clock group $group: [llength $pins] pins behind [$root getName]"
}
set clock_register_root [dict get $group_roots registers]

# nets that get a tree: the two groups, every gated clock and the divided clock
set cts_nets {}
dict for {group name} $group_roots {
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
