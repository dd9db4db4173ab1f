# Scan chains stitched by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a flop, through buffers, inverters and clock gates
proc clock_root {net} {
  while {true} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
      set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
      set net [[[$driver getInst] findITerm $input] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Clock port behind a domain's root, for the report
proc clock_port {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL" && [llength [$source getBTerms]]
            && [$source getName] ne "test_clk" && [$source getName] ne "test_mode"} {
          return [$source getName]
        }
      }
    }
  }
  return $net_name
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# Chains per domain
# Every domain gets what its length needs, and the spare ports go where chains are longest.
set chains_by_domain [dict create]
set total 0
dict for {domain flops} $domains {
  set count [expr {int(ceil([llength $flops] / double($scan_chain_limit)))}]
  dict set chains_by_domain $domain $count
  incr total $count
}
if {$total > [llength $scan_ports]} {
  puts "error: $total chains are needed and [llength $scan_ports] scan ports exist"
  exit 1
}
while {$total < [llength $scan_ports]} {
  set longest ""
  set longest_length 0
  dict for {domain count} $chains_by_domain {
    set length [expr {[llength [dict get $domains $domain]] / double($count)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_by_domain $longest
  incr total
}

# Order
# A domain is cut into vertical stripes, one per chain, and each stripe is walked in a
# serpentine over bands four rows tall.
set band [expr {4 * $row_height * $dbu}]
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [dict get $chains_by_domain $domain]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe {}
    foreach flop [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lassign $flop inst x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend stripe [list $inst $row $key]
    }
    set stripe [lsort -integer -index 2 $stripe]
    set stripe [lsort -integer -index 1 $stripe]
    lappend chains [list $domain [lmap flop $stripe {lindex $flop 0}]]
  }
}

# Stitch
set report [open $results_dir/scan_chains.rpt w]
foreach chain $chains port $scan_ports {
  lassign $chain domain flops
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # The port's tie driver from the netlist gives way to a buffer from the last flop.
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set input [$old findITerm A]
      set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $old
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_${port}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %2d  %-10s %5d flops  %s .. %s" $port [clock_port $domain] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $results_dir/scan_chains.rpt]
