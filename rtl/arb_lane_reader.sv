// Lane reader: turns one lane's beats into header requests and the lines of kept packets.
module arb_lane_reader import arb_pkg::*; #(parameter logic [1:0] LANE = 2'd0) (
  input  logic         clk,
  input  logic         clk_free,            // ahead of the core activity gate
  input  logic         rst_n,
  input  logic         check_enable,        // assertions only
  input  logic         lane_flush,          // core side of the lane FIFO is in reset, asserted asynchronously
  input  logic         store_ready,

  // FIFO READ SIDE
  input  logic         fifo_valid,
  input  logic [71:0]  fifo_data,           // {ctrl, data}
  output logic         fifo_read,

  // TRACKER
  output logic         req_valid,
  output tracker_req_t req,
  input  logic         req_ready,
  input  logic         verdict_valid,
  input  verdict_t     verdict,

  // STORE
  output logic         line_valid,
  output line_t        line,
  input  logic         line_ready,
  output logic         end_valid,
  output packet_end_e  end_kind,
  input  logic         end_ready,
  input  logic         hold_cut,            // the output waits on this lane and it lags
  output logic         record_closed,       // the oldest packet with a store record has all its beats

  // CONFIGURATION AND EVENTS
  input  logic [19:0]  timeout_cycles,
  output logic [2:0]   frames_lost,
  output logic         frames_lost_valid,
  output logic         abort_event,
  output logic         orphan_event,

  // CORE ACTIVITY
  output logic         clock_request,       // some gate of this unit opens at the coming edge
  output logic         wake,                // for the core activity gate
  input  logic         test_enable
);

  typedef enum logic [1:0] {
    IN_IDLE,        // between packets, a beat without start is an orphan
    IN_BODY,        // inside the current packet
    IN_SKIP         // after a stall or a 193rd beat, up to the next end or start beat
  } input_state_e;

  typedef enum logic [2:0] {
    PV_WAIT,
    PV_INORDER,
    PV_EARLY,
    PV_DROP,
    PV_UNMARK_WAIT,
    PV_PASSED,
    PV_UNMARKED
  } packet_verdict_e;

  // BEAT REGISTER
  logic            beat_valid;
  logic [71:0]     beat;
  logic            beat_clk;
  logic            beat_start;
  logic            beat_end;
  logic [2:0]      beat_empty;
  logic [2:0]      beat_frame;

  // INPUT AND PACKET STATE
  input_state_e    input_state;
  logic            packet_live;             // current packet still owes lines or an end
  logic            packet_closed;           // no more beats will join it
  logic            packet_aborted;
  packet_verdict_e packet_verdict;
  logic [7:0]      packet_beats;
  logic            finish_live;             // previous packet still owes its last line or its end
  packet_end_e     finish_kind;
  logic            out_finishing;           // the output line belongs to that packet
  logic            next_requested;          // header in the beat register already requested
  logic            next_flushed;            // its lane was flushed after the request
  packet_verdict_e next_verdict;

  // REQUEST
  logic            pending;                 // request sent, verdict not yet back
  tracker_op_e     req_op;
  logic [7:0]      req_channel;
  logic [31:0]     req_seq;
  logic [15:0]     req_count;
  logic            req_clk;

  // LINE ASSEMBLY AND OUTPUT
  logic [1:0]      asm_beats;
  logic            asm_first;
  logic            asm_last;
  logic            asm_error;
  logic [2:0]      asm_empty;
  logic [63:0]     asm_low;
  logic [63:0]     asm_high;
  logic            asm_low_clk;
  logic            asm_high_clk;
  logic            out_valid;
  logic            out_first;
  logic            out_last;
  logic            out_two;
  logic            out_error;
  logic [2:0]      out_empty;
  logic [127:0]    out_data;
  logic            out_clk;

  // FRAME COUNTER AND TIMEOUT
  logic            frame_seen;
  logic [2:0]      frame_last;
  logic [2:0]      frame_gap;
  logic [19:0]     stall_count;
  logic [19:0]     stall_next;

  // DECODE
  logic            verdict_ours;
  logic            verdict_header;
  logic            verdict_unmark;
  packet_verdict_e verdict_class;
  logic            packet_discarding;
  logic            unmark_due;
  logic            packet_settled;
  logic            settled_by_verdict;
  logic            request_free;
  logic            packet_recorded;
  logic            record_room;
  logic            header_here;
  logic            request_header;
  logic            consume_header;
  logic            abort_start;
  logic            body_beat;
  logic            oversize;
  logic            body_room;
  logic            body_take;
  logic            orphan;
  logic            skip_take;
  logic            beat_take;
  logic            stall_cycle;
  logic            stall_fire;
  logic            hold_fire;
  logic            timeout_fire;
  logic            abort;
  logic            asm_complete;
  logic            asm_move;
  logic            load_low;
  logic            load_high;
  logic            line_fire;
  logic            line_offer;
  logic            unmark_issue;
  logic            handoff;
  logic            finish_done;
  logic            header_cut;

  // FLUSH SYNCHRONIZER
  // The flush is the FIFO read side's reset. It rises asynchronously to the core clock, so registers that
  // took it as data directly could see its rise at different edges, and a packet in progress could lose
  // its close while the input state was already cleared. The reader takes it through this synchronizer,
  // on the free clock so that it sees the flush while the reader's gates are shut, and every register and
  // clock gate of the reader sees flush_sync at the same edge. The FIFO's read side empties at the first
  // edge, so by the time the reader sees the flush it has nothing left to read. The flush falls on a core
  // edge and flush_sync two edges later, while the reader reads nothing. A core reset holds the flush high
  // for longer than the synchronizer's two edges, so it needs no reset of its own.
  logic flush_sync;                         // the flush, synchronized to the core clock

  arb_sync u_flush_sync (
    .clk  (clk_free),
    .rst_n(1'b1),
    .d    (lane_flush),
    .q    (flush_sync)
  );

  assign beat_start = beat[64 + CTRL_START];
  assign beat_end   = beat[64 + CTRL_END];
  assign beat_empty = beat[64 + CTRL_EMPTY +: 3];
  assign beat_frame = beat[64 + CTRL_FRAME +: 3];

  // VERDICTS
  // Only the request in flight can be answered, and the register port's verdicts are told apart by kind.
  assign verdict_ours   = verdict_valid && verdict.lane == LANE && pending && !req_valid;
  assign verdict_header = verdict_ours && req_op == OP_HEADER && verdict.kind <= V_UNSYNCED;
  assign verdict_unmark = verdict_ours && req_op == OP_UNMARK &&
                          (verdict.kind == V_UNMARKED || verdict.kind == V_PASSED);

  always_comb begin
    case (verdict.kind)
      V_INORDER: verdict_class = PV_INORDER;
      V_EARLY:   verdict_class = PV_EARLY;
      default:   verdict_class = PV_DROP;
    endcase
  end

  // PACKET CONDITIONS
  assign packet_discarding = packet_live && (packet_verdict == PV_DROP || packet_verdict == PV_UNMARKED);
  assign unmark_due        = packet_live && packet_aborted && packet_verdict == PV_EARLY;
  assign packet_settled    = !packet_live || (packet_verdict != PV_WAIT &&
                             packet_verdict != PV_UNMARK_WAIT && !unmark_due);
  assign request_free      = !req_valid && !pending;

  // STORE RECORDS
  // The store keeps two records a lane, and a packet holds its record until the store takes its end. A new
  // header may go out only while at most one of the finishing packet, the end in the handshake and the
  // current packet holds a record, so a third accepted packet never reaches the store.
  assign packet_recorded = packet_live && packet_verdict != PV_DROP;
  assign record_room     = !(finish_live && end_valid) && !(finish_live && packet_recorded) &&
                           !(end_valid && packet_recorded);

  // The verdict that settles the packet also lets the next header go in the same cycle.
  assign settled_by_verdict = (verdict_header && !next_requested &&
                               !(packet_aborted && verdict.kind == V_EARLY)) || verdict_unmark;

  // BEAT ACTIONS
  // A header may be requested while the previous packet's lines still leave, once that packet's verdict
  // is settled. It joins the line assembly once the previous packet has handed its last line over.
  assign header_here    = beat_valid && beat_start && input_state != IN_BODY;
  assign request_header = header_here && !next_requested && !req_valid && !flush_sync && record_room &&
                          ((!pending && packet_settled) || settled_by_verdict);
  assign consume_header = header_here && (!packet_live || handoff) &&
                          (next_requested || (request_free && !flush_sync && record_room));
  assign abort_start    = beat_valid && beat_start && input_state == IN_BODY && !flush_sync;
  assign body_beat      = beat_valid && !beat_start && input_state == IN_BODY && !flush_sync && !hold_fire;
  assign oversize       = body_beat && packet_beats == 8'(MAX_BEATS);
  assign body_room      = packet_discarding || asm_beats != 2'd2 || !out_valid;
  assign body_take      = body_beat && !oversize && body_room;
  assign orphan         = beat_valid && !beat_start && input_state == IN_IDLE && !flush_sync;
  assign skip_take      = beat_valid && !beat_start && input_state == IN_SKIP && !flush_sync;
  assign beat_take      = consume_header || body_take || oversize || orphan || skip_take;

  assign fifo_read = fifo_valid && store_ready && !flush_sync && (!beat_valid || beat_take);

  // TIMEOUT AND HOLD BOUND
  // The store's hold flag names the lane, not the packet. It can only mean the current packet while no
  // earlier one still owes its end, and a body beat that waits in the beat register is then left to the skip.
  assign stall_cycle  = input_state == IN_BODY && !beat_valid && !fifo_valid;
  assign stall_next   = stall_count + 1'b1;
  assign stall_fire   = stall_cycle && !flush_sync && timeout_cycles != '0 && stall_count >= timeout_cycles;
  assign hold_fire    = hold_cut && input_state == IN_BODY && !finish_live && !end_valid && !flush_sync;
  assign timeout_fire = stall_fire || hold_fire;

  assign abort = (flush_sync && input_state == IN_BODY) || abort_start || oversize || timeout_fire;

  // LINE ASSEMBLY
  assign asm_complete = asm_beats == 2'd2 || (asm_beats == 2'd1 && asm_last);
  assign asm_move     = asm_complete && !packet_discarding && (!out_valid || line_fire);
  assign load_low     = (consume_header || (body_take && !packet_discarding)) && (asm_beats == 2'd0 || asm_move);
  assign load_high    = body_take && !packet_discarding && asm_beats == 2'd1 && !asm_last;

  // A requested header that was held across a flush starts a cut packet, unless it is also its end beat.
  assign header_cut = !beat_end && (next_flushed || flush_sync);

  // OUTPUT
  // An early packet that was cut holds its error line until the tracker says whether it was passed. Lines
  // of the current packet wait until the previous one has sent its end.
  assign line_offer = packet_verdict == PV_INORDER || packet_verdict == PV_PASSED ||
                      (packet_verdict == PV_EARLY && !out_error);
  assign line_valid = out_valid && !end_valid && (out_finishing || (!finish_live && line_offer));
  assign line_fire  = line_valid && line_ready;

  assign unmark_issue = unmark_due && request_free && asm_beats == 2'd0 && (!out_valid || out_error);

  // PACKET HANDOFF
  // A closed and settled packet whose beats have all left the assembly becomes the finishing packet, so
  // the next header can start. A dropped packet simply ends.
  assign handoff     = packet_live && packet_closed && packet_settled && asm_beats == 2'd0 && !finish_live &&
                       !(packet_discarding && out_valid);
  assign finish_done = finish_live && !out_finishing && !end_valid;

  // An accepted packet that is closed has at most three lines between its beats and the
  // banks, so the store can return most of its reservation before the end.
  assign record_closed = end_valid || finish_live ||
                         (packet_live && packet_closed && packet_verdict != PV_WAIT && packet_verdict != PV_DROP);

  // DATA REGISTERS
  arb_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (fifo_read),
    .test_enable(test_enable),
    .clk_gated  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= fifo_data;
  end

  arb_clock_gate u_req_gate (
    .clk        (clk),
    .enable     (request_header),
    .test_enable(test_enable),
    .clk_gated  (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_seq     <= beat[HDR_SEQ +: 32];
    req_count   <= beat[HDR_COUNT +: 16];
    req_channel <= beat[HDR_CHANNEL +: 8];
  end

  arb_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (load_low),
    .test_enable(test_enable),
    .clk_gated  (asm_low_clk)
  );

  always_ff @(posedge asm_low_clk) begin
    asm_low <= beat[63:0];
  end

  arb_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (load_high),
    .test_enable(test_enable),
    .clk_gated  (asm_high_clk)
  );

  always_ff @(posedge asm_high_clk) begin
    asm_high <= beat[63:0];
  end

  arb_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (asm_move),
    .test_enable(test_enable),
    .clk_gated  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {asm_high, asm_low};
  end

  // CONTROL CLOCK
  // With the lane idle and nothing owed to the tracker or the store, no control
  // register can change, so they share one gated clock. The event pulses and a
  // running stall count keep it open until they return to zero.
  logic control_clk;
  logic control_active;
  logic flush_seen;                         // the control registers have taken the flush
  logic flush_change;

  assign flush_change   = flush_sync ^ flush_seen;
  assign control_active = flush_change || fifo_valid || beat_valid || input_state != IN_IDLE ||
                          req_valid || pending || packet_live || asm_beats != 2'd0 || out_valid ||
                          finish_live || end_valid || frames_lost_valid || abort_event || orphan_event ||
                          stall_count != '0;

  arb_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (!rst_n || control_active),
    .test_enable(test_enable),
    .clk_gated  (control_clk)
  );

  // FLUSH FLAG
  // A lane held in reset keeps the flush high, so the flush opens the gates only until this flag
  // follows it. The flag waits for the frame reference to clear, because that is the one register the
  // flush changes that no other control term holds open. It also waits for an empty beat register, a
  // term from when the reader took the asynchronous flush directly: a header held across the flush then
  // keeps the flag clear until it has gone, which its pending verdict also does. The core reset holds
  // the flush high and clears frame_seen, so the flag needs no reset of its own.
  always_ff @(posedge control_clk) begin
    flush_seen <= flush_sync && !frame_seen && !beat_valid;
  end

  // BEAT REGISTER CONTROL
  // The FIFO's read registers take the flush at its first edge, and where they split on it the read side
  // can show a valid beat from a stale pointer for one cycle. The unsynchronized flush keeps that beat out
  // of the beat register. It enters this one flop only and no clock gate. At the edge at which the flush
  // rises the beat read then is kept or dropped, the states of a flush that comes one edge later or
  // earlier.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (flush_sync && !next_requested) begin
      beat_valid <= 1'b0;
    end else if (fifo_read && !lane_flush) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  // INPUT STATE
  // A flush leaves only beats sent after the lane reset, so a beat without a start beat before it is an
  // orphan, not the tail of the cut packet.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      input_state <= IN_IDLE;
    end else if (consume_header) begin
      input_state <= beat_end || header_cut ? IN_IDLE : IN_BODY;
    end else if (flush_sync) begin
      input_state <= IN_IDLE;
    end else if (timeout_fire) begin
      input_state <= IN_SKIP;
    end else if (abort_start) begin
      input_state <= IN_IDLE;
    end else if ((oversize || body_take || skip_take) && beat_end) begin
      input_state <= IN_IDLE;
    end else if (oversize) begin
      input_state <= IN_SKIP;
    end
  end

  // REQUEST AND VERDICT
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_op    <= OP_HEADER;
      pending   <= 1'b0;
    end else begin
      if (request_header) begin
        req_valid <= 1'b1;
        req_op    <= OP_HEADER;
        pending   <= 1'b1;
      end else if (unmark_issue) begin
        req_valid <= 1'b1;
        req_op    <= OP_UNMARK;
        pending   <= 1'b1;
      end else begin
        if (req_valid && req_ready) begin
          req_valid <= 1'b0;
        end
        if (verdict_header || verdict_unmark) begin
          pending <= 1'b0;
        end
      end
    end
  end

  assign req.op      = req_op;
  assign req.lane    = LANE;
  assign req.channel = req_channel;
  assign req.seq     = req_seq;
  assign req.count   = req_count;

  // PACKET STATE
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      packet_live    <= 1'b0;
      packet_closed  <= 1'b0;
      packet_aborted <= 1'b0;
      packet_verdict <= PV_WAIT;
      packet_beats   <= '0;
      next_requested <= 1'b0;
      next_flushed   <= 1'b0;
      next_verdict   <= PV_WAIT;
    end else begin
      if (consume_header) begin
        packet_live    <= 1'b1;
        packet_closed  <= beat_end || header_cut;
        packet_aborted <= header_cut;
        packet_beats   <= 8'd1;
        next_requested <= 1'b0;
        next_flushed   <= 1'b0;
        if (request_header) begin
          packet_verdict <= PV_WAIT;
        end else if (verdict_header) begin
          packet_verdict <= verdict_class;
        end else begin
          packet_verdict <= next_verdict;
        end
      end else begin
        if (request_header) begin
          next_requested <= 1'b1;
          next_verdict   <= PV_WAIT;
        end
        if (flush_sync && next_requested) begin
          next_flushed <= 1'b1;
        end
        if (verdict_header && next_requested) begin
          next_verdict <= verdict_class;
        end else if (verdict_header) begin
          packet_verdict <= verdict_class;
        end else if (verdict_unmark) begin
          packet_verdict <= verdict.kind == V_PASSED ? PV_PASSED : PV_UNMARKED;
        end else if (unmark_issue) begin
          packet_verdict <= PV_UNMARK_WAIT;
        end
        if (body_take) begin
          packet_beats <= packet_beats + 1'b1;
        end
        if (body_take && beat_end) begin
          packet_closed <= 1'b1;
        end
        if (abort) begin
          packet_closed  <= 1'b1;
          packet_aborted <= 1'b1;
        end
        if (handoff) begin
          packet_live <= 1'b0;
        end
      end
    end
  end

  // LINE ASSEMBLY CONTROL
  // A cut packet's half-filled line becomes its last line with the error flag.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      asm_beats <= '0;
      asm_first <= 1'b0;
      asm_last  <= 1'b0;
      asm_error <= 1'b0;
      asm_empty <= '0;
    end else if (load_low) begin
      asm_beats <= 2'd1;
      asm_first <= consume_header;
      asm_last  <= beat_end || (consume_header && header_cut);
      asm_error <= consume_header && header_cut;
      asm_empty <= beat_end ? beat_empty : 3'd0;
    end else if (packet_discarding || asm_move) begin
      asm_beats <= '0;
    end else if (load_high) begin
      asm_beats <= 2'd2;
      asm_last  <= beat_end;
      asm_empty <= beat_end ? beat_empty : 3'd0;
    end else if (abort && asm_beats == 2'd1) begin
      asm_last  <= 1'b1;
      asm_error <= 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_two   <= 1'b0;
      out_error <= 1'b0;
      out_empty <= '0;
    end else if (asm_move) begin
      out_valid <= 1'b1;
      out_first <= asm_first;
      out_last  <= asm_last;
      out_two   <= asm_beats == 2'd2;
      out_error <= asm_error;
      out_empty <= asm_empty;
    end else if ((packet_discarding && !out_finishing) || line_fire) begin
      out_valid <= 1'b0;
    end
  end

  assign line.data  = out_data;
  assign line.first = out_first;
  assign line.last  = out_last;
  assign line.two   = out_two;
  assign line.empty = out_empty;
  assign line.error = out_error;

  // PACKET END
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      finish_live   <= 1'b0;
      finish_kind   <= END_NONE;
      out_finishing <= 1'b0;
    end else begin
      if (handoff && packet_verdict != PV_DROP) begin
        finish_live <= 1'b1;
        if (packet_verdict == PV_UNMARKED) begin
          finish_kind <= END_DISCARD;
        end else if (packet_aborted) begin
          finish_kind <= END_TRUNCATE;
        end else begin
          finish_kind <= END_DONE;
        end
      end else if (finish_done) begin
        finish_live <= 1'b0;
      end
      if (handoff) begin
        out_finishing <= out_valid && !line_fire;
      end else if (line_fire || asm_move) begin
        out_finishing <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_kind  <= END_NONE;
    end else if (finish_done) begin
      end_valid <= 1'b1;
      end_kind  <= finish_kind;
    end else if (end_ready) begin
      end_valid <= 1'b0;
    end
  end

  // FRAME COUNTER
  // The first header after a reset or a flush only sets the reference.
  assign frame_gap = beat_frame - frame_last - 3'd1;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      frame_seen        <= 1'b0;
      frame_last        <= '0;
      frames_lost       <= '0;
      frames_lost_valid <= 1'b0;
    end else begin
      frames_lost_valid <= request_header && frame_seen && frame_gap != 3'd0;
      if (request_header) begin
        frames_lost <= frame_gap;
        frame_last  <= beat_frame;
        frame_seen  <= 1'b1;
      end else if (flush_sync) begin
        frame_seen <= 1'b0;
      end
    end
  end

  // TIMEOUT COUNTER AND EVENTS
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      stall_count  <= '0;
      abort_event  <= 1'b0;
      orphan_event <= 1'b0;
    end else begin
      stall_count  <= stall_cycle ? stall_next : '0;
      abort_event  <= abort || (consume_header && header_cut);
      orphan_event <= orphan;
    end
  end

  // CHECKS
  // CORE ACTIVITY
  // The FIFO's read side runs on the free clock, and its valid and the
  // synchronized flush reach the control gate directly, so they wake the core in
  // the same cycle. A flush wakes it again when it ends, which clears the flag.
  logic wake_seen;

  assign clock_request = fifo_read || request_header || load_low || load_high || asm_move ||
                         !rst_n || control_active;

  always_ff @(posedge clk_free) begin
    wake_seen <= clock_request;
  end

  assign wake = wake_seen || fifo_valid || flush_change;

  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      assert (!(verdict_ours && !verdict_header && !verdict_unmark && verdict.kind <= V_PASSED));
    end
  end

endmodule
