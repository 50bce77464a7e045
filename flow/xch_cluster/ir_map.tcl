lassign $argv cluster_def tile_def cluster_maps tile_maps output

proc fail {message} {
  puts stderr "ir map: $message"
  exit 1
}

# layouts
# the die of each level, and where and how each tile instance is placed
proc read_layout {path} {
  set def [open $path]
  set layout [dict create tiles {}]
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
      dict set layout dbu $dbu
    } elseif {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
      dict set layout die [list $width $height]
    } elseif {[regexp {^\s*- (u_tile\d) xch_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orientation]} {
      dict set layout tiles $name [list $x $y $orientation]
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $def
  if {![dict exists $layout dbu] || ![dict exists $layout die]} {
    fail "no units or die area at the origin in $path"
  }
  dict set layout width [expr {double([lindex [dict get $layout die] 0]) / [dict get $layout dbu]}]
  dict set layout height [expr {double([lindex [dict get $layout die] 1]) / [dict get $layout dbu]}]
  return $layout
}

set cluster [read_layout $cluster_def]
set tile [read_layout $tile_def]
set tiles [dict get $cluster tiles]
if {[dict size $tiles] != 8} {
  fail "$cluster_def places [dict size $tiles] tiles, 8 expected"
}
set die_width [dict get $cluster width]
set die_height [dict get $cluster height]
set tile_width [dict get $tile width]
set tile_height [dict get $tile height]

# maps
# each level's map gives the voltage at every cell's supply terminal, with
# that level fed at its own sources; a map must be of the layout handed off
# and at the supply of the other level's map
proc read_supply {log} {
  if {![file exists $log]} {
    fail "no sign-off log $log"
  }
  set in [open $log]
  set text [read $in]
  close $in
  if {![regexp {Supply voltage\s*:\s*(\S+) V} $text -> volts] || ![string is double -strict $volts]} {
    fail "$log gives no supply voltage"
  }
  return $volts
}

proc open_map {path layout} {
  if {![file exists $path]} {
    fail "no sign-off voltage map $path"
  }
  if {[file mtime $path] < [file mtime $layout]} {
    fail "$path is older than $layout, so sign-off judged another layout"
  }
  set csv [open $path]
  if {[gets $csv] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$path does not begin with the voltage map's header"
  }
  return $csv
}

proc parse {path number line width height} {
  set fields [split $line ,]
  lassign $fields instance terminal layer x y voltage
  if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
      || ![string is double -strict $voltage] || $x < 0 || $y < 0 || $x > $width || $y > $height} {
    fail "$path:$number: unparsed line"
  }
  list [string map {\\ {}} $instance] $x $y $voltage
}

set supply [lsort -unique -real [lmap maps [list $cluster_maps $tile_maps] { read_supply $maps/VDD.log }]]
if {[llength $supply] != 1} {
  fail "the two sign-off runs name VDD supplies of [join $supply { and }] V"
}

# one point of the summed map: its line in the rail's map, and the worst
# drop of its square, its rail and its level
proc record {x y drop instance level} {
  global out net worst points rail_worst level_worst square columns rows
  puts $out [format "%.4f,%.4f,%.4f,%s" $x $y [expr {$drop * 1e3}] $instance]
  set cell [list $net [expr {min(int($x / $square), $columns - 1)}] [expr {min(int($y / $square), $rows - 1)}]]
  dict incr points $cell
  if {![dict exists $worst $cell] || $drop > [dict get $worst $cell]} {
    dict set worst $cell $drop
  }
  if {$drop > [lindex $rail_worst 0]} {
    set rail_worst [list $drop $x $y $instance]
  }
  if {$drop > [lindex [dict get $level_worst $level] 0]} {
    dict set level_worst $level [list $drop $x $y $instance]
  }
}

