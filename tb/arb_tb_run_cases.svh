  // RUN MEMBERS READ BEHIND THEIR WRITER
  localparam int RUN_TRIALS       = 6;
  localparam int RUN_CHANNEL      = 36;     // the long early packet and its filler
  localparam int RUN_SHARE        = 37;     // early packet holding the rest of the early share
  localparam int RUN_LOAD_CHANNEL = 24;     // four channels a lane from here
  localparam int RUN_LOAD         = 80;     // four-beat packets a lane
  localparam int RUN_AHEAD        = 12;     // packets a lane ahead of the member's header
  localparam int RUN_LEAD         = 20;     // core cycles the member's lane goes on before dec_ready rises
  localparam int RUN_PACE_BEATS   = 30;     // beats between idle lane cycles at the pace bound
  localparam int PAIR_TRIALS      = 4;
  localparam int PAIR_CHANNEL     = 38;     // and the next one
  localparam int PAIR_LOAD        = 20;
  localparam int CHAIN_TRIALS     = 2;
  localparam int CHAIN_CHANNEL    = 40;     // full ring, then the chained packet
  localparam int CHAIN_EARLY      = 41;     // and the next one, for the two aborted early packets
  localparam int CHAIN_RING_FILL  = 49;     // 32 ring slots, 16 packets inside the release side, one chained
  localparam int CHAIN_ABORT_AT   = 190;    // beats of the long early packet before the next start beat
  localparam int CHAIN_RISE       = 25;     // core cycles from the chained header to dec_ready high
  localparam int CHAIN_PAUSE      = 300;    // core cycles the chained packet's lane stays idle
  localparam int CHAIN_LOAD       = 70;     // four-beat packets on each of the other lanes

  int  free_minimum;
  bit  free_polling;
  bit  free_poll_busy;

  function automatic int run_load_channel(int position, int index);
    return RUN_LOAD_CHANNEL + 4 * position + index;
  endfunction

  // The register port is left to the poller until free_poll_busy falls.
  task automatic poll_free_blocks();
    bit [31:0] value;
    free_minimum = 256;
    while (free_polling) begin
      read_register(REG_FREE_BLOCKS, value);
      if (int'(value) < free_minimum) begin
        free_minimum = int'(value);
      end
    end
    free_poll_busy = 0;
  endtask

  // One idle lane cycle after every given number of beats. RUN_PACE_BEATS gives a line every 4.5 core cycles.
  // The hold changes on falling edges, so each idle passes exactly one rising edge.
  task automatic pace_bound(int lane, arb_packet packet, int beats = RUN_PACE_BEATS);
    forever begin
      wait_lane_cycles(lane, beats);
      if (packet.beats_sampled + 1 >= packet.send_beats) begin
        break;
      end
      wait_lane_fall(lane);
      lane_hold[lane] = 1;
      wait_lane_fall(lane);
      lane_hold[lane] = 0;
    end
  endtask

  // Refusals in order, early and beyond, then aborts of every lane and lost messages
  task automatic read_run_counts(output bit [31:0] counts[5]);
    bit [31:0] refused[3];
    bit [31:0] value;
    read_refusals(refused);
    foreach (refused[index]) begin
      counts[index] = refused[index];
    end
    counts[3] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(12'(arb_ref_model::CNT_ABORT + lane), value);
      counts[3] += value;
    end
    read_register(12'(arb_ref_model::CNT_LOST_MSGS), counts[4]);
  endtask

  function automatic int refusals(bit [31:0] counts_before[5], bit [31:0] counts_after[5]);
    return int'(counts_after[0] - counts_before[0]) + int'(counts_after[1] - counts_before[1])
           + int'(counts_after[2] - counts_before[2]);
  endfunction

  function automatic int left_before_end(arb_packet packet, int first);
    int found = outcome_of(packet, first);
    return found >= 0 && scoreboard.outcomes[found].start_time < packet.last_time;
  endfunction

  // A 192-beat early packet on one lane is overtaken by its four-beat filler on another, so the filler's
  // run meets it while its lane still sends it. The other three lanes send four-beat packets back to back on
  // four channels each, and a 192-beat early packet of another channel holds the rest of the early share.
  // dec_ready is low from the start of the load until a while after the member's header, and the member's
  // lane pauses after its first beats meanwhile, so the member is still being written long after the output
  // moves again. Each trial starts from a core reset with new lane phases.
  task automatic run_member_trial(int trial);
    int        lane        = random_below(4);
    int        filler_lane = (lane + 1 + random_below(3)) % 4;
    bit        paced       = trial % 2;
    int        stall       = random_range(150, 220);
    int        errors_before;
    int        first;
    int        sent = 0;
    int        delivered = 0;
    int        found;
    real       shift[4];
    bit [31:0] base;
    bit [31:0] share_base;
    bit [31:0] counts_before[5];
    bit [31:0] counts_after[5];
    arb_packet member;
    arb_packet filler;
    string     where = $sformatf("run member behind its writer, trial %0d", trial);

    for (int index = 0; index < 4; index++) begin
      shift[index]     = real'(random_below(2560)) / 1000.0;
      lane_slip[index] = shift[index];
    end
    core_reset();
    wait_ready(where);

    // Synchronize past the keys of earlier trials
    next_seq[RUN_CHANNEL] += 16;
    void'(send_next(0, RUN_CHANNEL, 1, 4));
    for (int position = 0; position < 3; position++) begin
      for (int index = 0; index < 4; index++) begin
        next_seq[run_load_channel(position, index)] += 16;
        void'(send_next(index % 2, run_load_channel(position, index), 1, 4));
      end
    end
    sync_channel(RUN_SHARE, next_seq[RUN_SHARE] + 16, 1, 1);
    drain(where);

    // Rest of the early share
    share_base = next_seq[RUN_SHARE];
    wait_taken(send_new((lane + 1) % 4, RUN_SHARE, share_base + 1, 1, 192));
    read_run_counts(counts_before);
    errors_before      = errors_so_far();
    first              = scoreboard.outcomes.size();
    model.space_checks = 0;

    // Load, the long early packet and its filler. The member's header comes six lane cycles before the
    // filler's, so the tracker always takes the member first.
    ready_percent  = 0;
    free_polling   = 1;
    free_poll_busy = 1;
    fork
      poll_free_blocks();
    join_none
    base   = next_seq[RUN_CHANNEL];
    member = send_new(lane, RUN_CHANNEL, base + 1, 1, 192, 4 * RUN_AHEAD - 6);
    for (int index = 0; index < RUN_LOAD; index++) begin
      for (int position = 0; position < 3; position++) begin
        int other = (lane + 1 + position) % 4;
        if (other == filler_lane && index == RUN_AHEAD) begin
          filler = send_new(filler_lane, RUN_CHANNEL, base, 1, 4);
        end
        void'(send_next(other, run_load_channel(position, index % 4), 1, 4));
        sent++;
      end
    end
    next_seq[RUN_CHANNEL] = base + 2;
    while (member.beats_sampled < 1) begin
      @(posedge core_clk);
    end
    wait_lane_fall(lane);
    lane_hold[lane] = 1;

    // Packets older than the filler fill the output while dec_ready is low, so the block begins to read the
    // member only after dec_ready rises, and its lane is held to the pace from then on. The lane goes on a
    // little before that.
    wait_core(stall - RUN_LEAD);
    wait_lane_fall(lane);
    lane_hold[lane] = 0;
    if (paced) begin
      fork
        pace_bound(lane, member);
      join_none
    end
    wait_core(RUN_LEAD);
    ready_percent = 100;
    wait_settled(2000, member, first);
    free_polling = 0;
    while (free_poll_busy) begin
      @(posedge core_clk);
    end

    // Judge
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      delivered += scoreboard.outcomes[index].channel >= RUN_LOAD_CHANNEL
                   && scoreboard.outcomes[index].channel < RUN_LOAD_CHANNEL + 12;
    end
    read_run_counts(counts_after);
    found = outcome_of(member, first);
    $display("%s (member on lane %0d%s, filler on lane %0d, dec_ready low until %0d cycles after its header, lane phases moved %.2f %.2f %.2f %.2f ns): FREE_BLOCKS minimum %0d, %0d of %0d packets of the other lanes left, refused %0d in order, %0d early, %0d beyond, member left %0d times with %0d of 192 beats, error %0d, %s its end",
             where, lane, paced ? " at the pace bound" : "", filler_lane, stall, shift[0], shift[1], shift[2],
             shift[3], free_minimum, delivered, sent, counts_after[0] - counts_before[0],
             counts_after[1] - counts_before[1], counts_after[2] - counts_before[2], times_left(member, first),
             found < 0 ? 0 : scoreboard.outcomes[found].length, found < 0 ? 0 : scoreboard.outcomes[found].error,
             left_before_end(member, first) ? "leaving before" : "after");
    if (delivered != sent) begin
      fail($sformatf("%s: %0d of %0d packets of the other lanes left", where, delivered, sent));
    end
    for (int index = 0; index < 3; index++) begin
      if (counts_after[index] != counts_before[index]) begin
        fail($sformatf("%s: %0d packets refused (%s)", where, counts_after[index] - counts_before[index],
                       counter_name(index == 0 ? 'h18 : index == 1 ? 'h17 : 'h16)));
      end
    end
    if (counts_after[3] != counts_before[3] || counts_after[4] != counts_before[4]) begin
      fail($sformatf("%s: CNT_ABORT rose by %0d and CNT_LOST_MSGS by %0d", where,
                     counts_after[3] - counts_before[3], counts_after[4] - counts_before[4]));
    end
    if (times_left(member, first) != 1 || times_left(filler, first) != 1) begin
      fail($sformatf("%s: %s left %0d times, its filler %0d times", where, member.name(), times_left(member, first),
                     times_left(filler, first)));
    end else if (scoreboard.outcomes[found].error || scoreboard.outcomes[found].length != 192) begin
      fail($sformatf("%s: %s left with %0d beats, dec_error %0d", where, member.name(),
                     scoreboard.outcomes[found].length, scoreboard.outcomes[found].error));
    end
    model.space_checks = 1;

    // Filler of the early share
    void'(send_new(filler_lane, RUN_SHARE, share_base, 1, 4));
    next_seq[RUN_SHARE] = share_base + 2;
    if (errors_so_far() != errors_before) begin
      recover_core(where);
      return;
    end
    check_all(where);
  endtask

  // Two channels each have a long early packet on a lane of its own, and their fillers come on the other two
  // lanes at about the same time, so both runs meet a member still being written. The two reservations leave
  // too little room for reading behind the writer, so the first run waits for its member's end. Only one run
  // can wait, and the second is read behind its writer. The filler lanes then carry short packets of
  // channels of their own.
  task automatic run_pair_trial(int trial);
    int        lengths[2];
    int        errors_before;
    int        first;
    int        sent = 0;
    int        delivered = 0;
    real       shift[4];
    bit [31:0] base[2];
    bit [31:0] counts_before[5];
    bit [31:0] counts_after[5];
    arb_packet member[2];
    arb_packet filler[2];
    string     where = $sformatf("two runs behind their writers, trial %0d", trial);

    for (int lane = 0; lane < 4; lane++) begin
      shift[lane]     = real'(random_below(2560)) / 1000.0;
      lane_slip[lane] = shift[lane];
    end
    core_reset();
    wait_ready(where);

    // Synchronize
    for (int run = 0; run < 2; run++) begin
      next_seq[PAIR_CHANNEL + run] += 16;
      void'(send_next(run, PAIR_CHANNEL + run, 1, 4));
      for (int index = 0; index < 2; index++) begin
        next_seq[run_load_channel(run, index)] += 16;
        void'(send_next(run, run_load_channel(run, index), 1, 4));
      end
    end
    drain(where);
    read_run_counts(counts_before);
    errors_before = errors_so_far();
    first         = scoreboard.outcomes.size();

    // Members on lanes 0 and 1, fillers on lanes 2 and 3
    for (int run = 0; run < 2; run++) begin
      lengths[run] = random_range(48, 192);
      base[run]    = next_seq[PAIR_CHANNEL + run];
      member[run]  = send_new(run, PAIR_CHANNEL + run, base[run] + 1, 1, lengths[run]);
    end
    while (member[0].beats_sampled < 1 || member[1].beats_sampled < 1) begin
      @(posedge core_clk);
    end
    for (int run = 0; run < 2; run++) begin
      filler[run] = send_new(run + 2, PAIR_CHANNEL + run, base[run], 1, 4, random_range(4, 8));
      next_seq[PAIR_CHANNEL + run] = base[run] + 2;
      for (int index = 0; index < PAIR_LOAD; index++) begin
        void'(send_next(run + 2, run_load_channel(run, index % 2), 1, 4));
        sent++;
      end
    end
    wait_settled(2000);

    // Judge
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      delivered += scoreboard.outcomes[index].channel >= RUN_LOAD_CHANNEL
                   && scoreboard.outcomes[index].channel < RUN_LOAD_CHANNEL + 8;
    end
    read_run_counts(counts_after);
    $display("%s (members of %0d and %0d beats, lane phases moved %.2f %.2f %.2f %.2f ns): %0d of %0d short packets left, members left %0d and %0d times, %s and %s their ends",
             where, lengths[0], lengths[1], shift[0], shift[1], shift[2], shift[3], delivered, sent,
             times_left(member[0], first), times_left(member[1], first),
             left_before_end(member[0], first) ? "leaving before" : "after",
             left_before_end(member[1], first) ? "before" : "after");
    if (delivered != sent || refusals(counts_before, counts_after) != 0 || counts_after[3] != counts_before[3]
        || counts_after[4] != counts_before[4]) begin
      fail($sformatf("%s: %0d of %0d short packets left, %0d refused, %0d aborts, %0d messages lost", where,
                     delivered, sent, refusals(counts_before, counts_after), counts_after[3] - counts_before[3],
                     counts_after[4] - counts_before[4]));
    end
    for (int run = 0; run < 2; run++) begin
      int found = outcome_of(member[run], first);
      if (times_left(member[run], first) != 1 || times_left(filler[run], first) != 1) begin
        fail($sformatf("%s: %s left %0d times, its filler %0d times", where, member[run].name(),
                       times_left(member[run], first), times_left(filler[run], first)));
      end else if (scoreboard.outcomes[found].error || scoreboard.outcomes[found].length != lengths[run]) begin
        fail($sformatf("%s: %s left with %0d beats, dec_error %0d", where, member[run].name(),
                       scoreboard.outcomes[found].length, scoreboard.outcomes[found].error));
      end
    end
    if (errors_so_far() != errors_before) begin
      recover_core(where);
      return;
    end
    check_all(where);
  endtask

  // CHAINED PACKET ACCEPTED BEHIND A DISCARD
  // A chained packet follows a discarded early packet on its lane while another lane's discard is walked.
  // dec_ready stays low until the chained header has been judged, which keeps the 32-slot ring full. The
  // chained packet's lane then pauses after its header. The sequencer reaches the chain while that packet
  // is still being written and the buffer is short of room, and its channel must wait for the packet's
  // end. A packet read behind its writer would fall behind the pace and be cut. If the release side takes
  // in more packets while dec_ready is low, the chained packet lands in the ring instead and the case
  // passes without its aim.
  task automatic chain_wait_trial(int trial);
    int        errors_before;
    int        first;
    int        sent = 0;
    int        delivered = 0;
    int        found;
    int        ring_left = 0;
    real       shift[4];
    bit [31:0] counts_before[5];
    bit [31:0] counts_after[5];
    arb_packet long_early;
    arb_packet short_early;
    arb_packet chained;
    arb_packet ring[$];
    string     where = $sformatf("chained packet behind a discard, trial %0d", trial);

    for (int lane = 0; lane < 4; lane++) begin
      shift[lane]     = real'(random_below(2560)) / 1000.0;
      lane_slip[lane] = shift[lane];
    end
    core_reset();
    wait_ready(where);

    // Synchronize
    for (int index = 0; index < 3; index++) begin
      next_seq[CHAIN_CHANNEL + index] += 16;
      void'(send_next(index % 2, CHAIN_CHANNEL + index, 1, 4));
    end
    for (int position = 0; position < 3; position++) begin
      for (int index = 0; index < 4; index++) begin
        next_seq[run_load_channel(position, index)] += 16;
        void'(send_next(index % 2, run_load_channel(position, index), 1, 4));
      end
    end
    drain(where);
    read_run_counts(counts_before);
    errors_before      = errors_so_far();
    first              = scoreboard.outcomes.size();
    model.space_checks = 0;

    // Full ring
    ready_percent = 0;
    for (int index = 0; index < CHAIN_RING_FILL; index++) begin
      ring.push_back(send_next(2, CHAIN_CHANNEL, 1, 2, 1));
    end
    wait_taken(ring[$], 6);

    // Two early packets cut by the next start beat on their lanes, at the same lane cycle
    long_early = make(CHAIN_EARLY, next_seq[CHAIN_EARLY] + 5, 1, 192);
    long_early.send_beats = CHAIN_ABORT_AT;
    send(0, long_early);
    short_early = make(CHAIN_EARLY + 1, next_seq[CHAIN_EARLY + 1] + 5, 1, 40);
    short_early.send_beats = 20;
    send(1, short_early, CHAIN_ABORT_AT - 20);
    chained = send_next(1, CHAIN_CHANNEL, 1, 192);

    // Load from the abort on
    for (int index = 0; index < CHAIN_LOAD; index++) begin
      for (int position = 0; position < 3; position++) begin
        int lane = position == 0 ? 0 : position + 1;
        void'(send_next(lane, run_load_channel(position, index % 4), 1, 4,
                        index == 0 && position > 0 ? CHAIN_ABORT_AT : 0));
        sent++;
      end
    end

    // Pause the chained packet's lane, then let the output go
    while (chained.beats_sampled < 1) begin
      @(posedge core_clk);
    end
    wait_lane_fall(1);
    lane_hold[1] = 1;
    wait_core(CHAIN_RISE);
    ready_percent = 100;
    wait_core(CHAIN_PAUSE - CHAIN_RISE);
    wait_lane_fall(1);
    lane_hold[1] = 0;
    wait_settled(2000, chained, first);

    // Judge
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      delivered += scoreboard.outcomes[index].channel >= RUN_LOAD_CHANNEL
                   && scoreboard.outcomes[index].channel < RUN_LOAD_CHANNEL + 12;
    end
    foreach (ring[index]) begin
      ring_left += times_left(ring[index], first) == 1;
    end
    read_run_counts(counts_after);
    found = outcome_of(chained, first);
    $display("%s (lane phases moved %.2f %.2f %.2f %.2f ns): %0d of %0d load packets left, ring packets left %0d of %0d, refused %0d, CNT_ABORT rose by %0d, CNT_LOST_MSGS by %0d, chained packet left %0d times with %0d of 192 beats, error %0d",
             where, shift[0], shift[1], shift[2], shift[3], delivered, sent, ring_left, CHAIN_RING_FILL,
             refusals(counts_before, counts_after), counts_after[3] - counts_before[3],
             counts_after[4] - counts_before[4], times_left(chained, first),
             found < 0 ? 0 : scoreboard.outcomes[found].length, found < 0 ? 0 : scoreboard.outcomes[found].error);
    if (delivered != sent || refusals(counts_before, counts_after) != 0) begin
      fail($sformatf("%s: %0d of %0d load packets left, %0d refused", where, delivered, sent,
                     refusals(counts_before, counts_after)));
    end
    if (ring_left != CHAIN_RING_FILL) begin
      fail($sformatf("%s: %0d of %0d ring packets left once", where, ring_left, CHAIN_RING_FILL));
    end
    if (counts_after[3] - counts_before[3] != 2 || counts_after[4] != counts_before[4]) begin
      fail($sformatf("%s: CNT_ABORT rose by %0d for two aborted early packets, CNT_LOST_MSGS by %0d", where,
                     counts_after[3] - counts_before[3], counts_after[4] - counts_before[4]));
    end
    if (times_left(chained, first) != 1) begin
      fail($sformatf("%s: %s left %0d times", where, chained.name(), times_left(chained, first)));
    end else if (scoreboard.outcomes[found].error || scoreboard.outcomes[found].length != 192) begin
      fail($sformatf("%s: %s left with %0d beats, dec_error %0d", where, chained.name(),
                     scoreboard.outcomes[found].length, scoreboard.outcomes[found].error));
    end
    model.space_checks = 1;
    if (errors_so_far() != errors_before) begin
      recover_core(where);
      return;
    end
    check_all(where);
  endtask

  task automatic run_member_cases();
    for (int trial = 0; trial < RUN_TRIALS; trial++) begin
      run_member_trial(trial);
    end
    for (int trial = 0; trial < PAIR_TRIALS; trial++) begin
      run_pair_trial(trial);
    end
    for (int trial = 0; trial < CHAIN_TRIALS; trial++) begin
      chain_wait_trial(trial);
    end
  endtask
