# Top abstract
# The abstract of the layout tool closes every layer in use over the whole block and gives the supply
# pins as the short pieces of each layer that reach the block's edges. Two layers are rewritten for
# the chip:
# - The fabric layer is open over its bus stripes, which the chip routes its buses through. Nothing
#   of the block may stand there: any shape of the fabric layer inside a stripe stops the abstract.
# - The supply pins are the block's M9 straps, each one whole, where the chip's bumps land. M9
#   holds nothing else, so it carries no obstruction.
proc write_top_abstract {file} {
  global fabric_layer
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set micron [expr {1.0 / $dbu}]
  set die [$block getDieArea]
  set fabric [[ord::get_db_tech] findLayer $fabric_layer]
  set top_layer [[ord::get_db_tech] findLayer M9]

  # Bus stripes: the fabric layer's obstructions from the floorplan
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $fabric} {
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  if {[llength $stripes] == 0} {
    puts "error: no bus stripe obstructions on $fabric_layer"
    exit 1
  }

  # Nothing of the block's own in a stripe: routed wires, supply shapes and vias' landings
  set intruders 0
  # x spans of a via's shapes on a layer, the via placed at x y
  proc via_spans {via x y layer} {
    set spans {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
      }
    }
    return $spans
  }
  proc in_stripe {left right} {
    upvar stripes stripes
    foreach stripe $stripes {
      if {$right > [lindex $stripe 0] && $left < [lindex $stripe 1]} {
        return 1
      }
    }
    return 0
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          lassign [$sbox getViaXY] x y
          set boxes [via_spans $via $x $y $fabric]
        } elseif {[$sbox getTechLayer] eq $fabric} {
          set boxes [list [list [$sbox xMin] [$sbox xMax]]]
        } else {
          set boxes {}
        }
        foreach box $boxes {
          if {[in_stripe {*}$box]} {
            incr intruders
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lassign [$shape getViaXY] x y
          foreach span [via_spans $via $x $y $fabric] {
            if {[in_stripe {*}$span]} {
              incr intruders
            }
          }
        } elseif {[$shape getTechLayer] eq $fabric && [in_stripe [$shape xMin] [$shape xMax]]} {
          incr intruders
        }
      }
    }
  }
  if {$intruders > 0} {
    puts "error: $intruders shapes of the block on $fabric_layer inside a bus stripe"
    exit 1
  }

  # M9 straps of each supply net
  set straps [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $top_layer} {
          dict lappend straps $name [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$sbox xMin] * $micron}] \
            [expr {[$sbox yMin] * $micron}] [expr {[$sbox xMax] * $micron}] [expr {[$sbox yMax] * $micron}]]
        }
      }
    }
    if {![dict exists $straps $name]} {
      puts "error: no M9 strap on $name"
      exit 1
    }
  }

  set channel [open $file]
  set text [read $channel]
  close $channel

  # Supply pins
  foreach name {VDD VSS} {
    set start [string first "\n  PIN $name\n" $text]
    set end [string first "\n  END $name\n" $text $start]
    set port [string first "\n    PORT\n" $text $start]
    if {$start < 0 || $end < 0 || $port < 0 || $port > $end} {
      puts "error: the abstract has no pin $name"
      exit 1
    }
    set body "\n    PORT\n      LAYER M9 ;\n[join [dict get $straps $name] \n]\n    END"
    set text [string replace $text $port [expr {$end - 1}] $body]
  }

  # Obstructions: the fabric layer between the stripes, none on M9
  set obstructions [string first "\n  OBS\n" $text]
  foreach layer [list $fabric_layer M9] {
    set pattern "\n    LAYER $layer ;\n     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {![regexp -start $obstructions -indices $pattern $text whole]} {
      puts "error: the abstract has no obstruction on $layer"
      exit 1
    }
    regexp -start $obstructions $pattern $text all left bottom right top
    set rects {}
    if {$layer eq $fabric_layer} {
      set x [expr {round($left * $dbu)}]
      foreach stripe [concat $stripes [list [list [expr {round($right * $dbu)}] [expr {round($right * $dbu)}]]]] {
        lassign $stripe from to
        if {$from > $x} {
          lappend rects [format "     RECT  %.3f %s %.3f %s ;" [expr {$x * $micron}] $bottom [expr {$from * $micron}] $top]
        }
        set x [expr {max($x, $to)}]
      }
      set replacement "\n    LAYER $layer ;\n[join $rects \n]"
    } else {
      set replacement ""
    }
    set text [string replace $text [lindex $whole 0] [lindex $whole 1] $replacement]
  }

  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: $fabric_layer open over [llength $stripes] bus stripes, supply pins on\
    [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps of M9"
}
