set corners {SS TT FF}
source flow/xch_cluster/setup.tcl
source flow/common/reports.tcl
source flow/xch_cluster/lane_hold.tcl
open_stage 7_route

# hold ECO on the lane inputs, on the routed database
# Timed flat, the port budgets count from a mean clock arrival that takes in
# the tiles' registers, so the lane inputs' hold reads worse flat than here,
# by the same amount on every lane register, the difference of the two mean
# arrivals at FF with the derates. With the cluster's tree on LVT buffers,
# as in release 1.1, that was 12.7 ps (func) and 9.1 ps (shift) on the routed
# database of run p4, where shift itself read 3.3 ps under func, both on the
# flow's extraction (6.9 and 5.4 ps on run p3's RVT tree, 15.1 and 13.8 ps
# on run g7). Flat timing on the sign-off command's extraction read about
# 2.5 ps lower again (run p3). The ECO therefore times the lane inputs 21 ps
# early and gives each lane register that reads under 6 ps the least delay
# that reaches it, for flat hold of about 11 ps in both modes at sign-off.
#
# Setup: the reference register of the lane budgets is chosen anew by each
# timing session, and this one, with three corners loaded, takes another
# than a one-corner session of OpenSTA, as the sign-off command's timing is.
# On the routed database of run p4 lane setup at SS read 9.7 ps higher here
# than there on the same netlist and extraction (hold at FF 0.45 ps
# higher). Flat setup reads 5.2 ps above that one-corner figure, and
# the sign-off command's extraction about 2.5 ps lower, so the floor here is
# 25 ps, for flat setup at 1.25 GHz of about 18 ps at sign-off, and no
# register goes below where it was before the ECO. A lane register under
# 28 ps then gives back the hold that it has above the target. The
# signed-off constraints do not change.
set lane_hold_target 6
set lane_setup_floor 25
set lane_setup_target 28
set lane_input_offset -21

# scan stitches at FF: this session read the stitches of run p4 0.1 to 1 ps
# above the sign-off command's timing, so 16 ps here keeps every stitch
# above 15 ps there, and above release 1.1's cluster hold of +13.9 ps
set stitch_hold_target 16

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
