source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

# One mode a session, written out whole, so that the SDC needs neither the
# project's constraint files nor the sign-off procedures that they source.
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
read_stage $build_dir/6_final.odb {ss}
read_spef $views_dir/${top_module}_ss.spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $project_dir/constraints/${top_module}_$mode.sdc
write_sdc -no_timestamp -digits 3 $views_dir/${top_module}_$mode.sdc
