# Hold of the routed top on the ECO's own extraction against sign-off's parasitics
# Environment: STEP (time or compare).
# time, in the router: RESULTS (the top's layout folder), STAGE (its database there), PARTITION_VIEWS,
# SDC, SHIFT_SDC, ENDS (output), optional SPEF_DIR with SLOW_SPEF and FAST_SPEF (sign-off's files, in
# place of our own extraction) and EXTRA_SHIFT_SDC (more constraints of mode shift, read last).
# compare, in tclsh: OWN_ENDS and SIGNOFF_ENDS (ENDS of the two sessions), SIGNOFF_TIMING (sign-off's
# timing folder of the same layout), REPORT, optional COUNT (100) and LIMIT (2.0 ps).

set step $::env(STEP)

# Comparison
# The worst hold ends of each scene by sign-off's parasitics are read in both sessions and in sign-off's
# own report. Our extraction must lie within LIMIT of sign-off's parasitics at every one of them.
if {$step eq "compare"} {
  set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
  set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 2.0}]
  set scenes {fast {func FF} shift_fast {shift FF} slow {func SS} shift_slow {shift SS}}

  proc read_ends {file} {
    set ends [dict create]
    set input [open $file]
    while {[gets $input line] >= 0} {
      if {[llength [set fields [split $line \t]]] != 4 || ![string is double -strict [lindex $fields 1]]} {
        puts "FAIL eco_parasitics: unread line in $file: $line"
        exit 1
      }
      lassign $fields scene slack end start
      dict set ends $scene $end [list $slack $start]
    }
    close $input
    return $ends
  }

  # Sign-off's slack of every hold end, in ps, from its table of one mode and corner
  proc signoff_slacks {folder} {
    set file $folder/sta.tsv
    if {![file readable $file]} {
      puts "FAIL eco_parasitics: no sign-off timing table $file"
      exit 1
    }
    set slacks [dict create]
    set input [open $file]
    while {[gets $input line] >= 0} {
      set fields [split $line \t]
      if {[lrange $fields 0 1] ne {slack min}} {
        continue
      }
      set end [lindex $fields 5]
      set slack [expr {[lindex $fields 4] * 1000.0}]
      if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
        dict set slacks $end $slack
      }
    }
    close $input
    return $slacks
  }

  proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  set own [read_ends $::env(OWN_ENDS)]
  set theirs [read_ends $::env(SIGNOFF_ENDS)]
  set report [open $::env(REPORT) w]
  set failed 0
  dict for {scene label} $scenes {
    lassign $label mode corner
    if {![dict exists $theirs $scene] || ![dict exists $own $scene]} {
      puts "FAIL eco_parasitics $mode $corner: no hold ends of scene $scene"
      set failed 1
      continue
    }
    set ends [dict get $theirs $scene]
    if {[dict size $ends] != [dict size [dict get $own $scene]] || [dict size $ends] < $count} {
      puts "FAIL eco_parasitics $mode $corner: [dict size $ends] ends on sign-off's parasitics and\
        [dict size [dict get $own $scene]] on our extraction"
      set failed 1
      continue
    }
    set signoff [signoff_slacks $::env(SIGNOFF_TIMING)/$mode/$corner]

    # worst ends by sign-off's parasitics
    set ranked [lsort -real -index 1 [lmap {end value} $ends {list $end [lindex $value 0]}]]
    set rows {}
    set apart {}
    set against_signoff {}
    set missing {}
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
      lassign $entry end slack
      if {![dict exists $own $scene $end]} {
        lappend missing $end
        continue
      }
      set ours [lindex [dict get $own $scene $end] 0]
      set difference [expr {$ours - $slack}]
      lappend apart $difference
      set reported ""
      if {[dict exists $signoff $end]} {
        set reported [dict get $signoff $end]
        lappend against_signoff [expr {$slack - $reported}]
      } else {
        lappend missing $end
      }
      lappend rows [list $end [lindex [dict get $ends $end] 1] $ours $slack $difference $reported]
    }
    if {[llength $missing]} {
      puts "FAIL eco_parasitics $mode $corner: [llength $missing] of the worst ends have no slack in a session\
        or in sign-off's table, first [lindex $missing 0]"
      set failed 1
      continue
    }

    # figures
    set sizes [lmap value $apart {expr {abs($value)}}]
    set largest [tcl::mathfunc::max {*}$sizes]
    set worst [lindex $rows [lsearch -real -exact $sizes $largest]]
    set over [llength [lmap size $sizes {if {$size <= $limit} continue; set size}]]
    set summary [format "%s %s: %d worst hold ends, our extraction less sign-off's parasitics %+.2f to %+.2f ps,\
      mean %+.2f, |difference| median %.2f, 95th percentile %.2f, %d over %.1f ps" $mode $corner $count \
      [tcl::mathfunc::min {*}$apart] [tcl::mathfunc::max {*}$apart] [mean $apart] [percentile $sizes 0.5] \
      [percentile $sizes 0.95] $over $limit]
    set session [format "%s %s: sign-off's parasitics in the router less sign-off's own report %+.2f to %+.2f ps, mean %+.2f" \
      $mode $corner [tcl::mathfunc::min {*}$against_signoff] [tcl::mathfunc::max {*}$against_signoff] [mean $against_signoff]]
    lassign $worst end start ours slack difference reported
    set verdict [format "%s %s: our extraction %.2f ps against sign-off's parasitics %.2f ps at %s (%.2f ps apart, limit %.1f)" \
      $mode $corner $ours $slack $end [expr {abs($difference)}] $limit]
    if {$largest > $limit} {
      puts "FAIL eco_parasitics $verdict"
      set failed 1
    } else {
      puts "PASS eco_parasitics $verdict"
    }
    puts "eco_parasitics $summary"
    puts "eco_parasitics $session"

    puts $report "$summary\n$session\n"
    puts $report [format "%4s %8s %8s %8s %8s  %s" rank ours spef apart signoff "end (start)"]
    set rank 0
    foreach row $rows {
      lassign $row end start ours slack difference reported
      puts $report [format "%4d %8.2f %8.2f %+8.2f %8.2f  %s (%s)" [incr rank] $ours $slack $difference $reported $end $start]
    }
    puts $report ""
  }
  close $report
  exit $failed
}

