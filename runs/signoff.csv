name,figure,value
chan,bench_bit_errors,14
chan,bench_crc_errors,14
chan,bench_cycles,7855
chan,bench_marker_error_replays,5
chan,bench_registers_beats,472
chan,bench_replays,14
chan,bench_replays_per_crc_error,1
chan,bench_reset_rx_replays,6
chan,bench_reset_tx_replays,5
chan,bench_rx_cycles_per_cell,1.1628
chan,bench_short_timeout_replays,242
chan,bench_single_class_rx_cycles_per_cell,1.1623
chan,bench_single_class_tx_cycles_per_cell,1.1623
chan,bench_steady_end_ns,6775
chan,bench_steady_start_ns,2775
chan,bench_tx_cycles_per_cell,1.1628
chan,cell_area_um2,5284.39
chan,core_area_um2,8552.04
chan,die_area_um2,8552.04
chan,excepted_endpoints,1350
chan,exceptions,16
chan,hold_slack_ns,0.007063
chan,max_delays_ns,1
chan,period_ns,1
chan,power_mw,16.7444
chan,setup_slack_ns,0.131741
chan,synth_cells,23679
chan,timed_endpoints,45502
chan,wire_length_um,195541
lichen,bench_bit_errors,14
lichen,bench_crc_errors,14
lichen,bench_cycles,7855
lichen,bench_marker_error_replays,5
lichen,bench_registers_beats,472
lichen,bench_replays,14
lichen,bench_replays_per_crc_error,1
lichen,bench_reset_rx_replays,6
lichen,bench_reset_tx_replays,5
lichen,bench_rx_cycles_per_cell,1.1628
lichen,bench_short_timeout_replays,242
lichen,bench_single_class_rx_cycles_per_cell,1.1623
lichen,bench_single_class_tx_cycles_per_cell,1.1623
lichen,bench_steady_end_ns,6775
lichen,bench_steady_start_ns,2775
lichen,bench_tx_cycles_per_cell,1.1628
lichen,cell_area_um2,3896.21
lichen,core_area_um2,68873.6
lichen,die_area_um2,68873.6
lichen,excepted_endpoints,408
lichen,exceptions,12
lichen,hold_slack_ns,0.00688
lichen,max_delays_ns,1
lichen,period_ns,1
lichen,power_mw,252.095
lichen,setup_slack_ns,0.055383
lichen,synth_cells,17712
lichen,timed_endpoints,35829
lichen,wire_length_um,597024
lichen_eco1,bench_bit_errors,14
lichen_eco1,bench_crc_errors,14
lichen_eco1,bench_cycles,7855
lichen_eco1,bench_late_report_255_numbered_after,4
lichen_eco1,bench_late_report_255_report_before,188
lichen_eco1,bench_late_report_255_report_last,188
lichen_eco1,bench_late_report_255_report_newest,197
lichen_eco1,bench_late_report_32_numbered_after,19
lichen_eco1,bench_late_report_32_report_before,134
lichen_eco1,bench_late_report_32_report_last,134
lichen_eco1,bench_late_report_32_report_newest,154
lichen_eco1,bench_long_flight_report_behind_max,34
lichen_eco1,bench_long_flight_reports,25320
lichen_eco1,bench_long_flight_words_0,200
lichen_eco1,bench_long_flight_words_1,185
lichen_eco1,bench_long_flight_words_2,170
lichen_eco1,bench_long_flight_words_3,155
lichen_eco1,bench_marker_error_replays,5
lichen_eco1,bench_outage_control_200_cells_held,202
lichen_eco1,bench_outage_control_200_delivered,131
lichen_eco1,bench_outage_control_200_end_cycle,18316
lichen_eco1,bench_outage_control_200_report_after,110
lichen_eco1,bench_outage_control_200_report_ahead,131
lichen_eco1,bench_outage_control_200_report_before,235
lichen_eco1,bench_outage_control_200_resume_cycle,18346
lichen_eco1,bench_outage_control_200_start_cycle,17425
lichen_eco1,bench_outage_control_255_cells_held,257
lichen_eco1,bench_outage_control_255_delivered,131
lichen_eco1,bench_outage_control_255_end_cycle,23926
lichen_eco1,bench_outage_control_255_report_after,86
lichen_eco1,bench_outage_control_255_report_ahead,131
lichen_eco1,bench_outage_control_255_report_before,211
lichen_eco1,bench_outage_control_255_resume_cycle,23951
lichen_eco1,bench_outage_control_255_start_cycle,23029
lichen_eco1,bench_outage_resets_200_cells_held,202
lichen_eco1,bench_outage_resets_200_delivered,131
lichen_eco1,bench_outage_resets_200_end_cycle,6420
lichen_eco1,bench_outage_resets_200_report_after,117
lichen_eco1,bench_outage_resets_200_report_ahead,131
lichen_eco1,bench_outage_resets_200_report_before,242
lichen_eco1,bench_outage_resets_200_resume_cycle,6440
lichen_eco1,bench_outage_resets_200_start_cycle,4142
lichen_eco1,bench_outage_resets_255_cells_held,257
lichen_eco1,bench_outage_resets_255_delivered,131
lichen_eco1,bench_outage_resets_255_end_cycle,12756
lichen_eco1,bench_outage_resets_255_report_after,240
lichen_eco1,bench_outage_resets_255_report_ahead,131
lichen_eco1,bench_outage_resets_255_report_before,109
lichen_eco1,bench_outage_resets_255_resume_cycle,12779
lichen_eco1,bench_outage_resets_255_start_cycle,10789
lichen_eco1,bench_registers_beats,388
lichen_eco1,bench_replays,14
lichen_eco1,bench_replays_per_crc_error,1
lichen_eco1,bench_reset_rx_replays,6
lichen_eco1,bench_reset_tx_replays,5
lichen_eco1,bench_rx_cycles_per_cell,1.1628
lichen_eco1,bench_short_timeout_replays,242
lichen_eco1,bench_single_class_rx_cycles_per_cell,1.1623
lichen_eco1,bench_single_class_tx_cycles_per_cell,1.1623
lichen_eco1,bench_steady_end_ns,6775
lichen_eco1,bench_steady_start_ns,2775
lichen_eco1,bench_tx_cycles_per_cell,1.1628
lichen_eco1,cell_area_um2,3926.71
lichen_eco1,core_area_um2,68873.6
lichen_eco1,die_area_um2,68873.6
lichen_eco1,excepted_endpoints,408
lichen_eco1,exceptions,12
lichen_eco1,hold_slack_ns,0.00688
lichen_eco1,max_delays_ns,1
lichen_eco1,period_ns,1
lichen_eco1,power_mw,252.178
lichen_eco1,setup_slack_ns,0.055239
lichen_eco1,synth_cells,17795
lichen_eco1,timed_endpoints,35829
lichen_eco1,wire_length_um,599083
lichen_eco2,bench_bit_errors,14
lichen_eco2,bench_crc_errors,14
lichen_eco2,bench_credit_hold_beats_taken,10
lichen_eco2,bench_credit_hold_delivery_to_take_cycles,169
lichen_eco2,bench_credit_hold_limit,8
lichen_eco2,bench_credit_hold_ready_high_of_100,50
lichen_eco2,bench_cycles,7855
lichen_eco2,bench_late_report_200_lag,80
lichen_eco2,bench_late_report_200_limit,200
lichen_eco2,bench_late_report_200_report_behind_max,81
lichen_eco2,bench_late_report_200_undelivered_max,200
lichen_eco2,bench_late_report_255_lag,12
lichen_eco2,bench_late_report_255_limit,255
lichen_eco2,bench_late_report_255_numbered_after,0
lichen_eco2,bench_late_report_255_report_before,169
lichen_eco2,bench_late_report_255_report_behind_max,14
lichen_eco2,bench_late_report_255_report_channel_newest,169
lichen_eco2,bench_late_report_255_report_last,169
lichen_eco2,bench_late_report_255_report_newest,176
lichen_eco2,bench_late_report_255_undelivered_max,255
lichen_eco2,bench_late_report_32_numbered_after,0
lichen_eco2,bench_late_report_32_report_before,134
lichen_eco2,bench_late_report_32_report_channel_newest,134
lichen_eco2,bench_late_report_32_report_last,134
lichen_eco2,bench_late_report_32_report_newest,154
lichen_eco2,bench_long_flight_report_behind_max,34
lichen_eco2,bench_long_flight_reports,25320
lichen_eco2,bench_long_flight_words_0,200
lichen_eco2,bench_long_flight_words_1,185
lichen_eco2,bench_long_flight_words_2,170
lichen_eco2,bench_long_flight_words_3,155
lichen_eco2,bench_marker_error_replays,5
lichen_eco2,bench_outage_control_200_block_pairs_corrupted,3043
lichen_eco2,bench_outage_control_200_cells_held,202
lichen_eco2,bench_outage_control_200_control_blocks_corrupted,5964
lichen_eco2,bench_outage_control_200_crc_errors,3043
lichen_eco2,bench_outage_control_200_delivered,131
lichen_eco2,bench_outage_control_200_end_cycle,18716
lichen_eco2,bench_outage_control_200_report_after,183
lichen_eco2,bench_outage_control_200_report_ahead,131
lichen_eco2,bench_outage_control_200_report_before,52
lichen_eco2,bench_outage_control_200_resume_cycle,18745
lichen_eco2,bench_outage_control_200_start_cycle,17816
lichen_eco2,bench_outage_control_255_block_pairs_corrupted,2872
lichen_eco2,bench_outage_control_255_cells_held,257
lichen_eco2,bench_outage_control_255_control_blocks_corrupted,5575
lichen_eco2,bench_outage_control_255_crc_errors,2872
lichen_eco2,bench_outage_control_255_delivered,131
lichen_eco2,bench_outage_control_255_end_cycle,24336
lichen_eco2,bench_outage_control_255_report_after,86
lichen_eco2,bench_outage_control_255_report_ahead,131
lichen_eco2,bench_outage_control_255_report_before,211
lichen_eco2,bench_outage_control_255_resume_cycle,24359
lichen_eco2,bench_outage_control_255_start_cycle,23436
lichen_eco2,bench_outage_resets_200_block_pairs_corrupted,0
lichen_eco2,bench_outage_resets_200_cells_held,202
lichen_eco2,bench_outage_resets_200_control_blocks_corrupted,0
lichen_eco2,bench_outage_resets_200_crc_errors,0
lichen_eco2,bench_outage_resets_200_delivered,131
lichen_eco2,bench_outage_resets_200_end_cycle,6420
lichen_eco2,bench_outage_resets_200_report_after,117
lichen_eco2,bench_outage_resets_200_report_ahead,131
lichen_eco2,bench_outage_resets_200_report_before,242
lichen_eco2,bench_outage_resets_200_resume_cycle,6440
lichen_eco2,bench_outage_resets_200_start_cycle,4456
lichen_eco2,bench_outage_resets_255_block_pairs_corrupted,0
lichen_eco2,bench_outage_resets_255_cells_held,257
lichen_eco2,bench_outage_resets_255_control_blocks_corrupted,0
lichen_eco2,bench_outage_resets_255_crc_errors,0
lichen_eco2,bench_outage_resets_255_delivered,131
lichen_eco2,bench_outage_resets_255_end_cycle,12758
lichen_eco2,bench_outage_resets_255_report_after,240
lichen_eco2,bench_outage_resets_255_report_ahead,131
lichen_eco2,bench_outage_resets_255_report_before,109
lichen_eco2,bench_outage_resets_255_resume_cycle,12798
lichen_eco2,bench_outage_resets_255_start_cycle,11176
lichen_eco2,bench_registers_beats,388
lichen_eco2,bench_replays,14
lichen_eco2,bench_replays_per_crc_error,1
lichen_eco2,bench_reset_rx_replays,6
lichen_eco2,bench_reset_tx_replays,5
lichen_eco2,bench_rx_cycles_per_cell,1.1628
lichen_eco2,bench_short_timeout_replays,242
lichen_eco2,bench_single_class_limit,255
lichen_eco2,bench_single_class_rx_cycles_per_cell,1.1623
lichen_eco2,bench_single_class_tx_cycles_per_cell,1.1623
lichen_eco2,bench_steady_end_ns,6775
lichen_eco2,bench_steady_start_ns,2775
lichen_eco2,bench_tx_cycles_per_cell,1.1628
lichen_eco2,cell_area_um2,3903.47
lichen_eco2,core_area_um2,68873.6
lichen_eco2,die_area_um2,68873.6
lichen_eco2,excepted_endpoints,408
lichen_eco2,exceptions,12
lichen_eco2,hold_slack_ns,0.00688
lichen_eco2,max_delays_ns,1
lichen_eco2,period_ns,1
lichen_eco2,power_mw,252.114
lichen_eco2,setup_slack_ns,0.055741
lichen_eco2,synth_cells,17659
lichen_eco2,timed_endpoints,35829
lichen_eco2,wire_length_um,598289
lichen_eco3,bench_bit_errors,14
lichen_eco3,bench_crc_errors,14
lichen_eco3,bench_credit_hold_beats_taken,10
lichen_eco3,bench_credit_hold_delivery_to_take_cycles,171
lichen_eco3,bench_credit_hold_limit,8
lichen_eco3,bench_credit_hold_ready_high_of_100,50
lichen_eco3,bench_cycles,11018
lichen_eco3,bench_late_report_200_lag,80
lichen_eco3,bench_late_report_200_limit,200
lichen_eco3,bench_late_report_200_report_behind_max,0
lichen_eco3,bench_late_report_200_undelivered_max,200
lichen_eco3,bench_late_report_255_lag,12
lichen_eco3,bench_late_report_255_limit,255
lichen_eco3,bench_late_report_255_numbered_after,0
lichen_eco3,bench_late_report_255_report_before,169
lichen_eco3,bench_late_report_255_report_behind_max,0
lichen_eco3,bench_late_report_255_report_channel_newest,169
lichen_eco3,bench_late_report_255_report_last,169
lichen_eco3,bench_late_report_255_report_newest,169
lichen_eco3,bench_late_report_255_undelivered_max,255
lichen_eco3,bench_late_report_32_numbered_after,0
lichen_eco3,bench_late_report_32_report_before,134
lichen_eco3,bench_late_report_32_report_channel_newest,134
lichen_eco3,bench_late_report_32_report_last,134
lichen_eco3,bench_late_report_32_report_newest,134
lichen_eco3,bench_long_flight_report_behind_max,0
lichen_eco3,bench_long_flight_reports,25320
lichen_eco3,bench_long_flight_words_0,200
lichen_eco3,bench_long_flight_words_1,185
lichen_eco3,bench_long_flight_words_2,170
lichen_eco3,bench_long_flight_words_3,155
lichen_eco3,bench_marker_error_replays,5
lichen_eco3,bench_outage_control_200_block_pairs_corrupted,3043
lichen_eco3,bench_outage_control_200_cells_held,202
lichen_eco3,bench_outage_control_200_control_blocks_corrupted,5964
lichen_eco3,bench_outage_control_200_crc_errors,3043
lichen_eco3,bench_outage_control_200_delivered,131
lichen_eco3,bench_outage_control_200_end_cycle,18716
lichen_eco3,bench_outage_control_200_report_after,183
lichen_eco3,bench_outage_control_200_report_ahead,131
lichen_eco3,bench_outage_control_200_report_before,52
lichen_eco3,bench_outage_control_200_resume_cycle,18741
lichen_eco3,bench_outage_control_200_start_cycle,17816
lichen_eco3,bench_outage_control_255_block_pairs_corrupted,2877
lichen_eco3,bench_outage_control_255_cells_held,257
lichen_eco3,bench_outage_control_255_control_blocks_corrupted,5584
lichen_eco3,bench_outage_control_255_crc_errors,2877
lichen_eco3,bench_outage_control_255_delivered,131
lichen_eco3,bench_outage_control_255_end_cycle,24326
lichen_eco3,bench_outage_control_255_report_after,87
lichen_eco3,bench_outage_control_255_report_ahead,131
lichen_eco3,bench_outage_control_255_report_before,212
lichen_eco3,bench_outage_control_255_resume_cycle,24350
lichen_eco3,bench_outage_control_255_start_cycle,23426
lichen_eco3,bench_outage_resets_200_block_pairs_corrupted,0
lichen_eco3,bench_outage_resets_200_cells_held,202
lichen_eco3,bench_outage_resets_200_control_blocks_corrupted,0
lichen_eco3,bench_outage_resets_200_crc_errors,0
lichen_eco3,bench_outage_resets_200_delivered,131
lichen_eco3,bench_outage_resets_200_end_cycle,6420
lichen_eco3,bench_outage_resets_200_report_after,117
lichen_eco3,bench_outage_resets_200_report_ahead,131
lichen_eco3,bench_outage_resets_200_report_before,242
lichen_eco3,bench_outage_resets_200_resume_cycle,6440
lichen_eco3,bench_outage_resets_200_start_cycle,4456
lichen_eco3,bench_outage_resets_255_block_pairs_corrupted,0
lichen_eco3,bench_outage_resets_255_cells_held,257
lichen_eco3,bench_outage_resets_255_control_blocks_corrupted,0
lichen_eco3,bench_outage_resets_255_crc_errors,0
lichen_eco3,bench_outage_resets_255_delivered,131
lichen_eco3,bench_outage_resets_255_end_cycle,12758
lichen_eco3,bench_outage_resets_255_report_after,240
lichen_eco3,bench_outage_resets_255_report_ahead,131
lichen_eco3,bench_outage_resets_255_report_before,109
lichen_eco3,bench_outage_resets_255_resume_cycle,12780
lichen_eco3,bench_outage_resets_255_start_cycle,11176
lichen_eco3,bench_registers_beats,388
lichen_eco3,bench_replays,14
lichen_eco3,bench_replays_per_crc_error,1
lichen_eco3,bench_report_wait_back_to_back_any_channel_wait_max,13
lichen_eco3,bench_report_wait_back_to_back_any_channel_wait_mean,9.3
lichen_eco3,bench_report_wait_back_to_back_delivered_cycles_per_cell,1.1628
lichen_eco3,bench_report_wait_back_to_back_limit,200
lichen_eco3,bench_report_wait_back_to_back_offered_cycles_per_cell,1.1624
lichen_eco3,bench_report_wait_back_to_back_report_channel_gaps_more_idles,0
lichen_eco3,bench_report_wait_back_to_back_report_channel_gaps_no_idle,645
lichen_eco3,bench_report_wait_back_to_back_report_channel_gaps_one_idle,0
lichen_eco3,bench_report_wait_back_to_back_report_wait_max,13
lichen_eco3,bench_report_wait_back_to_back_report_wait_mean,9.3
lichen_eco3,bench_report_wait_back_to_back_reports,321
lichen_eco3,bench_report_wait_back_to_back_taken_cycles_per_cell,1.1628
lichen_eco3,bench_report_wait_one_idle_any_channel_wait_max,27
lichen_eco3,bench_report_wait_one_idle_any_channel_wait_mean,9.1
lichen_eco3,bench_report_wait_one_idle_delivered_cycles_per_cell,1.2914
lichen_eco3,bench_report_wait_one_idle_limit,200
lichen_eco3,bench_report_wait_one_idle_offered_cycles_per_cell,1.2916
lichen_eco3,bench_report_wait_one_idle_report_channel_gaps_more_idles,79
lichen_eco3,bench_report_wait_one_idle_report_channel_gaps_no_idle,146
lichen_eco3,bench_report_wait_one_idle_report_channel_gaps_one_idle,356
lichen_eco3,bench_report_wait_one_idle_report_wait_max,27
lichen_eco3,bench_report_wait_one_idle_report_wait_mean,9.1
lichen_eco3,bench_report_wait_one_idle_reports,330
lichen_eco3,bench_report_wait_one_idle_taken_cycles_per_cell,1.292
lichen_eco3,bench_report_wait_phy_delay_words,38
lichen_eco3,bench_reset_rx_replays,6
lichen_eco3,bench_reset_tx_replays,5
lichen_eco3,bench_rx_cycles_per_cell,1.1628
lichen_eco3,bench_short_timeout_replays,242
lichen_eco3,bench_single_class_limit,255
lichen_eco3,bench_single_class_rx_cycles_per_cell,1.1623
lichen_eco3,bench_single_class_tx_cycles_per_cell,1.1623
lichen_eco3,bench_steady_end_ns,6775
lichen_eco3,bench_steady_start_ns,2775
lichen_eco3,bench_tx_cycles_per_cell,1.1628
lichen_eco3,bench_workload_credit_return_cells,32
lichen_eco3,bench_workload_limit_one_cycles,234
lichen_eco3,cell_area_um2,3892.47
lichen_eco3,core_area_um2,68873.6
lichen_eco3,die_area_um2,68873.6
lichen_eco3,excepted_endpoints,408
lichen_eco3,exceptions,12
lichen_eco3,hold_slack_ns,0.006861
lichen_eco3,max_delays_ns,1
lichen_eco3,period_ns,1
lichen_eco3,power_mw,249.85
lichen_eco3,setup_slack_ns,0.056644
lichen_eco3,synth_cells,17570
lichen_eco3,timed_endpoints,35829
lichen_eco3,wire_length_um,579856
