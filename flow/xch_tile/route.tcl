set corners {SS FF}
source flow/xch_tile/setup.tcl
source flow/common/reports.tcl
open_stage 5_1_cts

# global route
# signal and clock wires stay on M6 and below, under the cluster's M7 straps
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $corners

# repair on global routes
# scan_en is repaired free of its case analysis, under which the timer
# gives its slow tree no slew, though it switches between the modes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# hold is repaired with 12 ps in hand: timed flat inside the cluster, hold
# in a block reads 4 to 6 ps worse than alone, and at 2 ps the tile kept
# only 7.7 ps at FF, on scan stitches between differently gated branches.
# At 800 ps, 10 ps in hand left 8.3 ps at sign-off (run g2).
# the delay cells are barred with the other fractional sizes; freed here,
# hold takes fewer and smaller cells than with BUFx2 alone, which had
# taken the tile over its utilization in run p3 (1,259 hold buffers,
# 97.6 um2, against 872 in release 1.1)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup_margin 10 -hold_margin 12

# input hold
# the inputs' minimum delay counts from the mean register arrival, and the
# registers behind mem_rd_data stood up to 17 ps after it, where sign-off
# read 5.6 ps of hold against 12 ps on global routes. These inputs get
# their hold repaired 8 ps early, and the lane inputs, whose paths set the
# broadcast cycle, 2 ps early (sign-off then read 10.6 ps, run p3).
set early_inputs [get_ports {mem_rd_data* cfg_sel cfg_we cfg_addr* cfg_wdata* sync_go rst_n scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min -8 $early_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min -2 [get_ports lane_in*]
repair_timing -hold -setup_margin 10 -hold_margin 12
read_sdc constraints/xch_tile.func.sdc
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack $corners

# antennas
# the technology LEF has no antenna rules, so there is nothing to repair
check_antennas

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas

save_stage 6_route
