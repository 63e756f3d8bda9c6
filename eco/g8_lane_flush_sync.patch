--- a/rtl/arb_lane_reader.sv
+++ b/rtl/arb_lane_reader.sv
@@ -3,7 +3,7 @@
   input  logic         clk,
   input  logic         clk_free,            // ahead of the core activity gate
   input  logic         rst_n,
-  input  logic         lane_flush,          // core side of the lane FIFO is in reset
+  input  logic         lane_flush,          // core side of the lane FIFO is in reset, asserted asynchronously
   input  logic         store_ready,
 
   // FIFO READ SIDE
@@ -149,6 +149,24 @@
   logic            finish_done;
   logic            header_cut;
 
+  // FLUSH SYNCHRONIZER
+  // The flush is the FIFO read side's reset. It rises asynchronously to the core clock, so registers that
+  // took it as data directly could see its rise at different edges, and a packet in progress could lose
+  // its close while the input state was already cleared. The reader takes it through this synchronizer,
+  // on the free clock so that it sees the flush while the reader's gates are shut, and every register and
+  // clock gate of the reader sees flush_sync at the same edge. The FIFO's read side empties at the first
+  // edge, so by the time the reader sees the flush it has nothing left to read. The flush falls on a core
+  // edge and flush_sync two edges later, while the reader reads nothing. A core reset holds the flush high
+  // for longer than the synchronizer's two edges, so it needs no reset of its own.
+  logic flush_sync;                         // the flush, synchronized to the core clock
+
+  arb_sync u_flush_sync (
+    .clk  (clk_free),
+    .rst_n(1'b1),
+    .d    (lane_flush),
+    .q    (flush_sync)
+  );
+
   assign beat_start = beat[64 + CTRL_START];
   assign beat_end   = beat[64 + CTRL_END];
   assign beat_empty = beat[64 + CTRL_EMPTY +: 3];
@@ -192,27 +210,27 @@
   // A header may be requested while the previous packet's lines still leave, once that packet's verdict
   // is settled. It joins the line assembly once the previous packet has handed its last line over.
   assign header_here    = beat_valid && beat_start && input_state != IN_BODY;
-  assign request_header = header_here && !next_requested && !req_valid && !lane_flush && record_room &&
+  assign request_header = header_here && !next_requested && !req_valid && !flush_sync && record_room &&
                           ((!pending && packet_settled) || settled_by_verdict);
   assign consume_header = header_here && (!packet_live || handoff) &&
-                          (next_requested || (request_free && !lane_flush && record_room));
-  assign abort_start    = beat_valid && beat_start && input_state == IN_BODY && !lane_flush;
-  assign body_beat      = beat_valid && !beat_start && input_state == IN_BODY && !lane_flush;
+                          (next_requested || (request_free && !flush_sync && record_room));
+  assign abort_start    = beat_valid && beat_start && input_state == IN_BODY && !flush_sync;
+  assign body_beat      = beat_valid && !beat_start && input_state == IN_BODY && !flush_sync;
   assign oversize       = body_beat && packet_beats == 8'(MAX_BEATS);
   assign body_room      = packet_discarding || asm_beats != 2'd2 || !out_valid;
   assign body_take      = body_beat && !oversize && body_room;
-  assign orphan         = beat_valid && !beat_start && input_state == IN_IDLE && !lane_flush;
-  assign skip_take      = beat_valid && !beat_start && input_state == IN_SKIP && !lane_flush;
+  assign orphan         = beat_valid && !beat_start && input_state == IN_IDLE && !flush_sync;
+  assign skip_take      = beat_valid && !beat_start && input_state == IN_SKIP && !flush_sync;
   assign beat_take      = consume_header || body_take || oversize || orphan || skip_take;
 
-  assign fifo_read = fifo_valid && store_ready && !lane_flush && (!beat_valid || beat_take);
+  assign fifo_read = fifo_valid && store_ready && !flush_sync && (!beat_valid || beat_take);
 
   // TIMEOUT
   assign stall_cycle  = input_state == IN_BODY && !beat_valid && !fifo_valid;
   assign stall_next   = stall_count + 1'b1;
-  assign timeout_fire = stall_cycle && !lane_flush && timeout_cycles != '0 && stall_count >= timeout_cycles;
+  assign timeout_fire = stall_cycle && !flush_sync && timeout_cycles != '0 && stall_count >= timeout_cycles;
 
-  assign abort = (lane_flush && input_state == IN_BODY) || abort_start || oversize || timeout_fire;
+  assign abort = (flush_sync && input_state == IN_BODY) || abort_start || oversize || timeout_fire;
 
   // LINE ASSEMBLY
   assign asm_complete = asm_beats == 2'd2 || (asm_beats == 2'd1 && asm_last);
