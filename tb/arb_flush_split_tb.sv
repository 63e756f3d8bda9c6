module arb_flush_split_tb;

  arb_tb bench ();

  initial begin
    bench.split_expected = 1'b1;
  end

  // One model on each lane reader. A bind on the module would also reach the model's own shadow reader.
  bind arb_flush_split_tb.bench.dut.g_lane[0].u_reader arb_flush_split #(.LANE(2'd0)) u_split (.*);
  bind arb_flush_split_tb.bench.dut.g_lane[1].u_reader arb_flush_split #(.LANE(2'd1)) u_split (.*);
  bind arb_flush_split_tb.bench.dut.g_lane[2].u_reader arb_flush_split #(.LANE(2'd2)) u_split (.*);
  bind arb_flush_split_tb.bench.dut.g_lane[3].u_reader arb_flush_split #(.LANE(2'd3)) u_split (.*);

  // One model on the overflow receiver of each lane FIFO
  bind arb_flush_split_tb.bench.dut.g_lane[0].u_rx.u_fifo.u_overflow arb_overflow_split #(.LANE(0)) u_split (.*);
  bind arb_flush_split_tb.bench.dut.g_lane[1].u_rx.u_fifo.u_overflow arb_overflow_split #(.LANE(1)) u_split (.*);
  bind arb_flush_split_tb.bench.dut.g_lane[2].u_rx.u_fifo.u_overflow arb_overflow_split #(.LANE(2)) u_split (.*);
  bind arb_flush_split_tb.bench.dut.g_lane[3].u_rx.u_fifo.u_overflow arb_overflow_split #(.LANE(3)) u_split (.*);

endmodule
