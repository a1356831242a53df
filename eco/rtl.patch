--- a/rtl/top/mbf_framer.sv
+++ b/rtl/top/mbf_framer.sv
@@ -19,6 +19,8 @@
     logic        gclk;
     logic [15:0] frame_sample [16];
     logic [15:0] sample;
+    logic        seq_q;
+    logic        seq_bit;
 
     // Word 0 leaves eleven cycles after the last pair of a frame reaches the
     // sum ports, and the filter outputs are ready five cycles after it.
@@ -74,12 +76,25 @@
     assign sample = frame_sample[word_q];
     assign first = start ? &frame_first : first_q;
 
+    // frame sequence bit
+    // Every word of a frame carries seq_q as it was before the frame's
+    // start: seq_q itself in the start cycle, its complement after it.
+    always_ff @(posedge clk) begin
+        if (!(rst_n & rst_n_q)) begin
+            seq_q <= 1'b0;
+        end else if (start) begin
+            seq_q <= ~seq_q;
+        end
+    end
+
+    assign seq_bit = start ? seq_q : ~seq_q;
+
     // uplink register at the pins, idle from the cycle after rst_n is sampled low
     always_ff @(posedge clk) begin
         if (!(rst_n & rst_n_q)) begin
             ul_data <= 20'd0;
         end else if (start | (word_q != 4'd0)) begin
-            ul_data <= {1'b1, start, first, 1'b0, sample};
+            ul_data <= {1'b1, start, first, seq_bit, sample};
         end else begin
             ul_data <= 20'd0;
         end
