--- a/rtl/arb_lane_reader.sv
+++ b/rtl/arb_lane_reader.sv
@@ -304,8 +304,11 @@
   // running stall count keep it open until they return to zero.
   logic control_clk;
   logic control_active;
+  logic flush_seen;                         // the control registers have taken the flush
+  logic flush_change;
 
-  assign control_active = lane_flush || fifo_valid || beat_valid || input_state != IN_IDLE ||
+  assign flush_change   = lane_flush ^ flush_seen;
+  assign control_active = flush_change || fifo_valid || beat_valid || input_state != IN_IDLE ||
                           req_valid || pending || packet_live || asm_beats != 2'd0 || out_valid ||
                           finish_live || end_valid || frames_lost_valid || abort_event || orphan_event ||
                           stall_count != '0;
@@ -317,6 +320,17 @@
     .clk_gated  (control_clk)
   );
 
+  // FLUSH FLAG
+  // A lane held in reset keeps lane_flush high, so the flush opens the gates only until this flag
+  // follows it. The flag waits for the frame reference to clear, because that is the one register the
+  // flush changes that no other control term holds open. The flush rises asynchronously, so at its
+  // first edge frame_seen may still take a start beat that the flag's sample already misses; the flag
+  // therefore also waits for an empty beat register, without which frame_seen cannot be set. The core
+  // reset holds lane_flush high and clears frame_seen, so the flag needs no reset of its own.
+  always_ff @(posedge control_clk) begin
+    flush_seen <= lane_flush && !frame_seen && !beat_valid;
+  end
+
   // BEAT REGISTER CONTROL
   always_ff @(posedge control_clk) begin
     if (!rst_n) begin
@@ -574,7 +588,8 @@
   // CHECKS
   // CORE ACTIVITY
   // The FIFO's read side runs on the free clock, and its valid and flush reach
-  // the control gate directly, so they wake the core in the same cycle.
+  // the control gate directly, so they wake the core in the same cycle. A flush
+  // wakes it again when it ends, which clears the flag.
   logic wake_seen;
 
   assign clock_request = fifo_read || request_header || load_low || load_high || asm_move ||
@@ -584,7 +599,7 @@
     wake_seen <= clock_request;
   end
 
-  assign wake = wake_seen || fifo_valid || lane_flush;
+  assign wake = wake_seen || fifo_valid || flush_change;
 
   always_ff @(posedge clk_free) begin
     if (rst_n) begin
