# Scan chains reordered by clock leaf
# A shift from one flop to the next on another branch of the tree needs hold buffers, because the
# two clocks share little of their path. After the tree is built, each chain keeps its flops but
# takes them leaf by leaf: the leaves in the order in which the chain first met them, and the flops
# of a leaf in their old order.

set block [ord::get_db_block]

# Next scan input down a chain net, through buffers that repair put on it
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Buffers left without loads
proc remove_idle_buffers {nets} {
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && $driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend nets $input
    }
  }
}

set report [open $results_dir/scan_chains_ordered.rpt w]
foreach port $scan_ports {
  # The chain's head is the net at the first scan input, behind the port's buffer.
  set head [[next_scan_input [[$block findBTerm "scan_in\[$port\]"] getNet]] getNet]
  set flops {}
  set net $head
  while {[set iterm [next_scan_input $net]] ne "NULL"} {
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }

  # Stitch anew
  set old_nets {}
  set previous $head
  foreach inst $order {
    set input [$inst findITerm SI]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer [$block findInst scan_out_${port}_buffer]
  lappend old_nets [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  remove_idle_buffers $old_nets

  # Check: the same flops, start to end
  set count 0
  set net $head
  while {[set iterm [next_scan_input $net]] ne "NULL"} {
    incr count
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  if {$count != [llength $flops] || $net ne [[$buffer findITerm A] getNet]} {
    puts "error: chain $port holds $count flops after ordering, $net, against [llength $flops] before"
    exit 1
  }
  puts $report [format "chain %2d  %5d flops on %4d leaves" $port $count [dict size $leaves]]
}
close $report
puts [exec cat $results_dir/scan_chains_ordered.rpt]
