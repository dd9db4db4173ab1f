# Partition abstract
# The abstract closes every layer in use over the whole partition. In a band along the north and
# south edges it leaves each pin open on its layer, with the spacing of wide metal on each side, so
# that the top's wires come straight onto the pins: the core-side pins from the strip above and the
# PHY pins from their buffers below. The partition's own wires of other nets that pass through an
# opening stay in it as obstructions, because its router was free to use the band.
proc write_partition_abstract {file} {
  global pin_band pin_band_spacing edge_pin_layer
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band [expr {round($pin_band * $dbu)}]
  set space [expr {round($pin_band_spacing * $dbu)}]
  set layer [[ord::get_db_tech] findLayer $edge_pin_layer]
  set bands [dict create \
    north [list [expr {[$die yMax] - $band}] [$die yMax]] \
    south [list [$die yMin] [expr {[$die yMin] + $band}]]]

  # Openings around the edge pins
  set openings [dict create north {} south {}]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box yMax] == [$die yMax]} {
          set side north
        } elseif {[$box yMin] == [$die yMin]} {
          set side south
        } else {
          continue
        }
        dict lappend openings $side [list [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}] [[$bterm getNet] getId]]
      }
    }
  }

  # Other nets' shapes inside the openings
  set blockers {}
  dict for {side pins} $openings {
    lassign [dict get $bands $side] band_bottom band_top
    foreach shape [edge_layer_shapes $block $layer $band_bottom $band_top] {
      lassign $shape net left bottom right top
      foreach opening $pins {
        lassign $opening from to pin_net
        if {$net == $pin_net || $right <= $from || $left >= $to} {
          continue
        }
        lappend blockers [list [expr {max($left, $from)}] [expr {max($bottom, $band_bottom)}] \
          [expr {min($right, $to)}] [expr {min($top, $band_top)}]]
      }
    }
  }

  # Pin layer's obstruction rewritten outside the bands, between the openings and over the blockers
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS" $text]
  set obstructions [string range $text $start end]
  if {![regexp "LAYER $edge_pin_layer ;\\s+RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) ;" $obstructions whole left bottom right top]} {
    puts "error: the abstract has no obstruction on $edge_pin_layer"
    exit 1
  }
  set micron [expr {1.0 / $dbu}]
  set limits [dict create north $top south $bottom]
  set shapes [format "LAYER $edge_pin_layer ;\n     RECT  %s %.3f %s %.3f ;" $left \
    [expr {[lindex [dict get $bands south] 1] * $micron}] $right [expr {[lindex [dict get $bands north] 0] * $micron}]]
  dict for {side pins} $openings {
    lassign [dict get $bands $side] band_bottom band_top
    set outer [dict get $limits $side]
    set inner [expr {($side eq "north" ? $band_bottom : $band_top) * $micron}]
    set x [$die xMin]
    foreach opening [lsort -integer -index 0 [concat $pins [list [list [$die xMax] [$die xMax]]]]] {
      lassign $opening from to
      if {$from > $x} {
        append shapes [format "\n     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x * $micron}] [expr {min($inner, $outer)}] \
          [expr {$from * $micron}] [expr {max($inner, $outer)}]]
      }
      set x [expr {max($x, $to)}]
    }
  }
  set blockers [lsort -unique $blockers]
  foreach blocker $blockers {
    lassign $blocker from blocker_bottom to blocker_top
    append shapes [format "\n     RECT  %.3f %.3f %.3f %.3f ;" [expr {$from * $micron}] [expr {$blocker_bottom * $micron}] \
      [expr {$to * $micron}] [expr {$blocker_top * $micron}]]
  }
  set obstructions [string map [list $whole $shapes] $obstructions]
  set channel [open $file w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel
  puts "abstract: [llength [dict get $openings north]] north and [llength [dict get $openings south]] south pins open,\
    [llength $blockers] shapes of other nets kept in the openings"
}

# Shapes of every net on one layer between two heights, as {net_id left bottom right top}
# Vias count with their own box on the layer.
proc edge_layer_shapes {block layer bottom top} {
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        foreach box [shape_boxes $shape $layer] {
          lassign $box x0 y0 x1 y1
          if {$y0 < $top && $y1 > $bottom} {
            lappend shapes [list [$net getId] $x0 $y0 $x1 $y1]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set boxes {}
          lassign [$sbox getViaXY] x y
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } else {
          set boxes {}
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$y0 < $top && $y1 > $bottom} {
            lappend shapes [list [$net getId] $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $iterator
  return $shapes
}

proc shape_boxes {shape layer} {
  if {![$shape isVia]} {
    if {[$shape getTechLayer] ne $layer} {
      return {}
    }
    return [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set boxes {}
  lassign [$shape getViaXY] x y
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
