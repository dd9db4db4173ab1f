// Clock select at the root of a domain: the test clock in scan modes.
// Built from an AND-OR cell so that a constant test_mode blocks the other clock in timing; a
// synthesized multiplexer may keep a consensus term that lets both clocks through.
module lib_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic func_select;

  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (test_clk),
    .B1 (func_select),
    .B2 (func_clk),
    .Y  (clk)
  );

endmodule
