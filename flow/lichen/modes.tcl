# Scan shift mode beside the functional one

# Scenes of mode shift at both corners
# The scenes name their libraries by file, because the register file's view is read once a corner
# under the same library name.
proc add_shift_scenes {} {
  global lib_dir corner_suffix
  foreach corner {slow fast} {
    set suffix [dict get $corner_suffix $corner]
    set files {}
    foreach flavour {RVT LVT SLVT} {
      lappend files $lib_dir/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
      lappend files $lib_dir/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
      lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/fakeregfile_128x64.lib $::env(PARTITION_VIEWS)/chan_$corner.lib
    dict set libraries $corner $files
  }
  set_mode shift
  define_scene shift_slow -mode shift -liberty [dict get $libraries slow]
  define_scene shift_fast -mode shift -liberty [dict get $libraries fast]
  set_mode func
}

proc read_shift_sdc {} {
  set_mode shift
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}

# Mode shift with its constraints read against the built trees
proc add_shift_mode {} {
  add_shift_scenes
  read_shift_sdc
}

# Worst setup or hold slack over some scenes
proc worst_slack {side scenes} {
  set check [expr {$side eq "setup" ? "-max_delay" : "-min_delay"}]
  with_output_to_variable text {report_check_types -scenes $scenes $check -format slack_only -digits 1}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+.*\s(-?[0-9.]+)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Mean of early and late rising arrival of a clock at a pin
proc rise_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# Worst shift hold into a partition's pins or out of them, at either corner
proc partition_hold {inst direction} {
  set pins [get_pins -filter "direction == $direction" [get_full_name $inst]/*]
  set side [expr {$direction eq "input" ? "-to" : "-from"}]
  set worst ""
  foreach scene {shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay min -scene $scene $side $pins -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Hold window of each partition on the routed wires
# The routes move a partition's test pin against the top's registers by up to 20 ps, so a
# partition's test pin may take one delay buffer more or less than the tree stage gave it. A change
# is kept only where it widens the narrower side of the window, hold into the partition's pins or
# out of them, and is undone otherwise: a delay buffer adds some 25 to 30 ps at SS on the routed
# wires, and in a trial of release 1.2 a buffer added because the window had tipped by more than a
# step took hold into one partition from +24.5 ps to -3.6 ps.
proc partition_window {cell} {
  return [list [partition_hold $cell input] [partition_hold $cell output]]
}

proc window_floor {window} {
  return [tcl::mathfunc::min {*}$window]
}

proc test_pin_driver {pin} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# One delay buffer less in front of a partition's test pin: the driver goes and the pin takes its input.
proc remove_test_delay {pin} {
  set net [$pin getNet]
  set driver [test_pin_driver $pin]
  set upstream [[$driver findITerm A] getNet]
  $net setDoNotTouch 0
  $upstream setDoNotTouch 0
  $pin disconnect
  $driver setDoNotTouch 0
  odb::dbInst_destroy $driver
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
  $pin connect $upstream
  $upstream setDoNotTouch 1
}

proc add_test_delay {inst cell} {
  global test_delay_buffer
  set block [ord::get_db_block]
  set pin [$inst findITerm test_clk]
  [$pin getNet] setDoNotTouch 0
  lassign [$pin getAvgXY] found x y
  set buffer [insert_buffer -load_pins [get_pins [get_full_name $cell]/test_clk] -buffer_cell $test_delay_buffer \
    -buffer_name test_clock_delay_eco -net_name test_clock_delay_eco \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]]
  set added [$block findInst [get_full_name $buffer]]
  $added setDoNotTouch 1
  foreach iterm [$added getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

proc rebalance_partition_windows {step} {
  global partition_master
  set block [ord::get_db_block]
  set changed 0
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }
  foreach inst $partitions {
    set pin [$inst findITerm test_clk]
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    for {set round 0} {$round < 3} {incr round} {
      set window [partition_window $cell]
      lassign $window input output
      set driver [test_pin_driver $pin]
      if {$input < $output - $step && $driver ne "" && [string match test_clock_delay_* [$driver getName]]} {
        set master [[$driver getMaster] getName]
        remove_test_delay $pin
        set after [partition_window $cell]
        if {[window_floor $after] <= [window_floor $window]} {
          add_test_delay $inst $cell
          puts [format "test_clk to %s: one delay buffer less would give hold %.1f ps into it and %.1f ps out of it, against %.1f and %.1f; kept" \
            [$inst getName] {*}$after $input $output]
          break
        }
        puts [format "test_clk to %s: one delay buffer less, hold %.1f ps into it and %.1f ps out of it, from %.1f and %.1f" \
          [$inst getName] {*}$after $input $output]
      } elseif {$output < $input - $step} {
        add_test_delay $inst $cell
        set after [partition_window $cell]
        if {[window_floor $after] <= [window_floor $window]} {
          remove_test_delay $pin
          puts [format "test_clk to %s: one delay buffer more would give hold %.1f ps into it and %.1f ps out of it, against %.1f and %.1f; not added" \
            [$inst getName] {*}$after $input $output]
          break
        }
        puts [format "test_clk to %s: one delay buffer more, hold %.1f ps into it and %.1f ps out of it, from %.1f and %.1f" \
          [$inst getName] {*}$after $input $output]
      } else {
        break
      }
      incr changed
    }
  }
  return $changed
}

# Hold repair in mode shift, at this level's own registers
# The nets into the partitions are held while the repair runs, so that it pads only the paths that
# end at this level's registers. A miss at a partition's input is a matter of the test clock's
# balance, not of hold cells at the top. Many of these paths run from the partitions to the
# crossbars, whose functional setup the global routes cut by some 100 ps, so the repair keeps a
# reserve of setup slack. Without it the routed top missed setup by 30 ps.
proc repair_shift_hold {margin} {
  global partition_master shift_setup_reserve
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  set before [llength [$block getInsts]]
  set setup_before [worst_slack setup {slow fast}]
  puts "shift hold before repair: [worst_slack hold {shift_slow shift_fast}] ps"
  repair_hold -hold_margin $margin -setup_margin $shift_setup_reserve
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "shift hold after repair: [worst_slack hold {shift_slow shift_fast}] ps, $added cells added"
  puts "functional setup: $setup_before ps before, [worst_slack setup {slow fast}] ps after"
  puts "functional hold: [worst_slack hold {slow fast}] ps"
  foreach net $held {
    $net setDoNotTouch 0
  }
}
