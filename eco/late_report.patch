--- a/tb/lichen_ref_pkg.sv
+++ b/tb/lichen_ref_pkg.sv
@@ -160,6 +160,11 @@
     int          total_delivered;
     longint      last_delivery_time;
 
+    // cells of each class known to be numbered and delivered since the last core reset
+    int          numbered_through;
+    int          numbered_class[8];
+    int          delivered_cells[8];
+
     function new();
       restart();
     endfunction
@@ -168,8 +173,12 @@
       expected.delete();
       foreach (numbered_valid[i])
         numbered_valid[i] = 0;
-      foreach (delivered_class[k])
+      foreach (delivered_class[k]) begin
         delivered_class[k] = 0;
+        numbered_class[k] = 0;
+        delivered_cells[k] = 0;
+      end
+      numbered_through = 0;
       sent = 0;
       delivered = 0;
       framing_errors = 0;
@@ -207,6 +216,7 @@
         fail($sformatf("sw_rx beat %0d: expected %s, got %s", delivered,
                        beat_text(want), beat_text(beat)));
       delivered_class[want.class_id] = (delivered_class[want.class_id] + 1) % 256;
+      delivered_cells[want.class_id]++;
       delivered++;
       total_delivered++;
     endfunction
@@ -214,6 +224,22 @@
     function int outstanding();
       return expected.size();
     endfunction
