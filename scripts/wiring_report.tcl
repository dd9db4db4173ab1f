# Worst paths through the partitions' delivered_count pins, one mode and one corner a session
# Environment: as scripts/timing_setup.tcl, with REPORT (output file).

source [file dirname [info script]]/timing_setup.tcl

set pins [get_pins -hierarchical u_chan_*/delivered_count*]
if {[llength $pins] != 256} {
  puts "FAIL wiring: [llength $pins] delivered_count pins found, 256 expected"
  exit 1
}

set report [open $::env(REPORT) w]
set failed 0
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_checks -path_delay $side -through $pins -group_path_count 5 \
    -format end -digits 1]
  puts $report $text
  with_output_to_variable path [list report_checks -path_delay $side -through $pins -digits 1 -fields {net}]
  puts $report $path
  set slack ""
  set start ""
  set end ""
  foreach line [split $path \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
  }
  if {$slack eq ""} {
    puts "FAIL wiring $mode $corner $check: no path through the delivered_count pins"
    set failed 1
    continue
  }
  set line [format "wiring %-5s %s %-5s worst %8.1f ps  from %s to %s" $mode $corner $check $slack $start $end]
  puts $report $line
  if {$slack < 0} {
    set failed 1
    puts "FAIL $line"
  } else {
    puts "PASS $line"
  }
}
close $report
exit $failed
