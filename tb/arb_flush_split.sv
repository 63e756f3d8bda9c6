module arb_flush_split import arb_pkg::*; #(parameter logic [1:0] LANE = 2'd0) (
  input logic        clk,
  input logic        clk_free,
  input logic        rst_n,
  input logic        lane_flush,
  input logic        store_ready,
  input logic        fifo_valid,
  input logic [71:0] fifo_data,
  input logic        req_ready,
  input logic        verdict_valid,
  input verdict_t    verdict,
  input logic        line_ready,
  input logic        end_ready,
  input logic        hold_cut,
  input logic [19:0] timeout_cycles,
  input logic        test_enable
);

  // SHADOW READER
  // Its registers are copied from the reader in every low phase of the core clock, so at each rising edge
  // it computes what the reader would take with the flush still low. Its outputs go nowhere.
  arb_lane_reader #(.LANE(LANE)) u_shadow (
    .clk              (clk),
    .clk_free         (clk_free),
    .rst_n            (rst_n),
    .lane_flush       (1'b0),
    .store_ready      (store_ready),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_read        (),
    .req_valid        (),
    .req              (),
    .req_ready        (req_ready),
    .verdict_valid    (verdict_valid),
    .verdict          (verdict),
    .line_valid       (),
    .line             (),
    .line_ready       (line_ready),
    .end_valid        (),
    .end_kind         (),
    .end_ready        (end_ready),
    .hold_cut         (hold_cut),
    .record_closed    (),
    .timeout_cycles   (timeout_cycles),
    .frames_lost      (),
    .frames_lost_valid(),
    .abort_event      (),
    .orphan_event     (),
    .clock_request    (),
    .wake             (),
    .test_enable      (test_enable)
  );

  // CONTROL FROM THE BENCH
  logic copying;
  logic armed;
  logic copied = 1'b0;                      // the shadow took the reader's registers in this low phase
  logic comparing;
  event deposit;

  assign copying = arb_flush_split_tb.bench.split_lane == LANE;
  assign armed   = copying && arb_flush_split_tb.bench.split_armed;

  always @(negedge clk_free) begin
    copied = copying;
  end

  // SELF-CHECK
  // With the flush low at an edge, the shadow has the reader's inputs and registers, so every register must
  // come out of the edge equal in both. This checks the copy and the shadow's gated clocks at every such
  // edge of the lane being swept.
  assign comparing = copied && rst_n === 1'b1 && lane_flush === 1'b0;

  always @(posedge clk_free) begin
    if (comparing) begin
      arb_flush_split_tb.bench.split_compared++;
    end
  end

  // READER STATE
  // The bench waits on these to place the flush. They are read in the low phase, when the registers hold
  // what the last edge gave them and the shadow holds the next state with the flush low.
  always @(negedge clk_free) begin
    if (copying) begin
      #(0.01);
      arb_flush_split_tb.bench.split_now_body = arb_lane_reader.input_state == arb_lane_reader.IN_BODY &&
                                                arb_lane_reader.packet_live && !arb_lane_reader.packet_closed;
      arb_flush_split_tb.bench.split_now_waiting = arb_lane_reader.next_requested && arb_lane_reader.beat_valid;
      arb_flush_split_tb.bench.split_now_idle = arb_lane_reader.input_state == arb_lane_reader.IN_IDLE &&
                                                arb_lane_reader.frame_seen && !arb_lane_reader.beat_valid &&
                                                !arb_lane_reader.packet_live && !arb_lane_reader.finish_live &&
                                                !arb_lane_reader.end_valid && !arb_lane_reader.req_valid &&
                                                !arb_lane_reader.pending && !arb_lane_reader.out_valid &&
                                                arb_lane_reader.asm_beats == 2'd0 && !fifo_valid;
      arb_flush_split_tb.bench.split_now_read = u_shadow.fifo_read;
      arb_flush_split_tb.bench.split_now_consume = u_shadow.consume_header;
    end
  end

  // FIRST EDGE OF THE FLUSH
  // The edge that first finds the flush high. The late registers get the shadow's values a little after
  // it, well before any register or latch samples them again.
  logic flush_before = 1'b1;

  always @(posedge clk_free) begin
    logic first;
    first        = lane_flush === 1'b1 && flush_before === 1'b0;
    flush_before = lane_flush;
    if (first && armed) begin
      arb_flush_split_tb.bench.split_seen_body    = arb_flush_split_tb.bench.split_now_body;
      arb_flush_split_tb.bench.split_seen_waiting = arb_flush_split_tb.bench.split_now_waiting;
      arb_flush_split_tb.bench.split_seen_idle    = arb_flush_split_tb.bench.split_now_idle;
      arb_flush_split_tb.bench.split_seen_read    = arb_flush_split_tb.bench.split_now_read;
      arb_flush_split_tb.bench.split_seen_consume = arb_flush_split_tb.bench.split_now_consume;
      arb_flush_split_tb.bench.split_reached      = '{default: 0};
      #(0.05);
      -> deposit;
      #(0.01);
      arb_flush_split_tb.bench.split_armed   = 1'b0;
      arb_flush_split_tb.bench.split_applied = 1'b1;
    end
  end

  // REGISTERS
  // One line a register: its unit in the bench's table, its width, its group and whether its bits may
  // split. Registers that share a unit move together, as the request fields do behind their one clock gate.
  // A unit whose bits may split draws a mask a bit, the others take the flush whole.
