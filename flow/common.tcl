# Libraries, paths and helpers shared by both levels

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS)
file mkdir $results_dir

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

# Die outline shared by both levels
# The partition's shape follows from a 4:1 die of four partitions side by side under the macro strip.
set die_aspect 4.0
set top_strip_height 60.0
set partition_channel 8.0
set die_edge_margin 4.0
set partition_grid 0.432

# Physical views
proc read_physical_views {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
}

# Timing views
# The register file has a typical view only, so its figures are estimates. With one corner the
# session has no named corners, which is how the partition's views must be written.
set corner_suffix {slow SS typical TT fast FF}

proc read_timing_views {{corners slow}} {
  global lib_dir corner_suffix
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set suffix [dict get $corner_suffix $corner]
    set files {}
    foreach flavour {RVT LVT SLVT} {
      lappend files $lib_dir/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
      lappend files $lib_dir/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
      lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/fakeregfile_128x64.lib
    if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
      lappend files $::env(PARTITION_VIEWS)/chan_$corner.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Stage databases
# Pictures and sign-off read the DEF, because only the router reads its own database.
proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

proc load_stage {name {corners slow}} {
  global results_dir
  read_timing_views $corners
  read_db $results_dir/$name.odb
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
  }
}

# Wire parasitics for placement estimates
proc set_wire_values {{signal_layers {}}} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[llength $signal_layers]} {
    set_wire_rc -signal -layers $signal_layers
  }
}

# Delay cells for hold repair
# The delay cells fall under the bar on fractional drives, which is meant for logic. Hold repair may
# take them, since one gives the delay of two to four small buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {args} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_delay_cells
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Standard-cell and macro area
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Half-perimeter wire length of the signal nets
proc wire_length_estimate {block} {
  set total 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set location [$iterm getAvgXY]
      if {[lindex $location 0]} {
        lappend xs [lindex $location 1]
        lappend ys [lindex $location 2]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
  }
  return $total
}

# Pin placement on a track of the edge's layer
proc place_edge_pin {name layer x y} {
  set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
  set size [expr {$direction eq "VERTICAL" ? {0.024 0.4} : {0.4 0.024}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Report of the placed stage
proc report_stage {name} {
  global results_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells [cell_area $block]
  set macros [macro_area $block]
  set report [open $results_dir/$name.rpt w]
  puts $report [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $report [format "cell area %.1f um2, macro area %.1f um2" $cells $macros]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts $report [format "utilization %.1f%% (cells and blocks over the core)" [expr {100.0 * ($cells + $macros) / $core_area}]]
  puts $report [format "row utilization %.1f%% (cells over the rows)" [expr {100.0 * $cells / $row_area}]]
  puts $report [format "hpwl %.0f um" [expr {[wire_length_estimate $block] / double($dbu)}]]
  close $report
  puts [exec cat $results_dir/$name.rpt]
}

# Timing summary of a stage: slack, clock latency and skew at each corner
proc report_timing_stage {name {corners slow}} {
  global results_dir
  set report [open $results_dir/$name.timing.rpt w]
  foreach {label side} {setup max hold min} {
    with_output_to_variable worst {report_worst_slack -$side -digits 1}
    with_output_to_variable total {report_tns -$side -digits 1}
    puts $report "$label: [string trim $worst], [string trim $total]"
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    puts $report "\n== $corner"
    with_output_to_variable text {report_check_types {*}$scene -max_delay -min_delay -digits 1}
    puts $report $text
    with_output_to_variable text {report_clock_latency {*}$scene -digits 1}
    puts $report $text
    with_output_to_variable text {report_clock_skew {*}$scene -digits 1}
    puts $report $text
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
  puts $report $text
  close $report
  puts [exec cat $results_dir/$name.timing.rpt]
}
