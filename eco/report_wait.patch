--- a/tb/lichen_ref_pkg.sv
+++ b/tb/lichen_ref_pkg.sv
@@ -252,6 +252,51 @@
   } report_t;
 
   real        word_ns = 1.0;
+
+  // Meaning of the credit field: release 1.6 reports class c + 4 * (s mod 2) in report slot s of
+  // channel c, and release 1.5 and earlier report class s (+report_slots=class).
+  bit         slots_by_class;
+
+  function automatic int slot_class(int channel, logic [7:0] seq);
+    int slot;
+    slot = (int'(seq[4:2]) + 2 * channel) % 8;
+    return slots_by_class ? slot : channel + 4 * (slot % 2);
+  endfunction
+
+  // Reports of one class that reach the credit manager from its report channel, or from any
+  // channel. Of two control blocks in one block pair the receive path passes on the later only.
+  int         wait_class = -1;
+  real        wait_last[2];
+  real        wait_max[2];
+  real        wait_sum[2];
+  int         wait_count[2];
+
+  function automatic void wait_restart(int class_id);
+    wait_class = class_id;
+    wait_last = '{-1.0, -1.0};
+    wait_max = '{0.0, 0.0};
+    wait_sum = '{0.0, 0.0};
+    wait_count = '{0, 0};
+  endfunction
+
+  function automatic void manager_report(int class_id, int channel);
+    real now;
+    if (class_id != wait_class)
+      return;
+    now = $realtime / word_ns;
+    for (int kind = 0; kind < 2; kind++) begin
+      if (kind == 0 && channel != class_id % CHANNELS)
+        continue;
+      if (wait_last[kind] >= 0.0) begin
+        wait_sum[kind] += now - wait_last[kind];
+        wait_count[kind]++;
+        if (now - wait_last[kind] > wait_max[kind])
+          wait_max[kind] = now - wait_last[kind];
+      end
+      wait_last[kind] = now;
+    end
+  endfunction
+
   logic [7:0] heard_credit[8];
   logic [7:0] first_heard_credit[8];
   bit         first_heard_valid[8];
@@ -384,6 +429,14 @@
     int           unknown_words;
     int           bubbles;
 
+    // last count of each class on this channel, for the order check
+    logic [7:0]   order_count[8];
+    bit           order_valid[8];
+
+    // idles between cells: none, one, more
+    int           idle_run;
+    int           cell_gaps[3];
+
     function new(int channel_index, scoreboard shared_board, int delay_words, int skew_bits[LANES]);
       channel = channel_index;
       board = shared_board;
@@ -412,11 +465,13 @@
       excused = 1;
       rearm = 0;
       locked = 0;
+      order_valid = '{default: 0};
     endfunction
 
     function void reset_end();
       locked = 0;
       rearm = 1;
+      order_valid = '{default: 0};
     endfunction
 
     // one tx_clk cycle of phy_tx_data
@@ -613,10 +668,11 @@
         return;
       end
       for (int lane = 0; lane < LANES; lane++)
-        take_block(lane, row[lane][1:0], row[lane][65:2]);
+        take_block(lane, row[lane][1:0], row[lane][65:2], lane % 2 == 0 && row[lane + 1][1:0] == SYNC_CONTROL);
     endfunction
 
-    function void take_block(int lane, logic [1:0] sync, logic [63:0] line_payload);
+    // A control block followed by another in its block pair never reaches the credit manager.
+    function void take_block(int lane, logic [1:0] sync, logic [63:0] line_payload, bit shadowed);
       logic [63:0] plain;
       plain = descrambler.descramble(line_payload);
       if (sync == SYNC_DATA) begin
@@ -631,7 +687,7 @@
         corrupted = control_error_rows[lane][slot];
         control_error_rows[lane][slot] = 0;
         if (delineated)
-          take_control(plain, corrupted);
+          take_control(plain, corrupted, shadowed);
         delineated = 1;
         data_count = 0;
       end
@@ -641,12 +697,14 @@
       end
     endfunction
 
-    function void take_control(control_fields_t control, bit corrupted);
+    function void take_control(control_fields_t control, bit corrupted, bit shadowed);
       logic [31:0] crc;
       int          credit_class;
       int          behind;
+      logic [7:0]  back;
       if (data_count == 0) begin
         idles++;
+        idle_run++;
         crc = idle_crc(control[31:0]);
         if (control.crc !== crc)
           report($sformatf("idle crc %h, expected %h", control.crc, crc));
@@ -657,6 +715,9 @@
       end
       else if (data_count == 8) begin
         cells++;
+        if (cells > 1)
+          cell_gaps[idle_run < 2 ? idle_run : 2]++;
+        idle_run = 0;
         crc = cell_crc(data_words, control[31:0]);
         if (control.crc !== crc)
           report($sformatf("cell %0d crc %h, expected %h", control.seq, control.crc, crc));
@@ -668,12 +729,20 @@
       end
 
       // a credit report may lag the deliveries seen at sw_rx, never lead them
-      credit_class = (int'(control.seq[4:2]) + 2 * channel) % 8;
+      credit_class = slot_class(channel, control.seq);
       behind = (board.delivered_class[credit_class] - int'(control.credit) + 256) % 256;
       if (behind >= 128)
         report($sformatf("credit of class %0d is %0d, only %0d delivered", credit_class,
                          control.credit, board.delivered_class[credit_class]));
 
+      // the counts of a class on one channel never go back, replays included
+      back = order_count[credit_class] - control.credit;
+      if (order_valid[credit_class] && back != 0 && back < 128)
+        report($sformatf("class %0d reported %0d after %0d on this channel, %0d behind", credit_class,
+                         control.credit, order_count[credit_class], back));
+      order_count[credit_class] = control.credit;
+      order_valid[credit_class] = 1;
+
       // what the receiver of this loop takes
       if (return_skip) begin
         return_skip = 0;
@@ -682,6 +751,8 @@
       else if (!return_lost && !corrupted) begin
         hear_report(credit_class, control.credit, flight_words, channel);
         class_reports[credit_class]++;
+        if (!shadowed)
+          manager_report(credit_class, channel);
       end
     endfunction
 
--- a/tb/lichen_tb.sv
+++ b/tb/lichen_tb.sv
@@ -49,6 +49,22 @@
   // limit of the class that runs out of credit in the credit_hold run
   localparam int CREDIT_HOLD_LIMIT = 8;
 
+  // The report_wait cases run one class alone at the reset limit on the longest PHY delay at which
+  // the workload keeps full rate. A cell with its share of markers takes 594/511 cycles of the line.
+  localparam int  REPORT_WAIT_CLASS       = 5;
+  localparam int  REPORT_WAIT_LIMIT       = 200;
+  localparam int  REPORT_WAIT_DELAY_WORDS = 38;
+  localparam int  REPORT_WAIT_CYCLES      = 3000;
+  localparam real LINE_CELL_CYCLES        = 594.0 / 511.0;
+  localparam real ONE_IDLE_LOAD           = 0.9;
+
+  // The credit return check runs every class at limit 1 for a few cells, and then at a low limit
+  // with the switch core holding off.
+  localparam int CREDIT_RETURN_ROUNDS  = 3;
+  localparam int CREDIT_RETURN_TIMEOUT = 2000;
+  localparam int CREDIT_RETURN_LIMIT   = 4;
+  localparam int CREDIT_RETURN_CYCLES  = 200;
+
   // beats that a class must get numbered after an outage to count as resumed
   localparam int RESUME_BEATS = 500;
 
@@ -201,6 +217,8 @@
   bit           tx_offered;
   int           tx_taken;
   int           tx_budget = -1;
+  real          tx_spacing;
+  real          tx_next_offer;
   longint       last_take_cycle;
   longint       first_take_cycle;
   bit           first_take_armed;
@@ -267,8 +285,17 @@
     if (!tx_offered) begin
       if (tx_packet.size() == 0 && tx_enabled)
         make_packet();
-      if (tx_packet.size() > 0 && tx_budget != 0 && !tx_random.chance(tx_stall_percent)) begin
+      if (tx_packet.size() > 0 && tx_budget != 0 && !tx_random.chance(tx_stall_percent) &&
+          (tx_spacing == 0.0 || real'(core_cycles) >= tx_next_offer)) begin
         tx_beat = tx_packet.pop_front();
+
+        // Paced beats keep to their grid, and a beat that the port held back past the next
+        // point moves the grid rather than leaving a debt.
+        if (tx_spacing > 0.0) begin
+          tx_next_offer += tx_spacing;
+          if (tx_next_offer < real'(core_cycles))
+            tx_next_offer = real'(core_cycles);
+        end
         if (tx_budget > 0)
           tx_budget--;
         if (tx_flip_start > 0) begin
@@ -676,6 +703,75 @@
     drain(6000);
   endtask
 
+  // Once traffic stops, every credit of every class must come back. At limit 1 each cell of a class
+  // waits for the report of the one before, which returns exactly the credit outstanding, and within
+  // two cells that report meets an odd returned count. The switch core then holds off, and every class
+  // at a low limit must get exactly that many cells numbered.
+  task automatic expect_credits_back(string name);
+    logic [31:0] limits[8];
+    int          ready_mode;
+    int          ready_percent;
+    int          delivered[8];
+    int          cycles;
+    bit          stopped;
+    logic [31:0] sent_first;
+    logic [31:0] sent_last;
+    int          numbered;
+
+    tx_enabled = 0;
+    drain(6000);
+    for (int k = 0; k < 8; k++) begin
+      cfg_read(CLASS_LIMIT_ADDRESS + 16'(4 * k), limits[k]);
+      cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'd1);
+      delivered[k] = board.delivered_cells[k];
+    end
+
+    // a few cells of every class at limit 1
+    for (int round = 0; round < CREDIT_RETURN_ROUNDS; round++)
+      for (int k = 0; k < 8; k++)
+        queue_beats(k, 1);
+    cycles = 0;
+    while (board.total_delivered - delivered.sum() < 8 * CREDIT_RETURN_ROUNDS && cycles < CREDIT_RETURN_TIMEOUT) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    $display("FIGURE %s_limit_one_cycles %0d", name, cycles);
+
+    // The first cell in queue order that did not get through holds up every cell behind it.
+    stopped = 0;
+    for (int round = 0; round < CREDIT_RETURN_ROUNDS && !stopped; round++)
+      for (int k = 0; k < 8 && !stopped; k++)
+        if (board.delivered_cells[k] - delivered[k] <= round) begin
+          fail($sformatf("%s: class %0d at limit 1 stopped after %0d of %0d cells for %0d cycles", name, k,
+                         board.delivered_cells[k] - delivered[k], CREDIT_RETURN_ROUNDS, CREDIT_RETURN_TIMEOUT));
+          stopped = 1;
+        end
+
+    // every class at the low limit with the switch core holding off
+    for (int k = 0; k < 8; k++)
+      cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * k), 32'(CREDIT_RETURN_LIMIT));
+    ready_mode = rx_ready_mode;
+    ready_percent = rx_ready_percent;
+    rx_ready_mode = 1;
+    rx_ready_percent = 0;
+    cfg_read(CELLS_SENT_ADDRESS, sent_first);
+    for (int k = 0; k < 8; k++)
+      queue_beats(k, CREDIT_RETURN_LIMIT);
+    wait_core(CREDIT_RETURN_CYCLES);
+    cfg_read(CELLS_SENT_ADDRESS, sent_last);
+    numbered = int'(sent_last - sent_first);
+    $display("FIGURE %s_credit_return_cells %0d", name, numbered);
+    if (numbered != 8 * CREDIT_RETURN_LIMIT)
+      fail($sformatf("%s: %0d cells numbered with the switch core holding off and every class at limit %0d, %0d expected",
+                     name, numbered, CREDIT_RETURN_LIMIT, 8 * CREDIT_RETURN_LIMIT));
+
+    for (int k = 0; k < 8; k++)
+      cfg_write_word(CLASS_LIMIT_ADDRESS + 16'(4 * k), limits[k]);
+    rx_ready_mode = ready_mode;
+    rx_ready_percent = ready_percent;
+    drain(6000);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Runs
 
@@ -712,6 +808,7 @@
     read_counters(last);
     check_quiet(first, last, "in error-free traffic");
     drain(3000);
+    expect_credits_back("workload");
   endtask
 
   // class 5 alone, at limit 255 unless +single_limit names another
@@ -1586,7 +1683,8 @@
     $display("FIGURE %s_report_before %0d", name, count_before);
     $display("FIGURE %s_report_newest %0d", name, newest);
     $display("FIGURE %s_report_last %0d", name, last_count);
-    if (int'(8'(newest - last_count)) == 0)
+    // From release 1.6 on, channel 3 carries no count of class 4, so only the bound below applies.
+    if (slots_by_class && int'(8'(newest - last_count)) == 0)
       fail($sformatf("%s: the last report (%0d) does not lie behind the newest (%0d)", name, last_count, newest));
 
     // Class 4 takes its reports from channel 0 alone, so the newer counts of the other channels
@@ -1668,8 +1766,13 @@
       $display("FIGURE long_flight_words_%0d %0d", channel, links[channel].flight_words);
     $display("FIGURE long_flight_reports %0d", report_log.size());
     $display("FIGURE long_flight_report_behind_max %0d", behind);
-    if (behind == 0)
+
+    // From release 1.6 on, a class is reported on its own channel alone, so no report of it can
+    // arrive behind another.
+    if (slots_by_class && behind == 0)
       fail("no credit report arrived behind another of its class");
+    if (!slots_by_class && behind != 0)
+      fail($sformatf("a credit report arrived %0d deliveries behind another of its class", behind));
     expect_class_credits(4, 200, "after reports reordered between channels");
 
     // A late report last, at a limit that the reorder store holds and at 255, where the late report
@@ -1894,6 +1997,113 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Waits for a credit report
+
+  // every channel realigned on a delay line of the given length
+  task automatic set_phy_delay(int words);
+    bit change;
+    change = 0;
+    for (int channel = 0; channel < CHANNELS; channel++)
+      change |= links[channel].flight_words != words;
+    if (!change)
+      return;
+    tx_enabled = 0;
+    drain(6000);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      @(posedge rx_clk[channel]);
+      #(DRIVE_NS);
+      rx_rst_n[channel] = 1'b0;
+    end
+    wait_core(20);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      @(posedge rx_clk[channel]);
+      links[channel].set_flight(words);
+      #(DRIVE_NS);
+      rx_rst_n[channel] = 1'b1;
+    end
+    for (int channel = 0; channel < CHANNELS; channel++)
+      wait_aligned(channel, REALIGN_CYCLES, $sformatf("on a line of %0d words", words));
+  endtask
+
+  // One class alone at its reset limit, offered back to back (spacing 0) or evenly at the given
+  // spacing, must be carried within 1% of what is offered.
+  task automatic report_wait_case(string pattern, real spacing);
+    string     name;
+    int        channel;
+    counters_t first;
+    counters_t last;
+    int        delivered;
+    int        offered;
+    int        gaps[3];
+    int        gap_total;
+    real       offered_spacing;
+    real       delivered_spacing;
+
+    name = {"report_wait_", pattern};
+    channel = REPORT_WAIT_CLASS % CHANNELS;
+    set_class_limit(REPORT_WAIT_CLASS, REPORT_WAIT_LIMIT);
+    tx_classes = {REPORT_WAIT_CLASS};
+    tx_beats_max = 3;
+    tx_full_beats = 1;
+    tx_stall_percent = 0;
+    rx_ready_mode = 0;
+    tx_spacing = spacing;
+    tx_next_offer = real'(core_cycles);
+    tx_enabled = 1;
+    wait_link_up(4000);
+    wait_core(1000);
+    read_counters(first);
+
+    // steady stretch
+    gaps = links[channel].cell_gaps;
+    delivered = board.total_delivered;
+    offered = tx_taken;
+    wait_restart(REPORT_WAIT_CLASS);
+    wait_core(REPORT_WAIT_CYCLES);
+    wait_class = -1;
+    delivered = board.total_delivered - delivered;
+    offered = tx_taken - offered;
+    for (int i = 0; i < 3; i++)
+      gaps[i] = links[channel].cell_gaps[i] - gaps[i];
+    gap_total = gaps[0] + gaps[1] + gaps[2];
+
+    offered_spacing = spacing > 0.0 ? spacing : LINE_CELL_CYCLES;
+    delivered_spacing = delivered > 0 ? real'(REPORT_WAIT_CYCLES) / real'(delivered) : 1.0e9;
+    $display("FIGURE %s_limit %0d", name, REPORT_WAIT_LIMIT);
+    $display("FIGURE %s_offered_cycles_per_cell %0.4f", name, offered_spacing);
+    $display("FIGURE %s_taken_cycles_per_cell %0.4f", name, offered > 0 ? real'(REPORT_WAIT_CYCLES) / real'(offered) : 1.0e9);
+    $display("FIGURE %s_delivered_cycles_per_cell %0.4f", name, delivered_spacing);
+    $display("FIGURE %s_report_wait_max %0.1f", name, wait_max[0]);
+    $display("FIGURE %s_report_wait_mean %0.1f", name, wait_count[0] > 0 ? wait_sum[0] / wait_count[0] : 0.0);
+    $display("FIGURE %s_reports %0d", name, wait_count[0]);
+    $display("FIGURE %s_any_channel_wait_max %0.1f", name, wait_max[1]);
+    $display("FIGURE %s_any_channel_wait_mean %0.1f", name, wait_count[1] > 0 ? wait_sum[1] / wait_count[1] : 0.0);
+    $display("FIGURE %s_report_channel_gaps_no_idle %0d", name, gaps[0]);
+    $display("FIGURE %s_report_channel_gaps_one_idle %0d", name, gaps[1]);
+    $display("FIGURE %s_report_channel_gaps_more_idles %0d", name, gaps[2]);
+    if (delivered_spacing > 1.01 * offered_spacing)
+      fail($sformatf("%s: class %0d at limit %0d delivered one cell every %0.4f cycles, offered every %0.4f",
+                     name, REPORT_WAIT_CLASS, REPORT_WAIT_LIMIT, delivered_spacing, offered_spacing));
+    read_counters(last);
+    check_quiet(first, last, $sformatf("in %s", name));
+
+    drain(6000);
+    tx_spacing = 0.0;
+  endtask
+
+  // A return direction with idles alone cannot be made here: the block is its own far die, so the
+  // class's report channel also carries a quarter of the class's own cells.
+  task automatic run_report_wait();
+    int words;
+    if (!$value$plusargs("report_wait_delay=%d", words))
+      words = REPORT_WAIT_DELAY_WORDS;
+    set_phy_delay(words);
+    $display("FIGURE report_wait_phy_delay_words %0d", words);
+    report_wait_case("back_to_back", 0.0);
+    report_wait_case("one_idle", LINE_CELL_CYCLES / ONE_IDLE_LOAD);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   task automatic finish_run();
@@ -1921,6 +2131,7 @@
     int bubble_gap;
     int bubble_spread;
     int bubble_length_max;
+    string slot_meaning;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1933,6 +2144,14 @@
     board = new();
     self_check();
 
+    // credit field as release 1.6 reads it, or as release 1.5 and earlier
+    if (!$value$plusargs("report_slots=%s", slot_meaning))
+      slot_meaning = "pairs";
+    slots_by_class = slot_meaning == "class";
+    if (slot_meaning != "class" && slot_meaning != "pairs")
+      fail($sformatf("unknown +report_slots=%s", slot_meaning));
+    $display("report slots read as %s", slots_by_class ? "class = slot" : "classes c and c + 4 of channel c");
+
     // PHY receive bubbles, in the runs that neither measure the rate nor time the loop
     bubble_run = test_name inside {"low_credit", "credit_limits", "reset_core", "reset_rx", "reset_tx", "reset_cfg", "registers",
                                    "marker_error", "reset_lanes", "register_port"} || $test$plusargs("bubbles");
@@ -1946,7 +2165,8 @@
       bubble_length_max = 3;
 
     // PHY delay line, and one shorter for each channel in long_flight
-    delay_words = test_name == "stale_blocks" ? 120 : PHY_DELAY_WORDS;
+    if (!$value$plusargs("phy_delay=%d", delay_words))
+      delay_words = test_name == "stale_blocks" ? 120 : PHY_DELAY_WORDS;
     if (!$value$plusargs("flight_words=%d", flight_words))
       flight_words = 200;
     if ($value$plusargs("period_ns=%f", period))
@@ -1981,7 +2201,8 @@
     rx_ready_mode = 0;
     rx_ready_percent = 100;
     watchdog_ns = test_name == "long_flight" ? 90000.0
-                : test_name inside {"return_outage", "flight_spread", "late_report", "low_credit"} ? 60000.0 : 30000.0;
+                : test_name inside {"return_outage", "flight_spread", "late_report", "low_credit", "single_class",
+                                    "report_wait"} ? 60000.0 : 30000.0;
 
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
@@ -2027,7 +2248,11 @@
 
     case (test_name)
       "workload":     run_workload();
-      "single_class": run_single_class();
+      "single_class", "report_wait": begin
+        if (test_name != "report_wait")
+          run_single_class();
+        run_report_wait();
+      end
       "bit_errors":   run_bit_errors();
       "reset_core":   run_reset_core();
       "marker_error": run_marker_error();
