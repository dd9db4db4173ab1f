# Flat timing session: both levels linked, one corner, one mode
# Environment: CORNER (ss or ff), MODE, SDC (the mode's top constraints), TOP_NETLIST,
# PARTITION_NETLIST, TOP_SPEF and PARTITION_SPEF (the corner's), optional EXTRA_SDC (more constraints,
# read last).

set corner $::env(CORNER)
set mode $::env(MODE)
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "chan"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries of the corner
set corner_tag [dict get {ss SS ff FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_2*.lib*]] 0]
  }
}
# The register file has a typical view only, derated in the constraints.
read_liberty $lib_dir/fakeregfile_128x64.lib

# physical views, where the timer keeps a database
if {[info commands read_lef] ne ""} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
}

# netlists and parasitics
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
# A timer with a database keeps the partitions as instances only when linked with -hier.
if {[info commands read_lef] ne ""} {
  link_design -hier lichen
} else {
  link_design lichen
}
set partitions [get_cells -filter "ref_name == $partition_master" *]
if {[llength $partitions] == 0} {
  puts "error: no instance of $partition_master in the top netlist"
  exit 1
}

# The reader only warns about a SPEF net that the netlist lacks, so its messages are kept and counted.
set spef_messages ""
proc read_parasitics {args} {
  global spef_messages corner
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} error]
  append spef_messages [sta::redirect_string_end]
  if {$failed} {
    puts $spef_messages
    puts "FAIL parasitics $corner  $error"
    exit 1
  }
}
read_parasitics $::env(TOP_SPEF)
foreach partition $partitions {
  # Brackets in a generated instance name must be escaped in a path.
  read_parasitics -path [string map {[ \\[ ] \\]} [get_full_name $partition]] $::env(PARTITION_SPEF)
}
puts -nonewline $spef_messages
set spef_warnings [regexp -all -line {^Warning} $spef_messages]

# parasitics on every loaded net
# A driver without a load (an unused cell output or input port) has no wire and no net in the
# extraction, and is left out. Every other driver must reach all its loads through parasitics, or
# the session stops here, because the timer would time that net without a wire.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {unannotated {} partly_annotated {}}
set counted {}
set listed {unannotated 0 partly_annotated 0}
set unloaded 0
set unread {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partly_annotated"}]
    dict set counted $section $count
    continue
  }
  if {$line eq "" || ($section eq "partly_annotated" && [regexp {^  \S+$} $line])} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    lappend unread $line
    continue
  }
  if {[llength [set pin [get_pins -quiet $name]]] == 1} {
    # An output that the netlist leaves unconnected has no net, which the timer gives as NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net ""
    }
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    lappend unread $line
    continue
  }
  dict incr listed $section
  if {$section eq "unannotated" && ($net eq "" || ![llength [sta::net_load_pins $net]])} {
    incr unloaded
  } else {
    dict lappend missing $section [expr {$net eq "" ? $name : [get_full_name $net]}]
  }
}
foreach section {unannotated partly_annotated} {
  if {![dict exists $counted $section] || [dict get $counted $section] != [dict get $listed $section]} {
    lappend unread "$section drivers: [expr {[dict exists $counted $section] ? [dict get $counted $section] : "none"}] counted, [dict get $listed $section] listed"
  }
}
set nets [concat [lsort [dict get $missing unannotated]] [lsort [dict get $missing partly_annotated]]]
if {[llength $nets] || $spef_warnings || [llength $unread]} {
  set line [format "FAIL parasitics %s  %d nets without parasitics, %d partly annotated, %d reader warnings" $corner \
    [llength [dict get $missing unannotated]] [llength [dict get $missing partly_annotated]] $spef_warnings]
  if {[llength $nets]} {
    append line " ([join [lrange $nets 0 4] {, }][expr {[llength $nets] > 5 ? ", ..." : ""}])"
  }
  puts $line
  foreach line $unread {
    puts "FAIL parasitics $corner  not understood: $line"
  }
  exit 1
}
puts "PASS parasitics $corner  every loaded net annotated, $unloaded drivers without a load left out"

# constraints, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {[info exists ::env(EXTRA_SDC)]} {
  foreach file $::env(EXTRA_SDC) {
    read_sdc $file
  }
}

# Clock arrival at a pin, midway between early and late, in ps; empty where the clock does not reach it
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Timed paths from some ports, as {slack capture-clock-pin} of each endpoint's worst, slack in ps
proc capture_ends {ports side} {
  set found {}
  foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [list [get_property $end slack] [get_property $end endpoint_clock_pin]]
  }
  return $found
}

# PHY receive ports of one lane: its 32 data bits and its valid bit
proc lane_ports {index lane} {
  set ports {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend ports [get_ports "phy_rx_data_${index}\[$bit\]"]
  }
  lappend ports [get_ports "phy_rx_valid_${index}\[$lane\]"]
  return $ports
}

# Arrival where a clock enters a partition, at the first cells on its pin's net
proc entry_arrival {partition pin clock} {
  set times {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $partition/$pin] -filter "direction == input"] {
    set time [clock_arrival $load $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}
