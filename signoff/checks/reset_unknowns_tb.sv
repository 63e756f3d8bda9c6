`timescale 1ns/1ps

module reset_unknowns_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real LANE_PERIOD = 2.56;
  localparam real MGMT_PERIOD = 10.0;

  // PINS
  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic [3:0]   lane_clk = '0;
  logic [3:0]   lane_rst_n = '1;
  logic [3:0]   lane_valid = '0;
  logic [63:0]  lane_data [4] = '{default: '0};
  logic [7:0]   lane_ctrl [4] = '{default: '0};
  logic         dec_valid;
  logic [127:0] dec_data;
  logic [1:0]   dec_sop;
  logic [1:0]   dec_eop;
  logic [5:0]   dec_empty;
  logic [1:0]   dec_error;
  logic [3:0]   dec_lane;
  logic         dec_ready = 0;
  logic         mgmt_clk = 0;
  logic         mgmt_rst_n = 1;
  logic         mgmt_req = 0;
  logic         mgmt_we = 0;
  logic [11:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;
  logic [15:0]  scan_out;

  amaryllis_arb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .lane0_clk(lane_clk[0]), .lane0_rst_n(lane_rst_n[0]), .lane0_valid(lane_valid[0]),
    .lane0_data(lane_data[0]), .lane0_ctrl(lane_ctrl[0]),
    .lane1_clk(lane_clk[1]), .lane1_rst_n(lane_rst_n[1]), .lane1_valid(lane_valid[1]),
    .lane1_data(lane_data[1]), .lane1_ctrl(lane_ctrl[1]),
    .lane2_clk(lane_clk[2]), .lane2_rst_n(lane_rst_n[2]), .lane2_valid(lane_valid[2]),
    .lane2_data(lane_data[2]), .lane2_ctrl(lane_ctrl[2]),
    .lane3_clk(lane_clk[3]), .lane3_rst_n(lane_rst_n[3]), .lane3_valid(lane_valid[3]),
    .lane3_data(lane_data[3]), .lane3_ctrl(lane_ctrl[3]),
    .dec_valid(dec_valid), .dec_data(dec_data), .dec_sop(dec_sop), .dec_eop(dec_eop),
    .dec_empty(dec_empty), .dec_error(dec_error), .dec_lane(dec_lane), .dec_ready(dec_ready),
    .mgmt_clk(mgmt_clk), .mgmt_rst_n(mgmt_rst_n), .mgmt_req(mgmt_req), .mgmt_we(mgmt_we),
    .mgmt_addr(mgmt_addr), .mgmt_wdata(mgmt_wdata), .mgmt_ack(mgmt_ack), .mgmt_rdata(mgmt_rdata),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // CLOCKS
  // The lane clocks start at odd phases so that no two domains share edges.
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(0.37 * (lane + 1));
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // CHECKS
  // A domain's outputs are judged once its reset has been held for its
  // minimum length, and from then on to the end of the run.
  bit core_armed;
  bit mgmt_armed;
  int unknowns;
  int core_checks;
  int mgmt_checks;
  int words;
  int accesses;

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      words += dec_valid === 1'b1 && dec_ready;
      if ($isunknown({dec_valid, dec_sop, dec_eop, dec_error})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("%0.1f ns: unknown decoder control: valid %b sop %b eop %b error %b", $realtime, dec_valid, dec_sop,
                   dec_eop, dec_error);
        end
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_armed) begin
      mgmt_checks++;
      if ($isunknown(mgmt_ack)) begin
        unknowns++;
        if (unknowns <= 10) $display("%0.1f ns: unknown mgmt_ack", $realtime);
      end
    end
  end

  // LANE TRAFFIC
  // Packets of one to six beats on channels 0 to 7. Each lane counts its own
  // sequence numbers, so the lanes overlap and packets arrive in order, early,
  // duplicated or partly seen. Every tenth beat is random, so the error paths
  // run too.
  for (genvar lane = 0; lane < 4; lane++) begin : feeds
    initial begin
      static int unsigned beats_left = 0;
      static int unsigned next_seq [8] = '{default: 100};
      int unsigned channel;
      int unsigned count;
      static int unsigned frame = 0;
      forever begin
        @(negedge lane_clk[lane]);
        lane_valid[lane] = 1'b0;
        lane_ctrl[lane] = 8'($urandom);
        lane_data[lane] = {$urandom, $urandom};
        if (!lane_rst_n[lane]) begin
          beats_left = 0;
        end else if ($urandom_range(9) == 0) begin
          lane_valid[lane] = 1'($urandom);
        end else if ($urandom_range(3) != 0) begin
          lane_valid[lane] = 1'b1;
          if (beats_left == 0) begin
            beats_left = $urandom_range(6, 1);
            channel = $urandom_range(7);
            count = $urandom_range(4, 1);
            frame++;
            lane_data[lane] = {8'd0, 8'(channel), 16'(count), 32'(next_seq[channel])};
            lane_ctrl[lane] = {3'(frame), 3'd0, 1'b0, 1'b1};
            next_seq[channel] += count;
          end else begin
            lane_ctrl[lane] = {3'd0, 3'($urandom), 1'b0, 1'b0};
          end
          beats_left--;
          lane_ctrl[lane][1] = beats_left == 0;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    dec_ready = $urandom_range(3) != 0;
  end

  // REGISTER PORT
  // A four-phase master that reads and writes a few registers, and drops its
  // request when the management reset is asserted.
  initial begin
    forever begin
      @(negedge mgmt_clk);
      if (mgmt_rst_n) begin
        mgmt_we = 1'($urandom_range(3) == 0);
        mgmt_addr = mgmt_we ? 12'h002 : 12'($urandom_range(3) == 0 ? 12'h100 + $urandom_range(7) : $urandom_range(47));
        mgmt_wdata = mgmt_we ? 32'(4096 + $urandom_range(100)) : 32'($urandom);
        mgmt_req = 1'b1;
        while (mgmt_rst_n && mgmt_ack !== 1'b1) @(negedge mgmt_clk);
        accesses += mgmt_ack === 1'b1;
        mgmt_req = 1'b0;
        while (mgmt_rst_n && mgmt_ack !== 1'b0) @(negedge mgmt_clk);
      end else begin
        mgmt_req = 1'b0;
      end
    end
  end

  // RESETS
  // Minimum lengths: core 16 core cycles, lanes 8 lane cycles and 16 core
  // cycles, management 8 management cycles.
  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    core_armed = 1;
    core_rst_n = 1'b1;
  endtask

  task automatic lane_reset(int lane);
    fork
      repeat (8) @(posedge lane_clk[lane]);
      repeat (16) @(posedge core_clk);
    join
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic mgmt_reset();
    mgmt_rst_n = 1'b0;
    repeat (8) @(posedge mgmt_clk);
    mgmt_armed = 1;
    mgmt_rst_n = 1'b1;
  endtask

  task automatic traffic(real length_ns);
    #(length_ns);
  endtask

  initial begin
    // Power-up, every reset at its minimum length. The resets fall just after
    // time 0: a declaration's value is no falling edge, so the asynchronous
    // clears would otherwise wait for the first clock edge.
    #0.1;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    mgmt_rst_n = 1'b0;
    fork
      core_reset();
      lane_reset(0);
      lane_reset(1);
      lane_reset(2);
      lane_reset(3);
      mgmt_reset();
    join
    traffic(2500);

    // Each domain alone, in mid-traffic
    core_reset();
    traffic(1500);
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
      lane_reset(lane);
      traffic(300);
    end
    @(negedge mgmt_clk);
    wait (mgmt_req);
    mgmt_reset();
    traffic(500);

    // All together again
    lane_rst_n = '0;
    fork
      core_reset();
      lane_reset(0);
      lane_reset(1);
      lane_reset(2);
      lane_reset(3);
      mgmt_reset();
    join
    traffic(1500);

    $display("reset_unknowns: %0d core and %0d management samples, %0d unknown", core_checks, mgmt_checks, unknowns);
    $display("reset_unknowns: %0d output words, %0d register accesses", words, accesses);
    if (unknowns != 0) begin
      $error("control outputs unknown after reset");
    end else if (core_checks < 4000 || mgmt_checks < 400 || words < 100 || accesses < 50) begin
      $error("too little traffic to judge");
    end else begin
      $display("reset_unknowns: pass");
    end
    $finish;
  end

endmodule
