source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

read_stage $build_dir/5_2_eco.odb {ss}

# fill
# Decaps go into every gap they fit and the fillers close the rest, because the
# placer takes the widest master first. It fills each gap in the threshold flavour
# of the cells beside it, so every flavour has its own set.
set fill_cells {}
foreach flavour {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# netlist without fill, decaps and taps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# gds
set gds_lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
set gds_files {}
foreach flavour {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set partition_gds {}
foreach partition $partitions {
  lappend gds_lefs $project_dir/build/$partition/abstract/$partition.lef
  lappend partition_gds $project_dir/build/$partition/6_final.gds
}

# The merge is kept as a script, so that it can be run again alone.
set gds_script $build_dir/logs/final_gds.sh
file mkdir [file dirname $gds_script]
set arguments [list "-zz -r $flow_dir/gds.py"]
foreach {name value} [list design $top_module def_file $build_dir/6_final.def \
    tech_file $platform_dir/KLayout/asap7.lyt lef_files $gds_lefs gds_files $gds_files \
    partition_gds $partition_gds black_boxes $sram_masters out_file $build_dir/6_final.gds] {
  lappend arguments "-rd $name='$value'"
}
set handle [open $gds_script w]
puts $handle "klayout [join $arguments " \\\n  "]"
close $handle
exec sh $gds_script >@ stdout 2>@ stderr
