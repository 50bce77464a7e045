source flow/xch_cluster/setup.tcl
read_kit_views
read_lef $tile_views/xch_tile.lef
read_verilog $build/synth.v
link_design $block
read_sdc constraints/xch_cluster.func.sdc

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_master [$db findMaster xch_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# die
# two rows of four tiles with the spine between them; width and height are
# whole bump pitches, and the rounding goes to the edge margins; the
# channels between tiles hold only the grid. The spine is 100 um, not the
# first 85 um: at 85 um global routing filled the M4 bands beside the
# monitor keep-out to 120% of what detailed routing can take, and a 250 um
# die holds a spine of up to 107 um at no cost.
set bump_pitch 50.0
set channel 5.4
set spine_height 100.0
set least_edge 5.0
set row_width [expr {4 * $tile_width + 3 * $channel}]
set die_width [expr {$bump_pitch * ceil(($row_width + 2 * $least_edge) / $bump_pitch)}]
set die_height [expr {$bump_pitch * ceil((2 * $tile_height + $spine_height + 2 * $least_edge) / $bump_pitch)}]

# spine on a bump row
# the spine is centred on the bump row nearest the middle of the die, so
# that the monitor keep-out can sit on a bump site inside it; a die too low
# for that grows by one pitch
while 1 {
  set bump_row [expr {round(($die_height / 2 - 25) / $bump_pitch)}]
  set spine_middle [expr {25 + $bump_pitch * $bump_row}]
  set spine_low [expr {$spine_middle - $spine_height / 2}]
  set spine_high [expr {$spine_middle + $spine_height / 2}]
  if {$spine_low - $tile_height >= $least_edge && $spine_high + $tile_height <= $die_height - $least_edge} {
    break
  }
  set die_height [expr {$die_height + $bump_pitch}]
}

# rows
# the core spans the die less its edge margins; rows stay in the spine,
# which runs the full width, and in the strips between the tile rows and
# the north and south edges, which hold the memory ports' buffers and their
# hold cells. Those keep a row off the tiles: with the top south row 0.2 um
# from the tiles, the grid's M5 ends there stood too near the wires into
# the tiles' pins. The tiles bring their own. The spine keeps a row off the
# tiles too: the grid's M5 straps end short of a rail that touches a tile,
# so the spine's edge rows had VDD rails with no via over the width of each
# tile, and the broadcast registers on them read the cluster's worst drop
# (2.34% at the west end, run m2).
set row_height 0.27
set site_width 0.054
set core_south [expr {$row_height * ceil($least_edge / $row_height)}]
set core_north [expr {$core_south + $row_height * floor(($die_height - 2 * $core_south) / $row_height)}]
set core_west [expr {$site_width * ceil($least_edge / $site_width)}]
set core_east [expr {$site_width * floor(($die_width - $least_edge) / $site_width)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_south $core_east $core_north]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
apply_layout_settings

set block [ord::get_db_block]
set south_edge [expr {($spine_low - $tile_height - $row_height) * $dbu}]
set north_edge [expr {($spine_high + $tile_height + $row_height) * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= ($spine_low + $row_height) * $dbu && [$box yMax] <= ($spine_high - $row_height) * $dbu}]
  if {!$in_spine && [$box yMax] > $south_edge && [$box yMin] < $north_edge} {
    odb::dbRow_destroy $row
  }
}

# tiles
# tile t owns lane t; tiles 0 to 3 face the spine from the north (R0) and
# tiles 4 to 7 from the south (MX), west to east
set tile_west [expr {($die_width - $row_width) / 2}]
for {set t 0} {$t < 8} {incr t} {
  set x [expr {$tile_west + ($t % 4) * ($tile_width + $channel)}]
  if {$t < 4} {
    place_macro -macro_name u_tile$t -location [list $x $spine_high] -orientation R0
  } else {
    place_macro -macro_name u_tile$t -location [list $x [expr {$spine_low - $tile_height}]] -orientation MX
  }
}

# monitor keep-out
# 40 x 40 um on the VDD bump site of the spine's bump row nearest 5/8 of the
# die width; VDD sites have i + j even
set keepout_size 40.0
set column [expr {round((0.625 * $die_width - 25) / $bump_pitch)}]
if {($column + $bump_row) % 2} {
  set lower [expr {$column - 1}]
  set upper [expr {$column + 1}]
  set target [expr {0.625 * $die_width}]
  set column [expr {abs(25 + $bump_pitch * $lower - $target) <= abs(25 + $bump_pitch * $upper - $target) ? $lower : $upper}]
}
set monitor_x [expr {25 + $bump_pitch * $column}]
set monitor_y $spine_middle
set keepout [list [expr {$monitor_x - $keepout_size / 2}] [expr {$monitor_y - $keepout_size / 2}] \
                  [expr {$monitor_x + $keepout_size / 2}] [expr {$monitor_y + $keepout_size / 2}]]
puts [format "cluster die %.1f x %.1f um, spine %.2f to %.2f um, monitor at (%.1f, %.1f)" \
  $die_width $die_height $spine_low $spine_high $monitor_x $monitor_y]

# the keep-out takes no cells and no M1 to M5 wiring; rows through it are
# split so that the taps and end caps see its edges
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x1 keep_y1 keep_x2 keep_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_dbu [$site getWidth]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x1 - $row_x) / $site_dbu}]
  set east_start [expr {$row_x + $site_dbu * int(ceil(double($keep_x2 - $row_x) / $site_dbu))}]
  set east_sites [expr {($row_end - $east_start) / $site_dbu}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_dbu
  odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_dbu
}
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}
create_blockage -region $keepout

