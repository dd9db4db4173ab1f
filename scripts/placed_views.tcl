# Netlist and estimated parasitics of a placed level, for the checks ahead of routing
# Environment: DEF, NETLIST and SPEF (outputs), optional PARTITION_LEF for the top.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
}

# slow corner
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_def $::env(DEF)

# Partitions take their RTL names, west to east, since the placeholder top names them by generate block.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "chan"} {
    lappend partitions [list $inst [lindex [$inst getLocation] 0]]
  }
}
set index 0
foreach entry [lsort -integer -index 1 $partitions] {
  [lindex $entry 0] rename u_chan_$index
  incr index
}

write_verilog $::env(NETLIST)

# Placement wires, with the clock on M5 as the flow sets them
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
