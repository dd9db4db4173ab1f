--- a/rtl/top_credit.sv
+++ b/rtl/top_credit.sv
@@ -1,11 +1,12 @@
 // Per-class transmit credits.
 // A class takes a credit when the segmenter numbers one of its cells and gets credits back
 // from the cumulative delivered counts that the far side reports in its control blocks.
-// Reports are registered, one per class is picked each cycle (lowest channel first, since
-// all channels carry the same count), and it is taken only when it is ahead of the stored
-// count by at least 1 and by no more than the credits outstanding, since the far side can
-// never have delivered a cell that was not numbered here. A report that a return-path outage
-// left far ahead is then still taken.
+// Reports are registered, and a class takes its reports from one channel only (channel k mod 4),
+// since the blocks of one channel arrive in the order in which they were built and a report
+// from it can never be older than the one stored. A report is taken when it is ahead of the
+// stored count by at least 1 and by no more than the credits outstanding, since the far side
+// can never have delivered a cell that was not numbered here. A report that a return-path
+// outage left far ahead is then still taken.
 // Credit flags are registered and already count a take in the present cycle.
 module top_credit (
   input  logic        clk,
@@ -58,19 +59,17 @@
     logic [7:0] limit;
     logic       take_here;
 
-    // report pick
+    // report channel
+    // A report of this class on any other channel is ignored. Taking the lowest channel's report
+    // let a slow channel's report arrive behind a newer one from a fast channel, and a report
+    // behind by s reads as ahead by 256 - s.
+    localparam int REPORT_CHANNEL = k % 4;
+
     for (genvar c = 0; c < 4; c++) begin : g_hit
-      assign hit[c] = report_valid[c] & (report_class[c] == k[2:0]);
+      assign hit[c] = report_valid[c] & (report_class[c] == k[2:0]) & (c == REPORT_CHANNEL);
     end
 
-    always_comb begin
-      pick = report_count[3];
-      for (int c = 2; c >= 0; c--) begin
-        if (hit[c]) begin
-          pick = report_count[c];
-        end
-      end
-    end
+    assign pick = report_count[REPORT_CHANNEL];
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
