// Partition of the power class case: two cells from synthesis
module chan(core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire next_state;

  DFFHQNx1_ASAP7_75t_R \u_frame.state_reg  (
    .CLK(core_clk),
    .D(next_state),
    .QN(data_out)
  );
  NAND2xp5_ASAP7_75t_R \u_frame.next  (
    .A(data_in),
    .B(data_out),
    .Y(next_state)
  );
endmodule
