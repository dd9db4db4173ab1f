// Three of seven logic cells are SLVT (43%), two of them inside a submodule placed twice
module vt_share_slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
  vt_share_stage u_stage_0 (.d(n2), .clk(clk), .q(n3));
  vt_share_stage u_stage_1 (.d(n3), .clk(clk), .q(n4));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

module vt_share_stage (input d, input clk, output q);
  wire n;
  DFFHQNx1_ASAP7_75t_R u_flop (.D(d), .CLK(clk), .QN(n));
  INVx2_ASAP7_75t_SL u_inv (.A(n), .Y(q));
endmodule
