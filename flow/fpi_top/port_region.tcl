# stream port registers into their region
# Flops and clock gates keep their instance names through synthesis, so the port
# stages are found by name. The port buffers and the gates whose every load is a
# member join them, so that the data muxes stay beside their registers.
set block [ord::get_db_block]
set port_region [$block findRegion stream_ports]
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix $port_register_prefixes {
    if {[string first $prefix $name] == 0} {
      dict set members $name $inst
    }
  }
}
set register_count [dict size $members]

proc port_region_absorb {members} {
  set added [dict create]
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set driver_name [$driver getName]
        if {[dict exists $members $driver_name] || [[$driver getMaster] isBlock] || [$driver isFixed]} {
          continue
        }
        if {[regexp {^(DFF|SDF|ICG|TIE)} [[$driver getMaster] getName]]} {
          continue
        }
        set inside 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set added $driver_name $driver
        }
      }
    }
  }
  return $added
}

# port buffers: every instance on a stream port's net
foreach bterm [$block getBTerms] {
  if {![regexp "^($port_region_ports)" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      dict set members [$inst getName] $inst
    }
  }
}
for {set round 0} {$round < 2} {incr round} {
  set members [dict merge $members [port_region_absorb $members]]
}
if {$register_count == 0} {
  utl::error FLW 30 "no instance matches the stream port prefixes $port_register_prefixes"
}
dict for {name inst} $members {
  $port_region addInst $inst
}
puts "stream port region: $register_count registers and clock gates, [dict size $members] instances in all"

# members laid into the region
# The global placer ignores a region that has no group and stops on one that has
# (GPL-0304), so a first global placement gives the members their order, they
# are laid into the region's rows in that order and held (FIRM) while the stage's
# own global placement places the rest.
global_placement -density $place_density -pad_left 1 -pad_right 1
set box [lindex [$port_region getBoundaries] 0]
set insts [dict values $members]

set region_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
    continue
  }
  lappend region_rows [list [$row_box yMin] $row]
}
set region_rows [lmap entry [lsort -integer -index 0 $region_rows] {lindex $entry 1}]
if {[llength $region_rows] == 0} {
  utl::error FLW 34 "stream port region: no row lies inside the region"
}

# spans already taken by taps
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach row $region_rows {
    set row_box [$row getBBox]
    if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin] && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
      dict lappend taken [$row getName] [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
}

proc region_blocked {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return [lindex $span 1]
    }
  }
  return -1
}

# strips along the region
# Each strip takes an equal share of the members' width in their order along the
# channel. Within a strip the members go into the rows in their order across it,
# packed from the strip's west side with one free site between neighbours, as the
# stage's global placement pads every cell. The east end of every row of a strip
# stays free, so that the clock tree stage finds whole spans for its buffers
# beside the registers.
set site_width [[[lindex $region_rows 0] getSite] getWidth]
set region_sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
set strip_sites 80
set strip_count [expr {max(1, $region_sites / $strip_sites)}]
set strip_width [expr {($region_sites / $strip_count) * $site_width}]
set total_width 0
foreach inst $insts {
  incr total_width [expr {[[$inst getMaster] getWidth] + $site_width}]
}
set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
set strips {}
set strip {}
set strip_used 0
foreach entry $by_x {
  set inst [lindex $entry 0]
  lappend strip [list $inst [lindex [$inst getLocation] 1]]
  incr strip_used [expr {[[$inst getMaster] getWidth] + $site_width}]
  if {$strip_used >= double($total_width) / $strip_count && [llength $strips] < $strip_count - 1} {
    lappend strips $strip
    set strip {}
    set strip_used 0
  }
}
lappend strips $strip

set placed 0
set strip_index 0
set row_count [llength $region_rows]
foreach strip $strips {
  set strip_x0 [expr {[$box xMin] + $strip_index * $strip_width}]
  set strip_x1 [expr {$strip_x0 + $strip_width}]
  incr strip_index
  set by_y [lmap entry [lsort -integer -index 1 $strip] {lindex $entry 0}]
  set width_sum 0
  foreach inst $by_y {
    incr width_sum [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  set row_share [expr {double($width_sum) / $row_count}]
  set row_index 0
  set cursor $strip_x0
  set row_used 0
  # A strip whose share does not fit its rows is laid again from its first row,
  # into the free ends that the first pass left.
  set packed 0
  foreach inst $by_y {
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= $row_count} {
        if {$packed} {
          utl::error FLW 35 "stream port region: strip [expr {$strip_index - 1}] is full"
        }
        set packed 1
        set row_index 0
        set row_share [expr {2 * $strip_width}]
      }
      set row [lindex $region_rows $row_index]
      set origin_x [lindex [$row getOrigin] 0]
      if {$packed} {
        set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
        set cursor $strip_x0
        foreach span $spans {
          if {[lindex $span 0] < $strip_x1 && [lindex $span 1] > $cursor} {
            set cursor [expr {max($cursor, [lindex $span 1])}]
          }
        }
      }
      set x [expr {$origin_x + (($cursor - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      if {(!$packed && $row_used >= $row_share) || $x + $width > $strip_x1} {
        incr row_index
        set cursor $strip_x0
        set row_used 0
        continue
      }
      set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
      set blocked [region_blocked $spans $x [expr {$x + $width}]]
      if {$blocked >= 0} {
        set cursor $blocked
        continue
      }
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
    set cursor [expr {$x + $width + $site_width}]
    incr row_used [expr {$width + $site_width}]
    incr placed
  }
}
puts "stream port region: $placed of [llength $insts] cells laid into $row_count rows of the region and held"

# mouth's rows kept for the port stages
# With a region 90 um long, the stage's global placement put 1,269 other cells
# (204 um2), most of them hub logic and timing buffers, into the free sites of
# the region and its spill rows, which the clock tree stage's buffers need. The
# rows are therefore blocked while that placement runs. The blockage is removed
# and the members are freed as soon as the placement returns, because the stage
# sources this file just ahead of it and runs no step of the level's after it.
# Held members could not be legalized once timing repair had sized them up
# (DPL-0005, a register over its neighbour).
set spill_east [expr {[$box xMax] + round($port_region_spill * [$block getDbUnitsPerMicron])}]
set mouth_blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] $spill_east [$box yMax]]
proc port_region_release {args} {
  global mouth_blockage port_region
  trace remove execution global_placement leave port_region_release
  odb::dbBlockage_destroy $mouth_blockage
  foreach inst [$port_region getRegionInsts] {
    $inst setPlacementStatus PLACED
  }
  puts "stream port region: the mouth's rows and the members freed after global placement"
}
trace add execution global_placement leave port_region_release
