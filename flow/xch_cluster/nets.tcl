# nets behind a driver: the net of each output pin and, through the buffers
# and inverters that repair put on it, the nets that these drive
proc buffered_nets {nets} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets {*}[signal_nets $inst OUTPUT]
      }
    }
  }
  dict values $found
}

# broadcast nets
# every broadcast register output, up to the tiles' lane_in pins and the
# egress registers, with the trees' buffers and those that repair put on it
proc broadcast_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_spine\.u_lanes\.broadcast_q} [$inst getName]]} {
      lappend nets [[$inst findITerm QN] getNet]
    }
  }
  buffered_nets $nets
}

# layer ranges of the broadcast nets, as a dict of range and nets
# the drops from the column buffers to the tiles' lane_in pins take M3 to
# M7: each column carries 1,024 of them across the spine, which M5 alone
# cannot hold beside its straps and the tiles' pins, and a drop of 50 um
# costs a few picoseconds on any of these layers. The trunks of the
# repeaters and second repeaters cross the monitor keep-out: those at the
# keep-out's height keep to M6 and M7, so that they change no layer at its
# edges, where the vias of hundreds of trunks crowd M5; the others take M4
# to M7, M7 for the drops over the keep-out to the buffers on its far side.
# The rest stays on M4 to M6.
proc broadcast_layer_ranges {nets} {
  set block [ord::get_db_block]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
      set keepout [$obstruction getBBox]
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set ranges [dict create M4-M6 {} M3-M7 {} M6-M7 {} M4-M7 {}]
  foreach net $nets {
    set name [$net getName]
    if {[regexp {^u_spine\.u_lanes\.broadcast_column} $name]} {
      dict lappend ranges M3-M7 $name
    } elseif {[regexp {^u_spine\.u_lanes\.broadcast_(repeater|second)} $name]} {
      set y [lindex [[[$net getFirstOutput] getInst] getLocation] 1]
      if {$y > [$keepout yMin] - $margin && $y < [$keepout yMax] + $margin} {
        dict lappend ranges M6-M7 $name
      } else {
        dict lappend ranges M4-M7 $name
      }
    } else {
      dict lappend ranges M4-M6 $name
    }
  }
  return $ranges
}

# configuration, sync and reset nets of the tiles
proc tile_control_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "xch_tile"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[regexp {^(cfg_|sync_|rst_n|scan_en)} [[$iterm getMTerm] getName]]} {
        lappend nets $net
      }
    }
  }
  lsort -unique $nets
}

# scan chain ends between the cluster's ports and the tiles, with the
# buffers that repair put on them
proc scan_port_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xch_tile"} continue
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  buffered_nets $nets
}

# wire per layer on a set of nets, in microns; the router lists each net's
# wire length by technology layer number
proc layer_lengths {nets} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [lrepeat [$tech getLayerCount] 0]
  foreach net $nets {
    set index 0
    foreach length [grt::route_layer_lengths $net] {
      lset lengths $index [expr {[lindex $lengths $index] + $length}]
      incr index
    }
  }
  set result {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    dict set result $layer [expr {double([lindex $lengths [[$tech findLayer $layer] getNumber]]) / $dbu}]
  }
  return $result
}

# monitor lines
# each line from its input port through its buffers to its output port
proc monitor_line_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(mon_ctl|mon_site_sts)\[} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  buffered_nets $nets
}

# global-route use of one layer across a box: at each gcell line across the
# layer's direction (a column for a horizontal layer), the nets whose guides
# cross the box's span of that line against the layer's tracks there that no
# strap or obstruction takes; returns the peak and mean use in percent over
# the lines, the line of the peak and the number of lines
proc guide_use {layer_name box} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign $box x1 y1 x2 y2
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set gcells [$block getGCellGrid]
  if {$horizontal} {
    set tracks [lmap track [$grid getGridY] { expr {$track >= $y1 && $track <= $y2 ? $track : [continue]} }]
    set lines [lmap line [$gcells getGridX] { expr {$line > $x1 && $line < $x2 ? $line : [continue]} }]
  } else {
    set tracks [lmap track [$grid getGridX] { expr {$track >= $x1 && $track <= $x2 ? $track : [continue]} }]
    set lines [lmap line [$gcells getGridY] { expr {$line > $y1 && $line < $y2 ? $line : [continue]} }]
  }

  set blockers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        lappend blockers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[$obox getTechLayer] eq $layer} {
      lappend blockers [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
  }

  set peak 0
  set peak_line 0
  set sum 0
  foreach line $lines {
    set crossing [dict create]
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} continue
        set gbox [$guide getBox]
        if {$horizontal} {
          set crosses [expr {[$gbox xMin] < $line && [$gbox xMax] > $line && [$gbox yMax] > $y1 && [$gbox yMin] < $y2}]
        } else {
          set crosses [expr {[$gbox yMin] < $line && [$gbox yMax] > $line && [$gbox xMax] > $x1 && [$gbox xMin] < $x2}]
        }
        if {$crosses} {
          dict set crossing [$net getName] 1
          break
        }
      }
    }
    set free 0
    foreach track $tracks {
      set taken 0
      foreach blocker $blockers {
        lassign $blocker bx1 by1 bx2 by2
        if {$horizontal ? ($track >= $by1 && $track <= $by2 && $bx1 <= $line && $bx2 >= $line)
                        : ($track >= $bx1 && $track <= $bx2 && $by1 <= $line && $by2 >= $line)} {
          set taken 1
          break
        }
      }
      if {!$taken} { incr free }
    }
    set use [expr {100.0 * [dict size $crossing] / max($free, 1)}]
    if {$use > $peak} {
      set peak $use
      set peak_line $line
    }
    set sum [expr {$sum + $use}]
  }
  set dbu [$block getDbUnitsPerMicron]
  list $peak [expr {[llength $lines] ? $sum / [llength $lines] : 0}] [expr {double($peak_line) / $dbu}] [llength $lines]
}
