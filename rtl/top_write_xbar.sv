// Rotating write crossbar from the four partitions into the reorder store.
// Every cycle each partition gets its own phase, and in the next cycle it presents that pair of the cell it
// is handing over, so the four beats of one cycle always carry four different pair tags. We steer each beat
// by its tag to its bank pair and register it there, and these flops drive the macros' write pins.
module top_write_xbar (
  input  logic         clk,
  input  logic         rst_n,

  // partitions, channel c in slice c
  output logic [7:0]   rxc_phase,
  input  logic [3:0]   rxc_valid,
  input  logic [7:0]   rxc_pair,
  input  logic [3:0]   rxc_end,
  input  logic [511:0] rxc_data,
  input  logic [31:0]  rxc_seq,
  input  logic [23:0]  rxc_bytes_m1,
  input  logic [3:0]   rxc_last,
  input  logic [11:0]  rxc_class,

  // bank pairs, pair p in slice p
  output logic [3:0]   write_valid,
  output logic [3:0]   write_end,
  output logic [27:0]  write_address,
  output logic [511:0] write_data,
  output logic [9:0]   write_descriptor
);

  logic [3:0]   select [4];
  logic [3:0]   pair_end;
  logic [6:0]   pair_address [4];
  logic [127:0] pair_data [4];
  logic [9:0]   descriptor;

  // phase per channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n)
        rxc_phase[2*c +: 2] <= 2'(c);
      else
        rxc_phase[2*c +: 2] <= rxc_phase[2*c +: 2] + 2'd1;
    end
  end

  // steer by pair tag
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        select[p][c] = rxc_valid[c] && (rxc_pair[2*c +: 2] == 2'(p));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_end[p] = |(select[p] & rxc_end);
      pair_address[p] = '0;
      pair_data[p] = '0;
      for (int c = 0; c < 4; c++) begin
        if (select[p][c]) begin
          pair_address[p] = pair_address[p] | rxc_seq[8*c +: 7];
          pair_data[p] = pair_data[p] | rxc_data[128*c +: 128];
        end
      end
    end
  end

  // descriptor rides on the pair-0 beat
  always_comb begin
    descriptor = '0;
    for (int c = 0; c < 4; c++) begin
      if (select[0][c]) begin
        descriptor = descriptor | {rxc_bytes_m1[6*c +: 6], rxc_last[c], rxc_class[3*c +: 3]};
      end
    end
  end

  // bank pair registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n)
        write_valid[p] <= 1'b0;
      else
        write_valid[p] <= |select[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      write_end[p] <= pair_end[p];
      write_address[7*p +: 7] <= pair_address[p];
      write_data[128*p +: 128] <= pair_data[p];
    end
    write_descriptor <= descriptor;
  end

endmodule
