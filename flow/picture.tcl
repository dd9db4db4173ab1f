# Layout picture of a stage, from its DEF

source [file dirname [info script]]/common.tcl

read_physical_views
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

save_image -width 1600 [file normalize $::env(IMAGE)]
