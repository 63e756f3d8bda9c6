module arb_gate_enable_check #(
  parameter int UNITS = 7
) (
  input logic             core_clock,
  input logic             scan_mode,
  input logic             core_active,
  input logic [UNITS-1:0] clock_requests
);

  bit enabled = 0;
  int edges = 0;
  int misses = 0;

  initial begin
    enabled = $test$plusargs("gate_check");
  end

  // The values read here are those before the edge, which the unit gates' latches hold.
  always @(posedge core_clock or negedge core_clock) begin
    if (enabled && scan_mode === 1'b0) begin
      edges++;
      if (|clock_requests && core_active !== 1'b1) begin
        misses++;
        if (misses <= 10) begin
          $error("%0t a unit gate enable (%b) is high while core_active is %b", $realtime, clock_requests,
                 core_active);
        end
      end
    end
  end

  final begin
    if (enabled) begin
      $display("gate enable check: %0d core clock edges, %0d with a unit enable above a closed activity gate", edges,
               misses);
    end
  end

endmodule

// UNIT REQUESTS
bind amaryllis_arb arb_gate_enable_check u_gate_enable_check (
  .core_clock    (core_clock),
  .scan_mode     (scan_mode),
  .core_active   (core_active),
  .clock_requests({g_lane[0].u_reader.clock_request, g_lane[1].u_reader.clock_request,
                   g_lane[2].u_reader.clock_request, g_lane[3].u_reader.clock_request,
                   u_tracker.clock_request, u_store.clock_request, u_registers.clock_request})
);
