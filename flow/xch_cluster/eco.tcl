set corners {SS TT FF}
source flow/xch_cluster/setup.tcl
source flow/common/reports.tcl
source flow/xch_cluster/lane_hold.tcl
open_stage 7_route

# hold ECO on the lane inputs, on the routed database
# Timed flat, the port budgets count from a mean clock arrival that takes in
# the tiles' registers, so the lane inputs' hold reads worse flat than here,
# by the difference of the two mean arrivals at FF. On the layouts of the
# power recovery (run p3) that difference was 6.1 ps, and each lane
# register's hold read 7.4 ps (func) and 5.4 ps (shift) lower flat than here,
# where shift itself read 3.5 ps under func (it was 15 ps and more on run
# g4's layout, for which the offset was 25 ps). The ECO therefore times the
# lane inputs 13 ps early, on this layout's own extraction, and gives each
# lane register that reads under 5 ps the least delay that reaches it, for
# flat hold of about 10 ps (func) and 9 ps (shift) or more. Setup at SS at
# 1.25 GHz may fall to 16 ps on a lane register, or stay where it was if
# lower, which is no lower than the worst lane setup of the layout before
# the ECO. The signed-off constraints do not change.
set lane_hold_target 5
set lane_setup_floor 16
set lane_input_offset -13

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_route.spef
}
set core [at_mean_arrival clk_core]
set lane_inputs [get_ports {lane_in* sync_ack}]
puts "before the ECO"
report_corner_slack $corners
set_input_delay {*}$core -min $lane_input_offset $lane_inputs
report_checks -from $lane_inputs -path_delay min_max -format end -group_path_count 5

# the delay cells of the ladder, which the layout settings leave out
unset_dont_use [get_lib_cells $lane_delay_cells]
global_route -start_incremental
set changed [lane_hold_eco $lane_inputs $lane_hold_target $lane_setup_floor]
set_dont_use [get_lib_cells $lane_delay_cells]
report_checks -from $lane_inputs -path_delay min_max -format end -group_path_count 5
set_input_delay {*}$core -min 0 $lane_inputs

# only the changed and added cells move: the rest stay locked while the
# placement is made legal
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# the changed nets, wired again
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

save_stage 8_eco

# the ECO's result on its own extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/8_eco.spef
}
puts "after the ECO"
report_corner_slack $corners
set_input_delay {*}$core -min $lane_input_offset $lane_inputs
report_checks -from $lane_inputs -path_delay min_max -format end -group_path_count 5
