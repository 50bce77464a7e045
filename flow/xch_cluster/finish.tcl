set corners {SS TT FF}
source flow/xch_cluster/setup.tcl
source flow/common/reports.tcl
open_stage 8_eco

# fill
# each flavour has its own fillers, which match the implant of the cells beside them
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# final database
# written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing at each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
read_sdc constraints/xch_cluster.func.sdc
report_clock_skew
report_clock_skew -hold
foreach corner $corners {
  report_clock_latency -scenes $corner
}
report_corner_slack $corners
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {slew cap fanout}

# broadcast path at SS
# remote lane 31 bit 31 from its broadcast register to tile 7
report_checks -path_delay max -scenes SS -through [get_pins {u_tile7/lane_in[1023]}] \
  -format full_clock_expanded -fields {slew cap fanout}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_mix
