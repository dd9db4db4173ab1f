// Lichen die-to-die cell link: four channel partitions with the shared stores, scheduler and registers on top
module lichen
  import lichen_pkg::*;
(
  // PHY, partition 0
  input  logic [127:0]           phy_rx_data_0,
  input  logic [3:0]             phy_rx_valid_0,
  input  logic                   rx_clk_0,
  input  logic                   rx_rst_n_0,
  output logic [127:0]           phy_tx_data_0,
  input  logic                   tx_clk_0,
  input  logic                   tx_rst_n_0,

  // PHY, partition 1
  input  logic [127:0]           phy_rx_data_1,
  input  logic [3:0]             phy_rx_valid_1,
  input  logic                   rx_clk_1,
  input  logic                   rx_rst_n_1,
  output logic [127:0]           phy_tx_data_1,
  input  logic                   tx_clk_1,
  input  logic                   tx_rst_n_1,

  // PHY, partition 2
  input  logic [127:0]           phy_rx_data_2,
  input  logic [3:0]             phy_rx_valid_2,
  input  logic                   rx_clk_2,
  input  logic                   rx_rst_n_2,
  output logic [127:0]           phy_tx_data_2,
  input  logic                   tx_clk_2,
  input  logic                   tx_rst_n_2,

  // PHY, partition 3
  input  logic [127:0]           phy_rx_data_3,
  input  logic [3:0]             phy_rx_valid_3,
  input  logic                   rx_clk_3,
  input  logic                   rx_rst_n_3,
  output logic [127:0]           phy_tx_data_3,
  input  logic                   tx_clk_3,
  input  logic                   tx_rst_n_3,

  // switch core to link
  input  logic                   sw_tx_valid,
  output logic                   sw_tx_ready,
  input  logic [511:0]           sw_tx_data,
  input  logic                   sw_tx_start,
  input  logic                   sw_tx_end,
  input  logic [6:0]             sw_tx_bytes,
  input  logic [2:0]             sw_tx_class,

  // link to switch core
  output logic                   sw_rx_valid,
  input  logic                   sw_rx_ready,
  output logic [511:0]           sw_rx_data,
  output logic                   sw_rx_start,
  output logic                   sw_rx_end,
  output logic [6:0]             sw_rx_bytes,
  output logic [2:0]             sw_rx_class,

  // register port
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // test
  input  logic                   test_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out,

  // clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n
);

  logic core_clock;
  logic cfg_clock;
  logic core_rst_n_core;
  logic cfg_rst_n_cfg;
  logic core_rst_n_cfg;

  // clock roots
  lib_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (core_clock)
  );

  lib_clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (cfg_clock)
  );

  // resets
  lib_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_core)
  );

  lib_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_cfg)
  );

  // The register handshake must see a core reset on the cfg side.
  lib_reset_sync u_core_reset_cfg_sync (
    .clk       (cfg_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_cfg)
  );

  // partition buses, channel c in slice c
  logic [3:0]     txc_valid;
  logic [7:0]     txc_pair;
  logic [511:0]   txc_data;
  logic [31:0]    txc_seq;
  logic [23:0]    txc_bytes_m1;
  logic [3:0]     txc_last;
  logic [11:0]    txc_class;
  logic [3:0]     txc_free;
  logic [7:0]     rxc_phase;
  logic [3:0]     rxc_valid;
  logic [7:0]     rxc_pair;
  logic [3:0]     rxc_end;
  logic [511:0]   rxc_data;
  logic [31:0]    rxc_seq;
  logic [23:0]    rxc_bytes_m1;
  logic [3:0]     rxc_last;
  logic [11:0]    rxc_class;
  logic [3:0]     peer_valid;
  logic [23:0]    peer_ack;
  logic [11:0]    peer_credit_class;
  logic [31:0]    peer_credit;
  logic [63:0]    delivered_count;
  logic [7:0]     deliver_next;
  logic [15:0]    lane_locked;
  logic [3:0]     rx_aligned;
  logic [3:0]     rx_crc_error;
  logic [3:0]     rx_seq_drop;

  // top to registers
  logic [15:0]    replay_timeout;
  logic [63:0]    class_limit;
  logic           cells_sent_pulse;
  logic [3:0]     replay_pulse;
  logic           framing_error_pulse;
  logic           cells_delivered_pulse;

  // channel partitions
  chan u_chan_0 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .rx_clk            (rx_clk_0),
    .rx_rst_n          (rx_rst_n_0),
    .tx_clk            (tx_clk_0),
    .tx_rst_n          (tx_rst_n_0),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:0]),
    .scan_out          (scan_out[11:0]),
    .phy_rx_data       (phy_rx_data_0),
    .phy_rx_valid      (phy_rx_valid_0),
    .phy_tx_data       (phy_tx_data_0),
    .chan_id           (2'd0),
    .txc_valid         (txc_valid[0]),
    .txc_pair          (txc_pair[1:0]),
    .txc_data          (txc_data[127:0]),
    .txc_seq           (txc_seq[7:0]),
    .txc_bytes_m1      (txc_bytes_m1[5:0]),
    .txc_last          (txc_last[0]),
    .txc_class         (txc_class[2:0]),
    .txc_free          (txc_free[0]),
    .rxc_phase         (rxc_phase[1:0]),
    .rxc_valid         (rxc_valid[0]),
    .rxc_pair          (rxc_pair[1:0]),
    .rxc_end           (rxc_end[0]),
    .rxc_data          (rxc_data[127:0]),
    .rxc_seq           (rxc_seq[7:0]),
    .rxc_bytes_m1      (rxc_bytes_m1[5:0]),
    .rxc_last          (rxc_last[0]),
    .rxc_class         (rxc_class[2:0]),
    .peer_valid        (peer_valid[0]),
    .peer_ack          (peer_ack[5:0]),
    .peer_credit_class (peer_credit_class[2:0]),
    .peer_credit       (peer_credit[7:0]),
    .delivered_count   (delivered_count),
    .deliver_next      (deliver_next),
    .lane_locked       (lane_locked[3:0]),
    .rx_aligned        (rx_aligned[0]),
    .rx_crc_error      (rx_crc_error[0]),
    .rx_seq_drop       (rx_seq_drop[0])
  );

  chan u_chan_1 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .rx_clk            (rx_clk_1),
    .rx_rst_n          (rx_rst_n_1),
    .tx_clk            (tx_clk_1),
    .tx_rst_n          (tx_rst_n_1),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:12]),
    .scan_out          (scan_out[23:12]),
    .phy_rx_data       (phy_rx_data_1),
    .phy_rx_valid      (phy_rx_valid_1),
    .phy_tx_data       (phy_tx_data_1),
    .chan_id           (2'd1),
    .txc_valid         (txc_valid[1]),
    .txc_pair          (txc_pair[3:2]),
    .txc_data          (txc_data[255:128]),
    .txc_seq           (txc_seq[15:8]),
    .txc_bytes_m1      (txc_bytes_m1[11:6]),
    .txc_last          (txc_last[1]),
    .txc_class         (txc_class[5:3]),
    .txc_free          (txc_free[1]),
    .rxc_phase         (rxc_phase[3:2]),
    .rxc_valid         (rxc_valid[1]),
    .rxc_pair          (rxc_pair[3:2]),
    .rxc_end           (rxc_end[1]),
    .rxc_data          (rxc_data[255:128]),
    .rxc_seq           (rxc_seq[15:8]),
    .rxc_bytes_m1      (rxc_bytes_m1[11:6]),
    .rxc_last          (rxc_last[1]),
    .rxc_class         (rxc_class[5:3]),
    .peer_valid        (peer_valid[1]),
    .peer_ack          (peer_ack[11:6]),
    .peer_credit_class (peer_credit_class[5:3]),
    .peer_credit       (peer_credit[15:8]),
    .delivered_count   (delivered_count),
    .deliver_next      (deliver_next),
    .lane_locked       (lane_locked[7:4]),
    .rx_aligned        (rx_aligned[1]),
    .rx_crc_error      (rx_crc_error[1]),
    .rx_seq_drop       (rx_seq_drop[1])
  );

  chan u_chan_2 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .rx_clk            (rx_clk_2),
    .rx_rst_n          (rx_rst_n_2),
    .tx_clk            (tx_clk_2),
    .tx_rst_n          (tx_rst_n_2),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:24]),
    .scan_out          (scan_out[35:24]),
    .phy_rx_data       (phy_rx_data_2),
    .phy_rx_valid      (phy_rx_valid_2),
    .phy_tx_data       (phy_tx_data_2),
    .chan_id           (2'd2),
    .txc_valid         (txc_valid[2]),
    .txc_pair          (txc_pair[5:4]),
    .txc_data          (txc_data[383:256]),
    .txc_seq           (txc_seq[23:16]),
    .txc_bytes_m1      (txc_bytes_m1[17:12]),
    .txc_last          (txc_last[2]),
    .txc_class         (txc_class[8:6]),
    .txc_free          (txc_free[2]),
    .rxc_phase         (rxc_phase[5:4]),
    .rxc_valid         (rxc_valid[2]),
    .rxc_pair          (rxc_pair[5:4]),
    .rxc_end           (rxc_end[2]),
    .rxc_data          (rxc_data[383:256]),
    .rxc_seq           (rxc_seq[23:16]),
    .rxc_bytes_m1      (rxc_bytes_m1[17:12]),
    .rxc_last          (rxc_last[2]),
    .rxc_class         (rxc_class[8:6]),
    .peer_valid        (peer_valid[2]),
    .peer_ack          (peer_ack[17:12]),
    .peer_credit_class (peer_credit_class[8:6]),
    .peer_credit       (peer_credit[23:16]),
    .delivered_count   (delivered_count),
    .deliver_next      (deliver_next),
    .lane_locked       (lane_locked[11:8]),
    .rx_aligned        (rx_aligned[2]),
    .rx_crc_error      (rx_crc_error[2]),
    .rx_seq_drop       (rx_seq_drop[2])
  );

  chan u_chan_3 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .rx_clk            (rx_clk_3),
    .rx_rst_n          (rx_rst_n_3),
    .tx_clk            (tx_clk_3),
    .tx_rst_n          (tx_rst_n_3),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:36]),
    .scan_out          (scan_out[47:36]),
    .phy_rx_data       (phy_rx_data_3),
    .phy_rx_valid      (phy_rx_valid_3),
    .phy_tx_data       (phy_tx_data_3),
    .chan_id           (2'd3),
    .txc_valid         (txc_valid[3]),
    .txc_pair          (txc_pair[7:6]),
    .txc_data          (txc_data[511:384]),
    .txc_seq           (txc_seq[31:24]),
    .txc_bytes_m1      (txc_bytes_m1[23:18]),
    .txc_last          (txc_last[3]),
    .txc_class         (txc_class[11:9]),
    .txc_free          (txc_free[3]),
    .rxc_phase         (rxc_phase[7:6]),
    .rxc_valid         (rxc_valid[3]),
    .rxc_pair          (rxc_pair[7:6]),
    .rxc_end           (rxc_end[3]),
    .rxc_data          (rxc_data[511:384]),
    .rxc_seq           (rxc_seq[31:24]),
    .rxc_bytes_m1      (rxc_bytes_m1[23:18]),
    .rxc_last          (rxc_last[3]),
    .rxc_class         (rxc_class[11:9]),
    .peer_valid        (peer_valid[3]),
    .peer_ack          (peer_ack[23:18]),
    .peer_credit_class (peer_credit_class[11:9]),
    .peer_credit       (peer_credit[31:24]),
    .delivered_count   (delivered_count),
    .deliver_next      (deliver_next),
    .lane_locked       (lane_locked[15:12]),
    .rx_aligned        (rx_aligned[3]),
    .rx_crc_error      (rx_crc_error[3]),
    .rx_seq_drop       (rx_seq_drop[3])
  );

  assign scan_out[SCAN_PORTS-1:4*CHAN_SCAN_CHAINS] = '0;

  // segmenter, scheduler and retransmit store
  top_tx u_top_tx (
    .core_clk              (core_clock),
    .rst_n                 (core_rst_n_core),
    .scan_en               (scan_en),
    .sw_tx_valid           (sw_tx_valid),
    .sw_tx_ready           (sw_tx_ready),
    .sw_tx_data            (sw_tx_data),
    .sw_tx_start           (sw_tx_start),
    .sw_tx_end             (sw_tx_end),
    .sw_tx_bytes           (sw_tx_bytes),
    .sw_tx_class           (sw_tx_class),
    .txc_valid             (txc_valid),
    .txc_pair              (txc_pair),
    .txc_data              (txc_data),
    .txc_seq               (txc_seq),
    .txc_bytes_m1          (txc_bytes_m1),
    .txc_last              (txc_last),
    .txc_class             (txc_class),
    .txc_free              (txc_free),
    .peer_valid            (peer_valid),
    .peer_ack              (peer_ack),
    .peer_credit_class     (peer_credit_class),
    .peer_credit           (peer_credit),
    .replay_timeout        (replay_timeout),
    .class_limit           (class_limit),
    .cells_sent_pulse      (cells_sent_pulse),
    .replay_pulse          (replay_pulse),
    .framing_error_pulse   (framing_error_pulse)
  );

  // write crossbar, reorder store and delivery
  top_rx u_top_rx (
    .core_clk              (core_clock),
    .rst_n                 (core_rst_n_core),
    .scan_en               (scan_en),
    .rxc_phase             (rxc_phase),
    .rxc_valid             (rxc_valid),
    .rxc_pair              (rxc_pair),
    .rxc_end               (rxc_end),
    .rxc_data              (rxc_data),
    .rxc_seq               (rxc_seq),
    .rxc_bytes_m1          (rxc_bytes_m1),
    .rxc_last              (rxc_last),
    .rxc_class             (rxc_class),
    .sw_rx_valid           (sw_rx_valid),
    .sw_rx_ready           (sw_rx_ready),
    .sw_rx_data            (sw_rx_data),
    .sw_rx_start           (sw_rx_start),
    .sw_rx_end             (sw_rx_end),
    .sw_rx_bytes           (sw_rx_bytes),
    .sw_rx_class           (sw_rx_class),
    .delivered_count       (delivered_count),
    .deliver_next          (deliver_next),
    .cells_delivered_pulse (cells_delivered_pulse)
  );

  // registers
  top_regs u_top_regs (
    .cfg_clk               (cfg_clock),
    .cfg_rst_n             (cfg_rst_n_cfg),
    .core_rst_n_cfg        (core_rst_n_cfg),
    .cfg_req               (cfg_req),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .core_clk              (core_clock),
    .core_rst_n            (core_rst_n_core),
    .lane_locked           (lane_locked),
    .rx_aligned            (rx_aligned),
    .crc_error_pulse       (rx_crc_error),
    .seq_drop_pulse        (rx_seq_drop),
    .replay_pulse          (replay_pulse),
    .cells_sent_pulse      (cells_sent_pulse),
    .cells_delivered_pulse (cells_delivered_pulse),
    .framing_error_pulse   (framing_error_pulse),
    .replay_timeout        (replay_timeout),
    .class_limit           (class_limit)
  );

endmodule
