package lichen_pkg;

  // link format
  localparam logic [1:0]  SYNC_DATA    = 2'b01;
  localparam logic [1:0]  SYNC_CONTROL = 2'b10;
  localparam logic [63:0] AM_PATTERN   = 64'hC2B5_4E1D_7A39_86F0;
  localparam int          AM_INTERVAL  = 512;

  // elastic FIFO depth per lane, in blocks (3 to 6)
  localparam int ELASTIC_DEPTH = 6;

  // block lock
  localparam int LOCK_GOOD_HEADERS = 32;
  localparam int UNLOCK_WINDOW     = 32;
  localparam int UNLOCK_BAD        = 8;

  // receive path start-up after a core reset
  localparam int FLUSH_CYCLES = 256;

  // transmit cell buffer in the partition, in cells
  localparam int TX_CELL_SLOTS = 4;

  // scan chains per level
  localparam int CHAN_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int SCAN_PORTS       = 4 * CHAN_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // register defaults
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd512;
  localparam logic [7:0]  CLASS_LIMIT_RESET    = 8'd200;

  // Control block payload, bit 0 sent first
  typedef struct packed {
    logic [31:0] crc;
    logic [7:0]  credit;
    logic [2:0]  class_id;
    logic        last;
    logic [5:0]  bytes_m1;
    logic [5:0]  ack;
    logic [7:0]  seq;
  } control_t;

  // CRC32, IEEE 802.3 polynomial, reflected, bit 0 of each word first.
  // The update is linear, so crc32_update(s, d) = crc32_update(s, 0) ^ crc32_update(0, d);
  // the pipelines compute the data term a cycle ahead of the state term.
  function automatic logic [31:0] crc32_update128(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] s;
    s = state;
    for (int i = 0; i < 128; i++) begin
      if (s[0] ^ data[i])
        s = (s >> 1) ^ 32'hEDB8_8320;
      else
        s = s >> 1;
    end
    return s;
  endfunction

  function automatic logic [31:0] crc32_update32(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] s;
    s = state;
    for (int i = 0; i < 32; i++) begin
      if (s[0] ^ data[i])
        s = (s >> 1) ^ 32'hEDB8_8320;
      else
        s = s >> 1;
    end
    return s;
  endfunction

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Scrambler x^58 + x^39 + 1 over two block payloads (128 bits, bit 0 first).
  // history[57] is the most recent scrambled bit of the previous cycle.
  function automatic logic [127:0] scramble128(input logic [57:0] history, input logic [127:0] plain);
    logic [185:0] line;
    line[57:0] = history;
    for (int i = 0; i < 128; i++)
      line[58 + i] = plain[i] ^ line[58 + i - 39] ^ line[58 + i - 58];
    return line[185:58];
  endfunction

  function automatic logic [127:0] descramble128(input logic [57:0] history, input logic [127:0] scrambled);
    logic [185:0] line;
    logic [127:0] plain;
    line = {scrambled, history};
    for (int i = 0; i < 128; i++)
      plain[i] = line[58 + i] ^ line[58 + i - 39] ^ line[58 + i - 58];
    return plain;
  endfunction

endpackage
