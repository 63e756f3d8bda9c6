--- a/signoff/amaryllis_arb.toml
+++ b/signoff/amaryllis_arb.toml
@@ -123,6 +123,17 @@
 stage = "layout"
 reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
 
+# GATE BENCH
+# The main bench with a probe on the core activity gate, which has no port. It
+# judges how long a lane held in reset keeps the gate open.
+[[extra_bench]]
+top = "arb_gate_tb"
+files = ["tb/arb_packet.sv", "tb/arb_ref_model.sv", "tb/arb_scoreboard.sv", "tb/arb_tb.sv", "tb/arb_gate_probe.sv",
+         "tb/arb_gate_tb.sv"]
+inc = ["tb"]
+plusargs = ["+test=lane_held_in_reset +seed=14"]
+timescale = "1ns/1ps"
+
 # COVERAGE
 [[coverage.exclude]]
 module = "arb_registers"
--- a/tb/arb_tb_gate_cases.svh
+++ b/tb/arb_tb_gate_cases.svh
@@ -9,6 +9,7 @@
       "aborts":         gate_resets();
       "stall":          gate_ready();
       "sync":           gate_scan();
+      "resets":         gate_held_resets();
       default:          ;
     endcase
   endtask
@@ -450,6 +451,186 @@
                            gate_latency_best, gate_latency_worst));
   endtask
 
