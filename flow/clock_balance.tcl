proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A level's trunk can name roots of their own branches, clocks balanced against
# another one, and the clock mux whose output starts such a clock's tree.
foreach name {clock_branch_roots clock_balance_masters clock_mux_outputs clock_leaf_skip} {
  if {![info exists ::$name]} {
    set ::$name {}
  }
}

# leaves behind the clock-net repair's buffers
# repair_clock_nets cuts a clock net that is longer than its limit with a buffer
# named wire*, and on a leaf net that buffer then drives the registers from where
# the wire was cut. On the top of commit af5322f three such buffers in the hub
# drove 19 of the load stage's spare registers in the south and north margins,
# up to 120 um away: 176.5 ps of clock slew at TT on 7 of them, and clock
# arrivals about 100 ps after clk's mean at SS, which were the port skew miss
# and, through the hold repair at the stream inputs, the setup miss of
# s_load_tdata[10]. The leaves are moved and split by the names of the tree
# builder's cells (clock_leaves.tcl), which leaves these buffers out. Here the
# sinks of each such buffer are parted at their widest gap along their longer
# side until each part reaches at most clock_leaf_reach from its centre; the
# buffer takes the first part at that part's centre, and a copy of it on the
# same input net takes each other part, so no stage is added.
proc clock_pin_sinks {inst} {
  set sinks [leaf_sinks $inst]
  foreach sink $sinks {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $sink 2]]]
    set master [[$iterm getInst] getMaster]
    if {!([regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")
        && !([string match {fakeram*} [$master getName]] && [[$iterm getMTerm] getName] eq "clk")} {
      return {}
    }
  }
  return $sinks
}

proc sink_parts {sinks reach_limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $sinks])}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $sinks])}]
  set reach 0.0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y))}]
  }
  if {[llength $sinks] < 2 || $reach <= $reach_limit * $dbu} {
    return [list $sinks]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [sink_parts [lrange $sinks 0 [expr {$cut - 1}]] $reach_limit] [sink_parts [lrange $sinks $cut end] $reach_limit]]
}

