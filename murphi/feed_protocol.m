-- SIZES

const
  LANES: 2;               -- lane 0 is an A or B line, lane 1 a replay feed
  LINE_LANES: 1;
  PACKETS: 3;
  MESSAGES: 4;
  WINDOW: 3;              -- bit 0 is base itself
  BLOCKS: 4;
  EARLY_BLOCKS: 2;
  EARLY_SLOTS: 2;
  RING_SLOTS: 2;
  PENDING: 2;             -- packets of one lane that the store has not finished

type
  lane_t: 0..LANES-1;
  packet_t: 0..PACKETS-1;
  seq_t: 0..MESSAGES;
  message_t: 0..MESSAGES-1;
  offset_t: 0..WINDOW-1;
  block_t: scalarset(BLOCKS);
  early_t: 0..EARLY_SLOTS-1;
  ring_t: 0..RING_SLOTS-1;
  ring_count_t: 0..RING_SLOTS;
  pending_t: 0..PENDING-1;
  pending_count_t: 0..PENDING;

  verdict_e: enum { V_INORDER, V_EARLY, V_DUPLICATE, V_PARTIAL, V_BEYOND,
                    V_INORDER_FULL, V_EARLY_FULL, V_UNSYNCED, V_UNMARKED, V_PASSED };
  end_e: enum { END_DONE, END_TRUNCATE, END_DISCARD };

  -- ARRIVING means more beats will come, RECEIVED that the end beat was seen and CUT that
  -- the packet was aborted before its verdict
  entry_e: enum { H_ARRIVING, H_RECEIVED, H_CUT,
                  IN_ARRIVING, IN_RECEIVED,
                  EA_ARRIVING, EA_RECEIVED,
                  DROP_ARRIVING, DROP_DONE,
                  UNMARK_WAIT, UNMARK,
                  TRUNCATE, DISCARD };

  entry_t: record
    state: entry_e;
    packet: packet_t;     -- kept only while the tracker may still need it
  end;

  reader_t: record
    source: 0..PACKETS;   -- next packet of a line
    count: pending_count_t;
    entry: array[pending_t] of entry_t;   -- oldest first
    end_valid: boolean;
    end_kind: end_e;
  end;

  block_e: enum { B_FREE, B_WRITING, B_COMPLETE, B_TRUNCATED, B_DISCARDING };
  block_rec_t: record
    state: block_e;
    packet: packet_t;
    early: boolean;
  end;

  ring_entry_t: record
    marker: boolean;
    block: block_t;
    target: seq_t;
    from: seq_t;          -- base when the marker was queued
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

  inflight_t: record
    count: pending_count_t;
    block: array[pending_t] of block_t;
  end;

var
  reader: array[lane_t] of reader_t;

  -- window word
  synced: boolean;
  base: seq_t;
  seen: array[offset_t] of boolean;

  -- store
  blocks: array[block_t] of block_rec_t;
  inflight: array[lane_t] of inflight_t;
  early: array[early_t] of early_entry_t;
  ring: array[ring_t] of ring_entry_t;
  ring_count: ring_count_t;      -- includes the entry under release
  next: array[block_t] of link_t;
  chain_tail: block_t;
  frontier: seq_t;
  active: boolean;               -- head ring entry under release
  cursor: link_t;                -- next chained packet of the active entry

  -- observer
  next_out: seq_t;
  skipped: array[message_t] of boolean;
  tail_live: boolean;

-- PACKET LAYOUT

function start_of(p: packet_t): seq_t;
begin
  switch p
    case 0: return 0;
    case 1: return 1;
  else
    return 3;
  endswitch;
end;

function count_of(p: packet_t): seq_t;
begin
  if p = 1 then return 2; endif;
  return 1;
end;

-- WINDOW RULES

function seen_at(m: seq_t): boolean;
begin
  if m < base | m >= base + WINDOW then return false; endif;
  return seen[m - base];
