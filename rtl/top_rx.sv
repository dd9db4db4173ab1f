// Receive side of the top: write crossbar, reorder store and delivery to the switch core
module top_rx (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // switch core
  output logic         sw_rx_valid,
  input  logic         sw_rx_ready,
  output logic [511:0] sw_rx_data,
  output logic         sw_rx_start,
  output logic         sw_rx_end,
  output logic [6:0]   sw_rx_bytes,
  output logic [2:0]   sw_rx_class,

  // to the partitions and the registers
  output logic [63:0]  delivered_count,
  output logic [7:0]   deliver_next,
  output logic         cells_delivered_pulse
);

  logic [3:0]   write_valid;
  logic [3:0]   write_end;
  logic [27:0]  write_address;
  logic [511:0] write_data;
  logic [9:0]   write_descriptor;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [511:0] read_data;
  logic [9:0]   read_descriptor;

  top_write_xbar u_write_xbar (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .rxc_phase        (rxc_phase),
    .rxc_valid        (rxc_valid),
    .rxc_pair         (rxc_pair),
    .rxc_end          (rxc_end),
    .rxc_data         (rxc_data),
    .rxc_seq          (rxc_seq),
    .rxc_bytes_m1     (rxc_bytes_m1),
    .rxc_last         (rxc_last),
    .rxc_class        (rxc_class),
    .write_valid      (write_valid),
    .write_end        (write_end),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_descriptor (write_descriptor)
  );

  top_reorder_store u_reorder_store (
    .clk              (core_clk),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_descriptor (write_descriptor),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_descriptor  (read_descriptor)
  );

  top_delivery u_delivery (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .write_valid           (write_valid),
    .write_end             (write_end),
    .write_address         (write_address),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .read_data             (read_data),
    .read_descriptor       (read_descriptor),
    .sw_rx_valid           (sw_rx_valid),
    .sw_rx_ready           (sw_rx_ready),
    .sw_rx_data            (sw_rx_data),
    .sw_rx_start           (sw_rx_start),
    .sw_rx_end             (sw_rx_end),
    .sw_rx_bytes           (sw_rx_bytes),
    .sw_rx_class           (sw_rx_class),
    .delivered_count       (delivered_count),
    .deliver_next          (deliver_next),
    .cells_delivered_pulse (cells_delivered_pulse)
  );

endmodule
