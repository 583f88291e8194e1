# sizes
set target_utilization 0.46
set macro_halo 1.08
# room for one lane's distance unit and the hold buffers of its two macros
set strip_width 5.40
set core_margin 1.35
# two slices (86.94) and the 12 um channel between them at the top, on the row grid
set die_height 185.76

set grid_tables [instances_of fakeram7_64x21]
set coordinate_banks [instances_of fakeram7_256x34]
lassign [master_size fakeram7_64x21] table_width table_height
lassign [master_size fakeram7_256x34] bank_width bank_height

# outline
# Rows are lost under every macro and its halo. The east banks stand flush with the
# core edge, and the east tables back to back with the west banks, so those sides
# lose no extra rows.
set core_height [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]
set lane_height [expr {$core_height / 4}]
set blocked_area [expr {4 * (($table_height + 2 * $macro_halo) * (2 * $table_width + 3 * $macro_halo) \
  + ($bank_height + 2 * $macro_halo) * (2 * $bank_width + 3 * $macro_halo))}]
set core_width [snap_up [expr {($cell_area / $target_utilization + $blocked_area) / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "search die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# distance lanes
# Lanes 0 to 3 fill the west column and 4 to 7 the east one, bottom to top. A lane's
# grid table (MY) and coordinate bank (R0) face its logic strip, and the merge and
# weighting units take the rows west of the lanes, beside the pins.
set bank_x [expr {$core_margin + $core_width - $bank_width}]
for {set column 1} {$column >= 0} {incr column -1} {
  set table_x [snap_down [expr {$bank_x - 2 * $macro_halo - $strip_width - $table_width}] $site_width]
  for {set row 0} {$row < 4} {incr row} {
    set lane [expr {4 * $column + $row}]
    set lane_y [expr {$core_margin + $row * $lane_height}]
    place_macro -macro_name [[lindex $coordinate_banks $lane] getName] -orientation R0 \
      -location [list $bank_x [expr {$lane_y + ($lane_height - $bank_height) / 2}]]
    place_macro -macro_name [[lindex $grid_tables $lane] getName] -orientation MY \
      -location [list $table_x [expr {$lane_y + ($lane_height - $table_height) / 2}]]
  }
  set bank_x [expr {$table_x - $bank_width}]
}
set merge_width [expr {$table_x - $macro_halo - $core_margin}]
puts [format "merge and weighting rows %.2f um wide" $merge_width]

# pins
# Neighbours, clock and test, dense points and coordinates, bottom to top in the middle
# of the west edge, where the channel from the hub arrives.
set pin_order [concat \
  [port_names nbr_*] \
  [port_names clk rst_n test_mode scan_en scan_in* scan_out*] \
  [port_names dense_*] \
  [port_names coord_*]]
set pin_pitch 0.096
set pin_span [expr {[llength $pin_order] * $pin_pitch + 2.0}]
set pin_low [expr {($die_height - $pin_span) / 2}]
set pin_high [expr {$pin_low + $pin_span}]
set_io_pin_constraint -region left:$pin_low-$pin_high -pin_names $pin_order -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
