source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl
source $flow_dir/lichen/bumps.tcl

load_stage 5_eco {slow fast}
set block [ord::get_db_block]

# Final database, DEF and netlist
save_stage 6_final
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Router's check and timing on extracted wires
detailed_route -check_only -output_drc $results_dir/6_final_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Constraints on the extracted wires, as sign-off reads them, and the wires again for the SDC's loads
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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

  # Top registers, and the partitions' registers through their views
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in [list $memory_master $partition_master]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {[regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  puts $report [format "%-6s %-40s %9.1f %9.1f %9.1f (earliest, mean, latest)" $corner \
    "core_clk registers ([llength $arrivals])" [lindex $arrivals 0] [expr {$sum / max(1, [llength $arrivals])}] [lindex $arrivals end]]
  with_output_to_variable text {report_clock_latency -scene $corner -clock core_clk -include_internal_latency -digits 1}
  puts $report $text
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
