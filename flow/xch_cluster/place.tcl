source flow/xch_cluster/setup.tcl
open_stage 3_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]

# spine outline
# the rows between the tile rows
set south_top [[[$block findInst u_tile4] getBBox] yMax]
set north_bottom [[[$block findInst u_tile0] getBBox] yMin]
set spine_low 1e9
set spine_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} continue
  set spine_low [expr {min($spine_low, double([$box yMin]) / $dbu)}]
  set spine_high [expr {max($spine_high, double([$box yMax]) / $dbu)}]
}

# tiles
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xch_tile"} {
    $inst setPlacementStatus FIRM
  }
}

proc fence {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "region %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] {*}$box]
}

# cells whose name, read without escapes, matches a regular expression
proc spine_cells {expression} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp $expression [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }
}

# x span in microns of the tile's pins whose names match an expression
proc tile_pins {tile expression} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach iterm [[$block findInst $tile] getITerms] {
    if {![regexp $expression [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, double([$box xMin]) / $dbu)}]
    set high [expr {max($high, double([$box xMax]) / $dbu)}]
  }
  list $low $high
}

# west end
# the 768 remote lane broadcast registers and the 256 egress registers sit
# under the lane pins; broadcast_q holds the local lanes in its low 256 bits.
# The fence is 20 um wide: at 14 um the hold cells that the lane inputs need
# at 800 ps found the rows packed, and hold ended at +8.9 ps (run g3).
set west_cells {}
foreach inst [spine_cells {^u_spine\.u_lanes\.(broadcast|egress)_q}] {
  if {![regexp {broadcast_q\\?\[([0-9]+)} [$inst getName] -> bit] || $bit >= 256} {
    lappend west_cells $inst
  }
}
set west_width 20.0
fence west [list $core_west $spine_low [expr {$core_west + $west_width}] $spine_high] $west_cells

# local lanes and per-tile release
# each local lane's broadcast register sits in a band along its source
# tile's lane pins; the tile's last reset stage and sync_go register sit
# just inside that band at the middle of the edge, beside rst_n and sync_go
set band 6.0
set release_band 4.0
for {set t 0} {$t < 8} {incr t} {
  set lane_cells {}
  foreach inst [spine_cells {^u_spine\.u_lanes\.broadcast_q}] {
    regexp {broadcast_q\\?\[([0-9]+)} [$inst getName] -> bit
    if {$bit / 32 == $t} {
      lappend lane_cells $inst
    }
  }
  if {$t < 4} {
    set lane_y [list [expr {$spine_high - $band}] $spine_high]
    set release_y [list [expr {$spine_high - $band - $release_band}] [expr {$spine_high - $band}]]
  } else {
    set lane_y [list $spine_low [expr {$spine_low + $band}]]
    set release_y [list [expr {$spine_low + $band}] [expr {$spine_low + $band + $release_band}]]
  }
  lassign [tile_pins u_tile$t {^lane_out}] low high
  fence lane$t [list $low [lindex $lane_y 0] $high [lindex $lane_y 1]] $lane_cells

  set release_cells [spine_cells "^u_spine\\.u_(reset\\.tile_stage|sync\\.go)_q\\\[$t\\\]"]
  lassign [tile_pins u_tile$t {^(rst_n|sync_go)$}] low high
  set middle [expr {($low + $high) / 2}]
  set box [list [expr {$middle - 4}] [lindex $release_y 0] [expr {$middle + 4}] [lindex $release_y 1]]
  fence release$t $box $release_cells
}

# east end
# clock roots, reset synchronizers, AXI4-Lite, bridge, configuration master
# and sync merge sit east of the monitor keep-out, near their pins, clear of
# the bands along the tiles
set east_cells {}
foreach inst [spine_cells {^u_spine\.u_(axi|bridge|cfg|clock|sync|reset)\.}] {
  if {[$inst getRegion] eq "NULL"} {
    lappend east_cells $inst
  }
}
set east_width 40.0
set east_low [expr {$spine_low + $band + $release_band}]
set east_high [expr {$spine_high - $band - $release_band}]
fence east [list [expr {$core_east - $east_width}] $east_low $core_east $east_high] $east_cells

# global placement
global_placement -timing_driven -routability_driven -density 0.6

# remote lane registers at their pins
# the placer drew each remote broadcast and egress register toward its
# trunk, up to 80 um above or below its west pin, and at 800 ps that wire
# and its buffer took the setup margin of lane_in (run g2). Each register
# moves to the height of its pin, in the fence's columns by pin order, so
# that its trunk follows the pin.
proc pin_y {bterm} {
  set box [$bterm getBBox]
  expr {double([$box yMin] + [$box yMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc port_behind {net direction} {
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    if {$direction eq "in" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [port_behind [[$inst findITerm A] getNet] in]
    }
    if {$direction eq "out" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set found [port_behind [[$inst findITerm Y] getNet] out]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set pinned {}
foreach inst $west_cells {
  if {[string match *broadcast_q* [$inst getName]]} {
    set bterm [port_behind [[$inst findITerm D] getNet] in]
  } else {
    set bterm ""
    foreach output {QN Q} {
      set iterm [$inst findITerm $output]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set bterm [port_behind [$iterm getNet] out]
      }
      if {$bterm ne ""} break
    }
  }
  if {$bterm eq ""} {
    error "no lane pin behind [$inst getName]"
  }
  lappend pinned [list [pin_y $bterm] $inst]
}
set columns 5
set column_pitch [expr {$west_width / $columns}]
set rank 0
foreach entry [lsort -real -index 0 $pinned] {
  lassign $entry y inst
  set x [expr {$core_west + 0.5 + ($rank % $columns) * $column_pitch}]
  set y [expr {max($spine_low, min($y, $spine_high - 0.3))}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr rank
}
puts "remote lane registers at their pins: $rank"

# scan chains
# three chains of nearly equal length; the clk_axi flops open chain 0 and
# hand over to the clk_core flops through a lockup latch, so that the skew
# between the two trees cannot break hold in shift
set axi_flops {}
foreach cell [all_registers -clock clk_axi -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend axi_flops $inst
  }
}
set core_flops [lmap inst [order_by_location [scan_flops] [expr {round(2.7 * $dbu)}]] {
  if {$inst in $axi_flops} continue
  set inst
}]
set axi_flops [order_by_location $axi_flops [expr {round(2.7 * $dbu)}]]
set count [expr {[llength $axi_flops] + [llength $core_flops]}]

set last_axi [lindex $axi_flops end]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] u_spine.scan_lockup]
lassign [$last_axi getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
connect_pin $lockup CLK [[$last_axi findITerm CLK] getNet]

set chains 3
set first_port 56
set flops [concat $axi_flops [list $lockup] $core_flops]
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
  set first [expr {$c * ($count + 1) / $chains}]
  set last [expr {($c + 1) * ($count + 1) / $chains - 1}]
  set port [expr {$first_port + $c}]
  set previous [find_or_make_net $block "scan_in\[$port\]"]
  if {[[$block findBTerm "scan_in\[$port\]"] getNet] eq "NULL"} {
    [$block findBTerm "scan_in\[$port\]"] connect $previous
  }
  set length 0
  foreach inst [lrange $flops $first $last] {
    if {$inst eq $lockup} {
      connect_pin $lockup D $previous
      set previous [odb::dbNet_create $block u_spine.scan_lockup_q]
      connect_pin $lockup Q $previous
      continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
      connect_pin $inst SI $previous
      incr length
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      connect_pin $inst QN $previous
    }
  }
  detach_output_port $block "scan_out\[$port\]"
  [$block findBTerm "scan_out\[$port\]"] connect $previous
  lappend lengths $length
}
puts "spine scan chains: $lengths, clk_axi flops [llength $axi_flops] ahead of the lockup latch"
if {[tcl::mathfunc::max {*}$lengths] > 600} {
  error "a spine scan chain is longer than 600 flops: $lengths"
}
global_connect

# broadcast trees
# each broadcast net gets a buffer for every tile column, at the x of the
# column's lane_in pin and at the height of the net's west-end loads (the
# egress register and its gate, for a local lane) or register, so that its
# trunk runs straight along the spine and drops to the north and
# the south tile of the column. Where the monitor keep-out stops the drop
# across the spine, the north and the south tile get a buffer each, on
# their own side of the keep-out, at a height that follows the trunk's so
# that these buffers spread over the spine. The inverter behind each
# broadcast register drives the half of the trunk on its side of the
# spine's middle, from beside the register, and a repeater drives the
# rest. Above and below the keep-out the repeater stands at the spine's
# middle, so that each stage drives half the trunk: at the first column
# buffer of the other half, up to 195 um from an inverter at the spine's
# west end, its input had 0.32 ns edges (run c12). At the keep-out's
# height it stands at that first column buffer, since from the middle its
# M6 and M7 run over the keep-out to the split buffers of the east column
# had 0.31 ns edges (run c13). A local lane's register
# sits in its band by the tile, up to 80 um off its trunk's height, and its
# inverter alone drove that drop and both runs along the trunk with 0.51 ns
# edges at the column buffers: there a second repeater at the trunk's
# height under the inverter, or at the keep-out's west edge where the
# inverter stands over the keep-out, takes the loads nearer to it than to
# the inverter. An inverter at its trunk's height or a repeater that
# reaches a buffer across the keep-out (0.38 ns) gets its second repeater
# on the trunk at that buffer's column. Sizes are set here and
# the trees are left alone by the repairs, which would otherwise chain the
# columns one behind the other; the inverter and the repeater are the
# largest of their kind, since sign-off found 0.47 ns edges at the column
# buffers behind an INVx8 and a BUFx6f.
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set keepout [$obstruction getBBox]
  }
}
set keep_x1 [expr {double([$keepout xMin]) / $dbu - 2}]
set keep_x2 [expr {double([$keepout xMax]) / $dbu + 2}]
set keep_y1 [expr {double([$keepout yMin]) / $dbu}]
set keep_y2 [expr {double([$keepout yMax]) / $dbu}]
set inner_band [expr {$band + $release_band + 2}]
proc split_height {trunk_y low high} {
  expr {$low + ($high - $low) * ($trunk_y - $::spine_low) / ($::spine_high - $::spine_low)}
}
set spine_middle [expr {($core_west + $core_east) / 2}]
set column_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster INVx13_ASAP7_75t_L]
set drop_limit 20.0

proc location {inst} {
  lmap value [$inst getLocation] { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# a buffer at (x, y) that takes the given sinks off a net; returns its input pin
proc buffer_sinks {name master net sinks x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  connect_pin $buffer A $net
  connect_pin $buffer Y $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  place_at $buffer $x $y
  lappend ::tree_buffers $buffer
  $buffer findITerm A
}

# x of the first load of a stage across the keep-out from its driver
proc across_keepout {net driver} {
  set driver_y [lindex [location $driver] 1]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [location [$iterm getInst]] x y
    if {($driver_y > $::keep_y2 && $y < $::keep_y1) || ($driver_y < $::keep_y1 && $y > $::keep_y2)} {
      return $x
    }
  }
}

# a repeater at (x, y) that takes the loads of a stage nearer to it than to
# the stage's driver
proc second_repeater {name net driver x y} {
  lassign [location $driver] driver_x driver_y
  set nearer {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [location [$iterm getInst]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
      lappend nearer $iterm
    }
  }
  if {[llength $nearer]} {
    buffer_sinks $name $::repeater_master $net $nearer $x $y
  }
}

# the buffers that timing-driven placement put on a net, and those behind
# them, give their loads back to the net and go
proc remove_net_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    remove_net_buffers $output
    set loads [lmap iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      set iterm
    }]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
  }
}