# monitor window
# a 4 x 4 um window centred on the monitor's bump site holds no cluster
# metal of any net on M6 to M9, so that the chip can drop the monitor's
# supply stack from its pad to M5 inside the keep-out; the grid's straps
# stop at it and the router's wires go round it
set window_size 4.0
set window [list [expr {$monitor_x - $window_size / 2}] [expr {$monitor_y - $window_size / 2}] \
                 [expr {$monitor_x + $window_size / 2}] [expr {$monitor_y + $window_size / 2}]]
lassign [lmap value $window { expr {round($value * $dbu)} }] window_x1 window_y1 window_x2 window_y2
foreach layer {M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $window_x1 $window_y1 $window_x2 $window_y2
}

# taps
# no halo above and below the tiles: the default one cut away the rows in
# the edge margins, which lie 0.2 um from the tiles
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_y 0

# west edge pins
# the 1,024 lane pins on M4 and M6 within the spine, bit-major like the
# broadcast registers behind them: bit b of remote lanes 8 to 31, then bit b
# of the local lanes 0 to 7
set west_edge {}
for {set b 0} {$b < 32} {incr b} {
  for {set lane 8} {$lane < 32} {incr lane} {
    lappend west_edge "lane_in\[[expr {32 * ($lane - 8) + $b}]\]"
  }
  for {set t 0} {$t < 8} {incr t} {
    lappend west_edge "lane_out\[[expr {32 * $t + $b}]\]"
  }
}
suppress_message PPL 70
place_edge_pins $west_edge west {M4 2 M6 2} [expr {$spine_low + 1}] [expr {$spine_high - 1}]

# east edge pins
set east_edge [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axi_|sync_|scan_|clk_|rst_|test_mode)} $name]} continue
  set name
}]]
place_edge_pins $east_edge east {M4 2 M6 2} [expr {$spine_low + 1}] [expr {$spine_high - 1}]

# monitor lines
# mon_ctl and mon_sts join the east group at the keep-out's height, on M6
# tracks that the group leaves free; each line's mon_site_ pin lies on the
# same track inside the keep-out, 1 um from its east side and clear of the
# window, so that each line is one straight M6 run of about 55 um. Tracks
# within 0.4 um of the grid's M6 straps, which cross the keep-out, are
# skipped. Control lines go south to north, then status lines.
set m6 [[ord::get_db_tech] findLayer M6]
set used {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend used [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set strap_pitch 5.4
set strap_first [expr {$core_south + 1.35}]
set strap_span [expr {0.288 + 0.096 + 0.288}]
set monitor_lines {}
foreach group {ctl sts} {
  for {set i 0} {$i < 8} {incr i} {
    lappend monitor_lines $group $i
  }
}
set line_low [expr {$monitor_y - $keepout_size / 2 + 3}]
set line_high [expr {$monitor_y + $keepout_size / 2 - 3}]
set slots {}
foreach slot [edge_slots east {M6 1} $line_low $line_high] {
  set y [lindex $slot 0]
  set y_dbu [expr {round($y * $dbu)}]
  set offset [expr {fmod($y - $strap_first, $strap_pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $strap_pitch}] }
  if {$offset > $strap_pitch - 0.4 || $offset < $strap_span + 0.4} continue
  set near 0
  foreach other $used {
    if {abs($other - $y_dbu) < 0.12 * $dbu} { set near 1 }
  }
  if {$near} continue
  lappend slots $y
}
set count [expr {[llength $monitor_lines] / 2}]
if {[llength $slots] < $count} {
  error "the keep-out's height holds [llength $slots] free M6 tracks, $count monitor lines asked for"
}
set site_x [expr {$monitor_x + $keepout_size / 2 - 1}]
set half_length 0.035
set half_width 0.016
set line 0
foreach {group i} $monitor_lines {
  set y [lindex $slots [expr {int(($line + 0.5) * [llength $slots] / $count)}]]
  set east_name [expr {$group eq "ctl" ? "mon_ctl\[$i\]" : "mon_sts\[$i\]"}]
  set site_name [expr {$group eq "ctl" ? "mon_site_ctl\[$i\]" : "mon_site_sts\[$i\]"}]
  place_pin -pin_name $east_name -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set bterm [$block findBTerm $site_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m6 [expr {round(($site_x - $half_length) * $dbu)}] [expr {round(($y - $half_width) * $dbu)}] \
    [expr {round(($site_x + $half_length) * $dbu)}] [expr {round(($y + $half_width) * $dbu)}]
  $bpin setPlacementStatus FIRM
  puts [format "monitor line %s and %s at y %.3f um, site pin at x %.3f um" $east_name $site_name $y $site_x]
  incr line
}

# memory pins
# each memory pin of tile t goes on the die edge straight above (north row)
# or below (south row) the tile's own pin, on the same layer
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile$t]
  set edge_y [expr {$t < 4 ? $die_height : 0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match mem_* $pin]} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {double([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 / $dbu}]
    place_pin -pin_name [string replace $pin 0 2 mem$t] -layer $layer -location [list $x $edge_y] -force_to_die_boundary
  }
}

save_stage 1_floorplan
