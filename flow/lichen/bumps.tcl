# Bumps over the die and their feed points on the M9 straps

# Bump centres with their net
# Rows alternate every pitch, with a VDD row a half pitch above the macro row's centre and a VSS row
# a half pitch below it. Columns are centred on the die.
proc bump_sites {} {
  global bump_size bump_pitch bump_row_offset memory_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
      set box [$inst getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      break
    }
  }
  set sites {}
  set half [expr {$bump_size / 2}]
  for {set row -10} {$row <= 10} {incr row} {
    set y [expr {$centre + $bump_row_offset + $row * $bump_pitch}]
    if {$y + $half <= 0 || $y - $half >= $height} {
      continue
    }
    set net [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
    for {set column -20} {$column <= 20} {incr column} {
      set x [expr {$width / 2 + $column * $bump_pitch}]
      if {$x + $half <= 0 || $x - $half >= $width} {
        continue
      }
      lappend sites [list $net $x $y]
    }
  }
  return $sites
}

# Feed points: each M9 strap of the bump's net under its pad, at the pad's centre row
proc bump_feed_points {} {
  global bump_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half [expr {$bump_size / 2}]
  set points {VDD {} VSS {}}
  foreach site [bump_sites] {
    lassign $site name x y
    set y_low [expr {max($y - $half, 0.0)}]
    set y_high [expr {min($y + $half, [$die yMax] / double($dbu))}]
    set feed_y [expr {($y_low + $y_high) / 2}]
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set left [expr {[$wire xMin] / double($dbu)}]
        set right [expr {[$wire xMax] / double($dbu)}]
        if {$right <= $x - $half || $left >= $x + $half} {
          continue
        }
        if {[$wire yMin] / double($dbu) > $feed_y || [$wire yMax] / double($dbu) < $feed_y} {
          continue
        }
        dict lappend points $name [list [expr {($left + $right) / 2}] $feed_y]
      }
    }
  }
  return $points
}
