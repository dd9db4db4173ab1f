// Acknowledgement loop probe: lichen looped back on itself, each partition watched inside
`timescale 1ns/1ps
module ack_loop_tb;

  localparam int  LOOP_LIMIT    = 17;
  localparam int  RUN_CYCLES    = 40000;
  localparam int  CELLS_WANTED  = 2000;
  localparam real DRIVE_NS      = 0.1;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [59:0] scan_in = '0;
  wire  [59:0] scan_out;

  always #0.5 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // switch core
  logic         sw_tx_valid = 1'b0;
  wire          sw_tx_ready;
  logic [511:0] sw_tx_data = '0;
  logic         sw_tx_start = 1'b0;
  logic         sw_tx_end = 1'b0;
  logic [6:0]   sw_tx_bytes = 7'd64;
  logic [2:0]   sw_tx_class = '0;
  wire          sw_rx_valid;
  logic         sw_rx_ready = 1'b0;
  wire  [511:0] sw_rx_data;
  wire          sw_rx_start;
  wire          sw_rx_end;
  wire  [6:0]   sw_rx_bytes;
  wire  [2:0]   sw_rx_class;

  // register port, idle
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  // One partition's PHY loop and its monitor. The receive clock lags the
  // transmit clock, so the loop register never samples on a changing edge.
  `define PARTITION(index, tx_phase, rx_phase) \
    logic         tx_clk_``index = 1'b0; \
    logic         rx_clk_``index = 1'b0; \
    logic         tx_rst_n_``index = 1'b0; \
    logic         rx_rst_n_``index = 1'b0; \
    wire  [127:0] phy_tx_data_``index; \
    logic [127:0] phy_rx_data_``index = '0; \
    wire  [3:0]   phy_rx_valid_``index = 4'hf; \
    initial begin #(tx_phase); forever #0.5 tx_clk_``index = ~tx_clk_``index; end \
    initial begin #(rx_phase); forever #0.5 rx_clk_``index = ~rx_clk_``index; end \
    always @(posedge rx_clk_``index) phy_rx_data_``index <= phy_tx_data_``index; \
    ack_loop_monitor #(.CHANNEL(index), .LOOP_LIMIT(LOOP_LIMIT)) u_monitor_``index ( \
      .clk          (core_clk), \
      .rst_n        (core_rst_n), \
      .aligned      (dut.u_chan_``index.u_rx_path.u_deskew.aligned), \
      .second_half  (dut.u_chan_``index.u_rx_path.u_deskew.second_half), \
      .out_valid    (dut.u_chan_``index.u_rx_path.u_deskew.out_valid), \
      .out_control  (dut.u_chan_``index.u_rx_path.u_deskew.out_control), \
      .out_plain    (dut.u_chan_``index.u_rx_path.pair_plain), \
      .accept       (dut.u_chan_``index.u_rx_path.u_cell_buffer.accept), \
      .end_seq      (dut.u_chan_``index.u_rx_path.u_cell_buffer.end_seq), \
      .ack_register (dut.u_chan_``index.u_tx_path.u_framer.ack_q), \
      .header_ack   (dut.u_chan_``index.u_tx_path.u_framer.header_0[13:8]) \
    );

  `PARTITION(0, 0.13, 0.41)
  `PARTITION(1, 0.27, 0.78)
  `PARTITION(2, 0.52, 0.09)
  `PARTITION(3, 0.66, 0.35)

  lichen dut (.*);

  // Switch-core transmit: packets of 1 to 4 beats in random classes, with
  // stalls and a quiet stretch every 3000 cycles so that acknowledgements
  // also travel in idles.
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  int          beats_left = 0;
  longint      cycle = 0;
  int          taken = 0;
  int          delivered = 0;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  always @(posedge core_clk) begin
    logic offer;
    cycle++;
    if (sw_tx_valid && sw_tx_ready)
      taken++;
    if (sw_rx_valid && sw_rx_ready)
      delivered++;

    if (!sw_tx_valid || sw_tx_ready) begin
      offer = core_rst_n && cycle % 3000 < 2600 && random_word() % 100 < 90;
      sw_tx_valid <= #(DRIVE_NS) offer;
      if (offer) begin
        sw_tx_start <= #(DRIVE_NS) beats_left == 0;
        if (beats_left == 0)
          beats_left = 1 + random_word() % 4;
        for (int word = 0; word < 16; word++)
          sw_tx_data[32*word +: 32] <= #(DRIVE_NS) random_word();
        sw_tx_end <= #(DRIVE_NS) beats_left == 1;
        sw_tx_bytes <= #(DRIVE_NS) beats_left == 1 ? 7'(1 + random_word() % 64) : 7'd64;
        sw_tx_class <= #(DRIVE_NS) 3'(random_word());
        beats_left--;
      end
    end
    sw_rx_ready <= #(DRIVE_NS) core_rst_n && random_word() % 100 < 95;
  end

  // results over the four partitions
  int     cells;
  longint sum;
  int     loop_min;
  int     loop_max;
  int     register_cells;
  longint register_sum;
  int     register_max;
  int     failures;

  task automatic gather(int index, int count, longint header_sum, int header_min, int header_max,
                        int ack_count, longint ack_sum, int ack_max, int monitor_failures);
    $display("channel %0d: %0d cells, ack loop min %0d mean %0.2f max %0d cycles (ack register mean %0.2f max %0d)",
             index, count, header_min, count > 0 ? real'(header_sum) / count : 0.0, header_max,
             ack_count > 0 ? real'(ack_sum) / ack_count : 0.0, ack_max);
    cells += count;
    sum += header_sum;
    register_cells += ack_count;
    register_sum += ack_sum;
    loop_min = header_min < loop_min ? header_min : loop_min;
    loop_max = header_max > loop_max ? header_max : loop_max;
    register_max = ack_max > register_max ? ack_max : register_max;
    failures += monitor_failures;
    if (count < CELLS_WANTED / 4) begin
      $display("BENCH FAIL: channel %0d measured only %0d cells", index, count);
      failures++;
    end
  endtask

  `define GATHER(index) gather(index, u_monitor_``index.cells, u_monitor_``index.header_sum, \
    u_monitor_``index.header_min, u_monitor_``index.header_max, u_monitor_``index.register_cells, u_monitor_``index.register_sum, \
    u_monitor_``index.register_max, u_monitor_``index.failures)

  initial begin
    #20;
    @(posedge cfg_clk);
    #(DRIVE_NS);
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    {tx_rst_n_0, tx_rst_n_1, tx_rst_n_2, tx_rst_n_3} = '1;
    {rx_rst_n_0, rx_rst_n_1, rx_rst_n_2, rx_rst_n_3} = '1;

    repeat (RUN_CYCLES) @(posedge core_clk);

    cells = 0;
    sum = 0;
    register_cells = 0;
    register_sum = 0;
    loop_min = 1 << 30;
    loop_max = 0;
    register_max = 0;
    failures = 0;
    `GATHER(0);
    `GATHER(1);
    `GATHER(2);
    `GATHER(3);
    $display("beats taken %0d, delivered %0d", taken, delivered);
    $display("FIGURE ack_loop_cells %0d", cells);
    $display("FIGURE ack_loop_cycles_min %0d", loop_min);
    $display("FIGURE ack_loop_cycles_mean %0.2f", cells > 0 ? real'(sum) / cells : 0.0);
    $display("FIGURE ack_loop_cycles_max %0d", loop_max);
    $display("FIGURE ack_register_cycles_mean %0.2f", register_cells > 0 ? real'(register_sum) / register_cells : 0.0);
    $display("FIGURE ack_register_cycles_max %0d", register_max);
    if (delivered < CELLS_WANTED) begin
      $display("BENCH FAIL: only %0d beats delivered", delivered);
      failures++;
    end
    if (loop_max > LOOP_LIMIT)
      $display("BENCH FAIL: acknowledgement loop %0d cycles, limit %0d", loop_max, LOOP_LIMIT);
    else if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
