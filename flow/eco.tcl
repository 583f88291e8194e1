source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

# rounds
# The first round starts from the routed block and the second from the first
# round's result and extraction. Nets that a round changes are repaired on
# estimates, which can be far from their routes on the slice, so the second
# round takes up what the first left.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set source_database $build_dir/5_route.odb
  set source_spef $build_dir/5_route.spef
} else {
  set source_database $build_dir/5_2_eco.odb
  set source_spef $build_dir/5_2_eco.spef
}

# A repaired block that the incremental route leaves with violations is routed
# again from the start in a session of its own (ECO_FULL_ROUTE).
set unrouted_database $build_dir/5_2_eco_unrouted.odb
set full_route [info exists ::env(ECO_FULL_ROUTE)]
if {$full_route} {
  set source_database $unrouted_database
} elseif {![info exists ::env(ECO_EXTRACT)]} {
  file delete $unrouted_database
}

# extraction of the routed block
# It runs in a session of its own. After extract_parasitics in the session that
# repairs and routes, the detailed router found about 400,000 violations on the
# slice and crashed, where it found 4,000 without it and converged.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_stage $source_database {ss}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $source_spef
  exit
}

set stage_start [clock seconds]
set step_start $stage_start
proc step_done {step} {
  global step_start
  set now [clock seconds]
  puts [format "eco: %-16s %5d s" $step [expr {$now - $step_start}]]
  set step_start $now
}

read_stage $source_database $corners
set_dont_use $dont_use
set block [ord::get_db_block]

