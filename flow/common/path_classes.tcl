set level $::env(CLASS_LEVEL)
set mode $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)
source flow/common/kit.tcl

# design
# the tile alone, the cluster with the tile's Liberty view, or the cluster
# flat with each tile's routed netlist and parasitics
read_kit_libraries $corner
switch -- $level {
  tile {
    read_verilog $::env(TILE_NETLIST)
    link_design xch_tile
    read_spef $::env(TILE_PARASITICS)
  }
  cluster {
    read_liberty $::env(TILE_VIEW)
    read_verilog $::env(CLUSTER_NETLIST)
    link_design xch_cluster
    read_spef $::env(CLUSTER_PARASITICS)
  }
  flat {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(CLUSTER_NETLIST)
    link_design xch_cluster
    read_spef $::env(CLUSTER_PARASITICS)
    foreach tile [get_cells u_tile*] {
      read_spef -path [get_full_name $tile] $::env(TILE_PARASITICS)
    }
  }
  default {
    error "unknown level $level"
  }
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# class of a path
# ports first, then the spine's broadcast registers, the clock bridge and
# the memory ports; a path inside a tile goes by the unit of its endpoint
proc path_class {start end start_clock end_clock} {
  set start_port [expr {[string first / $start] < 0 && ![string match *.* $start] && [llength [get_ports -quiet $start]]}]
  set end_port [expr {[string first / $end] < 0 && ![string match *.* $end] && [llength [get_ports -quiet $end]]}]
  if {$start_port} {
    foreach {pattern class} {lane_in* lane_in sync_* sync_in s_axi_* axi_in mem*_rd_data* memory_in mem_rd_data* memory_in
                             cfg_* cfg_in rst_* reset scan_in* scan_in mon_* monitor} {
      if {[string match $pattern $start]} { return $class }
    }
    return "input $start"
  }
  if {$end_port} {
    foreach {pattern class} {lane_out* lane_out sync_* sync_out s_axi_* axi_out mem* memory_out cfg_* cfg_out scan_out* scan_out} {
      if {[string match $pattern $end]} { return $class }
    }
    return "output $end"
  }
  if {[string match *broadcast* $start]} {
    return broadcast
  }
  if {$start_clock ne $end_clock} {
    return bridge
  }
  set inner [regsub {^u_tile[0-9]/} $end {}]
  if {$inner ne $end || $::level eq "tile"} {
    if {[regexp {(?:^|\.)(u_[a-z]+)\.} $inner -> unit]} {
      return "tile $unit"
    }
    return "tile other"
  }
  if {[string match u_tile* $start] || [string match u_tile* $end]} {
    return "tile pins"
  }
  if {[regexp {^u_spine\.(u_[a-z_]+)} $end -> unit]} {
    return "spine $unit"
  }
  return other
}

proc point_name {point} {
  set name [get_full_name $point]
  if {[get_property $point is_port]} {
    return $name
  }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# failing endpoints
# one path an endpoint, the worst, for each check
set out [open $::env(CLASS_SUMMARY) w]
puts $out "level $level mode $mode corner $corner grade $::env(XCH_GRADE)"
foreach side [expr {$corner eq "SS" ? {max min} : {min}}] {
  set check [dict get {max setup min hold} $side]
  set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set count [dict create]
  set worst [dict create]
  set example [dict create]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set class [path_class [point_name $start] [point_name $end] \
                 [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]
    set slack [get_property $path slack]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set example $class "[get_full_name $start] to [get_full_name $end]"
    }
  }
  puts $out "$check failing_endpoints [llength $paths] worst [format %.1f [worst_slack -$side]]"
  foreach class [lsort [dict keys $count]] {
    puts $out [format "%s class {%s} endpoints %d worst %.1f path %s" $check $class [dict get $count $class] \
                 [dict get $worst $class] [dict get $example $class]]
  }
}

# broadcast registers
# their paths to the tiles cross the longest wires, so their worst setup
# slack is reported whether or not it fails
if {$level ne "tile" && $corner eq "SS"} {
  set paths [find_timing_paths -path_delay max -from [get_pins u_spine.u_lanes.broadcast_q*/CLK]]
  if {![llength $paths]} {
    error "no timed path from a broadcast register"
  }
  set path [lindex $paths 0]
  puts $out [format "setup broadcast_worst %.1f path %s to %s" [get_property $path slack] \
               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# the ten worst setup paths, stage by stage
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1
}