+
+    // A cell seen on the lanes was numbered, and so was every cell before it. Numbers lie less
+    // than 256 behind the beats taken, because the window is 128 and the port holds two beats.
+    function void cell_seen(logic [7:0] seq);
+      int index;
+      index = sent - 1 - int'(8'(8'(sent - 1) - seq));
+      while (numbered_through <= index) begin
+        numbered_class[numbered[numbered_through % 256].class_id]++;
+        numbered_through++;
+      end
+    endfunction
+
+    // numbered cells of a class that its switch core has not taken yet
+    function int undelivered(int class_id);
+      return numbered_class[class_id] - delivered_cells[class_id];
+    endfunction
   endclass
 
   // Credit reports that reach this side's credit manager, by class, as the PHY loop delivers
@@ -221,6 +247,7 @@
   typedef struct {
     real        arrival;
     int         class_id;
+    int         channel;
     logic [7:0] count;
   } report_t;
 
@@ -231,7 +258,7 @@
   bit         log_reports;
   report_t    report_log[$];
 
-  function automatic void hear_report(int class_id, logic [7:0] count, int flight_words);
+  function automatic void hear_report(int class_id, logic [7:0] count, int flight_words, int channel);
     report_t report;
     int      i;
     heard_credit[class_id] = count;
@@ -243,6 +270,7 @@
       return;
     report.arrival = $realtime + flight_words * word_ns;
     report.class_id = class_id;
+    report.channel = channel;
     report.count = count;
     i = report_log.size();
     while (i > 0 && report_log[i - 1].arrival > report.arrival)
@@ -252,7 +280,7 @@
 
   // Largest distance, in deliveries of its class, by which a report arrives behind the newest
   // count of its class that arrived before it
-  function automatic int report_behind_max();
+  function automatic int report_behind_max(int class_id = -1);
     logic [7:0] newest[8];
     bit         seen[8];
     int         worst;
@@ -261,6 +289,8 @@
       int         k;
       logic [7:0] ahead;
       k = report_log[i].class_id;
+      if (class_id >= 0 && k != class_id)
+        continue;
       ahead = report_log[i].count - newest[k];
       if (!seen[k] || (ahead != 0 && ahead < 128))
         newest[k] = report_log[i].count;
@@ -272,13 +302,14 @@
   endfunction
 
   // Newest count of a class in the log, by the same 1 to 127 ahead rule, and the count that
-  // arrived last
-  function automatic bit report_newest(int class_id, output logic [7:0] newest, output logic [7:0] last_count);
+  // arrived last, from every channel or from one
+  function automatic bit report_newest(int class_id, output logic [7:0] newest, output logic [7:0] last_count,
+                                       input int channel = -1);
     bit found;
     found = 0;
     foreach (report_log[i]) begin
       logic [7:0] ahead;
-      if (report_log[i].class_id != class_id)
+      if (report_log[i].class_id != class_id || (channel >= 0 && report_log[i].channel != channel))
         continue;
       ahead = report_log[i].count - newest;
       if (!found || (ahead != 0 && ahead < 128))
@@ -348,6 +379,7 @@
     int           injected_data_errors;
     int           injected_marker_errors;
     int           injected_control_errors;
+    int           control_error_pairs;
     int           class_reports[8];
     int           unknown_words;
     int           bubbles;
@@ -413,6 +445,18 @@
       end
     endfunction
 
+    // Longer or shorter delay line, for a receiver held in reset, since the words in the line
+    // at the change are lost or repeated.
+    function void set_flight(int words);
+      foreach (line[lane]) begin
+        for (int i = flight_words; i < words; i++)
+          line[lane].push_back(32'h0);
+        for (int i = words; i < flight_words; i++)
+          void'(line[lane].pop_back());
+      end
+      flight_words = words;
+    endfunction
+
     // Bubbles are off while bubble_gap_max is 0
     function void enable_bubbles(int gap_min, int gap_max, int spread, int length_max, logic [63:0] seed);
       bubble_gap_min = gap_min;
@@ -483,7 +527,9 @@
         // of the same block and to no other block. The sync bits came earlier in the stream.
         if (control_errors && target_slot != 0 && position == 2) begin
           int start;
+          bit pair_hit[2];
           start = bit_count + j - 2;
+          pair_hit = '{0, 0};
           for (int lane = 0; lane < LANES; lane++) begin
             logic [1:0] sync;
             for (int i = 0; i < 2; i++)
@@ -492,8 +538,13 @@
               word[32*lane + j] = ~word[32*lane + j];
               control_error_rows[lane][target_slot] = 1;
               injected_control_errors++;
+              pair_hit[lane / 2] = 1;
             end
           end
+
+          // The receiver checks a row's blocks in pairs, lanes 0 and 1 and then 2 and 3, and
+          // counts a pair once however many of its control blocks are bad.
+          control_error_pairs += int'(pair_hit[0]) + int'(pair_hit[1]);
         end
       end
     endfunction
@@ -629,7 +680,7 @@
         return_lost = 0;
       end
       else if (!return_lost && !corrupted) begin
-        hear_report(credit_class, control.credit, flight_words);
+        hear_report(credit_class, control.credit, flight_words, channel);
         class_reports[credit_class]++;
       end
     endfunction
@@ -645,6 +696,7 @@
         return;
       end
       beat = board.numbered[control.seq];
+      board.cell_seen(control.seq);
       if (data_words !== beat.data)
         report($sformatf("cell %0d data %h..., beat %h...", control.seq, data_words[63:0], beat.data[63:0]));
       if (control.bytes_m1 != 6'(beat.bytes - 1) || control.last != beat.last || control.class_id != beat.class_id)
--- a/tb/lichen_tb.sv
+++ b/tb/lichen_tb.sv
@@ -38,6 +38,17 @@
   localparam int LONG_FLIGHT_STEP    = 15;
   localparam int LONG_FLIGHT_TIMEOUT = 1024;
 
+  // PHY delay line of most runs, in words
+  localparam int PHY_DELAY_WORDS = 3;
+
+  // The late_report cases make channel 0 slower than the others by each case's lag.
+  localparam int LATE_CHANNEL        = 0;
+  localparam int LATE_ROUNDS         = 6;
+  localparam int LATE_RELEASE_CYCLES = 200;
+
+  // limit of the class that runs out of credit in the credit_hold run
+  localparam int CREDIT_HOLD_LIMIT = 8;
+
   // beats that a class must get numbered after an outage to count as resumed
   localparam int RESUME_BEATS = 500;
 
@@ -202,6 +213,13 @@
   bit           rx_hold_pending;
   beat_t        rx_hold_beat;
 
+  // class limits as last written, and the check of numbered cells against them
+  int           class_limits[8] = '{default: 200};
+  bit           limit_check;
+  string        limit_case;
+  bit           limit_failed;
+  int           undelivered_max[8];
+
   // reset tracking
   int           core_reset_cycles;
   bit           core_reset_seen;
@@ -366,6 +384,27 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Cells of a class numbered and not yet taken by the switch core, never above the class limit.
+  // A cell counts as numbered once it or a later one shows on the lanes, which lags the numbering
+  // by the transmit path, so the count is a lower bound and never fails a good design.
+
+  always @(posedge core_clk) begin
+    if (limit_check && core_rst_n) begin
+      for (int k = 0; k < 8; k++) begin
+        int undelivered;
+        undelivered = board.undelivered(k);
+        if (undelivered > undelivered_max[k])
+          undelivered_max[k] = undelivered;
+        if (undelivered > class_limits[k] && !limit_failed) begin
+          limit_failed = 1;
+          fail($sformatf("%s: class %0d at limit %0d has %0d cells numbered and undelivered at cycle %0d",
+                         limit_case, k, class_limits[k], undelivered, core_cycles));
+        end
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Register port master; every task starts and ends on a cfg_clk edge
 
   task automatic cfg_start(bit write, logic [15:0] address, logic [31:0] data);
@@ -435,11 +474,24 @@
     end
   endtask
 
+  task automatic read_crc_errors(output int errors[CHANNELS]);
+    logic [31:0] data;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      cfg_read(CRC_ERRORS_ADDRESS + 16'(4 * channel), data);
+      errors[channel] = int'(data);
+    end
+  endtask
+
   task automatic set_class_limits(int limits[8]);
     for (int k = 0; k < 8; k++)
       cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'(limits[k]));
   endtask
 
+  task automatic set_class_limit(int class_id, int limit);
+    cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * class_id), 32'(limit));
+    class_limits[class_id] = limit;
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run steps
 
@@ -662,14 +714,18 @@
     drain(3000);
   endtask
 
+  // class 5 alone, at limit 255 unless +single_limit names another
   task automatic run_single_class();
     int          limits[8];
+    int          limit;
     counters_t   first;
     counters_t   last;
     real         tx_rate;
     real         rx_rate;
 
-    limits = '{200, 200, 200, 200, 200, 255, 200, 200};
+    if (!$value$plusargs("single_limit=%d", limit))
+      limit = 255;
+    limits = '{200, 200, 200, 200, 200, limit, 200, 200};
     set_class_limits(limits);
     tx_classes = {5};
     tx_beats_max = 3;
@@ -680,11 +736,12 @@
     read_counters(first);
     check_clean_start(first);
     measure_rate(3000, tx_rate, rx_rate);
+    $display("FIGURE single_class_limit %0d", limit);
     $display("FIGURE single_class_tx_cycles_per_cell %0.4f", tx_rate);
     $display("FIGURE single_class_rx_cycles_per_cell %0.4f", rx_rate);
     if (tx_rate > CELL_CYCLES_GOAL || rx_rate > CELL_CYCLES_GOAL)
-      fail($sformatf("one class at limit 255 takes %0.4f/%0.4f cycles per cell, goal %0.3f",
-                     tx_rate, rx_rate, CELL_CYCLES_GOAL));
+      fail($sformatf("one class at limit %0d takes %0.4f/%0.4f cycles per cell, goal %0.3f",
+                     limit, tx_rate, rx_rate, CELL_CYCLES_GOAL));
     read_counters(last);
     check_quiet(first, last, "with one class at full rate");
     drain(3000);
@@ -1238,6 +1295,13 @@
     logic [31:0] status;
     longint      start_cycle;
     longint      end_cycle;
+    int          errors_before[CHANNELS];
+    int          errors_after[CHANNELS];
+    int          pairs_before[CHANNELS];
+    int          blocks_before[CHANNELS];
+    int          errors;
+    int          pairs;
+    int          blocks;
 
     name = $sformatf("outage_%s_%0d", way, limit);
     cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * class_id), 32'(limit));
@@ -1256,6 +1320,11 @@
     if (held < 128)
       fail($sformatf("class %0d at limit %0d holds only %0d cells with the switch core holding off", class_id,
                      limit, held));
+    read_crc_errors(errors_before);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      pairs_before[channel] = links[channel].control_error_pairs;
+      blocks_before[channel] = links[channel].injected_control_errors;
+    end
 
     // outage, with the held cells delivered while it lasts
     delivered = board.total_delivered;
@@ -1319,6 +1388,28 @@
       for (int channel = 0; channel < CHANNELS; channel++)
         wait_aligned(channel, REALIGN_CYCLES, "after the outage");
 
+    // CRC_ERRORS against the block pairs that the PHY model corrupted, once the last has arrived
+    wait_core(100);
+    read_crc_errors(errors_after);
+    errors = 0;
+    pairs = 0;
+    blocks = 0;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      int counted;
+      int corrupted;
+      counted = int'(16'(errors_after[channel] - errors_before[channel]));
+      corrupted = links[channel].control_error_pairs - pairs_before[channel];
+      errors += counted;
+      pairs += corrupted;
+      blocks += links[channel].injected_control_errors - blocks_before[channel];
+      if (counted != corrupted)
+        fail($sformatf("%s: CRC_ERRORS_%0d counted %0d, and %0d block pairs had a corrupted control block", name,
+                       channel, counted, corrupted));
+    end
+    $display("FIGURE %s_control_blocks_corrupted %0d", name, blocks);
+    $display("FIGURE %s_block_pairs_corrupted %0d", name, pairs);
+    $display("FIGURE %s_crc_errors %0d", name, errors);
+
     // the first report of the class after the outage
     cycles = 0;
     while (!first_heard_valid[class_id] && cycles < 2000) begin
@@ -1424,15 +1515,14 @@
       run_registers();
   endtask
 
-  // A report that arrives behind one already taken must return nothing. The class numbers its
-  // limit with the switch core holding off, and the return paths are then cut so that the last
-  // report of the class to arrive is one from channel 0's long line that counts none of the cells
-  // the switch core takes next, while the newest, from channel 3's short line, counts some. With
-  // nothing coming back after that, the class must number more cells than the last report would
-  // return and no more than the newest does.
+  // A report from a channel other than the class's own returns nothing. The class numbers its limit
+  // with the switch core holding off, and the return paths are then cut so that the last report of
+  // the class to arrive is one from channel 0's long line that counts none of the cells the switch
+  // core takes next, while the newest, from channel 3's short line, counts some. Channel 0 is the
+  // report channel of class 4, so with nothing coming back after that the class must number no
+  // more cells than channel 0's report returns.
   // Channel 0 is opened until one report of the class has passed, since a line busy with replays
-  // can go many cycles without one. That report then arrives after channel 3's last one and in no
-  // cycle with one of them, where the lower channel would be picked.
+  // can go many cycles without one.
   task automatic late_report_last(int limit);
     string       name;
     int          heard;
@@ -1442,6 +1532,8 @@
     logic [7:0]  count_before;
     logic [7:0]  newest;
     logic [7:0]  last_count;
+    logic [7:0]  own_newest;
+    logic [7:0]  own_last;
     logic [31:0] sent_first;
     logic [31:0] sent_last;
 
@@ -1494,13 +1586,20 @@
     $display("FIGURE %s_report_before %0d", name, count_before);
     $display("FIGURE %s_report_newest %0d", name, newest);
     $display("FIGURE %s_report_last %0d", name, last_count);
-    least = int'(8'(last_count - count_before)) + 1;
-    most = int'(8'(newest - count_before));
-    if (most < least)
+    if (int'(8'(newest - last_count)) == 0)
       fail($sformatf("%s: the last report (%0d) does not lie behind the newest (%0d)", name, last_count, newest));
 
