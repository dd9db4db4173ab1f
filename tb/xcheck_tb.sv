// Four-state check that every control output of the top is known once the resets have acted
`timescale 1ns/1ps
module xcheck_tb;
  import lichen_pkg::*;

  localparam int CHANNELS = 4;
  localparam real RESET_NS = 200.0;
  // Outputs are checked from this long after the resets are asserted: two reset-synchronizer stages,
  // two flops and a port register, in the slowest domain (cfg_clk at 10 ns), with margin.
  localparam real SETTLE_NS = 150.0;
  localparam int RUN_CYCLES = 400;

  // clocks, with unrelated phases
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHANNELS-1:0] rx_clk = '0;
  logic [CHANNELS-1:0] tx_clk = '0;
  always #0.5 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;
  for (genvar c = 0; c < CHANNELS; c++) begin : g_clock
    initial begin
      #(0.13 + 0.17 * c);
      forever #0.5 rx_clk[c] = ~rx_clk[c];
    end
    initial begin
      #(0.29 + 0.11 * c);
      forever #0.5 tx_clk[c] = ~tx_clk[c];
    end
  end

  // controls, all known
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [CHANNELS-1:0] rx_rst_n = '1;
  logic [CHANNELS-1:0] tx_rst_n = '1;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [3:0] phy_rx_valid [CHANNELS];
  logic sw_tx_valid = 1'b0;
  logic sw_tx_start = 1'b0;
  logic sw_tx_end = 1'b0;
  logic [6:0] sw_tx_bytes = 7'd64;
  logic [2:0] sw_tx_class = 3'd0;
  logic sw_rx_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = 16'h0000;

  // data, left unknown
  logic [127:0] phy_rx_data [CHANNELS];
  logic [511:0] sw_tx_data;
  logic [31:0] cfg_wdata;

  // outputs
  wire [127:0] phy_tx_data [CHANNELS];
  wire sw_tx_ready;
  wire sw_rx_valid;
  wire [511:0] sw_rx_data;
  wire sw_rx_start;
  wire sw_rx_end;
  wire [6:0] sw_rx_bytes;
  wire [2:0] sw_rx_class;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [SCAN_PORTS-1:0] scan_out;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      phy_rx_valid[c] = '0;
      phy_rx_data[c] = 'x;
    end
    sw_tx_data = 'x;
    cfg_wdata = 'x;
  end

  lichen dut (
    .phy_rx_data_0  (phy_rx_data[0]),
    .phy_rx_valid_0 (phy_rx_valid[0]),
    .rx_clk_0       (rx_clk[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .phy_tx_data_0  (phy_tx_data[0]),
    .tx_clk_0       (tx_clk[0]),
    .tx_rst_n_0     (tx_rst_n[0]),
    .phy_rx_data_1  (phy_rx_data[1]),
    .phy_rx_valid_1 (phy_rx_valid[1]),
    .rx_clk_1       (rx_clk[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .phy_tx_data_1  (phy_tx_data[1]),
    .tx_clk_1       (tx_clk[1]),
    .tx_rst_n_1     (tx_rst_n[1]),
    .phy_rx_data_2  (phy_rx_data[2]),
    .phy_rx_valid_2 (phy_rx_valid[2]),
    .rx_clk_2       (rx_clk[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .phy_tx_data_2  (phy_tx_data[2]),
    .tx_clk_2       (tx_clk[2]),
    .tx_rst_n_2     (tx_rst_n[2]),
    .phy_rx_data_3  (phy_rx_data[3]),
    .phy_rx_valid_3 (phy_rx_valid[3]),
    .rx_clk_3       (rx_clk[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .phy_tx_data_3  (phy_tx_data[3]),
    .tx_clk_3       (tx_clk[3]),
    .tx_rst_n_3     (tx_rst_n[3]),
    .sw_tx_valid    (sw_tx_valid),
    .sw_tx_ready    (sw_tx_ready),
    .sw_tx_data     (sw_tx_data),
    .sw_tx_start    (sw_tx_start),
    .sw_tx_end      (sw_tx_end),
    .sw_tx_bytes    (sw_tx_bytes),
    .sw_tx_class    (sw_tx_class),
    .sw_rx_valid    (sw_rx_valid),
    .sw_rx_ready    (sw_rx_ready),
    .sw_rx_data     (sw_rx_data),
    .sw_rx_start    (sw_rx_start),
    .sw_rx_end      (sw_rx_end),
    .sw_rx_bytes    (sw_rx_bytes),
    .sw_rx_class    (sw_rx_class),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n)
  );

  // Control outputs: every output but the data buses phy_tx_data_N, sw_rx_data and cfg_rdata.
  // sw_rx_bytes and sw_rx_class describe a beat, so they are held to the same rule as the valid.
  localparam int CONTROL_BITS = 1 + 1 + 1 + 1 + 7 + 3 + 1 + SCAN_PORTS;
  wire [CONTROL_BITS-1:0] control = {sw_tx_ready, sw_rx_valid, sw_rx_start, sw_rx_end, sw_rx_bytes,
                                     sw_rx_class, cfg_ack, scan_out};
  string control_names [CONTROL_BITS];
  initial begin
    int bit_index;
    bit_index = CONTROL_BITS - 1;
    control_names[bit_index--] = "sw_tx_ready";
    control_names[bit_index--] = "sw_rx_valid";
    control_names[bit_index--] = "sw_rx_start";
    control_names[bit_index--] = "sw_rx_end";
    for (int i = 6; i >= 0; i--) control_names[bit_index--] = $sformatf("sw_rx_bytes[%0d]", i);
    for (int i = 2; i >= 0; i--) control_names[bit_index--] = $sformatf("sw_rx_class[%0d]", i);
    control_names[bit_index--] = "cfg_ack";
    for (int i = SCAN_PORTS - 1; i >= 0; i--) control_names[bit_index--] = $sformatf("scan_out[%0d]", i);
  end

  // checker, on both edges of the core clock once armed
  logic armed = 1'b0;
  int unknown_samples = 0;
  int samples = 0;
  logic [CONTROL_BITS-1:0] reported = '0;
  always @(core_clk) begin
    if (armed) begin
      samples++;
      for (int i = 0; i < CONTROL_BITS; i++) begin
        if ($isunknown(control[i])) begin
          unknown_samples++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("xcheck: %s is %b at %0t", control_names[i], control[i], $time);
          end
        end
      end
    end
  end

  // data buses, reported only
  int unknown_data_bits;
  task automatic count_unknown_data();
    unknown_data_bits = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 128; i++)
        if ($isunknown(phy_tx_data[c][i])) unknown_data_bits++;
    for (int i = 0; i < 512; i++)
      if ($isunknown(sw_rx_data[i])) unknown_data_bits++;
    for (int i = 0; i < 32; i++)
      if ($isunknown(cfg_rdata[i])) unknown_data_bits++;
  endtask

  // run
  initial begin
    #20;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #(SETTLE_NS);
    armed = 1'b1;
    #(RESET_NS - SETTLE_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    armed = 1'b0;
    count_unknown_data();
    $display("xcheck: %0d unknown data output bits at the end (not judged)", unknown_data_bits);
    if (unknown_samples != 0) begin
      $error("xcheck: FAIL, %0d unknown control output samples of %0d", unknown_samples, samples * CONTROL_BITS);
    end else begin
      $display("xcheck: PASS, %0d control output bits known over %0d samples", CONTROL_BITS, samples);
    end
    $finish;
  end

endmodule
