// Reorder store: eight data banks (word k of cell s in bank k at s mod 128) and one descriptor bank
module top_reorder_store (
  input  logic         clk,

  // writes, bank pair p in slice p
  input  logic [3:0]   write_valid,
  input  logic [27:0]  write_address,
  input  logic [511:0] write_data,
  input  logic [9:0]   write_descriptor,

  // reads of one whole cell
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data,
  output logic [9:0]   read_descriptor
);

  // only the low ten bits of the descriptor word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] descriptor_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // data banks
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    lib_sram_128x64 u_data (
      .clk           (clk),
      .write_enable  (write_valid[bank / 2]),
      .write_address (write_address[7*(bank / 2) +: 7]),
      .write_data    (write_data[64*bank +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*bank +: 64])
    );
  end

  // descriptor bank, written with pair 0
  lib_sram_128x64 u_descriptor (
    .clk           (clk),
    .write_enable  (write_valid[0]),
    .write_address (write_address[6:0]),
    .write_data    ({54'd0, write_descriptor}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (descriptor_word)
  );

  assign read_descriptor = descriptor_word[9:0];

endmodule