# sum of the maps
# the cluster's analysis takes each tile as one current at one node, tied to
# all of the tile's supply pins through a short, so all of a tile's pins
# share that node's voltage; the tile's own map, fed at its pins, adds its
# drop inside. Every point of a tile is placed in the cluster by the tile's
# origin and orientation (N, or FS for the mirrored south row).
set square 25.0
set columns [expr {int(ceil($die_width / $square))}]
set rows [expr {int(ceil($die_height / $square))}]
set worst {}
set points {}
set summary {}
foreach net {VDD VSS} {
  set path $cluster_maps/$net.voltage.csv
  set csv [open_map $path $cluster_def]
  set pin_drop {}
  set spine {}
  set number 1
  while {[gets $csv line] >= 0} {
    incr number
    lassign [parse $path $number $line $die_width $die_height] instance x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop < 0} {
      fail "$path:$number: $voltage V lies beyond the $supply V supply"
    }
    if {[dict exists $tiles $instance]} {
      dict set pin_drop $instance $drop
    } else {
      lappend spine $x $y $drop $instance
    }
  }
  close $csv
  if {[dict size $pin_drop] != 8} {
    fail "$path holds [dict size $pin_drop] of the 8 tile instances"
  }

  set path $tile_maps/$net.voltage.csv
  set csv [open_map $path $tile_def]
  set inside {}
  set number 1
  while {[gets $csv line] >= 0} {
    incr number
    lassign [parse $path $number $line $tile_width $tile_height] instance x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop < 0} {
      fail "$path:$number: $voltage V lies beyond the $supply V supply"
    }
    lappend inside $x $y $drop $instance
  }
  close $csv
  if {![llength $inside]} {
    fail "$path holds no point"
  }

  set points_file [file rootname $output]_$net.csv.gz
  set out [open $points_file.part wb]
  zlib push gzip $out
  puts $out "# generated by flow/xch_cluster/ir_map.tcl from the $net voltage maps of the cluster's and the tile's sign-off"
  puts $out "x_um,y_um,drop_mv,instance"
  set level_worst [dict create spine {-1} tile {-1}]
  set rail_worst {-1}
  foreach {x y drop instance} $spine {
    record $x $y $drop $instance spine
  }
  set tile_own {-1}
  foreach {x y drop instance} $inside {
    if {$drop > [lindex $tile_own 0]} {
      set tile_own [list $drop $x $y $instance]
    }
  }
  dict for {name place} $tiles {
    lassign $place origin_x origin_y orientation
    set origin_x [expr {double($origin_x) / [dict get $cluster dbu]}]
    set origin_y [expr {double($origin_y) / [dict get $cluster dbu]}]
    if {$orientation ni {N FS}} {
      fail "$name is placed $orientation, which the map does not place"
    }
    set base [dict get $pin_drop $name]
    foreach {x y drop instance} $inside {
      set place_y [expr {$orientation eq "N" ? $origin_y + $y : $origin_y + $tile_height - $y}]
      record [expr {$origin_x + $x}] $place_y [expr {$base + $drop}] $name/$instance tile
    }
  }
  close $out
  file rename -force $points_file.part $points_file
  dict set summary $net [list $rail_worst $level_worst $pin_drop $tile_own]
}

set out [open $output.part w]
puts $out "# generated by flow/xch_cluster/ir_map.tcl from the voltage maps of the cluster's and the tile's sign-off"
puts $out "# static drop at peak exchange against [format %.2f $supply] V, um from the die's lower left corner; the drop"
puts $out "# at a tile's cell is the cluster's drop at that tile's supply pins plus the tile's own drop at the cell"
puts $out "# worst net drop_mv drop_percent x y instance"
foreach net {VDD VSS} {
  lassign [dict get $summary $net] rail_worst level_worst pin_drop tile_own
  lassign $rail_worst drop x y instance
  puts $out [format "worst %s %.3f %.4f %.3f %.3f %s" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $x $y $instance]
}
puts $out "# worst_of net part drop_mv drop_percent x y instance: the spine and the tiles in the summed map, each tile's
# pins in the cluster's run, and the tile in its own run and coordinates"
foreach net {VDD VSS} {
  lassign [dict get $summary $net] rail_worst level_worst pin_drop tile_own
  lassign [dict get $level_worst spine] drop x y instance
  puts $out [format "worst_of %s spine %.3f %.4f %.3f %.3f %s" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $x $y $instance]
  set cluster_own $drop
  lassign [dict get $level_worst tile] drop x y instance
  puts $out [format "worst_of %s tiles %.3f %.4f %.3f %.3f %s" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $x $y $instance]
  dict for {name drop} $pin_drop {
    puts $out [format "worst_of %s %s_pins %.3f %.4f - - %s" $net $name [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $name]
    set cluster_own [expr {max($cluster_own, $drop)}]
  }
  lassign $tile_own drop x y instance
  puts $out [format "worst_of %s tile %.3f %.4f %.3f %.3f %s" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $x $y $instance]
  dict set summary $net [linsert [dict get $summary $net] end $cluster_own]
}
puts $out "# margin net worst_total_x1.25_percent sum_of_level_worsts_x1.25_percent limit_percent; the second is what the"
puts $out "# targets script takes from the two sign-off reports, which add worst points that do not coincide"
foreach net {VDD VSS} {
  lassign [dict get $summary $net] rail_worst level_worst pin_drop tile_own cluster_own
  puts $out [format "margin %s %.4f %.4f 3" $net [expr {125 * [lindex $rail_worst 0] / $supply}] \
               [expr {125 * ($cluster_own + [lindex $tile_own 0]) / $supply}]]
}
puts $out "# net x_low y_low x_high y_high points worst_mv worst_percent"
foreach net {VDD VSS} {
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    for {set column 0} {$column < $columns} {incr column} {
      set cell [list $net $column $row]
      set bounds [format "%g %g %g %g" [expr {$column * $square}] [expr {$row * $square}] \
                    [expr {min(($column + 1) * $square, $die_width)}] [expr {min(($row + 1) * $square, $die_height)}]]
      if {[dict exists $worst $cell]} {
        set drop [dict get $worst $cell]
        puts $out [format "%s %s %d %.3f %.4f" $net $bounds [dict get $points $cell] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
      } else {
        puts $out "$net $bounds 0 - -"
      }
    }
  }
}
close $out
file rename -force $output.part $output