# The part far from the cut, with its own driver, still stands behind every level
# of its branch's tree: on the same top the spare registers in the margins were
# clocked about 100 ps after the other registers of their clock gate, behind five
# levels of the tree and 120 um of wire. So each part's driver is fed from the
# level of the tree above it whose feed gives its registers the mean arrival at
# SS nearest that of the other registers behind the same clock gate or root.
proc clock_pin_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[clock_pin_loads [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the nets above a driver, nearest first, up to the output of its clock gate or root
proc feed_candidates {driver} {
  set nets {}
  set net [[$driver findITerm A] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set upper [driver_of_net $net]
    if {$upper eq "NULL" || ![string match {BUF*} [[$upper getMaster] getName]]
        || [$upper getName] in $::clock_branch_roots || ![string match {clkbuf_*} [$upper getName]]} {
      break
    }
    set net [[$upper findITerm A] getNet]
  }
  return $nets
}

# A feed whose wire gives the driver's input more slew than this at SS is not
# taken: from three levels up, the north margin's leaf read 237 ps there. Each
# level is tried alone and through a repeater halfway along the feed, which the
# north margin's leaf needed at every level.
set clock_feed_slew 150
set clock_feed_count 0

proc feed_part {driver part_pins} {
  set block [ord::get_db_block]
  set candidates [feed_candidates $driver]
  set top [lindex $candidates end]
  set others [lmap pin [clock_pin_loads $top] {expr {$pin in $part_pins ? [continue] : $pin}}]
  if {[llength $others] == 0} {
    return
  }
  estimate_parasitics -placement
  set reference [mean_arrival $others]
  set input [$driver findITerm A]
  set name clock_feed_[incr ::clock_feed_count]
  set repeater [odb::dbInst_create $block [$driver getMaster] $name]
  set repeater_net [odb::dbNet_create $block ${name}_net]
  $repeater_net setSigType CLOCK
  [$repeater findITerm Y] connect $repeater_net
  lassign [$driver getLocation] driver_x driver_y
  set best {}
  set best_error ""
  set line {}
  foreach net $candidates {
    foreach through {0 1} {
      if {$through} {
        lassign [[driver_of_net $net] getLocation] from_x from_y
        $repeater setLocation [expr {($from_x + $driver_x) / 2}] [expr {($from_y + $driver_y) / 2}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        $input connect $repeater_net
      } else {
        [$repeater findITerm A] disconnect
        $input connect $net
      }
      estimate_parasitics -placement
      set arrival [mean_arrival $part_pins]
      set slew [get_property [get_pins [$driver getName]/A] slew_max]
      if {$through} {
        set slew [expr {max($slew, [get_property [get_pins $name/A] slew_max])}]
      }
      lappend line [format "%d%s:%.1f/%.0f" [lsearch $candidates $net] [expr {$through ? "r" : ""}] $arrival $slew]
      if {$slew > $::clock_feed_slew && !($net eq [lindex $candidates 0] && !$through)} {
        continue
      }
      if {$best_error eq "" || abs($arrival - $reference) < $best_error} {
        set best [list $net $through [$repeater getLocation]]
        set best_error [expr {abs($arrival - $reference)}]
      }
    }
  }
  lassign $best net through location
  if {$through} {
    $repeater setLocation {*}$location
    [$repeater findITerm A] connect $net
    $input connect $repeater_net
  } else {
    $input connect $net
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
  }
  puts [format "clock leaf %s: %d registers, the gate's others at %.1f ps, fed %d levels up%s (level, r for a repeater: arrival/input slew %s ps)" \
    [$driver getName] [llength $part_pins] $reference [lsearch $candidates $net] [expr {$through ? " through $name" : ""}] [join $line " "]]
}

set wire_leaf_count 0
set wire_leaf_parts 0
set wire_leaf_names 0
set wire_leaf_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {wire*} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sinks [clock_pin_sinks $inst]
  if {[llength $sinks] == 0} {
    continue
  }
  set parts [sink_parts $sinks $clock_leaf_reach]
  move_to_centre $inst [lindex $parts 0]
  lappend wire_leaf_drivers $inst
  foreach part [lrange $parts 1 end] {
    clone_leaf_driver $inst $part wire_leaf_names
    lappend wire_leaf_drivers [driver_of_net [[sta::sta_to_db_pin [get_pins [lindex $part 0 2]]] getNet]]
    incr wire_leaf_parts
  }
  incr wire_leaf_count
  puts [format "clock leaf behind %s: %d sinks in %d parts" [$inst getName] [llength $sinks] [llength $parts]]
}
puts "clock leaves behind the clock-net repair's buffers: $wire_leaf_count, $wire_leaf_parts copies added"
if {$wire_leaf_count > 0} {
  detailed_placement
  foreach driver $wire_leaf_drivers {
    feed_part $driver [clock_pin_loads [[$driver findITerm Y] getNet]]
  }
  detailed_placement
  estimate_parasitics -placement
  foreach driver $wire_leaf_drivers {
    set loads [clock_pin_loads [[$driver findITerm Y] getNet]]
    puts [format "clock leaf %s at SS: input slew %.1f ps, registers at %.1f ps" [$driver getName] \
      [get_property [get_pins [$driver getName]/A] slew_max] [mean_arrival $loads]]
  }
  for {set i 1} {$i <= $clock_feed_count} {incr i} {
    if {[[ord::get_db_block] findInst clock_feed_$i] ne "NULL"} {
      puts [format "clock feed repeater clock_feed_%d at SS: input slew %.1f ps" $i [get_property [get_pins clock_feed_$i/A] slew_max]]
    }
  }
}

# gated branches
# The tree builder balances the branches behind clock gates coarsely. A gate
# whose registers are clocked well ahead of the latest branch gets delay
# buffers at its clock pin, one round at a time, at the slow corner.
proc branch_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match {ICG*} [[$driver getMaster] getName]] || [$driver getName] in $::clock_branch_roots} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc branch_latencies {} {
  set branches [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners ss]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      # A partition's registers stand behind its pin by its own mean insertion delay.
      if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
        if {[dict exists $::partition_insertion [$master getName]]} {
          dict lappend branches [list $clock BLOCK:[$inst getName]] \
            [expr {1e12 * [dict get $corners ss] + [dict get $::partition_insertion [$master getName]]}]
        }
        continue
      }
      set gate [branch_of $pin]
      set key [list $clock [expr {$gate eq "" ? "" : [$gate getName]}]]
      dict lappend branches $key [expr {1e12 * [dict get $corners ss]}]
    }
  }
  set means [dict create]
  dict for {key values} $branches {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# the latest branch of each clock
# A clock divided from another is balanced against the clock it comes from.
proc latest_of {means} {
  set latest [dict create]
  dict for {key mean} $means {
    set clock [lindex $key 0]
    if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
      dict set latest $clock $mean
    }
  }
  dict for {clock master} $::clock_balance_masters {
    if {[dict exists $latest $master]} {
      dict set latest $clock [dict get $latest $master]
    }
  }
  return $latest
}

