// Clock select at the root of a domain: the test clock in scan modes
module lib_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  assign clk = test_mode ? test_clk : func_clk;

endmodule
