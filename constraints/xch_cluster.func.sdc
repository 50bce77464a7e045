# speed grade
# XCH_GRADE, set in the session or else in the environment, is 1125 for the
# 1.125 GHz grade or 1250 for the 1.25 GHz grade. The flow implements at
# 1250 and each sign-off configuration sets its own, so a session without it
# stops here rather than take a default. The port budgets are the same in ps
# at both grades.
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
set axi_period [expr {2 * $core_period}]

# clk_core and clk_axi
# clk_axi is clk_core divided by two at the chip clock generator, with
# rising edges on alternate clk_core rising edges, so both are timed as one
# synchronous pair; the bridge between them has no synchronizer.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period -waveform [list 0 $core_period] [get_ports clk_axi]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi}]

# functional mode
# test_mode at 0 selects clk_core and clk_axi at the clock muxes and the
# synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 holds the scan flops and the clock gates out of test.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside test, and the clock muxes do not select it.
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# remote and local lanes
set_input_delay {*}$core -max 485 [get_ports lane_in*]
set_input_delay {*}$core -min 0 [get_ports lane_in*]
set_output_delay {*}$core -max 445 [get_ports lane_out*]
set_output_delay {*}$core -min 0 [get_ports lane_out*]

# memory ports
set_input_delay {*}$core -max 355 [get_ports mem*_rd_data*]
set_input_delay {*}$core -min 0 [get_ports mem*_rd_data*]
set memory_outputs [get_ports {mem*_rd_en mem*_rd_addr* mem*_wr0_* mem*_wr1_*}]
set_output_delay {*}$core -max 355 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# chip sync
set_input_delay {*}$core -max 400 [get_ports sync_ack]
set_input_delay {*}$core -min 0 [get_ports sync_ack]
set_output_delay {*}$core -max 400 [get_ports sync_req]
set_output_delay {*}$core -min 0 [get_ports sync_req]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 890 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# both reset pins are asynchronous and reach only the first stages of the
# reset synchronizers; the bound keeps assertion within one clk_core cycle
# of the pin, and hold is not checked because release is resynchronized.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# scan ports
# with scan_en at 0 the chains carry no data, so the chip gives these ports
# only 50 ps of outside delay; they stay bounded so that the chain-end
# registers behind them, up to 280 um away across the spine, are timed
# against clk_core.
set_input_delay {*}$core -max 50 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 50 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# monitor lines
# each line is a buffered feedthrough between the east edge and the monitor
# site in the keep-out; no cluster clock reaches the monitor, so the lines
# are asynchronous to every cluster clock, and each is bounded port to port
# within 250 ps, without a clock, in both modes.
set_max_delay -ignore_clock_latency 250 -from [get_ports mon_ctl*] -to [get_ports mon_site_ctl*]
# the status lines, back from the monitor site to the east edge, alike
set_max_delay -ignore_clock_latency 250 -from [get_ports mon_site_sts*] -to [get_ports mon_sts*]
# no hold check on the control lines: the monitor synchronizes a qualified
# or Gray-coded value at its own end
set_false_path -hold -from [get_ports mon_ctl*] -to [get_ports mon_site_ctl*]
# nor on the status lines, which the voltage control reads the same way
set_false_path -hold -from [get_ports mon_site_sts*] -to [get_ports mon_sts*]
