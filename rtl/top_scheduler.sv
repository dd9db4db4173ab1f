// Transmit scheduler of one channel, go-back-N over the cells s with s mod 4 == CHANNEL.
// Cells are counted by index (s = {index, CHANNEL}). The channel starts a cell when its
// last read is ending, a numbered cell is waiting and the partition has a free cell slot,
// and issues one read a cycle for four cycles. Acknowledgements move the oldest cell, and
// the replay timer rewinds the next cell to the oldest one when it runs out.
module top_scheduler #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  next_seq,
  input  logic        txc_free,
  input  logic        peer_valid,
  input  logic [5:0]  peer_ack,
  input  logic [15:0] replay_timeout,

  output logic [5:0]  oldest_index,
  output logic        issue_valid,
  output logic [5:0]  issue_index,
  output logic        replay_pulse
);

  logic        free;
  logic        ack_valid;
  logic [5:0]  ack_index;
  logic [5:0]  end_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  row_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0]  next_index;
  logic [5:0]  limit_index;
  logic [2:0]  slot_credits;
  logic [1:0]  issue_count;
  logic [15:0] timer;
  logic        expired;

  logic [5:0]  ack_distance;
  logic [5:0]  limit_distance;
  logic [5:0]  next_distance;
  logic        ack_accept;
  logic        outstanding;
  logic        replay_start;
  logic        read_ending;
  logic        start;
  logic        timer_restart;

  // inputs from the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free      <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      free      <= txc_free;
      ack_valid <= peer_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_index <= peer_ack;
  end

  // numbered cells of this channel
  // One cycle late on purpose, so a cell is never read before its write has reached the macro.
  assign row_sum = {1'b0, next_seq[1:0]} + (3'd3 - {1'b0, CHANNEL});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_index <= 6'd0;
    end else begin
      end_index <= next_seq[7:2] + {5'd0, row_sum[2]};
    end
  end

  // acknowledgement
  assign ack_distance   = ack_index - oldest_index;
  assign limit_distance = limit_index - oldest_index;
  assign next_distance  = next_index - oldest_index;
  assign ack_accept     = ack_valid & (ack_distance != 6'd0) & (ack_distance <= limit_distance);
  assign outstanding    = oldest_index != limit_index;

  // replay and cell start
  // An acknowledgement in the same cycle restarts the timer, so it wins over the replay.
  assign replay_start  = expired & outstanding & !ack_accept;
  assign read_ending   = !issue_valid | (issue_count == 2'd3);
  assign start         = read_ending & (next_index != end_index) & (slot_credits != 3'd0);
  assign timer_restart = ack_accept | replay_start | (start & !outstanding);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_index <= 6'd0;
      next_index   <= 6'd0;
      limit_index  <= 6'd0;
    end else begin
      if (ack_accept) begin
        oldest_index <= ack_index;
      end

      // A cell acknowledged ahead of the replay point is skipped.
      if (replay_start) begin
        next_index <= oldest_index;
      end else if (ack_accept & (ack_distance > next_distance)) begin
        next_index <= ack_index;
      end else if (start) begin
        next_index <= next_index + 6'd1;
      end

      if (start & (next_index == limit_index)) begin
        limit_index <= limit_index + 6'd1;
      end
    end
  end

  // partition cell slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_credits <= 3'(lichen_pkg::TX_CELL_SLOTS);
    end else begin
      slot_credits <= slot_credits + {2'd0, free} - {2'd0, start};
    end
  end

  // read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_count <= 2'd0;
    end else if (read_ending) begin
      issue_valid <= start;
      issue_count <= 2'd0;
    end else begin
      issue_count <= issue_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ending & start) begin
      issue_index <= next_index;
    end
  end

  // replay timer
  // The flag is set for the cycle in which the timer value passes the timeout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer        <= 16'd0;
      expired      <= 1'b0;
      replay_pulse <= 1'b0;
    end else begin
      if (timer_restart) begin
        timer <= 16'd0;
      end else if (timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end
      expired      <= !timer_restart & (timer >= replay_timeout);
      replay_pulse <= replay_start;
    end
  end

endmodule
