set corners {SS TT FF}
source flow/xch_cluster/setup.tcl
source flow/common/reports.tcl
source flow/xch_cluster/nets.tcl
open_stage 6_shift

# layers
# as at the placed stage
set net_layers [broadcast_layer_ranges [broadcast_nets]]
dict set net_layers M2-M5 [lmap net [tile_control_nets] { $net getName }]
dict lappend net_layers M4-M7 {*}[lmap net [scan_port_nets] { $net getName }]
dict lappend net_layers M6-M7 {*}[lmap net [monitor_line_nets] { $net getName }]
source $::env(PRE_GLOBAL_ROUTE_TCL)

# global route
global_route -congestion_iterations 100 -congestion_report_file $build/congestion_cts.rpt -verbose
estimate_parasitics -global_routing
read_sdc constraints/xch_cluster.func.sdc
report_corner_slack $corners

# repair on global routes
# scan_en is repaired free of its case analysis, under which the timer
# gives its tree no slew, though it switches between the modes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# the core inputs are repaired against minimum input delays below the
# budget's, 15 ps for the lanes and sync_ack and 25 ps for the memory read
# ports. Timed flat, the port reference is the mean arrival over the tiles'
# registers too, which reach FF 10 ps before the spine's, and global routes
# read the memory read paths' hold 12 ps better than the routed extraction.
set core [at_mean_arrival clk_core]
set lane_inputs [get_ports {lane_in* sync_ack}]
set memory_inputs [get_ports mem*_rd_data*]
set_input_delay {*}$core -min -15 $lane_inputs
set_input_delay {*}$core -min -25 $memory_inputs
report_checks -from [concat $lane_inputs $memory_inputs] -path_delay min -format end -group_path_count 3
# hold is kept 10 ps in hand: at 4 ps the bridge's clk_core to clk_axi
# registers ended at +2.4 ps at FF in sign-off and -1.1 ps timed flat (run m5)
repair_timing -setup_margin 10 -hold_margin 10 -max_buffer_percent 40
set_input_delay {*}$core -min 0 [concat $lane_inputs $memory_inputs]
report_checks -from $lane_inputs -path_delay min_max -format end
report_checks -from $memory_inputs -path_delay min_max -format end
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack $corners
dict for {layer length} [layer_lengths [broadcast_nets]] {
  puts [format "broadcast wire on %s: %.1f um" $layer $length]
}

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

save_stage 7_route
