// Self-synchronous descrambler, two block payloads a cycle
module rx_descrambler (
  input  logic         clk,
  input  logic         valid,
  input  logic [127:0] scrambled,
  output logic [127:0] plain
);

  logic [57:0] history;

  assign plain = lichen_pkg::descramble128(history, scrambled);

  // The history has no reset because the delineator discards everything up to
  // and including the first control block, by which time it is refilled.
  always_ff @(posedge clk) begin
    if (valid)
      history <= scrambled[127:70];
  end

endmodule
