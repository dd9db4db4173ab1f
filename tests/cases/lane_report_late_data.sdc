# Partition 2's PHY data arrive 990 ps after rx_clk_2, which no capture window can take.
set_input_delay -clock rx_clk_2 -max 990 [get_ports {phy_rx_data_2* phy_rx_valid_2*}]