# The kit's rules hold one process corner. The extraction is read for each
# corner on its own, since a single read_spef left fast-corner hold a few ps off.
# The constraints come after it, because the port delays count from the register
# nearest the mean clock arrival, which is chosen as they are read. Chosen with
# no parasitics, it put the slice's port hold 9 ps off sign-off's.
foreach corner $corners {
  read_spef -corner $corner $source_spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# setup, hold and electrical misses
proc report_misses {label} {
  global corners report_dir
  set misses 0
  foreach corner $corners {
    set line [format "eco: %-6s %s" $label $corner]
    foreach {side name} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst [expr {[llength $ends] > 0 ? 1e12 * [[lindex $ends 0] slack] : 0.0}]
      append line [format "  %s %7.1f ps at %4d endpoints" $name $worst [llength $ends]]
      incr misses [llength $ends]
    }
    set report $report_dir/eco_${label}_electrical_$corner.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $report
    set handle [open $report]
    set pins [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    append line [format "  %4d pins over slew, capacitance or fanout" $pins]
    incr misses $pins
    puts $line
  }
  return $misses
}

# the router's own count of violations left
proc router_violations {} {
  global report_dir
  if {![file exists $report_dir/eco_drc.rpt]} {
    utl::error FLW 25 "eco: the router wrote no report of its violations"
  }
  set handle [open $report_dir/eco_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

if {!$full_route} {
  set misses [report_misses round${round}_before]
  step_done parasitics
  if {$misses == 0} {
    puts "eco: round $round finds nothing to repair"
    if {$round == 1} {
      write_db $build_dir/5_2_eco.odb
      file copy -force $source_spef $build_dir/5_2_eco.spef
    }
    exit
  }

  # placement and connections before repair
  # A cell whose threshold flavour alone changed keeps its place and its wires,
  # because the flavours share one layout.
  proc place_key {inst} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    return [list [$inst getId] $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
      lappend pins b[$bterm getId]
    }
    return [lsort $pins]
  }
  set old_places [dict create]
  foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [place_key $inst]
  }
  set old_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set old_pins [$net getName] [net_pins $net]
    }
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental

  # A level can change its routed block ahead of the repair, for example to align
  # clock branches on the extracted arrivals. Cells and nets that it adds or
  # changes are legalized and routed with the repair's.
  if {[file exists $flow_dir/$level/eco.tcl]} {
    source $flow_dir/$level/eco.tcl
  }

  # repair
  # Once every net has wires, the resizer builds its buffer trees from routes that
  # it derives from them, and these miss pins on the slice (RSZ-0074). The repair
  # therefore runs with design_is_routed answering 0.
  rename design_is_routed routed_check
  proc design_is_routed {args} {
    return 0
  }

  # setup
  # Setup is repaired by sizing alone, before any estimate is loaded, so every net
  # keeps its extracted parasitics. Buffering, cloning and pin swaps would leave
  # nets with no parasitics or stale ones. The margin covers resized cells that are
  # moved in legalization and their nets routed again. With every move, the
  # placement estimate and a margin of 10 ps, the slice read +10 ps here and
  # -77 ps once routed.
  repair_timing -setup -setup_margin 30 -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  step_done repair_setup

  # hold and slew
  # Nets that these repairs change get the placement estimate. The test inputs are
  # freed so that the shift paths are repaired too. The slew margin is wide
  # because the estimate reads long nets on the slice far faster than their
  # extraction. One net of 34 loads, left alone at 20%, had 347 ps at SS.
  est::set_parasitics_src placement
  set test_ports [get_ports {test_mode scan_en}]
  unset_case_analysis $test_ports
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set_dont_use [get_lib_cells $hold_cells]
  step_done repair_hold
  repair_design -slew_margin 40 -cap_margin 10
  set_case_analysis 0 $test_ports
  step_done repair_design
  report_misses round${round}_repaired

  rename design_is_routed {}
  rename routed_check design_is_routed

  # legalize new and resized cells
  # Cells that the repair left alone are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_places $name]} {
      continue
    }
    if {[dict get $old_places $name] eq [place_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # A cell with no free site within reach among the locked ones frees the locked
  # cells within 5 um of it, and the legalization is run again with a reach of
  # 1,000 um across and 200 um along the columns, which the legalizer takes in
  # microns. Repair puts buffers along the wires that cross the top's west channel,
  # whose rows are removed, and the middle of that channel lies over 27 um from
  # any row.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set reach_options [expr {$attempt > 1 ? {-max_displacement {1000 200}} : {}}]
    set failed [catch {detailed_placement {*}$reach_options} message]
    set placement_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set stuck [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $placement_log]
    # The top's second round placed 17 buffers that found no site, so a later
    # round that cannot legalize leaves the block of the round before it.
    if {($attempt >= 3 || [llength $stuck] == 0) && $round > 1} {
      puts "eco: round $round failed in legalization ($message), the block of round [expr {$round - 1}] stands"
      exit
    }
    if {$attempt >= 3 || [llength $stuck] == 0} {
      utl::error FLW 24 "eco: legalization failed: $message"
    }
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    set boxes [lmap {match name} $stuck {[$block findInst $name] getBBox}]
    set still_locked {}
    foreach inst $locked {
      set box [$inst getBBox]
      set near 0
      foreach stuck_box $boxes {
        if {[$box xMax] + $reach > [$stuck_box xMin] && [$stuck_box xMax] + $reach > [$box xMin] &&
            [$box yMax] + $reach > [$stuck_box yMin] && [$stuck_box yMax] + $reach > [$box yMin]} {
          set near 1
        }
      }
      if {$near} {
        $inst setPlacementStatus PLACED
      } else {
        lappend still_locked $inst
      }
    }
    puts "eco: [expr {[llength $locked] - [llength $still_locked]}] cells freed around [expr {[llength $stuck] / 2}] that found no site"
    set locked $still_locked
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done legalize

  # nets to route again
  # A net is routed again when its pins changed or one of its cells is new, moved
  # or resized.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne [place_key $inst]} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [llength $changed] cells new, moved or resized, [dict size $touched] nets to route, $destroyed of them with wires"

  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
  step_done global_route

  # detailed route
  # A pin without an access point (DRT-1231) can stop the router on a net that
  # the repair did not touch. That net loses its wires too, and the route is run
  # again.
  set route_arguments [list \
    -output_drc $report_dir/eco_drc.rpt -droute_end_iter 20 -or_seed 1 -verbose 1]
  file delete $report_dir/eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
      utl::error FLW 20 "eco: detailed route failed: $message"
    }
    # On the top of commit dd1d412 each of three attempts stopped on another
    # scan pin, with the violations growing from 1,792 to 5,165, so after three
    # the block is routed again from the start in a session of its own.
    if {$attempt >= 3} {
      write_db $unrouted_database
      puts "eco: the router found no access to [expr {[llength $pins] / 2}] more pins after three attempts, the block is routed again from the start in a new session"
      exit
    }
    foreach {match pin_name} $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 21 "eco: the router cannot reach $pin_name, which is on no net"
      }
      set net [$iterm getNet]
      puts "eco: [$net getName] routed again for $pin_name"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  step_done detailed_route

  # antennas
  for {set repairs 0} {$repairs < 3 && [check_antennas -report_file $report_dir/eco_antennas.txt] > 0} {incr repairs} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $report_dir/eco_antennas.txt
  step_done antennas

  set violations [router_violations]
  puts "eco: $violations violations left by the router"
}

# full route
# The slice's repaired block kept 112 violations (cut spacing on V5 over its
# memories, shorts on M2 and M3) through 60 iterations of the incremental route,
# and as many when its wires were taken off and it was routed again from the
# start in the same session. Read into a new session, the same placement routed
# with none, as in the route stage.
if {$full_route} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: every wire taken off ($destroyed nets), routed again from the start"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/eco_congestion_full.rpt
  file delete $report_dir/eco_drc.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  for {set repairs 0} {$repairs < 3 && [check_antennas -report_file $report_dir/eco_antennas.txt] > 0} {incr repairs} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  }
  set violations [router_violations]
  puts "eco: $violations violations left by the router after the full route"
  step_done full_route
} elseif {$violations > 0} {
  write_db $unrouted_database
  puts "eco: $violations violations left, the block is routed again from the start in a new session"
  exit
}
if {$violations > 0} {
  utl::error FLW 22 "eco: $violations router violations left, listed in $report_dir/eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 23 "eco: some nets are not routed"
}

write_db $build_dir/5_2_eco.odb
if {$full_route} {
  file delete $unrouted_database
}

# extracted slack for the record
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_misses round${round}_after
report_stage eco_round$round
step_done parasitics
puts [format "eco: %-16s %5d s" total [expr {[clock seconds] - $stage_start}]]
