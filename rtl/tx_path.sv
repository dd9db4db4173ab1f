// Transmit path of a channel partition. Cells from the top wait in the cell buffer, and the
// framer, packer and scrambler turn them into two scrambled blocks a cycle, written to lanes 0-1
// and lanes 2-3 on alternate cycles. The whole core_clk pipeline advances only in cycles where
// the lane pair due next has room, so the framer, which is slightly faster, runs at the lane
// rate. The lane FIFOs hand the blocks to the lockstep lanes in tx_clk.
module tx_path
  import lichen_pkg::*;
(
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         scan_en,
  input  logic         core_rst_n_core,
  input  logic         tx_rst_n_tx,
  input  logic         tx_rst_n_core,
  input  logic         core_rst_n_tx,

  // transmit cells from the top
  input  logic         txc_valid,
  input  logic [1:0]   txc_pair,
  input  logic [127:0] txc_data,
  input  logic [7:0]   txc_seq,
  input  logic [5:0]   txc_bytes_m1,
  input  logic         txc_last,
  input  logic [2:0]   txc_class,
  output logic         txc_free,

  // control block contents
  input  logic [63:0]  delivered_count,
  input  logic [1:0]   chan_id,
  input  logic [5:0]   local_ack,

  output logic [127:0] phy_tx_data
);

  localparam int SLOT_BITS = $clog2(TX_CELL_SLOTS);

  // The lane FIFOs restart as one unit, so each side stays in reset while either domain is.
  logic write_rst_n;
  logic read_rst_n;

  assign write_rst_n = core_rst_n_core && tx_rst_n_core;
  assign read_rst_n  = tx_rst_n_tx && core_rst_n_tx;

  // cell buffer
  logic                 cell_ready;
  logic                 cell_taken;
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0]           read_pair;
  logic [127:0]         read_data;
  logic [SLOT_BITS-1:0] descriptor_slot;
  logic [7:0]           descriptor_seq;
  logic [5:0]           descriptor_bytes_m1;
  logic                 descriptor_last;
  logic [2:0]           descriptor_class;
  logic                 slot_release;

  tx_cell_buffer u_cell_buffer (
    .scan_en             (scan_en),
    .clk                 (core_clk),
    .rst_n               (core_rst_n_core),
    .txc_valid           (txc_valid),
    .txc_pair            (txc_pair),
    .txc_data            (txc_data),
    .txc_seq             (txc_seq),
    .txc_bytes_m1        (txc_bytes_m1),
    .txc_last            (txc_last),
    .txc_class           (txc_class),
    .txc_free            (txc_free),
    .cell_ready          (cell_ready),
    .cell_taken          (cell_taken),
    .read_slot           (read_slot),
    .read_pair           (read_pair),
    .read_data           (read_data),
    .descriptor_slot     (descriptor_slot),
    .descriptor_seq      (descriptor_seq),
    .descriptor_bytes_m1 (descriptor_bytes_m1),
    .descriptor_last     (descriptor_last),
    .descriptor_class    (descriptor_class),
    .slot_release        (slot_release)
  );

  // framer
  logic         advance;
  logic         item_valid;
  logic         item_shift;
  logic         item_pair;
  logic [127:0] item_pair_data;
  logic         item_control;
  logic [63:0]  item_control_block;
  logic [63:0]  item_idle_block;

  tx_framer u_framer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_core),
    .advance             (advance),
    .chan_id             (chan_id),
    .local_ack           (local_ack),
    .delivered_count     (delivered_count),
    .cell_ready          (cell_ready),
    .cell_taken          (cell_taken),
    .read_slot           (read_slot),
    .read_pair           (read_pair),
    .read_data           (read_data),
    .descriptor_slot     (descriptor_slot),
    .descriptor_seq      (descriptor_seq),
    .descriptor_bytes_m1 (descriptor_bytes_m1),
    .descriptor_last     (descriptor_last),
    .descriptor_class    (descriptor_class),
    .slot_release        (slot_release),
    .item_valid          (item_valid),
    .item_shift          (item_shift),
    .item_pair           (item_pair),
    .item_pair_data      (item_pair_data),
    .item_control        (item_control),
    .item_control_block  (item_control_block),
    .item_idle_block     (item_idle_block)
  );

  // packer
  logic        packed_valid;
  logic [65:0] packed_block_0;
  logic [65:0] packed_block_1;

  tx_packer u_packer (
    .clk                (core_clk),
    .rst_n              (core_rst_n_core),
    .advance            (advance),
    .item_valid         (item_valid),
    .item_shift         (item_shift),
    .item_pair          (item_pair),
    .item_pair_data     (item_pair_data),
    .item_control       (item_control),
    .item_control_block (item_control_block),
    .item_idle_block    (item_idle_block),
    .packed_valid       (packed_valid),
    .packed_block_0     (packed_block_0),
    .packed_block_1     (packed_block_1)
  );

  // scrambler
  logic        lane_write;
  logic [65:0] scrambled_block_0;
  logic [65:0] scrambled_block_1;

  tx_scrambler u_scrambler (
    .clk               (core_clk),
    .rst_n             (core_rst_n_core),
    .advance           (lane_write),
    .plain_block_0     (packed_block_0),
    .plain_block_1     (packed_block_1),
    .scrambled_block_0 (scrambled_block_0),
    .scrambled_block_1 (scrambled_block_1)
  );

  // Pair write control. The stall is taken straight from the FIFO flags rather than from a
  // register, because one more cycle in the refill loop would let a depth-4 FIFO run dry.
  logic       write_phase;
  logic [3:0] lane_full;
  logic       pair_full;

  assign pair_full  = write_phase ? (lane_full[2] || lane_full[3]) : (lane_full[0] || lane_full[1]);
  assign advance    = write_rst_n && !pair_full;
  assign lane_write = advance && packed_valid;

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      write_phase <= 1'b0;
    end else if (lane_write) begin
      write_phase <= !write_phase;
    end
  end

  // lane FIFOs
  logic [3:0]       lane_empty;
  logic [3:0][65:0] lane_block;
  logic             lane_pop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    tx_lane_fifo u_fifo (
      .scan_en      (scan_en),
      .write_clk    (core_clk),
      .write_rst_n  (write_rst_n),
      .write_enable (lane_write && write_phase == 1'(lane / 2)),
      .write_block  ((lane % 2 == 1) ? scrambled_block_1 : scrambled_block_0),
      .full         (lane_full[lane]),
      .read_clk     (tx_clk),
      .read_rst_n   (read_rst_n),
      .read_enable  (lane_pop),
      .read_block   (lane_block[lane]),
      .empty        (lane_empty[lane])
    );
  end

  // lanes
  tx_lanes u_lanes (
    .clk         (tx_clk),
    .rst_n       (read_rst_n),
    .lane_empty  (lane_empty),
    .lane_block  (lane_block),
    .lane_pop    (lane_pop),
    .phy_tx_data (phy_tx_data)
  );

endmodule
