// Packs framer items into two 66-bit blocks a cycle, carrying one data word across cycles
module tx_packer
  import lichen_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         item_valid,
  input  logic         item_shift,
  input  logic         item_pair,
  input  logic [127:0] item_pair_data,
  input  logic         item_control,
  input  logic [63:0]  item_control_block,
  input  logic [63:0]  item_idle_block,

  output logic         packed_valid,
  output logic [65:0]  packed_block_0,
  output logic [65:0]  packed_block_1
);

  logic [63:0] carry;
  logic [63:0] payload_0;
  logic [63:0] payload_1;
  logic [1:0]  sync_0;
  logic [1:0]  sync_1;

  // block select
  always_comb begin
    if (item_shift) begin
      payload_0 = carry;
      sync_0    = SYNC_DATA;
      payload_1 = item_control ? item_control_block : item_pair_data[63:0];
      sync_1    = item_control ? SYNC_CONTROL : SYNC_DATA;
    end else if (item_control) begin
      payload_0 = item_control_block;
      sync_0    = SYNC_CONTROL;
      payload_1 = item_pair ? item_pair_data[63:0] : item_idle_block;
      sync_1    = item_pair ? SYNC_DATA : SYNC_CONTROL;
    end else begin
      payload_0 = item_pair_data[63:0];
      sync_0    = SYNC_DATA;
      payload_1 = item_pair_data[127:64];
      sync_1    = SYNC_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else if (advance) begin
      packed_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      packed_block_0 <= {payload_0, sync_0};
      packed_block_1 <= {payload_1, sync_1};
      carry          <= item_pair_data[127:64];
    end
  end

endmodule