@@ -221,7 +239,7 @@
   assign load_high    = body_take && !packet_discarding && asm_beats == 2'd1 && !asm_last;
 
   // A requested header that was held across a flush starts a cut packet, unless it is also its end beat.
-  assign header_cut = !beat_end && (next_flushed || lane_flush);
+  assign header_cut = !beat_end && (next_flushed || flush_sync);
 
   // OUTPUT
   // An early packet that was cut holds its error line until the tracker says whether it was passed. Lines
@@ -307,7 +325,7 @@
   logic flush_seen;                         // the control registers have taken the flush
   logic flush_change;
 
-  assign flush_change   = lane_flush ^ flush_seen;
+  assign flush_change   = flush_sync ^ flush_seen;
   assign control_active = flush_change || fifo_valid || beat_valid || input_state != IN_IDLE ||
                           req_valid || pending || packet_live || asm_beats != 2'd0 || out_valid ||
                           finish_live || end_valid || frames_lost_valid || abort_event || orphan_event ||
@@ -321,23 +339,28 @@
   );
 
   // FLUSH FLAG
-  // A lane held in reset keeps lane_flush high, so the flush opens the gates only until this flag
+  // A lane held in reset keeps the flush high, so the flush opens the gates only until this flag
   // follows it. The flag waits for the frame reference to clear, because that is the one register the
-  // flush changes that no other control term holds open. The flush rises asynchronously, so at its
-  // first edge frame_seen may still take a start beat that the flag's sample already misses; the flag
-  // therefore also waits for an empty beat register, without which frame_seen cannot be set. The core
-  // reset holds lane_flush high and clears frame_seen, so the flag needs no reset of its own.
+  // flush changes that no other control term holds open. It also waits for an empty beat register, a
+  // term from when the reader took the asynchronous flush directly: a header held across the flush then
+  // keeps the flag clear until it has gone, which its pending verdict also does. The core reset holds
+  // the flush high and clears frame_seen, so the flag needs no reset of its own.
   always_ff @(posedge control_clk) begin
-    flush_seen <= lane_flush && !frame_seen && !beat_valid;
+    flush_seen <= flush_sync && !frame_seen && !beat_valid;
   end
 
   // BEAT REGISTER CONTROL
+  // The FIFO's read registers take the flush at its first edge, and where they split on it the read side
+  // can show a valid beat from a stale pointer for one cycle. The unsynchronized flush keeps that beat out
+  // of the beat register. It enters this one flop only and no clock gate. At the edge at which the flush
+  // rises the beat read then is kept or dropped, the states of a flush that comes one edge later or
+  // earlier.
   always_ff @(posedge control_clk) begin
     if (!rst_n) begin
       beat_valid <= 1'b0;
-    end else if (lane_flush && !next_requested) begin
+    end else if (flush_sync && !next_requested) begin
       beat_valid <= 1'b0;
-    end else if (fifo_read) begin
+    end else if (fifo_read && !lane_flush) begin
       beat_valid <= 1'b1;
     end else if (beat_take) begin
       beat_valid <= 1'b0;
@@ -352,7 +375,7 @@
       input_state <= IN_IDLE;
     end else if (consume_header) begin
       input_state <= beat_end || header_cut ? IN_IDLE : IN_BODY;
-    end else if (lane_flush) begin
+    end else if (flush_sync) begin
       input_state <= IN_IDLE;
     end else if (timeout_fire) begin
       input_state <= IN_SKIP;
@@ -428,7 +451,7 @@
           next_requested <= 1'b1;
           next_verdict   <= PV_WAIT;
         end
-        if (lane_flush && next_requested) begin
+        if (flush_sync && next_requested) begin
           next_flushed <= 1'b1;
         end
         if (verdict_header && next_requested) begin
@@ -566,7 +589,7 @@
         frames_lost <= frame_gap;
         frame_last  <= beat_frame;
         frame_seen  <= 1'b1;
-      end else if (lane_flush) begin
+      end else if (flush_sync) begin
         frame_seen <= 1'b0;
       end
     end
@@ -587,9 +610,9 @@
 
   // CHECKS
   // CORE ACTIVITY
-  // The FIFO's read side runs on the free clock, and its valid and flush reach
-  // the control gate directly, so they wake the core in the same cycle. A flush
-  // wakes it again when it ends, which clears the flag.
+  // The FIFO's read side runs on the free clock, and its valid and the
+  // synchronized flush reach the control gate directly, so they wake the core in
+  // the same cycle. A flush wakes it again when it ends, which clears the flag.
   logic wake_seen;
 
   assign clock_request = fifo_read || request_header || load_low || load_high || asm_move ||
