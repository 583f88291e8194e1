set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir $project_dir/build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

# kit, read in place
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# liberty by corner
set corners {ss tt ff}
set corner_tags {ss SS tt TT ff FF}
set cell_libs [dict create]
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  dict set cell_libs $corner $files
}

# srams have one typical view, used at every corner
set sram_masters {fakeram_256x128 fakeram7_256x34 fakeram7_64x21}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# synthesis
# Logic is mapped to LVT alone. Given RVT as well, abc took it for most gates,
# and a slice missed by 100 ps more before placement. SLVT is left to timing repair.
set synth_vts {LVT}
set synth_period_ps 937
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped for SDFH after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# placement and routing
set min_routing_layer M2
set min_clock_layer M4
set routing_adjustment 0.25
set port_buffer BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_R

# clock tree and hold
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# A register clock pin may see at most 60 ps of slew at TT, about 75 ps at SS.
# Leaves are split above 50 ps at SS on the placement estimate, which read a
# slice's leaf at 54 ps where its extracted route gave 197 ps at TT, and above
# 55 ps on the global route's estimate, or where a sink lies over 45 um from
# its leaf buffer. A limit of 30 um and 45 ps split a quarter of the slice's
# leaves, and its global route overflowed.
set clock_cluster_size 10
set clock_cluster_diameter 25
set clock_sink_slew 50
set clock_sink_slew_routed 55
set clock_leaf_reach 45
set clock_split_buffer BUFx8_ASAP7_75t_L
set clock_gate_cell ICGx3_ASAP7_75t_L
set delay_buffer_cell BUFx2_ASAP7_75t_L
set delay_buffer_ps 20
set branch_tolerance 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# constraints
set sdc_func $project_dir/constraints/${level}_func.sdc

source $flow_dir/$level/setup.tcl

proc read_lefs {} {
  global tech_lef cell_lefs sram_lefs partitions project_dir

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach partition $partitions {
    read_lef $project_dir/build/$partition/abstract/$partition.lef
  }
}

proc read_libs {corner_list} {
  global cell_libs sram_libs partitions project_dir platform_dir

  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
  }
  foreach corner $corner_list {
    set libs [concat [dict get $cell_libs $corner] $sram_libs]
    foreach partition $partitions {
      lappend libs $project_dir/build/$partition/abstract/${partition}_$corner.lib
    }
    foreach lib $libs {
      if {[llength $corner_list] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_stage {database corner_list} {
  global platform_dir

  read_libs $corner_list
  read_db $database
  source $platform_dir/setRC.tcl
}
