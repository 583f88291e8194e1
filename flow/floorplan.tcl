source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_lefs
read_verilog $build_dir/1_synth.v
link_design $top_module

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kit grids
set row_height 0.270
set site_width 0.054

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# standard-cell area as placement starts, every flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "standard-cell area %.1f um2" $cell_area]

# outline, macros, pins and blockages
source $flow_dir/$level/floorplan.tcl

# macro halos
# Global placement ignores the halo that cuts the rows, so each halo is also a
# placement blockage.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

# taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $flow_dir/$level/pdn.tcl
pdngen
global_connect

# every supply shape and pin on its net
check_power_grid -net VDD
check_power_grid -net VSS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "no supply net on [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}

write_db $build_dir/2_floorplan.odb
