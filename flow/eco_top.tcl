# database of the top's ECO revision
# The base top's final DEF is read on the ECO slice's abstract, so that the
# database holds the ECO revision's slice while every cell, wire, pin and fill
# of the top stays as the base revision built it.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

read_lefs
read_def $base_dir/6_final.def
set block [ord::get_db_block]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fpi_slice"} {
    incr slices
  }
}
if {$slices != 4} {
  utl::error FLW 42 "eco top: $slices slices in the base top's DEF, not 4"
}
write_db $build_dir/6_final.odb
file copy -force $base_dir/6_final.def $build_dir/6_final.def
file copy -force $base_dir/6_final.v $build_dir/6_final.v
file copy -force $base_dir/1_synth.v $build_dir/1_synth.v
