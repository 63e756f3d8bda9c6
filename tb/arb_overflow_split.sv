module arb_overflow_split #(parameter int LANE = 0) (
  input logic dst_clk,
  input logic dst_rst_n,
  input logic dst_level
);

  // NEXT VALUES WITH THE FLUSH LOW
  // Read in the low phase, when both flops hold what the last edge gave them.
  logic seen_next;
  logic stage_next;

  always @(negedge dst_clk) begin
    seen_next  = dst_level;
    stage_next = arb_toggle_sync.u_sync.stage1;
  end

  initial begin
    if (LANE == 0) begin
      arb_flush_split_tb.bench.overflow_split_present = 1'b1;
    end
  end

  // FIRST EDGE OF THE FLUSH
  // 50 ps after the edge the late flop gets the value it would have taken with the flush low. The other
  // flop keeps its reset, and from the next edge on both see the flush.
  logic reset_before = 1'b0;

  always @(posedge dst_clk) begin
    logic first;
    first        = dst_rst_n === 1'b0 && reset_before === 1'b1;
    reset_before = dst_rst_n;
    if (first && arb_flush_split_tb.bench.overflow_split_armed && arb_flush_split_tb.bench.overflow_split_lane == LANE)
    begin
      #(0.05);
      case (arb_flush_split_tb.bench.overflow_split_late)
        1: begin
          force arb_toggle_sync.dst_level_seen = seen_next;
          release arb_toggle_sync.dst_level_seen;
          arb_flush_split_tb.bench.overflow_split_changed = seen_next === 1'b1;
        end
        2: begin
          force arb_toggle_sync.u_sync.stage2 = stage_next;
          release arb_toggle_sync.u_sync.stage2;
          arb_flush_split_tb.bench.overflow_split_changed = stage_next === 1'b1;
        end
        default: ;
      endcase
      arb_flush_split_tb.bench.overflow_split_armed   = 1'b0;
      arb_flush_split_tb.bench.overflow_split_applied = 1'b1;
    end
  end

endmodule