set trees 0
set tiles [lmap t {0 1 2 3 4 5 6 7} { $block findInst u_tile$t }]
for {set bit 0} {$bit < 1024} {incr bit} {
  set pins [lmap tile $tiles { $tile findITerm "lane_in\[$bit\]" }]
  set net [[lindex $pins 0] getNet]
  set driver [[$net getFirstOutput] getInst]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
  }
  remove_net_buffers $net
  set others {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {$iterm ni $pins} {
      lappend others $iterm
    }
  }
  if {[regexp {^INVx} [[$driver getMaster] getName]]} {
    $driver swapMaster $trunk_master
    set register [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    $driver setLocation {*}[$register getLocation]
  }
  set west_end [expr {[llength $others] ? [[lindex $others 0] getInst] : $driver}]
  set trunk_y [expr {double([lindex [$west_end getLocation] 1]) / $dbu}]

  set tree_buffers {}
  set trunk_sinks {}
  for {set c 0} {$c < 4} {incr c} {
    set north [lindex $pins $c]
    set south [lindex $pins [expr {$c + 4}]]
    set x [pin_x $north]
    set name u_spine.u_lanes.broadcast_column${c}_$bit
    if {$x > $keep_x1 && $x < $keep_x2} {
      set north_y [split_height $trunk_y [expr {$keep_y2 + 2}] [expr {$spine_high - $inner_band}]]
      set south_y [split_height $trunk_y [expr {$spine_low + $inner_band}] [expr {$keep_y1 - 2}]]
      lappend trunk_sinks [buffer_sinks ${name}_north $column_master $net [list $north] $x $north_y]
      lappend trunk_sinks [buffer_sinks ${name}_south $column_master $net [list $south] $x $south_y]
    } else {
      lappend trunk_sinks [buffer_sinks $name $column_master $net [list $north $south] $x $trunk_y]
    }
  }
  lappend trunk_sinks {*}$others

  set driver_west [expr {double([lindex [$driver getLocation] 0]) / $dbu < $spine_middle}]
  set far {}
  foreach iterm $trunk_sinks {
    if {([pin_x $iterm] < $spine_middle) != $driver_west} {
      lappend far [list [pin_x $iterm] $iterm]
    }
  }
  set repeater {}
  if {[llength $far]} {
    if {$trunk_y > $keep_y1 - 2 && $trunk_y < $keep_y2 + 2} {
      set far [lsort -real -index 0 $far]
      set repeater_x [lindex $far [expr {$driver_west ? 0 : "end"}] 0]
    } else {
      set repeater_x $spine_middle
    }
    set repeater [[buffer_sinks u_spine.u_lanes.broadcast_repeater_$bit $repeater_master $net \
      [lmap entry $far { lindex $entry 1 }] $repeater_x $trunk_y] getInst]
  }

  set across [across_keepout $net $driver]
  lassign [location $driver] driver_x driver_y
  if {abs($driver_y - $trunk_y) > $drop_limit} {
    set second_x [expr {$driver_x > $keep_x1 && $driver_x < $keep_x2 ? $keep_x1 : $driver_x}]
    second_repeater u_spine.u_lanes.broadcast_second_$bit $net $driver $second_x $trunk_y
  } elseif {$across ne ""} {
    second_repeater u_spine.u_lanes.broadcast_second_$bit $net $driver $across $trunk_y
  }
  if {$repeater ne ""} {
    set repeater_net [[$repeater findITerm Y] getNet]
    set across [across_keepout $repeater_net $repeater]
    if {$across ne ""} {
      second_repeater u_spine.u_lanes.broadcast_second_far_$bit $repeater_net $repeater $across $trunk_y
    }
  }
  foreach inst [concat [list $driver] $tree_buffers] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  incr trees
}
puts "broadcast trees: $trees"

# port buffers
# every port but clk_core and clk_axi meets a buffer first, which the
# repairs keep; buffer_ports leaves out test_mode and scan_clk, which case
# analysis holds constant in func. Those of the memory ports go to the rows
# between the tiles and the die edge.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
foreach port {test_mode scan_clk} {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the nets between the ports and their buffers are kept as well: the repair
# at the tree had moved a reset bypass onto the rst_core_n port net itself
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clk_* [$bterm getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
detailed_placement

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# placed timing at SS
# the tiles have no timing view yet, so paths into and out of them end at
# their pins untimed
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 4_place
