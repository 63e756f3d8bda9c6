module arb_gate_tb;

  arb_tb bench ();

  initial begin
    bench.probe_expected = 1'b1;
  end

  bind ICGx1_ASAP7_75t_R arb_gate_probe u_gate_probe (
    .ENA (ENA),
    .GCLK(GCLK)
  );

endmodule