-    // Of two idles in one block pair the partition passes on one report only, so the newest report
-    // that reached the credit manager can lie a few deliveries short of the newest heard here.
+    // Class 4 takes its reports from channel 0 alone, so the newer counts of the other channels
+    // return nothing, and the class numbers no more than channel 0's newest report returns. Of two
+    // idles in one block pair the partition passes on one report only, so the newest report that
+    // reached the credit manager can lie a few deliveries short of the newest heard here.
+    if (!report_newest(4, own_newest, own_last, 0)) begin
+      fail($sformatf("%s: no report of class 4 heard on channel 0", name));
+      own_newest = count_before;
+    end
+    $display("FIGURE %s_report_channel_newest %0d", name, own_newest);
+    least = 0;
+    most = int'(8'(own_newest - count_before));
     cfg_read(CELLS_SENT_ADDRESS, sent_first);
     tx_budget = -1;
     wait_core(1000);
@@ -1509,7 +1608,7 @@
     if (sent_last - sent_first < 32'(least) || sent_last - sent_first > 32'(most))
       fail({$sformatf("%s: class 4 numbered %0d cells on the credits left, %0d to %0d expected ", name,
                       sent_last - sent_first, least, most),
-            $sformatf("from the newest report (%0d) and the last (%0d)", newest, last_count)});
+            $sformatf("from channel 0's newest report (%0d), with %0d the newest of any channel", own_newest, newest)});
 
     for (int channel = 0; channel < CHANNELS; channel++)
       links[channel].control_errors = 0;