end;

function window_empty(): boolean;
begin
  return forall i: offset_t do !seen[i] end;
end;

procedure shift_window(k: offset_t);
begin
  for i: offset_t do
    if i + k < WINDOW then seen[i] := seen[i + k]; else seen[i] := false; endif;
  end;
  base := base + k;
end;

procedure advance_base();
begin
  while base < MESSAGES & seen[0] do
    shift_window(1);
  end;
end;

function block_free(): boolean;
begin
  return exists b: block_t do blocks[b].state = B_FREE end;
end;

function early_space(): boolean;
var used: 0..BLOCKS;
begin
  used := 0;
  for b: block_t do
    if blocks[b].state != B_FREE & blocks[b].early then used := used + 1; endif;
  end;
  return block_free() & used < EARLY_BLOCKS & exists e: early_t do !early[e].valid end;
end;

function classify(l: lane_t; p: packet_t): verdict_e;
var s: seq_t; n: seq_t; all_set: boolean; any_set: boolean;
begin
  s := start_of(p);
  n := count_of(p);
  if !synced then
    if l >= LINE_LANES then return V_UNSYNCED; endif;
    if !block_free() then return V_INORDER_FULL; endif;
    return V_INORDER;
  endif;
  if s + n <= base then return V_DUPLICATE; endif;
  if s < base then return V_PARTIAL; endif;
  if s - base + n > WINDOW then return V_BEYOND; endif;
  all_set := true;
  any_set := false;
  for m := s to s + n - 1 do
    if seen_at(m) then any_set := true; else all_set := false; endif;
  end;
  if all_set then return V_DUPLICATE; endif;
  if any_set then return V_PARTIAL; endif;
  if s = base then
    if !block_free() then return V_INORDER_FULL; endif;
    return V_INORDER;
  endif;
  if !early_space() then return V_EARLY_FULL; endif;
  return V_EARLY;
end;

procedure mark(p: packet_t);
begin
  for m := start_of(p) to start_of(p) + count_of(p) - 1 do
    seen[m - base] := true;
  end;
end;

-- STORE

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
  assert inflight[l].count < PENDING "store cannot pair the lane's packets";
  inflight[l].block[inflight[l].count] := got;
  inflight[l].count := inflight[l].count + 1;
end;

procedure free_block(b: block_t);
begin
  blocks[b].state := B_FREE;
  undefine blocks[b].packet;
  undefine blocks[b].early;
end;

procedure clear_early(e: early_t);
begin
  early[e].valid := false;
  undefine early[e].start;
  undefine early[e].block;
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

procedure store_verdict(l: lane_t; p: packet_t; v: verdict_e);
var b: block_t; entry: ring_entry_t; found: boolean;
begin
  switch v
    case V_INORDER:
      take_block(l, p, false, b);
      if ring_count < RING_SLOTS then
        entry.marker := false;
        entry.block := b;
        undefine entry.target;
        undefine entry.from;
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
      take_block(l, p, true, b);
      found := false;
      for e: early_t do
        if !found & !early[e].valid then
          found := true;
          early[e].valid := true;
          early[e].start := start_of(p);
          early[e].block := b;
        endif;
      end;
      assert found "early table overrun";

    -- Drop the early entry on the verdict, not on END_DISCARD, because another copy of the
    -- packet can be accepted before the lane's end event is taken.
    case V_UNMARKED:
      found := false;
      for e: early_t do
        if early[e].valid & early[e].start = start_of(p) then
          assert !found "two early entries for one start";
          found := true;
          blocks[early[e].block].state := B_DISCARDING;
          clear_early(e);
        endif;
      end;
      assert found "unmarked packet has no early entry";
  else
  endswitch;
end;

-- LANE READER

function arriving(s: entry_e): boolean;
begin
  return s = H_ARRIVING | s = IN_ARRIVING | s = EA_ARRIVING | s = DROP_ARRIVING;
