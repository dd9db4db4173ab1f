// Reset synchronizer: asynchronous assertion, two-stage release, then two plain flops.
// Logic uses rst_n_out only, so both edges of the reset reach it synchronously and a
// late assertion can never split a state machine. test_mode hands the reset to the port.
module lib_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;
  logic stage_1;
  logic stage_2;
  logic async_rst_n;

  assign async_rst_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta   <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta   <= 1'b1;
      synced <= meta;
    end
  end

  always_ff @(posedge clk) begin
    stage_1 <= test_mode ? rst_n_in : synced;
    stage_2 <= stage_1;
  end

  // Output select
  // Built from an AND-OR cell so that a constant test_mode blocks the port's reset. A
  // synthesized multiplexer kept a consensus term through which the raw reset still reached
  // the logic in mode func.
  logic func_select;

  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (func_select),
    .B2 (stage_2),
    .Y  (rst_n_out)
  );

endmodule
