-- SIZES

const
  LANES: 2;
  PACKETS: 4;             -- one message each
  MESSAGES: 4;
  WINDOW: 4;
  MAX_LINES: 2;
  BLOCKS: 4;              -- a block holds one packet here
  EARLY_BLOCKS: 2;
  EARLY_SLOTS: 2;
  RING_SLOTS: 2;

type
  lane_t: 0..LANES-1;
  packet_t: 0..PACKETS-1;
  seq_t: 0..MESSAGES;
  message_t: 0..MESSAGES-1;
  offset_t: 0..WINDOW-1;
  line_count_t: 0..MAX_LINES;
  block_t: scalarset(BLOCKS);
  early_t: 0..EARLY_SLOTS-1;
  ring_t: 0..RING_SLOTS-1;
  ring_count_t: 0..RING_SLOTS;

  op_e: enum { OP_HEADER, OP_UNMARK, OP_SKIP };
  requester_e: enum { FROM_LANE0, FROM_LANE1, FROM_REGISTERS, FROM_NONE };
  verdict_e: enum { V_INORDER, V_EARLY, V_DUPLICATE, V_BEYOND, V_INORDER_FULL, V_EARLY_FULL,
                    V_UNMARKED, V_PASSED, V_SKIPPED, V_REFUSED };

  word_t: record
    base: seq_t;
    seen: array[offset_t] of boolean;
  end;

  request_t: record
    valid: boolean;
    op: op_e;
    lane: lane_t;
    packet: packet_t;
  end;

  -- stage 1 leaves the space checks to stage 2, so it carries both words
  stage1_t: record
    valid: boolean;
    op: op_e;
    lane: lane_t;
    packet: packet_t;
    verdict: verdict_e;   -- V_INORDER, V_EARLY and V_SKIPPED are still subject to space
    old_word: word_t;
    new_word: word_t;
    target: seq_t;
  end;

  broadcast_t: record
    valid: boolean;
    op: op_e;
    lane: lane_t;
    packet: packet_t;
    verdict: verdict_e;
    word: word_t;
    from: seq_t;
    target: seq_t;
  end;

  reader_e: enum { R_IDLE, R_REQUEST, R_WAIT, R_INORDER, R_EARLY, R_DROP,
                   R_UNMARK_REQUEST, R_UNMARK_WAIT, R_TRUNCATE, R_DISCARD };
  reader_t: record
    state: reader_e;
    packet: packet_t;
    arrived: line_count_t;   -- lines that reached the reader
    sent: line_count_t;      -- lines passed to the writer
    cut: boolean;            -- aborted while its verdict was outstanding
  end;

  block_e: enum { B_FREE, B_WRITING, B_COMPLETE, B_TRUNCATED, B_DISCARDING };
  block_rec_t: record
    state: block_e;
    packet: packet_t;
    early: boolean;
    written: line_count_t;
  end;

  ring_entry_t: record
    marker: boolean;
    block: block_t;
    from: seq_t;
    target: seq_t;
  end;

  early_entry_t: record
    valid: boolean;
    start: seq_t;
    block: block_t;
  end;

  link_t: record
    valid: boolean;
    block: block_t;
  end;

  engine_e: enum { G_IDLE, G_LOOKUP, G_READ, G_CLOSE };
  engine_t: record
    state: engine_e;
    block: block_t;
    packet: packet_t;
    line: line_count_t;
    kept: boolean;           -- the ring entry came from the prefetch
  end;

  -- one prefetched word, because the ring behind its head holds one entry here
  prefetch_e: enum { P_NONE, P_READING, P_HELD };

  output_t: record
    valid: boolean;
    packet: packet_t;
    line: line_count_t;
    eop: boolean;
    failed: boolean;
    closing: boolean;        -- extra beat that ends a truncated packet
  end;

var
  -- lanes and tracker
  reader: array[lane_t] of reader_t;
  skip_pending: boolean;
  ram: word_t;
  ram_read: word_t;
  stage0: request_t;
  stage1: stage1_t;
  stage2: broadcast_t;

  -- store
  blocks: array[block_t] of block_rec_t;
  inflight: array[lane_t] of link_t;
  early: array[early_t] of early_entry_t;
  ring: array[ring_t] of ring_entry_t;
  ring_count: ring_count_t;      -- includes the entry under release
  next: array[block_t] of link_t;
  chain_tail: block_t;
  frontier: seq_t;
  active: boolean;
  cursor: link_t;
  engine: engine_t;
  prefetch: prefetch_e;
  prefetched: ring_entry_t;      -- descriptor word read for ring[1]
  output: output_t;

  -- observer
  next_out: seq_t;
  out_packet: packet_t;
  out_line: line_count_t;
  skipped: array[message_t] of boolean;
  tail_live: boolean;

