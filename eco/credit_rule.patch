--- a/rtl/top_credit.sv
+++ b/rtl/top_credit.sv
@@ -2,7 +2,10 @@
 // A class takes a credit when the segmenter numbers one of its cells and gets credits back
 // from the cumulative delivered counts that the far side reports in its control blocks.
 // Reports are registered, one per class is picked each cycle (lowest channel first, since
-// all channels carry the same count), and it is taken only when it is 1 to 127 ahead.
+// all channels carry the same count), and it is taken only when it is ahead of the stored
+// count by at least 1 and by no more than the credits outstanding, since the far side can
+// never have delivered a cell that was not numbered here. A report that a return-path outage
+// left far ahead is then still taken.
 // Credit flags are registered and already count a take in the present cycle.
 module top_credit (
   input  logic        clk,
@@ -83,7 +86,7 @@
 
     // returned count
     assign ahead  = selected_count[k] - returned[k];
-    assign accept = selected_valid[k] & (ahead != 8'd0) & !ahead[7];
+    assign accept = selected_valid[k] & (ahead != 8'd0) & (ahead <= outstanding);
 
     // taken count
     assign take_here = take & (take_class == k[2:0]);
