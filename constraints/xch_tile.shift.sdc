# scan_clk
# the tile has one clock port; in shift the spine's clock mux puts scan_clk on it.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_en at 1 selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# functional ports
# in shift the spine's registers on the other side of these ports run on
# scan_clk too, so the functional budgets apply against it.
set_input_delay {*}$scan -max 460 [get_ports lane_in*]
set_input_delay {*}$scan -min 0 [get_ports lane_in*]
set_output_delay {*}$scan -max 300 [get_ports lane_out*]
set_output_delay {*}$scan -min 0 [get_ports lane_out*]

set_input_delay {*}$scan -max 480 [get_ports mem_rd_data*]
set_input_delay {*}$scan -min 0 [get_ports mem_rd_data*]
set memory_outputs [get_ports {mem_rd_en mem_rd_addr* mem_wr0_* mem_wr1_*}]
set_output_delay {*}$scan -max 480 $memory_outputs
set_output_delay {*}$scan -min 0 $memory_outputs

set_input_delay {*}$scan -max 515 [get_ports {cfg_sel cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$scan -min 0 [get_ports {cfg_sel cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$scan -max 400 [get_ports sync_go]
set_input_delay {*}$scan -min 0 [get_ports sync_go]
set_input_delay {*}$scan -max 420 [get_ports rst_n]
set_input_delay {*}$scan -min 0 [get_ports rst_n]
set_output_delay {*}$scan -max 530 [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_output_delay {*}$scan -min 0 [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_output_delay {*}$scan -max 400 [get_ports sync_rdy]
set_output_delay {*}$scan -min 0 [get_ports sync_rdy]
