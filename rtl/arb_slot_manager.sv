// Per-channel rings, chains and the early table that fix the release order.
module arb_slot_manager import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                                 clk,
  input  logic                                 clk_free,
  input  logic                                 rst_n,
  input  logic                                 check_enable, // assertions only
  input  logic                                 test_enable,
  output logic                                 clock_request,
  output logic                                 wake,

  // window tracker
  input  logic                                 verdict_valid,
  input  verdict_t                             verdict,
  output logic [CHANNELS-1:0]                  ring_full,
  output logic                                 early_room_next,

  // head block
  input  logic [BLOCK_W-1:0]                   head_block,
  output logic                                 head_take,
  output logic                                 head_early,

  // writer
  output accepted_t                            accepted,
  input  end_event_t                           end_event,
  input  progress_t [LANES-1:0]                progress,
  input  logic [LANES-1:0]                     waiting_valid,
  input  logic [LANES-1:0][BLOCK_W-1:0]        waiting_head,

  // cut-through
  input  logic                                 release_idle,
  input  logic                                 heap_busy,
  input  logic [8:0]                           free_blocks,    // unreserved
  output logic                                 cut_valid,
  output logic [1:0]                           cut_lane,
  output logic [BLOCK_W-1:0]                   cut_head,
  output logic                                 direct_valid,
  output logic [CH_W-1:0]                      direct_channel,
  output run_t                                 direct_run,

  // heap
  output ready_t                               head_ready,
  output ready_t                               head_ended,
  input  logic                                 heap_room,
  input  logic                                 resume_ready,
  output logic                                 resume_valid,
  output logic [CH_W-1:0]                      resume_channel,
  output ring_head_t                           resume_entry,

  // sequencer
  input  logic                                 front_valid,
  input  logic                                 pop,
  input  logic [CH_W-1:0]                      entry_channel,
  output ring_head_t                           entry,
  input  logic                                 advance_valid,
  input  logic [CH_W-1:0]                      advance_channel,
  input  logic                                 advance_keep,
  output logic                                 follow_valid,
  output logic                                 follow_wait,
  output logic [CH_W-1:0]                      follow_channel,
  output entry_t                               follow_entry,
  input  logic                                 capture_valid,
  input  logic [BLOCK_W-1:0]                   capture_head,
  output logic                                 chain_valid,
  output logic [BLOCK_W-1:0]                   chain_head,
  input  logic [EARLY_SLOTS-1:0]               run_select,
  input  logic                                 run_remove,
  output logic [BLOCK_W-1:0]                   run_head,
  output logic [SEQ_LOW_W-1:0]                 run_end,
  input  logic                                 lookup_valid,
  input  logic [CH_W-1:0]                      lookup_channel,
  input  logic [SEQ_LOW_W-1:0]                 lookup_key,
  output logic                                 lookup_grant,
  output logic [EARLY_SLOTS-1:0]               lookup_hit
);

  localparam int COUNT_W = $clog2(RING_SLOTS + 1);

  // Early table entry: a packet accepted above base, found again by exact start.
  typedef struct packed {
    logic [CH_W-1:0]      channel;
    logic [SEQ_LOW_W-1:0] start;
    logic [BLOCK_W-1:0]   head;
    logic [7:0]           count;
  } early_t;

  // Verdict one cycle old.
  typedef struct packed {
    logic                 valid;
    logic                 marker;
    logic                 unmark;          // early packet unmarked by the tracker
    queue_e               queued_in;
    logic [1:0]           lane;
    logic [CH_W-1:0]      channel;
    logic [BLOCK_W-1:0]   head;
    logic [STAMP_W-1:0]   stamp;
    logic [SEQ_LOW_W-1:0] target;          // release frontier after the packet or marker
    logic [SLOT_W-1:0]    slot;
    logic                 direct;          // becomes the ring head at once
    logic                 cut;             // leaves by cut-through
    logic [BLOCK_W-1:0]   chain_tail;
    logic [31:0]          seq;
    logic [7:0]           count;
  } stage_t;

  // RING STATE
  // A ring advance from the sequencer takes effect one cycle later, so the counts lag it
  // by one cycle. That only keeps ring_full set a cycle longer.
  logic                             advancing;
  logic [CH_W-1:0]                  advancing_channel;
  logic                             advancing_kept;     // new head already in the engine
  logic                             advancing_filled;   // new head put into the cache at the finish
  logic [CHANNELS-1:0][COUNT_W-1:0] ring_count;   // includes the entry being released
  logic [CHANNELS-1:0][SLOT_W-1:0]  ring_head;
  logic [CHANNELS-1:0]              cache_writing;  // cached head waits for its end event
  logic [CHANNELS-1:0]              refill_pending;
  ring_head_t                       cache [CHANNELS];
  logic [CHANNELS-1:0][BLOCK_W-1:0] chain_tail;
  logic [STAMP_W-1:0]               stamp_count;
  logic [CHANNELS-1:0][COUNT_W-1:0] count_kept;     // after this cycle's advance
  logic [CHANNELS-1:0][COUNT_W-1:0] count_added;    // the same with an entry added
  logic [CHANNELS-1:0]              full_kept;
  logic [CHANNELS-1:0]              full_added;
  logic [CHANNELS-1:0]              ring_at_max;

  // CHANNEL LOOKUPS
  // A channel number has CH_W bits, so below 64 channels it can name an entry past the
  // last channel. Such a lookup reads 0 and such a write is dropped, so no per-channel
  // array is read or written out of range. Channels below CHANNELS are unchanged.
  function automatic logic flag_of(input logic [CHANNELS-1:0] flags, input logic [CH_W-1:0] number);
    flag_of = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (number == CH_W'(c)) begin
        flag_of = flags[c];
      end
    end
  endfunction

  function automatic logic [COUNT_W-1:0] count_of(input logic [CHANNELS-1:0][COUNT_W-1:0] counts,
                                                  input logic [CH_W-1:0] number);
    count_of = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (number == CH_W'(c)) begin
        count_of = counts[c];
      end
    end
  endfunction

  function automatic logic [SLOT_W-1:0] slot_of(input logic [CHANNELS-1:0][SLOT_W-1:0] slots,
                                                input logic [CH_W-1:0] number);
    slot_of = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (number == CH_W'(c)) begin
        slot_of = slots[c];
      end
    end
  endfunction

  function automatic logic [BLOCK_W-1:0] block_of(input logic [CHANNELS-1:0][BLOCK_W-1:0] blocks,
                                                  input logic [CH_W-1:0] number);
    block_of = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (number == CH_W'(c)) begin
        block_of = blocks[c];
      end
    end
  endfunction

  function automatic ring_head_t entry_of(input ring_head_t entries [CHANNELS], input logic [CH_W-1:0] number);
    entry_of = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (number == CH_W'(c)) begin
        entry_of = entries[c];
      end
    end
  endfunction

  // A packet leaves by cut-through only when the release side is idle, no lane is writing
  // and the buffer has room for what three full lanes bring while the packet holds the
  // output at lane speed. Early packets waiting for their filler may hold the rest.
  logic          lanes_idle;

  always_comb begin
    lanes_idle = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (progress[lane].valid || waiting_valid[lane]) begin
        lanes_idle = 1'b0;
      end
    end
  end

  // UNIT CLOCK
  logic          unit_wake;
  logic          clk_unit;

  arb_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (unit_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_unit)
  );

  // VERDICT STAGE
  logic          take_inorder;
  logic          take_early;
  logic          take_marker;
  logic          take_unmark;
  logic [CH_W-1:0] channel;
  logic          to_chain;
  logic          enqueue;
  logic          direct;
  logic          cut;
  stage_t        stage;

  assign channel      = verdict.channel;
  assign take_inorder = verdict_valid && verdict.kind == V_INORDER;
  assign take_early   = verdict_valid && verdict.kind == V_EARLY;
  assign take_marker  = verdict_valid && verdict.kind == V_SKIPPED;
  assign take_unmark  = verdict_valid && verdict.kind == V_UNMARKED;
  assign head_take    = take_inorder || take_early;
  assign head_early   = take_early;

  // A full ring sends in-order packets to the chain behind its last packet.
  assign to_chain = flag_of(ring_at_max, channel);
  assign enqueue  = (take_inorder && !to_chain) || take_marker;
  assign direct   = count_of(ring_count, channel) == '0
                    || (count_of(ring_count, channel) == 1 && advancing && advancing_channel == channel);
  assign cut      = take_inorder && count_of(ring_count, channel) == '0 && release_idle && !heap_busy && lanes_idle
                    && free_blocks >= 9'(CUT_SPACE);

  assign cut_valid = cut;
  assign cut_lane  = verdict.lane;
  assign cut_head  = head_block;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      stage.valid <= 1'b0;
    end else begin
      stage.valid <= head_take || take_marker || take_unmark;
    end
    stage.marker     <= take_marker;
    stage.unmark     <= take_unmark;
    stage.queued_in  <= take_early || take_unmark ? QUEUE_EARLY : (to_chain && take_inorder ? QUEUE_CHAIN : QUEUE_RING);
    stage.lane       <= verdict.lane;
    stage.channel    <= channel;
    stage.head       <= head_block;
    stage.stamp      <= stamp_count;
    stage.target     <= take_marker || take_unmark ? verdict.seq[SEQ_LOW_W-1:0]
                                                  : verdict.seq[SEQ_LOW_W-1:0] + verdict.count[SEQ_LOW_W-1:0];
    stage.slot       <= slot_of(ring_head, channel) + SLOT_W'(count_of(ring_count, channel));
    stage.direct     <= direct;
    stage.cut        <= cut;
    stage.chain_tail <= block_of(chain_tail, channel);
    stage.seq        <= verdict.seq;
    stage.count      <= verdict.count[7:0];
  end

  // EARLY TABLE AND ITS MATCH
  // The table is searched by channel and start. The stage below searches with the frontier
  // after a newly queued packet, so the sequencer knows at once whether a run follows it.
  // An unmarked packet leaves the table at its verdict rather than at its end, because
  // the tracker may accept a new copy of its messages before the lane ends it.
  logic [EARLY_SLOTS-1:0] early_valid;
  early_t                 early [EARLY_SLOTS];
  logic [EARLY_SLOTS-1:0] match;
  logic [CH_W-1:0]        match_channel;
  logic [SEQ_LOW_W-1:0]   match_key;
  logic                   stage_search;
  run_t                   stage_run;

  assign stage_search  = stage.valid && (stage.queued_in != QUEUE_EARLY || stage.unmark);
  assign lookup_grant  = lookup_valid && !stage_search;
  assign match_channel = stage_search ? stage.channel : lookup_channel;
  assign match_key     = stage_search ? stage.target : lookup_key;

  always_comb begin
    for (int i = 0; i < EARLY_SLOTS; i++) begin
      match[i] = early_valid[i] && early[i].channel == match_channel && early[i].start == match_key;
    end
    stage_run.valid = |match;
    stage_run.index = '0;
    for (int i = 0; i < EARLY_SLOTS; i++) begin
      if (match[i]) begin
        stage_run.index = stage_run.index | EARLY_W'(i);
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      lookup_hit <= '0;
    end else begin
      lookup_hit <= lookup_grant ? match : '0;
    end
  end

  // free entry for an early packet
  logic [EARLY_W-1:0]     early_free;
  logic                   early_insert;
  logic [EARLY_SLOTS-1:0] early_clear;

  always_comb begin
    early_free = '0;
    for (int i = EARLY_SLOTS - 1; i >= 0; i--) begin
      if (!early_valid[i]) begin
        early_free = EARLY_W'(i);
      end
    end
  end

  assign early_insert = stage.valid && stage.queued_in == QUEUE_EARLY && !stage.unmark;

  always_comb begin
    early_clear = run_remove ? run_select : '0;
    if (stage.valid && stage.unmark) begin
      early_clear = early_clear | match;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      early_valid <= '0;
    end else begin
      early_valid <= (early_valid & ~early_clear)
                     | (early_insert ? (EARLY_SLOTS'(1) << early_free) : '0);
    end
  end

  logic clk_early;

  arb_clock_gate u_early_gate (
    .clk        (clk),
    .enable     (early_insert),
    .test_enable(test_enable),
    .clk_gated  (clk_early)
  );

  always_ff @(posedge clk_early) begin
    early[early_free].channel <= stage.channel;
    early[early_free].start   <= stage.seq[SEQ_LOW_W-1:0];
    early[early_free].head    <= stage.head;
    early[early_free].count   <= stage.count;
  end

  // run member for the sequencer
  logic [SEQ_LOW_W-1:0] run_start;
  logic [7:0]           run_count;

  always_comb begin
    run_head  = '0;
    run_start = '0;
    run_count = '0;
    for (int i = 0; i < EARLY_SLOTS; i++) begin
      if (run_select[i]) begin
        run_head  = run_head | early[i].head;
        run_start = run_start | early[i].start;
        run_count = run_count | early[i].count;
      end
    end
  end

  assign run_end = run_start + SEQ_LOW_W'(run_count);

  // occupancy, counted at the verdict so that the space flag follows it at once
  logic [EARLY_W:0] early_count;
  logic [EARLY_W:0] early_count_next;
  logic [EARLY_W:0] early_removed;

  always_comb begin
    early_removed = (EARLY_W + 1)'(run_remove) + (EARLY_W + 1)'(stage.valid && stage.unmark);
    early_count_next = early_count + (EARLY_W + 1)'(take_early) - early_removed;
  end

  assign early_room_next = early_count_next < (EARLY_W + 1)'(EARLY_SLOTS);

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      early_count <= '0;
    end else begin
      early_count <= early_count_next;
    end
  end

  // ACCEPTED PACKET TO THE WRITER
  always_comb begin
    accepted.valid       = stage.valid && !stage.marker && !stage.unmark;
    accepted.lane        = stage.lane;
    accepted.queued_in   = stage.queued_in;
    accepted.channel     = stage.channel;
    accepted.head        = stage.head;
    accepted.stamp       = stage.stamp;
    accepted.run         = stage_search ? stage_run : '0;
    accepted.seq         = stage.seq;
    accepted.count       = stage.count;
  end

  // NEXT-PACKET TABLE
  // The link from a full ring's last packet to the packets chained behind it.
  logic [BLOCKS-1:0]              next_valid;
  logic [BLOCKS-1:0][BLOCK_W-1:0] next_head;
  logic                           chain_link;

  assign chain_link  = stage.valid && stage.queued_in == QUEUE_CHAIN;
  assign chain_valid = next_valid[capture_head];
  assign chain_head  = next_head[capture_head];

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      next_valid <= '0;
    end else begin
      if (capture_valid) begin
        next_valid[capture_head] <= 1'b0;
      end
      if (chain_link) begin
        next_valid[stage.chain_tail] <= 1'b1;
      end
    end
  end

  logic clk_next;

  arb_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (chain_link),
    .test_enable(test_enable),
    .clk_gated  (clk_next)
  );

  always_ff @(posedge clk_next) begin
    next_head[stage.chain_tail] <= stage.head;
  end

  always_ff @(posedge clk_unit) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage.valid && stage.queued_in != QUEUE_EARLY && !stage.marker && stage.channel == CH_W'(c)) begin
        chain_tail[c] <= stage.head;
      end
    end
  end

  // DESCRIPTOR RAM
  // A queued entry is written at its slot unless it becomes the head at once. An advancing
  // ring refills the head cache from the RAM, behind the writes.
  entry_t             stage_entry;
  logic               desc_write;
  logic               refill_read;
  logic [CH_W-1:0]    refill_channel;
  logic               refill_landing;
  logic [CH_W-1:0]    landing_channel;
  logic [38:0]        desc_rdata;
  entry_t             landing_entry;
  logic               cache_fill;
  logic [CH_W-1:0]    fill_channel;
  entry_t             fill_entry;
  logic               stage_fill;

  assign stage_entry.marker = stage.marker;
  assign stage_entry.stamp  = stage.stamp;
  assign stage_entry.head   = stage.head;
  assign stage_entry.run    = stage_run;

  assign desc_write = stage.valid && stage.queued_in == QUEUE_RING && !stage.direct;

  always_comb begin
    refill_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (refill_pending[c]) begin
        refill_channel = CH_W'(c);
      end
    end
  end

  // A refill may not land in the cycle a new entry goes straight into the cache, and
  // waits while the heap's input queue is filling.
  assign refill_read = !desc_write && !(enqueue && direct && !cut) && heap_room && |refill_pending;

  // PREFETCH QUEUE
  // Two descriptor words behind the ring head of one channel. The channel's ring head and
  // count lag its last advance by one cycle, and both lag the same way, so the slot offset
  // counts that advance once and the compare with the count stays exact.
  entry_t [1:0]        follow_word;
  logic [1:0]          follow_count;
  logic                follow_landing;
  logic [SLOT_W-1:0]   follow_ring_head;
  logic [COUNT_W-1:0]  follow_ring_count;
  logic [2:0]          follow_offset;
  logic                prefetch_due;
  logic                prefetch_read;
  logic                select_valid;
  logic [CH_W-1:0]     select_channel;
  logic                follow_finish;
  logic                release_fill;
  logic                follow_clear;
  logic                follow_shift;
  logic                follow_in_flight;

  always_comb begin
    follow_ring_head  = '0;
    follow_ring_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (follow_channel == CH_W'(c)) begin
        follow_ring_head  = ring_head[c];
        follow_ring_count = ring_count[c];
      end
    end
  end

  assign follow_offset = 3'(advancing && advancing_channel == follow_channel) + 3'd1
                         + 3'(follow_count) + 3'(follow_landing);
  assign prefetch_due  = 2'(follow_count) + 2'(follow_landing) < 2'd2 && COUNT_W'(follow_offset) < follow_ring_count;
  assign prefetch_read = !desc_write && !refill_read && prefetch_due;

  // Each head the engine takes from the heap or the bypass makes its channel the prefetch
  // channel. A clear drops the word landing now and the read issued now: that read may
  // address the new ring head, which the refill reads.
  assign select_valid   = pop || resume_valid;
  assign select_channel = pop ? entry_channel : resume_channel;
  assign follow_finish  = advance_valid && advance_channel == follow_channel;
  assign release_fill   = follow_finish && !advance_keep && follow_count != '0
                          && !stage_fill && !refill_landing && heap_room;
  assign follow_clear   = (select_valid && select_channel != follow_channel)
                          || (follow_finish && !advance_keep && !release_fill);
  assign follow_shift   = follow_finish && (advance_keep || release_fill);

  always_comb begin
    follow_in_flight = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((progress[lane].valid && progress[lane].head == follow_word[0].head
           && !(end_event.valid && end_event.lane == 2'(lane)))
          || (waiting_valid[lane] && waiting_head[lane] == follow_word[0].head)) begin
        follow_in_flight = 1'b1;
      end
    end
  end

  assign follow_valid = follow_count != '0 && (follow_word[0].marker || !follow_in_flight);
  assign follow_entry = follow_word[0];

  // The engine holds a finish while the queue is empty and the next word lands now or, with
  // no other head in the heap, is still to be read. A release with no word sends the next
  // head through a refill and the bypass, where it is finished again before its own next
  // word can land, so one channel on four full lanes would never be kept again.
  assign follow_wait  = follow_count == '0 && (follow_landing || (prefetch_due && !heap_busy));

  // The gate opens on a wider condition taken from flops. The exact one passes through the
  // engine's keep decision and the port arbitration, too late for the gate's enable.
  logic clk_follow;
  logic follow_wake;

  assign follow_wake = !rst_n || prefetch_due || follow_landing || follow_count != '0 || front_valid
                       || refill_landing || end_event.valid;

  arb_clock_gate u_follow_gate (
    .clk        (clk),
    .enable     (follow_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_follow)
  );

  always_ff @(posedge clk_follow) begin
    if (!rst_n) begin
      follow_channel <= '0;
      follow_count   <= '0;
      follow_landing <= 1'b0;
    end else begin
      follow_landing <= prefetch_read && !follow_clear;
      if (select_valid && select_channel != follow_channel) begin
        follow_channel <= select_channel;
      end
      if (follow_clear) begin
        follow_count <= '0;
      end else begin
        follow_count <= follow_count - 2'(follow_shift) + 2'(follow_landing);
      end
    end
    if (follow_shift) begin
      follow_word[0] <= follow_word[1];
    end
    if (follow_landing && !follow_clear) begin
      follow_word[follow_count - 2'(follow_shift)] <= landing_entry;
    end
  end

  arb_ram_desc u_desc (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (desc_write || refill_read || prefetch_read),
    .we         (desc_write),
    .addr       (desc_write ? {stage.channel, stage.slot}
                 : refill_read ? {refill_channel, slot_of(ring_head, refill_channel)}
                 : {follow_channel, follow_ring_head + SLOT_W'(follow_offset)}),
    .wdata      (39'(stage_entry)),
    .rdata      (desc_rdata)
  );

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      refill_landing <= 1'b0;
    end else begin
      refill_landing <= refill_read;
    end
    landing_channel <= refill_channel;
  end

  assign landing_entry = entry_t'(desc_rdata[$bits(entry_t)-1:0]);

  // A refilled head is complete unless a lane is still writing it.
  logic landing_in_flight;

  always_comb begin
    landing_in_flight = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((progress[lane].valid && progress[lane].head == landing_entry.head
           && !(end_event.valid && end_event.lane == 2'(lane)))
          || (waiting_valid[lane] && waiting_head[lane] == landing_entry.head)) begin
        landing_in_flight = 1'b1;
      end
    end
  end

  // HEAD CACHE
  assign stage_fill   = stage.valid && stage.queued_in == QUEUE_RING && stage.direct && !stage.cut;
  assign cache_fill   = stage_fill || refill_landing || release_fill;
  assign fill_channel = stage_fill ? stage.channel : (refill_landing ? landing_channel : follow_channel);
  assign fill_entry   = stage_fill ? stage_entry : (refill_landing ? landing_entry : follow_word[0]);

  logic clk_cache;

  arb_clock_gate u_cache_gate (
    .clk        (clk),
    .enable     (cache_fill),
    .test_enable(test_enable),
    .clk_gated  (clk_cache)
  );

  always_ff @(posedge clk_cache) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (fill_channel == CH_W'(c)) begin
        cache[c].marker <= fill_entry.marker;
        cache[c].head   <= fill_entry.head;
        cache[c].run    <= fill_entry.run;
      end
    end
  end

  assign entry = entry_of(cache, entry_channel);

  // RELEASABLE HEADS
  // A new head that is a marker or a complete packet goes to the heap at once; a head still
  // being written goes when its end event comes. Only a head that still waits for its end
  // may match an end event. A released head stays cached while its run is sequenced, and its
  // freed head block can by then belong to a later packet of the same channel.
  ready_t     ready_event;
  ready_t     ended_event;
  logic       resume_landing;
  ring_head_t ended_entry;

  assign ended_entry = entry_of(cache, end_event.channel);

  always_comb begin
    ready_event.valid   = cache_fill && (fill_entry.marker
                                         || (!stage_fill && !(refill_landing ? landing_in_flight : follow_in_flight)));
    ready_event.channel = fill_channel;
    ready_event.stamp   = fill_entry.stamp;
    ended_event.valid   = end_event.valid && !end_event.discard && end_event.queued_in == QUEUE_RING
                          && flag_of(cache_writing, end_event.channel) && ended_entry.head == end_event.head;
    ended_event.channel = end_event.channel;
    ended_event.stamp   = end_event.stamp;
  end

  // HEAP BYPASS
  // A head that becomes releasable while no other channel is waiting goes straight back to
  // the sequencer. Through the heap, a busy channel would get only one ring entry every
  // eight cycles. Two heads at once both go through the heap to keep their order.
  // A head put into the cache at a release goes through the heap, since an older head
  // stopped its channel from keeping the output.
  assign resume_landing = ready_event.valid && refill_landing;
  assign resume_valid   = resume_ready && !heap_busy && !cut && (ready_event.valid ^ ended_event.valid)
                          && !(ready_event.valid && !refill_landing);
  assign resume_channel = resume_landing ? landing_channel : end_event.channel;

  always_comb begin
    resume_entry = ended_entry;
    if (resume_landing) begin
      resume_entry.marker = landing_entry.marker;
      resume_entry.head   = landing_entry.head;
      resume_entry.run    = landing_entry.run;
    end
  end

  always_comb begin
    head_ready       = ready_event;
    head_ready.valid = ready_event.valid && !(resume_valid && resume_landing);
    head_ended       = ended_event;
    head_ended.valid = ended_event.valid && !(resume_valid && !resume_landing);
  end

  // counts after this cycle's advance, with and without an entry added, worked out from
  // flops so that the verdict only makes the last choice
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      automatic logic advances = advancing && advancing_channel == CH_W'(c);
      count_kept[c]  = ring_count[c] - COUNT_W'(advances);
      count_added[c] = ring_count[c] + COUNT_W'(!advances);
      full_kept[c]   = count_kept[c] >= COUNT_W'(RING_SLOTS - 1);
      full_added[c]  = count_added[c] >= COUNT_W'(RING_SLOTS - 1);
      ring_at_max[c] = ring_count[c] == COUNT_W'(RING_SLOTS);
    end
  end

  // RING UPDATE
  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      advancing        <= 1'b0;
      advancing_kept   <= 1'b0;
      advancing_filled <= 1'b0;
    end else begin
      advancing        <= advance_valid;
      advancing_kept   <= advance_valid && advance_keep;
      advancing_filled <= release_fill;
    end
    advancing_channel <= advance_channel;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      ring_count     <= '0;
      ring_head      <= '0;
      cache_writing  <= '0;
      refill_pending <= '0;
      stamp_count    <= '0;
    end else begin
      if (head_take) begin
        stamp_count <= stamp_count + 1'b1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        automatic logic adds     = enqueue && channel == CH_W'(c);
        automatic logic advances = advancing && advancing_channel == CH_W'(c);
        ring_count[c] <= adds ? count_added[c] : count_kept[c];
        if (advances) begin
          ring_head[c]      <= ring_head[c] + 1'b1;
          refill_pending[c] <= ring_count[c] > 1 && !advancing_kept && !advancing_filled;
          if (!advancing_filled) begin
            cache_writing[c] <= 1'b0;
          end
        end
        if (ended_event.valid && end_event.channel == CH_W'(c)) begin
          cache_writing[c] <= 1'b0;
        end
        if (refill_read && refill_channel == CH_W'(c)) begin
          refill_pending[c] <= 1'b0;
        end
        // a fill at the next finish wins over a kept advance's clear
        if (cache_fill && fill_channel == CH_W'(c)) begin
          cache_writing[c] <= !ready_event.valid;
        end
      end
    end
  end

  // CUT-THROUGH ENTRY FOR THE SEQUENCER
  assign direct_valid   = stage.valid && stage.cut;
  assign direct_channel = stage.channel;
  assign direct_run     = stage_run;

  // RING SPACE
  // A marker never takes the last slot, so a full ring always ends in a packet that a chain
  // can hang from.
  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      ring_full <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        automatic logic adds = enqueue && channel == CH_W'(c);
        ring_full[c] <= adds ? full_added[c] : full_kept[c];
      end
    end
  end

  // UNIT ACTIVITY
  // Ring, early and chain state moves only on a verdict, a sequencer step, a ring refill or
  // the end of a cached head. The stage, advance, refill and lookup flags keep the clock for
  // the cycle that clears them.
  assign unit_wake = !rst_n || verdict_valid || stage.valid || advance_valid || advancing || |refill_pending
                     || refill_landing || capture_valid || run_remove || lookup_valid || |lookup_hit
                     || end_event.valid;

  // CORE ACTIVITY
  // The descriptor RAM's enable is late, so it has a wake flop of its own.
  logic wake_unit;
  logic wake_desc;

  assign clock_request = unit_wake || early_insert || chain_link || follow_wake || cache_fill
                         || desc_write || refill_read || prefetch_read;

  always_ff @(posedge clk_free) begin
    wake_unit <= unit_wake || early_insert || chain_link || follow_wake || cache_fill;
    wake_desc <= desc_write || refill_read || prefetch_read;
  end

  assign wake = wake_unit || wake_desc;

  // CHECKS
  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      assert (!take_marker || count_of(ring_count, channel) <= COUNT_W'(RING_SLOTS - 2)) else $error("marker into a full ring");
      assert (!(advancing && count_of(ring_count, advancing_channel) == '0)) else $error("advance of an empty ring %0d", advancing_channel);
      assert (!(run_remove && (run_select == '0 || (run_select & (run_select - 1'b1)) != '0)))
        else $error("run member not one entry");
      assert (!(stage_search || lookup_grant) || (match & (match - 1'b1)) == '0)
        else $error("two early entries with one start");
      assert (!(chain_link && capture_valid && capture_head == stage.chain_tail)) else $error("link to a packet under release");
      assert (!(stage.valid && stage.queued_in == QUEUE_CHAIN && !(count_of(ring_count, stage.channel) != '0)))
        else $error("chain without a ring");
      assert (!(early_insert && early_valid[early_free])) else $error("early table full");
      assert (!(head_take && next_valid[head_block])) else $error("stale link on a new head block");
      assert (!(verdict_valid && stage.valid)) else $error("verdicts closer than two cycles");
      assert (!(stage.valid && stage.unmark && match == '0)) else $error("unmarked packet not in the early table");
      assert (!(stage_fill && refill_landing)) else $error("two head cache fills");
      assert (!(release_fill && (stage_fill || refill_landing))) else $error("release fill beside another fill");
      assert (!(advance_keep && !(advance_valid && follow_finish && follow_valid))) else $error("keep without a prefetched word");
      assert (!(prefetch_read && (desc_write || refill_read))) else $error("prefetch read on a busy port");
      assert (!(cache_fill && flag_of(cache_writing, fill_channel))) else $error("cache fill over a head still being written");
    end
  end

endmodule
