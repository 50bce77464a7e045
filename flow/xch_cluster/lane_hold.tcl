# hold ECO on the lane input paths: the procedures of the ECO stage
#
# Each lane input and sync_ack reaches its spine register through the input
# buffer, which stays as placed, and one to four delay cells that the hold
# repair chose (HB1xp67 to HB4xp67, BUFx2). The ECO gives each register that
# is short of the hold target the least added delay that reaches it: first it
# tries every cell of the ladder below in place of each delay cell on the
# path, then, where that is not enough, one more delay cell before the
# register, chosen with the cell ahead of it. Between the flavours and sizes
# the ladder's steps are 2 to 10 ps at FF, finer than one inserted buffer. A
# choice must leave every register behind the changed cell at or above the
# setup floor at SS, or at its setup before the ECO where that was lower.
# Where no choice reaches the target, the one with the most hold within the
# floor stands; one that gains no hold is not made.

# the SLVT cells' delay at SS is about 1.65 times their delay at FF, against
# 1.77 for LVT and 1.95 for RVT, so for the same hold at FF they cost the
# lane the least setup at SS.
set lane_delay_cells {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
  foreach flavor {L R SL} {
    lappend lane_delay_cells ${size}_ASAP7_75t_$flavor
  }
}

# worst hold and setup slack over the given register inputs, every corner
proc lane_slacks {endpoints} {
  set hold 1e9
  set setup 1e9
  foreach pin $endpoints {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# register inputs behind an instance's output
proc lane_endpoints {inst} {
  set endpoints {}
  foreach pin [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]
        && ![get_property $pin is_register_clock]} {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

# delay cells on the hold path into a register input that the ECO may change
proc lane_path_cells {endpoint {with_kept 0}} {
  set cells {}
  set path [find_timing_paths -to $endpoint -path_delay min -scenes FF]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[lsearch -exact $::lane_delay_cells [get_property $inst ref_name]] < 0} continue
    if {!$with_kept && [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
    lappend cells $inst
  }
  return $cells
}

# the shift stage's hold cells are kept from repair; the ECO may change
# them, since the lane registers' hold in shift follows their hold in func
# (see lane_setup_eco), and keeps them again
proc lane_unkeep {inst} {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {[$db_inst isDoNotTouch]} {
    $db_inst setDoNotTouch 0
    return $db_inst
  }
  return ""
}

proc lane_keep {db_inst} {
  if {$db_inst ne ""} {
    $db_inst setDoNotTouch 1
  }
}

# the best cell of the ladder for one instance, by the rule above: of the
# cells that keep setup at or above the floor, the one with the most setup
# among those that reach the target, else the one with the most hold; the
# instance is left with it (or as it was, if no cell keeps the floor), and
# its hold and setup are returned with whether it kept the floor
proc lane_choose {inst endpoints hold_target floor} {
  set original [get_property $inst ref_name]
  set best ""
  foreach cell [concat [list $original] $::lane_delay_cells] {
    if {$cell ne [get_property $inst ref_name]} {
      replace_cell $inst $cell
    }
    lassign [lane_slacks $endpoints] hold setup
    if {$setup < $floor} continue
    if {$best eq ""} {
      set better 1
    } elseif {$best_hold >= $hold_target} {
      set better [expr {$hold >= $hold_target && $setup > $best_setup}]
    } else {
      set better [expr {$hold > $best_hold + 0.05 || ($hold >= $hold_target && $setup > $best_setup)}]
    }
    if {$better} {
      set best $cell
      set best_hold $hold
      set best_setup $setup
    }
  }
  if {$best eq ""} {
    replace_cell $inst $original
    lassign [lane_slacks $endpoints] hold setup
    return [list $hold $setup 0]
  }
  replace_cell $inst $best
  return [list $best_hold $best_setup 1]
}

# the ECO over every register input behind the given ports; returns the
# names of the instances that it changed or added
proc lane_hold_eco {ports hold_target setup_floor} {
  set changed {}
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set endpoints {}
  foreach path [find_timing_paths -from $ports -path_delay min -scenes FF -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path slack] < $hold_target} {
      lappend endpoints [get_property $path endpoint]
    }
  }
  puts "lane hold ECO: [llength $endpoints] register inputs under $hold_target ps"
  set swapped 0
  set inserted 0
  set short 0
  foreach endpoint $endpoints {
    lassign [lane_slacks [list $endpoint]] hold setup
    if {$hold >= $hold_target} continue
    # the delay cells already on the path, the last first
    foreach inst [lreverse [lane_path_cells $endpoint 1]] {
      set original [get_property $inst ref_name]
      set endpoints_behind [lane_endpoints $inst]
      set floor [expr {min($setup_floor, [lindex [lane_slacks $endpoints_behind] 1])}]
      set held [lane_unkeep $inst]
      lassign [lane_choose $inst $endpoints_behind $hold_target $floor] hold setup
      lane_keep $held
      if {[get_property $inst ref_name] ne $original} {
        lappend changed [get_full_name $inst]
        incr swapped
      }
      if {$hold >= $hold_target} break
    }
    if {$hold >= $hold_target} continue
    # one more delay cell before the register, chosen with the cell ahead
    lassign [lane_slacks [list $endpoint]] hold0 setup0
    set floor [expr {min($setup_floor, $setup0)}]
    set ahead [lindex [lane_path_cells $endpoint 1] end]
    if {$ahead ne "" && [llength [lane_endpoints $ahead]] != 1} {
      # a cell ahead that other registers share keeps its cell
      set ahead ""
    }
    set ahead_held [expr {$ahead eq "" ? "" : [lane_unkeep $ahead]}]
    set before [expr {$ahead eq "" ? "" : [get_property $ahead ref_name]}]
    set pin [$block findITerm [get_full_name $endpoint]]
    lassign [$pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $::lane_delay_cells 0] -load_pins [list $endpoint] \
                  -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                  -buffer_name lane_hold -net_name lane_hold]
    set buffer [get_cells [get_full_name $buffer]]
    # every pair of the cell ahead and the added cell, by the rule of
    # lane_choose
    set best ""
    foreach cell_ahead [expr {$ahead eq "" ? [list ""] : [concat [list $before] $::lane_delay_cells]}] {
      if {$cell_ahead ne "" && $cell_ahead ne [get_property $ahead ref_name]} {
        replace_cell $ahead $cell_ahead
      }
      foreach cell $::lane_delay_cells {
        replace_cell $buffer $cell
        lassign [lane_slacks [list $endpoint]] hold setup
        if {$setup < $floor} continue
        if {$best eq ""} {
          set better 1
        } elseif {$best_hold >= $hold_target} {
          set better [expr {$hold >= $hold_target && $setup > $best_setup}]
        } else {
          set better [expr {$hold > $best_hold + 0.05 || ($hold >= $hold_target && $setup > $best_setup)}]
        }
        if {$better} {
          set best [list $cell_ahead $cell]
          set best_hold $hold
          set best_setup $setup
        }
      }
    }
    set kept [expr {$best ne ""}]
    if {$kept} {
      lassign $best cell_ahead cell
      if {$cell_ahead ne ""} {
        replace_cell $ahead $cell_ahead
      }
      replace_cell $buffer $cell
      lassign [lane_slacks [list $endpoint]] hold setup
    }
    if {$kept && $hold > $hold0 + 0.05} {
      lappend changed [get_full_name $buffer]
      if {$ahead ne "" && [get_property $ahead ref_name] ne $before} {
        lappend changed [get_full_name $ahead]
      }
      incr inserted
    } else {
      # no gain: the inserted cell goes again, and the cell ahead as it was
      if {$ahead ne ""} {
        replace_cell $ahead $before
      }
      set name [get_full_name $buffer]
      if {[llength [get_cells -quiet $name]] != 1} {
        error "lane hold ECO: inserted cell $name not found"
      }
      remove_buffers $name
      lassign [lane_slacks [list $endpoint]] hold setup
    }
    lane_keep $ahead_held
    if {$hold < $hold_target} {
      incr short
    }
  }
  puts "lane hold ECO: $swapped cells changed, $inserted cells added, $short register inputs left under the target"
  return [lsort -unique $changed]
}

