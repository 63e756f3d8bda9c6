// Management side of the register port, handing each access to the core and back.
module arb_reg_port (
  input  logic        clk,                // management clock after the scan mux
  input  logic        rst_n,              // synchronized management reset
  input  logic        core_ready,         // core out of reset with its store ready, synchronized to clk
  input  logic        mgmt_req,
  input  logic        mgmt_we,
  input  logic [11:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,
  output logic        access_req,         // held until the core acknowledges
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,         // core domain
  input  logic [31:0] access_rdata        // core domain, stable while access_ack is high
);

  logic ack_seen;
  logic ack_rst_n;
  logic start;

  // ACKNOWLEDGE FROM THE CORE
  // A core reset clears the synchronizer, so an acknowledge still on its way is dropped.
  assign ack_rst_n = rst_n & core_ready;

  arb_sync u_ack_sync (
    .clk  (clk),
    .rst_n(ack_rst_n),
    .d    (access_ack),
    .q    (ack_seen)
  );

  assign start = mgmt_req && !access_req && !mgmt_ack;

  // HANDSHAKE
  // A core reset withdraws the request, which starts again once the core is ready, so the access is
  // carried out after the reset. core_ready also enters the set term of mgmt_ack unsynchronized, because
  // an acknowledge already through the synchronizer would otherwise reach the pin one edge after the
  // reset. mgmt_rdata reads only one of the registers that core_ready resets (ack_seen), so a split of
  // that reset does not reach it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
      mgmt_ack   <= 1'b0;
      mgmt_rdata <= 32'd0;
    end else begin
      if (start) begin
        access_req <= 1'b1;
      end

      if (access_req && ack_seen) begin
        access_req <= 1'b0;
      end

      if (access_req && ack_seen && core_ready) begin
        mgmt_ack <= 1'b1;
      end

      if (ack_seen && !mgmt_ack) begin
        mgmt_rdata <= access_rdata;
      end

      if (!core_ready) begin
        access_req <= 1'b0;
      end

      if (mgmt_ack && !mgmt_req && !ack_seen) begin
        mgmt_ack <= 1'b0;
      end
    end
  end

  // ACCESS FIELDS
  // These flops have no reset on purpose. The core may still be capturing them
  // when a management reset arrives, so they change only when an access starts.
  always_ff @(posedge clk) begin
    if (start) begin
      access_we    <= mgmt_we;
      access_addr  <= mgmt_addr;
      access_wdata <= mgmt_wdata;
    end
  end

endmodule
