// The four transmit lanes in tx_clk, run as one unit so that they stay in lockstep. The unit
// starts once every lane FIFO holds a block, sends a marker row in slot 0 of every AM_INTERVAL
// slots and a FIFO row in the others, and turns each lane's blocks into 32-bit words, bit 0
// first. A FIFO row missing at its slot stops all four lanes, and they start again the same way.
module tx_lanes
  import lichen_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_empty,
  input  logic [3:0][65:0] lane_block,
  output logic             lane_pop,
  output logic [127:0]     phy_tx_data
);

  localparam int SLOT_BITS = $clog2(AM_INTERVAL);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT    = SLOT_BITS'(AM_INTERVAL - 1);
  localparam logic [65:0]          MARKER_BLOCK = {AM_PATTERN, SYNC_CONTROL};

  // Bits held in each gearbox, in units of two bits, since 66-bit blocks keep every offset even.
  logic [5:0]           fill;
  logic [5:0]           fill_next;
  logic                 running;
  logic [SLOT_BITS-1:0] slot;
  logic                 marker_due;
  logic                 need_block;
  logic                 rows_ready;
  logic                 underflow;
  logic                 sending;

  assign rows_ready = lane_empty == 4'b0000;
  assign underflow  = running && need_block && !marker_due && !rows_ready;
  assign lane_pop   = running && need_block && !marker_due && rows_ready;
  assign sending    = running && !underflow;

  // start and stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (running) begin
      running <= !underflow;
    end else begin
      running <= rows_ready;
    end
  end

  // slot count and gearbox fill, shared by the lanes
  always_comb begin
    if (!rst_n || !running)
      fill_next = 6'd0;
    else if (need_block)
      fill_next = fill + 6'd17;
    else
      fill_next = fill - 6'd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      slot       <= '0;
      marker_due <= 1'b1;
    end else if (need_block) begin
      slot       <= (slot == LAST_SLOT) ? '0 : slot + 1'b1;
      marker_due <= slot == LAST_SLOT;
    end
  end

  // Held bits above the fill level are stale, so the new block replaces them.
  // The fill compares are registered with the fill, because need_block and the
  // mask drive every bit of all four gearboxes.
  logic [29:0] held_mask;

  always_ff @(posedge clk) begin
    fill       <= fill_next;
    need_block <= fill_next < 6'd16;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      held_mask[bit_index] <= 6'(bit_index / 2) < fill_next;
    end
  end

  // per-lane gearbox and output register
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [65:0] block;
    logic [95:0] shifted;
    logic [95:0] merged;
    logic [63:0] held;
    logic [31:0] word;
    logic [31:0] word_q;

    assign block   = marker_due ? MARKER_BLOCK : lane_block[lane];
    assign shifted = {30'd0, block} << {fill[3:0], 1'b0};
    assign merged  = {shifted[95:30], (held[29:0] & held_mask) | (shifted[29:0] & ~held_mask)};
    assign word    = need_block ? merged[31:0] : held[31:0];

    always_ff @(posedge clk) begin
      held[31:0]  <= need_block ? merged[63:32] : held[63:32];
      held[63:32] <= merged[95:64];
    end

    // Outside a run the lanes send zeros, which carry no valid sync header, so the far
    // receiver stays unlocked rather than taking stale or partial blocks.
    always_ff @(posedge clk) begin
      word_q <= sending ? word : 32'd0;
    end

    assign phy_tx_data[32*lane +: 32] = word_q;
  end

endmodule