# setup on the lane paths: a register under the setup floor whose hold is
# above the target gives the excess back. The last two delay cells on its
# path take the pair of ladder cells with the most setup of those that keep
# every register behind them at the hold target, or at its hold before
# where that was lower; one cell's steps were too coarse for the few ps of
# hold that these registers have to spare (run p4). The shift mode's hold
# cells, which are kept from repair, are among them: the lane registers'
# hold in shift follows their hold in func within 0.4 ps, so the hold
# target covers both, and the cells stay kept afterwards.
proc lane_setup_eco {ports hold_target setup_floor} {
  set changed {}
  set endpoints {}
  foreach path [find_timing_paths -from $ports -path_delay max -scenes SS -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path slack] < $setup_floor} {
      lappend endpoints [get_property $path endpoint]
    }
  }
  puts "lane setup ECO: [llength $endpoints] register inputs under $setup_floor ps"
  set short 0
  foreach endpoint $endpoints {
    set cells [lrange [lane_path_cells $endpoint 1] end-1 end]
    if {![llength $cells]} {
      incr short
      continue
    }
    set kept {}
    foreach inst $cells {
      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
      if {[$db_inst isDoNotTouch]} {
        $db_inst setDoNotTouch 0
        lappend kept $db_inst
      }
    }
    set behind {}
    foreach inst $cells {
      lappend behind {*}[lane_endpoints $inst]
    }
    set originals [lmap inst $cells { get_property $inst ref_name }]
    lassign [lane_slacks $behind] hold_before best_setup
    set hold_floor [expr {min($hold_target, $hold_before)}]
    set best $originals
    set choices [list [concat [list [lindex $originals 0]] $::lane_delay_cells]]
    if {[llength $cells] == 2} {
      lappend choices [concat [list [lindex $originals 1]] $::lane_delay_cells]
    }
    foreach first [lindex $choices 0] {
      replace_cell [lindex $cells 0] $first
      foreach second [expr {[llength $cells] == 2 ? [lindex $choices 1] : [list ""]}] {
        if {$second ne ""} {
          replace_cell [lindex $cells 1] $second
        }
        lassign [lane_slacks $behind] hold setup
        if {$hold >= $hold_floor && $setup > $best_setup + 0.05} {
          set best [expr {$second eq "" ? [list $first] : [list $first $second]}]
          set best_setup $setup
        }
      }
    }
    foreach inst $cells cell $best original $originals {
      replace_cell $inst $cell
      if {$cell ne $original} {
        lappend changed [get_full_name $inst]
      }
    }
    foreach db_inst $kept {
      $db_inst setDoNotTouch 1
    }
    lassign [lane_slacks [list $endpoint]] hold setup
    if {$setup < $setup_floor} {
      incr short
    }
  }
  puts "lane setup ECO: [llength [lsort -unique $changed]] cells changed, $short register inputs left under the floor"
  return [lsort -unique $changed]
}

