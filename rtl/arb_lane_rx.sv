// Lane receiver: capture flops at the lane pins and the lane FIFO into the core clock.
module arb_lane_rx (
  // LANE PINS
  input  logic        lane_clk,
  input  logic        lane_rst_n,           // write side reset, released in the lane clock
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic [7:0]  lane_ctrl,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_lane_rst_n,      // read side reset, released in the core clock
  input  logic        fifo_read,
  output logic        fifo_valid,
  output logic [71:0] fifo_data,            // {ctrl, data}
  output logic        fifo_flush,
  output logic        overflow_event,

  // TEST
  input  logic        check_enable,         // assertions only
  input  logic        scan_mode,
  input  logic        test_enable
);

  logic        capture_valid;
  logic [63:0] capture_data;
  logic [7:0]  capture_ctrl;

  // CAPTURE
  // These flops have no reset, so that nothing stands between the pins and their inputs. The FIFO
  // ignores capture_valid while its write side is in reset.
  always_ff @(posedge lane_clk) begin
    capture_valid <= lane_valid;
    capture_data  <= lane_data;
    capture_ctrl  <= lane_ctrl;
  end

  // FIFO
  arb_lane_fifo u_fifo (
    .wr_clk        (lane_clk),
    .wr_rst_n      (lane_rst_n),
    .wr_valid      (capture_valid),
    .wr_data       ({capture_ctrl, capture_data}),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_lane_rst_n),
    .rd_read       (fifo_read),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_data),
    .rd_flush      (fifo_flush),
    .overflow_event(overflow_event),
    .check_enable  (check_enable),
    .scan_mode     (scan_mode),
    .test_enable   (test_enable)
  );

endmodule
