// Channel partition: clock selection, reset synchronizers, and the receive and transmit paths
module chan
  import lichen_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          rx_clk,
  input  logic                          rx_rst_n,
  input  logic                          tx_clk,
  input  logic                          tx_rst_n,
  input  logic                          test_clk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAN_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAN_SCAN_CHAINS-1:0]   scan_out,
  // PHY receive (south)
  input  logic [127:0]                  phy_rx_data,
  input  logic [3:0]                    phy_rx_valid,
  // PHY transmit (south)
  output logic [127:0]                  phy_tx_data,
  // static configuration (north)
  input  logic [1:0]                    chan_id,
  // transmit cells from the top (north)
  input  logic                          txc_valid,
  input  logic [1:0]                    txc_pair,
  input  logic [127:0]                  txc_data,
  input  logic [7:0]                    txc_seq,
  input  logic [5:0]                    txc_bytes_m1,
  input  logic                          txc_last,
  input  logic [2:0]                    txc_class,
  output logic                          txc_free,
  // received cells to the top (north)
  input  logic [1:0]                    rxc_phase,
  output logic                          rxc_valid,
  output logic [1:0]                    rxc_pair,
  output logic                          rxc_end,
  output logic [127:0]                  rxc_data,
  output logic [7:0]                    rxc_seq,
  output logic [5:0]                    rxc_bytes_m1,
  output logic                          rxc_last,
  output logic [2:0]                    rxc_class,
  // from received control blocks with good CRC (north)
  output logic                          peer_valid,
  output logic [5:0]                    peer_ack,
  output logic [2:0]                    peer_credit_class,
  output logic [7:0]                    peer_credit,
  // for outgoing control blocks and the acceptance window (north)
  input  logic [63:0]                   delivered_count,
  input  logic [7:0]                    deliver_next,
  // status (north)
  output logic [3:0]                    lane_locked,
  output logic                          rx_aligned,
  output logic                          rx_crc_error,
  output logic                          rx_seq_drop
);

  // clock roots
  logic core_clk_root;
  logic rx_clk_root;
  logic tx_clk_root;

  lib_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (core_clk_root)
  );

  lib_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (rx_clk_root)
  );

  lib_clock_mux u_tx_clock_mux (
    .func_clk  (tx_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (tx_clk_root)
  );

  // resets, each named by source and receiving domain
  logic core_rst_n_core;
  logic rx_rst_n_rx;
  logic tx_rst_n_tx;
  logic rx_rst_n_core;
  logic tx_rst_n_core;
  logic core_rst_n_rx;
  logic core_rst_n_tx;

  lib_reset_sync u_core_reset_core (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_core)
  );

  lib_reset_sync u_rx_reset_rx (
    .clk       (rx_clk_root),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_rx)
  );

  lib_reset_sync u_tx_reset_tx (
    .clk       (tx_clk_root),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_n_tx)
  );

  lib_reset_sync u_rx_reset_core (
    .clk       (core_clk_root),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_core)
  );

  lib_reset_sync u_tx_reset_core (
    .clk       (core_clk_root),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_n_core)
  );

  lib_reset_sync u_core_reset_rx (
    .clk       (rx_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_rx)
  );

  lib_reset_sync u_core_reset_tx (
    .clk       (tx_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_tx)
  );

  // receive path
  logic [5:0] local_ack;

  rx_path u_rx_path (
    .core_clk          (core_clk_root),
    .rx_clk            (rx_clk_root),
    .scan_en           (scan_en),
    .core_rst_n_core   (core_rst_n_core),
    .rx_rst_n_rx       (rx_rst_n_rx),
    .rx_rst_n_core     (rx_rst_n_core),
    .core_rst_n_rx     (core_rst_n_rx),
    .phy_rx_data       (phy_rx_data),
    .phy_rx_valid      (phy_rx_valid),
    .chan_id           (chan_id),
    .deliver_next      (deliver_next),
    .rxc_phase         (rxc_phase),
    .rxc_valid         (rxc_valid),
    .rxc_pair          (rxc_pair),
    .rxc_end           (rxc_end),
    .rxc_data          (rxc_data),
    .rxc_seq           (rxc_seq),
    .rxc_bytes_m1      (rxc_bytes_m1),
    .rxc_last          (rxc_last),
    .rxc_class         (rxc_class),
    .peer_valid        (peer_valid),
    .peer_ack          (peer_ack),
    .peer_credit_class (peer_credit_class),
    .peer_credit       (peer_credit),
    .lane_locked       (lane_locked),
    .rx_aligned        (rx_aligned),
    .rx_crc_error      (rx_crc_error),
    .rx_seq_drop       (rx_seq_drop),
    .local_ack         (local_ack)
  );

  // transmit path
  tx_path u_tx_path (
    .core_clk        (core_clk_root),
    .tx_clk          (tx_clk_root),
    .scan_en         (scan_en),
    .core_rst_n_core (core_rst_n_core),
    .tx_rst_n_tx     (tx_rst_n_tx),
    .tx_rst_n_core   (tx_rst_n_core),
    .core_rst_n_tx   (core_rst_n_tx),
    .txc_valid       (txc_valid),
    .txc_pair        (txc_pair),
    .txc_data        (txc_data),
    .txc_seq         (txc_seq),
    .txc_bytes_m1    (txc_bytes_m1),
    .txc_last        (txc_last),
    .txc_class       (txc_class),
    .txc_free        (txc_free),
    .delivered_count (delivered_count),
    .chan_id         (chan_id),
    .local_ack       (local_ack),
    .phy_tx_data     (phy_tx_data)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
