# Partition abstract
# The abstract closes every layer in use over the whole partition. In a band along the north edge
# it leaves each pin open on its layer, with the spacing of wide metal on each side, so that the
# top's wires come straight down onto the pins.
proc write_partition_abstract {file} {
  global pin_band pin_band_spacing edge_pin_layer
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band_bottom [expr {[$die yMax] - round($pin_band * $dbu)}]
  set space [expr {round($pin_band_spacing * $dbu)}]

  # Openings around the north pins
  set openings {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $edge_pin_layer && [$box yMax] == [$die yMax]} {
          lappend openings [list [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}]]
        }
      }
    }
  }
  set pieces {}
  set x [$die xMin]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening from to
    if {$from > $x} {
      lappend pieces [list $x $from]
    }
    set x [expr {max($x, $to)}]
  }
  if {$x < [$die xMax]} {
    lappend pieces [list $x [$die xMax]]
  }

  # Pin layer's obstruction rewritten below the band and between the openings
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
  set shapes [format "LAYER $edge_pin_layer ;\n     RECT  %s %s %s %.3f ;" $left $bottom $right [expr {$band_bottom * $micron}]]
  foreach piece $pieces {
    lassign $piece from to
    append shapes [format "\n     RECT  %.3f %.3f %.3f %s ;" [expr {$from * $micron}] [expr {$band_bottom * $micron}] [expr {$to * $micron}] $top]
  }
  set obstructions [string map [list $whole $shapes] $obstructions]
  set channel [open $file w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel
  puts "abstract: [llength $openings] pins open in the band"
}
