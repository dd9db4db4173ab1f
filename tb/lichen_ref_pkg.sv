// Reference model of the Lichen link: format, CRC32, scrambler, scoreboard and lane monitor
`timescale 1ns/1ps
package lichen_ref_pkg;

  // link format
  localparam logic [63:0] MARKER_PAYLOAD = 64'hC2B5_4E1D_7A39_86F0;
  localparam logic [1:0]  SYNC_DATA      = 2'b01;
  localparam logic [1:0]  SYNC_CONTROL   = 2'b10;
  localparam logic [65:0] MARKER_BLOCK   = {MARKER_PAYLOAD, SYNC_CONTROL};
  localparam int          MARKER_SLOTS   = 512;
  localparam int          LANES          = 4;
  localparam int          CHANNELS       = 4;

  // CRC32 values computed with zlib
  localparam logic [31:0] ZLIB_CRC_COUNT_68 = 32'h5918_D258;
  localparam logic [31:0] ZLIB_CRC_COUNT_4  = 32'h8BB9_8613;
  localparam logic [31:0] ZLIB_CRC_CHECK    = 32'hCBF4_3926;

  // failure reporting
  int failures;
  int failure_print_limit = 30;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_print_limit)
      $display("BENCH FAIL at %t: %s", $realtime, message);
    else if (failures == failure_print_limit + 1)
      $display("BENCH FAIL at %t: further failures not printed", $realtime);
  endfunction

  // Portable generator, so Verilator and the simulator draw the same sequence
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      logic [31:0] value;
      value = next();
      return low + int'(value % (high - low + 1));
    endfunction

    // true with the given chance in percent
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CRC32, byte at a time from a table
  logic [31:0] crc_table[256];
  bit crc_table_ready;

  function automatic void build_crc_table();
    for (int n = 0; n < 256; n++) begin
      logic [31:0] entry;
      entry = 32'(n);
      for (int k = 0; k < 8; k++)
        entry = entry[0] ? (entry >> 1) ^ 32'hEDB8_8320 : entry >> 1;
      crc_table[n] = entry;
    end
    crc_table_ready = 1;
  endfunction

  // CRC32 of the first byte_count bytes of message, byte i in bits 8i+7:8i
  function automatic logic [31:0] crc32_bytes(logic [543:0] message, int byte_count);
    logic [31:0] crc;
    if (!crc_table_ready)
      build_crc_table();
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < byte_count; i++)
      crc = crc_table[(crc[7:0] ^ message[8*i +: 8])] ^ (crc >> 8);
    return ~crc;
  endfunction

  // cell: eight data words then control bits 31:0
  function automatic logic [31:0] cell_crc(logic [511:0] words, logic [31:0] header);
    return crc32_bytes({header, words}, 68);
  endfunction

  function automatic logic [31:0] idle_crc(logic [31:0] header);
    return crc32_bytes({512'b0, header}, 4);
  endfunction

  // Scrambler x^58 + x^39 + 1, one bit at a time.
  // history[0] is the latest line bit, history[k] the one k+1 bits back.
  class scrambler;
    logic [57:0] history;

    function new();
      history = '1;
    endfunction

    function logic [63:0] scramble(logic [63:0] plain);
      logic [63:0] line;
      for (int i = 0; i < 64; i++) begin
        line[i] = plain[i] ^ history[38] ^ history[57];
        history = {history[56:0], line[i]};
      end
      return line;
    endfunction

    function logic [63:0] descramble(logic [63:0] line);
      logic [63:0] plain;
      for (int i = 0; i < 64; i++) begin
        plain[i] = line[i] ^ history[38] ^ history[57];
        history = {history[56:0], line[i]};
      end
      return plain;
    endfunction
  endclass

  // control block fields
  typedef struct packed {
    logic [31:0] crc;
    logic [7:0]  credit;
    logic [2:0]  class_id;
    logic        last;
    logic [5:0]  bytes_m1;
    logic [5:0]  ack;
    logic [7:0]  seq;
  } control_fields_t;

  typedef struct {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic [2:0]   class_id;
    logic         start;
    logic         last;
  } beat_t;

  function automatic string beat_text(beat_t beat);
    return $sformatf("bytes %0d class %0d start %0d end %0d data[63:0] %h",
                     beat.bytes, beat.class_id, beat.start, beat.last, beat.data[63:0]);
  endfunction

  // Checks the link end to end. Every beat taken at sw_tx is numbered in order
  // from 0 after a core reset and must come out at sw_rx once, in the same order.
  class scoreboard;
    beat_t       expected[$];
    beat_t       numbered[256];
    bit          numbered_valid[256];
    int          sent;
    int          delivered;
    int          delivered_class[8];
    int          framing_errors;
    bit          after_end;
    int          total_sent;
    int          total_delivered;
    longint      last_delivery_time;

    function new();
      restart();
    endfunction

    function void restart();
      expected.delete();
      foreach (numbered_valid[i])
        numbered_valid[i] = 0;
      foreach (delivered_class[k])
        delivered_class[k] = 0;
      sent = 0;
      delivered = 0;
      framing_errors = 0;
      after_end = 1;
    endfunction

    // Beat taken at sw_tx; the link sets start by the start-after-end rule
    function void take(beat_t beat);
      beat_t carried;
      carried = beat;
      carried.start = after_end;
      if (beat.start != after_end)
        framing_errors++;
      after_end = beat.last;
      expected.push_back(carried);
      numbered[sent % 256] = carried;
      numbered_valid[sent % 256] = 1;
      sent++;
      total_sent++;
    endfunction

    function void deliver(beat_t beat);
      beat_t want;
      last_delivery_time = $time;
      if (expected.size() == 0) begin
        fail($sformatf("sw_rx beat with none outstanding: %s", beat_text(beat)));
        return;
      end
      want = expected.pop_front();
      if (beat.data !== want.data)
        fail($sformatf("sw_rx beat %0d data: expected %h... got %h...", delivered,
                       want.data[511:448], beat.data[511:448]));
      if (beat.bytes !== want.bytes || beat.class_id !== want.class_id ||
          beat.start !== want.start || beat.last !== want.last)
        fail($sformatf("sw_rx beat %0d: expected %s, got %s", delivered,
                       beat_text(want), beat_text(beat)));
      delivered_class[want.class_id] = (delivered_class[want.class_id] + 1) % 256;
      delivered++;
      total_delivered++;
    endfunction

    function int outstanding();
      return expected.size();
    endfunction
  endclass

  // One partition's PHY loop: watches the transmit lanes against the format,
  // delays each lane by its own skew, and flips chosen bits on the way back.
  class phy_link;
    int           channel;
    scoreboard    board;

    // delay line, per lane: whole words, then a bit shift
    logic [31:0]  line[LANES][$];
    logic [31:0]  previous[LANES];
    int           bit_shift[LANES];

    // transmit monitor
    bit           locked;
    bit           excused;
    bit           rearm;
    int           slot;
    int           bit_count;
    logic [127:0] lane_bits[LANES];
    logic [65:0]  search[LANES];
    scrambler     descrambler;
    bit           delineated;
    int           data_count;
    logic [511:0] data_words;
    bit           idle_seq_valid;
    logic [7:0]   idle_seq;

    // receive bubbles: each event stalls every lane, each at its own cycle
    int           bubble_gap_min;
    int           bubble_gap_max;
    int           bubble_spread;
    int           bubble_length_max;
    int           bubble_countdown;
    int           bubble_due[LANES];
    int           bubble_length[LANES];
    random_source bubble_random;

    // error requests
    int           marker_errors_wanted[LANES];
    int           data_errors_wanted;
    int           data_error_lane;
    int           data_error_bit;

    // counts
    int           cells;
    int           idles;
    int           locks;
    int           injected_data_errors;
    int           injected_marker_errors;
    int           unknown_words;
    int           bubbles;

    function new(int channel_index, scoreboard shared_board, int delay_words, int skew_bits[LANES]);
      channel = channel_index;
      board = shared_board;
      descrambler = new();
      foreach (line[lane]) begin
        for (int i = 0; i < delay_words + skew_bits[lane] / 32; i++)
          line[lane].push_back(32'h0);
        bit_shift[lane] = skew_bits[lane] % 32;
        previous[lane] = 0;
        bubble_due[lane] = -1;
        bubble_length[lane] = 0;
      end
      bubble_random = new(64'(channel_index) + 64'h6C69_6368);
      excused = 1;
      rearm = 1;
    endfunction

    function void report(string message);
      if (!excused)
        fail($sformatf("link %0d transmit: %s", channel, message));
    endfunction

    // reset of a domain that drives this partition's transmit lanes
    function void reset_begin();
      excused = 1;
      rearm = 0;
      locked = 0;
    endfunction

    function void reset_end();
      locked = 0;
      rearm = 1;
    endfunction

    // one tx_clk cycle of phy_tx_data
    function void transmit(logic [127:0] word_in);
      logic [127:0] word_out;
      word_out = word_in;

      // A real channel carries bits, so unknown bits before the transmitter's reset acts go out as 0
      if ($isunknown(word_in)) begin
        unknown_words++;
        if (locked)
          report("unknown bits on phy_tx_data");
        for (int i = 0; i < 128; i++)
          word_out[i] = word_in[i] === 1'b1;
      end
      if (locked)
        inject_errors(word_out);
      monitor(word_in);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] word;
        logic [63:0] pair;
        word = word_out[32*lane +: 32];
        pair = {word, previous[lane]};
        line[lane].push_back(pair[32 - bit_shift[lane] +: 32]);
        previous[lane] = word;
      end
    endfunction

    // Bubbles are off while bubble_gap_max is 0
    function void enable_bubbles(int gap_min, int gap_max, int spread, int length_max, logic [63:0] seed);
      bubble_gap_min = gap_min;
      bubble_gap_max = gap_max;
      bubble_spread = spread;
      bubble_length_max = length_max;
      bubble_random = new(seed);
      bubble_countdown = bubble_random.range(gap_min, gap_max);
    endfunction

    // One rx_clk cycle of phy_rx_data. A lane with valid low holds its word stream and shows
    // random bits, which the receiver must not take in.
    function void receive(output logic [127:0] word, output logic [3:0] valid);
      if (bubble_gap_max > 0) begin
        // Every lane stalls for the same number of cycles, or the lanes would drift apart.
        if (bubble_countdown == 0) begin
          int length;
          length = bubble_random.chance(75) ? 1 : bubble_random.range(2, bubble_length_max);
          for (int lane = 0; lane < LANES; lane++) begin
            bubble_due[lane] = bubble_random.range(0, bubble_spread);
            bubble_length[lane] = length;
          end
          bubble_countdown = bubble_random.range(bubble_gap_min, bubble_gap_max);
        end
        else
          bubble_countdown--;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        valid[lane] = 1'b1;
        if (bubble_due[lane] == 0 && bubble_length[lane] > 0) begin
          valid[lane] = 1'b0;
          bubble_length[lane]--;
          bubbles++;
        end
        else if (bubble_due[lane] > 0)
          bubble_due[lane]--;

        if (valid[lane])
          word[32*lane +: 32] = line[lane].size() > 0 ? line[lane].pop_front() : 32'h0;
        else
          word[32*lane +: 32] = bubble_random.next();
      end
    endfunction

    // Flip one payload bit (position 2 to 65 of the block) in a marker or an ordinary block
    function void inject_errors(ref logic [127:0] word);
      for (int j = 0; j < 32; j++) begin
        int position;
        int target_slot;
        position = bit_count + j;
        target_slot = (slot + 1 + position / 66) % MARKER_SLOTS;
        position = position % 66;
        for (int lane = 0; lane < LANES; lane++) begin
          if (marker_errors_wanted[lane] > 0 && target_slot == 0 && position == 30) begin
            word[32*lane + j] = ~word[32*lane + j];
            marker_errors_wanted[lane]--;
            injected_marker_errors++;
          end
        end
        if (data_errors_wanted > 0 && target_slot != 0 && position == data_error_bit) begin
          word[32*data_error_lane + j] = ~word[32*data_error_lane + j];
          data_errors_wanted--;
          injected_data_errors++;
        end
      end
    endfunction

    function void monitor(logic [127:0] word);
      if (!locked) begin
        find_marker_row(word);
        return;
      end
      for (int lane = 0; lane < LANES; lane++)
        lane_bits[lane][bit_count +: 32] = word[32*lane +: 32];
      bit_count += 32;
      if (bit_count >= 66)
        take_row();
    endfunction

    // search all four lanes for a marker ending on the same bit
    function void find_marker_row(logic [127:0] word);
      for (int j = 0; j < 32; j++) begin
        int marker_lanes;
        marker_lanes = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          search[lane] = {word[32*lane + j], search[lane][65:1]};
          if (search[lane] == MARKER_BLOCK)
            marker_lanes++;
        end
        if (marker_lanes == LANES) begin
          locked = 1;
          locks++;
          slot = 0;
          bit_count = 31 - j;
          for (int lane = 0; lane < LANES; lane++)
            lane_bits[lane] = 128'(word[32*lane +: 32] >> (j + 1));
          delineated = 0;
          data_count = 0;
          idle_seq_valid = 0;
          if (rearm) begin
            excused = 0;
            rearm = 0;
          end
          return;
        end
        if (marker_lanes > 0)
          report($sformatf("marker on %0d of 4 lanes only, not a whole row", marker_lanes));
      end
    endfunction

    function void take_row();
      logic [65:0] row[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        row[lane] = lane_bits[lane][65:0];
        lane_bits[lane] = lane_bits[lane] >> 66;
      end
      bit_count -= 66;
      slot = (slot + 1) % MARKER_SLOTS;
      if (slot == 0) begin
        for (int lane = 0; lane < LANES; lane++)
          if (row[lane] != MARKER_BLOCK) begin
            report($sformatf("lane %0d has no marker at slot 0 (block %h)", lane, row[lane]));
            locked = 0;
          end
        return;
      end
      for (int lane = 0; lane < LANES; lane++)
        take_block(lane, row[lane][1:0], row[lane][65:2]);
    endfunction

    function void take_block(int lane, logic [1:0] sync, logic [63:0] line_payload);
      logic [63:0] plain;
      plain = descrambler.descramble(line_payload);
      if (sync == SYNC_DATA) begin
        if (delineated) begin
          if (data_count < 8)
            data_words[64*data_count +: 64] = plain;
          data_count++;
        end
      end
      else if (sync == SYNC_CONTROL) begin
        if (delineated)
          take_control(plain);
        delineated = 1;
        data_count = 0;
      end
      else begin
        report($sformatf("lane %0d slot %0d has sync header %b", lane, slot, sync));
        delineated = 0;
      end
    endfunction

    function void take_control(control_fields_t control);
      logic [31:0] crc;
      int          credit_class;
      int          behind;
      if (data_count == 0) begin
        idles++;
        crc = idle_crc(control[31:0]);
        if (control.crc !== crc)
          report($sformatf("idle crc %h, expected %h", control.crc, crc));
        if (idle_seq_valid && control.seq != idle_seq + 8'd1)
          report($sformatf("idle count %0d after %0d", control.seq, idle_seq));
        idle_seq = control.seq;
        idle_seq_valid = 1;
      end
      else if (data_count == 8) begin
        cells++;
        crc = cell_crc(data_words, control[31:0]);
        if (control.crc !== crc)
          report($sformatf("cell %0d crc %h, expected %h", control.seq, control.crc, crc));
        check_cell(control);
      end
      else begin
        report($sformatf("control block after %0d data blocks", data_count));
        return;
      end

      // a credit report may lag the deliveries seen at sw_rx, never lead them
      credit_class = (int'(control.seq[4:2]) + 2 * channel) % 8;
      behind = (board.delivered_class[credit_class] - int'(control.credit) + 256) % 256;
      if (behind >= 128)
        report($sformatf("credit of class %0d is %0d, only %0d delivered", credit_class,
                         control.credit, board.delivered_class[credit_class]));
    endfunction

    function void check_cell(control_fields_t control);
      beat_t beat;
      if (control.seq % 4 != channel) begin
        report($sformatf("cell %0d sent on channel %0d", control.seq, channel));
        return;
      end
      if (!board.numbered_valid[control.seq]) begin
        report($sformatf("cell %0d sent before its beat was taken", control.seq));
        return;
      end
      beat = board.numbered[control.seq];
      if (data_words !== beat.data)
        report($sformatf("cell %0d data %h..., beat %h...", control.seq, data_words[63:0], beat.data[63:0]));
      if (control.bytes_m1 != 6'(beat.bytes - 1) || control.last != beat.last || control.class_id != beat.class_id)
        report($sformatf("cell %0d header bytes-1 %0d last %0d class %0d, beat %s", control.seq,
                         control.bytes_m1, control.last, control.class_id, beat_text(beat)));
    endfunction
  endclass

  phy_link links[CHANNELS];

  // Model self-check against values typed in from zlib and against the design package
  function automatic void self_check();
    logic [543:0] count;
    logic [511:0] words;
    logic [31:0]  header;
    logic [31:0]  state;
    logic [127:0] plain;
    logic [127:0] line;
    logic [127:0] model_line;
    logic [127:0] model_plain;
    logic [57:0]  history;
    scrambler     forward;
    scrambler     backward;
    random_source random;

    for (int i = 0; i < 68; i++)
      count[8*i +: 8] = 8'(i);
    if (crc32_bytes(count, 68) !== ZLIB_CRC_COUNT_68)
      fail($sformatf("model crc of bytes 0..67 is %h", crc32_bytes(count, 68)));
    if (crc32_bytes(count, 4) !== ZLIB_CRC_COUNT_4)
      fail($sformatf("model crc of bytes 0..3 is %h", crc32_bytes(count, 4)));
    if (crc32_bytes(544'h39_3837_3635_3433_3231, 9) !== ZLIB_CRC_CHECK)
      fail("model crc of the check string is wrong");
    if (cell_crc(count[511:0], count[543:512]) !== ZLIB_CRC_COUNT_68)
      fail("model cell crc is wrong");

    // design package CRC and scrambler must agree with the model
    random = new(64'h51);
    forward = new();
    backward = new();
    history = '1;
    for (int trial = 0; trial < 8; trial++) begin
      for (int i = 0; i < 16; i++)
        words[32*i +: 32] = random.next();
      header = random.next();
      state = lichen_pkg::CRC_INIT;
      for (int pair = 0; pair < 4; pair++)
        state = lichen_pkg::crc32_update128(state, words[128*pair +: 128]);
      state = lichen_pkg::crc32_update32(state, header);
      if (~state !== cell_crc(words, header))
        fail($sformatf("design package crc %h, model %h", ~state, cell_crc(words, header)));

      plain = words[127:0];
      line = lichen_pkg::scramble128(history, plain);
      history = line[127:70];
      model_line[63:0] = forward.scramble(plain[63:0]);
      model_line[127:64] = forward.scramble(plain[127:64]);
      if (line !== model_line)
        fail("design package scrambler differs from the model");
      model_plain[63:0] = backward.descramble(line[63:0]);
      model_plain[127:64] = backward.descramble(line[127:64]);
      if (plain !== model_plain)
        fail("model descrambler does not invert the scrambler");
    end
  endfunction

endpackage
