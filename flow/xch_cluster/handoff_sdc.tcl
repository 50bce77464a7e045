set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set handoff $::env(HANDOFF_DIR)
set written $::env(SDC_WRITTEN)
set sdc $::env(SDC_OUT)
source flow/common/kit.tcl

# the final timing of this mode and corner
# on the hand-off netlist and parasitics, in the timer that sign-off runs:
# the router's own timer reads an output budget against the reference
# register's early arrival for -max and grants a clock reconvergence
# credit, where sign-off's takes the late arrival and grants none
read_kit_libraries $corner
read_liberty $::env(TILE_VIEWS)/xch_tile_$corner.lib
read_verilog $handoff/xch_cluster.v
link_design xch_cluster
read_spef $handoff/xch_cluster.spef
set ::clock_tree_built 1
set source constraints/xch_cluster.$mode.sdc
read_sdc $source

# constraints as read
# the session writes them back with every object and number resolved. A
# port budget that counts from the reference register's clock arrival turns
# into a plain delay from the clock edge, with the arrival that this corner
# gives that register as the timer takes it: the late one for every -max
# and the early one for every -min.
write_sdc -no_timestamp -digits 6 $written
set in [open $written]
set lines [split [read -nonewline $in] \n]
close $in

# written reasons
# the written file has no comments, so each exception of the source takes
# along the first comments of its section and those right above it.
# An exception written back must match one of the source's by command,
# options and ports, and that one must have a comment.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups}
proc first_word {text} {
  lindex [regexp -inline {^\S+} $text] 0
}

proc options {text} {
  lsort [regexp -all -inline {\-(?:setup|hold|rise|fall|ignore_clock_latency)\M} $text]
}

proc port_names {text side} {
  set start [string first " -$side " $text]
  if {$start < 0} {
    return {}
  }
  set text [string range $text [expr {$start + [string length $side] + 3}] end]
  foreach other {-from -to -through} {
    set stop [string first " $other " $text]
    if {$stop >= 0} {
      set text [string range $text 0 $stop]
    }
  }
  set names {}
  foreach {match list} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
    lappend names {*}$list
  }
  foreach {match name} [regexp -all -inline {get_ports ([^\s\{\]]+)\]} $text] {
    lappend names $name
  }
  return $names
}

set reasons {}
set head {}
set above {}
set started 0
set in [open $source]
foreach line [split [read -nonewline $in] \n] {
  if {[string trim $line] eq ""} {
    set head {}
    set above {}
    set started 0
  } elseif {[string match #* $line]} {
    lappend above $line
    if {!$started} {
      lappend head $line
    }
  } else {
    if {[first_word $line] in $exception_commands} {
      set comments [expr {$started ? [concat $head $above] : $head}]
      lappend reasons [list [first_word $line] [options $line] [port_names $line from] [port_names $line to] [join $comments \n]]
    }
    set started 1
    set above {}
  }
}
close $in

proc matches {names patterns} {
  if {[llength $names] != 0 && [llength $patterns] == 0 || [llength $names] == 0 && [llength $patterns] != 0} {
    return 0
  }
  foreach name $names {
    set found 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc reason {text} {
  foreach entry $::reasons {
    lassign $entry command flags from to comments
    if {$command eq [first_word $text] && $flags eq [options $text]
        && [matches [port_names $text from] $from] && [matches [port_names $text to] $to]} {
      if {$comments eq ""} {
        error "$::source gives no reason for $command -from $from"
      }
      return $comments
    }
  }
  error "no exception of $::source matches the written $text"
}

set arrivals {}
set resolved {}
set command ""
foreach line $lines {
  # write_sdc continues long commands over several lines
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  set line [regsub -all {\s+} [string cat $command $line] " "]
  set command ""
  if {[first_word $line] in $exception_commands} {
    lappend resolved [reason $line] $line
    continue
  }
  if {![string match *-reference_pin* $line]} {
    lappend resolved $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
          $line -> name delay clock side reference ports]} {
    error "unparsed constraint in $written: $line"
  }
  if {![dict exists $arrivals $reference]} {
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $reference]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "no rising arrival of $clock at $reference: $report"
    }
    dict set arrivals $reference [list $clock $early $late]
  }
  lassign [dict get $arrivals $reference] clock early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
  lappend resolved [format "%s %.6f -clock \[get_clocks {%s}\] -%s -add_delay %s" $name $delay $clock $side $ports]
}

# the shift constraints read no grade, and their rule gives them none
if {$::env(XCH_GRADE) eq ""} {
  set grade "for both grades"
} else {
  set grade "for grade $::env(XCH_GRADE)"
}
set out [open $sdc.part w]
puts $out "# generated by flow/xch_cluster/handoff_sdc.tcl from $source and the final database of xch_cluster, at $corner, $grade"
dict for {reference values} $arrivals {
  lassign $values clock early late
  puts $out [format "# %s budgets count from %s, whose %s arrival at %s is %.3f ps early and %.3f ps late" \
               $clock $reference $clock $corner $early $late]
}
puts $out [join $resolved \n]
close $out
file rename -force $sdc.part $sdc
puts "wrote $sdc with [dict size $arrivals] reference registers resolved"
