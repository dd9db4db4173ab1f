// Sequence numbering of transmit beats and the write into the retransmit store.
// The head beat is numbered when the window allows it (less than 128 after the oldest
// unacknowledged cell of all channels) and its class has credit, and its eight words and
// descriptor are then written into slot seq mod 128 in one cycle. The window flag is
// registered and already counts a number taken in the present cycle.
module top_segmenter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [511:0] head_data,
  input  logic         head_start,
  input  logic         head_end,
  input  logic [5:0]   head_bytes,
  input  logic [2:0]   head_class,
  output logic         head_take,

  input  logic [7:0]   credit_ok,
  input  logic [23:0]  oldest_index,
  input  logic [3:0]   issue_valid,
  input  logic [19:0]  issue_slot,

  output logic [7:0]   next_seq,
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [511:0] write_data,
  output logic [9:0]   write_descriptor,

  output logic         cells_sent_pulse,
  output logic         framing_error_pulse
);

  logic       window_ok;
  logic [3:0] blocked_now;
  logic [3:0] blocked_after_take;
  logic [3:0] slot_in_read;
  logic       expected_start;

  // window per channel
  // The distance to a channel's oldest cell stays within -3..128, where -3..-1 means the
  // channel has nothing outstanding and its oldest is a number not given out yet.
  for (genvar c = 0; c < 4; c++) begin : g_window
    logic [7:0] distance;

    assign distance              = next_seq - {oldest_index[6*c +: 6], c[1:0]};
    assign blocked_now[c]        = distance[7] & !(&distance[7:2]);
    assign blocked_after_take[c] = blocked_now[c] | (distance == 8'd127);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ok <= 1'b0;
    end else if (head_take) begin
      window_ok <= !(|blocked_after_take);
    end else begin
      window_ok <= !(|blocked_now);
    end
  end

  // slot read hazard
  // A slot that a channel reads next cycle is not written in the same cycle, because the
  // macro would return the old word. It can only be a cell acknowledged while it was read.
  for (genvar c = 0; c < 4; c++) begin : g_hazard
    assign slot_in_read[c] = issue_valid[c] & (issue_slot[5*c +: 5] == next_seq[6:2]) & (next_seq[1:0] == c[1:0]);
  end

  assign head_take = head_valid & window_ok & credit_ok[head_class] & !(|slot_in_read);

  // sequence number and store write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq     <= 8'd0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= head_take;
      if (head_take) begin
        next_seq <= next_seq + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address    <= next_seq[6:0];
    write_data       <= head_data;
    write_descriptor <= {head_bytes - 6'd1, head_end, head_class};
  end

  // start-after-last check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_start      <= 1'b1;
      cells_sent_pulse    <= 1'b0;
      framing_error_pulse <= 1'b0;
    end else begin
      cells_sent_pulse    <= head_take;
      framing_error_pulse <= head_take & (head_start != expected_start);
      if (head_take) begin
        expected_start <= head_end;
      end
    end
  end

endmodule
