# Insertion and skew of every clock, at each level and across the hierarchy, at one corner
# Environment: as scripts/timing_setup.tcl, with REPORT (output file).

source [file dirname [info script]]/timing_setup.tcl
report_worst_slack -max > /dev/null

# Arrival at every rising-edge register and macro clock pin of a clock, as {pin arrival}
proc sinks {clock} {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach memory [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *] {
    foreach name {wclk rclk} {
      lappend pins [get_pins [get_full_name $memory]/$name]
    }
  }
  set found {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      lappend found [list [get_full_name $pin] $time]
    }
  }
  return $found
}

proc spread {found} {
  set times [lmap entry $found {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Each figure against its bounds; an empty figure fails
set report [open $::env(REPORT) w]
set failed 0
proc bounds_text {low high} {
  if {$low eq "" && $high eq ""} {
    return "no target"
  } elseif {$low eq ""} {
    return "at most $high"
  } elseif {$high eq ""} {
    return "at least $low"
  }
  return "$low to $high"
}

proc report_line {verdict name text} {
  global report corner
  set line [format "%-6s %-2s  %-48s %s" $verdict $corner $name $text]
  puts $line
  puts $report $line
}

set targets 0
proc judge {name value low high} {
  global failed targets
  incr targets
  if {$value eq ""} {
    incr failed
    report_line FAIL $name "not measured"
    return
  }
  set verdict [expr {($low ne "" && $value < $low) || ($high ne "" && $value > $high) ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  report_line $verdict $name [format "%7.1f ps  (%s)" $value [bounds_text $low $high]]
}

# The plan's own budgets are set for SS and are printed beside the targets without deciding the
# result. At FF the figure is shown with no bounds, because the tree runs faster there.
proc budget {name value low high} {
  global corner
  if {$value eq ""} {
    report_line budget $name "not measured"
    return
  }
  if {$corner ne "ss"} {
    report_line budget $name [format "%7.1f ps  (plan budget set for SS only)" $value]
    return
  }
  set within [expr {($low ne "" && $value < $low) || ($high ne "" && $value > $high) ? "outside" : "within"}]
  report_line budget $name [format "%7.1f ps  (plan budget %s, %s)" $value [bounds_text $low $high] $within]
}

proc info_line {name value} {
  report_line info $name [expr {$value eq "" ? "not measured" : [format "%7.1f ps" $value]}]
}

# core_clk
set core [sinks core_clk]
set top_sinks {}
set partition_sinks {}
foreach entry $core {
  if {[regexp {^(u_chan_\d+)/} [lindex $entry 0] -> partition]} {
    dict lappend partition_sinks $partition $entry
  } else {
    lappend top_sinks $entry
  }
}
if {[llength $top_sinks]} {
  lassign [spread $top_sinks] earliest latest
  budget "core_clk top flops and macros, earliest" $earliest 270 ""
  judge "core_clk top flops and macros, latest" $latest "" 350
  judge "core_clk top skew" [expr {$latest - $earliest}] "" 80
} else {
  judge "core_clk top flops and macros" "" "" ""
}
foreach partition [lsort [lmap partition $partitions {get_full_name $partition}]] {
  if {![dict exists $partition_sinks $partition]} {
    judge "core_clk $partition flops" "" "" ""
    continue
  }
  set found [dict get $partition_sinks $partition]
  lassign [spread $found] earliest latest
  set entry [entry_arrival $partition core_clk core_clk]
  info_line "core_clk $partition pin" $entry
  budget "core_clk $partition pin to latest flop" [expr {$entry eq "" ? "" : $latest - $entry}] "" 250
  judge "core_clk $partition latest flop from the port" $latest "" 590
  judge "core_clk $partition skew" [expr {$latest - $earliest}] "" 80
}
if {[llength $core]} {
  lassign [spread $core] earliest latest
  judge "core_clk skew across the hierarchy" [expr {$latest - $earliest}] "" 100
}

# rx_clk and tx_clk of each partition
foreach partition [lsort [lmap partition $partitions {get_full_name $partition}]] {
  set index [lindex [regexp -inline {\d+$} $partition] 0]
  set rx_sinks [sinks rx_clk_$index]
  set entry [entry_arrival $partition rx_clk rx_clk_$index]
  info_line "rx_clk_$index pin" $entry
  if {[llength $rx_sinks]} {
    lassign [spread $rx_sinks] earliest latest
    judge "rx_clk_$index skew over the partition" [expr {$latest - $earliest}] "" 40
  } else {
    judge "rx_clk_$index flops" "" "" ""
  }

  # capture flops, by lane
  set arrivals [dict create {*}[join $rx_sinks]]
  for {set lane 0} {$lane < 4} {incr lane} {
    set lane_sinks {}
    foreach end [capture_ends [lane_ports $index $lane] max] {
      set name [get_full_name [lindex $end 1]]
      if {[dict exists $arrivals $name]} {
        lappend lane_sinks [list $name [dict get $arrivals $name]]
      }
    }
    if {![llength $lane_sinks] || $entry eq ""} {
      judge "rx_clk_$index lane $lane capture flops" "" "" ""
      continue
    }
    lassign [spread $lane_sinks] earliest latest
    judge "rx_clk_$index lane $lane pin to earliest capture flop" [expr {$earliest - $entry}] 60 ""
    judge "rx_clk_$index lane $lane pin to latest capture flop" [expr {$latest - $entry}] "" 160
    judge "rx_clk_$index lane $lane skew" [expr {$latest - $earliest}] "" 15
  }

  set tx_sinks [sinks tx_clk_$index]
  if {![llength $tx_sinks]} {
    judge "tx_clk_$index flops" "" "" ""
    continue
  }
  lassign [spread $tx_sinks] earliest latest
  judge "tx_clk_$index latest flop from the port" $latest "" 350
  judge "tx_clk_$index skew" [expr {$latest - $earliest}] "" 80
}

# cfg_clk, without a target
set cfg [sinks cfg_clk]
if {[llength $cfg]} {
  lassign [spread $cfg] earliest latest
  info_line "cfg_clk latest flop from the port" $latest
  info_line "cfg_clk skew" [expr {$latest - $earliest}]
}

report_line [expr {$failed ? "FAIL" : "PASS"}] "clock targets" "$targets checked, $failed missed"
close $report
exit [expr {$failed > 0}]