# whether a clock gate's own clock passes one of the buffers named
proc behind_any {inst names} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  set net [$input getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] in $names} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# mean of each partition's shortest and longest clock path at SS, from its view
set ::partition_insertion [dict create]
foreach partition $partitions {
  set handle [open $project_dir/build/$partition/abstract/${partition}_ss.lib]
  set text [read $handle]
  close $handle
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 14 "no $kind in the SS view of $partition"
    }
    lappend paths $value
  }
  dict set ::partition_insertion $partition [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  puts [format "partition %s: clock paths %.1f to %.1f ps at SS" $partition {*}$paths]
}

set delay_count 0
set latest [latest_of [branch_latencies]]

# shared delay of a group of branches
# A level can name a buffer whose branches all stand well ahead of the latest
# one, and a place for their delay. Their least shortfall goes in ahead of that
# buffer, so that each branch takes only the rest at its own gate.
proc shared_shortfall {root_name latest} {
  set block [ord::get_db_block]
  set least ""
  dict for {key mean} [branch_latencies] {
    lassign $key clock branch_name
    if {$branch_name eq "" || [string match BLOCK:* $branch_name]} {
      continue
    }
    if {![behind_any [$block findInst $branch_name] [list $root_name]]} {
      continue
    }
    set shortfall [expr {[dict get $latest $clock] - $mean}]
    set least [expr {$least eq "" ? $shortfall : min($least, $shortfall)}]
  }
  return $least
}

