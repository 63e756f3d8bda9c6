class arb_ref_model;

  // Numbered like the counters from CNT_INORDER on, so a verdict's counter is 'h10 + verdict.
  typedef enum int {
    V_INORDER,
    V_EARLY,
    V_DUPLICATE,
    V_PARTIAL,
    V_HEARTBEAT,
    V_TOO_LONG,
    V_BEYOND,
    V_EARLY_FULL,
    V_INORDER_FULL,
    V_BAD_CHANNEL,
    V_UNSYNCED,
    V_UNMARKED,
    V_PASSED,
    V_SKIPPED,
    V_REFUSED
  } verdict_e;

  // SIZES
  localparam int WINDOW       = 224;
  localparam int BLOCKS       = 256;
  localparam int RESERVE      = 24;     // blocks held back for each packet being written
  localparam int EARLY_BLOCKS = 48;
  localparam int EARLY_SLOTS  = 64;
  localparam int RING_SLOTS   = 32;

  // COUNTER ADDRESSES
  localparam int CNT_INORDER      = 'h10;
  localparam int CNT_OUTPUT       = 'h1B;
  localparam int CNT_LOST_MSGS    = 'h1C;
  localparam int CNT_SKIPPED_MSGS = 'h1D;
  localparam int CNT_FRAMES_LOST  = 'h20;
  localparam int CNT_OVERFLOW     = 'h24;
  localparam int CNT_ABORT        = 'h28;
  localparam int CNT_ORPHAN       = 'h2C;

  int channels = 64;
  bit space_checks = 1;
  bit loose[256] = '{default: 0};       // outcome open, checked by the test itself

  // CHANNEL STATE
  bit         synced           [256];
  bit [31:0]  base             [256];
  bit [223:0] seen             [256];   // bit i is message base + i
  bit         started          [256];   // release frontier known
  bit [31:0]  frontier         [256];   // next message to leave
  int         ring_count       [256];
  int         inorder_accepted [256];
  int         inorder_delivered[256];
  bit [31:0]  marker_target    [256][$];
  int         marker_after     [256][$];
  arb_packet  waiting[bit [39:0]];      // accepted and not yet delivered, by {channel, seq}

  // BUFFER SPACE
  int held_blocks;
  int writing;
  int early_held;
  int early_writing;
  int early_entries;
  int accepted_total;

  // LANE STATE
  bit frame_valid[4];
  int last_frame [4];

  // EXPECTED REGISTERS
  longint unsigned low [int];
  longint unsigned high[int];
  bit              loss_valid;
  bit [7:0]        loss_channel;
  bit [31:0]       loss_seq;

  function new();
    reset_core();
  endfunction

  function void reset_core();
    for (int c = 0; c < 256; c++) begin
      synced[c]            = 0;
      base[c]              = 0;
      seen[c]              = 0;
      started[c]           = 0;
      frontier[c]          = 0;
      ring_count[c]        = 0;
      inorder_accepted[c]  = 0;
      inorder_delivered[c] = 0;
      marker_target[c].delete();
      marker_after[c].delete();
    end
    waiting.delete();
    held_blocks    = 0;
    writing        = 0;
    early_held     = 0;
    early_writing  = 0;
    early_entries  = 0;
    accepted_total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      frame_valid[lane] = 0;
    end
    for (int address = 'h10; address < 'h30; address++) begin
      low[address]  = 0;
      high[address] = 0;
    end
    loss_valid   = 0;
    loss_channel = 0;
    loss_seq     = 0;
  endfunction

  // COUNTERS
  function void count(int address, longint unsigned amount = 1);
    low[address]  += amount;
    high[address] += amount;
  endfunction

  // Widens the expected range where the specification leaves the outcome open.
  function void allow(int address, longint unsigned amount = 1);
    high[address] += amount;
  endfunction

  function void frame_check(int lane, int frame);
    if (frame_valid[lane]) begin
      count(CNT_FRAMES_LOST + lane, (frame - last_frame[lane] - 1) & 7);
    end
    frame_valid[lane] = 1;
    last_frame[lane]  = frame;
  endfunction

  // SPACE
  function int unreserved();
    return BLOCKS - held_blocks - RESERVE * writing;
  endfunction

  function bit inorder_space();
    return !space_checks || unreserved() >= RESERVE;
  endfunction

  function bit early_space();
    if (!space_checks) begin
      return 1;
    end
    return unreserved() >= RESERVE
        && early_held + RESERVE * early_writing + RESERVE <= EARLY_BLOCKS
        && early_entries < EARLY_SLOTS;
  endfunction

  // WINDOW RULES
  // The offset is signed and offset + n is taken without a 32-bit wrap, so a positive offset whose end
  // passes 2^31 is beyond the window and never wholly below it.
  function verdict_e classify(int c, bit [31:0] seq, int n);
    bit [31:0]  offset = seq - base[c];
    longint     start  = longint'($signed(offset));
    bit [223:0] mask;
    if (start + n <= 0) begin
      return V_DUPLICATE;
    end
    if (start < 0) begin
      return V_PARTIAL;
    end
    if (start + n > WINDOW) begin
      return V_BEYOND;
    end
    mask = ((224'b1 << n) - 1) << offset;
    if ((seen[c] & mask) == mask) begin
      return V_DUPLICATE;
    end
    if ((seen[c] & mask) != 0) begin
      return V_PARTIAL;
    end
    if (offset == 0) begin
      return inorder_space() ? V_INORDER : V_INORDER_FULL;
    end
    return early_space() ? V_EARLY : V_EARLY_FULL;
  endfunction

  // Find-first-missing: base moves over every message already seen.
  function void advance(int c);
    int step = 0;
    while (step < WINDOW && seen[c][step]) begin
      step++;
    end
    base[c] += step;
    seen[c] = seen[c] >> step;
  endfunction

  function verdict_e header(arb_packet packet);
    verdict_e verdict;
    int       c = packet.channel;
    frame_check(packet.lane, packet.frame);
    if (c >= channels) begin
      verdict = V_BAD_CHANNEL;
    end else if (packet.count == 0) begin
      verdict = V_HEARTBEAT;
    end else if (packet.count > WINDOW) begin
      verdict = V_TOO_LONG;
    end else if (!synced[c]) begin
      if (packet.lane >= 2) begin
        verdict = V_UNSYNCED;
      end else begin
        verdict = inorder_space() ? V_INORDER : V_INORDER_FULL;
      end
      if (verdict == V_INORDER) begin
        synced[c]   = 1;
        base[c]     = packet.seq;
        seen[c]     = 0;
        started[c]  = 1;
        frontier[c] = packet.seq;
      end
    end else begin
      verdict = classify(c, packet.seq, packet.count);
    end
    packet.verdict = int'(verdict);
    count(CNT_INORDER + int'(verdict));
    if (verdict == V_INORDER || verdict == V_EARLY) begin
      accept(packet, verdict == V_EARLY);
    end else begin
      packet.state = arb_packet::STATE_DROPPED;
    end
    return verdict;
  endfunction

  function void accept(arb_packet packet, bit early);
    int        c      = packet.channel;
    bit [31:0] offset = packet.seq - base[c];
    seen[c] |= ((224'b1 << packet.count) - 1) << offset;
    if (!early) begin
      advance(c);
      inorder_accepted[c]++;
      packet.ring = ring_count[c] < RING_SLOTS;
      if (packet.ring) begin
        ring_count[c]++;
      end
    end else begin
      early_writing++;
      early_entries++;
    end
    packet.early = early;
    packet.state = arb_packet::STATE_WRITING;
    packet.stamp = accepted_total % 4096;
    accepted_total++;
    writing++;
    waiting[{8'(c), packet.seq}] = packet;
  endfunction

  // The end beat has been written: the reservation shrinks to the blocks used.
  function void complete(arb_packet packet);
    if (packet.state != arb_packet::STATE_WRITING) begin
      return;
    end
    packet.state = arb_packet::STATE_COMPLETE;
    writing--;
    held_blocks += packet.held_blocks();
    if (packet.early) begin
      early_writing--;
      early_held += packet.held_blocks();
    end
  endfunction

  // ABORTS
  function void truncate(arb_packet packet);
    packet.truncated = 1;
    count(CNT_LOST_MSGS, packet.count);
    loss_valid   = 1;
    loss_channel = 8'(packet.channel);
    loss_seq     = packet.seq;
    complete(packet);
  endfunction

  // Lane reset, timeout or a start beat inside the packet, after beats_sampled beats.
  function verdict_e abort(arb_packet packet);
    int        c = packet.channel;
    bit [31:0] offset;
    count(CNT_ABORT + packet.lane);
    if (packet.state != arb_packet::STATE_WRITING) begin
      return verdict_e'(packet.verdict);
    end
    if (!packet.early) begin
      truncate(packet);
      return V_PASSED;
    end
    offset = packet.seq - base[c];
    if ($signed(offset) > 0) begin
      seen[c] &= ~(((224'b1 << packet.count) - 1) << offset);
      waiting.delete({8'(c), packet.seq});
      packet.state = arb_packet::STATE_DROPPED;
      writing--;
      early_writing--;
      early_entries--;
      return V_UNMARKED;
    end
    truncate(packet);
    return V_PASSED;
  endfunction

  // SKIP COMMAND
  function verdict_e skip(int c, bit [31:0] value);
    bit [31:0] target;
    int        first = 0;
    // Two free slots are needed, so a marker never becomes the last entry of a full ring.
    if (ring_count[c] >= RING_SLOTS - 1) begin
      return V_REFUSED;
    end
    if (!synced[c] || seen[c] == 0) begin
      synced[c] = 1;
      base[c]   = value;
      seen[c]   = 0;
      target    = value;
    end else begin
      while (!seen[c][first]) begin
        first++;
      end
      count(CNT_SKIPPED_MSGS, first);
      target  = base[c] + first;
      base[c] = target;
      seen[c] = seen[c] >> first;
      advance(c);
    end
    if (!started[c]) begin
      started[c]  = 1;
      frontier[c] = target;
    end else begin
      marker_target[c].push_back(target);
      marker_after[c].push_back(inorder_accepted[c]);
      ring_count[c]++;
    end
    return V_SKIPPED;
  endfunction

  // RELEASE ORDER
  function void apply_markers(int c);
    while (marker_after[c].size() > 0 && marker_after[c][0] <= inorder_delivered[c]) begin
      frontier[c] = marker_target[c].pop_front();
      void'(marker_after[c].pop_front());
      ring_count[c]--;
    end
  endfunction

  // Returns the accepted packet that must leave next on the channel if it starts at seq, else null with
  // the reason in problem.
  function arb_packet release_next(int c, bit [31:0] seq, int n, output string problem);
    arb_packet packet;
    problem = "";
    apply_markers(c);
    if (!started[c]) begin
      problem = "channel was never synchronized";
      return null;
    end
    if (seq != frontier[c]) begin
      problem = $sformatf("out of sequence, message %0d must leave next", frontier[c]);
      return null;
    end
    if (!waiting.exists({8'(c), seq})) begin
      problem = "no accepted packet starts there";
      return null;
    end
    packet = waiting[{8'(c), seq}];
    if (packet.count != n) begin
      problem = $sformatf("accepted packet has count %0d", packet.count);
      return null;
    end
    return packet;
  endfunction

  function void delivered(arb_packet packet);
    int c = packet.channel;
    complete(packet);
    waiting.delete({8'(c), packet.seq});
    frontier[c] += packet.count;
    packet.state = arb_packet::STATE_DELIVERED;
    held_blocks -= packet.held_blocks();
    if (packet.early) begin
      early_held -= packet.held_blocks();
      early_entries--;
    end else begin
      inorder_delivered[c]++;
      if (packet.ring) begin
        ring_count[c]--;
      end
    end
    count(CNT_OUTPUT);
  endfunction

  function int pending();
    int total = 0;
    foreach (waiting[key]) begin
      if (!loose[waiting[key].channel]) begin
        total++;
      end
    end
    return total;
  endfunction

  // Drops what the model holds for a channel whose outcome the test judged itself.
  function void forget(int c);
    bit [39:0] keys[$];
    foreach (waiting[key]) begin
      if (waiting[key].channel == c) begin
        keys.push_back(key);
      end
    end
    foreach (keys[index]) begin
      waiting.delete(keys[index]);
    end
    ring_count[c]        = 0;
    inorder_accepted[c]  = 0;
    inorder_delivered[c] = 0;
    marker_target[c].delete();
    marker_after[c].delete();
    recount();
  endfunction

  function void recount();
    held_blocks   = 0;
    writing       = 0;
    early_held    = 0;
    early_writing = 0;
    early_entries = 0;
    foreach (waiting[key]) begin
      arb_packet packet = waiting[key];
      if (packet.state == arb_packet::STATE_WRITING) begin
        writing++;
        early_writing += packet.early;
      end else begin
        held_blocks += packet.held_blocks();
        early_held  += packet.early ? packet.held_blocks() : 0;
      end
      early_entries += packet.early;
    end
  endfunction

  // Takes a channel's state from its registers after a phase the model could not follow.
  function void adopt(int c, bit is_synced, bit [31:0] value);
    synced[c]   = is_synced;
    started[c]  = is_synced;
    base[c]     = value;
    seen[c]     = 0;
    frontier[c] = value;
  endfunction

endclass
