# the cluster's ports by interface, for the worst slack of each group
set port_groups {
  lane_in {lane_in*}
  lane_out {lane_out*}
  memory_in {mem*_rd_data*}
  memory_out {mem*_rd_en mem*_rd_addr* mem*_wr0_* mem*_wr1_*}
  sync_in {sync_ack}
  sync_out {sync_req}
  axi_in {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
  axi_out {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}
  reset_in {rst_core_n rst_axi_n}
  scan_in {scan_in*}
  scan_out {scan_out*}
  monitor_control {mon_site_ctl*}
  monitor_status {mon_sts*}
}

# worst setup and hold slack of the paths from a group's inputs or to its
# outputs, in ps, or - where no path is timed
proc group_slacks {patterns} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  set direction [lsort -unique [lmap port $ports { get_property $port direction }]]
  if {$direction eq "input"} {
    set ends [list -from $ports]
  } elseif {$direction eq "output"} {
    set ends [list -to $ports]
  } else {
    error "ports $patterns are not all inputs or all outputs"
  }
  set worst {}
  foreach side {max min} {
    set least {}
    foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    if {$least eq ""} {
      lappend worst -
    } else {
      lappend worst [format %.3f $least]
    }
  }
  return $worst
}