if {[info exists ::clock_shared_delay]} {
  lassign $::clock_shared_delay root_name point
  lassign $point x y
  set shared 0
  for {set round 0} {$round < 3} {incr round} {
    set least [shared_shortfall $root_name $latest]
    if {$least eq "" || $least < 2 * $branch_tolerance + $delay_buffer_ps} {
      break
    }
    # The kit's buffer gives more than its nominal delay on a wire, so each round
    # takes four fifths of what is left.
    set buffers [expr {max(1, int(0.8 * ($least - $branch_tolerance) / $delay_buffer_ps))}]
    for {set count 0} {$count < $buffers} {incr count} {
      set name clock_delay_[incr delay_count]
      insert_buffer -buffer_cell $delay_buffer_cell -load_pins [get_pins $root_name/A] \
        -location [list [expr {$x + 0.6 * $shared}] $y] -buffer_name $name -net_name ${name}_net
      incr shared
    }
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  set least [shared_shortfall $root_name $latest]
  puts [format "shared delay ahead of %s: %d buffers, least shortfall left %.1f ps" $root_name $shared $least]
}
for {set round 0} {$round < 3} {incr round} {
  set means [branch_latencies]
  set moved 0
  # Branch roots go first, and a gate behind a root delayed in this round waits
  # for the next one, since the root's delay moves it too.
  set delayed_roots {}
  set keys [lsort -command {apply {{a b} {
    expr {([lindex $b 1] in $::clock_branch_roots) - ([lindex $a 1] in $::clock_branch_roots)}
  }}} [dict keys $means]]
  foreach key $keys {
    set mean [dict get $means $key]
    lassign $key clock gate_name
    set shortfall [expr {[dict get $latest $clock] - $mean}]
    if {$shortfall < $branch_tolerance} {
      continue
    }
    # The ungated registers are left to the leaf pass below, unless a level
    # gives them a root of their own. A partition's delay goes ahead of the
    # buffer that drives its pin, which keeps the pin's slew.
    if {[string match BLOCK:* $gate_name]} {
      set pin_net [[sta::sta_to_db_pin [get_pins [string range $gate_name 6 end]/clk]] getNet]
      set load_pin [get_pins [[driver_of_net $pin_net] getName]/A]
    } elseif {$gate_name in $::clock_branch_roots} {
      # the root moves its gated branches too, so it takes the least shortfall among them
      dict for {other other_mean} $means {
        lassign $other other_clock other_name
        if {$other_clock eq $clock && $other_name ne "" && ![string match BLOCK:* $other_name] && $other_name ne $gate_name
            && [behind_any [$block findInst $other_name] [list $gate_name]]} {
          set shortfall [expr {min($shortfall, [dict get $latest $clock] - $other_mean)}]
        }
      }
      if {$shortfall < $branch_tolerance} {
        continue
      }
      set load_pin [get_pins $gate_name/A]
      lappend delayed_roots $gate_name
    } elseif {$gate_name ne ""} {
      if {[behind_any [$block findInst $gate_name] $delayed_roots]} {
        continue
      }
      set load_pin [get_pins $gate_name/CLK]
    } elseif {$clock eq "clk" && [info exists clock_register_root]} {
      set load_pin [get_pins $clock_register_root/A]
    } elseif {[dict exists $::clock_balance_masters $clock] && [dict exists $::clock_mux_outputs $clock]} {
      set mux_net [[[$block findInst [dict get $::clock_mux_outputs $clock]] findITerm Y] getNet]
      set load_pin {}
      foreach iterm [$mux_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    } else {
      continue
    }
    set buffers [expr {max(1, round($shortfall / $delay_buffer_ps))}]
    for {set count 0} {$count < $buffers} {incr count} {
      set name clock_delay_[incr delay_count]
      insert_buffer -buffer_cell $delay_buffer_cell -load_pins $load_pin \
        -buffer_name $name -net_name ${name}_net
    }
    incr moved
  }
  puts "branch balance round $round: targets [dict map {clock time} $latest {format %.1f $time}] ps, $moved gates delayed"
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {key mean} [branch_latencies] {
  lassign $key clock gate_name
  puts [format "branch %-8s %-48s %6.1f ps" $clock [expr {$gate_name eq "" ? "(ungated)" : $gate_name}] $mean]
}

# test input of a clock mux
# In test the mux passes the clock straight, without the divider, so its test
# input gets the divider's delay to keep the divided clock's registers where
# they stand in function. The function mode's timing gives both arrivals.
report_tns > /dev/null
dict for {clock mux_name} $::clock_mux_outputs {
  set mux [$block findInst $mux_name]
  set test_arrival ""
  set clock_arrival ""
  foreach iterm [$mux getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $mux_name/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {[get_full_name $pin] in $::clock_mux_test_pins} {
      set test_arrival $arrival
      set test_pin $pin
    } elseif {$clock_arrival eq "" || $arrival > $clock_arrival} {
      set clock_arrival $arrival
    }
  }
  if {$test_arrival eq "" || $clock_arrival eq ""} {
    utl::error FLW 15 "no clock arrival at both inputs of the clock mux $mux_name"
  }
  set buffers [expr {max(0, round(($clock_arrival - $test_arrival) / $delay_buffer_ps))}]
  for {set count 0} {$count < $buffers} {incr count} {
    set name clock_delay_[incr delay_count]
    insert_buffer -buffer_cell $delay_buffer_cell -load_pins $test_pin -buffer_name $name -net_name ${name}_net
  }
  puts [format "clock mux %s: function input at %.1f ps, test input at %.1f ps, %d delay buffers" $mux_name $clock_arrival $test_arrival $buffers]
}

# leaves
# Splitting and branch delays leave single leaves early, so each leaf whose sinks
# are clocked well ahead of most others gets delay buffers ahead of its driver.
# A partition's clock pin is no sink here, since its registers lie behind it.
proc leaf_latencies {} {
  set leaves [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      if {![dict exists $corners ss] || [$master isBlock] && ![string match fakeram* [$master getName]]} {
        continue
      }
      set skipped 0
      foreach pattern $::clock_leaf_skip {
        if {[string match $pattern [$inst getName]]} {
          set skipped 1
        }
      }
      if {$skipped} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          dict lappend leaves [list $clock [[$iterm getInst] getName]] [expr {1e12 * [dict get $corners ss]}]
        }
      }
    }
  }
  set means [dict create]
  dict for {driver values} $leaves {
    dict set means $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# One buffer a leaf goes in each round, since its delay depends on what it drives.
set means [leaf_latencies]
set leaf_targets [dict create]
foreach clock [lsort -unique [lmap key [dict keys $means] {lindex $key 0}]] {
  set ordered [lsort -real [dict values [dict filter $means script {key value} {expr {[lindex $key 0] eq $clock}}]]]
  dict set leaf_targets $clock [lindex $ordered [expr {int(0.9 * ([llength $ordered] - 1))}]]
}
for {set round 0} {$round < 4} {incr round} {
  set delayed 0
  dict for {key mean} $means {
    lassign $key clock driver
    if {[dict get $leaf_targets $clock] - $mean < $branch_tolerance} {
      continue
    }
    set inst [$block findInst $driver]
    set input [expr {[string match {ICG*} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      continue
    }
    set name clock_delay_[incr delay_count]
    insert_buffer -buffer_cell $delay_buffer_cell -load_pins [get_pins $driver/$input] \
      -buffer_name $name -net_name ${name}_net
    incr delayed
  }
  puts "leaf balance round $round: targets [dict map {clock time} $leaf_targets {format %.1f $time}] ps, $delayed of [dict size $means] leaves delayed"
  if {$delayed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [leaf_latencies]
}
