// Acknowledgement loop of one partition, from the elastic FIFO pop to the framer
`timescale 1ns/1ps
module ack_loop_monitor #(
  parameter int CHANNEL    = 0,
  parameter int LOOP_LIMIT = 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aligned,
  input  logic         second_half,
  input  logic         out_valid,
  input  logic [1:0]   out_control,
  input  logic [127:0] out_plain,
  input  logic         accept,
  input  logic [7:0]   end_seq,
  input  logic [5:0]   ack_register,
  input  logic [5:0]   header_ack
);

  typedef struct {
    logic [7:0] seq;
    longint     pop_cycle;
  } cell_end_t;

  typedef struct {
    logic [5:0] ack;
    longint     pop_cycle;
  } waiting_t;

  longint    cycle;
  int        data_blocks;
  cell_end_t cell_ends[$];
  waiting_t  register_waiting[$];
  waiting_t  header_waiting[$];
  logic [5:0] ack_register_before;
  logic [5:0] header_ack_before;

  // results
  int     failures;
  int     cells;
  int     register_cells;
  longint register_sum;
  int     register_min;
  int     register_max;
  longint header_sum;
  int     header_min;
  int     header_max;

  initial begin
    cycle = 0;
    data_blocks = 9;
    failures = 0;
    cells = 0;
    register_cells = 0;
    register_sum = 0;
    register_min = 1 << 30;
    register_max = 0;
    header_sum = 0;
    header_min = 1 << 30;
    header_max = 0;
    ack_register_before = '0;
    header_ack_before = '0;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $display("BENCH FAIL at %t: channel %0d: %s", $realtime, CHANNEL, message);
  endfunction

  // Takes every waiting cell that an acknowledgement of value ack covers. The
  // acknowledgement is cumulative, so a register that skips a value covers both.
  function automatic void take_covered(ref waiting_t waiting[$], input logic [5:0] ack, input bit header);
    while (waiting.size() > 0 && 6'(ack - waiting[0].ack) < 6'd32) begin
      int loop;
      loop = int'(cycle - waiting[0].pop_cycle);
      if (loop > LOOP_LIMIT)
        fail($sformatf("acknowledgement %0d reached the %s %0d cycles after its cell left the FIFO, limit %0d",
                       waiting[0].ack, header ? "header register" : "ack register", loop, LOOP_LIMIT));
      if (header) begin
        header_sum += loop;
        header_min = loop < header_min ? loop : header_min;
        header_max = loop > header_max ? loop : header_max;
      end else begin
        register_cells++;
        register_sum += loop;
        register_min = loop < register_min ? loop : register_min;
        register_max = loop > register_max ? loop : register_max;
      end
      void'(waiting.pop_front());
    end
  endfunction

  always @(posedge clk)
    cycle++;

  // Sampled mid-cycle, so every register shows what the last edge loaded.
  always @(negedge clk) begin
    if (!rst_n || !aligned) begin
      data_blocks = 9;
      cell_ends.delete();
      register_waiting.delete();
      header_waiting.delete();
      ack_register_before = ack_register;
      header_ack_before = header_ack;
    end else begin

      // Lanes 0-1 reach the output register at their pop, lanes 2-3 one cycle
      // after it, in the cycle that clears second_half.
      if (out_valid) begin
        for (int half = 0; half < 2; half++) begin
          if (!out_control[half]) begin
            data_blocks = data_blocks < 9 ? data_blocks + 1 : 9;
          end else begin
            if (data_blocks == 8)
              cell_ends.push_back('{seq: out_plain[64*half +: 8], pop_cycle: second_half ? cycle : cycle - 1});
            data_blocks = 0;
          end
        end
      end

      // accepted cells, matched by sequence number to their pop
      if (accept) begin
        while (cell_ends.size() > 0 && cell_ends[0].seq != end_seq)
          void'(cell_ends.pop_front());
        if (cell_ends.size() == 0) begin
          fail($sformatf("cell %0d accepted but never seen leaving the FIFO", end_seq));
        end else begin
          register_waiting.push_back('{ack: end_seq[7:2] + 6'd1, pop_cycle: cell_ends[0].pop_cycle});
          header_waiting.push_back('{ack: end_seq[7:2] + 6'd1, pop_cycle: cell_ends[0].pop_cycle});
          void'(cell_ends.pop_front());
          cells++;
        end
      end

      // acknowledgement into the framer and into its header register
      if (ack_register != ack_register_before)
        take_covered(register_waiting, ack_register, 1'b0);
      if (header_ack != header_ack_before)
        take_covered(header_waiting, header_ack, 1'b1);
      ack_register_before = ack_register;
      header_ack_before = header_ack;

      // an acknowledgement that never comes fails here too
      if (header_waiting.size() > 0 && cycle - header_waiting[0].pop_cycle > 4 * LOOP_LIMIT) begin
        fail($sformatf("no acknowledgement %0d in the header %0d cycles after its cell left the FIFO",
                       header_waiting[0].ack, cycle - header_waiting[0].pop_cycle));
        void'(header_waiting.pop_front());
      end
    end
  end

endmodule