end;

function asking(s: entry_e): boolean;
begin
  return s = H_ARRIVING | s = H_RECEIVED | s = H_CUT | s = UNMARK;
end;

function asking_lane(l: lane_t): boolean;
begin
  return exists k: pending_t do k < reader[l].count & asking(reader[l].entry[k].state) end;
end;

procedure set_entry(l: lane_t; k: pending_t; s: entry_e);
begin
  reader[l].entry[k].state := s;
  if !(asking(s) | s = EA_ARRIVING | s = EA_RECEIVED | s = UNMARK_WAIT) then
    undefine reader[l].entry[k].packet;
  endif;
end;

procedure pop_entry(l: lane_t);
begin
  if reader[l].count = 2 then
    reader[l].entry[0] := reader[l].entry[1];
  endif;
  undefine reader[l].entry[reader[l].count - 1];
  reader[l].count := reader[l].count - 1;
end;

procedure cut_entry(l: lane_t; k: pending_t);
begin
  switch reader[l].entry[k].state
    case H_ARRIVING, H_RECEIVED: set_entry(l, k, H_CUT);
    case IN_ARRIVING, IN_RECEIVED: set_entry(l, k, TRUNCATE);
    case EA_ARRIVING, EA_RECEIVED: set_entry(l, k, UNMARK_WAIT);
    case DROP_ARRIVING: set_entry(l, k, DROP_DONE);
  else
  endswitch;
end;

procedure reader_verdict(l: lane_t; k: pending_t; v: verdict_e);
var s: entry_e;
begin
  s := reader[l].entry[k].state;
  switch v
    case V_INORDER:
      switch s
        case H_ARRIVING: set_entry(l, k, IN_ARRIVING);
        case H_RECEIVED: set_entry(l, k, IN_RECEIVED);
        case H_CUT: set_entry(l, k, TRUNCATE);
      else error "V_INORDER for a reader not waiting on a header";
      endswitch;
    case V_EARLY:
      switch s
        case H_ARRIVING: set_entry(l, k, EA_ARRIVING);
        case H_RECEIVED: set_entry(l, k, EA_RECEIVED);
        case H_CUT: set_entry(l, k, UNMARK_WAIT);
      else error "V_EARLY for a reader not waiting on a header";
      endswitch;
    case V_UNMARKED:
      if s != UNMARK then error "V_UNMARKED for a reader not unmarking"; endif;
      set_entry(l, k, DISCARD);
    case V_PASSED:
      if s != UNMARK then error "V_PASSED for a reader not unmarking"; endif;
      set_entry(l, k, TRUNCATE);
  else
    switch s
      case H_ARRIVING: set_entry(l, k, DROP_ARRIVING);
      case H_RECEIVED, H_CUT: set_entry(l, k, DROP_DONE);
    else error "drop verdict for a reader not waiting on a header";
    endswitch;
  endswitch;
end;

-- TRACKER

procedure tracker_header(l: lane_t; k: pending_t; p: packet_t);
var v: verdict_e;
begin
  v := classify(l, p);
  if v = V_INORDER & !synced then
    synced := true;
    base := start_of(p) + count_of(p);
    frontier := start_of(p);
    next_out := start_of(p);
  elsif v = V_INORDER then
    mark(p);
    advance_base();
  elsif v = V_EARLY then
    mark(p);
  endif;
  store_verdict(l, p, v);
  reader_verdict(l, k, v);
end;

procedure tracker_unmark(l: lane_t; k: pending_t; p: packet_t);
var v: verdict_e;
begin
  if start_of(p) >= base then
    for m := start_of(p) to start_of(p) + count_of(p) - 1 do
      assert seen_at(m) "unmark of a message not marked";
      seen[m - base] := false;
    end;
    v := V_UNMARKED;
  else
    assert start_of(p) + count_of(p) <= base "base inside an aborted packet";
    v := V_PASSED;
  endif;
  store_verdict(l, p, v);
  reader_verdict(l, k, v);
