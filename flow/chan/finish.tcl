source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl
source $flow_dir/chan/capture.tcl

load_stage 5_route {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Final database, DEF and netlist
save_stage 6_final
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Router's check and timing on extracted wires
detailed_route -check_only -output_drc $results_dir/6_final_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_timing_stage 6_final {slow fast}

# Capture clock per lane
# Mean of early and late arrival at each capture register, as the port budgets count it.
set report [open $results_dir/6_final_capture.rpt w]
puts $report [format "%-6s %-5s %9s %9s %9s" corner lane earliest latest spread]
foreach corner {slow fast} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set arrivals {}
    foreach inst [capture_registers $lane] {
      set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
      with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
      regexp {\(rx_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
      lappend arrivals [expr {($early + $late) / 2}]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-6s %-5d %9.1f %9.1f %9.1f" $corner $lane $earliest $latest [expr {$latest - $earliest}]]
  }
}
close $report
puts [exec cat $results_dir/6_final_capture.rpt]
