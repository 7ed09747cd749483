--- a/rtl/anthurium_decoder.sv
+++ b/rtl/anthurium_decoder.sv
@@ -153,6 +153,7 @@
   // PACKET DECISION
   logic [15:0] seq_distance;
   logic        behind;
+  logic        ahead;
   logic        se_match;
   logic [15:0] se_length;
   logic [15:0] fill_length;
@@ -172,6 +173,9 @@
 
   assign seq_distance = expected - header_seq;
   assign behind = expected_valid && seq_distance != '0 && !seq_distance[15];
+  // Revision 1.2: a header ahead of the expected number follows a lost packet.
+  // It is taken as before, and it is an error.
+  assign ahead = expected_valid && seq_distance[15];
   assign se_match = layer == LAYER_RUNNING ? header_type == {1'b0, se_wanted} : header_type == PKT_FC1;
 
   always_comb begin
@@ -369,11 +373,16 @@
 
   assign next_seq = header_seq + 16'd1;
 
+  // Revision 1.2: a packet that is dropped (taken, for no sink and not a fill)
+  // passes its number as soon as it is decided, so that a NoC reset that cuts it
+  // leaves no gap before a resend from a later CONFIG. Other packets pass theirs
+  // when they end.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       expected <= '0;
       expected_valid <= 1'b0;
-    end else if (check_end || (payload_done && sink != SINK_CONFIG && taken)) begin
+    end else if (check_end || (payload_done && sink != SINK_CONFIG && taken) ||
+                 (decide_apply && decide_taken && decide_sink == SINK_NONE)) begin
       expected <= next_seq;
       expected_valid <= 1'b1;
     end
@@ -428,15 +437,20 @@
   // ERRORS
   logic long_error;
   logic short_error;
+  logic past_end_error;
 
   assign long_error = tail_beat && checked;
   assign short_error = beat_take && ended && checked;
+  // Revision 1.2: a WEIGHTS or LATE beat beyond pair-word 1023, or a DWPARAM
+  // beat beyond parameter-store word 255, is dropped with an error.
+  assign past_end_error = beat_take && (sink == SINK_BANK && write_word[16:10] != '0 ||
+                                        sink == SINK_PARAM && write_word[16:8] != '0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       packet_error <= 1'b0;
     end else if (decide_apply) begin
-      packet_error <= length_error;
+      packet_error <= length_error || ahead;
     end else if (long_error || short_error) begin
       packet_error <= 1'b1;
     end
@@ -447,7 +461,8 @@
       status_error <= 1'b0;
     end else if (check_end) begin
       status_error <= packet_error || check_fail;
-    end else if ((decide_apply && (decide_error || length_error)) || long_error || short_error) begin
+    end else if ((decide_apply && (decide_error || length_error || ahead)) || long_error || short_error ||
+                 past_end_error) begin
       status_error <= 1'b1;
     end
   end