end;

-- RULES: LANES

-- An end still waiting in the handshake counts as unfinished, because the store pairs ends
-- and lines with its own in-flight records.
ruleset l: lane_t; p: packet_t do
  rule "packet starts"
    reader[l].count + (reader[l].end_valid ? 1 : 0) < PENDING
    & !asking_lane(l)
    & (reader[l].count = 0 | !arriving(reader[l].entry[reader[l].count - 1].state))
    & (l >= LINE_LANES | p >= reader[l].source)
  ==>
  var k: pending_t;
  begin
    if l < LINE_LANES then reader[l].source := p + 1; endif;
    k := reader[l].count;
    reader[l].entry[k].state := H_ARRIVING;
    reader[l].entry[k].packet := p;
    reader[l].count := k + 1;
  end;
end;

ruleset l: lane_t do
  rule "end beat arrives"
    reader[l].count > 0 & arriving(reader[l].entry[reader[l].count - 1].state)
  ==>
  var k: pending_t;
  begin
    k := reader[l].count - 1;
    switch reader[l].entry[k].state
      case H_ARRIVING: set_entry(l, k, H_RECEIVED);
      case IN_ARRIVING: set_entry(l, k, IN_RECEIVED);
      case EA_ARRIVING: set_entry(l, k, EA_RECEIVED);
    else set_entry(l, k, DROP_DONE);
    endswitch;
  end;

  -- A timeout, a start beat inside the packet, an overflow or an oversize packet cut the
  -- packet that is still arriving.
  rule "packet cut"
    reader[l].count > 0 & arriving(reader[l].entry[reader[l].count - 1].state)
  ==>
  begin
    cut_entry(l, reader[l].count - 1);
  end;

  -- A lane reset flushes the FIFO, so every packet not yet ended is cut.
  rule "lane reset"
    exists k: pending_t do
      k < reader[l].count
      & reader[l].entry[k].state != H_CUT & reader[l].entry[k].state != DROP_DONE
      & reader[l].entry[k].state != UNMARK_WAIT & reader[l].entry[k].state != UNMARK
      & reader[l].entry[k].state != TRUNCATE & reader[l].entry[k].state != DISCARD
    end
  ==>
  begin
    for k: pending_t do
      if k < reader[l].count then cut_entry(l, k); endif;
    end;
  end;

  rule "reader sends unmark"
    !asking_lane(l)
    & exists k: pending_t do k < reader[l].count & reader[l].entry[k].state = UNMARK_WAIT end
  ==>
  begin
    -- oldest first, so ends stay in packet order
    if reader[l].entry[0].state = UNMARK_WAIT then
      set_entry(l, 0, UNMARK);
    else
      set_entry(l, 1, UNMARK);
    endif;
  end;

  rule "reader ends oldest packet"
    reader[l].count > 0 & !reader[l].end_valid
    & (reader[l].entry[0].state = IN_RECEIVED | reader[l].entry[0].state = EA_RECEIVED
       | reader[l].entry[0].state = TRUNCATE | reader[l].entry[0].state = DISCARD)
  ==>
  begin
    switch reader[l].entry[0].state
      case TRUNCATE: reader[l].end_kind := END_TRUNCATE;
      case DISCARD: reader[l].end_kind := END_DISCARD;
    else reader[l].end_kind := END_DONE;
    endswitch;
    reader[l].end_valid := true;
    pop_entry(l);
  end;

  rule "reader drops oldest packet"
    reader[l].count > 0 & reader[l].entry[0].state = DROP_DONE
  ==>
  begin
    pop_entry(l);
  end;
end;

-- RULES: TRACKER, one request at a time in any order

