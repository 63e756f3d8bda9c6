// Descriptor RAM of 2048 words of 39 bits, its clock gated by the chip enable.
module arb_ram_desc (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic clk_ram;

  arb_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .clk_gated  (clk_ram)
  );

  fakeram7_2048x39 u_ram (
    .clk    (clk_ram),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
