// Top of the power class case: two memories, two partitions and two cells from synthesis
module lichen(core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire carry;
  wire [1:0] lane;

  fakeregfile_128x64 \u_store.g_bank[0].u_macro  (
    .rclk(core_clk),
    .wclk(core_clk)
  );
  fakeregfile_128x64 \u_store.g_bank[1].u_macro  (
    .rclk(core_clk),
    .wclk(core_clk)
  );
  chan u_chan_0 (
    .core_clk(core_clk),
    .data_in(data_in),
    .data_out(lane[0])
  );
  chan u_chan_1 (
    .core_clk(core_clk),
    .data_in(lane[0]),
    .data_out(lane[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_seg.count_reg[0]  (
    .CLK(core_clk),
    .D(carry),
    .QN(data_out)
  );
  AND2x2_ASAP7_75t_R \u_seg.carry  (
    .A(lane[1]),
    .B(data_out),
    .Y(carry)
  );
endmodule
