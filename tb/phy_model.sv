// PHY loop of one partition: transmit lanes back to its receive lanes
`timescale 1ns/1ps
module phy_model #(
  parameter int CHANNEL = 0
) (
  input  logic         tx_clk,
  input  logic         rx_clk,
  input  logic [127:0] tx_data,
  output logic [127:0] rx_data,
  output logic [3:0]   rx_valid
);
  import lichen_ref_pkg::*;

  initial begin
    rx_data = '0;
    rx_valid = 4'hf;
  end

  // captured on tx_clk
  always @(posedge tx_clk)
    if (links[CHANNEL] != null)
      links[CHANNEL].transmit(tx_data);

  // launched on rx_clk
  always @(posedge rx_clk) begin
    logic [127:0] word;
    logic [3:0]   valid;
    if (links[CHANNEL] != null) begin
      links[CHANNEL].receive(word, valid);
      rx_data <= word;
      rx_valid <= valid;
    end
  end

endmodule
