# clock branches aligned on the routed top
#
# The branch balance of the tree stage works on the placement estimate. On the
# routed top of commit 48984b1 the stream port stages' registers stood 177.6 ps
# ahead of the clock's mean arrival (the port skew limit is 46.85 ps), and
# axil_clk's registers about 130 ps after clk's mean, which was the hold miss of
# the AXI4-Lite inputs in shift. Here, on the extraction of the routed block at
# SS, the registers of each stream stage branch and those of axil_clk are moved
# to clk's mean: an early branch gets delay buffers at its root, and a late one
# loses delay buffers from the chain ahead of its root. The repair that follows
# legalizes and routes the changed cells and nets.

set align_corner ss
set align_tolerance_ps 10.0

proc align_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc align_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# the first clock gate or branch root upstream of a register's clock pin
proc align_branch_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [align_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set name [$driver getName]
    if {[string match {ICG*} [[$driver getMaster] getName]] || [string match {clock_ports_registers*} $name]} {
      return $driver
    }
    set input [align_input $driver]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# latencies at the alignment corner, in ps, by clock and register clock pin
proc align_latencies {} {
  global align_corner
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      foreach {corner seconds} $corners {
        if {[string equal -nocase $corner $align_corner]} {
          set name [sta::get_full_name $pin]
          set ::align_pins($name) $pin
          dict set found $clock $name [expr {1e12 * $seconds}]
        }
      }
    }
  }
  return $found
}

proc align_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay buffers ahead of a pin, placed on the pin's cell.
set align_count 0
proc align_delay {load_pins location count} {
  global delay_buffer_cell align_count
  for {set index 0} {$index < $count} {incr index} {
    set name clock_align_[incr align_count]
    insert_buffer -buffer_cell $delay_buffer_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net
  }
}

