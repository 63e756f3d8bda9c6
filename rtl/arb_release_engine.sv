// Release order: ring entries, their runs and chains, and each packet's record.
module arb_release_engine import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           check_enable, // assertions only

  // heap
  input  logic                           front_valid,
  input  logic [CH_W-1:0]                front_channel,
  output logic                           pop,
  input  logic                           order_valid,
  input  logic [STAMP_W-1:0]             order_stamp,

  // slot manager
  output logic [CH_W-1:0]                entry_channel,
  input  ring_head_t                     entry,
  input  logic                           resume_valid,
  input  logic [CH_W-1:0]                resume_channel,
  input  ring_head_t                     resume_entry,
  output logic                           resume_ready,
  input  logic                           direct_valid,
  input  logic [CH_W-1:0]                direct_channel,
  input  run_t                           direct_run,
  output logic                           advance_valid,
  output logic [CH_W-1:0]                advance_channel,
  output logic                           advance_keep,
  input  logic                           follow_valid,
  input  logic                           follow_wait,
  input  logic [CH_W-1:0]                follow_channel,
  input  entry_t                         follow_entry,
  output logic                           capture_valid,
  output logic [BLOCK_W-1:0]             capture_head,
  input  logic                           chain_valid,
  input  logic [BLOCK_W-1:0]             chain_head,
  output logic [EARLY_SLOTS-1:0]         run_select,
  output logic                           run_remove,
  input  logic [BLOCK_W-1:0]             run_head,
  input  logic [SEQ_LOW_W-1:0]           run_end,
  output logic                           lookup_valid,
  output logic [CH_W-1:0]                lookup_channel,
  output logic [SEQ_LOW_W-1:0]           lookup_key,
  input  logic                           lookup_grant,
  input  logic [EARLY_SLOTS-1:0]         lookup_hit,

  // writer
  input  progress_t [LANES-1:0]          progress,
  input  run_t [LANES-1:0]               current_run,
  input  logic [LANES-1:0]               waiting_valid,
  input  logic [LANES-1:0][BLOCK_W-1:0]  waiting_head,
  input  run_t [LANES-1:0]               waiting_run,
  input  end_event_t                     end_event,
  input  logic [8:0]                     free_blocks,    // unreserved

  // free-list RAM
  output logic                           fetch_read,
  output logic [BLOCK_W-1:0]             fetch_addr,
  input  logic                           fetch_grant,
  input  logic                           fetch_data_valid,
  input  record_t                        read_data,

  // line reader
  output logic                           packet_valid,
  output packet_t                        packet,
  input  logic                           packet_take,
  output logic                           idle
);

  typedef enum logic [2:0] {
    SEQ_IDLE,     // take the next ring entry
    SEQ_RUN,      // release the selected early entry
    SEQ_LOOKUP,   // search for the next run member
    SEQ_RESULT,
    SEQ_CHAIN,    // follow the chain, or finish the entry
    SEQ_WAIT      // run information of a chained packet
  } sequence_e;

  localparam int TOKEN_DEPTH  = 2;
  localparam int PACKET_DEPTH = 3;

  // TOKEN QUEUE
  token_t [TOKEN_DEPTH-1:0] token_entry;
  logic [1:0]               token_count;
  logic                     token_push;
  token_t                   token_in;
  logic                     token_pop;
  logic                     token_space;

  assign token_space = token_count < 2'(TOKEN_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count <= '0;
    end else begin
      token_count <= token_count + 2'(token_push) - 2'(token_pop);
    end
    if (token_pop) begin
      token_entry[0] <= token_entry[1];
    end
    if (token_push) begin
      token_entry[32'(token_count) - 32'(token_pop)] <= token_in;
    end
  end

  // HELD ENTRY
  // The heap's front, a head that bypasses the heap, or the prefetched next entry of the
  // channel just finished is taken into a register one cycle before it is sequenced, so
  // the head cache and the chain table are read from flops.
  logic                 held_valid;
  logic [CH_W-1:0]      held_channel;
  ring_head_t           held;
  logic                 held_taken;
  logic                 held_free;
  logic                 load_allowed;
  logic                 keep;

  // SEQUENCER
  sequence_e            state;
  logic [CH_W-1:0]      channel;
  logic                 saved_chain_valid;
  logic [BLOCK_W-1:0]   saved_chain_head;
  logic [EARLY_W-1:0]   selected;         // early entry of the run member
  logic [SEQ_LOW_W-1:0] key;
  logic                 chain_info_valid;
  run_t                 chain_info;

  // PARKED RUNS
  // A run member or chained packet still being written would hold the output at lane rate
  // until its end, and three full lanes can fill the buffer meanwhile unless it has the room
  // a cut-through packet needs. Such a packet is parked instead: the sequencer keeps the
  // run's place in its lane's park entry, serves other channels and takes the run up again
  // after the packet's end. Its ring entry is not finished, so its channel stays out of the
  // heap. A packet that still waits behind its lane's current packet is held for the few
  // cycles until it is current, so that each lane parks one packet at a time. A lane whose
  // entry has ended and is not yet taken up swaps it for its next parked packet.
  typedef struct packed {
    logic                 in_chain;         // parked at a chained packet
    logic [CH_W-1:0]      channel;
    logic [EARLY_W-1:0]   index;            // selected early entry
    logic                 chain_valid;
    logic [BLOCK_W-1:0]   chain_head;
  } park_t;

  park_t [LANES-1:0]      park_entry;
  logic [LANES-1:0]       park_used;
  logic [LANES-1:0]       park_ended;
  logic                   parked;
  logic                   park_run;
  logic                   park_chain;
  logic                   park_swap;
  logic [1:0]             park_lane;
  logic                   hold_run;
  logic                   hold_chain;
  logic                   resume_park;
  logic                   resume_found;
  logic [1:0]             resume_lane;
  park_t                  restore;
  logic                   room_behind;
  logic                   run_current;
  logic [1:0]             run_lane;
  logic                   chain_current;
  logic [1:0]             chain_lane;

  // lane now writing the packet, not counting one that ends this cycle
  function automatic logic [2:0] current_lane(input logic [BLOCK_W-1:0] head);
    current_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (progress[lane].valid && progress[lane].head == head && !(end_event.valid && end_event.lane == 2'(lane))) begin
        current_lane = {1'b1, 2'(lane)};
      end
    end
  endfunction

  function automatic logic waiting_behind(input logic [BLOCK_W-1:0] head);
    waiting_behind = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (waiting_valid[lane] && waiting_head[lane] == head) begin
        waiting_behind = 1'b1;
      end
    end
  endfunction

  function automatic logic [EARLY_W-1:0] index_of(input logic [EARLY_SLOTS-1:0] bits);
    index_of = '0;
    for (int i = 0; i < EARLY_SLOTS; i++) begin
      if (bits[i]) begin
        index_of = index_of | EARLY_W'(i);
      end
    end
  endfunction

  assign {run_current, run_lane}     = current_lane(run_head);
  assign {chain_current, chain_lane} = current_lane(saved_chain_head);

  always_comb begin
    resume_found = 1'b0;
    resume_lane  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (park_used[lane] && park_ended[lane]) begin
        resume_found = 1'b1;
        resume_lane  = 2'(lane);
      end
    end
  end

  assign parked      = |park_used;
  assign room_behind = free_blocks >= 9'(CUT_SPACE - MAX_BLOCKS);
  assign hold_run    = state == SEQ_RUN && !room_behind && waiting_behind(run_head);
  assign hold_chain  = state == SEQ_CHAIN && saved_chain_valid && !room_behind && waiting_behind(saved_chain_head);
  assign park_run    = state == SEQ_RUN && token_space && !room_behind && run_current;
  assign park_chain  = state == SEQ_CHAIN && saved_chain_valid && token_space && !room_behind && chain_current;
  assign park_lane   = state == SEQ_CHAIN ? chain_lane : run_lane;
  assign park_swap   = (park_run || park_chain) && park_used[park_lane];
  assign resume_park = state == SEQ_IDLE && resume_found && !direct_valid;
  assign restore     = park_entry[state == SEQ_IDLE ? resume_lane : park_lane];

  function automatic logic [EARLY_SLOTS-1:0] one_hot(input logic [EARLY_W-1:0] index);
    return EARLY_SLOTS'(1) << index;
  endfunction

  assign entry_channel  = front_channel;
  assign run_select     = one_hot(selected);
  assign lookup_channel = channel;
  assign lookup_key     = key;

  // Stamps are compared modulo 2^12 as in the heap.
  function automatic logic older(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return difference[STAMP_W-1];
  endfunction

  // SELECTION
  // A new head is loaded only with the sequencer idle or in the cycle it finishes a ring
  // entry, never during a run or a chain, so the finishing channel's next entry is always
  // weighed against the heap. It keeps the output while no visible head is older.
  // The finish terms repeat advance_valid per state, with the channel compares taken
  // from flops, so that the pop to the heap list sees only the take itself.
  logic follow_older;
  logic finish_held;
  logic finish_direct;
  logic finish_chain;

  assign held_taken    = state == SEQ_IDLE && !direct_valid && held_valid && token_space && !resume_park;
  assign held_free     = !held_valid || held_taken;
  assign follow_older  = follow_valid && !(order_valid && older(order_stamp, follow_entry.stamp));
  assign finish_held   = held_taken && !held.run.valid && !(!held.marker && chain_valid)
                         && !(follow_wait && follow_channel == held_channel);
  assign finish_direct = state == SEQ_IDLE && direct_valid && !direct_run.valid && !held_valid;
  assign finish_chain  = state == SEQ_CHAIN && !saved_chain_valid && !held_valid
                         && !(follow_wait && follow_channel == channel);
  assign load_allowed  = (state == SEQ_IDLE && !held_valid && !resume_park) || finish_held || finish_chain;
  assign keep          = follow_older && ((finish_held && follow_channel == held_channel)
                                          || (finish_direct && follow_channel == direct_channel)
                                          || (finish_chain && follow_channel == channel));
  assign advance_keep = keep;
  assign pop          = front_valid && load_allowed && !keep;
  assign resume_ready = !front_valid && load_allowed && !keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (keep || pop || resume_valid) begin
      held_valid <= 1'b1;
    end else if (held_taken) begin
      held_valid <= 1'b0;
    end
    if (keep) begin
      held_channel <= follow_channel;
      held.marker  <= follow_entry.marker;
      held.head    <= follow_entry.head;
      held.run     <= follow_entry.run;
    end else if (pop) begin
      held_channel <= front_channel;
      held         <= entry;
    end else if (resume_valid) begin
      held_channel <= resume_channel;
      held         <= resume_entry;
    end
  end

  always_comb begin
    advance_valid   = 1'b0;
    advance_channel = channel;
    capture_valid   = 1'b0;
    capture_head    = held.head;
    run_remove      = 1'b0;
    lookup_valid    = 1'b0;
    token_push      = 1'b0;
    token_in         = '0;
    token_in.channel = channel;

    case (state)
      SEQ_IDLE: begin
        if (direct_valid) begin
          // the cut-through packet is already with the line reader
          advance_channel = direct_channel;
          advance_valid   = !direct_run.valid;
        end else if (held_taken) begin
          advance_channel    = held_channel;
          token_in.channel   = held_channel;
          token_in.head      = held.head;
          token_in.queued_in = QUEUE_RING;
          token_push         = !held.marker;
          capture_valid      = !held.marker;
          advance_valid      = !held.run.valid && !(!held.marker && chain_valid)
                               && !(follow_wait && follow_channel == held_channel);
        end
      end
      SEQ_RUN: begin
        if (token_space && !park_run && !hold_run) begin
          token_in.head      = run_head;
          token_in.queued_in = QUEUE_EARLY;
          token_push         = 1'b1;
          run_remove         = 1'b1;
        end
      end
      SEQ_LOOKUP: begin
        lookup_valid = 1'b1;
      end
      SEQ_CHAIN: begin
        if (!saved_chain_valid) begin
          advance_valid = !(follow_wait && follow_channel == channel);
        end else if (token_space && !park_chain && !hold_chain) begin
          token_in.head      = saved_chain_head;
          token_in.queued_in = QUEUE_CHAIN;
          token_push         = 1'b1;
          capture_valid      = 1'b1;
          capture_head       = saved_chain_head;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (resume_park) begin
            channel           <= restore.channel;
            selected          <= restore.index;
            saved_chain_valid <= restore.chain_valid;
            saved_chain_head  <= restore.chain_head;
            state             <= restore.in_chain ? SEQ_CHAIN : SEQ_RUN;
          end else if (direct_valid) begin
            channel           <= direct_channel;
            saved_chain_valid <= 1'b0;
            selected          <= direct_run.index;
            if (direct_run.valid) begin
              state <= SEQ_RUN;
            end
          end else if (held_taken) begin
            channel           <= held_channel;
            saved_chain_valid <= !held.marker && chain_valid;
            saved_chain_head  <= chain_head;
            selected          <= held.run.index;
            if (held.run.valid) begin
              state <= SEQ_RUN;
            end else if ((!held.marker && chain_valid) || (follow_wait && follow_channel == held_channel)) begin
              state <= SEQ_CHAIN;
            end
          end
        end
        SEQ_RUN: begin
          if (park_swap) begin
            channel           <= restore.channel;
            selected          <= restore.index;
            saved_chain_valid <= restore.chain_valid;
            saved_chain_head  <= restore.chain_head;
            state             <= restore.in_chain ? SEQ_CHAIN : SEQ_RUN;
          end else if (park_run) begin
            state <= SEQ_IDLE;
          end else if (token_space && !hold_run) begin
            key   <= run_end;
            state <= SEQ_LOOKUP;
          end
        end
        SEQ_LOOKUP: begin
          if (lookup_grant) begin
            state <= SEQ_RESULT;
          end
        end
        SEQ_RESULT: begin
          selected <= index_of(lookup_hit);
          state    <= |lookup_hit ? SEQ_RUN : SEQ_CHAIN;
        end
        SEQ_CHAIN: begin
          if (!saved_chain_valid) begin
            if (advance_valid) begin
              state <= SEQ_IDLE;
            end
          end else if (park_swap) begin
            channel           <= restore.channel;
            selected          <= restore.index;
            saved_chain_valid <= restore.chain_valid;
            saved_chain_head  <= restore.chain_head;
            state             <= restore.in_chain ? SEQ_CHAIN : SEQ_RUN;
          end else if (park_chain) begin
            state <= SEQ_IDLE;
          end else if (token_space && !hold_chain) begin
            saved_chain_valid <= chain_valid;
            saved_chain_head  <= chain_head;
            state             <= SEQ_WAIT;
          end
        end
        SEQ_WAIT: begin
          if (chain_info_valid) begin
            selected <= chain_info.index;
            state    <= chain_info.valid ? SEQ_RUN : SEQ_CHAIN;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_used  <= '0;
      park_ended <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((park_run || park_chain) && park_lane == 2'(lane)) begin
          park_used[lane]  <= 1'b1;
          park_ended[lane] <= 1'b0;
        end else begin
          if (resume_park && resume_lane == 2'(lane)) begin
            park_used[lane] <= 1'b0;
          end
          if (park_used[lane] && end_event.valid && end_event.lane == 2'(lane)) begin
            park_ended[lane] <= 1'b1;
          end
        end
      end
    end
    if (park_run || park_chain) begin
      park_entry[park_lane].in_chain    <= park_chain;
      park_entry[park_lane].channel     <= channel;
      park_entry[park_lane].index       <= selected;
      park_entry[park_lane].chain_valid <= saved_chain_valid;
      park_entry[park_lane].chain_head  <= saved_chain_head;
    end
  end

  // FETCH
  // A token becomes a packet: in flight on a lane, ending this cycle, or complete with
  // its record in the free-list RAM.
  packet_t [PACKET_DEPTH-1:0] queue_entry;
  logic [1:0]                 queue_count;
  logic                       queue_push;
  packet_t                    queue_in;
  logic                       queue_pop;
  token_t                     token_head;
  logic                       token_valid;
  logic                       reading;          // record read granted last cycle
  token_t                     reading_token;
  logic                       in_flight;
  logic [1:0]                 flight_lane;
  run_t                       flight_run;
  logic                       ends_now;
  logic                       room;

  assign token_head  = token_entry[0];
  assign token_valid = token_count != '0;
  assign ends_now    = end_event.valid && !end_event.discard && end_event.head == token_head.head;
  assign room        = 32'(queue_count) + 32'(reading) < PACKET_DEPTH;

  always_comb begin
    in_flight   = 1'b0;
    flight_lane = '0;
    flight_run  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (progress[lane].valid && progress[lane].head == token_head.head) begin
        in_flight   = 1'b1;
        flight_lane = 2'(lane);
        flight_run  = current_run[lane];
      end
      if (waiting_valid[lane] && waiting_head[lane] == token_head.head) begin
        in_flight   = 1'b1;
        flight_lane = 2'(lane);
        flight_run  = waiting_run[lane];
      end
    end
  end

  always_comb begin
    fetch_read       = 1'b0;
    fetch_addr       = token_head.head;
    token_pop        = 1'b0;
    queue_push       = 1'b0;
    queue_in         = '0;
    chain_info_valid = 1'b0;
    chain_info       = '0;

    // record read last cycle
    if (reading && fetch_data_valid) begin
      queue_push          = 1'b1;
      queue_in.early      = reading_token.queued_in == QUEUE_EARLY;
      queue_in.lane       = read_data.lane;
      queue_in.head       = reading_token.head;
      queue_in.link       = read_data.link;
      queue_in.lines      = read_data.lines;
      queue_in.last_two   = read_data.last_two;
      queue_in.last_empty = read_data.last_empty;
      queue_in.error      = read_data.error;
      chain_info_valid    = reading_token.queued_in == QUEUE_CHAIN;
      chain_info          = read_data.run;
    end

    // next token, pushed now unless the read above takes the queue input
    if (token_valid && room) begin
      if (ends_now || in_flight) begin
        if (!reading) begin
          queue_push       = 1'b1;
          token_pop        = 1'b1;
          queue_in         = '0;
          queue_in.early   = token_head.queued_in == QUEUE_EARLY;
          queue_in.head    = token_head.head;
          chain_info_valid = token_head.queued_in == QUEUE_CHAIN;
          if (ends_now) begin
            queue_in.lane       = end_event.lane;
            queue_in.link       = end_event.link;
            queue_in.lines      = end_event.lines;
            queue_in.last_two   = end_event.last_two;
            queue_in.last_empty = end_event.last_empty;
            queue_in.error      = end_event.error;
            chain_info          = end_event.run;
          end else begin
            queue_in.inflight = 1'b1;
            queue_in.lane     = flight_lane;
            chain_info        = flight_run;
          end
        end
      end else begin
        fetch_read = 1'b1;
        token_pop  = fetch_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= fetch_read && fetch_grant;
    end
    if (fetch_read && fetch_grant) begin
      reading_token <= token_head;
    end
  end

  // PACKET QUEUE
  // A packet still in flight takes its final length from the end event it sees here.
  assign packet_valid = queue_count != '0;
  assign packet       = snoop(queue_entry[0], end_event);
  assign queue_pop    = packet_take;

  function automatic packet_t snoop(input packet_t queued, input end_event_t ended);
    packet_t result;
    result = queued;
    if (queued.inflight && ended.valid && !ended.discard && ended.head == queued.head) begin
      result.inflight   = 1'b0;
      result.link       = ended.link;
      result.lines      = ended.lines;
      result.last_two   = ended.last_two;
      result.last_empty = ended.last_empty;
      result.error      = ended.error;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
    for (int i = 0; i < PACKET_DEPTH; i++) begin
      if (queue_pop && i + 1 < PACKET_DEPTH) begin
        queue_entry[i] <= snoop(queue_entry[i + 1], end_event);
      end else begin
        queue_entry[i] <= snoop(queue_entry[i], end_event);
      end
    end
    if (queue_push) begin
      queue_entry[32'(queue_count) - 32'(queue_pop)] <= queue_in;
    end
  end

  assign idle = state == SEQ_IDLE && !held_valid && token_count == '0 && !reading && queue_count == '0 && !parked;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      assert (!(queue_push && queue_count == 2'(PACKET_DEPTH) && !queue_pop)) else $error("packet queue overflow");
      assert (!(direct_valid && state != SEQ_IDLE)) else $error("cut-through while the sequencer is busy");
      assert (!(state == SEQ_RESULT && (lookup_hit & (lookup_hit - 1'b1)) != '0)) else $error("two run members");
      assert (!(resume_valid && !resume_ready)) else $error("bypass head with no room");
      assert (!((park_run || park_chain) && park_used[park_lane] && !park_ended[park_lane]))
        else $error("second park on a lane");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(park_used[lane] && !park_ended[lane] && end_event.valid && end_event.discard && end_event.lane == 2'(lane)))
          else $error("parked packet discarded");
      end
      assert (!(direct_valid && parked)) else $error("cut-through beside a parked run");
      assert (!(keep && !advance_valid)) else $error("keep without a finish");
      assert (!(advance_valid && held_free && !(finish_held || finish_direct || finish_chain)))
        else $error("finish terms disagree with the advance");
    end
  end

endmodule