+  // LANES HELD IN RESET
+  // A feed that is down holds its lane reset low through the night, so the activity gate must close
+  // behind the flush. The gate has no port. The gate bench (arb_gate_tb) copies its enable and its clock
+  // into the probes below, and only there are the gate checks made. The main bench runs the case after
+  // the resets run for its traffic and port checks alone.
+  localparam int HELD_CLOSE_EDGES    = 3;      // core edges from the reset to a closed gate
+  localparam int HELD_RELEASE_WINDOW = 24;     // core cycles from the release to a closed gate
+  localparam int HELD_CYCLES         = 1500;   // core cycles with the lanes held
+  localparam int HELD_QUIET          = 60;     // core cycles an idle block takes to close the gate
+
+  bit         probe_expected = 0;          // set by the gate bench
+  int         probe_count = 0;
+  bit         probe_present = 0;
+  logic       probe_gate_enable;
+  logic       probe_gate_clock = 0;
+  longint     held_gated_edges = 0;
+
+  always @(posedge probe_gate_clock) begin
+    held_gated_edges++;
+  end
+
+  // The gate must close on an idle block and pass no edge through a quiet window.
+  task automatic gate_expect_closed(string where);
+    int     waited = 0;
+    longint edges;
+    while (probe_present && probe_gate_enable !== 1'b0 && waited < HELD_QUIET) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    edges = held_gated_edges;
+    gate_idle(200, where);
+    gate_expect(!probe_present || (probe_gate_enable === 1'b0 && held_gated_edges == edges),
+                $sformatf("%s: the activity gate is open on an idle block (%0d edges in 200 cycles)", where,
+                          held_gated_edges - edges));
+  endtask
+
+  // Asserts the resets of the given lanes, each just after its own lane edge, and counts core edges from
+  // the last one until the activity gate's enable is low.
+  task automatic gate_hold(bit [3:0] lanes, string where);
+    longint opened = held_gated_edges;
+    int     closed = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lanes[lane]) begin
+        @(posedge lane_clk[lane]);
+        #(0.1);
+        lane_rst_n[lane] = 1'b0;
+        lane_hold[lane]  = 1;
+        model.frame_valid[lane] = 0;
+        current[lane]    = null;
+      end
+    end
+    if (!probe_present) begin
+      return;
+    end
+
+    for (int edge_count = 1; edge_count <= 8 && closed == 0; edge_count++) begin
+      @(posedge core_clk);
+      @(negedge core_clk);
+      if (probe_gate_enable === 1'b0) begin
+        closed = edge_count;
+      end
+    end
+    gate_expect(held_gated_edges > opened, $sformatf("%s: the flush passed no edge to the core", where));
+    gate_expect(closed >= 1 && closed <= HELD_CLOSE_EDGES,
+                $sformatf("%s: activity gate enable %s after %0d core edges, expected low after %0d", where,
+                          closed == 0 ? "still high" : "low", closed == 0 ? 8 : closed, HELD_CLOSE_EDGES));
+    $display("gate %s: enable %s", where,
+             closed == 0 ? "high through 8 core edges" : $sformatf("low after %0d core edges", closed));
+  endtask
+
+  // Every held lane sends one packet while its reset is low, which the block must ignore, and the gated
+  // clock stays still meanwhile.
+  task automatic gate_held_window(bit [3:0] lanes, string where);
+    longint edges = held_gated_edges;
+    int     words = scoreboard.words;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lanes[lane]) begin
+        void'(send_new(lane, 44 + lane, 32'hD000_0000, 3, random_range(4, 9)));
+        lane_hold[lane] = 0;
+      end
+    end
+    wait_core(HELD_CYCLES / 2);
+    gate_expect(!(lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3)),
+                $sformatf("%s: the lanes still send", where));
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_hold[lane] = lanes[lane];
+    end
+    wait_core(HELD_CYCLES / 2);
+    gate_expect(!probe_present || held_gated_edges == edges,
+                $sformatf("%s: %0d edges of the gated clock while the lanes were held in reset", where,
+                          held_gated_edges - edges));
+    gate_expect(scoreboard.words == words, $sformatf("%s: a word left while the lanes were held in reset", where));
+  endtask
+
+  // Releases a held lane into an idle. The flush ends two to three core cycles after the write side
+  // leaves reset, and the gate must pass an edge for it and close again.
+  task automatic gate_release_idle(int lane, string where);
+    longint edges;
+    int     open_last = 0;
+    @(posedge lane_clk[lane]);
+    #(0.1);
+    lane_rst_n[lane] = 1'b1;
+    edges = held_gated_edges;
+    for (int cycle = 1; cycle <= HELD_RELEASE_WINDOW; cycle++) begin
+      @(negedge core_clk);
+      if (probe_gate_enable !== 1'b0) begin
+        open_last = cycle;
+      end
+    end
+    if (probe_present) begin
+      gate_expect(held_gated_edges > edges && open_last < HELD_RELEASE_WINDOW,
+                  $sformatf("%s: %0d edges passed in %0d core cycles after the release, enable last high in cycle %0d",
+                            where, held_gated_edges - edges, HELD_RELEASE_WINDOW, open_last));
+      $display("gate %s: %0d edges passed, enable low after cycle %0d", where, held_gated_edges - edges, open_last);
+    end
+    lane_hold[lane] = 0;
+  endtask
+
+  // Releases a held lane with a packet waiting, whose header goes out on the first lane edge that may
+  // carry it.
+  task automatic gate_release_into_packet(int lane);
+    @(posedge lane_clk[lane]);
+    #(0.1);
+    lane_rst_n[lane] = 1'b1;
+    repeat (2) @(posedge lane_clk[lane]);
+    @(negedge lane_clk[lane]);
+    lane_hold[lane] = 0;
+  endtask
+
+  task automatic gate_held_resets();
+    int        lane = random_below(4);
+    int        first;
+    arb_packet packets[4];
+    gate_restart("lane held in reset");
+    if (probe_expected) begin
+      gate_expect(probe_count == 1, $sformatf("the gate bench found %0d activity gates to probe", probe_count));
+    end else begin
+      $display("gate %s: no probe on the activity gate in this bench, traffic and port checks only", gate_case);
+    end
+    for (int index = 0; index < 4; index++) begin
+      gate_sync(40 + index, 32'(900 * index + 11), index % 2);
+      void'(send_next(index, 40 + index, 2, 4));
+    end
+    drain("lanes held in reset, traffic before");
+    gate_expect_closed("before the resets");
+
+    // One lane, released into an idle
+    gate_hold(4'b1 << lane, $sformatf("lane %0d held in reset", lane));
+    gate_held_window(4'b1 << lane, $sformatf("lane %0d held in reset", lane));
+    gate_release_idle(lane, $sformatf("lane %0d released", lane));
+    gate_expect_closed($sformatf("lane %0d released", lane));
+    gate_wake_packet(lane, 40 + lane, random_below(GATE_PHASE_BINS), 6, $sformatf("lane %0d after its reset", lane));
+    check_all($sformatf("lane %0d after its reset", lane));
+
+    // All four, released into a packet each
+    gate_hold(4'b1111, "all lanes held in reset");
+    gate_held_window(4'b1111, "all lanes held in reset");
+    first = scoreboard.outcomes.size();
+    for (int index = 0; index < 4; index++) begin
+      packets[index] = send_next(index, 40 + index, 2, random_range(4, 7));
+    end
+    fork
+      gate_release_into_packet(0);
+      gate_release_into_packet(1);
+      gate_release_into_packet(2);
+      gate_release_into_packet(3);
+    join
+    for (int index = 0; index < 4; index++) begin
+      wait_taken(packets[index], 0);
+      gate_expect(packets[index].beats_sampled == packets[index].send_beats,
+                  $sformatf("all lanes released: lane %0d's packet was not taken", index));
+    end
+    drain("all lanes released");
+    gate_expect(scoreboard.outcomes.size() == first + 4,
+                $sformatf("all lanes released: %0d packets left, expected 4", scoreboard.outcomes.size() - first));
+    check_all("all lanes released");
+    gate_expect_closed("after the resets");
+    gate_summary("one lane and then all four held in reset");
+  endtask
+
   // READY
   // A word waits at the output through a long stall, then single-cycle pulses of dec_ready each take
   // exactly one word, with long stalls between them.
--- a/tb/arb_tb_tests.svh
+++ b/tb/arb_tb_tests.svh
@@ -13,6 +13,7 @@
       "registers":      begin start_run(); test_registers();       end
       "release":        begin start_run(); test_release();         end
       "resets":         test_resets();
+      "lane_held_in_reset": gate_held_resets();
       default:          fail($sformatf("no test named %s", test_name));
     endcase
   endtask
--- a/tb/arb_gate_probe.sv
+++ b/tb/arb_gate_probe.sv
@@ -0,0 +1,30 @@
+module arb_gate_probe (
+  input logic ENA,
+  input logic GCLK
+);
+
+  bit activity_gate = 0;
+
+  // The probe is bound to every clock gate cell, and only the activity gate's copies its pins into the
+  // bench. Its path names it u_core_gate both in the RTL and in a flattened netlist.
+  initial begin
+    string path = $sformatf("%m");
+    for (int index = 0; index + 11 <= path.len(); index++) begin
+      if (path.substr(index, index + 10) == "u_core_gate") begin
+        activity_gate = 1;
+      end
+    end
+    if (activity_gate) begin
+      arb_gate_tb.bench.probe_present = 1'b1;
+      arb_gate_tb.bench.probe_count++;
+    end
+  end
+
+  always @* begin
+    if (activity_gate) begin
+      arb_gate_tb.bench.probe_gate_enable = ENA;
+      arb_gate_tb.bench.probe_gate_clock  = GCLK;
+    end
+  end
+
+endmodule
--- a/tb/arb_gate_tb.sv
+++ b/tb/arb_gate_tb.sv
@@ -0,0 +1,14 @@
+module arb_gate_tb;
+
+  arb_tb bench ();
+
+  initial begin
+    bench.probe_expected = 1'b1;
+  end
+
+  bind ICGx1_ASAP7_75t_R arb_gate_probe u_gate_probe (
+    .ENA (ENA),
+    .GCLK(GCLK)
+  );
+
+endmodule
