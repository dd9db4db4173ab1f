// Retransmit store: eight data banks (word k of every cell) and one descriptor bank
module top_retx_store (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data,
  input  logic [9:0]   write_descriptor,

  input  logic [3:0]   read_enable,
  input  logic [27:0]  read_address,
  output logic [511:0] read_data,
  output logic [9:0]   read_descriptor
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] descriptor_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // data banks, pair p = banks 2p and 2p+1
  for (genvar k = 0; k < 8; k++) begin : g_bank
    lib_sram_128x64 u_bank (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*k +: 64]),
      .read_enable   (read_enable[k/2]),
      .read_address  (read_address[7*(k/2) +: 7]),
      .read_data     (read_data[64*k +: 64])
    );
  end

  // descriptor bank, read with pair 0
  lib_sram_128x64 u_descriptor (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({54'd0, write_descriptor}),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[6:0]),
    .read_data     (descriptor_word)
  );

  assign read_descriptor = descriptor_word[9:0];

endmodule
