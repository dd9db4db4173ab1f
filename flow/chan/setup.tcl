# Partition settings by stage

# floorplan
set design chan
set target_utilization 0.58
set tap_distance 25
set macro_halo 1.0

# pins
set edge_pin_layer M5
set side_pin_layer M4
set clock_gap 4.0
set pin_margin 1.0
set pin_band 0.5
set pin_band_spacing 0.072

# power
set supply_pin_layer M6

# placement
set min_routing_layer M2
set max_routing_layer M6
set placement_density 0.68

# port buffers
set port_buffer BUFx4_ASAP7_75t_R
set clock_port_buffer BUFx12f_ASAP7_75t_SL

# scan
set scan_ports {0 1 2 3 4 5 6 7 8 9 10 11}
set scan_chain_limit 1000

# clock tree
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set clock_cluster_sizes {20 32 48 64}
set test_delay_buffer BUFx2_ASAP7_75t_R
set test_delay_step 15
set clock_ports {core_clk rx_clk tx_clk}
set setup_margin 5
set hold_margin 15

# routing
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25}
set filler_cells {DECAP* FILLER*}
