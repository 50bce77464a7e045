set corner $::env(BUDGET_CORNER)
source flow/common/kit.tcl

# flat cluster
read_kit_libraries $corner
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design xch_cluster
read_spef $::env(CLUSTER_PARASITICS)
set tiles [lsort [lmap tile [get_cells u_tile*] { get_full_name $tile }]]
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_PARASITICS)
}
set ::clock_tree_built 1
read_sdc constraints/xch_cluster.func.sdc
set_propagated_clock [all_clocks]

# each tile's reference
# the tile's budgets count from the mean clk_core arrival at its own
# registers, as its stand-alone constraints do
set period [get_property [get_clocks clk_core] period]
set uncertainty 27.0
lassign [::clock_arrival::measure clk_core] name sinks means
foreach tile $tiles {
  set arrivals {}
  dict for {pin corners} $sinks {
    if {[string match $tile/* [get_full_name $pin]]} {
      lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  if {![llength $arrivals]} {
    error "no clk_core sink in $tile"
  }
  set reference($tile) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s reference %.1f ps over %d registers" $tile $reference($tile) [llength $arrivals]]
}

# spine's share of each tile pin
# the flat paths have no point at a tile's pin, so an input is read at the
# first pin inside the tile and an output at the last, and the wire between
# that pin and the port counts to the spine. An input's share is its arrival
# less the tile's reference; an output's is what the path leaves after it,
# counted as an output delay. The 5,000 worst paths through each group are
# read, one an endpoint.
set groups {
  lane_in input {lane_in*}
  memory_in input {mem_rd_data*}
  cfg_in input {cfg_sel cfg_we cfg_addr* cfg_wdata*}
  sync_go input {sync_go}
  rst_n input {rst_n}
  scan_in input {scan_in*}
  lane_out output {lane_out*}
  memory_out output {mem_rd_en mem_rd_addr* mem_wr0_* mem_wr1_*}
  cfg_out output {cfg_ack cfg_err cfg_rdata*}
  sync_rdy output {sync_rdy}
  scan_out output {scan_out*}
}
set out [open $::env(BUDGET_SUMMARY) w]
puts $out "corner $corner period [format %.2f $period]"
puts $out "group direction worst_share_ps pin"
foreach {group direction patterns} $groups {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $tile/$pattern]
    }
  }
  if {![llength $pins]} {
    error "no pins for $group"
  }
  set worst -1e9
  set worst_pin ""
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 5000 -endpoint_path_count 1] {
    set tile ""
    set arrival ""
    set previous ""
    set previous_arrival ""
    set previous_pin ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set here [expr {[regexp {^(u_tile[0-9])/} $name -> inside] ? $inside : ""}]
      if {$direction eq "input" && $here ne "" && $here ne $previous} {
        set tile $here
        set arrival [get_property $point arrival]
        set pin $name
      }
      if {$direction eq "output" && $previous ne "" && $here ne $previous && $arrival eq ""} {
        set tile $previous
        set arrival $previous_arrival
        set pin $previous_pin
      }
      set previous $here
      set previous_arrival [get_property $point arrival]
      set previous_pin $name
    }
    if {$arrival eq ""} {
      error "no pin inside a tile on a path through $group"
    }
    if {$direction eq "input"} {
      set share [expr {$arrival - $reference($tile)}]
    } else {
      set share [expr {$reference($tile) + $period - $uncertainty - $arrival - [get_property $path slack]}]
    }
    if {$share > $worst} {
      set worst $share
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} {
    error "no timed path through $group"
  }
  puts $out [format "%s %s %.1f %s" $group $direction $worst $worst_pin]
}
close $out
