// Window RAM: 64 words of 256 bits behind one port, its clock gated ahead of each access.
module arb_ram_window (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clock_enable,        // covers every cycle with ce
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic clk_ram;

  arb_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_enable),
    .clk_gated  (clk_ram)
  );

  fakeram7_64x256 u_ram (
    .clk    (clk_ram),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
