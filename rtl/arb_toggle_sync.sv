// Carries single-cycle events from one clock domain to another as toggles of a level.
module arb_toggle_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_event
);

  logic src_level;
  logic dst_level;
  logic dst_level_seen;

  // SOURCE SIDE
  // Two events closer than about two destination cycles cancel, so the source must space them.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_level <= 1'b0;
    end else if (src_event) begin
      src_level <= !src_level;
    end
  end

  // DESTINATION SIDE
  arb_sync u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_level),
    .q    (dst_level)
  );

  // The destination reset can rise asynchronously and reach dst_level and dst_level_seen at different
  // edges. Their difference would then read as an event, so the event is registered and reset with them.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_level_seen <= 1'b0;
      dst_event      <= 1'b0;
    end else begin
      dst_level_seen <= dst_level;
      dst_event      <= dst_level ^ dst_level_seen;
    end
  end

endmodule