# Timing session as the ECO's
# The ECO's reading of the parasitics, the scenes and the constraints is repeated step by step, so
# that only the source of the wires differs between the two sessions.
source [file dirname [info script]]/../flow/common.tcl
source $flow_dir/lichen/setup.tcl
source $flow_dir/lichen/modes.tcl

load_stage $::env(STAGE) {slow fast}
set_wire_values
set_mode func

set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
proc read_parasitics {} {
  global platform_dir spef_dir
  if {$spef_dir ne ""} {
    foreach {scene spef} [list slow $::env(SLOW_SPEF) fast $::env(FAST_SPEF) shift_slow $::env(SLOW_SPEF) shift_fast $::env(FAST_SPEF)] {
      if {![file readable $spef_dir/$spef]} {
        puts "FAIL eco_parasitics: no parasitics $spef_dir/$spef"
        exit 1
      }
      read_spef -corner $scene $spef_dir/$spef
    }
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  }
}

set ::clock_tree_built 1
add_shift_scenes
read_parasitics
read_shift_sdc
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRA_SHIFT_SDC)]} {
  set_mode shift
  read_sdc $::env(EXTRA_SHIFT_SDC)
  set_mode func
}
read_parasitics

# Annotation
# A driver without wires would time as if its net were bare, which the comparison must not take for
# a difference of the extraction. Unused outputs (of half adders and the register files) have no
# wires in either source and are passed by.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  puts "FAIL eco_parasitics: cannot read the annotation report"
  exit 1
}
set block [ord::get_db_block]
set bare {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend bare $name
  }
}
puts "eco_parasitics: $listed drivers without parasitics, [llength $bare] of them with loads"
if {[llength $bare]} {
  puts "FAIL eco_parasitics: drivers with loads and no parasitics: [lrange $bare 0 9]"
  exit 1
}

# Hold ends
# One line a scene and end: scene, slack in ps, end pin, start point. Names are written without the
# escapes of the database, as sign-off writes them.
set ends [open $::env(ENDS) w]
foreach scene {slow fast shift_slow shift_fast} {
  set count 0
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    puts $ends [format "%s\t%.3f\t%s\t%s" $scene [get_property $path slack] $end $start]
    incr count
  }
  puts "eco_parasitics: $scene $count hold ends"
  if {$count == 0} {
    puts "FAIL eco_parasitics: no hold end in scene $scene"
    exit 1
  }
}
close $ends
