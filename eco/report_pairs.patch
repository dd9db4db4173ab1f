--- a/rtl/lichen.sv
+++ b/rtl/lichen.sv
@@ -145,6 +145,10 @@
   logic [11:0]    peer_credit_class;
   logic [31:0]    peer_credit;
   logic [63:0]    delivered_count;
+  logic [63:0]    delivered_slots_0;
+  logic [63:0]    delivered_slots_1;
+  logic [63:0]    delivered_slots_2;
+  logic [63:0]    delivered_slots_3;
   logic [7:0]     deliver_next;
   logic [15:0]    lane_locked;
   logic [3:0]     rx_aligned;
@@ -159,6 +163,19 @@
   logic           framing_error_pulse;
   logic           cells_delivered_pulse;
 
+  // report slots of each partition
+  // A partition's framer puts the count of slot (seq[4:2] + 2c) mod 8 in each control block, and
+  // its receive path reports the slot that it read. Partition c's slots carry only classes c and
+  // c + 4, class c in the even slots and class c + 4 in the odd ones, so that the blocks of the
+  // channel that a class reads alternate between its two classes and no count is sent on a
+  // channel where no one reads it. The credit manager maps a reported slot back to its class.
+  for (genvar s = 0; s < 8; s++) begin : g_report_slot
+    assign delivered_slots_0[8*s +: 8] = delivered_count[8*(0 + 4*(s % 2)) +: 8];
+    assign delivered_slots_1[8*s +: 8] = delivered_count[8*(1 + 4*(s % 2)) +: 8];
+    assign delivered_slots_2[8*s +: 8] = delivered_count[8*(2 + 4*(s % 2)) +: 8];
+    assign delivered_slots_3[8*s +: 8] = delivered_count[8*(3 + 4*(s % 2)) +: 8];
+  end
+
   // channel partitions
   chan u_chan_0 (
     .core_clk          (core_clock),
@@ -197,7 +214,7 @@
     .peer_ack          (peer_ack[5:0]),
     .peer_credit_class (peer_credit_class[2:0]),
     .peer_credit       (peer_credit[7:0]),
-    .delivered_count   (delivered_count),
+    .delivered_count   (delivered_slots_0),
     .deliver_next      (deliver_next),
     .lane_locked       (lane_locked[3:0]),
     .rx_aligned        (rx_aligned[0]),
@@ -242,7 +259,7 @@
     .peer_ack          (peer_ack[11:6]),
     .peer_credit_class (peer_credit_class[5:3]),
     .peer_credit       (peer_credit[15:8]),
-    .delivered_count   (delivered_count),
+    .delivered_count   (delivered_slots_1),
     .deliver_next      (deliver_next),
     .lane_locked       (lane_locked[7:4]),
     .rx_aligned        (rx_aligned[1]),
@@ -287,7 +304,7 @@
     .peer_ack          (peer_ack[17:12]),
     .peer_credit_class (peer_credit_class[8:6]),
     .peer_credit       (peer_credit[23:16]),
-    .delivered_count   (delivered_count),
+    .delivered_count   (delivered_slots_2),
     .deliver_next      (deliver_next),
     .lane_locked       (lane_locked[11:8]),
     .rx_aligned        (rx_aligned[2]),
@@ -332,7 +349,7 @@
     .peer_ack          (peer_ack[23:18]),
     .peer_credit_class (peer_credit_class[11:9]),
     .peer_credit       (peer_credit[31:24]),
-    .delivered_count   (delivered_count),
+    .delivered_count   (delivered_slots_3),
     .deliver_next      (deliver_next),
     .lane_locked       (lane_locked[15:12]),
     .rx_aligned        (rx_aligned[3]),
--- a/rtl/top_credit.sv
+++ b/rtl/top_credit.sv
@@ -3,10 +3,11 @@
 // from the cumulative delivered counts that the far side reports in its control blocks.
 // Reports are registered, and a class takes its reports from one channel only (channel k mod 4),
 // since the blocks of one channel arrive in the order in which they were built and a report
-// from it can never be older than the one stored. A report is taken when it is ahead of the
-// stored count by at least 1 and by no more than the credits outstanding, since the far side
-// can never have delivered a cell that was not numbered here. A report that a return-path
-// outage left far ahead is then still taken.
+// from it can never be older than the one stored. Channel c's blocks carry only classes c and
+// c + 4, and the reported slot's lowest bit tells them apart (even slots class c, odd slots
+// class c + 4). A report is taken when it is ahead of the stored count by at least 1 and by no
+// more than the credits outstanding, since the far side can never have delivered a cell that
+// was not numbered here. A report that a return-path outage left far ahead is then still taken.
 // Credit flags are registered and already count a take in the present cycle.
 module top_credit (
   input  logic        clk,
@@ -62,11 +63,12 @@
     // report channel
     // A report of this class on any other channel is ignored. Taking the lowest channel's report
     // let a slow channel's report arrive behind a newer one from a fast channel, and a report
-    // behind by s reads as ahead by 256 - s.
+    // behind by s reads as ahead by 256 - s. On that channel, the slots whose lowest bit is k / 4
+    // carry this class's count.
     localparam int REPORT_CHANNEL = k % 4;
 
     for (genvar c = 0; c < 4; c++) begin : g_hit
-      assign hit[c] = report_valid[c] & (report_class[c] == k[2:0]) & (c == REPORT_CHANNEL);
+      assign hit[c] = report_valid[c] & (report_class[c][0] == k[2]) & (c == REPORT_CHANNEL);
     end
 
     assign pick = report_count[REPORT_CHANNEL];