-- PACKET LAYOUT

function lines_of(p: packet_t): line_count_t;
begin
  if p = 1 then return 2; endif;
  return 1;
end;

-- WINDOW RULES

procedure shift_word(var w: word_t; k: offset_t);
begin
  for i: offset_t do
    if i + k < WINDOW then w.seen[i] := w.seen[i + k]; else w.seen[i] := false; endif;
  end;
  w.base := w.base + k;
end;

procedure advance_word(var w: word_t);
begin
  while w.base < MESSAGES & w.seen[0] do
    shift_word(w, 1);
  end;
end;

function word_empty(w: word_t): boolean;
begin
  return forall i: offset_t do !w.seen[i] end;
end;

procedure stage1_work(r: request_t; w: word_t; var s: stage1_t);
var k: offset_t; found: boolean;
begin
  s.valid := true;
  s.op := r.op;
  s.old_word := w;
  s.new_word := w;
  undefine s.target;
  if r.op = OP_SKIP then
    s.lane := 0;
    undefine s.packet;
  else
    s.lane := r.lane;
    s.packet := r.packet;
  endif;
  switch r.op
    case OP_HEADER:
      if r.packet < w.base then
        s.verdict := V_DUPLICATE;
      elsif r.packet - w.base >= WINDOW then
        s.verdict := V_BEYOND;
      elsif w.seen[r.packet - w.base] then
        s.verdict := V_DUPLICATE;
      elsif r.packet = w.base then
        s.verdict := V_INORDER;
        s.new_word.seen[0] := true;
        advance_word(s.new_word);
      else
        s.verdict := V_EARLY;
        s.new_word.seen[r.packet - w.base] := true;
      endif;
    case OP_UNMARK:
      if r.packet >= w.base then
        assert w.seen[r.packet - w.base] "unmark of a message not marked";
        s.verdict := V_UNMARKED;
        s.new_word.seen[r.packet - w.base] := false;
      else
        s.verdict := V_PASSED;
      endif;
    case OP_SKIP:
      -- COMMAND_VALUE is taken equal to base here, so an empty window gives a bare marker
      s.verdict := V_SKIPPED;
      found := false;
      k := 0;
      for i: offset_t do
        if !found & w.seen[i] then found := true; k := i; endif;
      end;
      shift_word(s.new_word, k);
      s.target := s.new_word.base;
      advance_word(s.new_word);
  endswitch;
end;

-- STORE STATUS, as flops at the start of a cycle

