source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl
source $flow_dir/lichen/modes.tcl

load_stage $::env(ECO_FROM) {slow fast}
set_wire_values
set_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Parasitics: sign-off's, one file a corner, or the same extraction of the stage as it stands
# The place-and-route tool's own extraction reads about 9% more wire capacitance than sign-off's,
# which put hold ends up to 3.2 ps better than sign-off read them in run 20. The stage is written out
# as DEF and extracted by the same open tool and rules as sign-off's, whenever the wires have changed.
proc read_parasitics {{extract 1}} {
  global platform_dir results_dir flow_dir
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    foreach {corner spef} [list slow $::env(SLOW_SPEF) fast $::env(FAST_SPEF) shift_slow $::env(SLOW_SPEF) shift_fast $::env(FAST_SPEF)] {
      read_spef -corner $corner $::env(SPEF_DIR)/$spef
    }
    return
  }
  set spef $results_dir/eco_extraction.spef
  if {$extract} {
    write_def $results_dir/eco_extraction.def
    write_verilog $results_dir/eco_extraction.v
    exec env RESULTS=$results_dir DEF=$results_dir/eco_extraction.def SPEF=$spef \
      PARTITION_LEF=$::env(PARTITION_VIEWS)/chan.lef {*}$::env(EXTRACTOR) -exit $flow_dir/extract.tcl \
      > $results_dir/eco_extraction.log 2>@1
  }
  foreach corner {slow fast shift_slow shift_fast} {
    read_spef -corner $corner $spef
  }
}

# Nets over the slew limit on the extraction that was read last
# The repair's own timer gives a long net's slew at its driver alone: in a trial of release 1.3 it read
# 137 ps at the far loads of 230 um of the strip where sign-off's timer read 463 ps on the same
# parasitics. Sign-off's timer reads the slew here, at SS, against a tenth less than the limit.
proc slew_nets {} {
  global results_dir flow_dir design eco_slew_limit
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    return {}
  }
  set text [exec env RESULTS=$results_dir DESIGN=$design NETLIST=$results_dir/eco_extraction.v SDC=$::env(SDC) \
    SPEF=$results_dir/eco_extraction.spef SLEW_LIMIT=$eco_slew_limit PARTITION_VIEWS=$::env(PARTITION_VIEWS) \
    {*}$::env(SLEW_TIMER) -exit $flow_dir/slew_check.tcl 2>@1]
  if {![regexp {pins over: [0-9]+} $text]} {
    puts "error: the slew check gave no count"
    exit 1
  }
  set block [ord::get_db_block]
  set nets [dict create]
  foreach {line pin slew} [regexp -all -inline -line {^over (\S+) ([0-9.]+)$} $text] {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict set nets [$net getName] [$load getInst]/[[$load getMTerm] getName] $load
        }
      }
    } else {
      dict set nets [$net getName] $pin $iterm
    }
  }
  return $nets
}

# Each such net gets a buffer amid the loads that are over, which takes them off the long wire.
proc repair_slew {nets} {
  global eco_slew_buffer
  set count 0
  dict for {name loads} $nets {
    set xs {}
    set ys {}
    set pins {}
    dict for {pin iterm} $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    insert_buffer -load_pins $pins -buffer_cell $eco_slew_buffer -location [list $x $y] \
      -buffer_name slew_buffer -net_name slew_buffer_net
    incr count
  }
  puts "eco: $count slew buffers"
}

# Constraints on these wires
# The port budgets count from the register nearest the mean arrival on the wires that are loaded
# when the SDC is read. The parasitics are read again after it, since the SDC's loads are timed
# wrongly until then.
set ::clock_tree_built 1
add_shift_scenes
read_parasitics
read_shift_sdc
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics 0
report_timing_stage $::env(ECO_TO)_start {slow fast}

# Pins and places of every signal net, to find what the repair touched
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Hold repair
# Hold is repaired on placement estimates at the tree stage, and some hundreds of ends miss once the
# wires are extracted. The resizer, run on extracted wires, padded some 3,800 buffers onto 99 such
# ends, so each end that misses gets buffers of its own in front of its pin instead, one a round,
# while its setup allows. In mode shift only this level's registers are padded, as at the tree stage.
# Three rounds left an input of mode shift 4.7 ps short at FF in a trial of release 1.2, where the
# budget's register clock pin is an early branch and the capturing register sits on a late tap.
# Paths from the input ports and to the output ports keep a wider margin: their budgets count from
# the mean clock arrival at each corner in sign-off, and from one register clock pin near it in the
# hand-off constraints, and this session's own extraction read them up to 4 ps better than sign-off
# did in run 19 (shift hold at FF, +5 ps here against +1.4 ps there, and -1.1 ps with the hand-off
# constraints). Mode shift keeps a wider margin too: in a trial of release 1.2 sign-off read a path
# between two registers of the register block at -1.0 ps at FF in mode shift, which this session
# had left at 5 ps or more.
proc hold_ends {margin shift_margin port_margin} {
  set block [ord::get_db_block]
  set ends [dict create]
  foreach scene {slow fast shift_slow shift_fast} {
    set paths [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
      -slack_max [expr {[string match shift_* $scene] ? $shift_margin : $margin}]]
    lappend paths {*}[find_timing_paths -path_delay min -scene $scene -from [all_inputs -no_clocks] \
      -group_path_count 100000 -slack_max $port_margin]
    lappend paths {*}[find_timing_paths -path_delay min -scene $scene -to [all_outputs] \
      -group_path_count 100000 -slack_max $port_margin]
    foreach end $paths {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {[string match shift_* $scene]} {
        set iterm [$block findITerm [string map {\\ {}} $name]]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
      }
      dict set ends $name $pin
    }
  }
  return $ends
}
set hold_buffer [[ord::get_db] findMaster $eco_hold_buffer]
set added 0
set index 0
set skipped {}

