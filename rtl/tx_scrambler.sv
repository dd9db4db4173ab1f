// Payload scrambler for two blocks a cycle; sync headers pass through unscrambled
module tx_scrambler
  import lichen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [65:0] plain_block_0,
  input  logic [65:0] plain_block_1,
  output logic [65:0] scrambled_block_0,
  output logic [65:0] scrambled_block_1
);

  logic [57:0]  history;
  logic [127:0] scrambled;

  assign scrambled = scramble128(history, {plain_block_1[65:2], plain_block_0[65:2]});

  assign scrambled_block_0 = {scrambled[63:0], plain_block_0[1:0]};
  assign scrambled_block_1 = {scrambled[127:64], plain_block_1[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '1;
    end else if (advance) begin
      history <= scrambled[127:70];
    end
  end

endmodule
