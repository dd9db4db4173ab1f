# Eight times the load on one transmit data port in mode shift, in one session only
set_load 40 [get_ports {phy_tx_data_0[50]}]