# Passes
# After each pass the routed wires are extracted again and the ends are checked with the same
# margins. In run 20 the slew repair after the hold rounds took 11 ps off one register-block path,
# which the pass, still timing the wires from before its edits, had left at 14 ps.
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  if {$pass > 1} {
    if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
      break
    }
    read_parasitics
    set ends [dict filter [hold_ends $eco_hold_margin $eco_shift_hold_margin $eco_port_hold_margin] script {name pin} {expr {$name ni $skipped}}]
    set over [slew_nets]
    puts "eco: pass $pass, [dict size $ends] ends under their margins and [dict size $over] nets over the slew limit on the routed wires"
    if {![dict size $ends] && ![dict size $over]} {
      break
    }
  } else {
    set over [slew_nets]
  }
  set before [net_shapes $block]
  remove_fillers
  global_route -start_incremental
  if {$pass == 1} {
    rebalance_partition_windows $test_delay_step

    # Port buffers
    # Repair at global route takes out buffers that it finds idle, some of them at switch-side ports,
    # and every switching port needs a buffer or an inverter.
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$bterm getSigType] ne "SIGNAL"
          || [$bterm getName] in [concat $clock_ports test_clk test_mode]} {
        continue
      }
      # A port is bare when any cell other than a buffer meets it, even beside a buffer.
      set bare 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
          set bare 1
        }
      }
      if {$bare} {
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
        insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell $port_buffer \
          -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
        puts "eco: buffer at port [$bterm getName]"
      }
    }
  }
  repair_slew $over
  for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set ends [dict filter [hold_ends $eco_hold_margin $eco_shift_hold_margin $eco_port_hold_margin] script {name pin} {expr {$name ni $skipped}}]
    if {![dict size $ends]} {
      break
    }
    dict for {name pin} $ends {
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      if {$setup ne "" && $setup < $eco_setup_reserve} {
        lappend skipped $name
        puts "eco: $name keeps its hold miss, setup slack $setup"
        continue
      }
      set plain [string map {\\ {}} $name]
      set iterm [$block findITerm $plain]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
      } else {
        set bterm [$block findBTerm $plain]
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$hold_buffer getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$hold_buffer getHeight])}]
      }
      while {[$block findInst eco_hold_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $hold_buffer eco_hold_$index]
      set padded [odb::dbNet_create $block eco_hold_${index}_net]
      if {$iterm ne "NULL"} {
        $iterm disconnect
        $iterm connect $padded
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $padded
      } else {
        # An output port keeps its net, and so its name in the written netlist: the cells move to the
        # new net ahead of the buffer. With the port moved instead, the netlist renamed the net (an
        # assign to the port), and a timer reading it with the extraction lost those nets' wires.
        foreach other [$net getITerms] {
          $other disconnect
          $other connect $padded
        }
        [$buffer findITerm A] connect $padded
        [$buffer findITerm Y] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "eco: $added hold buffers, [llength $skipped] ends left for setup"

  # Slew on the routed wires
  # Repair at global route keeps 10% of slew in hand, and the routed wires still took it past: in
  # run 18 a buffer of the scan enable's tree that repair had added drove 35 SE pins with 0.339 ns at
  # SS against 0.32. Here the slew is repaired on the extracted wires, with the same margin.
  repair_design -case_ports -slew_margin 10
  detailed_placement
  check_placement -verbose

  # New routes for the touched nets
  set touched 0
  dict for {name pins} [net_shapes $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets touched"
  global_route -end_incremental

  # Fill and detailed route
  filler_placement $filler_cells
  global_connect
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $results_dir/$::env(ECO_TO)_drc.rpt
}

save_stage $::env(ECO_TO)
write_verilog $results_dir/$::env(ECO_TO).v
read_parasitics
puts "eco: [dict size [slew_nets]] nets over the slew limit after the last pass"
report_timing_stage $::env(ECO_TO) {slow fast}
