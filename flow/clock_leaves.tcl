# Clock leaves that are slow or reach far, split after the tree is built and
# again on the global route's parasitics.
#
# The tree builder's leaves can reach 60 um from their driver. The
# placement estimate gave one such leaf of the slice 54 ps of slew at SS, and the
# extracted route 197 ps at TT, so a leaf is split both on its estimated slew and
# on its reach. Each split leaf becomes two halves along its longer side, each
# behind a buffer of its own at its centre; a leaf of fewer than four sinks that
# reaches far gets one buffer at its centre.

proc leaf_reach {driver sinks} {
  lassign [$driver getLocation] x0 y0
  set reach 0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 0] - $x0) + abs([lindex $sink 1] - $y0))}]
  }
  return $reach
}

# The sinks of a leaf buffer as {x y pin}, or none where it drives a buffer, a
# clock gate or a partition. The tree builder's dummy loads drive nothing and
# are no sinks.
proc leaf_sinks {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      return {}
    }
    if {[$master isBlock] && ![string match {fakeram*} [$master getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $sinks
}

# Far leaves
# The tree builder's last branch buffers stand at the taps of its H-tree, and
# on a gated net they drive the registers themselves, up to 44 um away. The
# placement and global-route estimates gave such a slice leaf under 55 ps of
# slew, where the extracted route gave 140 ps at TT. Each such buffer is moved
# to the centre of its sinks, which adds no cell.
proc relocate_far_leaves {reach_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]]} {
      continue
    }
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] == 0 || [leaf_reach $inst $sinks] <= $reach_limit * $dbu} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    incr moved
  }
  puts "far leaves: $moved buffers moved to their sinks"
  return $moved
}

proc insert_leaf_buffer {sinks buffer_cell count_name} {
  upvar $count_name count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
    lappend pins [get_pins [lindex $sink 2]]
  }
  set centre [list [expr {$sum_x / double([llength $sinks]) / $dbu}] [expr {$sum_y / double([llength $sinks]) / $dbu}]]
  set name clock_split_[incr count]
  while {[[ord::get_db_block] findInst $name] ne "NULL"} {
    set name clock_split_[incr count]
  }
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre -buffer_name $name -net_name ${name}_net
}

proc split_slow_leaves {limit reach_limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_split_|clock_delay_|macro_clock_)} [$inst getName]]} {
      continue
    }
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] == 0} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set worst [expr {max($worst, [get_property [get_pins [lindex $sink 2]] slew_max])}]
    }
    set reach [expr {[leaf_reach $inst $sinks] / double($dbu)}]
    if {$worst < $limit && $reach <= $reach_limit} {
      continue
    }
    if {[llength $sinks] < 4} {
      insert_leaf_buffer $sinks $buffer_cell count
      incr added
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set middle [expr {[llength $sinks] / 2}]
    insert_leaf_buffer [lrange $sinks 0 [expr {$middle - 1}]] $buffer_cell count
    insert_leaf_buffer [lrange $sinks $middle end] $buffer_cell count
    incr added 2
  }
  return $added
}

# Rounds of splitting against a slew limit in ps at SS, each legalized and
# estimated again with the given parasitics (placement or global_routing).
proc split_leaves_rounds {rounds limit {parasitics placement}} {
  global clock_leaf_reach clock_split_buffer
  for {set round 0} {$round < $rounds} {incr round} {
    set added [split_slow_leaves $limit $clock_leaf_reach $clock_split_buffer]
    puts "slow or far leaves round $round ($parasitics): $added buffers"
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -$parasitics
  }
}
