set corners {SS TT FF}
source flow/xch_cluster/setup.tcl
source flow/common/reports.tcl
open_stage 6_cts shift

# hold in shift
# scan_clk takes both trees in shift, and the port budgets count from its
# mean arrival: the reset pins into the synchronizers' first stages, which
# func does not time for hold, and the AXI and memory inputs miss hold
# there. func is repaired before this stage, at the tree, and after it, on
# global routes.
estimate_parasitics -placement
read_sdc constraints/xch_cluster.shift.sdc
report_corner_slack $corners

# the AXI and reset inputs are repaired against a minimum input delay 20 ps
# below the budget's: timed flat, the port reference counts the tiles'
# registers too, 11 ps earlier at FF, and the functional repair on global
# routes later speeds up the other cells of their paths. At 40 ps below,
# the buffers cost the functional setup of s_axi_bready at SS (run m3:
# -0.75 ps); the reset inputs missed by 0.3 ps flat without it (run m7).
set scan [at_mean_arrival scan_clk]
set early_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready rst_core_n rst_axi_n}]
set_input_delay {*}$scan -min -20 $early_inputs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_input_delay {*}$scan -min 0 $early_inputs

# the functional repair on global routes sees no hold need for these
# buffers and took them out again to gain setup (run m2: 30 shift hold
# misses at FF), so they are kept
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack $corners
report_design_area

save_stage 6_shift
