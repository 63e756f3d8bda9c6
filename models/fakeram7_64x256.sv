// Behavioural model of the 64x256 single-port SRAM macro, for simulation only.
module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0] memory [64];

  // Every enabled cycle reads, so a write returns the old word. The output is
  // unknown after an idle cycle because the macro does not promise to hold it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
