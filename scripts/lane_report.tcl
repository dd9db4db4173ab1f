# Capture report of the 16 receive lanes at one corner
# Environment: as scripts/timing_setup.tcl, with TABLE (reStructuredText output) and ROWS (the same
# rows as comma-separated values).

source [file dirname [info script]]/timing_setup.tcl

set insertion_low 60
set insertion_high 160
set lane_spread_limit 15
set partition_spread_limit 40

proc figure {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# slack and rx_clk arrival at each lane's capture flops
set lanes {}
foreach partition [lsort [lmap partition $partitions {get_full_name $partition}]] {
  set index [lindex [regexp -inline {\d+$} $partition] 0]
  set entry [entry_arrival $partition rx_clk rx_clk_$index]
  for {set lane 0} {$lane < 4} {incr lane} {
    set ports [lane_ports $index $lane]
    set setup_ends [capture_ends $ports max]
    set hold_ends [capture_ends $ports min]
    set setup [expr {[llength $setup_ends] ? [tcl::mathfunc::min {*}[lmap end $setup_ends {lindex $end 0}]] : ""}]
    set hold [expr {[llength $hold_ends] ? [tcl::mathfunc::min {*}[lmap end $hold_ends {lindex $end 0}]] : ""}]
    set arrivals {}
    foreach end $setup_ends {
      set time [clock_arrival [lindex $end 1] rx_clk_$index]
      if {$time ne ""} {
        lappend arrivals $time
      }
    }
    dict set lanes $index $lane [list $entry $setup $hold $arrivals]
  }
}

# rows, judged on slack, insertion from the partition pin and spread
set rows {}
set failed 0
dict for {index by_lane} $lanes {
  set partition_arrivals [concat {*}[lmap {lane data} $by_lane {lindex $data 3}]]
  set partition_spread [expr {[llength $partition_arrivals] ? [tcl::mathfunc::max {*}$partition_arrivals] - [tcl::mathfunc::min {*}$partition_arrivals] : ""}]
  dict for {lane data} $by_lane {
    lassign $data entry setup hold arrivals
    set flops [llength $arrivals]
    set first ""
    set last ""
    set spread ""
    if {$flops && $entry ne ""} {
      set first [expr {[tcl::mathfunc::min {*}$arrivals] - $entry}]
      set last [expr {[tcl::mathfunc::max {*}$arrivals] - $entry}]
      set spread [expr {$last - $first}]
    }
    set verdict pass
    if {"" in [list $setup $hold $first $partition_spread] || $flops < 33
        || $setup < 0 || $hold < 0 || $first < $insertion_low || $last > $insertion_high
        || $spread > $lane_spread_limit || $partition_spread > $partition_spread_limit} {
      set verdict miss
      set failed 1
    }
    lappend rows [list $index $lane [expr {4 * $index + $lane}] $flops [figure $setup] [figure $hold] \
      [figure $first] [figure $last] [figure $spread] [figure $partition_spread] $verdict]
  }
}

# comma-separated rows for the document
set header {Partition Lane {Top lane} {Capture flops} {Setup slack (ps)} {Hold slack (ps)} {Earliest rx_clk (ps)}
  {Latest rx_clk (ps)} {Lane spread (ps)} {Partition spread (ps)} Result}
set csv [open $::env(ROWS) w]
puts $csv "# corner,$corner"
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  puts $csv "# [string tolower $name],$::env($name)"
}
puts $csv [join $header ,]
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

# table
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set title "Receive lanes at [string toupper $corner]"
set table [open $::env(TABLE) w]
puts $table $title
puts $table [string repeat = [string length $title]]
puts $table ""
puts $table "Setup and hold slack from the lane's 32 data bits and its valid bit at the top's pins to their"
puts $table "capture flops, with the PHY's data changing 100 ps to 550 ps after rx_clk. rx_clk is given from"
puts $table "the partition pin to the earliest and latest capture flop ($insertion_low to $insertion_high ps), with its"
puts $table "spread over the lane (at most $lane_spread_limit ps) and over the partition's capture flops (at most $partition_spread_limit ps)."
puts $table ""
puts $table $rule
puts $table [join [lmap title $header width $widths {format %-*s $width $title}] "  "]
puts $table $rule
foreach row $rows {
  puts $table [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
}
puts $table $rule
close $table
puts [exec cat $::env(TABLE)]
exit $failed
