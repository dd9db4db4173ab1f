// One receive lane: capture, gearbox, marker flag and elastic FIFO
//
// The PHY word goes straight into a capture register on rx_clk. Once the lane
// is locked, every block is written into the elastic FIFO with a marker flag,
// set for an exact alignment marker, and a control flag. A FIFO entry holds
// the marker flag in bit 65, the control flag in bit 64 and the payload below.
module rx_lane #(
  parameter int DEPTH = 4
) (
  input  logic        scan_en,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        write_rst_n,
  input  logic [31:0] phy_data,
  input  logic        phy_valid,
  output logic        locked,

  input  logic        core_clk,
  input  logic        read_rst_n,
  input  logic        pop,
  input  logic        read_behind,
  output logic        head_valid,
  output logic [65:0] head,
  output logic        overflow
);

  import lichen_pkg::*;

  logic [31:0] capture_data;
  logic        capture_valid;
  logic        block_valid;
  logic [65:0] block;
  logic        marker;
  logic [65:0] entry;

  // capture, no logic ahead of these flops
  always_ff @(posedge rx_clk) begin
    capture_data  <= phy_data;
    capture_valid <= phy_valid;
  end

  rx_gearbox u_gearbox (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n),
    .word_valid  (capture_valid),
    .word        (capture_data),
    .block_valid (block_valid),
    .block       (block),
    .locked      (locked)
  );

  // marker and control flags
  assign marker = block == {AM_PATTERN, SYNC_CONTROL};
  assign entry  = {marker, block[1:0] == SYNC_CONTROL, block[65:2]};

  rx_elastic_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (66)
  ) u_fifo (
    .scan_en       (scan_en),
    .write_clk     (rx_clk),
    .write_rst_n   (write_rst_n),
    .write_valid   (block_valid & locked),
    .write_data    (entry),
    .read_clk      (core_clk),
    .read_rst_n    (read_rst_n),
    .read_pop      (pop),
    .read_behind   (read_behind),
    .read_valid    (head_valid),
    .read_data     (head),
    .read_overflow (overflow)
  );

endmodule