# A delay buffer taken out: its loads join its input net.
proc align_remove {buffer} {
  set upstream [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The tree stage's delay buffers and the first round's own can both come out.
proc align_is_delay {inst} {
  return [expr {$inst ne "NULL" && [regexp {^clock_(delay|align)_} [$inst getName]]}]
}

# Up to count delay buffers of the chain just ahead of a pin.
proc align_undelay_before {iterm count} {
  set removed 0
  while {$removed < $count} {
    set driver [align_driver [$iterm getNet]]
    if {![align_is_delay $driver]} {
      break
    }
    align_remove $driver
    incr removed
  }
  return $removed
}

# Up to count delay buffers from the far end of the single-load chain behind a
# cell's output, so that the cell's own load stays as it was.
proc align_undelay_after {inst count} {
  set chain {}
  set net [[$inst findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![align_is_delay [lindex $loads 0]]} {
      break
    }
    lappend chain [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  set removed 0
  foreach buffer [lreverse $chain] {
    if {$removed >= $count} {
      break
    }
    align_remove $buffer
    incr removed
  }
  return $removed
}

# The session holds every corner, which mixes them in axil_clk's latency (615.5
# ps here against 659.1 ps at sign-off on the top of commit dd1d412), so the
# figures come from a session of the slow corner alone. This session's own
# measurement only names the pins.
align_latencies
set arrival_file $report_dir/clock_arrivals_$round.tcl
set ::env(ARRIVAL_DATABASE) $source_database
set ::env(ARRIVAL_SPEF) $source_spef
set ::env(ARRIVAL_FILE) $arrival_file
exec openroad -threads 4 -no_init -exit $flow_dir/fpi_top/clock_arrivals.tcl >& $report_dir/clock_arrivals_$round.log
source $arrival_file
set mux_arrivals [dict get $arrivals mux]
set latencies [dict remove $arrivals mux]
if {![dict exists $latencies clk]} {
  utl::error FLW 40 "clock alignment: no clk latency at $align_corner"
}
set target [align_mean [dict values [dict get $latencies clk]]]
puts [format "clock alignment: clk mean %.1f ps at %s over %d registers" $target $align_corner [dict size [dict get $latencies clk]]]

# The legalizer must be set up before insert_buffer places a cell. Every cell is
# locked meanwhile, so nothing moves here.
set align_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend align_locked $inst
  }
}
detailed_placement
foreach inst $align_locked {
  $inst setPlacementStatus PLACED
}

# stream port stages, by branch root
set branches [dict create]
dict for {pin latency} [dict get $latencies clk] {
  if {![info exists ::align_pins($pin)]} {
    utl::error FLW 43 "clock alignment: $pin of the slow corner's session is not a register clock pin here"
  }
  set iterm [sta::sta_to_db_pin $::align_pins($pin)]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set inst_name [[$iterm getInst] getName]
  set member 0
  foreach prefix $port_register_prefixes {
    if {[string first $prefix $inst_name] == 0} {
      set member 1
    }
  }
  if {!$member} {
    continue
  }
  set root [align_branch_root $iterm]
  if {$root eq "NULL"} {
    utl::error FLW 41 "clock alignment: $pin has no clock gate or branch root upstream"
  }
  dict lappend branches [$root getName] $latency
}

set moves {}
dict for {root_name values} $branches {
  lappend moves [list $root_name [align_mean $values] [llength $values] [align_input [$block findInst $root_name]]]
}

foreach move $moves {
  lassign $move name mean count iterms
  set offset [expr {$mean - $target}]
  set buffers [expr {int(round(abs($offset) / $delay_buffer_ps))}]
  if {abs($offset) < $align_tolerance_ps || $buffers == 0} {
    puts [format "clock alignment: %-48s %4d registers at %6.1f ps, kept" $name $count $mean]
    continue
  }
  if {$offset < 0} {
    set inst [[lindex $iterms 0] getInst]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    align_delay $pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $buffers
    puts [format "clock alignment: %-48s %4d registers at %6.1f ps, %d delay buffers added" $name $count $mean $buffers]
  } else {
    set inst [$block findInst $name]
    if {[string match {ICG*} [[$inst getMaster] getName]] || [string match {clock_ports_registers*} $name]} {
      set removed [align_undelay_before [align_input $inst] $buffers]
    } else {
      set removed [align_undelay_after $inst $buffers]
    }
    puts [format "clock alignment: %-48s %4d registers at %6.1f ps, %d of %d delay buffers taken out" $name $count $mean $removed $buffers]
  }
}

# axil_clk's registers
# They are clocked through the multiplexer, from the divider in function (A2)
# and from clk in test (B2). The shift hold miss of the AXI4-Lite inputs on the
# top of commit dd1d412 (-101.5 ps) was the test input reached 36.2 ps after the
# function input, on top of axil_clk's registers 53.2 ps after clk's mean. A
# shift common to both modes comes out of the chain behind the multiplexer, and
# each mode's remainder is taken at its own input.
if {[dict exists $latencies axil_clk]} {
  set mux_name u_clocking.u_axil_mux.u_mux
  set mux [$block findInst $mux_name]
  set axil_values [dict values [dict get $latencies axil_clk]]
  set axil_mean [align_mean $axil_values]
  set function_offset [expr {$axil_mean - $target}]
  set test_offset [expr {$function_offset + [dict get $mux_arrivals B2] - [dict get $mux_arrivals A2]}]
  puts [format "clock alignment: %-48s %4d registers at %6.1f ps in function, %6.1f ps in test" $mux_name [llength $axil_values] $axil_mean [expr {$target + $test_offset}]]
  set counts [dict create]
  foreach {mode offset} [list function $function_offset test $test_offset] {
    dict set counts $mode [expr {abs($offset) < $align_tolerance_ps ? 0 : int(round($offset / $delay_buffer_ps))}]
  }
  set common 0
  if {[dict get $counts function] > 0 && [dict get $counts test] > 0} {
    set common [align_undelay_after $mux [expr {min([dict get $counts function], [dict get $counts test])}]]
    puts "clock alignment: $mux_name $common delay buffers taken out behind it"
  }
  lassign [$mux getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach {mode input} {function A2 test B2} {
    set count [expr {[dict get $counts $mode] - ($common > 0 ? $common : 0)}]
    if {$count > 0} {
      set removed [align_undelay_before [$mux findITerm $input] $count]
      puts "clock alignment: $mux_name/$input ($mode) $removed of $count delay buffers taken out"
    } elseif {$count < 0} {
      align_delay [get_pins $mux_name/$input] $location [expr {-$count}]
      puts "clock alignment: $mux_name/$input ($mode) [expr {-$count}] delay buffers added"
    } else {
      puts "clock alignment: $mux_name/$input ($mode) kept"
    }
  }
}

# hold of mode shift
# The repair below reads mode func's constraints, where the AXI4-Lite inputs
# count from axil_clk. In shift they count from clk's mean and their registers
# are clocked through the multiplexer's test input, and the top of commit
# af5322f missed hold there by 5.9 ps at SS at sign-off (s_axil_arvalid into
# s_axil_rdata[28] and [29]) after this alignment. A session of mode shift at SS
# lists the endpoints that miss, and each gets delay buffers at its pin for the
# hold margin, as many as its setup slack in mode func at SS, read in a session
# of that corner alone, leaves room for. Those sessions read the block as
# aligned above, with this round's extraction: the few nets that the alignment
# made have none.
set shift_file $report_dir/shift_hold_$round.tcl
set shift_database $build_dir/5_2_eco_shift_$round.odb
write_db $shift_database
set ::env(SHIFT_DATABASE) $shift_database
set ::env(SHIFT_SPEF) $source_spef
set ::env(SHIFT_FILE) $shift_file
exec openroad -threads 4 -no_init -exit $flow_dir/fpi_top/shift_hold.tcl >& $report_dir/shift_hold_$round.log
source $shift_file
set shift_misses $slacks
set setup_slacks [dict create]
if {[dict size $shift_misses] > 0} {
  set ::env(SHIFT_ENDPOINTS) [dict keys $shift_misses]
  exec openroad -threads 4 -no_init -exit $flow_dir/fpi_top/shift_hold.tcl >& $report_dir/shift_hold_func_$round.log
  unset ::env(SHIFT_ENDPOINTS)
  source $shift_file
  set setup_slacks $slacks
}
file delete $shift_database
set shift_hold_count 0
dict for {name slack} $shift_misses {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set setup_slack [dict get $setup_slacks $name]
  set wanted [expr {int(ceil(($hold_margin - $slack) / double($delay_buffer_ps)))}]
  set room [expr {int(floor(($setup_slack - $hold_margin) / double($delay_buffer_ps)))}]
  set count [expr {max(0, min($wanted, $room))}]
  if {$count > 0} {
    lassign [[$iterm getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
      set buffer_name shift_hold_${round}_[incr shift_hold_count]
      insert_buffer -buffer_cell $delay_buffer_cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
  }
  puts [format "shift hold: %-48s %6.1f ps in shift, setup %6.1f ps in func, %d of %d delay buffers added" $name $slack $setup_slack $count $wanted]
}

# register clock pins far from their clock net's driver
# On the top of commit 107e435, the clock pin of u_load.pending_xyz[8] hung on a
# branch net of the register group's tree (clknet_3_6__leaf_...), 118 um from
# that net's buffer, and sign-off read 111.4 ps of clock slew there at TT (at
# most 60 ps). A register clock pin more than clock_leaf_reach from its net's
# driver moves to the nearest leaf net of the same clock: a net driven by a
# buffer within half that reach of the register, that already clocks registers
# and whose chain of buffers starts at the same clock gate or port as the pin's
# own. Its arrival changes by the leaf's delay, which the repair below and the
# next round see; both nets are routed again, since their pins change.
proc rehang_is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]}]
}
proc rehang_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# the first cell up the chain of buffers that is not a buffer (a clock gate or
# the port's net)
proc rehang_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [rehang_driver $net]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return "inst:[$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc rehang_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set rehang_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [rehang_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[rehang_is_register_clock $iterm]} {
      lappend rehang_leaves [list $net $driver]
      break
    }
  }
}
set rehang_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [rehang_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![rehang_is_register_clock $iterm] || [rehang_distance $driver [$iterm getInst]] <= $clock_leaf_reach} {
      continue
    }
    set register [$iterm getInst]
    set source [rehang_source $net]
    set best ""
    foreach leaf $rehang_leaves {
      lassign $leaf leaf_net leaf_driver
      set distance [rehang_distance $leaf_driver $register]
      if {$leaf_net eq $net || $distance > $clock_leaf_reach / 2.0 || ($best ne "" && $distance >= [lindex $best 2])} {
        continue
      }
      if {[rehang_source $leaf_net] eq $source} {
        set best [list $leaf_net $leaf_driver $distance]
      }
    }
    if {$best eq ""} {
      puts [format "clock pin of %s: %.1f um from %s, no leaf of the same clock within %.1f um" \
        [$register getName] [rehang_distance $driver $register] [$driver getName] [expr {$clock_leaf_reach / 2.0}]]
      continue
    }
    lassign $best leaf_net leaf_driver distance
    puts [format "clock pin of %s: %.1f um from %s on %s, moved to %s, %.1f um from its driver" \
      [$register getName] [rehang_distance $driver $register] [$driver getName] [$net getName] [$leaf_net getName] $distance]
    $iterm disconnect
    $iterm connect $leaf_net
    incr rehang_count
  }
}
puts "eco: $rehang_count register clock pins moved to a leaf near them"

# scan inputs routed again
# On the tops of commits dd1d412 and 343bea0, the route after the repair stopped
# with DRT-1231 (a pin without an access point) on the scan input (SI) of a scan
# flop whose net the repair had not touched, and in round 2 on a net that round
# 1 had routed from the start. The router takes a pin into a routing window
# where an existing wire of the net ends on the pin's shape, and stops when none
# of the access points that this session's pin access gave the pin lies in that
# window. SI is a short M2 shape, so a wire from an earlier session can end on it
# in a window that holds none of this session's access points. Every net to a
# scan flop's SI therefore loses its wires here and is routed again from this
# session's access points; these nets are short and only mode shift times them.
set scan_input_nets 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr scan_input_nets
  }
}
puts "eco: $scan_input_nets nets to scan inputs lose their wires and are routed again"
