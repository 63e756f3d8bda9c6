// One 256x128 buffer bank, its clock gated by the chip enable.
module arb_ram_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic clk_ram;

  arb_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .clk_gated  (clk_ram)
  );

  fakeram_256x128 u_ram (
    .clk    (clk_ram),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
