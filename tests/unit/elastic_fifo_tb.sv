// Elastic FIFO across asynchronous clocks at one depth
`timescale 1ns/1ps
module elastic_fifo_tb #(
  parameter int DEPTH = 4
);

  localparam int    WIDTH        = 66;
  localparam int    BLOCKS       = 20000;
  localparam real   WRITE_PERIOD = 1.0;
  localparam real   READ_PERIOD  = 0.997;

  logic             write_clk;
  logic             write_rst_n;
  logic             write_valid;
  logic [WIDTH-1:0] write_data;
  logic             read_clk;
  logic             read_rst_n;
  wire              read_pop;
  logic             pop_enable;
  wire              read_valid;
  wire  [WIDTH-1:0] read_data;
  wire              read_overflow;

  rx_elastic_fifo #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .write_clk     (write_clk),
    .write_rst_n   (write_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_rst_n    (read_rst_n),
    .read_pop      (read_pop),
    .read_behind   (1'b0),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_overflow (read_overflow)
  );

  int          failures;
  int          written;
  int          read_count;
  int          gearbox_bits;
  int          write_limit;
  bit          every_other;
  bit          stalled;
  bit          overflow_seen;
  bit          read_phase;
  logic [31:0] random_state;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL at %t: depth %0d: %s", $realtime, DEPTH, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks
  initial begin
    write_clk = 0;
    forever #(WRITE_PERIOD / 2.0) write_clk = ~write_clk;
  end

  initial begin
    read_clk = 0;
    #0.37;
    forever #(READ_PERIOD / 2.0) read_clk = ~read_clk;
  end

  // A lane delivers 32 bits a cycle, so a 66-bit block is ready on 16 of every 33 cycles
  always @(posedge write_clk) begin
    if (!write_rst_n || written >= write_limit) begin
      write_valid <= #0.1 1'b0;
    end
    else begin
      gearbox_bits += 32;
      if (gearbox_bits >= 66) begin
        gearbox_bits -= 66;
        write_valid <= #0.1 1'b1;
        write_data <= #0.1 {2'b10, 32'hA5A5_0000 | 32'(DEPTH), 32'(written)};
        written++;
      end
      else
        write_valid <= #0.1 1'b0;
    end
  end

  // The reader pops whenever a block is there, or on every other cycle as the
  // deskew reader does; each block must come out once and in order.
  assign read_pop = read_valid && pop_enable;

  always @(posedge read_clk) begin
    if (read_rst_n && read_valid && read_pop) begin
      if (read_data !== {2'b10, 32'hA5A5_0000 | 32'(DEPTH), 32'(read_count)})
        fail($sformatf("block %0d read as %h", read_count, read_data));
      read_count++;
    end
    if (read_rst_n && read_overflow === 1'b1) begin
      if (!stalled)
        fail("overflow at a write rate below the read rate");
      overflow_seen = 1;
    end
    read_phase = !read_phase;
    pop_enable <= #0.1 stalled ? 1'b0 : every_other ? read_phase : 1'b1;
  end

  // Exactly one bit of each pointer changes per step
  logic [DEPTH-1:0] write_pointer_seen;
  logic [DEPTH-1:0] read_pointer_seen;
  logic [DEPTH-1:0] write_synced_seen;
  logic [DEPTH-1:0] read_synced_seen;
  bit               write_states[logic [DEPTH-1:0]];
  bit               read_states[logic [DEPTH-1:0]];

  always @(posedge write_clk) begin
    if (write_rst_n) begin
      if (dut.write_pointer !== write_pointer_seen && $countones(dut.write_pointer ^ write_pointer_seen) != 1)
        fail($sformatf("write pointer stepped from %b to %b", write_pointer_seen, dut.write_pointer));
      if (dut.read_pointer_synced !== read_synced_seen && $countones(dut.read_pointer_synced ^ read_synced_seen) != 1)
        fail($sformatf("synchronized read pointer stepped from %b to %b", read_synced_seen, dut.read_pointer_synced));
      write_states[dut.write_pointer] = 1;
    end
    write_pointer_seen = dut.write_pointer;
    read_synced_seen = dut.read_pointer_synced;
  end

  always @(posedge read_clk) begin
    if (read_rst_n) begin
      if (dut.read_pointer !== read_pointer_seen && $countones(dut.read_pointer ^ read_pointer_seen) != 1)
        fail($sformatf("read pointer stepped from %b to %b", read_pointer_seen, dut.read_pointer));
      if (dut.write_pointer_synced !== write_synced_seen && $countones(dut.write_pointer_synced ^ write_synced_seen) != 1)
        fail($sformatf("synchronized write pointer stepped from %b to %b", write_synced_seen, dut.write_pointer_synced));
      read_states[dut.read_pointer] = 1;
    end
    read_pointer_seen = dut.read_pointer;
    write_synced_seen = dut.write_pointer_synced;
  end

  initial begin
    $timeformat(-9, 2, " ns", 12);
    random_state = 32'h1234_5678 + 32'(DEPTH);
    write_rst_n = 0;
    read_rst_n = 0;
    write_valid = 0;
    write_data = '0;
    pop_enable = 0;
    every_other = 0;
    stalled = 0;
    write_limit = BLOCKS;
    #20;
    write_rst_n = 1;
    read_rst_n = 1;

    // pop on demand for the first half, then on alternate cycles
    wait (written >= BLOCKS / 2);
    every_other = 1;
    wait (written >= BLOCKS);
    #100;

    if (read_count != written)
      fail($sformatf("%0d blocks written, %0d read", written, read_count));
    if (write_states.num() != 2 * DEPTH)
      fail($sformatf("write pointer took %0d states, expected %0d", write_states.num(), 2 * DEPTH));
    if (read_states.num() != 2 * DEPTH)
      fail($sformatf("read pointer took %0d states, expected %0d", read_states.num(), 2 * DEPTH));
    $display("depth %0d: %0d blocks through, pointer states %0d and %0d", DEPTH, read_count,
             write_states.num(), read_states.num());

    // a reader that stops must see the overflow flag
    stalled = 1;
    write_limit = BLOCKS + 4 * DEPTH;
    wait (written >= write_limit);
    #20;
    if (!overflow_seen)
      fail("no overflow flag after writing into a full FIFO");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures at depth %0d", failures, DEPTH);
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
