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
  if {![regexp {^(s_load_|s_dense_|m_result_)} [$bterm getName]]} {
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

# The global placer does not keep a region's cells inside it: on the top of
# commit 48984b1, 702 of the region's 1,793 cells stood outside it after global
# placement, some of them 190 um from their pins, and the legalizer left them
# there. A group on the region stops the placer (GPL-0304), since it counts the
# partitions' area against the region's, and fences the legalizer's other cells
# out of it. So the members are placed here, before the stage's own global
# placement: a first global placement gives their order along and across the
# channel, they are laid into the region's rows in that order, and held in place
# (FIRM) while the stage places the other cells around them. The clock tree
# stage frees them again.
global_placement -density $place_density -pad_left 1 -pad_right 1
set box [lindex [$port_region getBoundaries] 0]
set insts [dict values $members]
set count [llength $insts]

# the region's rows, with the spans that fixed cells (taps) already take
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
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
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

# Strips across the region take the cells in their order along it, each strip an
# equal share of their area, and each strip lays its cells into the rows in their
# order across it, spaced evenly.
set site_width [[[lindex $region_rows 0] getSite] getWidth]
set strip_sites 80
set strip_width [expr {$strip_sites * $site_width}]
set strip_count [expr {([$box xMax] - [$box xMin]) / $strip_width}]
set total_area 0.0
foreach inst $insts {
  set master [$inst getMaster]
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight]}]
}
set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
set strips {}
set strip {}
set strip_area 0.0
foreach entry $by_x {
  set inst [lindex $entry 0]
  set master [$inst getMaster]
  lappend strip $inst
  set strip_area [expr {$strip_area + double([$master getWidth]) * [$master getHeight]}]
  if {$strip_area >= $total_area / $strip_count && [llength $strips] < $strip_count - 1} {
    lappend strips $strip
    set strip {}
    set strip_area 0.0
  }
}
lappend strips $strip

proc region_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return [lindex $span 1]
    }
  }
  return -1
}

set placed 0
set strip_index 0
foreach strip $strips {
  set strip_x0 [expr {[$box xMin] + $strip_index * $strip_width}]
  set strip_x1 [expr {$strip_x0 + $strip_width}]
  incr strip_index
  set by_y [lmap entry [lsort -integer -index 1 [lmap inst $strip {list $inst [lindex [$inst getLocation] 1]}]] {lindex $entry 0}]
  set width_sum 0
  foreach inst $by_y {
    incr width_sum [[$inst getMaster] getWidth]
  }
  # the cells' share of each row's length, and the gap that spreads them
  set row_share [expr {double($width_sum) / [llength $region_rows]}]
  set row_index 0
  set cursor $strip_x0
  set row_used 0
  # A second pass, with no gaps, takes what the spaced first pass left over.
  set packed 0
  foreach inst $by_y {
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= [llength $region_rows]} {
        if {$packed} {
          utl::error FLW 35 "stream port region: strip [expr {$strip_index - 1}] is full"
        }
        set packed 1
        set row_index 0
        set cursor $strip_x0
        set row_used 0
        set row_share [expr {2 * $strip_width}]
      }
      set row [lindex $region_rows $row_index]
      set origin_x [lindex [$row getOrigin] 0]
      set x [expr {$origin_x + (($cursor - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      if {$row_used >= $row_share || $x + $width > $strip_x1} {
        incr row_index
        set cursor $strip_x0
        set row_used 0
        continue
      }
      set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
      set blocked [region_free $spans $x [expr {$x + $width}]]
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
    set spread [expr {$packed ? $width : int(0.8 * $width * $strip_width / max(1.0, $row_share))}]
    set cursor [expr {$x + max($width, min($spread, 3 * $width))}]
    incr row_used $width
    incr placed
  }
}
puts "stream port region: $placed of $count cells laid into [llength $region_rows] rows of the region and held"