ruleset l: lane_t; k: pending_t do
  rule "tracker takes request"
    k < reader[l].count & asking(reader[l].entry[k].state)
  ==>
  begin
    if reader[l].entry[k].state = UNMARK then
      tracker_unmark(l, k, reader[l].entry[k].packet);
    else
      tracker_header(l, k, reader[l].entry[k].packet);
    endif;
  end;
end;

-- A marker must never be the last entry of a full ring, because in-order packets that
-- find the ring full chain behind the last packet, which would then be ahead of the marker.
rule "skip head gap"
  synced & !window_empty() & ring_count < RING_SLOTS - 1
==>
var k: offset_t; found: boolean; entry: ring_entry_t;
begin
  found := false;
  for i: offset_t do
    if !found & seen[i] then found := true; k := i; endif;
  end;
  for m := base to base + k - 1 do skipped[m] := true; end;
  entry.marker := true;
  undefine entry.block;
  entry.from := base;
  shift_window(k);
  entry.target := base;
  advance_base();
  ring_push(entry);
end;

-- On an empty window software gives the start of a packet at or above the old base.
ruleset p: packet_t do
  rule "skip to value"
    window_empty() & ring_count < RING_SLOTS - 1
    & (!synced | start_of(p) >= base)
  ==>
  var entry: ring_entry_t;
  begin
    if synced then
      if start_of(p) > base then
        for m := base to start_of(p) - 1 do skipped[m] := true; end;
      endif;
      entry.from := base;
    else
      next_out := start_of(p);
      frontier := start_of(p);
      entry.from := start_of(p);
    endif;
    synced := true;
    base := start_of(p);
    entry.marker := true;
    undefine entry.block;
    entry.target := base;
    ring_push(entry);
  end;
end;

-- RULES: STORE

ruleset l: lane_t do
  rule "store takes end"
    reader[l].end_valid
  ==>
  var b: block_t;
  begin
    if inflight[l].count = 0 then error "end with no accepted packet"; endif;
    b := inflight[l].block[0];
    if inflight[l].count = 2 then inflight[l].block[0] := inflight[l].block[1]; endif;
    undefine inflight[l].block[inflight[l].count - 1];
    inflight[l].count := inflight[l].count - 1;
    switch reader[l].end_kind
      case END_DONE:
        if blocks[b].state != B_WRITING then error "END_DONE for a packet not being written"; endif;
        blocks[b].state := B_COMPLETE;
      case END_TRUNCATE:
        if blocks[b].state != B_WRITING then error "END_TRUNCATE for a packet not being written"; endif;
        blocks[b].state := B_TRUNCATED;
      case END_DISCARD:
        if blocks[b].state != B_DISCARDING then error "END_DISCARD for a packet not unmarked"; endif;
        free_block(b);
    endswitch;
    reader[l].end_valid := false;
    undefine reader[l].end_kind;
  end;
end;

procedure send_packet(b: block_t);
var p: packet_t;
begin
  p := blocks[b].packet;
  assert start_of(p) = next_out "packet out of sequence";
  for m := start_of(p) to start_of(p) + count_of(p) - 1 do
    assert !skipped[m] "skipped message delivered";
  end;
  next_out := start_of(p) + count_of(p);
  frontier := frontier + count_of(p);
  if tail_live then
    if chain_tail = b then tail_live := false; endif;
  endif;
  free_block(b);
end;

-- An in-order packet hands its chain link to the cursor as it leaves.
procedure send_inorder(b: block_t);
begin
  cursor := next[b];
  next[b].valid := false;
  undefine next[b].block;
  send_packet(b);
end;

function ready_block(b: block_t): boolean;
begin
  return blocks[b].state = B_COMPLETE | blocks[b].state = B_TRUNCATED;
end;

function run_hit(): boolean;
begin
  return exists e: early_t do early[e].valid & early[e].start = frontier end;
end;

rule "release starts ring entry"
  !active & ring_count > 0 & (ring[0].marker | ready_block(ring[0].block))
