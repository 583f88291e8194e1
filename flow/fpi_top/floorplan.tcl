# sizes
set channel 11.88
set hub_width 40.0
# the stream pins fan into the west channel over this margin
set west_margin 5.40
# clock trunk from the southwest corner to the hub
set south_margin 4.05
set north_margin 1.35
set east_margin 1.35
set core_margin 1.35
set macro_halo 1.08

set search [lindex [instances_of fpi_search] 0]
lassign [master_size fpi_slice] slice_width slice_height
lassign [master_size fpi_search] search_width search_height

# outline
# The die is held at 2:1. Width beyond what the partitions, channels and hub need goes
# to the hub, and height beyond what they need goes to the north margin.
set needed_width [expr {$west_margin + 2 * $slice_width + 3 * $channel + $hub_width + $search_width + $east_margin}]
set needed_height [expr {$south_margin + max(2 * $slice_height + $channel, $search_height) + $north_margin}]
set die_height [snap_up [expr {max($needed_height, $needed_width / 2)}] $row_height]
set die_width [expr {2 * $die_height}]
set hub_width [expr {$hub_width + $die_width - $needed_width}]
puts [format "top die %.3f x %.3f um, hub %.2f um wide" $die_width $die_height $hub_width]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# Every slice's pin field faces the hub around the middle of the die.
set west_x $west_margin
set hub_x [expr {$west_x + $slice_width + $channel}]
set east_x [expr {$hub_x + $hub_width + $channel}]
set search_x [expr {$east_x + $slice_width + $channel}]
set south_y $south_margin
set north_y [expr {$south_y + $slice_height + $channel}]
foreach {name x y orientation} [list \
  u_slice0 $west_x $north_y R0 \
  u_slice1 $east_x $north_y MY \
  u_slice2 $west_x $south_y MX \
  u_slice3 $east_x $south_y R180 \
  [$search getName] $search_x $south_y R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# west channel and margin
# They carry the streams only. Their rows are removed as well as blocked, so that no
# rail or supply via stack takes the M2 to M4 tracks that the streams need.
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] west south east north
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $south || [$row_box yMax] > $north || [$row_box xMax] <= $west || [$row_box xMin] >= $east} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set west_sites [expr {max(0, ($west - $origin_x) / $site_width)}]
    set east_start [expr {$origin_x + (($east - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {max(0, ([$row_box xMax] - $east_start) / $site_width)}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orientation HORIZONTAL $east_sites $site_width
    }
  }
}

set north_box [[$block findInst u_slice0] getBBox]
set south_box [[$block findInst u_slice2] getBBox]
# place_macro puts a partition on its pins' tracks, a few nanometres off the rows,
# so the channel is widened to whole rows.
set channel_south [expr {$core_margin + [snap_down [expr {[$south_box yMax] / double($dbu) - $core_margin}] $row_height]}]
set channel_north [expr {$core_margin + [snap_up [expr {[$north_box yMin] / double($dbu) - $core_margin}] $row_height]}]
set ports_east [expr {$west_x + $port_region_length}]
set rows_east [expr {$ports_east + $port_region_spill}]
set channel_box [list $rows_east $channel_south $hub_x $channel_north]
set margin_box [list 0 $south_y $west_x $die_height]
foreach box [list $channel_box $margin_box] {
  create_blockage -region $box
  clear_rows {*}$box
}

# stream port registers
# The registers of the three streams stand in the channel's mouth, beside their pins,
# and cross the channel register to register. The rows just east of the region take
# the cells that are not members, such as repair buffers.
set port_region [odb::dbRegion_create $block stream_ports]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region [expr {round($west_x * $dbu)}] [expr {round(($channel_south + $macro_halo) * $dbu)}] \
  [expr {round($ports_east * $dbu)}] [expr {round(($channel_north - $macro_halo) * $dbu)}]

# mouth of the east channel
# The search partition's traffic leaves the hub between the eastern slices. Cells
# placed at the channel's mouth took its M2 and M4 tracks, and 75 nets that cross
# it were routed 300 um round the south margin, so the mouth holds no cells.
set mouth_west [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu)}]
set mouth_box [list $mouth_west $channel_south [expr {$mouth_west + $east_mouth_length}] $channel_north]
create_blockage -region $mouth_box
clear_rows {*}$mouth_box

# stream pins
# Dense and load streams on M4 and the result stream on M6, each centred on the west
# channel, both two tracks apart. Pins beyond the channel must turn in the margin,
# and at three tracks on M4 the outer pins stood 6 um past it, where the router ran
# their nets east over the slices instead.
proc spread_pins {names layer_name edge centre tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set pitch [expr {$tracks * $step}]
  set first [expr {$centre * $dbu - ([llength $names] - 1) * $pitch / 2.0}]
  set position [expr {$origin + round(($first - $origin) / $step) * $step}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  foreach name $names {
    set along [expr {$position / double($dbu)}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer_name -location [list 0.1 $along] -pin_size [list 0.2 $width]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $along 0.1] -pin_size [list $width 0.2]
    }
    incr position $pitch
  }
}
set channel_centre [expr {([lindex $channel_box 1] + [lindex $channel_box 3]) / 2}]
spread_pins [port_names s_dense_* s_load_*] M4 west $channel_centre 2
spread_pins [port_names m_result_*] M6 west $channel_centre 2

# south pins
# AXI4-Lite with axil_phase, then resets, test and scan, west to east under the hub.
set south_pins [concat \
  [port_names s_axil_*] \
  [port_names axil_phase] \
  [port_names rst_n axil_rst_n test_mode scan_en scan_in* scan_out*]]
spread_pins $south_pins M5 south [expr {$hub_x + $hub_width / 2}] 3

# clock at the southwest corner, where the chip's clock spine ends
spread_pins clk M6 west [expr {$south_margin / 2}] 1
