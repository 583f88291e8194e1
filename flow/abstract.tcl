source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

set corner $::env(CORNER)
read_stage $build_dir/3_place.odb [list $corner]

# The model is written without driving cells, because write_timing_model adds
# the clock port's driver to every arc, and without derates, because the top
# derates the model's arcs itself.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $sdc_func
rename set_driving_cell {}
rename ignored_set_driving_cell set_driving_cell
unset_timing_derate

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $abstract_dir/${top_module}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$top_module.lef
}