function free_blocks(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if blocks[b].state = B_FREE then n := n + 1; endif;
  end;
  return n;
end;

function early_blocks(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if blocks[b].state != B_FREE then
      if blocks[b].early then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function inorder_space_ok(): boolean;
begin
  return free_blocks() >= 1;
end;

function early_space_ok(): boolean;
begin
  return free_blocks() >= 1 & early_blocks() + 1 <= EARLY_BLOCKS
         & exists e: early_t do !early[e].valid end;
end;

-- A marker must never be the last entry of a full ring.
function ring_full(): boolean;
begin
  return ring_count >= RING_SLOTS - 1;
end;

-- STORE ACTIONS

procedure free_block(b: block_t);
begin
  blocks[b].state := B_FREE;
  undefine blocks[b].packet;
  undefine blocks[b].early;
  undefine blocks[b].written;
  if tail_live then
    if chain_tail = b then tail_live := false; endif;
  endif;
end;

procedure clear_early(e: early_t);
begin
  early[e].valid := false;
  undefine early[e].start;
  undefine early[e].block;
end;

procedure take_block(l: lane_t; p: packet_t; is_early: boolean; var got: block_t);
var found: boolean;
begin
  found := false;
  for b: block_t do
    if !found & blocks[b].state = B_FREE then
      found := true;
      got := b;
    endif;
  end;
  assert found "accepted packet finds no free block";
  blocks[got].state := B_WRITING;
  blocks[got].packet := p;
  blocks[got].early := is_early;
  blocks[got].written := 0;
  assert !inflight[l].valid "lane already has a packet in flight";
  inflight[l].valid := true;
  inflight[l].block := got;
end;

procedure ring_push(entry: ring_entry_t);
begin
  assert ring_count < RING_SLOTS "ring overrun";
  ring[ring_count] := entry;
  ring_count := ring_count + 1;
end;

procedure ring_pop();
begin
  for i: ring_t do
    if i < RING_SLOTS - 1 then ring[i] := ring[i + 1]; else undefine ring[i]; endif;
  end;
  ring_count := ring_count - 1;
end;

procedure store_verdict(v: broadcast_t);
var b: block_t; entry: ring_entry_t; found: boolean;
begin
  switch v.verdict
    case V_INORDER:
      take_block(v.lane, v.packet, false, b);
      if ring_count < RING_SLOTS then
        entry.marker := false;
        entry.block := b;
        undefine entry.from;
        undefine entry.target;
        ring_push(entry);
      else
        assert tail_live "chain link written behind a packet that has left";
        assert !next[chain_tail].valid "chain link written twice";
        next[chain_tail].valid := true;
        next[chain_tail].block := b;
      endif;
      chain_tail := b;
      tail_live := true;

    case V_EARLY:
      take_block(v.lane, v.packet, true, b);
      found := false;
      for e: early_t do
        if !found & !early[e].valid then
          found := true;
          early[e].valid := true;
          early[e].start := v.packet;
          early[e].block := b;
        endif;
      end;
      assert found "early table overrun";

    case V_UNMARKED:
      found := false;
      for e: early_t do
        if early[e].valid & early[e].start = v.packet then
          found := true;
          blocks[early[e].block].state := B_DISCARDING;
          clear_early(e);
        endif;
      end;
      assert found "unmarked packet has no early entry";

    case V_SKIPPED:
      entry.marker := true;
      undefine entry.block;
      entry.from := v.from;
      entry.target := v.target;
      ring_push(entry);
      if v.target > v.from then
        for m := v.from to v.target - 1 do skipped[m] := true; end;
      endif;
  else
  endswitch;
end;

procedure write_line(l: lane_t);
var b: block_t;
begin
  assert inflight[l].valid "line with no packet in flight";
  b := inflight[l].block;
  assert blocks[b].state = B_WRITING | blocks[b].state = B_DISCARDING
    "line written into a block its packet does not own";
  blocks[b].written := blocks[b].written + 1;
end;

procedure end_packet(l: lane_t; kind: block_e);
var b: block_t;
begin
  assert inflight[l].valid "end with no packet in flight";
  b := inflight[l].block;
  inflight[l].valid := false;
  undefine inflight[l].block;
  switch kind
    case B_COMPLETE, B_TRUNCATED:
      assert blocks[b].state = B_WRITING "end of a packet not being written";
      blocks[b].state := kind;
    case B_FREE:
      assert blocks[b].state = B_DISCARDING "discard of a packet not unmarked";
      free_block(b);
  endswitch;
end;

-- RELEASE ENGINE

procedure start_read(b: block_t);
begin
  engine.state := G_READ;
  engine.block := b;
  engine.packet := blocks[b].packet;
  engine.line := 0;
end;

procedure finish_packet();
begin
  frontier := frontier + 1;
  free_block(engine.block);
  engine.state := G_LOOKUP;
  undefine engine.block;
  undefine engine.packet;
  undefine engine.line;
end;

function run_hit(): boolean;
begin
  return exists e: early_t do early[e].valid & early[e].start = frontier end;
end;

procedure put_output(p: packet_t; line: line_count_t; eop: boolean; failed: boolean; closing: boolean);
begin
  output.valid := true;
  output.packet := p;
  output.line := line;
  output.eop := eop;
  output.failed := failed;
  output.closing := closing;
end;

-- PREFETCH

procedure clear_prefetch();
begin
  prefetch := P_NONE;
  undefine prefetched;
end;

function prefetch_ready(): boolean;
begin
  if prefetched.marker then return true; endif;
  return blocks[prefetched.block].state = B_COMPLETE | blocks[prefetched.block].state = B_TRUNCATED;
end;

function prefetch_matches(): boolean;
begin
  if prefetch = P_NONE then return true; endif;
  if ring_count < 2 then return false; endif;
  if prefetched.marker != ring[1].marker then return false; endif;
  if prefetched.marker then
    return prefetched.from = ring[1].from & prefetched.target = ring[1].target;
  endif;
  return prefetched.block = ring[1].block;
end;

-- The entry is taken from the copy, so a stale copy shows as a wrong packet.
procedure take_prefetched();
var h: block_t;
begin
  active := true;
  engine.kept := true;
  if prefetched.marker then
    assert frontier = prefetched.from "kept marker reached before the packets ahead of it left";
    frontier := prefetched.target;
    cursor.valid := false;
    undefine cursor.block;
    engine.state := G_LOOKUP;
  else
    h := prefetched.block;
    cursor := next[h];
    next[h].valid := false;
    undefine next[h].block;
    start_read(h);
  endif;
  clear_prefetch();
end;

-- A read lands in the cycle after it was issued and is usable from the next. It is
-- issued only in a cycle without a descriptor write, and not in a cycle that
-- cleared the queue.
procedure prefetch_step(writing: boolean; cleared: boolean);
begin
  if prefetch = P_READING then
    prefetch := P_HELD;
  elsif prefetch = P_NONE & !writing & !cleared & ring_count >= 2 then
    prefetch := P_READING;
    prefetched := ring[1];
  endif;
end;

-- One cycle. Lines written in this cycle are read from the next.
procedure engine_step(output_free: boolean);
var b: block_t; h: block_t; eop: boolean; found: boolean;
begin
  switch engine.state
    case G_IDLE:
      if !active & ring_count > 0 then
        if ring[0].marker then
          assert frontier = ring[0].from "marker reached before the packets ahead of it left";
          frontier := ring[0].target;
          active := true;
          engine.kept := false;
          cursor.valid := false;
          undefine cursor.block;
          engine.state := G_LOOKUP;
        else
          h := ring[0].block;
          -- cut-through only for a lone ring entry with the output idle
          if blocks[h].state = B_COMPLETE | blocks[h].state = B_TRUNCATED
             | (ring_count = 1 & !output.valid & blocks[h].written >= 1) then
            active := true;
            engine.kept := false;
            cursor := next[h];
            next[h].valid := false;
            undefine next[h].block;
            start_read(h);
          endif;
        endif;
      endif;

    case G_LOOKUP:
      if run_hit() then
        found := false;
        for e: early_t do
          if early[e].valid & early[e].start = frontier then
            assert !found "two early entries match the frontier";
            found := true;
            b := early[e].block;
            clear_early(e);
          endif;
        end;
        start_read(b);
      elsif cursor.valid then
        b := cursor.block;
        cursor := next[b];
        next[b].valid := false;
        undefine next[b].block;
        start_read(b);
      else
        -- finish: keep the channel with its prefetched next entry if that is ready
        ring_pop();
        undefine cursor;
        if prefetch = P_HELD & prefetch_ready() then
          take_prefetched();
        else
          active := false;
          engine.state := G_IDLE;
          undefine engine.kept;
          clear_prefetch();
        endif;
      endif;

    case G_READ:
      b := engine.block;
      assert blocks[b].state != B_FREE & blocks[b].state != B_DISCARDING & blocks[b].packet = engine.packet
        "engine reads a block its packet no longer owns";
      if engine.line < lines_of(engine.packet) & blocks[b].written > engine.line & output_free then
        eop := engine.line = lines_of(engine.packet) - 1
               | blocks[b].state = B_TRUNCATED & engine.line = blocks[b].written - 1;
        put_output(engine.packet, engine.line, eop, eop & blocks[b].state = B_TRUNCATED, false);
        if eop & blocks[b].state != B_WRITING then
          finish_packet();
        elsif eop then
          -- the last line left before the writer's end, so hold the block until it comes
          engine.line := lines_of(engine.packet);
        else
          engine.line := engine.line + 1;
        endif;
      elsif engine.line = lines_of(engine.packet) & blocks[b].state != B_WRITING then
        finish_packet();
      elsif blocks[b].state = B_TRUNCATED & blocks[b].written = engine.line then
        -- every written line has left without an end, so one closing beat carries it
        engine.state := G_CLOSE;
      endif;

    case G_CLOSE:
      if output_free then
        put_output(engine.packet, engine.line, true, true, true);
        finish_packet();
      endif;
  endswitch;
end;

-- OUTPUT OBSERVER

procedure take_output();
begin
  if output.closing then
    assert out_line + 1 = output.line "closing beat out of place";
  elsif output.line = 0 then
    assert isundefined(out_packet) "packet starts inside another";
    assert output.packet >= next_out "packet out of sequence";
    if output.packet > next_out then
      for m := next_out to output.packet - 1 do
        assert skipped[m] "packet out of sequence";
      end;
    endif;
    assert !skipped[output.packet] "skipped message delivered";
  else
    assert output.packet = out_packet & output.line = out_line + 1 "line out of order";
  endif;
  out_packet := output.packet;
  out_line := output.line;
  if output.eop then
    assert output.failed | output.line = lines_of(output.packet) - 1 "intact packet ends early";
    next_out := output.packet + 1;
    undefine out_packet;
    undefine out_line;
  endif;
  output.valid := false;
  undefine output.packet;
  undefine output.line;
  undefine output.eop;
  undefine output.failed;
  undefine output.closing;
end;

-- READER

procedure reader_idle(l: lane_t);
begin
  reader[l].state := R_IDLE;
  undefine reader[l].packet;
  undefine reader[l].arrived;
  undefine reader[l].sent;
  undefine reader[l].cut;
end;

procedure reader_verdict(l: lane_t; v: verdict_e);
var cut: boolean; whole: boolean;
begin
  whole := reader[l].arrived = lines_of(reader[l].packet);
  switch reader[l].state
    case R_WAIT:
      cut := reader[l].cut;
      undefine reader[l].cut;
      switch v
        case V_INORDER:
          if cut then reader[l].state := R_TRUNCATE; else reader[l].state := R_INORDER; endif;
        case V_EARLY:
          if cut then reader[l].state := R_UNMARK_REQUEST; else reader[l].state := R_EARLY; endif;
        case V_DUPLICATE, V_BEYOND, V_INORDER_FULL, V_EARLY_FULL:
          if cut | whole then reader_idle(l); else reader[l].state := R_DROP; endif;
      else
        error "unexpected verdict for a header";
      endswitch;
    case R_UNMARK_WAIT:
      switch v
        case V_UNMARKED: reader[l].state := R_DISCARD;
        case V_PASSED: reader[l].state := R_TRUNCATE;
      else
        error "unexpected verdict for an unmark";
      endswitch;
  else
    error "verdict for a reader with no request";
  endswitch;
end;

-- Sends a held line, or the end once every held line is out.
procedure reader_send(l: lane_t);
begin
  switch reader[l].state
    case R_INORDER, R_EARLY, R_TRUNCATE, R_UNMARK_REQUEST, R_UNMARK_WAIT:
      if reader[l].sent < reader[l].arrived then
        write_line(l);
        reader[l].sent := reader[l].sent + 1;
      elsif reader[l].state = R_TRUNCATE then
        end_packet(l, B_TRUNCATED);
        reader_idle(l);
      elsif (reader[l].state = R_INORDER | reader[l].state = R_EARLY)
            & reader[l].sent = lines_of(reader[l].packet) then
        end_packet(l, B_COMPLETE);
        reader_idle(l);
      endif;
    case R_DISCARD:
      end_packet(l, B_FREE);
      reader_idle(l);
  else
  endswitch;
end;

-- A timeout, a lane reset, a start beat inside the packet or an overflow.
procedure lane_cut(l: lane_t);
begin
  switch reader[l].state
    case R_REQUEST, R_WAIT: reader[l].cut := true;
    case R_INORDER: reader[l].state := R_TRUNCATE;
    case R_EARLY: reader[l].state := R_UNMARK_REQUEST;
    case R_DROP: reader_idle(l);
  else
    error "cut with no packet arriving";
  endswitch;
end;

function arriving(l: lane_t): boolean;
begin
  switch reader[l].state
    case R_REQUEST, R_WAIT:
      return !reader[l].cut & reader[l].arrived < lines_of(reader[l].packet);
    case R_INORDER, R_EARLY, R_DROP:
      return reader[l].arrived < lines_of(reader[l].packet);
  else
    return false;
  endswitch;
end;

function lane_wants(l: lane_t): boolean;
begin
  return reader[l].state = R_REQUEST | reader[l].state = R_UNMARK_REQUEST;
end;

function requester_ok(g: requester_e): boolean;
begin
  switch g
    case FROM_LANE0: return lane_wants(0);
    case FROM_LANE1: return lane_wants(1);
    case FROM_REGISTERS: return skip_pending;
  else
    return !lane_wants(0) & !lane_wants(1) & !skip_pending;
  endswitch;
end;

-- CYCLE

-- lane action: 0 none, 1 next line, 2 cut, 3 + p start of packet p
ruleset a0: 0..PACKETS+2; a1: 0..PACKETS+2; ready: boolean; skip: boolean; g: requester_e do
  rule "cycle"
    (a0 != 1 | arriving(0)) & (a0 != 2 | arriving(0))
    & (a0 < 3 | reader[0].state = R_IDLE & a0 - 3 >= ram.base)
    & (a1 != 1 | arriving(1)) & (a1 != 2 | arriving(1))
    & (a1 < 3 | reader[1].state = R_IDLE & a1 - 3 >= ram.base)
    & (!skip | !skip_pending)
    & (!stage0.valid & !stage2.valid | g = FROM_NONE)
    & (stage0.valid | stage2.valid | requester_ok(g))
  ==>
  var broadcast: broadcast_t; next_stage2: broadcast_t; old_stage0: request_t; l: lane_t;
      space_inorder: boolean; space_early: boolean; full: boolean; output_free: boolean;
      writing: boolean; was_active: boolean;
  begin
    -- sample registered status
    broadcast := stage2;
    old_stage0 := stage0;
    space_inorder := inorder_space_ok();
    space_early := early_space_ok();
    full := ring_full();

    -- output
    if output.valid & ready then take_output(); endif;
    output_free := !output.valid;
    writing := broadcast.valid
               & (broadcast.verdict = V_SKIPPED | broadcast.verdict = V_INORDER & ring_count < RING_SLOTS);
    was_active := active;
    engine_step(output_free);
    prefetch_step(writing, was_active & !active);

    -- tracker stage 2
    next_stage2.valid := stage1.valid;
    if stage1.valid then
      next_stage2.op := stage1.op;
      next_stage2.lane := stage1.lane;
      next_stage2.verdict := stage1.verdict;
      next_stage2.word := stage1.new_word;
      if stage1.op = OP_SKIP then
        undefine next_stage2.packet;
        next_stage2.from := stage1.old_word.base;
        next_stage2.target := stage1.target;
      else
        next_stage2.packet := stage1.packet;
        undefine next_stage2.from;
        undefine next_stage2.target;
      endif;
      if stage1.verdict = V_INORDER & !space_inorder then
        next_stage2.verdict := V_INORDER_FULL;
      elsif stage1.verdict = V_EARLY & !space_early then
        next_stage2.verdict := V_EARLY_FULL;
      elsif stage1.verdict = V_SKIPPED & full then
        next_stage2.verdict := V_REFUSED;
      endif;
      if next_stage2.verdict = V_INORDER_FULL | next_stage2.verdict = V_EARLY_FULL
         | next_stage2.verdict = V_REFUSED then
        next_stage2.word := stage1.old_word;
      endif;
    else
      undefine next_stage2;
      next_stage2.valid := false;
    endif;

    -- tracker stage 1, with the previous request's word forwarded
    if old_stage0.valid then
      if broadcast.valid then
        stage1_work(old_stage0, broadcast.word, stage1);
      else
        stage1_work(old_stage0, ram_read, stage1);
      endif;
    else
      undefine stage1;
      stage1.valid := false;
    endif;

    -- write-back, then grant and read
    if broadcast.valid then ram := broadcast.word; endif;
    undefine stage0;
    stage0.valid := false;
    undefine ram_read;
    if g != FROM_NONE then
      stage0.valid := true;
      ram_read := ram;
      if g = FROM_REGISTERS then
        stage0.op := OP_SKIP;
        skip_pending := false;
      else
        if g = FROM_LANE0 then l := 0; else l := 1; endif;
        stage0.lane := l;
        stage0.packet := reader[l].packet;
        if reader[l].state = R_REQUEST then
          stage0.op := OP_HEADER;
          reader[l].state := R_WAIT;
        else
          stage0.op := OP_UNMARK;
          reader[l].state := R_UNMARK_WAIT;
        endif;
      endif;
    endif;
    stage2 := next_stage2;

    -- verdict broadcast to the store and the readers
    if broadcast.valid then
      store_verdict(broadcast);
      if broadcast.op != OP_SKIP then
        reader_verdict(broadcast.lane, broadcast.verdict);
      endif;
    endif;

    -- readers, then the lanes
    for i: lane_t do
      if !(broadcast.valid & broadcast.op != OP_SKIP & broadcast.lane = i) then
        reader_send(i);
      endif;
    end;
    for i: lane_t do
      switch (i = 0 ? a0 : a1)
        case 0:
        case 1: reader[i].arrived := reader[i].arrived + 1;
                if reader[i].state = R_DROP & reader[i].arrived = lines_of(reader[i].packet) then
                  reader_idle(i);
                endif;
        case 2: lane_cut(i);
      else
        reader[i].state := R_REQUEST;
        reader[i].packet := (i = 0 ? a0 : a1) - 3;
        reader[i].arrived := 1;
        reader[i].sent := 0;
        reader[i].cut := false;
      endswitch;
    end;
    if skip then skip_pending := true; endif;
  end;
end;

-- START

startstate
begin
  for l: lane_t do
    reader_idle(l);
    inflight[l].valid := false;
    undefine inflight[l].block;
  end;
  skip_pending := false;
  ram.base := 0;
  for i: offset_t do ram.seen[i] := false; end;
  undefine ram_read;
  undefine stage0;
  stage0.valid := false;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  for b: block_t do
    blocks[b].state := B_FREE;
    undefine blocks[b].packet;
    undefine blocks[b].early;
    undefine blocks[b].written;
    next[b].valid := false;
    undefine next[b].block;
  end;
  for e: early_t do clear_early(e); end;
  undefine ring;
  ring_count := 0;
  undefine chain_tail;
  frontier := 0;
  active := false;
  undefine cursor;
  engine.state := G_IDLE;
  undefine engine.block;
  undefine engine.packet;
  undefine engine.line;
  undefine engine.kept;
  clear_prefetch();
  undefine output;
  output.valid := false;
  next_out := 0;
  undefine out_packet;
  undefine out_line;
  for m: message_t do skipped[m] := false; end;
  tail_live := false;
end;

-- CHECKS

invariant "bit 0 of a stored word is clear"
  !ram.seen[0];

invariant "one early entry per start"
  forall e: early_t do forall f: early_t do
    e = f | !early[e].valid | !early[f].valid | early[e].start != early[f].start
  end end;

invariant "early entries hold their packets"
  forall e: early_t do
    !early[e].valid
    | blocks[early[e].block].state != B_FREE & blocks[early[e].block].state != B_DISCARDING
  end;

invariant "no early entry behind the frontier"
  forall e: early_t do !early[e].valid | early[e].start >= frontier end;

invariant "a skipped message has no accepted copy"
  forall m: message_t do forall b: block_t do
    !skipped[m] | blocks[b].state = B_FREE | blocks[b].state = B_DISCARDING | !(blocks[b].packet = m)
  end end;

invariant "one live copy of a packet"
  forall a: block_t do forall b: block_t do
    a = b | blocks[a].state = B_FREE | blocks[b].state = B_FREE
    | blocks[a].state = B_DISCARDING | blocks[b].state = B_DISCARDING
    | blocks[a].packet != blocks[b].packet
  end end;

invariant "frontier never passes base"
  frontier <= ram.base | stage2.valid;

invariant "prefetched word is the entry behind the head"
  prefetch_matches();

-- Every state can drain, so nothing waits on a line, an end or a link that never comes.
liveness "pipeline drains"
  ring_count = 0 & !output.valid & engine.state = G_IDLE
  & forall l: lane_t do reader[l].state = R_IDLE end;

-- Two fillers queued in the ring, each with a run member that base has passed, while the
-- output holds a word.
cover "two fills with the output stalled"
  output.valid & ring_count = 2 & !ring[0].marker & !ring[1].marker
  & forall e: early_t do early[e].valid & early[e].start < ram.base end;
cover "packet chained behind a full ring" exists b: block_t do next[b].valid end;
cover "marker released" active & ring[0].marker & engine.state = G_LOOKUP;
cover "truncated packet closed by an extra beat" output.valid & output.closing;
cover "next ring entry kept from the prefetch"
  engine.state = G_READ & engine.kept & next_out < engine.packet;
cover "run member read behind its writer"
  engine.state = G_READ & blocks[engine.block].early & blocks[engine.block].state = B_WRITING;
