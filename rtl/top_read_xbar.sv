// Rotating read crossbar from the retransmit store to the four channels.
// In address cycle t, bank pair p is read for channel (p - t) mod 4, so every bank has at
// most one read a cycle and a channel reads its cell in four cycles from whichever pair its
// turn starts on. The descriptor bank shares pair 0's address, which makes it the channel's
// pair-0 beat. Read data is muxed to the channel and registered at the partition ports.
module top_read_xbar (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [3:0]     issue_valid,
  input  logic [23:0]    issue_index,

  output logic [3:0]     read_enable,
  output logic [27:0]    read_address,
  input  logic [511:0]   read_data,
  input  logic [9:0]     read_descriptor,

  output logic [3:0]     txc_valid,
  output logic [7:0]     txc_pair,
  output logic [511:0]   txc_data,
  output logic [31:0]    txc_seq,
  output logic [23:0]    txc_bytes_m1,
  output logic [3:0]     txc_last,
  output logic [11:0]    txc_class
);

  logic [1:0] phase;
  logic [1:0] data_phase;
  logic [3:0] address_valid;
  logic [5:0] address_index [4];
  logic [3:0] data_valid;
  logic [5:0] data_index [4];
  logic [5:0] output_index [4];

  // rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    data_phase <= phase;
  end

  // bank pair addresses for the next cycle
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [1:0] channel;

    assign channel = 2'(p) - phase - 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[p] <= 1'b0;
      end else begin
        read_enable[p] <= issue_valid[channel];
      end
    end

    always_ff @(posedge clk) begin
      read_address[7*p +: 7] <= {issue_index[6*channel +: 5], channel};
    end
  end

  // channel pipelines
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [1:0] pair;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address_valid[c] <= 1'b0;
        data_valid[c]    <= 1'b0;
        txc_valid[c]     <= 1'b0;
      end else begin
        address_valid[c] <= issue_valid[c];
        data_valid[c]    <= address_valid[c];
        txc_valid[c]     <= data_valid[c];
      end
    end

    assign pair = 2'(c) + data_phase;

    // The descriptor is loaded on every beat and is only valid on the pair-0 beat.
    always_ff @(posedge clk) begin
      address_index[c]         <= issue_index[6*c +: 6];
      data_index[c]            <= address_index[c];
      output_index[c]          <= data_index[c];
      txc_pair[2*c +: 2]       <= pair;
      txc_data[128*c +: 128]   <= read_data[128*pair +: 128];
      txc_bytes_m1[6*c +: 6]   <= read_descriptor[9:4];
      txc_last[c]              <= read_descriptor[3];
      txc_class[3*c +: 3]      <= read_descriptor[2:0];
    end

    assign txc_seq[8*c +: 8] = {output_index[c], 2'(c)};
  end

endmodule
