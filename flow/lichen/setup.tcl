# Top settings by stage

# floorplan
set design lichen
set partition_master chan
set tap_distance 25
set macro_halo 1.0
set memory_master fakeregfile_128x64
set retransmit_pattern {*u_top_tx.*}
set reorder_pattern {*u_top_rx.*}
set descriptor_pattern {*descriptor*}
set pair_channel 7.0
set strip_end_reserve 30.0
set memory_north_band 8.1
# band under the partitions: two rows for the buffers of the ports that meet their south pins, and
# two rows' height of room for their wires up to the pins
set port_band 1.08
set port_rows 2

# store sides: gates join the side of all their neighbours on nets of this fanout or less
set side_passes 4
set side_fanout_limit 16

# chip-level buses: a third of the M7 tracks, in north-south stripes
set fabric_layer M7
set fabric_stripe_width 8.0
set fabric_stripe_pitch 24.0
set fabric_stripe_offset 8.0

# pins
set edge_pin_layer M5
set side_pin_layer M4
set pin_margin 1.0

# power
set bump_size 16.0
set bump_pitch 40.0

# placement
# port buffers in the band: transmit data, receive data with valid and resets, and each clock
# The receive side's buffers are hold buffers. In mode shift the partitions' own trees leave a narrow
# hold window at the fast corner between what they capture from the ports and what they launch to
# them, and the slower inputs widen it at the cost of receive setup, which has room. With the
# three-stage cell, shift hold into the partitions' PHY inputs missed by 1.8 ps at the slow corner
# (2 of 19,655 ends); the four-stage cell adds about 17 ps there and 8 ps at the fast corner, where
# receive setup had 222 ps to spare.
set port_buffer BUFx2_ASAP7_75t_R
set port_input_buffer HB4xp67_ASAP7_75t_R
set receive_clock_port_buffer BUFx4_ASAP7_75t_R
set transmit_clock_port_buffer BUFx12f_ASAP7_75t_SL
set min_routing_layer M2
set max_routing_layer M7
set placement_density 0.6
# Longest unbuffered signal wire. The timer of the repair steps gives the slew at the driver only, and
# sign-off also counts the slope that a long wire adds on its way: in a trial of release 1.3 an INVx2
# drove 230 um of the strip and sign-off read 0.47 ns at the far loads (0.32 ns allowed).
set max_wire_length 100
set tie_bin 20.0

# scan
set scan_ports {48 49 50 51 52 53 54 55 56 57 58 59}
set scan_chain_limit 1000

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 25
set clock_cluster_diameter 100
set trunk_buffer BUFx24_ASAP7_75t_SL
# the trunk's root shares the select's output with the partitions' root: a BUFx24 there (2.35 fF)
# took the partition pins 5 to 6.5 ps later than behind release 1.1's small delay buffer
set trunk_root_cell BUFx10_ASAP7_75t_SL
# earliest top sink at SS on placement estimates: the partitions' latest register (371.3 ps in
# run 19) less 90 ps, with 10 ps for the routed wires; a delay buffer adds about 18 ps there
set top_clock_floor 291
set branch_delay_buffer BUFx2_ASAP7_75t_SL
set trunk_height 8.1
set partition_clock_inverter INVx13_ASAP7_75t_SL
set clock_ports {core_clk cfg_clk}
set straight_clock_ports {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk_0 tx_clk_1 tx_clk_2 tx_clk_3}
set memory_clock_pins {wclk rclk}
# mean test_clk latency at the slow corner from a partition's pin to its registers, read off its
# routed layout in mode shift
set partition_test_latency 282
set test_delay_buffer BUFx2_ASAP7_75t_R
set test_delay_step 15
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set port_clock_buffer BUFx12f_ASAP7_75t_SL
set gate_copy_cell ICGx2_ASAP7_75t_SL
set branch_size 64
set setup_margin 5
set hold_margin 5
set shift_setup_reserve 40

# routing
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25}
set filler_cells {DECAP* FILLER*}
set memory_pin_keepout 0.08

# hold repair on the routed wires
set eco_hold_margin 5
set eco_shift_hold_margin 8
set eco_port_hold_margin 10
set eco_hold_rounds 8
set eco_passes 3
set eco_slew_limit 288
set eco_slew_buffer BUFx4_ASAP7_75t_R
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_setup_reserve 40

# bumps: a VDD row and a VSS row over the macro row, then alternating every pitch
set bump_row_offset 20.0
