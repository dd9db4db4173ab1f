source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl
source $flow_dir/lichen/bumps.tcl

load_stage 5_route {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Final database, DEF and netlist
save_stage 6_final
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Router's check and timing on extracted wires
detailed_route -check_only -output_drc $results_dir/6_final_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_timing_stage 6_final {slow fast}

# Memory and partition clock pins against the registers
set report [open $results_dir/6_final_clock_pins.rpt w]
puts $report [format "%-6s %-40s %9s" corner pin arrival]
foreach corner {slow fast} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $memory_master} {
      set pins $memory_clock_pins
    } elseif {$master eq $partition_master} {
      set pins core_clk
    } else {
      continue
    }
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]}
      if {[regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        puts $report [format "%-6s %-40s %9.1f" $corner [$inst getName]/$pin [expr {($early + $late) / 2}]]
      }
    }
  }
}
close $report

# Bump feed points for the drop analysis
set sources [open $results_dir/power_sources.toml w]
puts $sources "\[power\]"
dict for {name points} [bump_feed_points] {
  set entries [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $sources "sources.$name = \[[join $entries {, }]\]"
  puts "bumps: [llength $points] feed points on $name"
}
close $sources

# Static drop from the bumps
# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
foreach name {VDD VSS} {
  set vsrc [open $results_dir/6_final_$name.vsrc w]
  foreach point [dict get [bump_feed_points] $name] {
    puts $vsrc [format "%.3f,%.3f,0.5,%s" {*}$point [expr {$name eq "VDD" ? 0.7 : 0.0}]]
  }
  close $vsrc
  catch {analyze_power_grid -net $name -corner slow -vsrc $results_dir/6_final_$name.vsrc \
    -voltage_file $results_dir/6_final_$name.voltage.csv} message
  puts $message
}
