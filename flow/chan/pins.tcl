# Partition pin order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set centre [expr {$width / 2}]

# Ports of a bus, lowest bit first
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

# Spread names evenly over a span of an edge, on the edge layer's tracks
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
      south {place_edge_pin $name $edge_pin_layer [snap_track $position 0.048 0.012] 0}
      north {place_edge_pin $name $edge_pin_layer [snap_track $position 0.048 0.012] $height}
      west  {place_edge_pin $name $side_pin_layer 0 [snap_track $position 0.048 0.012]}
    }
    set position [expr {$position + $step}]
  }
}

# South edge: four lanes west to east, clocks and resets at the centre
set lane_span [expr {($width - $clock_gap) / 4 - $pin_margin}]
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  foreach bit [lrange [bus_bits phy_rx_data*] [expr {32 * $lane}] [expr {32 * $lane + 31}]] {
    lappend bits $bit
  }
  lappend bits [lindex [bus_bits phy_rx_valid*] $lane]
  foreach bit [lrange [bus_bits phy_tx_data*] [expr {32 * $lane}] [expr {32 * $lane + 31}]] {
    lappend bits $bit
  }
  set from [expr {$pin_margin + $lane * $lane_span + ($lane >= 2 ? $clock_gap : 0)}]
  spread_pins $bits south $from [expr {$from + $lane_span}]
}
spread_pins {rx_rst_n rx_clk tx_clk tx_rst_n} south [expr {$centre - $clock_gap / 2}] [expr {$centre + $clock_gap / 2}]

# North edge west half: test and scan, then transmit cells in
set test_pins [concat {test_clk test_mode scan_en} [bus_bits scan_in*] [bus_bits scan_out*]]
set transmit_pins {}
foreach pattern {txc_valid txc_pair* txc_seq* txc_bytes_m1* txc_last txc_class* txc_data* txc_free} {
  set transmit_pins [concat $transmit_pins [bus_bits $pattern]]
}
set split [expr {$pin_margin + ($centre - $pin_margin - 1.0) * 0.15}]
spread_pins $test_pins north $pin_margin $split
spread_pins $transmit_pins north $split [expr {$centre - 1.0}]

# North edge centre: core clock and reset
spread_pins {core_rst_n core_clk} north [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# North edge east half: received cells, peer state, delivery state and status
set receive_pins {}
foreach pattern {rxc_phase* rxc_valid rxc_pair* rxc_end rxc_seq* rxc_bytes_m1* rxc_last rxc_class* rxc_data*
                 peer_valid peer_ack* peer_credit_class* peer_credit[[]* deliver_next* delivered_count* chan_id*
                 lane_locked* rx_aligned rx_crc_error rx_seq_drop rx_cell_accepted} {
  set receive_pins [concat $receive_pins [bus_bits $pattern]]
}
spread_pins $receive_pins north [expr {$centre + 1.0}] [expr {$width - $pin_margin}]

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "error: port [$bterm getName] has no place in the pin order"
    exit 1
  }
}
