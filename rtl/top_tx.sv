// Transmit side of the top: switch-core beats to numbered cells, retransmit store and channels.
// Beats are numbered in sequence and written into the retransmit store, and cell s is sent
// on channel s mod 4. Each channel replays from its oldest unacknowledged cell on a timeout,
// and a rotating crossbar reads the store for all four channels at one read per bank a cycle.
module top_tx (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // switch core
  input  logic         sw_tx_valid,
  output logic         sw_tx_ready,
  input  logic [511:0] sw_tx_data,
  input  logic         sw_tx_start,
  input  logic         sw_tx_end,
  input  logic [6:0]   sw_tx_bytes,
  input  logic [2:0]   sw_tx_class,

  // cells to the partitions, channel c in slice c
  output logic [3:0]       txc_valid,
  output logic [4*2-1:0]   txc_pair,
  output logic [4*128-1:0] txc_data,
  output logic [4*8-1:0]   txc_seq,
  output logic [4*6-1:0]   txc_bytes_m1,
  output logic [3:0]       txc_last,
  output logic [4*3-1:0]   txc_class,
  input  logic [3:0]       txc_free,

  // received control blocks
  input  logic [3:0]     peer_valid,
  input  logic [4*6-1:0] peer_ack,
  input  logic [4*3-1:0] peer_credit_class,
  input  logic [4*8-1:0] peer_credit,

  // registers
  input  logic [15:0]  replay_timeout,
  input  logic [63:0]  class_limit,
  output logic         cells_sent_pulse,
  output logic [3:0]   replay_pulse,
  output logic         framing_error_pulse
);

  logic         head_valid;
  logic [511:0] head_data;
  logic         head_start;
  logic         head_end;
  logic [5:0]   head_bytes;
  logic [2:0]   head_class;
  logic         head_take;

  logic [7:0]   credit_ok;
  logic [7:0]   next_seq;
  logic [23:0]  oldest_index;
  logic [3:0]   issue_valid;
  logic [23:0]  issue_index;
  logic [19:0]  issue_slot;

  logic         write_enable;
  logic [6:0]   write_address;
  logic [511:0] write_data;
  logic [9:0]   write_descriptor;
  logic [3:0]   read_enable;
  logic [27:0]  read_address;
  logic [511:0] read_data;
  logic [9:0]   read_descriptor;

  top_tx_input u_input (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sw_tx_valid (sw_tx_valid),
    .sw_tx_ready (sw_tx_ready),
    .sw_tx_data  (sw_tx_data),
    .sw_tx_start (sw_tx_start),
    .sw_tx_end   (sw_tx_end),
    .sw_tx_bytes (sw_tx_bytes),
    .sw_tx_class (sw_tx_class),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_start  (head_start),
    .head_end    (head_end),
    .head_bytes  (head_bytes),
    .head_class  (head_class),
    .head_take   (head_take)
  );

  top_segmenter u_segmenter (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_start          (head_start),
    .head_end            (head_end),
    .head_bytes          (head_bytes),
    .head_class          (head_class),
    .head_take           (head_take),
    .credit_ok           (credit_ok),
    .oldest_index        (oldest_index),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .next_seq            (next_seq),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_descriptor    (write_descriptor),
    .cells_sent_pulse    (cells_sent_pulse),
    .framing_error_pulse (framing_error_pulse)
  );

  top_credit u_credit (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .take              (head_take),
    .take_class        (head_class),
    .peer_valid        (peer_valid),
    .peer_credit_class (peer_credit_class),
    .peer_credit       (peer_credit),
    .class_limit       (class_limit),
    .credit_ok         (credit_ok)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    top_scheduler #(
      .CHANNEL (2'(c))
    ) u_scheduler (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .next_seq       (next_seq),
      .txc_free       (txc_free[c]),
      .peer_valid     (peer_valid[c]),
      .peer_ack       (peer_ack[6*c +: 6]),
      .replay_timeout (replay_timeout),
      .oldest_index   (oldest_index[6*c +: 6]),
      .issue_valid    (issue_valid[c]),
      .issue_index    (issue_index[6*c +: 6]),
      .replay_pulse   (replay_pulse[c])
    );

    assign issue_slot[5*c +: 5] = issue_index[6*c +: 5];
  end

  top_retx_store u_store (
    .clk              (core_clk),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_descriptor (write_descriptor),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_descriptor  (read_descriptor)
  );

  top_read_xbar u_read_xbar (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_descriptor (read_descriptor),
    .txc_valid       (txc_valid),
    .txc_pair        (txc_pair),
    .txc_data        (txc_data),
    .txc_seq         (txc_seq),
    .txc_bytes_m1    (txc_bytes_m1),
    .txc_last        (txc_last),
    .txc_class       (txc_class)
  );

endmodule
