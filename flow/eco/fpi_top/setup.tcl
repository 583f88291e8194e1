# The ECO revision of the top keeps the base revision's layout and takes the
# ECO revision's slice in place of the base one. Its sessions read the ECO
# slice's abstract, LEF and Liberty by corner, which are given here as extra
# libraries, so that the slice is no longer one of the partitions that the
# common setup reads from their own build folders.
source [file join [file dirname [info script]] .. .. fpi_top setup.tcl]
set sdc_func $project_dir/constraints/fpi_top_func.sdc
set base_dir $project_dir/build/fpi_top
set eco_slice_dir $project_dir/build/eco/fpi_slice
set partitions {fpi_search}
lappend sram_lefs $eco_slice_dir/abstract/fpi_slice.lef
foreach corner $corners {
  dict lappend cell_libs $corner $eco_slice_dir/abstract/fpi_slice_$corner.lib
}
