# Flat timing of the whole block, one mode and one corner a session
# Environment: as scripts/timing_setup.tcl, with REPORT (output file).

source [file dirname [info script]]/timing_setup.tcl

# partition crossings
# The partition's own constraints bound its crossings between core_clk and each copy's rx_clk and tx_clk.
# The top's constraints see the partition as a timing view and carry none of them, so they are repeated
# here for the clocks of every copy.
foreach clock [get_clocks -quiet {rx_clk_* tx_clk_*}] {
  set_max_delay -ignore_clock_latency 1000 -from $clock -to [get_clocks core_clk]
  set_false_path -hold -from $clock -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to $clock
  set_false_path -hold -from [get_clocks core_clk] -to $clock
}

# Worst path of one side, as {slack startpoint endpoint group} from the timer's own path report.
# The path is read from the report, because find_timing_paths with its path properties crashed the
# timer in mode shift.
proc worst_path {side} {
  with_output_to_variable text [list report_checks -path_delay $side -digits 1]
  set worst {}
  lassign {"" "" ""} start end group
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
    if {[regexp {^Path Group: (\S+)} $line -> group]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end $group]
      }
    }
  }
  return $worst
}

# worst paths
set report [open $::env(REPORT) w]
set failed 0
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -format end -digits 1]
  puts $report $text
  set worst [worst_path $side]
  set line [format "flat %-5s %s %-5s worst %8.1f ps" $mode $corner $check $slack]
  if {[llength $worst]} {
    lassign $worst path_slack start end group
    append line "  from $start to $end ($group)"
  } else {
    append line "  no path reported"
  }
  if {$slack < 0 || ![llength $worst]} {
    set failed 1
    puts "FAIL $line"
  } else {
    puts "PASS $line"
  }
  puts $report $line
}
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side -digits 1]
  puts $report $text
}
close $report
exit $failed
