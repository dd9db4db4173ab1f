--- a/tb/lichen_ref_pkg.sv
+++ b/tb/lichen_ref_pkg.sv
@@ -216,6 +216,79 @@
     endfunction
   endclass
 
+  // Credit reports that reach this side's credit manager, by class, as the PHY loop delivers
+  // them. Arrival is the transmit time plus the channel's delay line, in rx_clk words.
+  typedef struct {
+    real        arrival;
+    int         class_id;
+    logic [7:0] count;
+  } report_t;
+
+  real        word_ns = 1.0;
+  logic [7:0] heard_credit[8];
+  logic [7:0] first_heard_credit[8];
+  bit         first_heard_valid[8];
+  bit         log_reports;
+  report_t    report_log[$];
+
+  function automatic void hear_report(int class_id, logic [7:0] count, int flight_words);
+    report_t report;
+    int      i;
+    heard_credit[class_id] = count;
+    if (!first_heard_valid[class_id]) begin
+      first_heard_credit[class_id] = count;
+      first_heard_valid[class_id] = 1;
+    end
+    if (!log_reports)
+      return;
+    report.arrival = $realtime + flight_words * word_ns;
+    report.class_id = class_id;
+    report.count = count;
+    i = report_log.size();
+    while (i > 0 && report_log[i - 1].arrival > report.arrival)
+      i--;
+    report_log.insert(i, report);
+  endfunction
+
+  // Largest distance, in deliveries of its class, by which a report arrives behind the newest
+  // count of its class that arrived before it
+  function automatic int report_behind_max();
+    logic [7:0] newest[8];
+    bit         seen[8];
+    int         worst;
+    worst = 0;
+    foreach (report_log[i]) begin
+      int         k;
+      logic [7:0] ahead;
+      k = report_log[i].class_id;
+      ahead = report_log[i].count - newest[k];
+      if (!seen[k] || (ahead != 0 && ahead < 128))
+        newest[k] = report_log[i].count;
+      else if (ahead != 0 && 256 - int'(ahead) > worst)
+        worst = 256 - int'(ahead);
+      seen[k] = 1;
+    end
+    return worst;
+  endfunction
+
+  // Newest count of a class in the log, by the same 1 to 127 ahead rule, and the count that
+  // arrived last
+  function automatic bit report_newest(int class_id, output logic [7:0] newest, output logic [7:0] last_count);
+    bit found;
+    found = 0;
+    foreach (report_log[i]) begin
+      logic [7:0] ahead;
+      if (report_log[i].class_id != class_id)
+        continue;
+      ahead = report_log[i].count - newest;
+      if (!found || (ahead != 0 && ahead < 128))
+        newest = report_log[i].count;
+      last_count = report_log[i].count;
+      found = 1;
+    end
+    return found;
+  endfunction
+
   // One partition's PHY loop: watches the transmit lanes against the format,
   // delays each lane by its own skew, and flips chosen bits on the way back.
   class phy_link;
@@ -258,18 +331,31 @@
     int           data_error_lane;
     int           data_error_bit;
 
+    // Return path. While return_lost is set no control block reaches the receiver. After
+    // return_relock the receiver takes control blocks again from the second one after the next
+    // marker row. control_errors corrupts every control block but the markers.
+    bit           return_lost;
+    bit           return_relock;
+    bit           return_skip;
+    bit           control_errors;
+    bit           control_error_rows[LANES][MARKER_SLOTS];
+    int           flight_words;
+
     // counts
     int           cells;
     int           idles;
     int           locks;
     int           injected_data_errors;
     int           injected_marker_errors;
+    int           injected_control_errors;
+    int           class_reports[8];
     int           unknown_words;
     int           bubbles;
 
     function new(int channel_index, scoreboard shared_board, int delay_words, int skew_bits[LANES]);
       channel = channel_index;
       board = shared_board;
+      flight_words = delay_words;
       descrambler = new();
       foreach (line[lane]) begin
         for (int i = 0; i < delay_words + skew_bits[lane] / 32; i++)
@@ -392,6 +478,23 @@
           data_errors_wanted--;
           injected_data_errors++;
         end
+
+        // Payload bit 0 alone, since the descrambler then spreads the error to bits 39 and 58
+        // of the same block and to no other block. The sync bits came earlier in the stream.
+        if (control_errors && target_slot != 0 && position == 2) begin
+          int start;
+          start = bit_count + j - 2;
+          for (int lane = 0; lane < LANES; lane++) begin
+            logic [1:0] sync;
+            for (int i = 0; i < 2; i++)
+              sync[i] = start + i < bit_count ? lane_bits[lane][start + i] : word[32*lane + start + i - bit_count];
+            if (sync == SYNC_CONTROL) begin
+              word[32*lane + j] = ~word[32*lane + j];
+              control_error_rows[lane][target_slot] = 1;
+              injected_control_errors++;
+            end
+          end
+        end
       end
     endfunction
 
@@ -447,6 +550,10 @@
       bit_count -= 66;
       slot = (slot + 1) % MARKER_SLOTS;
       if (slot == 0) begin
+        if (return_relock) begin
+          return_relock = 0;
+          return_skip = 1;
+        end
         for (int lane = 0; lane < LANES; lane++)
           if (row[lane] != MARKER_BLOCK) begin
             report($sformatf("lane %0d has no marker at slot 0 (block %h)", lane, row[lane]));
@@ -469,8 +576,11 @@
         end
       end
       else if (sync == SYNC_CONTROL) begin
+        bit corrupted;
+        corrupted = control_error_rows[lane][slot];
+        control_error_rows[lane][slot] = 0;
         if (delineated)
-          take_control(plain);
+          take_control(plain, corrupted);
         delineated = 1;
         data_count = 0;
       end
@@ -480,7 +590,7 @@
       end
     endfunction
 
-    function void take_control(control_fields_t control);
+    function void take_control(control_fields_t control, bit corrupted);
       logic [31:0] crc;
       int          credit_class;
       int          behind;
@@ -512,6 +622,16 @@
       if (behind >= 128)
         report($sformatf("credit of class %0d is %0d, only %0d delivered", credit_class,
                          control.credit, board.delivered_class[credit_class]));
+
+      // what the receiver of this loop takes
+      if (return_skip) begin
+        return_skip = 0;
+        return_lost = 0;
+      end
+      else if (!return_lost && !corrupted) begin
+        hear_report(credit_class, control.credit, flight_words);
+        class_reports[credit_class]++;
+      end
     endfunction
 
     function void check_cell(control_fields_t control);
--- a/tb/lichen_tb.sv
+++ b/tb/lichen_tb.sv
@@ -33,6 +33,14 @@
   // acknowledgement, which is 70 to 77 cycles through the PHY model.
   localparam int SHORT_TIMEOUT = 62;
 
+  // The long_flight run's delay lines shorten by a step from channel 0 on. Its round trip is
+  // over 450 cycles, so its replay timeout is raised above that.
+  localparam int LONG_FLIGHT_STEP    = 15;
+  localparam int LONG_FLIGHT_TIMEOUT = 1024;
+
+  // beats that a class must get numbered after an outage to count as resumed
+  localparam int RESUME_BEATS = 500;
+
   // Run steps drive the ports this long after a clock edge, so that no checker
   // sampling on the same edge sees the new value.
   localparam real DRIVE_NS = 0.1;
@@ -181,6 +189,10 @@
   beat_t        tx_beat;
   bit           tx_offered;
   int           tx_taken;
+  int           tx_budget = -1;
+  longint       last_take_cycle;
+  longint       first_take_cycle;
+  bit           first_take_armed;
 
   // receive driver settings: 0 always ready, 1 random, 2 long low stretches
   int           rx_ready_mode;
@@ -237,8 +249,10 @@
     if (!tx_offered) begin
       if (tx_packet.size() == 0 && tx_enabled)
         make_packet();
-      if (tx_packet.size() > 0 && !tx_random.chance(tx_stall_percent)) begin
+      if (tx_packet.size() > 0 && tx_budget != 0 && !tx_random.chance(tx_stall_percent)) begin
         tx_beat = tx_packet.pop_front();
+        if (tx_budget > 0)
+          tx_budget--;
         if (tx_flip_start > 0) begin
           tx_beat.start = !tx_beat.start;
           tx_flip_start--;
@@ -255,6 +269,14 @@
     sw_tx_class <= #(DRIVE_NS) tx_beat.class_id;
   end
 
+  always @(posedge core_clk)
+    if (sw_tx_valid && sw_tx_ready === 1'b1 && core_rst_n) begin
+      last_take_cycle = core_cycles;
+      if (first_take_armed)
+        first_take_cycle = core_cycles;
+      first_take_armed = 0;
+    end
+
   // ---------------------------------------------------------------------------
   // Switch-core receive side
 
@@ -1165,6 +1187,398 @@
     drain(3000);
   endtask
 
+  // until no beat has been taken for quiet cycles in a row
+  task automatic wait_transmit_stall(int quiet, int timeout_cycles);
+    int taken;
+    int still;
+    int cycles;
+    taken = tx_taken;
+    still = 0;
+    cycles = 0;
+    while (still < quiet && cycles < timeout_cycles) begin
+      @(posedge core_clk);
+      cycles++;
+      still = tx_taken == taken ? still + 1 : 0;
+      taken = tx_taken;
+    end
+    if (still < quiet)
+      fail($sformatf("transmit still taking beats %0d cycles after sw_rx_ready went low", timeout_cycles));
+  endtask
+
+  // until every partition is between rows first and last of its marker interval
+  task automatic wait_marker_rows(int first, int last, int timeout_cycles);
+    int  cycles;
+    bit  in_range;
+    cycles = 0;
+    do begin
+      @(posedge core_clk);
+      cycles++;
+      in_range = 1;
+      for (int channel = 0; channel < CHANNELS; channel++)
+        if (!links[channel].locked || links[channel].slot < first || links[channel].slot >= last)
+          in_range = 0;
+    end while (!in_range && cycles < timeout_cycles);
+    if (!in_range)
+      fail($sformatf("partitions not between rows %0d and %0d of their marker interval together", first, last));
+  endtask
+
+  // The loop makes the block its own far die, and cells sent while the return direction is down
+  // are lost too. The reorder store is therefore filled first with the switch core holding off,
+  // and its 128 cells are delivered during the outage, while the reports that count them are lost.
+  task automatic return_outage(string way, int class_id, int limit);
+    string       name;
+    int          held;
+    int          delivered;
+    int          taken;
+    int          cycles;
+    logic [7:0]  report_before;
+    logic [7:0]  ahead;
+    logic [31:0] sent;
+    logic [31:0] sent_later;
+    logic [31:0] status;
+    longint      start_cycle;
+    longint      end_cycle;
+
+    name = $sformatf("outage_%s_%0d", way, limit);
+    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * class_id), 32'(limit));
+    tx_classes = {class_id};
+    rx_ready_mode = 1;
+    rx_ready_percent = 100;
+    tx_enabled = 1;
+    wait_link_up(4000);
+    wait_core(1000);
+
+    // fill the reorder store
+    rx_ready_percent = 0;
+    wait_transmit_stall(300, 4000);
+    held = board.outstanding();
+    $display("FIGURE %s_cells_held %0d", name, held);
+    if (held < 128)
+      fail($sformatf("class %0d at limit %0d holds only %0d cells with the switch core holding off", class_id,
+                     limit, held));
+
+    // outage, with the held cells delivered while it lasts
+    delivered = board.total_delivered;
+    @(posedge core_clk);
+    #(DRIVE_NS);
+    start_cycle = core_cycles;
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (way == "resets")
+        links[channel].return_lost = 1;
+      else
+        links[channel].control_errors = 1;
+    if (way == "resets")
+      rx_rst_n = '0;
+
+    // The last report before the outage is read once those already on their way are in. All of
+    // them count the held cells as undelivered, because the switch core has held off.
+    wait_core(20);
+    report_before = heard_credit[class_id];
+    first_heard_valid[class_id] = 0;
+    rx_ready_percent = 100;
+    cycles = 0;
+    while (board.total_delivered - delivered < held && cycles < 600) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+
+    if (way == "resets") begin
+      // Released well before the next marker row, so every receiver waits for it.
+      wait_marker_rows(16, 200, 2 * MARKER_INTERVAL_CYCLES);
+      #(DRIVE_NS);
+      rx_rst_n = '1;
+      for (int channel = 0; channel < CHANNELS; channel++)
+        links[channel].return_relock = 1;
+      cycles = 0;
+      while (cycles < 2 * MARKER_INTERVAL_CYCLES && (links[0].return_lost || links[1].return_lost ||
+                                                     links[2].return_lost || links[3].return_lost)) begin
+        @(posedge core_clk);
+        cycles++;
+      end
+    end
+    else begin
+      wait_core(200);
+      cfg_read(STATUS_ADDRESS, status);
+      if (status !== STATUS_UP)
+        fail($sformatf("STATUS %h while control blocks are corrupted, lane lock and alignment must stay", status));
+      @(posedge core_clk);
+      #(DRIVE_NS);
+      for (int channel = 0; channel < CHANNELS; channel++)
+        links[channel].control_errors = 0;
+    end
+    end_cycle = core_cycles;
+    taken = tx_taken;
+    first_take_armed = 1;
+    delivered = board.total_delivered - delivered;
+    $display("FIGURE %s_start_cycle %0d", name, start_cycle);
+    $display("FIGURE %s_end_cycle %0d", name, end_cycle);
+    $display("FIGURE %s_delivered %0d", name, delivered);
+    if (delivered < 128)
+      fail($sformatf("only %0d cells delivered during the outage at limit %0d, 128 needed", delivered, limit));
+    if (way == "resets")
+      for (int channel = 0; channel < CHANNELS; channel++)
+        wait_aligned(channel, REALIGN_CYCLES, "after the outage");
+
+    // the first report of the class after the outage
+    cycles = 0;
+    while (!first_heard_valid[class_id] && cycles < 2000) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (!first_heard_valid[class_id])
+      fail($sformatf("no report of class %0d after the outage", class_id));
+    ahead = first_heard_credit[class_id] - report_before;
+    $display("FIGURE %s_report_before %0d", name, report_before);
+    $display("FIGURE %s_report_after %0d", name, first_heard_credit[class_id]);
+    $display("FIGURE %s_report_ahead %0d", name, ahead);
+
+    // the class must be numbered again
+    cycles = 0;
+    while (tx_taken - taken < RESUME_BEATS && cycles < 1500) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (tx_taken - taken < RESUME_BEATS) begin
+      cycles = int'(core_cycles - end_cycle);
+      cfg_read(CELLS_SENT_ADDRESS, sent);
+      wait_core(500);
+      cfg_read(CELLS_SENT_ADDRESS, sent_later);
+      $display("FIGURE %s_stop_cycle %0d", name, last_take_cycle);
+      $display("FIGURE %s_cells_sent %0d", name, sent_later);
+      // The message is joined from two, because a format joined from two literals prints as a
+      // number in Verilator.
+      fail({$sformatf("%s: class %0d at limit %0d stopped at cycle %0d: %0d beats taken in the %0d cycles after ", name,
+                      class_id, limit, last_take_cycle, tx_taken - taken, cycles),
+            $sformatf("the outage, CELLS_SENT %0d and %0d 500 cycles apart", sent, sent_later)});
+
+      // Beats taken but never numbered wait for the class, and only a core reset frees them.
+      tx_enabled = 0;
+      core_reset_pulse(45);
+      for (int channel = 0; channel < CHANNELS; channel++)
+        wait_aligned(channel, 2 * REALIGN_CYCLES, "after the core reset that frees the class");
+    end
+    else begin
+      $display("FIGURE %s_resume_cycle %0d", name, first_take_cycle);
+      drain(6000);
+      expect_class_credits(class_id, limit, $sformatf("after the outage at limit %0d", limit));
+    end
+  endtask
+
+  // One class at full rate, at the reset limit and at the highest, for each way chosen. The cases
+  // are called from one place, because Verilator inlines every call and a copy per case made its
+  // build several times as long.
+  task automatic run_outage(bit resets, bit control);
+    counters_t first;
+    counters_t last;
+    string     ways[$];
+    int        classes[2] = '{0, 5};
+    int        limits[2] = '{200, 255};
+
+    tx_beats_max = 3;
+    tx_full_beats = 1;
+    tx_stall_percent = 0;
+    tx_classes = {0};
+    tx_enabled = 1;
+    wait_link_up(4000);
+    read_counters(first);
+    check_clean_start(first);
+
+    if (resets)
+      ways.push_back("resets");
+    if (control)
+      ways.push_back("control");
+    foreach (ways[i])
+      foreach (limits[j])
+        return_outage(ways[i], classes[j], limits[j]);
+    expect_status_up();
+    read_counters(last);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      $display("channel %0d: %0d crc errors, %0d replays, %0d control blocks corrupted", channel,
+               last.crc_errors[channel], last.replays[channel], links[channel].injected_control_errors);
+  endtask
+
+  // the receive reset run, then the transmit reset run with the default stall chance back
+  task automatic run_reset_lanes(bit receive, bit transmit);
+    if (receive)
+      run_reset_rx();
+    if (receive && transmit)
+      tx_stall_percent = 5;
+    if (transmit)
+      run_reset_tx();
+  endtask
+
+  // The registers run reads every register at its reset value with the receive lanes held in
+  // reset, so after the cfg reset run the lanes go back into reset and a core reset clears the
+  // registers and counters.
+  task automatic run_register_port(bit cfg_resets, bit registers);
+    if (cfg_resets)
+      run_reset_cfg();
+    if (cfg_resets && registers) begin
+      @(posedge core_clk);
+      #(DRIVE_NS);
+      rx_rst_n = '0;
+      wait_core(20);
+      core_reset_pulse(45);
+    end
+    if (registers)
+      run_registers();
+  endtask
+
+  // A report that arrives behind one already taken must return nothing. The class numbers its
+  // limit with the switch core holding off, and the return paths are then cut so that the last
+  // report of the class to arrive is one from channel 0's long line that counts none of the cells
+  // the switch core takes next, while the newest, from channel 3's short line, counts some. With
+  // nothing coming back after that, the class must number more cells than the last report would
+  // return and no more than the newest does.
+  // Channel 0 is opened until one report of the class has passed, since a line busy with replays
+  // can go many cycles without one. That report then arrives after channel 3's last one and in no
+  // cycle with one of them, where the lower channel would be picked.
+  task automatic late_report_last(int limit);
+    string       name;
+    int          heard;
+    int          cycles;
+    int          least;
+    int          most;
+    logic [7:0]  count_before;
+    logic [7:0]  newest;
+    logic [7:0]  last_count;
+    logic [31:0] sent_first;
+    logic [31:0] sent_last;
+
+    name = $sformatf("late_report_%0d", limit);
+    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'd16, 32'(limit));
+    tx_classes = {4};
+    tx_beats_max = 1;
+    rx_ready_mode = 1;
+
+    // the limit's cells, held
+    rx_ready_percent = 0;
+    cfg_read(CELLS_SENT_ADDRESS, sent_first);
+    tx_budget = limit;
+    tx_enabled = 1;
+    wait_core(1500);
+    cfg_read(CELLS_SENT_ADDRESS, sent_last);
+    if (sent_last - sent_first != 32'(limit))
+      fail($sformatf("%s: class 4 numbered %0d cells with the switch core holding off, limit %0d", name,
+                     sent_last - sent_first, limit));
+    count_before = 8'(board.delivered_class[4]);
+
+    // return paths cut, channel 3 last
+    report_log.delete();
+    log_reports = 1;
+    @(posedge core_clk);
+    #(DRIVE_NS);
+    for (int channel = 0; channel < 3; channel++)
+      links[channel].control_errors = 1;
+    wait_core(48);
+    links[0].control_errors = 0;
+    heard = links[0].class_reports[4];
+    cycles = 0;
+    while (links[0].class_reports[4] == heard && cycles < 500) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    #(DRIVE_NS);
+    links[0].control_errors = 1;
+    rx_ready_percent = 100;
+    wait_core(links[0].flight_words - links[3].flight_words - 12);
+    links[3].control_errors = 1;
+    wait_core(400);
+    log_reports = 0;
+
+    if (!report_newest(4, newest, last_count)) begin
+      fail($sformatf("%s: no report of class 4 heard", name));
+      newest = count_before;
+      last_count = count_before;
+    end
+    $display("FIGURE %s_report_before %0d", name, count_before);
+    $display("FIGURE %s_report_newest %0d", name, newest);
+    $display("FIGURE %s_report_last %0d", name, last_count);
+    least = int'(8'(last_count - count_before)) + 1;
+    most = int'(8'(newest - count_before));
+    if (most < least)
+      fail($sformatf("%s: the last report (%0d) does not lie behind the newest (%0d)", name, last_count, newest));
+
+    // Of two idles in one block pair the partition passes on one report only, so the newest report
+    // that reached the credit manager can lie a few deliveries short of the newest heard here.
+    cfg_read(CELLS_SENT_ADDRESS, sent_first);
+    tx_budget = -1;
+    wait_core(1000);
+    cfg_read(CELLS_SENT_ADDRESS, sent_last);
+    $display("FIGURE %s_numbered_after %0d", name, sent_last - sent_first);
+    if (sent_last - sent_first < 32'(least) || sent_last - sent_first > 32'(most))
+      fail({$sformatf("%s: class 4 numbered %0d cells on the credits left, %0d to %0d expected ", name,
+                      sent_last - sent_first, least, most),
+            $sformatf("from the newest report (%0d) and the last (%0d)", newest, last_count)});
+
+    for (int channel = 0; channel < CHANNELS; channel++)
+      links[channel].control_errors = 0;
+    drain(6000);
+  endtask
+
+  // Credit reports through long delay lines of unequal length, so that they reorder between
+  // channels, and a core reset with stale blocks in the lines.
+  task automatic run_long_flight();
+    counters_t counters;
+    int        behind;
+    int        late_limits[2] = '{32, 255};
+
+    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'(LONG_FLIGHT_TIMEOUT));
+    tx_classes = {4};
+    tx_beats_max = 3;
+    tx_full_beats = 1;
+    tx_stall_percent = 0;
+    rx_ready_mode = 1;
+    rx_ready_percent = 100;
+    tx_enabled = 1;
+    wait_link_up(5000);
+    wait_core(1500);
+
+    // core reset 16 rows after channel 0's marker row, as in stale_blocks
+    do
+      @(posedge core_clk);
+    while (!(links[0].locked && links[0].slot >= 16 && links[0].slot < 20));
+    tx_enabled = 0;
+    core_reset_pulse(45);
+    cfg_read_first_cycle(ID_ADDRESS, ID_VALUE, "ID");
+    for (int channel = 0; channel < CHANNELS; channel++)
+      wait_aligned(channel, 3 * REALIGN_CYCLES, "after the core reset");
+    read_counters(counters);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (counters.crc_errors[channel] != 0 || counters.seq_drops[channel] != 0 || counters.replays[channel] != 0)
+        fail($sformatf("channel %0d counted %0d crc errors, %0d seq drops and %0d replays from stale blocks",
+                       channel, counters.crc_errors[channel], counters.seq_drops[channel], counters.replays[channel]));
+
+    // traffic again, with the reports logged by arrival
+    cfg_write_word(REPLAY_TIMEOUT_ADDRESS, 32'(LONG_FLIGHT_TIMEOUT));
+    log_reports = 1;
+    tx_enabled = 1;
+    wait_link_up(5000);
+    wait_core(4000);
+    drain(6000);
+    log_reports = 0;
+    read_counters(counters);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (counters.crc_errors[channel] != 0 || counters.seq_drops[channel] != 0 || counters.replays[channel] != 0)
+        fail($sformatf("channel %0d counted %0d crc errors, %0d seq drops and %0d replays after the core reset",
+                       channel, counters.crc_errors[channel], counters.seq_drops[channel], counters.replays[channel]));
+    cfg_expect(CELLS_DELIVERED_ADDRESS, 32'(board.delivered), "CELLS_DELIVERED since the core reset");
+
+    behind = report_behind_max();
+    for (int channel = 0; channel < CHANNELS; channel++)
+      $display("FIGURE long_flight_words_%0d %0d", channel, links[channel].flight_words);
+    $display("FIGURE long_flight_reports %0d", report_log.size());
+    $display("FIGURE long_flight_report_behind_max %0d", behind);
+    if (behind == 0)
+      fail("no credit report arrived behind another of its class");
+    expect_class_credits(4, 200, "after reports reordered between channels");
+
+    // A late report last, at a limit that the reorder store holds and at 255, where the late report
+    // lies exactly one past the credits outstanding.
+    foreach (late_limits[i])
+      late_report_last(late_limits[i]);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
 
@@ -1185,6 +1599,8 @@
 
   initial begin
     int delay_words;
+    int flight_words;
+    real period;
     int skew_max;
     int skew[LANES];
     bit bubble_run;
@@ -1205,7 +1621,7 @@
 
     // PHY receive bubbles, in the runs that neither measure the rate nor time the loop
     bubble_run = test_name inside {"low_credit", "reset_core", "reset_rx", "reset_tx", "reset_cfg", "registers",
-                                   "marker_error"} || $test$plusargs("bubbles");
+                                   "marker_error", "reset_lanes", "register_port"} || $test$plusargs("bubbles");
     if ($test$plusargs("no_bubbles"))
       bubble_run = 0;
     if (!$value$plusargs("bubble_gap=%d", bubble_gap))
@@ -1215,8 +1631,12 @@
     if (!$value$plusargs("bubble_length=%d", bubble_length_max))
       bubble_length_max = 3;
 
-    // PHY delay line
+    // PHY delay line, and one shorter for each channel in long_flight
     delay_words = test_name == "stale_blocks" ? 120 : 3;
+    if (!$value$plusargs("flight_words=%d", flight_words))
+      flight_words = 200;
+    if ($value$plusargs("period_ns=%f", period))
+      word_ns = period;
     // PHY lane skew: up to one block, and two blocks in the lane_skew run
     if (!$value$plusargs("skew_max=%d", skew_max))
       skew_max = test_name == "lane_skew" ? 132 : 66;
@@ -1229,7 +1649,8 @@
         skew[channel] = 0;
         skew[(channel + 1) % LANES] = skew_max;
       end
-      links[channel] = new(channel, board, delay_words, skew);
+      links[channel] = new(channel, board,
+                           test_name == "long_flight" ? flight_words - LONG_FLIGHT_STEP * channel : delay_words, skew);
       if (bubble_run)
         links[channel].enable_bubbles(bubble_gap, 2 * bubble_gap, bubble_spread, bubble_length_max,
                                       {32'(seed), 32'(channel)} ^ 64'h0062_7562_626C_6573);
@@ -1244,7 +1665,7 @@
     tx_stall_percent = 5;
     rx_ready_mode = 0;
     rx_ready_percent = 100;
-    watchdog_ns = 30000.0;
+    watchdog_ns = test_name inside {"return_outage", "long_flight"} ? 60000.0 : 30000.0;
 
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
@@ -1294,13 +1715,18 @@
       "low_credit":   run_low_credit();
       "bit_errors":   run_bit_errors();
       "reset_core":   run_reset_core();
-      "reset_rx":     run_reset_rx();
-      "reset_tx":     run_reset_tx();
-      "reset_cfg":    run_reset_cfg();
-      "registers":    run_registers();
       "marker_error": run_marker_error();
       "stale_blocks": run_stale_blocks();
       "lane_skew":    run_lane_skew();
+      "long_flight":  run_long_flight();
+
+      // runs that join others, each task called from one place
+      "reset_rx", "reset_tx", "reset_lanes":
+        run_reset_lanes(test_name != "reset_tx", test_name != "reset_rx");
+      "reset_cfg", "registers", "register_port":
+        run_register_port(test_name != "registers", test_name != "reset_cfg");
+      "return_outage", "outage_resets", "outage_control":
+        run_outage(test_name != "outage_control", test_name != "outage_resets");
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
