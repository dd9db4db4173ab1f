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

  assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule
