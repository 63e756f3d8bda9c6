module arb_gate_probe (
  input logic ENA,
  input logic GCLK
);

  bit activity_gate = 0;

  // The probe is bound to every clock gate cell, and only the activity gate's copies its pins into the
  // bench. Its path names it u_core_gate both in the RTL and in a flattened netlist.
  initial begin
    string path = $sformatf("%m");
    for (int index = 0; index + 11 <= path.len(); index++) begin
      if (path.substr(index, index + 10) == "u_core_gate") begin
        activity_gate = 1;
      end
    end
    if (activity_gate) begin
      arb_gate_tb.bench.probe_present = 1'b1;
      arb_gate_tb.bench.probe_count++;
    end
  end

  always @* begin
    if (activity_gate) begin
      arb_gate_tb.bench.probe_gate_enable = ENA;
      arb_gate_tb.bench.probe_gate_clock  = GCLK;
    end
  end

endmodule
