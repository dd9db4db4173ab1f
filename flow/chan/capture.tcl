# Capture registers of a lane, through any buffer behind the pins
proc capture_registers {lane} {
  set block [ord::get_db_block]
  set ports {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend ports "phy_rx_data\[$bit\]"
  }
  lappend ports "phy_rx_valid\[$lane\]"
  set registers {}
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}
