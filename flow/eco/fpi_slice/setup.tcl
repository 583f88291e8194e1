# The ECO revision of the slice builds under build/eco/fpi_slice with the
# slice's own settings and constraints.
source [file join [file dirname [info script]] .. .. fpi_slice setup.tcl]
set sdc_func $project_dir/constraints/fpi_slice_func.sdc
set base_dir $project_dir/build/fpi_slice

# envelope of the base abstract
# The top is routed against the base slice's abstract, whose obstructions span the
# base's own shapes. While the ECO routes, blockages cover the margin outside that
# span, so that no new wire reaches past it, and they come off before any database
# is written, since the abstract would count them as shapes.
set base_abstract $project_dir/build/fpi_slice/abstract/fpi_slice.lef
set keepouts {}

proc abstract_envelope {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set obstructions [string range $text [string first "\n  OBS" $text] end]
  set rects [regexp -all -inline {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $obstructions]
  if {[llength $rects] == 0} {
    utl::error FLW 60 "no obstruction in $lef"
  }
  lassign {1e9 1e9 -1e9 -1e9} west south east north
  foreach {match x0 y0 x1 y1} $rects {
    set west [expr {min($west, $x0)}]
    set south [expr {min($south, $y0)}]
    set east [expr {max($east, $x1)}]
    set north [expr {max($north, $y1)}]
  }
  return [list $west $south $east $north]
}

proc add_keepouts {} {
  global base_abstract keepouts min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [lmap value [abstract_envelope $base_abstract] {expr {round($value * $dbu)}}] west south east north
  set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set last [[$tech findLayer $max_routing_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $first || [$layer getRoutingLevel] > $last} {
      continue
    }
    # A blockage one spacing clear of the envelope keeps new shapes inside it
    # and leaves the base's own shapes legal.
    set gap [$layer getSpacing]
    foreach box [list \
      [list [$die xMin] [$die yMin] [expr {$west - $gap}] [$die yMax]] \
      [list [expr {$east + $gap}] [$die yMin] [$die xMax] [$die yMax]] \
      [list [$die xMin] [$die yMin] [$die xMax] [expr {$south - $gap}]] \
      [list [$die xMin] [expr {$north + $gap}] [$die xMax] [$die yMax]]] {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 > 0 && $y1 - $y0 > 0} {
        lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  puts "eco: [llength $keepouts] blockages outside the base abstract's envelope"
}

proc remove_keepouts {} {
  global keepouts
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set keepouts {}
}

if {[info commands write_db] ne ""} {
  rename write_db write_db_with_keepouts
  proc write_db {args} {
    remove_keepouts
    write_db_with_keepouts {*}$args
  }
}
