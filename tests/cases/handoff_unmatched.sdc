# Partition constraints that are not stand-alone: the helper is still sourced, and one port does not exist
create_clock -name core_clk -period 1000 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay -clock core_clk -max 600 [get_ports chan_identity]
