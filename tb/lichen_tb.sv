// Lichen testbench: the block loops back onto itself through a PHY model
`timescale 1ns/1ps
module lichen_tb;
  import lichen_ref_pkg::*;

  // register map
  localparam logic [15:0] ID_ADDRESS              = 16'h000;
  localparam logic [15:0] STATUS_ADDRESS          = 16'h004;
  localparam logic [15:0] REPLAY_TIMEOUT_ADDRESS  = 16'h008;
  localparam logic [15:0] CLASS_LIMIT_ADDRESS     = 16'h010;
  localparam logic [15:0] CRC_ERRORS_ADDRESS      = 16'h040;
  localparam logic [15:0] SEQ_DROPS_ADDRESS       = 16'h050;
  localparam logic [15:0] REPLAYS_ADDRESS         = 16'h060;
  localparam logic [15:0] CELLS_SENT_ADDRESS      = 16'h070;
  localparam logic [15:0] CELLS_DELIVERED_ADDRESS = 16'h074;
  localparam logic [15:0] FRAMING_ERRORS_ADDRESS  = 16'h078;
  localparam logic [31:0] ID_VALUE                = 32'h4C44_0100;
  localparam logic [31:0] STATUS_UP               = 32'h000F_FFFF;

  // Cycles a reset may take to reach the logic behind a port: two synchronizer
  // stages, two flops and the port register, plus one of margin.
  localparam int CORE_RESET_GRACE = 5;
  localparam int CFG_RESET_GRACE  = 5;

  localparam real CELL_CYCLES_GOAL = 1.165;

  // One marker interval is 512 block slots of 2.0625 cycles. A receiver that restarts its
  // marker wait is aligned again within one interval after its lanes lock.
  localparam int MARKER_INTERVAL_CYCLES = 1056;
  localparam int REALIGN_CYCLES         = MARKER_INTERVAL_CYCLES + 400;

  // A replay timeout a few cycles short of the time from a send into an empty window to its
  // acknowledgement, which is 70 to 77 cycles through the PHY model.
  localparam int SHORT_TIMEOUT = 62;

  // Run steps drive the ports this long after a clock edge, so that no checker
  // sampling on the same edge sees the new value.
  localparam real DRIVE_NS = 0.1;

  // clocks
  wire core_clk;
  wire cfg_clk;
  wire rx_clk[CHANNELS];
  wire tx_clk[CHANNELS];

  clock_source #(.PERIOD_NS(0.0), .PHASE(0.5)) u_core_clock (.clk(core_clk));
  clock_source #(.PERIOD_NS(10.0), .PHASE(0.5)) u_cfg_clock (.clk(cfg_clk));

  // resets and test
  logic                 core_rst_n;
  logic                 cfg_rst_n;
  logic [CHANNELS-1:0]  rx_rst_n;
  logic [CHANNELS-1:0]  tx_rst_n;
  logic                 test_clk;
  logic                 test_mode;
  logic                 scan_en;
  logic [59:0]          scan_in;
  wire  [59:0]          scan_out;

  // switch-core side
  logic         sw_tx_valid;
  wire          sw_tx_ready;
  logic [511:0] sw_tx_data;
  logic         sw_tx_start;
  logic         sw_tx_end;
  logic [6:0]   sw_tx_bytes;
  logic [2:0]   sw_tx_class;
  wire          sw_rx_valid;
  logic         sw_rx_ready;
  wire  [511:0] sw_rx_data;
  wire          sw_rx_start;
  wire          sw_rx_end;
  wire  [6:0]   sw_rx_bytes;
  wire  [2:0]   sw_rx_class;

  // register port
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  // PHY
  wire  [127:0] phy_tx_data[CHANNELS];
  wire  [127:0] phy_rx_data[CHANNELS];
  wire  [3:0]   phy_rx_valid[CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_phy
    clock_source #(.PERIOD_NS(0.0), .PHASE(0.11 + 0.23 * channel)) u_rx_clock (.clk(rx_clk[channel]));
    clock_source #(.PERIOD_NS(0.0), .PHASE(0.29 + 0.19 * channel)) u_tx_clock (.clk(tx_clk[channel]));

    phy_model #(.CHANNEL(channel)) u_phy (
      .tx_clk   (tx_clk[channel]),
      .rx_clk   (rx_clk[channel]),
      .tx_data  (phy_tx_data[channel]),
      .rx_data  (phy_rx_data[channel]),
      .rx_valid (phy_rx_valid[channel])
    );
  end

  lichen dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk_0        (rx_clk[0]),
    .rx_clk_1        (rx_clk[1]),
    .rx_clk_2        (rx_clk[2]),
    .rx_clk_3        (rx_clk[3]),
    .rx_rst_n_0      (rx_rst_n[0]),
    .rx_rst_n_1      (rx_rst_n[1]),
    .rx_rst_n_2      (rx_rst_n[2]),
    .rx_rst_n_3      (rx_rst_n[3]),
    .phy_rx_data_0   (phy_rx_data[0]),
    .phy_rx_data_1   (phy_rx_data[1]),
    .phy_rx_data_2   (phy_rx_data[2]),
    .phy_rx_data_3   (phy_rx_data[3]),
    .phy_rx_valid_0  (phy_rx_valid[0]),
    .phy_rx_valid_1  (phy_rx_valid[1]),
    .phy_rx_valid_2  (phy_rx_valid[2]),
    .phy_rx_valid_3  (phy_rx_valid[3]),
    .tx_clk_0        (tx_clk[0]),
    .tx_clk_1        (tx_clk[1]),
    .tx_clk_2        (tx_clk[2]),
    .tx_clk_3        (tx_clk[3]),
    .tx_rst_n_0      (tx_rst_n[0]),
    .tx_rst_n_1      (tx_rst_n[1]),
    .tx_rst_n_2      (tx_rst_n[2]),
    .tx_rst_n_3      (tx_rst_n[3]),
    .phy_tx_data_0   (phy_tx_data[0]),
    .phy_tx_data_1   (phy_tx_data[1]),
    .phy_tx_data_2   (phy_tx_data[2]),
    .phy_tx_data_3   (phy_tx_data[3]),
    .sw_tx_valid     (sw_tx_valid),
    .sw_tx_ready     (sw_tx_ready),
    .sw_tx_data      (sw_tx_data),
    .sw_tx_start     (sw_tx_start),
    .sw_tx_end       (sw_tx_end),
    .sw_tx_bytes     (sw_tx_bytes),
    .sw_tx_class     (sw_tx_class),
    .sw_rx_valid     (sw_rx_valid),
    .sw_rx_ready     (sw_rx_ready),
    .sw_rx_data      (sw_rx_data),
    .sw_rx_start     (sw_rx_start),
    .sw_rx_end       (sw_rx_end),
    .sw_rx_bytes     (sw_rx_bytes),
    .sw_rx_class     (sw_rx_class),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string        test_name;
  int           seed;
  random_source random;
  random_source tx_random;
  random_source rx_random;
  scoreboard    board;
  longint       core_cycles;
  real          watchdog_ns;

  // transmit driver settings
  bit           tx_enabled;
  bit           tx_abort;
  int           tx_classes[$];
  int           tx_beats_max;
  bit           tx_full_beats;
  int           tx_stall_percent;
  int           tx_flip_start;
  beat_t        tx_packet[$];
  beat_t        tx_beat;
  bit           tx_offered;
  int           tx_taken;

  // receive driver settings: 0 always ready, 1 random, 2 long low stretches
  int           rx_ready_mode;
  int           rx_ready_percent;
  int           rx_stretch_left;
  bit           rx_stretch_low;
  bit           rx_hold_pending;
  beat_t        rx_hold_beat;

  // reset tracking
  int           core_reset_cycles;
  bit           core_reset_seen;
  int           cfg_reset_cycles;
  int           core_reset_cfg_cycles;
  int           cfg_quiet_cycles;
  logic         cfg_ack_before;

  // ---------------------------------------------------------------------------
  // Switch-core transmit driver

  function automatic void make_packet();
    int beats;
    int class_id;
    beats = tx_random.range(1, tx_beats_max);
    class_id = tx_classes[tx_random.range(0, tx_classes.size() - 1)];
    for (int i = 0; i < beats; i++) begin
      beat_t beat;
      for (int word = 0; word < 16; word++)
        beat.data[32*word +: 32] = tx_random.next();
      beat.bytes = (i < beats - 1 || tx_full_beats) ? 7'd64 : 7'(tx_random.range(1, 64));
      beat.class_id = 3'(class_id);
      beat.start = (i == 0);
      beat.last = (i == beats - 1);
      tx_packet.push_back(beat);
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycles++;

    if (sw_tx_valid && sw_tx_ready === 1'b1 && core_rst_n) begin
      board.take(tx_beat);
      tx_taken++;
      tx_offered = 0;
    end

    // a core reset drops the rest of the packet, and the next beat starts a new one
    if (tx_abort) begin
      tx_packet.delete();
      tx_offered = 0;
      tx_abort = 0;
    end

    if (!tx_offered) begin
      if (tx_packet.size() == 0 && tx_enabled)
        make_packet();
      if (tx_packet.size() > 0 && !tx_random.chance(tx_stall_percent)) begin
        tx_beat = tx_packet.pop_front();
        if (tx_flip_start > 0) begin
          tx_beat.start = !tx_beat.start;
          tx_flip_start--;
        end
        tx_offered = 1;
      end
    end

    sw_tx_valid <= #(DRIVE_NS) tx_offered;
    sw_tx_data <= #(DRIVE_NS) tx_beat.data;
    sw_tx_start <= #(DRIVE_NS) tx_beat.start;
    sw_tx_end <= #(DRIVE_NS) tx_beat.last;
    sw_tx_bytes <= #(DRIVE_NS) tx_beat.bytes;
    sw_tx_class <= #(DRIVE_NS) tx_beat.class_id;
  end

  // ---------------------------------------------------------------------------
  // Switch-core receive side

  always @(posedge core_clk) begin
    beat_t beat;
    beat.data = sw_rx_data;
    beat.bytes = sw_rx_bytes;
    beat.class_id = sw_rx_class;
    beat.start = sw_rx_start;
    beat.last = sw_rx_end;

    if (sw_rx_valid === 1'b1 && sw_rx_ready && core_rst_n)
      board.deliver(beat);

    // an offered beat stays, unchanged, until taken
    if (rx_hold_pending && core_rst_n) begin
      if (sw_rx_valid !== 1'b1)
        fail("sw_rx_valid dropped before the beat was taken");
      else if (beat.data !== rx_hold_beat.data || beat.bytes !== rx_hold_beat.bytes ||
               beat.class_id !== rx_hold_beat.class_id || beat.start !== rx_hold_beat.start ||
               beat.last !== rx_hold_beat.last)
        fail("sw_rx beat changed before it was taken");
    end
    rx_hold_pending = sw_rx_valid === 1'b1 && !sw_rx_ready && core_rst_n;
    rx_hold_beat = beat;

    case (rx_ready_mode)
      0: sw_rx_ready <= #(DRIVE_NS) 1'b1;
      1: sw_rx_ready <= #(DRIVE_NS) rx_random.chance(rx_ready_percent);
      default: begin
        if (rx_stretch_left == 0) begin
          rx_stretch_low = !rx_stretch_low;
          rx_stretch_left = rx_stretch_low ? rx_random.range(300, 1500) : rx_random.range(200, 800);
        end
        rx_stretch_left--;
        sw_rx_ready <= #(DRIVE_NS) !rx_stretch_low && rx_random.chance(rx_ready_percent);
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // No port takes a transfer while the logic behind it is in reset

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      core_reset_seen = 1;
      if (core_reset_cycles > CORE_RESET_GRACE) begin
        if (sw_tx_ready === 1'b1)
          fail("sw_tx_ready high while the core logic is in reset");
        if (sw_rx_valid === 1'b1)
          fail("sw_rx_valid high while the core logic is in reset");
      end
    end
    else begin
      if (core_reset_seen) begin
        if (sw_tx_ready !== 1'b0)
          fail("sw_tx_ready not low in the first cycle after core reset");
        if (sw_rx_valid !== 1'b0)
          fail("sw_rx_valid not low in the first cycle after core reset");
      end
      core_reset_seen = 0;
      core_reset_cycles = 0;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    core_reset_cfg_cycles = core_rst_n ? 0 : core_reset_cfg_cycles + 1;
    if (cfg_reset_cycles > CFG_RESET_GRACE && cfg_ack === 1'b1)
      fail("cfg_ack high while the cfg logic is in reset");
    if (core_reset_cfg_cycles > CFG_RESET_GRACE && cfg_ack === 1'b1)
      fail("cfg_ack high while the core logic is in reset");

    // four-phase order, away from resets
    if (!cfg_rst_n || !core_rst_n)
      cfg_quiet_cycles = 0;
    else if (cfg_quiet_cycles < 20)
      cfg_quiet_cycles++;
    if (cfg_quiet_cycles >= 20) begin
      if (cfg_ack === 1'b1 && cfg_ack_before !== 1'b1 && !cfg_req)
        fail("cfg_ack raised with no request");
      if (cfg_ack === 1'b0 && cfg_ack_before === 1'b1 && cfg_req)
        fail("cfg_ack dropped while the request is still high");
    end
    cfg_ack_before = cfg_ack;
  end

  // ---------------------------------------------------------------------------
  // Register port master; every task starts and ends on a cfg_clk edge

  task automatic cfg_start(bit write, logic [15:0] address, logic [31:0] data);
    #(DRIVE_NS);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic cfg_finish(output logic [31:0] data);
    int cycles;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 200);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for address %h", cfg_addr));
    data = cfg_rdata;
    #(DRIVE_NS);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < 200);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stuck high after address %h", cfg_addr));
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    cfg_start(1'b0, address, 32'h0);
    cfg_finish(data);
  endtask

  task automatic cfg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    @(posedge cfg_clk);
    cfg_start(1'b1, address, data);
    cfg_finish(unused);
  endtask

  task automatic cfg_expect(logic [15:0] address, logic [31:0] want, string name);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== want)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, want));
  endtask

  typedef struct {
    int crc_errors[CHANNELS];
    int seq_drops[CHANNELS];
    int replays[CHANNELS];
  } counters_t;

  task automatic read_counters(output counters_t counters);
    logic [31:0] data;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cfg_read(CRC_ERRORS_ADDRESS + 16'(4 * channel), data);
      counters.crc_errors[channel] = int'(data);
      cfg_read(SEQ_DROPS_ADDRESS + 16'(4 * channel), data);
      counters.seq_drops[channel] = int'(data);
      cfg_read(REPLAYS_ADDRESS + 16'(4 * channel), data);
      counters.replays[channel] = int'(data);
    end
  endtask

  task automatic set_class_limits(int limits[8]);
    for (int k = 0; k < 8; k++)
      cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'(limits[k]));
  endtask

  // ---------------------------------------------------------------------------
  // Run steps

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // link is up once beats come out again
  task automatic wait_link_up(int timeout_cycles);
    int start;
    int cycles;
    start = board.total_delivered;
    cycles = 0;
    while (board.total_delivered < start + 16 && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (board.total_delivered < start + 16) begin
      logic [31:0] status;
      counters_t   counters;
      cfg_read(STATUS_ADDRESS, status);
      read_counters(counters);
      fail($sformatf("link not delivering after %0d cycles: STATUS %h, crc errors %p, seq drops %p, replays %p",
                     timeout_cycles, status, counters.crc_errors, counters.seq_drops, counters.replays));
    end
    else
      $display("link up at %t, %0d cycles after the wait began", $realtime, cycles);
  endtask

  // stop offering new packets and wait until every taken beat came out
  task automatic drain(int timeout_cycles);
    int cycles;
    tx_enabled = 0;
    cycles = 0;
    while ((tx_offered || tx_packet.size() > 0 || board.outstanding() > 0) && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (tx_offered || tx_packet.size() > 0)
      fail($sformatf("transmit beat not taken after %0d cycles", timeout_cycles));
    if (board.outstanding() > 0)
      fail($sformatf("%0d beats not delivered %0d cycles after the last was offered",
                     board.outstanding(), timeout_cycles));
  endtask

  task automatic expect_status_up();
    cfg_expect(STATUS_ADDRESS, STATUS_UP, "STATUS with every lane locked and aligned");
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    tx_abort = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      links[channel].reset_begin();
    wait_core(cycles);

    // the next beat is offered in the first cycle after the release
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    board.restart();
    for (int channel = 0; channel < CHANNELS; channel++)
      links[channel].reset_end();
  endtask

  task automatic rx_reset_pulse(int channel, int cycles);
    @(posedge rx_clk[channel]);
    #(DRIVE_NS);
    rx_rst_n[channel] = 1'b0;
    repeat (cycles) @(posedge rx_clk[channel]);
    #(DRIVE_NS);
    rx_rst_n[channel] = 1'b1;
  endtask

  task automatic tx_reset_pulse(int channel, int cycles);
    @(posedge tx_clk[channel]);
    #(DRIVE_NS);
    tx_rst_n[channel] = 1'b0;
    links[channel].reset_begin();
    repeat (cycles) @(posedge tx_clk[channel]);
    #(DRIVE_NS);
    tx_rst_n[channel] = 1'b1;
    links[channel].reset_end();
  endtask

  // a register read raised in the first cfg_clk cycle after a reset of another domain
  task automatic cfg_read_first_cycle(logic [15:0] address, logic [31:0] want, string name);
    logic [31:0] data;
    @(posedge cfg_clk);
    cfg_start(1'b0, address, 32'h0);
    cfg_finish(data);
    if (data !== want)
      fail($sformatf("%s read in the first cfg cycle after reset: %h, expected %h", name, data, want));
  endtask

  // cells per core cycle over a steady stretch, in both directions
  task automatic measure_rate(int cycles, output real tx_rate, output real rx_rate);
    int  taken;
    int  delivered;
    taken = tx_taken;
    delivered = board.total_delivered;
    wait_core(cycles);
    taken = tx_taken - taken;
    delivered = board.total_delivered - delivered;
    tx_rate = taken > 0 ? real'(cycles) / real'(taken) : 1.0e9;
    rx_rate = delivered > 0 ? real'(cycles) / real'(delivered) : 1.0e9;
  endtask

  function automatic void check_quiet(counters_t first, counters_t last, string stretch);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (last.crc_errors[channel] != first.crc_errors[channel])
        fail($sformatf("%0d crc errors on channel %0d %s", last.crc_errors[channel] - first.crc_errors[channel],
                       channel, stretch));
      if (last.seq_drops[channel] != first.seq_drops[channel])
        fail($sformatf("%0d seq drops on channel %0d %s", last.seq_drops[channel] - first.seq_drops[channel],
                       channel, stretch));
      if (last.replays[channel] != first.replays[channel])
        fail($sformatf("%0d replays on channel %0d %s", last.replays[channel] - first.replays[channel],
                       channel, stretch));
    end
  endfunction

  // CRC errors of one channel between two counter reads, at most limit
  function automatic void check_crc_errors(counters_t first, counters_t last, int channel, int limit,
                                           string stretch);
    int errors;
    errors = last.crc_errors[channel] - first.crc_errors[channel];
    $display("channel %0d: %0d crc errors %s", channel, errors, stretch);
    if (errors > limit)
      fail($sformatf("%0d crc errors on channel %0d %s, at most %0d expected", errors, channel, stretch, limit));
  endfunction

  // The receivers discard everything before their first marker row and their first control
  // block after it, so bringing the link up costs no CRC error.
  function automatic void check_clean_start(counters_t counters);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (counters.crc_errors[channel] != 0)
        fail($sformatf("%0d crc errors on channel %0d while the link came up", counters.crc_errors[channel],
                       channel));
  endfunction

  // poll STATUS until the channel's lanes are locked and aligned
  task automatic wait_aligned(int channel, int timeout_cycles, string stretch);
    logic [31:0] status;
    longint      start;
    logic [31:0] want;
    start = core_cycles;
    want = (32'hF << (4 * channel)) | (32'h1 << (16 + channel));
    do
      cfg_read(STATUS_ADDRESS, status);
    while ((status & want) != want && core_cycles - start < timeout_cycles);
    if ((status & want) != want)
      fail($sformatf("channel %0d not aligned %0d cycles %s: STATUS %h", channel, timeout_cycles, stretch, status));
    else
      $display("channel %0d aligned %0d cycles %s", channel, core_cycles - start, stretch);
  endtask

  // With the switch core taking nothing, a class gets exactly its limit of cells numbered. That holds
  // only if every credit of the class came back and no report returned credits never taken.
  task automatic expect_class_credits(int class_id, int limit, string stretch);
    logic [31:0] sent_first;
    logic [31:0] sent_last;
    int          ready_mode;
    int          ready_percent;

    ready_mode = rx_ready_mode;
    ready_percent = rx_ready_percent;
    cfg_read(CELLS_SENT_ADDRESS, sent_first);
    rx_ready_mode = 1;
    rx_ready_percent = 0;
    tx_classes = {class_id};
    tx_enabled = 1;
    wait_core(1500);
    cfg_read(CELLS_SENT_ADDRESS, sent_last);
    if (sent_last - sent_first != 32'(limit))
      fail($sformatf("class %0d numbered %0d cells with the switch core holding off %s, limit %0d",
                     class_id, sent_last - sent_first, stretch, limit));

    rx_ready_mode = ready_mode;
    rx_ready_percent = ready_percent;
    drain(6000);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int          limits[8];
    counters_t   first;
    counters_t   last;
    real         tx_rate;
    real         rx_rate;
    longint      start_ns;

    limits = '{255, 255, 255, 255, 255, 255, 255, 255};
    set_class_limits(limits);
    tx_classes = {0, 1, 2, 3, 4, 5, 6, 7};
    tx_beats_max = 4;
    tx_full_beats = 1;
    tx_enabled = 1;
    wait_link_up(4000);
    wait_core(500);
    read_counters(first);
    check_clean_start(first);

    start_ns = $time;
    measure_rate(4000, tx_rate, rx_rate);
    $display("FIGURE steady_start_ns %0d", start_ns);
    $display("FIGURE steady_end_ns %0d", $time);
    $display("FIGURE tx_cycles_per_cell %0.4f", tx_rate);
    $display("FIGURE rx_cycles_per_cell %0.4f", rx_rate);
    if (tx_rate > CELL_CYCLES_GOAL)
      fail($sformatf("transmit takes %0.4f cycles per cell, goal %0.3f", tx_rate, CELL_CYCLES_GOAL));
    if (rx_rate > CELL_CYCLES_GOAL)
      fail($sformatf("receive takes %0.4f cycles per cell, goal %0.3f", rx_rate, CELL_CYCLES_GOAL));

    read_counters(last);
    check_quiet(first, last, "in error-free traffic");
    drain(3000);
  endtask

  task automatic run_single_class();
    int          limits[8];
    counters_t   first;
    counters_t   last;
    real         tx_rate;
    real         rx_rate;

    limits = '{200, 200, 200, 200, 200, 255, 200, 200};
    set_class_limits(limits);
    tx_classes = {5};
    tx_beats_max = 3;
    tx_full_beats = 1;
    tx_enabled = 1;
    wait_link_up(4000);
    wait_core(500);
    read_counters(first);
    check_clean_start(first);
    measure_rate(3000, tx_rate, rx_rate);
    $display("FIGURE single_class_tx_cycles_per_cell %0.4f", tx_rate);
    $display("FIGURE single_class_rx_cycles_per_cell %0.4f", rx_rate);
    if (tx_rate > CELL_CYCLES_GOAL || rx_rate > CELL_CYCLES_GOAL)
      fail($sformatf("one class at limit 255 takes %0.4f/%0.4f cycles per cell, goal %0.3f",
                     tx_rate, rx_rate, CELL_CYCLES_GOAL));
    read_counters(last);
    check_quiet(first, last, "with one class at full rate");
    drain(3000);
  endtask

  task automatic run_low_credit();
    int limits[8];
    counters_t counters;
    counters_t held;

    // one class can fill the whole window while the others starve on credits
    limits = '{1, 2, 3, 4, 1, 2, 3, 200};
    set_class_limits(limits);
    tx_classes = {0, 1, 2, 3, 4, 5, 6, 7, 7, 7};
    tx_beats_max = 6;
    tx_full_beats = 0;
    tx_stall_percent = 20;
    rx_ready_mode = 2;
    rx_ready_percent = 85;
    tx_enabled = 1;
    wait_link_up(4000);
    wait_core(6000);

    // then the open class alone, so the window and not the credits hold it back
    tx_classes = {7};
    wait_core(4000);
    rx_ready_mode = 1;
    drain(6000);
    read_counters(counters);
    for (int channel = 0; channel < CHANNELS; channel++)
      $display("channel %0d: seq drops %0d, replays %0d", channel, counters.seq_drops[channel],
               counters.replays[channel]);
    check_clean_start(counters);

    // Credits are taken in sequence order when a cell is numbered. Class 0 at a limit of 2 carries
    // most packets, and bursts of bit errors hold channel 0 back while the other channels run ahead.
    cfg_write_word(CLASS_LIMIT_ADDRESS, 32'd2);
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'd256);
    tx_classes = {0, 0, 1, 0};
    tx_beats_max = 4;
    tx_stall_percent = 0;
    rx_ready_percent = 95;
    tx_enabled = 1;
    for (int burst = 0; burst < 6; burst++) begin
      links[0].data_error_lane = random.range(0, LANES - 1);
      links[0].data_error_bit = random.range(2, 65);
      links[0].data_errors_wanted = 40;
      wait_core(600);
    end
    drain(6000);
    read_counters(held);
    if (held.replays[0] == counters.replays[0])
      fail("bit error bursts did not hold channel 0 back");
    $display("channel 0 held back: %0d bit errors, %0d replays", links[0].injected_data_errors,
             held.replays[0] - counters.replays[0]);
    expect_class_credits(0, 2, "after channel 0 was held back");
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'd512);
  endtask

  task automatic run_bit_errors();
    counters_t first;
    counters_t last;
    int        injected;
    int        crc_total;
    int        replay_total;

    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'd256);
    tx_classes = {0, 1, 2, 3};
    tx_beats_max = 5;
    tx_stall_percent = 10;
    rx_ready_mode = 1;
    rx_ready_percent = 90;
    tx_enabled = 1;
    wait_link_up(4000);
    wait_core(200);
    read_counters(first);
    check_clean_start(first);

    for (int error = 0; error < 14; error++) begin
      int channel;
      channel = random.range(0, CHANNELS - 1);
      links[channel].data_error_lane = random.range(0, LANES - 1);
      links[channel].data_error_bit = random.range(2, 65);
      links[channel].data_errors_wanted = 1;
      wait_core(random.range(550, 750));
    end
    drain(4000);
    read_counters(last);

    injected = 0;
    crc_total = 0;
    replay_total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int crc_errors;
      int replays;
      injected += links[channel].injected_data_errors;
      crc_errors = last.crc_errors[channel] - first.crc_errors[channel];
      replays = last.replays[channel] - first.replays[channel];
      crc_total += crc_errors;
      replay_total += replays;
      $display("channel %0d: %0d bit errors, %0d crc errors, %0d replays, %0d seq drops", channel,
               links[channel].injected_data_errors, crc_errors, replays,
               last.seq_drops[channel] - first.seq_drops[channel]);
      if (crc_errors < links[channel].injected_data_errors || crc_errors > 2 * links[channel].injected_data_errors)
        fail($sformatf("channel %0d counted %0d crc errors for %0d bit errors", channel, crc_errors,
                       links[channel].injected_data_errors));
      if (replays > crc_errors)
        fail($sformatf("channel %0d started %0d replays for %0d crc errors", channel, replays, crc_errors));
    end
    if (injected < 12)
      fail($sformatf("only %0d of 14 bit errors were injected", injected));
    if (replay_total == 0)
      fail("no replay after the bit errors");
    $display("FIGURE bit_errors %0d", injected);
    $display("FIGURE crc_errors %0d", crc_total);
    $display("FIGURE replays %0d", replay_total);
    $display("FIGURE replays_per_crc_error %0.3f", crc_total > 0 ? real'(replay_total) / real'(crc_total) : 0.0);

    // Replays against acknowledgements. A timeout just under the loop time, with long stretches in
    // which the switch core takes nothing, keeps the window full and starts replays as acknowledgements
    // come in, so a slot can be freed while its cell is being read.
    read_counters(first);
    tx_classes = {0, 1, 2, 3, 4, 5, 6, 7};
    tx_stall_percent = 0;
    rx_ready_mode = 2;
    rx_ready_percent = 90;
    tx_enabled = 1;
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'(SHORT_TIMEOUT));
    wait_core(2500);
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'(SHORT_TIMEOUT + 4));
    wait_core(2500);
    rx_ready_mode = 1;
    drain(6000);
    read_counters(last);
    replay_total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      replay_total += last.replays[channel] - first.replays[channel];
      if (last.replays[channel] == first.replays[channel])
        fail($sformatf("no replay on channel %0d with a timeout under the loop time", channel));
    end
    $display("FIGURE short_timeout_replays %0d", replay_total);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;

    tx_classes = {0, 2, 5};
    tx_beats_max = 4;
    rx_ready_mode = 1;
    rx_ready_percent = 95;
    tx_enabled = 1;
    wait_link_up(4000);
    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'd28, 32'h2A);
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'd300);
    wait_core(1000);

    // first pulse: a register read raised during the reset waits for it to end
    fork
      core_reset_pulse(150);
      begin
        wait_core(30);
        cfg_read(CLASS_LIMIT_ADDRESS + 16'd28, data);
        if (data !== 32'd200)
          fail($sformatf("CLASS_LIMIT_7 after core reset reads %h, expected 200", data));
      end
    join
    wait_link_up(4000);
    cfg_expect(REPLAY_TIMEOUT_ADDRESS, 32'd512, "REPLAY_TIMEOUT after core reset");
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'd300);
    wait_core(1000);

    // second pulse: a beat and a register read offered in the first cycle after it
    tx_stall_percent = 0;
    core_reset_pulse(60);
    cfg_read_first_cycle(REPLAY_TIMEOUT_ADDRESS, 32'd512, "REPLAY_TIMEOUT");
    wait_link_up(4000);
    wait_core(1000);
    drain(3000);
    cfg_expect(CELLS_SENT_ADDRESS, 32'(board.sent), "CELLS_SENT since the last core reset");
    cfg_expect(CELLS_DELIVERED_ADDRESS, 32'(board.delivered), "CELLS_DELIVERED since the last core reset");
    for (int channel = 0; channel < CHANNELS; channel++)
      cfg_expect(CRC_ERRORS_ADDRESS + 16'(4 * channel), 0, $sformatf("CRC_ERRORS_%0d since the last core reset", channel));
  endtask

  task automatic run_reset_rx();
    counters_t first;
    counters_t last;
    tx_classes = {1, 3, 4, 6};
    tx_beats_max = 4;
    rx_ready_mode = 1;
    rx_ready_percent = 95;
    tx_enabled = 1;
    wait_link_up(4000);
    wait_core(1000);
    read_counters(first);
    check_clean_start(first);

    // A receive reset loses what is in flight, but the lanes take nothing until the marker row
    // and the delineator nothing until a control block, so no CRC error is counted.
    tx_stall_percent = 0;
    rx_reset_pulse(1, 20);
    cfg_read_first_cycle(REPLAY_TIMEOUT_ADDRESS, 32'd512, "REPLAY_TIMEOUT");
    wait_aligned(1, REALIGN_CYCLES, "after the first receive reset");
    wait_core(2500);
    wait_link_up(3000);
    read_counters(last);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_crc_errors(first, last, channel, 0, "across the first receive reset");

    // second pulse, in a quiet stretch of the switch-core traffic
    tx_stall_percent = 40;
    rx_reset_pulse(1, 30);
    wait_aligned(1, REALIGN_CYCLES, "after the second receive reset");
    wait_link_up(3000);
    drain(4000);
    expect_status_up();
    read_counters(first);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_crc_errors(last, first, channel, 0, "across the second receive reset");
    $display("FIGURE reset_rx_replays %0d", first.replays[1]);
  endtask

  task automatic run_reset_tx();
    counters_t first;
    counters_t last;
    tx_classes = {0, 2, 5, 7};
    tx_beats_max = 4;
    rx_ready_mode = 1;
    rx_ready_percent = 95;
    tx_enabled = 1;
    wait_link_up(4000);
    wait_core(1000);
    read_counters(first);
    check_clean_start(first);

    // A transmit reset cuts the far receiver's stream, which counts CRC errors only until its
    // lanes lose lock (8 bad sync fields, a few cells), and realigns on the restarted lanes.
    tx_stall_percent = 0;
    tx_reset_pulse(2, 20);
    cfg_read_first_cycle(REPLAY_TIMEOUT_ADDRESS, 32'd512, "REPLAY_TIMEOUT");
    wait_aligned(2, REALIGN_CYCLES, "after the transmit reset");
    wait_core(2500);
    wait_link_up(3000);
    drain(4000);
    expect_status_up();
    read_counters(last);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_crc_errors(first, last, channel, channel == 2 ? 4 : 0, "across the transmit reset");
    $display("FIGURE reset_tx_replays %0d", last.replays[2]);
  endtask

  task automatic run_reset_cfg();
    counters_t   first;
    counters_t   last;
    logic [31:0] data;
    int          delivered;

    tx_classes = {0, 1, 2, 3, 4, 5, 6, 7};
    tx_beats_max = 4;
    tx_enabled = 1;
    wait_link_up(4000);
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'h0333);
    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'd8, 32'h77);
    wait_core(300);
    read_counters(first);
    check_clean_start(first);
    delivered = board.total_delivered;

    // first pulse: the request stays up through the reset and is served after it
    @(posedge cfg_clk);
    cfg_start(1'b0, REPLAY_TIMEOUT_ADDRESS, 32'h0);
    @(posedge cfg_clk);
    #(DRIVE_NS);
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #(DRIVE_NS);
    cfg_rst_n = 1'b1;
    cfg_finish(data);
    if (data !== 32'h0333)
      fail($sformatf("REPLAY_TIMEOUT read held through a cfg reset: %h, expected 00000333", data));

    // second pulse: a read in progress is dropped, and a new one starts in the first cycle after
    @(posedge cfg_clk);
    cfg_start(1'b0, ID_ADDRESS, 32'h0);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #(DRIVE_NS);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (8) @(posedge cfg_clk);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack high at the end of a cfg reset");
    #(DRIVE_NS);
    cfg_rst_n = 1'b1;
    cfg_start(1'b0, CLASS_LIMIT_ADDRESS + 16'd8, 32'h0);
    cfg_finish(data);
    if (data !== 32'h77)
      fail($sformatf("CLASS_LIMIT_2 read in the first cycle after cfg reset: %h, expected 00000077", data));

    if (board.total_delivered - delivered < 100)
      fail($sformatf("only %0d beats delivered across the cfg resets", board.total_delivered - delivered));
    read_counters(last);
    check_quiet(first, last, "across cfg resets");
    cfg_expect(REPLAY_TIMEOUT_ADDRESS, 32'h0333, "REPLAY_TIMEOUT after cfg resets");
    drain(3000);
  endtask

  task automatic run_registers();
    logic [15:0] unmapped[13] = '{16'h00C, 16'h030, 16'h034, 16'h038, 16'h03C, 16'h07C, 16'h080,
                                16'h0FC, 16'h100, 16'h404, 16'h1070, 16'h8008, 16'hFFFC};
    logic [31:0] data;
    int          beats;

    // every register at its reset value while the lanes are held in reset
    cfg_expect(ID_ADDRESS, ID_VALUE, "ID");
    cfg_expect(STATUS_ADDRESS, 32'h0, "STATUS with receive lanes in reset");
    cfg_expect(REPLAY_TIMEOUT_ADDRESS, 32'd512, "REPLAY_TIMEOUT reset value");
    for (int k = 0; k < 8; k++)
      cfg_expect(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'd200, $sformatf("CLASS_LIMIT_%0d reset value", k));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cfg_expect(CRC_ERRORS_ADDRESS + 16'(4 * channel), 0, $sformatf("CRC_ERRORS_%0d reset value", channel));
      cfg_expect(SEQ_DROPS_ADDRESS + 16'(4 * channel), 0, $sformatf("SEQ_DROPS_%0d reset value", channel));
      cfg_expect(REPLAYS_ADDRESS + 16'(4 * channel), 0, $sformatf("REPLAYS_%0d reset value", channel));
    end
    cfg_expect(CELLS_SENT_ADDRESS, 0, "CELLS_SENT reset value");
    cfg_expect(CELLS_DELIVERED_ADDRESS, 0, "CELLS_DELIVERED reset value");
    cfg_expect(FRAMING_ERRORS_ADDRESS, 0, "FRAMING_ERRORS reset value");
    foreach (unmapped[i])
      cfg_expect(unmapped[i], 0, "unmapped address");

    // read-write registers keep their own bits only
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'hFFFF_FFFF);
    cfg_expect(REPLAY_TIMEOUT_ADDRESS, 32'h0000_FFFF, "REPLAY_TIMEOUT after writing all ones");
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'h5A5A_A5A5);
    cfg_expect(REPLAY_TIMEOUT_ADDRESS, 32'h0000_A5A5, "REPLAY_TIMEOUT after writing 5A5AA5A5");
    for (int k = 0; k < 8; k++)
      cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'hFFFF_FF00 | 32'(17 * k + 3));
    for (int k = 0; k < 8; k++)
      cfg_expect(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'(17 * k + 3), $sformatf("CLASS_LIMIT_%0d", k));
    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'd12, 32'hFF);
    cfg_expect(CLASS_LIMIT_ADDRESS + 16'd12, 32'hFF, "CLASS_LIMIT_3 after writing 255");

    // read-only registers and unmapped addresses ignore writes
    cfg_write_word(ID_ADDRESS, 32'hFFFF_FFFF);
    cfg_write_word(STATUS_ADDRESS, 32'hFFFF_FFFF);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cfg_write_word(CRC_ERRORS_ADDRESS + 16'(4 * channel), 32'hFFFF_FFFF);
      cfg_write_word(SEQ_DROPS_ADDRESS + 16'(4 * channel), 32'hFFFF_FFFF);
      cfg_write_word(REPLAYS_ADDRESS + 16'(4 * channel), 32'hFFFF_FFFF);
    end
    cfg_write_word(CELLS_SENT_ADDRESS, 32'hFFFF_FFFF);
    cfg_write_word(CELLS_DELIVERED_ADDRESS, 32'hFFFF_FFFF);
    cfg_write_word(FRAMING_ERRORS_ADDRESS, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      cfg_write_word(unmapped[i], 32'hFFFF_FFFF);
    cfg_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    cfg_expect(STATUS_ADDRESS, 32'h0, "STATUS after a write");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cfg_expect(CRC_ERRORS_ADDRESS + 16'(4 * channel), 0, $sformatf("CRC_ERRORS_%0d after a write", channel));
      cfg_expect(SEQ_DROPS_ADDRESS + 16'(4 * channel), 0, $sformatf("SEQ_DROPS_%0d after a write", channel));
      cfg_expect(REPLAYS_ADDRESS + 16'(4 * channel), 0, $sformatf("REPLAYS_%0d after a write", channel));
    end
    cfg_expect(CELLS_SENT_ADDRESS, 0, "CELLS_SENT after a write");
    cfg_expect(CELLS_DELIVERED_ADDRESS, 0, "CELLS_DELIVERED after a write");
    cfg_expect(FRAMING_ERRORS_ADDRESS, 0, "FRAMING_ERRORS after a write");
    cfg_expect(REPLAY_TIMEOUT_ADDRESS, 32'h0000_A5A5, "REPLAY_TIMEOUT after unmapped writes");
    for (int k = 0; k < 8; k++)
      cfg_expect(CLASS_LIMIT_ADDRESS + 16'(4 * k), k == 3 ? 32'hFF : 32'(17 * k + 3),
                 $sformatf("CLASS_LIMIT_%0d after unmapped writes", k));
    foreach (unmapped[i])
      cfg_expect(unmapped[i], 0, "unmapped address after a write");

    // bring the link up and count traffic, with two beats breaking the start rule
    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'd512);
    for (int k = 0; k < 8; k++)
      cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'd200);
    @(posedge core_clk);
    #(DRIVE_NS);
    rx_rst_n = '1;
    tx_classes = {0, 3, 6};
    tx_beats_max = 3;
    tx_enabled = 1;
    wait_link_up(4000);
    expect_status_up();
    tx_flip_start = 2;
    wait_core(600);
    drain(3000);
    beats = board.sent;
    cfg_expect(CELLS_SENT_ADDRESS, 32'(beats), "CELLS_SENT");
    cfg_expect(CELLS_DELIVERED_ADDRESS, 32'(beats), "CELLS_DELIVERED");
    cfg_expect(FRAMING_ERRORS_ADDRESS, 32'(board.framing_errors), "FRAMING_ERRORS");
    cfg_write_word(CELLS_SENT_ADDRESS, 32'h0);
    cfg_expect(CELLS_SENT_ADDRESS, 32'(beats), "CELLS_SENT after a write");
    for (int channel = 0; channel < CHANNELS; channel++)
      cfg_expect(CRC_ERRORS_ADDRESS + 16'(4 * channel), 0, $sformatf("CRC_ERRORS_%0d after traffic", channel));
    foreach (unmapped[i])
      cfg_expect(unmapped[i], 0, "unmapped address after traffic");
    $display("FIGURE registers_beats %0d", beats);
  endtask

  task automatic run_marker_error();
    counters_t first;
    counters_t last;

    tx_classes = {0, 1, 2, 3, 4, 5, 6, 7};
    tx_beats_max = 4;
    rx_ready_mode = 1;
    rx_ready_percent = 95;
    tx_enabled = 1;
    wait_link_up(4000);
    read_counters(first);
    check_clean_start(first);

    // one bad marker: the reader drops it by position
    links[0].marker_errors_wanted[2] = 1;
    wait_core(2400);
    if (links[0].injected_marker_errors != 1)
      fail("marker error on channel 0 not injected");
    read_counters(last);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_crc_errors(first, last, channel, 0, "after one bad marker");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (last.replays[channel] - first.replays[channel] > 1)
        fail($sformatf("one bad marker cost %0d replays on channel %0d",
                       last.replays[channel] - first.replays[channel], channel));
    expect_status_up();

    // two bad markers in a row: the reader waits for a new marker row
    links[3].marker_errors_wanted[1] = 2;
    wait_core(4500);
    if (links[3].injected_marker_errors != 2)
      fail("marker errors on channel 3 not injected");
    wait_link_up(3000);
    drain(4000);
    expect_status_up();
    read_counters(first);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_crc_errors(last, first, channel, 0, "after two bad markers");
    $display("FIGURE marker_error_replays %0d", first.replays[3]);
  endtask

  task automatic run_stale_blocks();
    counters_t counters;
    tx_classes = {0, 1, 2, 3, 4, 5, 6, 7};
    tx_beats_max = 4;
    rx_ready_mode = 1;
    rx_ready_percent = 95;
    tx_enabled = 1;
    wait_link_up(5000);
    wait_core(1000);

    // The delay line still holds cells and acknowledgements from before the reset. The reset
    // starts 16 rows after channel 0 sent a marker row, which then reaches the receiver after
    // the reset ends but well inside its 256 discard cycles. New packets wait for the realigned
    // link, so no cell is lost and every count below must stay 0.
    tx_stall_percent = 0;
    do
      @(posedge core_clk);
    while (!(links[0].locked && links[0].slot >= 16 && links[0].slot < 20));
    tx_enabled = 0;
    core_reset_pulse(45);
    cfg_read_first_cycle(ID_ADDRESS, ID_VALUE, "ID");
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_aligned(channel, 2 * REALIGN_CYCLES, "after the core reset");
    read_counters(counters);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (counters.crc_errors[channel] != 0 || counters.seq_drops[channel] != 0 || counters.replays[channel] != 0)
        fail($sformatf("channel %0d counted %0d crc errors, %0d seq drops and %0d replays from stale blocks",
                       channel, counters.crc_errors[channel], counters.seq_drops[channel], counters.replays[channel]));
    tx_enabled = 1;
    wait_link_up(5000);
    wait_core(1500);
    drain(4000);
    cfg_expect(CELLS_DELIVERED_ADDRESS, 32'(board.delivered), "CELLS_DELIVERED since the core reset");
    read_counters(counters);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (counters.crc_errors[channel] != 0 || counters.seq_drops[channel] != 0 || counters.replays[channel] != 0)
        fail($sformatf("channel %0d counted %0d crc errors, %0d seq drops and %0d replays after the core reset",
                       channel, counters.crc_errors[channel], counters.seq_drops[channel], counters.replays[channel]));

    // Stale credit reports. One class at full rate through the long PHY delay, so that a report can
    // be over 120 deliveries old when it is taken, then exactly the limit must be numbered.
    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'd16, 32'd255);
    tx_classes = {4};
    rx_ready_percent = 100;
    tx_enabled = 1;
    wait_core(3000);
    drain(4000);
    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'd16, 32'd120);
    expect_class_credits(4, 120, "after reports through the long delay");
  endtask

  task automatic run_lane_skew();
    tx_classes = {0, 1, 2, 3, 4, 5, 6, 7};
    tx_beats_max = 4;
    tx_enabled = 1;
    wait_link_up(4000);
    expect_status_up();
    wait_core(1500);
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    $display("summary: %0d beats taken, %0d delivered, %0d left", board.total_sent, board.total_delivered,
             board.outstanding());
    for (int channel = 0; channel < CHANNELS; channel++)
      $display("channel %0d transmit: %0d cells, %0d idles, %0d marker locks, %0d words with unknown bits, %0d bubbles",
               channel, links[channel].cells, links[channel].idles, links[channel].locks, links[channel].unknown_words,
               links[channel].bubbles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endtask

  initial begin
    int delay_words;
    int skew_max;
    int skew[LANES];
    bit bubble_run;
    int bubble_gap;
    int bubble_spread;
    int bubble_length_max;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    tx_random = new(random.next());
    rx_random = new(random.next());
    $timeformat(-9, 1, " ns", 12);
    board = new();
    self_check();

    // PHY receive bubbles, in the runs that neither measure the rate nor time the loop
    bubble_run = test_name inside {"low_credit", "reset_core", "reset_rx", "reset_tx", "reset_cfg", "registers",
                                   "marker_error"} || $test$plusargs("bubbles");
    if ($test$plusargs("no_bubbles"))
      bubble_run = 0;
    if (!$value$plusargs("bubble_gap=%d", bubble_gap))
      bubble_gap = 150;
    if (!$value$plusargs("bubble_spread=%d", bubble_spread))
      bubble_spread = 7;
    if (!$value$plusargs("bubble_length=%d", bubble_length_max))
      bubble_length_max = 3;

    // PHY delay line
    delay_words = test_name == "stale_blocks" ? 120 : 3;
    // PHY lane skew: up to one block, and two blocks in the lane_skew run
    if (!$value$plusargs("skew_max=%d", skew_max))
      skew_max = test_name == "lane_skew" ? 132 : 66;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int lane = 0; lane < LANES; lane++)
        skew[lane] = random.range(0, skew_max);

      // one lane early and one late by the whole spread
      if (test_name == "lane_skew" || $test$plusargs("skew_spread")) begin
        skew[channel] = 0;
        skew[(channel + 1) % LANES] = skew_max;
      end
      links[channel] = new(channel, board, delay_words, skew);
      if (bubble_run)
        links[channel].enable_bubbles(bubble_gap, 2 * bubble_gap, bubble_spread, bubble_length_max,
                                      {32'(seed), 32'(channel)} ^ 64'h0062_7562_626C_6573);
      $display("channel %0d lane skew in bits: %0d %0d %0d %0d", channel, skew[0], skew[1], skew[2], skew[3]);
    end

    // defaults
    tx_enabled = 0;
    tx_classes = {0};
    tx_beats_max = 4;
    tx_full_beats = 0;
    tx_stall_percent = 5;
    rx_ready_mode = 0;
    rx_ready_percent = 100;
    watchdog_ns = 30000.0;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sw_tx_valid = 1'b0;
    sw_tx_data = '0;
    sw_tx_start = 1'b0;
    sw_tx_end = 1'b0;
    sw_tx_bytes = 7'd0;
    sw_tx_class = 3'd0;
    sw_rx_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    // every domain out of reset together; the registers run keeps the receive lanes in reset
    #60;
    @(posedge cfg_clk);
    #(DRIVE_NS);
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    tx_rst_n = '1;
    if (test_name != "registers")
      rx_rst_n = '1;
    for (int channel = 0; channel < CHANNELS; channel++)
      links[channel].reset_end();

    case (test_name)
      "workload":     run_workload();
      "single_class": run_single_class();
      "low_credit":   run_low_credit();
      "bit_errors":   run_bit_errors();
      "reset_core":   run_reset_core();
      "reset_rx":     run_reset_rx();
      "reset_tx":     run_reset_tx();
      "reset_cfg":    run_reset_cfg();
      "registers":    run_registers();
      "marker_error": run_marker_error();
      "stale_blocks": run_stale_blocks();
      "lane_skew":    run_lane_skew();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
