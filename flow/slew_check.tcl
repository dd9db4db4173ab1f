# Slew of a routed level at the slow corner, on its extraction, as sign-off's timer reads it
# Prints one line a pin over the limit: "over PIN SLEW", in ps. The design-wide limit is a share of the
# library's, and the library's own limits still hold where they are tighter.

source [file dirname [info script]]/common.tcl

read_timing_views slow
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_max_transition $::env(SLEW_LIMIT) [current_design]

set count 0
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    puts "over $pin $slew"
    incr count
  }
}
puts "pins over: $count"
