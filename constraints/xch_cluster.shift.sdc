# scan_clk
# every register of the cluster and its tiles shifts on scan_clk, so
# clk_core and clk_axi are not defined in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode at 1 puts scan_clk on both clock roots and the reset pins in
# place of the synchronizer outputs.
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# the clock muxes do not select clk_core and clk_axi in test mode, and the
# tester holds them low.
set_case_analysis 0 [get_ports {clk_core clk_axi}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# resets
# in test mode the reset pins replace the synchronizer outputs, and the
# tester drives them in step with scan_clk.
set_input_delay {*}$scan -max 2000 [get_ports {rst_core_n rst_axi_n}]
set_input_delay {*}$scan -min 0 [get_ports {rst_core_n rst_axi_n}]

# functional ports
# the registers behind these ports shift on scan_clk, so the functional
# budgets apply against it.
set_input_delay {*}$scan -max 485 [get_ports lane_in*]
set_input_delay {*}$scan -min 0 [get_ports lane_in*]
set_output_delay {*}$scan -max 445 [get_ports lane_out*]
set_output_delay {*}$scan -min 0 [get_ports lane_out*]

set_input_delay {*}$scan -max 355 [get_ports mem*_rd_data*]
set_input_delay {*}$scan -min 0 [get_ports mem*_rd_data*]
set memory_outputs [get_ports {mem*_rd_en mem*_rd_addr* mem*_wr0_* mem*_wr1_*}]
set_output_delay {*}$scan -max 355 $memory_outputs
set_output_delay {*}$scan -min 0 $memory_outputs

set_input_delay {*}$scan -max 400 [get_ports sync_ack]
set_input_delay {*}$scan -min 0 [get_ports sync_ack]
set_output_delay {*}$scan -max 400 [get_ports sync_req]
set_output_delay {*}$scan -min 0 [get_ports sync_req]

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$scan -max 890 $axi_inputs
set_input_delay {*}$scan -min 0 $axi_inputs
set_output_delay {*}$scan -max 890 $axi_outputs
set_output_delay {*}$scan -min 0 $axi_outputs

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
