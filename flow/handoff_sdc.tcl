# Stand-alone hand-off constraints of a routed level, in OpenSTA
# Environment: STEP (resolve or check), LEVEL, NETLIST, SDC (the file to read), WRITTEN (write_sdc of
# the session), optional PARTITION_LIB and PARTITION_FAST_LIB (the partition's views at SS and FF, at
# the top), SPEF and FAST_SPEF (resolve), OUT
# (resolve: the stand-alone SDC), REFERENCE (check: WRITTEN of the resolve step), LOG (check).

set step $::env(STEP)
set level $::env(LEVEL)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries: the resolve step reads SS and FF, each with its parasitics, so that the register chosen
# for the port budgets lies near the mean clock arrival at both corners, as sign-off counts the
# budgets from the mean at each. The check step reads SS alone.
proc read_corner_libraries {tag partition_lib {corner ""}} {
  global lib_dir
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty {*}$option $lib_dir/fakeregfile_128x64.lib
  if {$partition_lib ne ""} {
    read_liberty {*}$option $partition_lib
  }
}
set partition_libs [list [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}] \
  [expr {[info exists ::env(PARTITION_FAST_LIB)] ? $::env(PARTITION_FAST_LIB) : ""}]]
if {$step eq "resolve"} {
  define_corners ss ff
  read_corner_libraries SS [lindex $partition_libs 0] ss
  read_corner_libraries FF [lindex $partition_libs 1] ff
} else {
  read_corner_libraries SS [lindex $partition_libs 0]
}
read_verilog $::env(NETLIST)
link_design $level

# Arrival of a clock at a pin, midway between early and late, in ps
proc clock_arrival {pin clock {corner ""}} {
  set option [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$option -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    return ""
  }
  return [format %.1f [expr {($early + $late) / 2}]]
}

# An option list from the helper, with its objects written as SDC object queries
proc literal {options} {
  set words {}
  foreach word $options {
    if {[sta::is_object $word]} {
      set type [sta::object_type $word]
      if {$type ne "Pin"} {
        error "handoff: the helper gave a $type, which is not written out"
      }
      lappend words "\[get_pins {[get_full_name $word]}\]"
    } else {
      lappend words $word
    }
  }
  return [join $words " "]
}

if {$step eq "resolve"} {
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(FAST_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }

  # Every budget set from the helper is replaced by its options, the pin named, and the helper's
  # source line is dropped. Any other source line, or a helper call left in the text, stops the step.
  set file [open $::env(SDC)]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set resolved {}
  set notes {}
  set body {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> path]} {
      if {[file tail $path] eq "sdc.tcl" && [string match */signoff/* $path]} {
        continue
      }
      error "handoff: $::env(SDC) sources $path"
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      set options [set ::$variable]
      dict set resolved $variable [literal $options]
      set pin [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]
      lappend notes [format "#   %-9s mean %6.1f ps SS, %6.1f ps FF; %s at %s ps SS, %s ps FF" $clock \
        [mean_clock_arrival $clock ss] [mean_clock_arrival $clock ff] [get_full_name $pin] \
        [clock_arrival $pin $clock ss] [clock_arrival $pin $clock ff]]
      continue
    }
    foreach variable [dict keys $resolved] {
      set line [string map [list "\{*\}\$$variable" [dict get $resolved $variable]] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "handoff: a helper call is left in: $line"
    }
    if {$line eq "" && [lindex $body end] eq ""} {
      continue
    }
    lappend body $line
  }

  set out [open $::env(OUT) w]
  puts $out [lindex $body 0]
  puts $out "# Stand-alone copy of [file tail $::env(SDC)] for the routed netlist $level.v, written by make handoff."
  puts $out "# Port budgets that count from the mean clock arrival at the registers are given against the"
  puts $out "# register clock pin nearest that mean at both SS and FF (sign-off's parasitics of each):"
  foreach note $notes {
    puts $out $note
  }
  puts $out [join [lrange $body 1 end] \n]
  puts $out ""
  puts $out "# routed clock trees"
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
  # With both corners loaded, a constraint on a library cell is written once for each corner's
  # library of that name (the register files' derates, twice over, in release 1.2's run), and the
  # session of the check step has one corner. write_sdc gives each constraint once per object, so
  # a command equal to an earlier one comes from the second library and is dropped; comments and
  # blank lines stay.
  write_sdc -no_timestamp $::env(WRITTEN)
  set file [open $::env(WRITTEN)]
  set commands {}
  set command ""
  foreach line [split [read $file] \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
      append command \n
      continue
    }
    lappend commands $command
    set command ""
  }
  close $file
  set kept {}
  set seen [dict create]
  foreach command $commands {
    if {[regexp {^\s*(#|$)} $command] || ![dict exists $seen $command]} {
      lappend kept $command
      dict set seen $command 1
    }
  }
  set file [open $::env(WRITTEN) w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "handoff: wrote $::env(OUT)"
  exit 0
}

# check: a session that has never seen the helper reads the file with no warning, and keeps the
# same constraints as the session that read the committed file
set file [open $::env(SDC)]
set text [read $file]
close $file
set faults {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\M} $line]} {
    lappend faults "sources a file: $line"
  }
}
if {[info commands at_mean_arrival] ne ""} {
  lappend faults "the helper is loaded in this session"
}
log_begin $::env(LOG)
if {[catch {read_sdc $::env(SDC)} message]} {
  lappend faults "read_sdc: $message"
}
log_end
set file [open $::env(LOG)]
foreach line [split [read $file] \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults $line
  }
}
close $file
write_sdc -no_timestamp $::env(WRITTEN)
if {[info exists ::env(REFERENCE)]} {
  set file [open $::env(REFERENCE)]
  set reference [read $file]
  close $file
  set file [open $::env(WRITTEN)]
  set written [read $file]
  close $file
  if {$written ne $reference} {
    lappend faults "its constraints differ from those of the committed file (compare $::env(REFERENCE) and $::env(WRITTEN))"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "handoff: FAIL [file tail $::env(SDC)]: $fault"
  }
  exit 1
}
puts "handoff: ok [file tail $::env(SDC)]: reads alone, with no warning, as the committed file"
exit 0
