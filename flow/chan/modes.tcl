# Scan shift mode beside the functional one

# Scenes of mode shift at both corners, with its constraints read against the built trees
proc add_shift_mode {} {
  set slow {}
  set fast {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_SS_* $name]} {
      lappend slow $name
    } elseif {[string match *_FF_* $name]} {
      lappend fast $name
    }
  }
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow
  define_scene shift_fast -mode shift -liberty $fast
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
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

# Hold repair in mode shift
# scan_en is free in mode shift, so the chains and the capture paths between the domains on test_clk
# need hold cells that the functional mode never asks for. The functional scenes stay loaded, so the
# repair keeps their setup and hold, and their setup is reported before and after.
proc repair_shift_hold {margin} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set setup_before [worst_slack setup {slow fast}]
  puts "shift hold before repair: [worst_slack hold {shift_slow shift_fast}] ps"
  repair_hold -hold_margin $margin
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "shift hold after repair: [worst_slack hold {shift_slow shift_fast}] ps, $added cells added"
  puts "functional setup: $setup_before ps before, [worst_slack setup {slow fast}] ps after"
  puts "functional hold: [worst_slack hold {slow fast}] ps"
}
