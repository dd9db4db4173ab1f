# Top pin order

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc spread_pins {names edge from to} {
  global edge_pin_layer side_pin_layer width height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north {place_edge_pin $name $edge_pin_layer [snap_track $position 0.048 0.012] $height}
      west  {place_edge_pin $name $side_pin_layer 0 [snap_track $position 0.048 0.012]}
    }
    set position [expr {$position + $step}]
  }
}

# South edge: each PHY port straight below the partition pin that it feeds
foreach entry $partitions {
  set inst [lindex $entry 1]
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getBBox] yMin] != $bottom} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
      place_edge_pin [$bterm getName] $edge_pin_layer $x 0
    }
  }
}

# North edge: core clock at the centre, switch-core ports over their stores
# Control bits sit nearest the centre and data words go outward, word k over bank k.
spread_pins {core_rst_n core_clk} north [expr {$centre - 1.0}] [expr {$centre + 1.0}]
set transmit_pins {}
foreach pattern {sw_tx_ready sw_tx_valid sw_tx_start sw_tx_end sw_tx_bytes* sw_tx_class* sw_tx_data*} {
  set transmit_pins [concat $transmit_pins [bus_bits $pattern]]
}
spread_pins [lreverse $transmit_pins] north $retransmit_west [expr {$centre - 1.0}]
set receive_pins {}
foreach pattern {sw_rx_ready sw_rx_valid sw_rx_start sw_rx_end sw_rx_bytes* sw_rx_class* sw_rx_data*} {
  set receive_pins [concat $receive_pins [bus_bits $pattern]]
}
spread_pins $receive_pins north [expr {$centre + 1.0}] $reorder_east

# West edge: register port beside the strip, test and scan below it
set register_pins {}
foreach pattern {cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack cfg_addr* cfg_wdata* cfg_rdata*} {
  set register_pins [concat $register_pins [bus_bits $pattern]]
}
spread_pins $register_pins west $strip_bottom [expr {$height - $pin_margin}]
set test_pins [concat {test_clk test_mode scan_en} [bus_bits scan_in*] [bus_bits scan_out*]]
spread_pins $test_pins west $pin_margin [expr {$strip_bottom - $pin_margin}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "error: port [$bterm getName] has no place in the pin order"
    exit 1
  }
}
