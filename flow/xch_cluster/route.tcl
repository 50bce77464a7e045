source flow/xch_cluster/setup.tcl
open_stage 4_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/xch_cluster/nets.tcl
set broadcast_nets [broadcast_nets]
set tile_control_nets [tile_control_nets]
puts "broadcast nets: [llength $broadcast_nets], tile control nets: [llength $tile_control_nets]"

# layers
# the broadcast nets stay on M4 and M6 (with M5 between them) for their
# long runs, because M2's resistance would cost the broadcast cycle about
# 200 ps; the tiles' configuration, sync and reset nets take M2 to M5,
# which leaves M6 to the broadcast nets. The monitor lines keep to M6 and
# M7, the only layers over the keep-out, from the east edge to their pins
# in it. The scan chain ends between the
# tiles and the east edge's ports take M4 to M7: in the functional mode
# they keep the 50 ps port budget across up to 280 um of spine, which a
# string of small buffers on M2 to M5 missed by 130 ps, and 112 nets take
# little of M6 and M7. The router's per-net layer range is applied by the
# hook that the make file names in PRE_GLOBAL_ROUTE_TCL.
set net_layers [broadcast_layer_ranges $broadcast_nets]
dict set net_layers M2-M5 [lmap net $tile_control_nets { $net getName }]
dict lappend net_layers M4-M7 {*}[lmap net [scan_port_nets] { $net getName }]
dict lappend net_layers M6-M7 {*}[lmap net [monitor_line_nets] { $net getName }]
source $::env(PRE_GLOBAL_ROUTE_TCL)

# global route
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# keep-out and window
# only M6 and M7 cross the keep-out, and the window takes both there; the
# guides' use of each over the keep-out and over the window's gcell row and
# column is read here, before detailed routing
set keepout {}
set window {}
foreach obstruction [$block getObstructions] {
  set obox [$obstruction getBBox]
  switch [[$obox getTechLayer] getName] {
    M1 { set keepout [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] }
    M6 { set window [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] }
  }
}
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
lassign $window window_x1 window_y1 window_x2 window_y2
lassign [guide_use M6 $keepout] peak mean line count
puts [format "M6 across the keep-out: peak %.0f%% at x %.1f um, mean %.0f%% over %d gcell columns" $peak $line $mean $count]
lassign [guide_use M7 $keepout] peak mean line count
puts [format "M7 across the keep-out: peak %.0f%% at y %.1f um, mean %.0f%% over %d gcell rows" $peak $line $mean $count]
lassign [guide_use M6 [list $window_x1 $keep_y1 $window_x2 $keep_y2]] peak mean line count
puts [format "M6 across the keep-out at the window's columns: peak %.0f%%, mean %.0f%%" $peak $mean]
lassign [guide_use M7 [list $keep_x1 $window_y1 $keep_x2 $window_y2]] peak mean line count
puts [format "M7 across the keep-out at the window's rows: peak %.0f%%, mean %.0f%%" $peak $mean]

# wire per layer on the broadcast nets
dict for {layer length} [layer_lengths $broadcast_nets] {
  puts [format "broadcast wire on %s: %.1f um" $layer $length]
}

# broadcast path at SS
# remote lane 31 bit 31 enters at lane_in[767], is registered in
# broadcast_q[1023] at the west end and lands in every tile at
# lane_in[1023], timed by the tile's own view
estimate_parasitics -global_routing
report_checks -path_delay max -from [get_ports {lane_in[767]}] -format full_clock_expanded -fields {slew cap fanout}
set remote_lane {}
set tile0_pins {}
set tile7_pins {}
for {set bit 992} {$bit < 1024} {incr bit} {
  lappend remote_lane [get_pins -of_objects [get_cells "u_spine.u_lanes.broadcast_q\\\[$bit\\\]*"] -filter "name == CLK"]
  lappend tile0_pins [get_pins "u_tile0/lane_in\\\[$bit\\\]"]
  lappend tile7_pins [get_pins "u_tile7/lane_in\\\[$bit\\\]"]
}
report_checks -path_delay max -from $remote_lane -to $tile7_pins -unconstrained -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -from $remote_lane -to $tile0_pins -unconstrained -format end

# broadcast nets with most wire on M2
set m2 [[[ord::get_db_tech] findLayer M2] getNumber]
set on_m2 {}
foreach net $broadcast_nets {
  set length [lindex [grt::route_layer_lengths $net] $m2]
  if {$length > 0} {
    lappend on_m2 [list [$net getName] [expr {double($length) / $dbu}] [llength [$net getITerms]]]
  }
}
puts "broadcast nets with wire on M2: [llength $on_m2]"
foreach entry [lrange [lsort -real -decreasing -index 1 $on_m2] 0 9] {
  puts [format "  %s: %.1f um on M2, %d pins" {*}$entry]
}

# timing after global route
report_checks -path_delay max -group_path_count 5 -format end
report_wns
report_tns

save_stage 5_route
