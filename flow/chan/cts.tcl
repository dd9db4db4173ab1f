source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl
source $flow_dir/chan/capture.tcl
source $flow_dir/chan/modes.tcl

load_stage 3_place {slow fast}
set_wire_values
set_mode func
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock selects at their pins
# Each functional clock enters through the select at the root of its domain. Standing at the pin,
# the select needs no buffers ahead of it, which saves about 50 ps of every tree.
set selects [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, round($row_height * $dbu)), [[$block getCoreArea] yMax] - round(2 * $row_height * $dbu))}]
  dict set pin_places $port [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setLocation $x $y
      [$iterm getInst] setPlacementStatus PLACED
      dict set selects $port [$iterm getInst]
    }
  }
}

detailed_placement

# Clock trees
# The builder's rx_clk tree swings between five and seven levels with small changes in placement,
# which moves the capture registers by 30 ps. It is tried at a few cluster sizes, and the size that
# clocks the capture registers earliest is built.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew]
set best_size 0
set best_latest 1e9
foreach size $clock_cluster_sizes {
  begin_trial
  clock_tree_synthesis {*}$tree_options -sink_clustering_size $size
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latest 0
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach inst [capture_registers $lane] {
      set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
      set latest [expr {max($latest, [rise_arrival $pin rx_clk slow])}]
    }
  }
  end_trial -undo
  puts [format "clusters of %d: capture registers at %.1f ps at most" $size $latest]
  if {$latest < $best_latest} {
    set best_size $size
    set best_latest $latest
  }
}
clock_tree_synthesis {*}$tree_options -sink_clustering_size $best_size
set_propagated_clock [all_clocks]

# Clock ports straight into their selects
# The builder buffers the short wire from each clock pin to its select, and to the copies that it
# makes of the select, as well, which costs 30 to 45 ps of insertion for nothing. Those buffers are
# taken out again.
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  set others [lsearch -all -inline -not [lmap iterm $sinks {[$iterm getInst] getName}] *clock_mux*]
  if {[llength $others]} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "$port: [llength $buffers] buffers taken out ahead of the clock select"
}

# Clock port buffers
# Each clock port drives its select through a buffer of its own, placed with the select at the pin.
foreach port $clock_ports {
  insert_buffer -net $port -buffer_cell $clock_port_buffer -buffer_name ${port}_port_buffer \
    -net_name ${port}_port -location [dict get $pin_places $port]
}
detailed_placement

# Scan chains by clock leaf
# In release 1.2, 71% of the partition's 5,453 hold buffers padded scan links between flops on
# different leaves of the tree.
source $flow_dir/scan_order.tcl

# Port budgets against the built tree
# The SDC counts port delays from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Timing repair at both corners
# The test ports and test_clk are constant in functional mode, and repair leaves such nets alone
# unless told.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement

# Shift mode
add_shift_mode
estimate_parasitics -placement

# Test clock delays ahead of the selects
# In mode shift test_clk reaches every domain through its select, so the rx_clk and tx_clk trees,
# which are shorter than the core_clk tree, would clock their registers early. Buffers ahead of the
# earlier selects' test inputs bring the three domains to one mean arrival, as the shift port budgets
# and the capture paths between the domains want.
set shift_means [dict create]
foreach port $clock_ports {
  set select [dict get $selects $port]
  set name [string map {[ \\[ ] \\]} [$select getName]]
  set tree [expr {[mean_clock_arrival $port slow] - [rise_arrival [get_pins $name/B2] $port slow]}]
  dict set shift_means $port [expr {[rise_arrival [get_pins $name/A2] test_clk shift_slow] + $tree}]
}
set latest [tcl::mathfunc::max {*}[dict values $shift_means]]
foreach port $clock_ports {
  set select [dict get $selects $port]
  set name [string map {[ \\[ ] \\]} [$select getName]]
  set target [expr {[rise_arrival [get_pins $name/A2] test_clk shift_slow] + $latest - [dict get $shift_means $port]}]
  set count 0
  while {$target - [rise_arrival [get_pins $name/A2] test_clk shift_slow] > $test_delay_step / 2.0 && $count < 16} {
    set buffer [insert_buffer -load_pins [get_pins $name/A2] -buffer_cell $test_delay_buffer \
      -buffer_name ${port}_test_delay_$count -net_name ${port}_test_delay_$count -location [dict get $pin_places $port]]
    set_dont_touch $buffer
    incr count
    estimate_parasitics -placement
  }
  puts [format "test_clk to the %s select: %d delay buffers, %.1f ps at its test input against %.1f ps aimed" \
    $port $count [rise_arrival [get_pins $name/A2] test_clk shift_slow] $target]
}
detailed_placement

# Shift mode hold
estimate_parasitics -placement
repair_shift_hold $hold_margin
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
estimate_parasitics -placement
report_timing_stage 4_cts {slow fast}
