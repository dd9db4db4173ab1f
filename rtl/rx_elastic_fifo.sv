// Lane elastic FIFO from rx_clk into core_clk
//
// Blocks cross into core_clk through DEPTH entries of flops. Both pointers are
// Johnson counters of DEPTH bits, so they run through 2 x DEPTH states with one
// bit changing per step at every depth, and they cross through plain two-stage
// synchronizers. A write into a full FIFO drops the block and raises an
// overflow flag, which is held for three write cycles so that the read side
// always samples it. With read_behind the read data is the entry popped in the
// previous cycle, which the writer cannot reuse before it has seen the pop.
module rx_elastic_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 66
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  input  logic             read_behind,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_overflow
);

  logic [WIDTH-1:0] entries [DEPTH];

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_pointer_synced;
  logic             full;
  logic             write_enable;
  logic             overflow;
  logic [1:0]       overflow_count;
  logic             overflow_flag;

  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] head_slot;
  logic [DEPTH-1:0] write_pointer_synced;

  function automatic logic [DEPTH-1:0] johnson_next(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], ~pointer[DEPTH-1]};
  endfunction

  // States k and k + DEPTH share entry k
  function automatic logic [DEPTH-1:0] johnson_slot(input logic [DEPTH-1:0] pointer);
    logic [DEPTH-1:0] slot;
    slot[0] = pointer[0] ~^ pointer[DEPTH-1];
    for (int k = 1; k < DEPTH; k++)
      slot[k] = pointer[k] ^ pointer[k-1];
    return slot;
  endfunction

  // write side
  assign full         = write_pointer == ~read_pointer_synced;
  assign write_enable = write_valid & ~full;
  assign overflow     = write_valid & full;
  assign write_slot   = johnson_slot(write_pointer);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n)
      write_pointer <= '0;
    else if (write_enable)
      write_pointer <= johnson_next(write_pointer);
  end

  // storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    lib_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && write_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entries[k] = stored;
  end

  // overflow flag, three write cycles long
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      overflow_count <= '0;
      overflow_flag  <= 1'b0;
    end else begin
      overflow_flag <= overflow | (overflow_count != 2'd0);
      if (overflow)
        overflow_count <= 2'd2;
      else if (overflow_count != 2'd0)
        overflow_count <= overflow_count - 2'd1;
    end
  end

  lib_sync_bus #(
    .WIDTH (DEPTH)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_pointer),
    .q     (read_pointer_synced)
  );

  // read side
  assign read_valid = read_pointer != write_pointer_synced;
  assign head_slot  = johnson_slot(read_pointer);
  assign read_slot  = read_behind ? {head_slot[0], head_slot[DEPTH-1:1]} : head_slot;

  always_comb begin
    read_data = '0;
    for (int k = 0; k < DEPTH; k++)
      read_data = read_data | (entries[k] & {WIDTH{read_slot[k]}});
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n)
      read_pointer <= '0;
    else if (read_pop)
      read_pointer <= johnson_next(read_pointer);
  end

  lib_sync_bus #(
    .WIDTH (DEPTH)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_pointer),
    .q     (write_pointer_synced)
  );

  lib_sync u_overflow_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (overflow_flag),
    .q     (read_overflow)
  );

endmodule
