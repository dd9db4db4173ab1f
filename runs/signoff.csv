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
chan,cell_area_um2,5682.58
chan,core_area_um2,8582.37
chan,die_area_um2,8582.37
chan,excepted_endpoints,1346
chan,exceptions,16
chan,hold_slack_ns,0.012249
chan,max_delays_ns,1
chan,period_ns,1
chan,power_mw,17.5537
chan,setup_slack_ns,0.10848
chan,synth_cells,23785
chan,timed_endpoints,45480
chan,wire_length_um,204288
