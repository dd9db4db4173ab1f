// Lane FIFO from core_clk to tx_clk, four blocks deep with Gray pointers
module tx_lane_fifo (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [65:0] write_block,
  output logic        full,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [65:0] read_block,
  output logic        empty
);

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [65:0] entries [4];
  logic [2:0]  write_gray;
  logic [2:0]  write_gray_synced;
  logic [2:0]  write_count;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_synced;
  logic [2:0]  read_count;

  // write side
  assign write_count = gray_to_binary(write_gray);
  assign full        = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_gray <= 3'd0;
    end else if (write_enable) begin
      write_gray <= binary_to_gray(write_count + 3'd1);
    end
  end

  // storage, one clock gate per entry
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        entry_clk;
    logic [65:0] stored;

    lib_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && write_count[1:0] == 2'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_block;
    end

    assign entries[k] = stored;
  end

  lib_sync_bus #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // read side
  assign read_count = gray_to_binary(read_gray);
  assign empty      = read_gray == write_gray_synced;
  assign read_block = entries[read_count[1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_gray <= 3'd0;
    end else if (read_enable) begin
      read_gray <= binary_to_gray(read_count + 3'd1);
    end
  end

  lib_sync_bus #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