`define SPLIT_REGISTER(unit, name, width, group, bitwise) \
  initial begin \
    if (LANE == 0) begin \
      arb_flush_split_tb.bench.split_unit_name[unit] = arb_flush_split_tb.bench.split_unit_name[unit] == "" ? \
        `"name`" : {arb_flush_split_tb.bench.split_unit_name[unit], "/", `"name`"}; \
      arb_flush_split_tb.bench.split_unit_group[unit]   = group; \
      arb_flush_split_tb.bench.split_unit_bitwise[unit] = bitwise; \
      if (width > arb_flush_split_tb.bench.split_unit_width[unit]) begin \
        arb_flush_split_tb.bench.split_unit_width[unit] = width; \
      end \
      if (unit >= arb_flush_split_tb.bench.split_unit_count) begin \
        arb_flush_split_tb.bench.split_unit_count = unit + 1; \
      end \
    end \
  end \
  always @(negedge clk_free) begin \
    if (copying) begin \
      force u_shadow.name = {>>{arb_lane_reader.name}}; \
      release u_shadow.name; \
    end \
  end \
  always @(deposit) begin \
    logic [127:0] early; \
    logic [127:0] late; \
    logic [127:0] mask; \
    logic [127:0] value; \
    early = 128'(arb_lane_reader.name); \
    late  = 128'(u_shadow.name); \
    mask  = arb_flush_split_tb.bench.split_late[unit]; \
    value = (early & ~mask) | (late & mask); \
    if (early !== late) begin \
      arb_flush_split_tb.bench.split_reached[unit] = 1'b1; \
    end \
    force arb_lane_reader.name = {>>{value[width-1:0]}}; \
    release arb_lane_reader.name; \
  end \
  always @(posedge clk_free) begin \
    if (comparing) begin \
      #(0.02); \
      if (arb_lane_reader.name !== u_shadow.name) begin \
        arb_flush_split_tb.bench.fail($sformatf("flush split model: lane %0d, %s differs from the shadow's", LANE, \
                                                `"name`")); \
      end \
    end \
  end

  // Groups, as the reader's sections
  localparam int BEAT     = 0;
  localparam int INPUT    = 1;
  localparam int REQUEST  = 2;
  localparam int PACKET   = 3;
  localparam int NEXT     = 4;
  localparam int ASSEMBLY = 5;
  localparam int OUTPUT   = 6;
  localparam int FINISH   = 7;
  localparam int FRAME    = 8;
  localparam int EVENTS   = 9;
  localparam int FLAG     = 10;
  localparam int FREE     = 11;

  initial begin
    if (LANE == 0) begin
      arb_flush_split_tb.bench.split_group_name[BEAT]     = "beat register";
      arb_flush_split_tb.bench.split_group_name[INPUT]    = "input state";
      arb_flush_split_tb.bench.split_group_name[REQUEST]  = "request";
      arb_flush_split_tb.bench.split_group_name[PACKET]   = "packet state";
      arb_flush_split_tb.bench.split_group_name[NEXT]     = "next header";
      arb_flush_split_tb.bench.split_group_name[ASSEMBLY] = "line assembly";
      arb_flush_split_tb.bench.split_group_name[OUTPUT]   = "output line";
      arb_flush_split_tb.bench.split_group_name[FINISH]   = "packet end";
      arb_flush_split_tb.bench.split_group_name[FRAME]    = "frame counter";
      arb_flush_split_tb.bench.split_group_name[EVENTS]   = "timeout and events";
      arb_flush_split_tb.bench.split_group_name[FLAG]     = "flush flag";
      arb_flush_split_tb.bench.split_group_name[FREE]     = "free clock";
      arb_flush_split_tb.bench.split_group_count          = FREE + 1;
      arb_flush_split_tb.bench.split_present              = 1'b1;
    end
  end

  // Beat register
  `SPLIT_REGISTER(0, beat_valid, 1, BEAT, 0)
  `SPLIT_REGISTER(1, beat, 72, BEAT, 0)

  // Input state
  `SPLIT_REGISTER(2, input_state, 2, INPUT, 1)

  // Request and verdict
  `SPLIT_REGISTER(3, req_valid, 1, REQUEST, 0)
  `SPLIT_REGISTER(4, req_op, 2, REQUEST, 1)
  `SPLIT_REGISTER(5, pending, 1, REQUEST, 0)
  `SPLIT_REGISTER(6, req_seq, 32, REQUEST, 0)
  `SPLIT_REGISTER(6, req_count, 16, REQUEST, 0)
  `SPLIT_REGISTER(6, req_channel, 8, REQUEST, 0)

  // Packet state
  `SPLIT_REGISTER(7, packet_live, 1, PACKET, 0)
  `SPLIT_REGISTER(8, packet_closed, 1, PACKET, 0)
  `SPLIT_REGISTER(9, packet_aborted, 1, PACKET, 0)
  `SPLIT_REGISTER(10, packet_verdict, 3, PACKET, 1)
  `SPLIT_REGISTER(11, packet_beats, 8, PACKET, 1)
  `SPLIT_REGISTER(12, next_requested, 1, NEXT, 0)
  `SPLIT_REGISTER(13, next_flushed, 1, NEXT, 0)
  `SPLIT_REGISTER(14, next_verdict, 3, NEXT, 1)

  // Line assembly and output
  `SPLIT_REGISTER(15, asm_beats, 2, ASSEMBLY, 1)
  `SPLIT_REGISTER(16, asm_first, 1, ASSEMBLY, 0)
  `SPLIT_REGISTER(17, asm_last, 1, ASSEMBLY, 0)
  `SPLIT_REGISTER(18, asm_error, 1, ASSEMBLY, 0)
  `SPLIT_REGISTER(19, asm_empty, 3, ASSEMBLY, 1)
  `SPLIT_REGISTER(20, asm_low, 64, ASSEMBLY, 0)
  `SPLIT_REGISTER(21, asm_high, 64, ASSEMBLY, 0)
  `SPLIT_REGISTER(22, out_valid, 1, OUTPUT, 0)
  `SPLIT_REGISTER(23, out_first, 1, OUTPUT, 0)
  `SPLIT_REGISTER(24, out_last, 1, OUTPUT, 0)
  `SPLIT_REGISTER(25, out_two, 1, OUTPUT, 0)
  `SPLIT_REGISTER(26, out_error, 1, OUTPUT, 0)
  `SPLIT_REGISTER(27, out_empty, 3, OUTPUT, 1)
  `SPLIT_REGISTER(28, out_data, 128, OUTPUT, 0)

  // Packet end
  `SPLIT_REGISTER(29, finish_live, 1, FINISH, 0)
  `SPLIT_REGISTER(30, finish_kind, 2, FINISH, 1)
  `SPLIT_REGISTER(31, out_finishing, 1, FINISH, 0)
  `SPLIT_REGISTER(32, end_valid, 1, FINISH, 0)
  `SPLIT_REGISTER(33, end_kind, 2, FINISH, 1)

  // Frame counter
  `SPLIT_REGISTER(34, frame_seen, 1, FRAME, 0)
  `SPLIT_REGISTER(35, frame_last, 3, FRAME, 1)
  `SPLIT_REGISTER(36, frames_lost, 3, FRAME, 1)
  `SPLIT_REGISTER(37, frames_lost_valid, 1, FRAME, 0)

  // Timeout and events
  `SPLIT_REGISTER(38, stall_count, 20, EVENTS, 1)
  `SPLIT_REGISTER(39, abort_event, 1, EVENTS, 0)
  `SPLIT_REGISTER(40, orphan_event, 1, EVENTS, 0)

  // Flush flag and the free flops. The split check defines SPLIT_FLUSH_SYNCHRONIZER for a reader that takes
  // the flush through two flops of its own, as release 1.5's does.
  `SPLIT_REGISTER(41, flush_seen, 1, FLAG, 0)
  `SPLIT_REGISTER(42, wake_seen, 1, FREE, 0)
`ifdef SPLIT_FLUSH_SYNCHRONIZER
  `SPLIT_REGISTER(43, u_flush_sync.stage1, 1, FREE, 0)
  `SPLIT_REGISTER(44, u_flush_sync.stage2, 1, FREE, 0)
`endif

`undef SPLIT_REGISTER

endmodule
