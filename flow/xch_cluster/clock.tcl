set corners {SS TT FF}
source flow/xch_cluster/setup.tcl
source flow/common/reports.tcl
open_stage 4_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mean clock arrival at the bridge registers of one clock: late arrivals
# are those of SS and early ones those of FF
proc bridge_latency {clock arrival} {
  set total 0.0
  set count 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {![string match u_spine.u_bridge.* [get_full_name $register]]} continue
    set pin [get_pins -of_objects $register -filter "is_register_clock"]
    set total [expr {$total + [get_property $pin $arrival]}]
    incr count
  }
  expr {$total / $count}
}

proc report_bridge_skew {label} {
  foreach {corner arrival} {SS arrival_max_rise FF arrival_min_rise} {
    set core [bridge_latency clk_core $arrival]
    set axi [bridge_latency clk_axi $arrival]
    puts [format "%s, %s: clk_core %.1f ps and clk_axi %.1f ps at the bridge, clk_axi later by %.1f ps" \
      $label $corner $core $axi [expr {$axi - $core}]]
  }
}

# register names behind a net, through buffers and inverters
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[registers_behind [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}

# clock trees
# clk_core reaches the spine's registers and the eight tiles, whose views
# carry their own insertion delay of about 205 ps at SS; the tree puts the
# tiles' clock pins that much earlier than the spine's registers.
# The tree's cells and its slew aim at the registers are named here, as
# the tree of release 1.1 had them (LVT buffers, 33 ps). Left to pick them,
# the tree builder took the RVT family and a 37.5 ps aim once the tiles'
# views changed (run p3): the tree came 30 ps later, and with it the lane
# inputs' window got narrower at both ends, since an input's delay counts
# from a reference register's clock pin, which shares the tree with the
# lane registers but gets no pessimism removal against them, so that each
# ps of shared tree costs the derates' 10% of it on setup and on hold.
estimate_parasitics -placement
set tree_buffers {}
foreach size {3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend tree_buffers BUFx${size}_ASAP7_75t_L
}
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -root_buf BUFx8_ASAP7_75t_L -max_slew 33
report_cts

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/xch_cluster.func.sdc
report_clock_latency
report_bridge_skew "clock trees"

# clk_axi to the bridge's clk_core latency
# clk_axi reaches only the east end, so its tree is far shorter than the
# clk_core tree behind the tiles. Buffers between the clk_axi multiplexer
# and its tree bring its arrival at the bridge to that of the clk_core
# registers there at SS, so that the transfers between the two clocks see
# no more skew than that of the trees themselves. They stand behind the
# multiplexer, so that scan_clk, which takes the same tree in shift, is
# delayed alike. They are RVT, as the trees' buffers are: an SLVT chain
# balanced at SS was 63 ps late at FF, where it loses less delay than the
# clk_core tree, and the bridge's clk_core to clk_axi transfers missed hold
# there (run m6).
set axi_mux [$block findInst u_spine.u_clock.u_axi_mux.u_mux]
set mux_net [[$axi_mux findITerm Y] getNet]
set delay_location [lmap value [$axi_mux getLocation] { expr {double($value) / $dbu} }]
set delay_buffers {}
while {[bridge_latency clk_core arrival_max_rise] - [bridge_latency clk_axi arrival_max_rise] > 12} {
  lappend delay_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$mux_net getName]] \
    -location $delay_location -buffer_name clk_axi_delay -net_name clk_axi_delay]
  estimate_parasitics -placement
}
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
puts "clk_axi delay buffers: [llength $delay_buffers]"
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_bridge_skew "clk_axi delayed"

# hold before repair, between the clocks
report_checks -path_delay min -from [get_clocks clk_axi] -to [get_clocks clk_core] -format end -group_path_count 3
report_checks -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_axi] -format end -group_path_count 3
report_corner_slack $corners

# timing repair at both corners
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# the delay cells are barred with the other fractional sizes, but they take
# the hold delay of the remote lane inputs, whose registers' clock comes
# later than the ports' reference: with buffers alone the repair stopped at
# its limit of 3,108 cells with hold still missed, with the delay cells it
# closed hold in about 1,850. Hold is repaired with 10 ps in hand, since at
# 800 ps the lane inputs kept 7.1 ps at FF with 2 ps in hand (run g2).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup_margin 15 -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement

# hold buffers on the bridge
set bridge_hold 0
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  incr added
  foreach register [registers_behind [[$inst findITerm Y] getNet]] {
    if {[string match u_spine.u_bridge.* $register]} {
      incr bridge_hold
      break
    }
  }
}
puts "buffers added by repair: $added, of them ahead of bridge registers: $bridge_hold"

# clock tree timing
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_bridge_skew "after repair"
report_corner_slack $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 6_cts