@@ -1580,6 +1679,221 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // A beat whose class has no credit
+
+  // single-beat packets of one class, queued for the driver
+  function automatic void queue_beats(int class_id, int count);
+    for (int i = 0; i < count; i++) begin
+      beat_t beat;
+      for (int word = 0; word < 16; word++)
+        beat.data[32*word +: 32] = tx_random.next();
+      beat.bytes = 7'd64;
+      beat.class_id = 3'(class_id);
+      beat.start = 1'b1;
+      beat.last = 1'b1;
+      tx_packet.push_back(beat);
+    end
+  endfunction
+
+  // The switch core holds off and class 2 is offered one beat more than its limit. The port takes
+  // that beat and holds it for the credit. While it is the only beat held and nothing is offered,
+  // sw_tx_ready is high every second cycle. Beats of class 3, which has credit, are then offered:
+  // the port takes exactly one and holds sw_tx_ready low until class 2 gets a credit back.
+  task automatic run_credit_hold();
+    int     start;
+    int     taken;
+    int     high_cycles;
+    int     repeats;
+    logic   ready_before;
+    longint delivery_cycle;
+    longint resume_cycle;
+
+    // class 3 at its reset limit, which low_credit lowers before this part of its run
+    set_class_limit(2, CREDIT_HOLD_LIMIT);
+    set_class_limit(3, 200);
+    tx_classes = {3};
+    tx_beats_max = 1;
+    tx_full_beats = 1;
+    tx_stall_percent = 0;
+    rx_ready_mode = 1;
+    rx_ready_percent = 100;
+    tx_enabled = 1;
+    wait_link_up(4000);
+    drain(3000);
+
+    // the limit and one beat more, with the switch core holding off
+    rx_ready_percent = 0;
+    wait_core(20);
+    start = tx_taken;
+    queue_beats(2, CREDIT_HOLD_LIMIT + 1);
+    wait_core(40);
+    if (tx_taken - start != CREDIT_HOLD_LIMIT + 1)
+      fail($sformatf("credit_hold: %0d beats of class 2 taken at limit %0d, %0d expected", tx_taken - start,
+                     CREDIT_HOLD_LIMIT, CREDIT_HOLD_LIMIT + 1));
+
+    // nothing offered: ready every second cycle, sampled after each edge
+    high_cycles = 0;
+    repeats = 0;
+    @(posedge core_clk);
+    #(DRIVE_NS);
+    ready_before = sw_tx_ready;
+    for (int cycle = 0; cycle < 100; cycle++) begin
+      @(posedge core_clk);
+      #(DRIVE_NS);
+      repeats += int'(sw_tx_ready === ready_before);
+      ready_before = sw_tx_ready;
+      high_cycles += int'(sw_tx_ready === 1'b1);
+    end
+    $display("FIGURE credit_hold_ready_high_of_100 %0d", high_cycles);
+    if (repeats > 0)
+      fail($sformatf("credit_hold: sw_tx_ready kept its value from the cycle before in %0d of 100 cycles, %0d high, %s",
+                     repeats, high_cycles, "with one beat held and none offered"));
+
+    // beats of a class with credit: one taken, then none
+    queue_beats(3, 400);
+    high_cycles = 0;
+    for (int cycle = 0; cycle < 300; cycle++) begin
+      @(posedge core_clk);
+      #(DRIVE_NS);
+      high_cycles += int'(tx_taken - start == CREDIT_HOLD_LIMIT + 2 && sw_tx_ready !== 1'b0);
+    end
+    if (high_cycles > 0)
+      fail($sformatf("credit_hold: sw_tx_ready not low in %0d cycles with class 2 out of credit and two beats held",
+                     high_cycles));
+    taken = tx_taken - start;
+    $display("FIGURE credit_hold_beats_taken %0d", taken);
+    $display("FIGURE credit_hold_limit %0d", CREDIT_HOLD_LIMIT);
+    if (taken != CREDIT_HOLD_LIMIT + 2)
+      fail($sformatf("credit_hold: %0d beats taken with class 2 out of credit at limit %0d, %0d expected", taken,
+                     CREDIT_HOLD_LIMIT, CREDIT_HOLD_LIMIT + 2));
+    if (board.undelivered(2) != CREDIT_HOLD_LIMIT)
+      fail($sformatf("credit_hold: class 2 has %0d cells numbered and undelivered at limit %0d",
+                     board.undelivered(2), CREDIT_HOLD_LIMIT));
+
+    // the switch core takes again, and the port with it once class 2 has a credit
+    rx_ready_percent = 100;
+    while (board.delivered_cells[2] == 0)
+      @(posedge core_clk);
+    delivery_cycle = core_cycles;
+    while (tx_taken - start == taken && core_cycles - delivery_cycle < 1000)
+      @(posedge core_clk);
+    resume_cycle = core_cycles;
+    $display("FIGURE credit_hold_delivery_to_take_cycles %0d", resume_cycle - delivery_cycle);
+    if (tx_taken - start == taken)
+      fail("credit_hold: no beat taken in the 1000 cycles after class 2 was delivered");
+    drain(6000);
+    expect_class_credits(2, CREDIT_HOLD_LIMIT, "after the held beat");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Late credit reports
+
+  // Channel 0's delay line is longer than the others by the case's lag, so its reports of a class
+  // arrive behind newer counts from the other channels. The switch core holds the class off until
+  // every credit is out and then takes at full rate for a while, six times over. A report that lies
+  // s deliveries behind the stored count, taken at O credits outstanding, reads as O + s - 256 and
+  // lets the class number cells past its limit on the next hold.
+  task automatic late_report_case(int class_id, int limit, int lag);
+    string  name;
+    int     cycles;
+    int     behind;
+
+    name = $sformatf("late_report_%0d", limit);
+
+    // Each channel realigned on its delay line: channel 0 longer by the lag, the others as usual.
+    // In long_flight the other channels come from their own long lines.
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      int words;
+      words = channel == LATE_CHANNEL ? PHY_DELAY_WORDS + lag : PHY_DELAY_WORDS;
+      if (links[channel].flight_words != words) begin
+        tx_enabled = 0;
+        drain(6000);
+        @(posedge rx_clk[channel]);
+        #(DRIVE_NS);
+        rx_rst_n[channel] = 1'b0;
+        repeat (20) @(posedge rx_clk[channel]);
+        links[channel].set_flight(words);
+        #(DRIVE_NS);
+        rx_rst_n[channel] = 1'b1;
+        wait_aligned(channel, REALIGN_CYCLES, $sformatf("on a line of %0d words", words));
+      end
+    end
+    $display("FIGURE %s_lag %0d", name, links[LATE_CHANNEL].flight_words - links[1].flight_words);
+
+    set_class_limit(class_id, limit);
+    tx_classes = {class_id};
+    tx_beats_max = 1;
+    tx_full_beats = 0;
+    tx_stall_percent = 0;
+    rx_ready_mode = 1;
+    rx_ready_percent = 100;
+    tx_enabled = 1;
+    wait_link_up(4000);
+    wait_core(500);
+
+    limit_case = name;
+    limit_failed = 0;
+    undelivered_max = '{default: 0};
+    report_log.delete();
+    log_reports = 1;
+    limit_check = 1;
+    for (int round = 0; round < LATE_ROUNDS; round++) begin
+      // hold until every credit is out
+      rx_ready_percent = 0;
+      cycles = 0;
+      while (board.undelivered(class_id) < limit && cycles < 3000) begin
+        @(posedge core_clk);
+        cycles++;
+      end
+      if (board.undelivered(class_id) < limit && !limit_failed) begin
+        limit_failed = 1;
+        fail($sformatf("%s: class %0d at limit %0d has only %0d cells numbered and undelivered after %0d cycles of hold",
+                       name, class_id, limit, board.undelivered(class_id), cycles));
+      end
+      wait_core(100);
+
+      // then take at full rate for a while
+      rx_ready_percent = 100;
+      wait_core(LATE_RELEASE_CYCLES);
+    end
+    rx_ready_percent = 100;
+    wait_core(500);
+    limit_check = 0;
+    log_reports = 0;
+
+    behind = report_behind_max(class_id);
+    $display("FIGURE %s_undelivered_max %0d", name, undelivered_max[class_id]);
+    $display("FIGURE %s_limit %0d", name, limit);
+    $display("FIGURE %s_report_behind_max %0d", name, behind);
+
+    // A class that numbered past its limit reads credits that it does not have, and only a core
+    // reset is sure to clear that before the next case.
+    if (limit_failed) begin
+      tx_enabled = 0;
+      core_reset_pulse(45);
+      for (int channel = 0; channel < CHANNELS; channel++)
+        wait_aligned(channel, 2 * REALIGN_CYCLES, "after the core reset that ends the case");
+    end
+    else begin
+      drain(6000);
+      expect_class_credits(class_id, limit, $sformatf("after late reports at limit %0d", limit));
+    end
+  endtask
+
+  // Class 4 at the highest limit and class 5 at the reset value. Channel 0 is the report channel of
+  // class 4 and not of class 5.
+  task automatic run_late_report();
+    int lag_255;
+    int lag_200;
+    if (!$value$plusargs("lag_255=%d", lag_255))
+      lag_255 = 12;
+    if (!$value$plusargs("lag_200=%d", lag_200))
+      lag_200 = 80;
+    late_report_case(4, 255, lag_255);
+    late_report_case(5, 200, lag_200);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   task automatic finish_run();
@@ -1620,7 +1934,7 @@
     self_check();
 
     // PHY receive bubbles, in the runs that neither measure the rate nor time the loop
