// A/B market-data line arbitrator with gap-fill merge.
module amaryllis_arb import arb_pkg::*; (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic         lane0_valid,
  input  logic [63:0]  lane0_data,
  input  logic [7:0]   lane0_ctrl,

  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic         lane1_valid,
  input  logic [63:0]  lane1_data,
  input  logic [7:0]   lane1_ctrl,

  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic         lane2_valid,
  input  logic [63:0]  lane2_data,
  input  logic [7:0]   lane2_ctrl,

  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic         lane3_valid,
  input  logic [63:0]  lane3_data,
  input  logic [7:0]   lane3_ctrl,

  output logic         dec_valid,
  output logic [127:0] dec_data,
  output logic [1:0]   dec_sop,
  output logic [1:0]   dec_eop,
  output logic [5:0]   dec_empty,
  output logic [1:0]   dec_error,
  output logic [3:0]   dec_lane,
  input  logic         dec_ready,

  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [11:0]  mgmt_addr,
  input  logic [31:0]  mgmt_wdata,
  output logic         mgmt_ack,
  output logic [31:0]  mgmt_rdata,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // LANE PINS
  logic [LANES-1:0]       lane_clk_pin;
  logic [LANES-1:0]       lane_rst_pin_n;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0][7:0]  lane_ctrl;

  assign lane_clk_pin   = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_pin_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_valid     = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data      = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_ctrl      = {lane3_ctrl, lane2_ctrl, lane1_ctrl, lane0_ctrl};

  // The scan chains are stitched into the netlist after placement.
  assign scan_out = 16'd0;

  // CLOCK ROOTS
  logic             core_clock;
  logic             mgmt_clock;
  logic [LANES-1:0] lane_clock;

  arb_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clock)
  );

  arb_clock_mux u_mgmt_clock_mux (
    .clk_func (mgmt_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (mgmt_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    arb_clock_mux u_mux (
      .clk_func (lane_clk_pin[lane]),
      .clk_scan (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (lane_clock[lane])
    );
  end

  // RESETS
  logic             core_reset_n;
  logic             mgmt_reset_n;
  logic             store_ready;
  logic [LANES-1:0] lane_write_reset_in_n;
  logic [LANES-1:0] lane_write_reset_n;

  arb_reset_sync u_core_reset (
    .clk      (core_clock),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  arb_reset_sync u_mgmt_reset (
    .clk      (mgmt_clock),
    .rst_in_n (mgmt_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(mgmt_reset_n)
  );

  // The register port's management side sees the core reset through the asynchronous clear of this
  // synchronizer, as the lane write sides do, and until the store is ready.
  logic core_ready_mgmt;

  arb_reset_sync u_core_reset_mgmt (
    .clk      (mgmt_clock),
    .rst_in_n (core_reset_n & store_ready),
    .scan_mode(scan_mode),
    .rst_out_n(core_ready_mgmt)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    // The write side stays in reset until the store is initialized. store_ready is
    // a core flop and enters the lane clock only through this synchronizer's
    // asynchronous clear, the same way as the reset pins. The lane FIFO carries
    // this reset on into the core clock, where it flushes the read side and the
    // reader, so laneN_rst_n needs no synchronizer of its own there.
    assign lane_write_reset_in_n[lane] = lane_rst_pin_n[lane] & core_reset_n & store_ready;

    arb_reset_sync u_write_reset (
      .clk      (lane_clock[lane]),
      .rst_in_n (lane_write_reset_in_n[lane]),
      .scan_mode(scan_mode),
      .rst_out_n(lane_write_reset_n[lane])
    );
  end

  // CORE ACTIVITY GATE
  // Every core unit runs below this gate. Its enable is the OR of each unit's
  // wake, which holds that unit's gate enables of the edge before, any change
  // of its free flops at that edge and the free flops that reach its enables
  // directly. The synchronizers, the FIFO read sides and the wake flops stay
  // on core_clock.
  logic             core_clock_gated;
  logic             core_active;
  logic [LANES-1:0] reader_wake;
  logic [LANES-1:0] reader_clock_request;
  logic             tracker_wake;
  logic             tracker_clock_request;
  logic             store_wake;
  logic             store_clock_request;
  logic             registers_wake;
  logic             registers_clock_request;

  assign core_active = !core_reset_n || |reader_wake || tracker_wake || store_wake || registers_wake;

  arb_clock_gate u_core_gate (
    .clk        (core_clock),
    .enable     (core_active),
    .test_enable(scan_en),
    .clk_gated  (core_clock_gated)
  );

  // CHECK ENABLE
  // Scan shift leaves arbitrary state in every register, so the assertions stay off while scan_mode is
  // high and until the core is reset after it. Only assertions read these, and synthesis removes them.
  logic core_reset_seen;
  logic check_enable;

  always_ff @(posedge core_clock) begin
    if (scan_mode) begin
      core_reset_seen <= 1'b0;
    end else if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign check_enable = core_reset_seen && !scan_mode;

  always_ff @(posedge core_clock) begin
    if (check_enable) begin
      assert (!(|reader_clock_request || tracker_clock_request || store_clock_request || registers_clock_request)
              || core_active) else $error("a unit gate opens behind a closed activity gate");
    end
  end

  // CONFIGURATION AND EVENTS
  logic [19:0]            timeout_cycles;
  logic [LANES-1:0]       frames_lost_valid;
  logic [LANES-1:0][2:0]  frames_lost;
  logic [LANES-1:0]       overflow_event;
  logic [LANES-1:0]       abort_event;
  logic [LANES-1:0]       orphan_event;

  // TRACKER REQUESTS AND VERDICTS
  logic [LANES:0]         tracker_req_valid;
  tracker_req_t           tracker_req [LANES+1];
  logic [LANES:0]         tracker_req_ready;
  logic                   verdict_valid;
  verdict_t               verdict;
  logic                   inorder_space_ok;
  logic                   early_space_ok;
  logic [CHANNELS-1:0]    ring_full;

  // LINES AND PACKET ENDS
  logic [LANES-1:0]       line_valid;
  line_t                  line [LANES];
  logic [LANES-1:0]       line_ready;
  logic [LANES-1:0]       end_valid;
  packet_end_e            end_kind [LANES];
  logic [LANES-1:0]       end_ready;
  logic [LANES-1:0]       hold_cut;
  logic [LANES-1:0]       record_closed;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        fifo_read;
    logic        fifo_valid;
    logic [71:0] fifo_data;
    logic        fifo_flush;

    arb_lane_rx u_rx (
      .lane_clk       (lane_clock[lane]),
      .lane_rst_n     (lane_write_reset_n[lane]),
      .lane_valid     (lane_valid[lane]),
      .lane_data      (lane_data[lane]),
      .lane_ctrl      (lane_ctrl[lane]),
      .core_clk       (core_clock),
      .core_lane_rst_n(core_reset_n),
      .fifo_read      (fifo_read),
      .fifo_valid     (fifo_valid),
      .fifo_data      (fifo_data),
      .fifo_flush     (fifo_flush),
      .overflow_event (overflow_event[lane]),
      .check_enable   (check_enable),
      .scan_mode      (scan_mode),
      .test_enable    (scan_en)
    );

    arb_lane_reader #(.LANE(2'(lane))) u_reader (
      .clk              (core_clock_gated),
      .clk_free         (core_clock),
      .rst_n            (core_reset_n),
      .check_enable     (check_enable),
      .lane_flush       (fifo_flush),
      .store_ready      (store_ready),
      .fifo_valid       (fifo_valid),
      .fifo_data        (fifo_data),
      .fifo_read        (fifo_read),
      .req_valid        (tracker_req_valid[lane]),
      .req              (tracker_req[lane]),
      .req_ready        (tracker_req_ready[lane]),
      .verdict_valid    (verdict_valid),
      .verdict          (verdict),
      .line_valid       (line_valid[lane]),
      .line             (line[lane]),
      .line_ready       (line_ready[lane]),
      .end_valid        (end_valid[lane]),
      .end_kind         (end_kind[lane]),
      .end_ready        (end_ready[lane]),
      .hold_cut         (hold_cut[lane]),
      .record_closed    (record_closed[lane]),
      .timeout_cycles   (timeout_cycles),
      .frames_lost      (frames_lost[lane]),
      .frames_lost_valid(frames_lost_valid[lane]),
      .abort_event      (abort_event[lane]),
      .orphan_event     (orphan_event[lane]),
      .clock_request    (reader_clock_request[lane]),
      .wake             (reader_wake[lane]),
      .test_enable      (scan_en)
    );
  end

  // WINDOW TRACKER
  arb_window_tracker u_tracker (
    .clk             (core_clock_gated),
    .clk_free        (core_clock),
    .rst_n           (core_reset_n),
    .check_enable    (check_enable),
    .req_valid       (tracker_req_valid),
    .req             (tracker_req),
    .req_ready       (tracker_req_ready),
    .verdict_valid   (verdict_valid),
    .verdict         (verdict),
    .inorder_space_ok(inorder_space_ok),
    .early_space_ok  (early_space_ok),
    .ring_full       (ring_full),
    .clock_request   (tracker_clock_request),
    .wake            (tracker_wake),
    .test_enable     (scan_en)
  );

  // BUFFER AND RELEASE
  logic             packet_out;
  logic             loss_valid;
  logic [CH_W-1:0]  loss_channel;
  logic [31:0]      loss_seq;
  logic [15:0]      loss_count;
  logic [8:0]       free_blocks;

  arb_store u_store (
    .clk             (core_clock_gated),
    .clk_free        (core_clock),
    .rst_n           (core_reset_n),
    .check_enable    (check_enable),
    .store_ready     (store_ready),
    .verdict_valid   (verdict_valid),
    .verdict         (verdict),
    .inorder_space_ok(inorder_space_ok),
    .early_space_ok  (early_space_ok),
    .ring_full       (ring_full),
    .line_valid      (line_valid),
    .line            (line),
    .line_ready      (line_ready),
    .end_valid       (end_valid),
    .end_kind        (end_kind),
    .end_ready       (end_ready),
    .hold_cut        (hold_cut),
    .record_closed   (record_closed),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_sop         (dec_sop),
    .dec_eop         (dec_eop),
    .dec_empty       (dec_empty),
    .dec_error       (dec_error),
    .dec_lane        (dec_lane),
    .dec_ready       (dec_ready),
    .packet_out      (packet_out),
    .loss_valid      (loss_valid),
    .loss_channel    (loss_channel),
    .loss_seq        (loss_seq),
    .loss_count      (loss_count),
    .free_blocks     (free_blocks),
    .clock_request   (store_clock_request),
    .wake            (store_wake),
    .test_enable     (scan_en)
  );

  // REGISTER PORT
  logic        access_req;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  arb_reg_port u_reg_port (
    .clk         (mgmt_clock),
    .rst_n       (mgmt_reset_n),
    .core_ready  (core_ready_mgmt),
    .mgmt_req    (mgmt_req),
    .mgmt_we     (mgmt_we),
    .mgmt_addr   (mgmt_addr),
    .mgmt_wdata  (mgmt_wdata),
    .mgmt_ack    (mgmt_ack),
    .mgmt_rdata  (mgmt_rdata),
    .access_req  (access_req),
    .access_we   (access_we),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_ack  (access_ack),
    .access_rdata(access_rdata)
  );

  arb_registers u_registers (
    .clk              (core_clock_gated),
    .clk_free         (core_clock),
    .rst_n            (core_reset_n),
    .check_enable     (check_enable),
    .store_ready      (store_ready),
    .test_enable      (scan_en),
    .access_req       (access_req),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .tracker_req_valid(tracker_req_valid[LANES]),
    .tracker_req      (tracker_req[LANES]),
    .tracker_req_ready(tracker_req_ready[LANES]),
    .verdict_valid    (verdict_valid),
    .verdict          (verdict),
    .timeout_cycles   (timeout_cycles),
    .packet_out       (packet_out),
    .loss_valid       (loss_valid),
    .loss_channel     (loss_channel),
    .loss_seq         (loss_seq),
    .loss_count       (loss_count),
    .free_blocks      (free_blocks),
    .frames_lost_valid(frames_lost_valid),
    .frames_lost      (frames_lost),
    .overflow_event   (overflow_event),
    .abort_event      (abort_event),
    .orphan_event     (orphan_event),
    .clock_request    (registers_clock_request),
    .wake             (registers_wake)
  );

endmodule
