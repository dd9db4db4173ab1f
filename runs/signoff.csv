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
