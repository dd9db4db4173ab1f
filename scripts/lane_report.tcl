# Capture report of the 16 receive lanes at one corner
# Environment: as scripts/timing_setup.tcl, with TABLE (reStructuredText output).

source [file dirname [info script]]/timing_setup.tcl

set spread_limit 15.0

set rows {}
set failed 0
foreach partition [lsort [lmap partition $partitions {get_full_name $partition}]] {
  set index [lindex [regexp -inline {\d+$} $partition] 0]
  for {set lane 0} {$lane < 4} {incr lane} {
    set ports {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend ports [get_ports "phy_rx_data_${index}\[$bit\]"]
    }
    lappend ports [get_ports "phy_rx_valid_${index}\[$lane\]"]
    set setup_ends [capture_ends $ports max]
    set hold_ends [capture_ends $ports min]
    set setup [expr {[llength $setup_ends] ? [tcl::mathfunc::min {*}[lmap end $setup_ends {lindex $end 0}]] : ""}]
    set hold [expr {[llength $hold_ends] ? [tcl::mathfunc::min {*}[lmap end $hold_ends {lindex $end 0}]] : ""}]

    # rx_clk over the lane's capture flops
    set arrivals {}
    set flops 0
    foreach end $setup_ends {
      set time [clock_arrival [lindex $end 1] rx_clk_$index]
      if {$time ne ""} {
        lappend arrivals $time
        incr flops
      }
    }
    set spread [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] : ""}]

    set verdict pass
    if {$setup eq "" || $hold eq "" || $spread eq "" || $flops < 33 || $setup < 0 || $hold < 0 || $spread > $spread_limit} {
      set verdict FAIL
      set failed 1
    }
    set figures [lmap value [list $setup $hold $spread] {expr {$value eq "" ? "none" : [format %.1f $value]}}]
    lappend rows [list $index $lane [expr {4 * $index + $lane}] $flops {*}$figures $verdict]
  }
}

# table
set header {Partition Lane {Top lane} {Capture flops} {Setup slack (ps)} {Hold slack (ps)} {rx_clk spread (ps)} Result}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set table [open $::env(TABLE) w]
puts $table "Receive lanes at [string toupper $corner]"
puts $table [string repeat = [string length "Receive lanes at [string toupper $corner]"]]
puts $table ""
puts $table "Setup and hold slack from the lane's 32 data bits and its valid bit to their capture flops, against"
puts $table "rx_clk with the PHY's 100 ps to 550 ps input window, and the spread of rx_clk over those flops"
puts $table "(at most $spread_limit ps)."
puts $table ""
puts $table $rule
puts $table [join [lmap title $header width $widths {format %-*s $width $title}] "  "]
puts $table $rule
foreach row $rows {
  puts $table [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]
}
puts $table $rule
close $table
puts [exec cat $::env(TABLE)]
exit $failed
