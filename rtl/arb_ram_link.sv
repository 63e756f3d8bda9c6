// Free-list RAM of 256 words of 32 bits, its clock gated by the chip enable.
module arb_ram_link (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic clk_ram;

  arb_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .clk_gated  (clk_ram)
  );

  fakeram7_256x32 u_ram (
    .clk    (clk_ram),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
