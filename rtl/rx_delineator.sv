// Cell delineation of the descrambled block stream
//
// Two blocks arrive per cycle, and a cell is eight data blocks and a control
// block, so cells start on either block of a pair. Each word pair of the cell
// is built from the right two payloads ahead of its register, taking the last
// payload of the previous pair where the cell started on a second block. A
// control block after eight data blocks ends a cell, one after a control block
// is an idle, and any other is a framing error. After a restart everything up
// to and including the first control block is discarded.
module rx_delineator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         in_valid,
  input  logic [1:0]   in_control,
  input  logic [127:0] in_payload,

  output logic         word_valid,
  output logic [1:0]   word_index,
  output logic [127:0] word,
  output logic         end_valid,
  output logic         end_second,
  output logic [1:0]   idle_valid,
  output logic         framing_error,
  output logic [63:0]  payload_first,
  output logic [63:0]  payload_second
);

  // data blocks since the last control block, 9 means too many
  localparam logic [3:0] COUNT_FULL    = 4'd8;
  localparam logic [3:0] COUNT_OVERRUN = 4'd9;

  logic       hunting;
  logic [3:0] count;
  logic [3:0] count_middle;
  logic [3:0] count_next;
  logic       control_first;
  logic       control_second;
  logic       use_first;
  logic       use_second;
  logic       complete_first;
  logic       complete_second;

  function automatic logic [3:0] count_data(input logic [3:0] value);
    return (value == COUNT_OVERRUN) ? COUNT_OVERRUN : value + 4'd1;
  endfunction

  // block classes
  assign control_first  = in_control[0];
  assign control_second = in_control[1];
  assign use_first      = in_valid & ~restart & ~hunting;
  assign use_second     = in_valid & ~restart & (~hunting | control_first);

  assign count_middle    = control_first ? 4'd0 : count_data(count);
  assign count_next      = control_second ? 4'd0 : count_data(count_middle);
  assign complete_first  = use_first & ~control_first & count[0] & ~count[3];
  assign complete_second = use_second & ~control_second & count_middle[0] & ~count_middle[3];

  // state and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting       <= 1'b1;
      count         <= '0;
      word_valid    <= 1'b0;
      end_valid     <= 1'b0;
      idle_valid    <= '0;
      framing_error <= 1'b0;
    end else begin
      word_valid    <= complete_first | complete_second;
      end_valid     <= (use_first & control_first & (count == COUNT_FULL))
                     | (use_second & control_second & (count_middle == COUNT_FULL));
      idle_valid[0] <= use_first & control_first & (count == 4'd0);
      idle_valid[1] <= use_second & control_second & (count_middle == 4'd0);
      framing_error <= (use_first & control_first & (count != 4'd0) & (count != COUNT_FULL))
                     | (use_second & control_second & (count_middle != 4'd0) & (count_middle != COUNT_FULL));
      if (restart)
        hunting <= 1'b1;
      else if (in_valid && (control_first || control_second))
        hunting <= 1'b0;
      if (in_valid)
        count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= count[2:1];
    end_second <= control_second & (count_middle == COUNT_FULL);
  end

  // payloads
  always_ff @(posedge clk) begin
    if (in_valid) begin
      payload_first  <= in_payload[63:0];
      payload_second <= in_payload[127:64];
    end
  end

  // The word select sits ahead of the register, so the CRC data term starts
  // from a flop. The register loads every cycle and is read only with word_valid.
  always_ff @(posedge clk) begin
    word <= complete_first ? {in_payload[63:0], payload_second} : in_payload;
  end

endmodule
