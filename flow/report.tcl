proc report_stage {stage} {
  global report_dir

  set block [ord::get_db_block]
  set counts [dict create total 0 flops 0 scan 0 clock_gates 0 buffers 0 slvt 0 lvt 0 rvt 0 macros 0 physical 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts total
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    switch -regexp -- $name {
      {_SL$} { dict incr counts slvt }
      {_L$} { dict incr counts lvt }
      {_R$} { dict incr counts rvt }
    }
    switch -regexp -- $name {
      {^(DFF|SDF)} { dict incr counts flops }
      {^ICG} { dict incr counts clock_gates }
      {^(BUF|HB)} { dict incr counts buffers }
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
  }

  set handle [open $report_dir/${stage}_cells.txt w]
  dict for {key value} $counts {
    puts $handle [format "%-12s %8d" $key $value]
  }
  puts $handle [format "%-12s %8.1f um2" area $area]
  puts $handle [format "%-12s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
  close $handle

  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report_dir/${stage}_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt

  set handle [open $report_dir/${stage}_paths.txt w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$path_end path] start_path] pin]
    set stages 0
    foreach pin [[$path_end path] pins] {
      if {[$pin is_driver]} {
        incr stages
      }
      if {$pin eq $start} {
        break
      }
    }
    puts $handle [format "%8.1f %4d  %s -> %s" [expr {1e12 * [$path_end slack]}] $stages [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $handle
  puts "report: [string trim [exec cat $report_dir/${stage}_cells.txt | tr -s { \n} { }]]"
}