-    bubble_run = test_name inside {"low_credit", "reset_core", "reset_rx", "reset_tx", "reset_cfg", "registers",
+    bubble_run = test_name inside {"low_credit", "credit_limits", "reset_core", "reset_rx", "reset_tx", "reset_cfg", "registers",
                                    "marker_error", "reset_lanes", "register_port"} || $test$plusargs("bubbles");
     if ($test$plusargs("no_bubbles"))
       bubble_run = 0;
@@ -1632,7 +1946,7 @@
       bubble_length_max = 3;
 
     // PHY delay line, and one shorter for each channel in long_flight
-    delay_words = test_name == "stale_blocks" ? 120 : 3;
+    delay_words = test_name == "stale_blocks" ? 120 : PHY_DELAY_WORDS;
     if (!$value$plusargs("flight_words=%d", flight_words))
       flight_words = 200;
     if ($value$plusargs("period_ns=%f", period))
@@ -1650,7 +1964,8 @@
         skew[(channel + 1) % LANES] = skew_max;
       end
       links[channel] = new(channel, board,
-                           test_name == "long_flight" ? flight_words - LONG_FLIGHT_STEP * channel : delay_words, skew);
+                           test_name inside {"long_flight", "flight_spread"} ? flight_words - LONG_FLIGHT_STEP * channel : delay_words,
+                           skew);
       if (bubble_run)
         links[channel].enable_bubbles(bubble_gap, 2 * bubble_gap, bubble_spread, bubble_length_max,
                                       {32'(seed), 32'(channel)} ^ 64'h0062_7562_626C_6573);
@@ -1665,7 +1980,8 @@
     tx_stall_percent = 5;
     rx_ready_mode = 0;
     rx_ready_percent = 100;
-    watchdog_ns = test_name inside {"return_outage", "long_flight"} ? 60000.0 : 30000.0;
+    watchdog_ns = test_name == "long_flight" ? 90000.0
+                : test_name inside {"return_outage", "flight_spread", "late_report", "low_credit"} ? 60000.0 : 30000.0;
 
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
@@ -1712,13 +2028,11 @@
     case (test_name)
       "workload":     run_workload();
       "single_class": run_single_class();
-      "low_credit":   run_low_credit();
       "bit_errors":   run_bit_errors();
       "reset_core":   run_reset_core();
       "marker_error": run_marker_error();
       "stale_blocks": run_stale_blocks();
       "lane_skew":    run_lane_skew();
-      "long_flight":  run_long_flight();
 
       // runs that join others, each task called from one place
       "reset_rx", "reset_tx", "reset_lanes":
@@ -1727,6 +2041,18 @@
         run_register_port(test_name != "registers", test_name != "reset_cfg");
       "return_outage", "outage_resets", "outage_control":
         run_outage(test_name != "outage_control", test_name != "outage_resets");
+      "low_credit", "credit_limits", "credit_hold": begin
+        if (test_name != "credit_hold")
+          run_low_credit();
+        if (test_name != "credit_limits")
+          run_credit_hold();
+      end
+      "long_flight", "flight_spread", "late_report": begin
+        if (test_name != "late_report")
+          run_long_flight();
+        if (test_name != "flight_spread")
+          run_late_report();
+      end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
