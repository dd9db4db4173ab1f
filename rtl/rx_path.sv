// Receive path of a channel partition
//
// Four lanes are captured, locked and written into elastic FIFOs on rx_clk.
// In core_clk the deskew reader takes two blocks a cycle, then one stage
// descrambles and delineates, two stages check the CRC, and the cell buffer
// accepts cells in sequence and sends them to the top.
module rx_path (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         scan_en,
  input  logic         core_rst_n_core,
  input  logic         rx_rst_n_rx,
  input  logic         rx_rst_n_core,
  input  logic         core_rst_n_rx,

  input  logic [127:0] phy_rx_data,
  input  logic [3:0]   phy_rx_valid,

  input  logic [1:0]   chan_id,
  input  logic [7:0]   deliver_next,

  input  logic [1:0]   rxc_phase,
  output logic         rxc_valid,
  output logic [1:0]   rxc_pair,
  output logic         rxc_end,
  output logic [127:0] rxc_data,
  output logic [7:0]   rxc_seq,
  output logic [5:0]   rxc_bytes_m1,
  output logic         rxc_last,
  output logic [2:0]   rxc_class,

  output logic         peer_valid,
  output logic [5:0]   peer_ack,
  output logic [2:0]   peer_credit_class,
  output logic [7:0]   peer_credit,

  output logic [3:0]   lane_locked,
  output logic         rx_aligned,
  output logic         rx_crc_error,
  output logic         rx_seq_drop,
  output logic [5:0]   local_ack
);

  import lichen_pkg::*;

  logic              write_rst_n;
  logic              read_rst_n;
  logic [3:0]        lane_locked_rx;
  logic [3:0]        lane_overflow;
  logic [3:0]        head_valid;
  logic [3:0][65:0]  head;
  logic [3:0]        pop;
  logic              read_behind;

  logic              pair_valid;
  logic [1:0]        pair_control;
  logic [127:0]      pair_scrambled;
  logic [127:0]      pair_plain;

  logic              word_valid;
  logic [1:0]        word_index;
  logic [127:0]      word;
  logic              end_valid;
  logic              end_second;
  logic [1:0]        idle_valid;
  logic              framing_error;
  logic [63:0]       payload_first;
  logic [63:0]       payload_second;

  logic              end_check;
  logic              end_crc_good;
  logic [31:0]       end_header;
  logic              idle_report;
  logic [5:0]        idle_ack;
  logic [7:0]        idle_credit;
  logic [2:0]        idle_class_base;
  logic              check_error;

  // Both pointer sets stay in reset while either domain is in reset.
  assign write_rst_n = rx_rst_n_rx & core_rst_n_rx;
  assign read_rst_n  = rx_rst_n_core & core_rst_n_core;

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rx_lane #(
      .DEPTH (ELASTIC_DEPTH)
    ) u_lane (
      .scan_en     (scan_en),
      .rx_clk      (rx_clk),
      .rx_rst_n    (rx_rst_n_rx),
      .write_rst_n (write_rst_n),
      .phy_data    (phy_rx_data[32*lane +: 32]),
      .phy_valid   (phy_rx_valid[lane]),
      .locked      (lane_locked_rx[lane]),
      .core_clk    (core_clk),
      .read_rst_n  (read_rst_n),
      .pop         (pop[lane]),
      .read_behind (lane >= 2 ? read_behind : 1'b0),
      .head_valid  (head_valid[lane]),
      .head        (head[lane]),
      .overflow    (lane_overflow[lane])
    );
  end

  // deskew
  rx_deskew u_deskew (
    .clk            (core_clk),
    .rst_n          (core_rst_n_core),
    .lanes_rst_n    (rx_rst_n_core),
    .lane_locked_rx (lane_locked_rx),
    .lane_overflow  (lane_overflow),
    .head_valid     (head_valid),
    .head           (head),
    .pop            (pop),
    .read_behind    (read_behind),
    .lane_locked    (lane_locked),
    .aligned        (rx_aligned),
    .out_valid      (pair_valid),
    .out_control    (pair_control),
    .out_payload    (pair_scrambled)
  );

  // descramble and delineate
  rx_descrambler u_descrambler (
    .clk       (core_clk),
    .valid     (pair_valid),
    .scrambled (pair_scrambled),
    .plain     (pair_plain)
  );

  rx_delineator u_delineator (
    .clk            (core_clk),
    .rst_n          (core_rst_n_core),
    .restart        (~rx_aligned),
    .in_valid       (pair_valid),
    .in_control     (pair_control),
    .in_payload     (pair_plain),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word           (word),
    .end_valid      (end_valid),
    .end_second     (end_second),
    .idle_valid     (idle_valid),
    .framing_error  (framing_error),
    .payload_first  (payload_first),
    .payload_second (payload_second)
  );

  // CRC check
  rx_crc_check u_crc_check (
    .clk             (core_clk),
    .rst_n           (core_rst_n_core),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word            (word),
    .end_valid       (end_valid),
    .end_second      (end_second),
    .idle_valid      (idle_valid),
    .framing_error   (framing_error),
    .payload_first   (payload_first),
    .payload_second  (payload_second),
    .end_check       (end_check),
    .end_crc_good    (end_crc_good),
    .end_header      (end_header),
    .idle_report     (idle_report),
    .idle_ack        (idle_ack),
    .idle_credit     (idle_credit),
    .idle_class_base (idle_class_base),
    .error           (check_error)
  );

  // acceptance and transfer
  rx_cell_buffer u_cell_buffer (
    .clk               (core_clk),
    .rst_n             (core_rst_n_core),
    .scan_en           (scan_en),
    .chan_id           (chan_id),
    .deliver_next      (deliver_next),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word              (word),
    .cell_end          (end_valid),
    .end_check         (end_check),
    .end_crc_good      (end_crc_good),
    .end_header        (end_header),
    .idle_report       (idle_report),
    .idle_ack          (idle_ack),
    .idle_credit       (idle_credit),
    .idle_class_base   (idle_class_base),
    .check_error       (check_error),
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
    .rx_crc_error      (rx_crc_error),
    .rx_seq_drop       (rx_seq_drop),
    .local_ack         (local_ack)
  );

endmodule
