set corners {SS TT FF}
source flow/xch_cluster/setup.tcl
source flow/common/reports.tcl
source flow/xch_cluster/lane_hold.tcl
open_stage 7_route

# hold ECO on the lane inputs, on the routed database
# Timed flat, the port budgets count from a mean clock arrival that takes in
# the tiles' registers, where this session, with three corners loaded and
# the tiles as blocks, counts from a reference register of its own. So the
# lane registers' hold and setup read otherwise flat and in the cluster's
# own timing, one corner a session, than here, and the difference follows
# each layout's clock tree. It was measured on the layout of run r4, over
# the 769 lane register inputs, against this session with the lane inputs
# timed 29 ps early, on the flow's extraction: flat hold at FF read 7.2 ps
# above this session's, flat setup at SS at 1.25 GHz 15.9 ps above it and
# the cluster's own setup there 4.9 ps above it, each within 0.2 ps over
# the registers. On run r5's ECO the sign-off command's extraction read
# flat hold on the lane registers up to 4.3 ps under the flow's, and the
# cluster's own setup 0.3 ps under it. The ECO therefore times the lane
# inputs 24 ps early and gives each lane register that reads under 6 ps
# the least delay that reaches it, which by those readings is about 4 ps
# of flat hold at sign-off in both modes; its setup floor is 2 ps, about
# 5.5 ps of the cluster's own setup at 1.25 GHz at sign-off and 18 ps of
# flat setup, and no register goes below where it was before the ECO. A
# lane register under the setup target of 5 ps then gives back the hold
# that it has above the hold target.
# The signed-off constraints do not change.
set lane_hold_target 6
set lane_setup_floor 2
set lane_setup_target 5
set lane_input_offset -24

# scan stitches at FF: this session read the stitches of run p4 0.1 to 1 ps
# above the sign-off command's timing, so 16 ps here keeps every stitch
# above 15 ps there, and above release 1.1's cluster hold of +13.9 ps
set stitch_hold_target 16

# reset pins into the synchronizers' first stages, held in shift, where
# both trees carry scan_clk and the pins' budget counts from its mean
# arrival: flat timing reads that hold under this session's, with the pins
# timed here against clk_core's reference, by 23.9 ps at FF on
# ``rst_core_n`` on the layout of run r2 (session +23.66 ps on the flow's
# extraction, flat -0.21 ps on the sign-off command's), so the pins are
# timed 24 ps early here and each first stage under 6 ps gets one delay
# cell of about 10 ps at FF. Their functional bound, which ignores clock
# latency, read about 600 ps to spare there at SS.
set reset_input_offset -24
set reset_hold_target 6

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

# two rounds: the second mends the registers whose hold or setup the first
# round's rerouting moved past the bounds (run p4: hold to 2.8 ps and setup
# to 20.7 ps here), with few nets to wire again
set block [ord::get_db_block]
foreach round {1 2} {
  # the delay cells of the ladder, which the layout settings leave out
  unset_dont_use [get_lib_cells $lane_delay_cells]
  global_route -start_incremental
  set changed [lane_hold_eco $lane_inputs $lane_hold_target $lane_setup_floor]
  set changed [lsort -unique [concat $changed [lane_setup_eco $lane_inputs $lane_hold_target $lane_setup_target]]]
  if {$round == 2} {
    set changed [lsort -unique [concat $changed [stitch_hold_eco $stitch_hold_target]]]
    set changed [lsort -unique [concat $changed [reset_hold_eco $core $reset_input_offset $reset_hold_target]]]
  }
  set_dont_use [get_lib_cells $lane_delay_cells]
  puts "round $round: [llength $changed] cells changed or added"
  report_checks -from $lane_inputs -path_delay min_max -format end -group_path_count 5
  set_input_delay {*}$core -min 0 $lane_inputs

  # only the changed and added cells move: the rest stay locked while the
  # placement is made legal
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
  global_route -end_incremental -congestion_report_file $build/congestion_eco_$round.rpt

  # the changed nets, wired again
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1

  # the round's result on its own extraction
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/8_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/8_eco.spef
  }
  puts "after round $round of the ECO"
  report_corner_slack $corners
  set_input_delay {*}$core -min $lane_input_offset $lane_inputs
  report_checks -from $lane_inputs -path_delay min_max -format end -group_path_count 5
}

save_stage 8_eco