# hold on the scan stitches between the spine's registers: a stitch is a
# register's output wired straight to the next register's scan input, and
# the clock stage's repair leaves it once it reads 10 ps in hand, so its
# figure moves with each layout's clock tree (run p4: +11.7 ps at FF at
# sign-off, against release 1.1's +13.9 ps). Each stitch whose hold at FF
# reads under the target gets one delay cell before the scan input, which
# at FF adds about 10 ps; the stitches' setup at SS is over 600 ps, so no
# setup bound applies, and one whose hold does not rise is an error.
proc stitch_hold_eco {hold_target} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $hold_target] {
    set endpoint [get_property $path endpoint]
    if {[regexp {/SI$} [get_full_name $endpoint]]} {
      lappend endpoints $endpoint
    }
  }
  puts "stitch hold ECO: [llength $endpoints] scan inputs under $hold_target ps"
  set cell [lindex $::lane_delay_cells 0]
  set added {}
  foreach endpoint $endpoints {
    set before [get_property $endpoint slack_min]
    set pin [$block findITerm [get_full_name $endpoint]]
    lassign [$pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
                  -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                  -buffer_name stitch_hold -net_name stitch_hold]
    set after [get_property $endpoint slack_min]
    puts [format "stitch hold ECO: %s %.2f to %.2f ps" [get_full_name $endpoint] $before $after]
    if {$after <= $before} {
      error "stitch hold ECO: [get_full_name $endpoint] gained no hold"
    }
    lappend added [get_full_name $buffer]
  }
  return $added
}

# one delay cell before each reset synchronizer's first stage whose hold at
# FF, with the reset pins timed from the given reference and offset, reads
# under the target. The functional mode times these inputs for hold
# nowhere, since release is resynchronized, so the pass times them here as
# the shift mode does, against the clock of each first stage, and puts the
# functional constraints back afterwards
proc reset_hold_eco {reference offset hold_target} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set reset_pins [get_ports {rst_core_n rst_axi_n}]
  unset_path_exceptions -hold -from $reset_pins
  set_input_delay {*}$reference -min $offset $reset_pins
  set endpoints {}
  foreach pin [get_fanout -from $reset_pins -endpoints_only] {
    if {[get_property $pin is_port]} continue
    if {[get_property $pin slack_min] < $hold_target} {
      lappend endpoints $pin
    }
  }
  puts "reset hold ECO: [llength $endpoints] first stages under $hold_target ps"
  set cell [lindex $::lane_delay_cells 0]
  set added {}
  foreach endpoint $endpoints {
    set before [get_property $endpoint slack_min]
    set pin [$block findITerm [get_full_name $endpoint]]
    lassign [$pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
                  -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                  -buffer_name reset_hold -net_name reset_hold]
    set after [get_property $endpoint slack_min]
    puts [format "reset hold ECO: %s %.2f to %.2f ps" [get_full_name $endpoint] $before $after]
    if {$after <= $before} {
      error "reset hold ECO: [get_full_name $endpoint] gained no hold"
    }
    lappend added [get_full_name $buffer]
  }
  unset_input_delay -min $reset_pins
  set_false_path -hold -from $reset_pins
  return $added
}
