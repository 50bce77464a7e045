# speed grade
# XCH_GRADE, set in the session or else in the environment, is 1125 for the
# 1.125 GHz grade or 1250 for the 1.25 GHz grade. The flow implements at
# 1250 and each sign-off configuration sets its own, so a session without it
# stops here rather than take a default. The tile's port budgets follow the
# spine's delays at each grade.
if {[info exists XCH_GRADE]} {
  set grade $XCH_GRADE
} elseif {[info exists ::env(XCH_GRADE)]} {
  set grade $::env(XCH_GRADE)
} else {
  error "XCH_GRADE is not set: 1125 or 1250"
}
switch -- $grade {
  1125 {
    set core_period 888.88
  }
  1250 {
    set core_period 800
  }
  default {
    error "unknown speed grade $grade: 1125 or 1250"
  }
}

# port budgets
# the spine's measured share of each pin group with 15 ps of margin, the
# same in ps at both grades
array set budget {
  lane_in 460 lane_out 300 memory_in 480 memory_out 480 cfg_in 515 cfg_out 530
  sync_go 400 sync_rdy 400 rst_n 420 scan_in 525 scan_out 445
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode
# scan_en at 0 holds the scan flops and the clock gates out of test.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# lanes
# lane_in comes from the spine's broadcast registers over up to 350 um of
# buffered wire; lane_out feeds the broadcast register beside the tile.
set_input_delay {*}$core -max $budget(lane_in) [get_ports lane_in*]
set_input_delay {*}$core -min 0 [get_ports lane_in*]
set_output_delay {*}$core -max $budget(lane_out) [get_ports lane_out*]
set_output_delay {*}$core -min 0 [get_ports lane_out*]

# memory ports
set_input_delay {*}$core -max $budget(memory_in) [get_ports mem_rd_data*]
set_input_delay {*}$core -min 0 [get_ports mem_rd_data*]
set memory_outputs [get_ports {mem_rd_en mem_rd_addr* mem_wr0_* mem_wr1_*}]
set_output_delay {*}$core -max $budget(memory_out) $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# configuration bus
set_input_delay {*}$core -max $budget(cfg_in) [get_ports {cfg_sel cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_sel cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$core -max $budget(cfg_out) [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_err cfg_rdata*}]

# sync
set_input_delay {*}$core -max $budget(sync_go) [get_ports sync_go]
set_input_delay {*}$core -min 0 [get_ports sync_go]
set_output_delay {*}$core -max $budget(sync_rdy) [get_ports sync_rdy]
set_output_delay {*}$core -min 0 [get_ports sync_rdy]

# reset
# rst_n leaves a flop of the spine's reset pipeline, so it is an ordinary
# synchronous input of the tile.
set_input_delay {*}$core -max $budget(rst_n) [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan ports
# with scan_en at 0 the chains carry no data, but their end registers still
# meet these ports, so they keep the budget of the other registered spine ports.
set_input_delay {*}$core -max $budget(scan_in) [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $budget(scan_out) [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
