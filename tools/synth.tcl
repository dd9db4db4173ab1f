# gatesyn script for one level: gatesyn tools/synth.tcl TOP SDC OUT FILES.. [-blackbox MODULE]..

set words $argv
set blackboxes {}
while {[set at [lsearch -exact $words -blackbox]] >= 0} {
    lappend blackboxes [lindex $words $at+1]
    set words [lreplace $words $at $at+1]
}
lassign $words top sdc out
set sources [lrange $words 3 end]
file mkdir $out

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# slow corner libraries
# The first file sets ps and fF, so the macro's ns view comes last.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[lsort [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend libraries $kit/fakeregfile_128x64.lib
read_liberty {*}$libraries

# cells left out
# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs a twin for every flop. Scan flops
# themselves come in with that swap. The fractional and sub-unit drives are barred as in the platform.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    ICGx*DC_ASAP7_75t_*
}

# registers
# Registers keep their names and are never joined or dropped for being constant, so that sign-off's
# register-by-register check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates with a test enable
# Gates inferred here have their test enable tied low; the layout's scan insertion moves it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32

# hierarchy
if {[llength $blackboxes]} {
    read_rtl -top $top {*}[concat {*}[lmap box $blackboxes { list -blackbox $box }]] {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

read_sdc -read_dir /opt/signoff $sdc

# timing target
# Placement and the tree take back what the estimate leaves, so synthesis aims at 90% of the period.
set_layout_estimate -figures {aim 0.9}

synthesize -stages $out/stages
write_hints $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

# threshold mix
set counts {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} { dict incr counts $vt }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set report [open $out/vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
close $report
