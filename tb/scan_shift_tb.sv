// Scan shift through every chain of the top netlist and its partitions
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int PORTS = 60;
  localparam int MAX_LENGTH = 1000;
  // Bits checked at each scan output once the chain is full
  localparam int CHECKED_BITS = 64;

  // chain lengths, one "port length" line a chain (+chains=FILE)
  int length [PORTS];
  initial begin
    string path;
    int file;
    int port;
    int flops;
    for (int p = 0; p < PORTS; p++) length[p] = -1;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot read %s", path);
    while ($fscanf(file, "%d %d", port, flops) == 2) begin
      if (port < 0 || port >= PORTS || flops < 1 || flops > MAX_LENGTH) $fatal(1, "scan_shift: bad chain line %0d %0d", port, flops);
      length[port] = flops;
    end
    $fclose(file);
    for (int p = 0; p < PORTS; p++)
      if (length[p] < 0) $fatal(1, "scan_shift: no length for scan port %0d", p);
  end

  // test clock and shift controls; the functional clocks stay low
  logic test_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;
  wire  [127:0] phy_tx_data [4];
  wire  [511:0] sw_rx_data;
  wire  [31:0] cfg_rdata;
  wire  [6:0] sw_rx_bytes;
  wire  [2:0] sw_rx_class;
  wire  sw_tx_ready, sw_rx_valid, sw_rx_start, sw_rx_end, cfg_ack;

  lichen dut (
    .phy_rx_data_0 ('0), .phy_rx_valid_0 ('0), .rx_clk_0 (1'b0), .rx_rst_n_0 (1'b1), .phy_tx_data_0 (phy_tx_data[0]), .tx_clk_0 (1'b0), .tx_rst_n_0 (1'b1),
    .phy_rx_data_1 ('0), .phy_rx_valid_1 ('0), .rx_clk_1 (1'b0), .rx_rst_n_1 (1'b1), .phy_tx_data_1 (phy_tx_data[1]), .tx_clk_1 (1'b0), .tx_rst_n_1 (1'b1),
    .phy_rx_data_2 ('0), .phy_rx_valid_2 ('0), .rx_clk_2 (1'b0), .rx_rst_n_2 (1'b1), .phy_tx_data_2 (phy_tx_data[2]), .tx_clk_2 (1'b0), .tx_rst_n_2 (1'b1),
    .phy_rx_data_3 ('0), .phy_rx_valid_3 ('0), .rx_clk_3 (1'b0), .rx_rst_n_3 (1'b1), .phy_tx_data_3 (phy_tx_data[3]), .tx_clk_3 (1'b0), .tx_rst_n_3 (1'b1),
    .sw_tx_valid (1'b0), .sw_tx_ready (sw_tx_ready), .sw_tx_data ('0), .sw_tx_start (1'b0), .sw_tx_end (1'b0),
    .sw_tx_bytes ('0), .sw_tx_class ('0),
    .sw_rx_valid (sw_rx_valid), .sw_rx_ready (1'b1), .sw_rx_data (sw_rx_data), .sw_rx_start (sw_rx_start),
    .sw_rx_end (sw_rx_end), .sw_rx_bytes (sw_rx_bytes), .sw_rx_class (sw_rx_class),
    .cfg_req (1'b0), .cfg_write (1'b0), .cfg_addr ('0), .cfg_wdata ('0), .cfg_ack (cfg_ack), .cfg_rdata (cfg_rdata),
    .cfg_clk (1'b0), .cfg_rst_n (1'b1),
    .test_clk (test_clk), .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .core_clk (1'b0), .core_rst_n (1'b1)
  );

  // Each port shifts its own pseudo-random stream. The scan flops have only QN, so a chain of odd
  // length returns the stream inverted.
  logic [MAX_LENGTH+CHECKED_BITS-1:0] stream [PORTS];
  initial begin
    logic [31:0] state;
    state = 32'h1234_5679;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < MAX_LENGTH + CHECKED_BITS; i++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        stream[p][i] = state[0];
      end
  end

  int errors [PORTS];
  int checked [PORTS];
  initial begin
    int cycles;
    int failed_chains;
    logic expected;
    #1;
    cycles = 0;
    for (int p = 0; p < PORTS; p++) begin
      errors[p] = 0;
      checked[p] = 0;
      if (length[p] + CHECKED_BITS > cycles) cycles = length[p] + CHECKED_BITS;
    end

    // shift: drive on the falling edge, shift on the rising edge, look before the next falling edge
    for (int t = 0; t < cycles; t++) begin
      for (int p = 0; p < PORTS; p++) scan_in[p] = (t < MAX_LENGTH + CHECKED_BITS) ? stream[p][t] : 1'b0;
      #5 test_clk = 1'b1;
      #4;
      for (int p = 0; p < PORTS; p++) begin
        if (t >= length[p] - 1 && checked[p] < CHECKED_BITS) begin
          expected = stream[p][t - length[p] + 1] ^ length[p][0];
          checked[p]++;
          if (scan_out[p] !== expected) begin
            if (errors[p] == 0)
              $display("scan_shift: chain %0d (%0d flops) gives %b for %b at shift %0d", p, length[p], scan_out[p], expected, t);
            errors[p]++;
          end
        end
      end
      #1 test_clk = 1'b0;
    end

    failed_chains = 0;
    for (int p = 0; p < PORTS; p++)
      if (errors[p] != 0 || checked[p] != CHECKED_BITS) begin
        $display("scan_shift: chain %0d has %0d of %0d bits wrong", p, errors[p] + CHECKED_BITS - checked[p], CHECKED_BITS);
        failed_chains++;
      end
    if (failed_chains != 0)
      $error("scan_shift: FAIL, %0d of %0d chains lose their pattern", failed_chains, PORTS);
    else
      $display("scan_shift: PASS, %0d chains shift %0d bits each through %0d cycles", PORTS, CHECKED_BITS, cycles);
    $finish;
  end

endmodule