==>
begin
  active := true;
  if ring[0].marker then
    assert frontier = ring[0].from "marker reached before the packets ahead of it left";
    assert ring[0].target >= next_out "marker moves the output back";
    if ring[0].target > next_out then
      for m := next_out to ring[0].target - 1 do
        assert skipped[m] "marker passes a message that was not skipped";
      end;
    endif;
    frontier := ring[0].target;
    next_out := ring[0].target;
    cursor.valid := false;
    undefine cursor.block;
  else
    send_inorder(ring[0].block);
  endif;
end;

rule "release run member"
  active & exists e: early_t do early[e].valid & early[e].start = frontier & ready_block(early[e].block) end
==>
var b: block_t;
begin
  for e: early_t do
    if early[e].valid & early[e].start = frontier then
      b := early[e].block;
      clear_early(e);
    endif;
  end;
  send_packet(b);
end;

rule "release chained packet"
  active & !run_hit() & cursor.valid & ready_block(cursor.block)
==>
begin
  send_inorder(cursor.block);
end;

rule "release ends ring entry"
  active & !run_hit() & !cursor.valid
==>
begin
  active := false;
  undefine cursor;
  ring_pop();
end;

-- START

startstate
begin
  for l: lane_t do
    reader[l].source := 0;
    reader[l].count := 0;
    undefine reader[l].entry;
    reader[l].end_valid := false;
    undefine reader[l].end_kind;
    inflight[l].count := 0;
    undefine inflight[l].block;
  end;
  synced := false;
  base := 0;
  for i: offset_t do seen[i] := false; end;
  for b: block_t do
    free_block(b);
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
  next_out := 0;
  for m: message_t do skipped[m] := false; end;
  tail_live := false;
end;

-- CHECKS

invariant "no early entry behind the frontier"
  forall e: early_t do !early[e].valid | early[e].start >= frontier end;

invariant "a skipped message has no accepted copy"
  forall m: message_t do forall b: block_t do
    !skipped[m] | blocks[b].state = B_FREE | blocks[b].state = B_DISCARDING | !(start_of(blocks[b].packet) <= m & m < start_of(blocks[b].packet) + count_of(blocks[b].packet))
  end end;

invariant "one live copy of a packet"
  forall a: block_t do forall b: block_t do
    a = b | blocks[a].state = B_FREE | blocks[b].state = B_FREE
    | blocks[a].state = B_DISCARDING | blocks[b].state = B_DISCARDING
    | blocks[a].packet != blocks[b].packet
  end end;

invariant "one early entry per start"
  forall e: early_t do forall f: early_t do
    e = f | !early[e].valid | !early[f].valid | early[e].start != early[f].start
  end end;

invariant "early entries hold their packets"
  forall e: early_t do
    !early[e].valid
    | blocks[early[e].block].state != B_FREE & blocks[early[e].block].state != B_DISCARDING
  end;

invariant "frontier never passes base"
  !synced | frontier <= base;

-- Once nothing is in flight, every message below base has left or was skipped.
invariant "nothing stranded below base"
  (exists l: lane_t do reader[l].count > 0 | reader[l].end_valid end)
  | ring_count > 0 | next_out = base;

liveness "stream settles"
  synced & base = MESSAGES & ring_count = 0
  & forall l: lane_t do reader[l].count = 0 & !reader[l].end_valid end;

cover "early copy passed by base and cut"
  exists b: block_t do blocks[b].state = B_TRUNCATED & blocks[b].early end;
cover "second copy accepted beside an unmarked one"
  exists a: block_t do exists b: block_t do
    blocks[a].state = B_DISCARDING & blocks[b].state = B_WRITING & blocks[a].packet = blocks[b].packet
  end end;
cover "packet chained behind a full ring" exists b: block_t do next[b].valid end;
cover "marker under release" active & ring[0].marker;
cover "two unfinished packets on one lane" exists l: lane_t do inflight[l].count = 2 end;
