// Deskew reader of the four lane FIFOs
//
// After a core reset the reader discards blocks for FLUSH_CYCLES cycles. In the
// marker wait each lane is drained up to a marker and held there, and once all
// four heads are markers they are dropped together. Aligned, the reader pops a
// row from all four lanes once every lane has a block, passes lanes 0-1 on at
// once and lanes 2-3 in the next cycle, and drops the marker row by its counted
// position. A marker missing at its row in two intervals in a row, an overflow,
// a lane out of lock or an rx_clk reset sends it back to the marker wait.
module rx_deskew (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lanes_rst_n,
  input  logic [3:0]        lane_locked_rx,
  input  logic [3:0]        lane_overflow,
  input  logic [3:0]        head_valid,
  input  logic [3:0][65:0]  head,
  output logic [3:0]        pop,
  output logic              read_behind,

  output logic [3:0]        lane_locked,
  output logic              aligned,
  output logic              out_valid,
  output logic [1:0]        out_control,
  output logic [127:0]      out_payload
);

  import lichen_pkg::*;

  localparam int ROW_WIDTH = $clog2(AM_INTERVAL > FLUSH_CYCLES ? AM_INTERVAL : FLUSH_CYCLES);

  logic                 flushing;
  logic [ROW_WIDTH-1:0] row;
  logic                 second_half;
  logic                 marker_missed;
  logic                 discard;
  logic [3:0]           head_marker;
  logic                 all_markers;
  logic                 row_ready;
  logic                 marker_row;
  logic                 row_markers;
  logic [64:0]          first_head;
  logic [64:0]          second_head;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lock_sync
    lib_sync u_lock_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (lane_locked_rx[lane]),
      .q     (lane_locked[lane])
    );
  end

  // head status
  assign discard    = flushing | (|lane_overflow) | ~(&lane_locked) | ~lanes_rst_n;
  assign row_ready  = ~second_half & (&head_valid);
  assign marker_row = row == '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign head_marker[lane] = head_valid[lane] & head[lane][65];
  end

  assign all_markers = &head_marker;
  assign row_markers = head[0][65] & head[1][65] & head[2][65] & head[3][65];

  // Lanes 2-3 are popped with lanes 0-1 and read one cycle behind their
  // pointers, so the whole row frees its entries together. A round trip of
  // one more cycle would overflow the FIFOs at depth 3.
  assign read_behind = second_half;
  assign first_head  = second_half ? head[2][64:0] : head[0][64:0];
  assign second_head = second_half ? head[3][64:0] : head[1][64:0];

  // pops
  always_comb begin
    if (discard)
      pop = head_valid;
    else if (!aligned)
      pop = all_markers ? 4'b1111 : head_valid & ~head_marker;
    else
      pop = {4{row_ready}};
  end

  // reader state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing      <= 1'b1;
      aligned       <= 1'b0;
      row           <= '0;
      second_half   <= 1'b0;
      marker_missed <= 1'b0;
    end else if (flushing) begin
      row <= row + 1'b1;
      if (row == ROW_WIDTH'(FLUSH_CYCLES - 1))
        flushing <= 1'b0;
    end else if (!aligned) begin
      if (!discard && all_markers) begin
        aligned       <= 1'b1;
        row           <= ROW_WIDTH'(1);
        second_half   <= 1'b0;
        marker_missed <= 1'b0;
      end
    end else if (discard) begin
      aligned     <= 1'b0;
      second_half <= 1'b0;
    end else if (second_half) begin
      second_half <= 1'b0;
      row         <= (row == ROW_WIDTH'(AM_INTERVAL - 1)) ? '0 : row + 1'b1;
    end else if (row_ready) begin
      // Leave for the marker wait with second_half clear. Otherwise lanes 2-3
      // are read one entry behind in the wait and align one block ahead.
      if (marker_row && marker_missed && !row_markers) begin
        aligned     <= 1'b0;
        second_half <= 1'b0;
      end else begin
        second_half <= 1'b1;
      end
      if (marker_row)
        marker_missed <= ~row_markers;
    end
  end

  // block pair to the descrambler
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= aligned & ~discard & (second_half | row_ready) & ~marker_row;
  end

  always_ff @(posedge clk) begin
    out_control <= {second_head[64], first_head[64]};
    out_payload <= {second_head[63:0], first_head[63:0]};
  end

endmodule
