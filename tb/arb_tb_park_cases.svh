  // SECOND RUN MEMBER BEHIND A PARKED RUN
  localparam int PARK_TRIALS        = 1;      // each variant, unless +park_trials says otherwise
  localparam int PARK_EARLY_CHANNEL = 40;     // early packet held for its filler throughout
  localparam int PARK_CHAIN_CHANNEL = 41;     // full ring, then the chained packet
  localparam int PARK_RUN_CHANNEL   = 42;     // second early packet and its filler
  localparam int PARK_RING_FILL     = 56;     // four-beat packets ahead of the chained one
  localparam int PARK_CHAIN_DELAY   = 40;     // core cycles from the last ring header to the chained packet
  localparam int PARK_RISE          = 25;     // core cycles from the chained header to dec_ready high
  localparam int PARK_TAKEN         = 176;    // beats of the chained packet before the second early packet
  localparam int PARK_FILLER_GAP    = 4;      // lane cycles from the second early packet to its filler
  localparam int PARK_LOAD          = 120;    // four-beat packets on each of lanes 1 to 3
  localparam int PARK_PACE_BEATS    = 24;

  bit [63:0] park_random;

  // Refusals, aborts of every lane and lost messages as in the run cases, then the loss record
  task automatic read_park_counts(output bit [31:0] counts[7]);
    bit [31:0] run_counts[5];
    read_run_counts(run_counts);
    foreach (run_counts[index]) begin
      counts[index] = run_counts[index];
    end
    read_register(REG_LOSS_CHANNEL, counts[5]);
    read_register(REG_LOSS_SEQ, counts[6]);
  endtask

  // Lane 3's early packet holds 24 blocks for the whole trial. With dec_ready low, lane 2 fills the ring of
  // a second channel and lane 1 then sends a 192-beat packet of that channel, which is chained. dec_ready
  // rises soon after its header, so the chained packet's turn comes while lane 1 still sends it, and beside
  // the held blocks its channel waits for its end. Late in that packet lane 0 sends a 192-beat early packet
  // of a third channel and lane 3 its filler, so the filler's run meets a member still being written while
  // the first channel waits. Lanes 1 to 3 then send four-beat packets back to back on four channels each.
  // With after_chained set, the early packet and its filler wait until the chained packet has left.
  task automatic park_trial(string where, bit paced, bit after_chained);
    int        errors_before;
    int        first;
    int        missing = 0;
    int        repeated = 0;
    int        chained_found;
    int        member_found;
    int        times[bit [55:0]];
    int        found_at[bit [55:0]];
    bit        stopped[256];
    string     refused_names = "";
    real       ppm[4];
    real       shift[4];
    bit [63:0] saved_random;
    bit [31:0] early_base;
    bit [31:0] run_base;
    bit [31:0] counts_before[7];
    bit [31:0] counts_after[7];
    arb_packet chained;
    arb_packet member;
    arb_packet filler;
    arb_packet last;
    arb_packet sent[$];

    // Draws
    saved_random = random_state;
    random_state = park_random;
    for (int lane = 0; lane < 4; lane++) begin
      ppm[lane]   = real'(random_range(10, 500)) / 10.0;
      shift[lane] = real'(random_below(2560)) / 1000.0;
    end
    park_random  = random_state;
    random_state = saved_random;

    // Lane rates and phases
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD * core_period * 0.85 / (1.0 + ppm[lane] * 1.0e-6);
      lane_slip[lane]   = shift[lane];
    end
    core_reset();
    wait_ready(where);
    watchdog_ns += 100_000;

    // Synchronize
    hold_skip(PARK_EARLY_CHANNEL, where);
    hold_skip(PARK_CHAIN_CHANNEL, where);
    hold_skip(PARK_RUN_CHANNEL, where);
    for (int position = 0; position < 3; position++) begin
      for (int index = 0; index < 4; index++) begin
        hold_skip(run_load_channel(position, index), where);
      end
    end

    // Held early packet
    early_base = next_seq[PARK_EARLY_CHANNEL];
    wait_taken(send_new(3, PARK_EARLY_CHANNEL, early_base + 1, 1, 192));
    expect_register(REG_FREE_BLOCKS, 232, {where, ": FREE_BLOCKS"});
    read_park_counts(counts_before);
    errors_before      = errors_so_far();
    first              = scoreboard.outcomes.size();
    model.space_checks = 0;
    free_polling       = 1;
    free_poll_busy     = 1;
    fork
      poll_free_blocks();
    join_none

    // Full ring, then the chained packet
    ready_percent = 0;
    for (int index = 0; index < PARK_RING_FILL; index++) begin
      last = send_next(2, PARK_CHAIN_CHANNEL, 1, 4);
      sent.push_back(last);
    end
    wait_header(last);
    wait_core(PARK_CHAIN_DELAY);
    chained = send_next(1, PARK_CHAIN_CHANNEL, 1, 192);
    sent.push_back(chained);
    wait_header(chained);
    wait_core(PARK_RISE);
    ready_percent = 100;

    // Load on lanes 1 and 2
    while (chained.beats_sampled < PARK_TAKEN) begin
      @(posedge core_clk);
    end
    for (int index = 0; index < PARK_LOAD; index++) begin
      for (int position = 0; position < 2; position++) begin
        sent.push_back(send_next(position + 1, run_load_channel(position, index % 4), 1, 4));
      end
    end
    if (after_chained) begin
      while (times_left(chained, first) == 0 && output_quiet < 2000) begin
        wait_core(4);
      end
    end

    // Second early packet, its filler and the load on lane 3
    run_base = next_seq[PARK_RUN_CHANNEL];
    member   = send_new(0, PARK_RUN_CHANNEL, run_base + 1, 1, 192);
    if (paced) begin
      fork
        pace_bound(0, member, PARK_PACE_BEATS);
      join_none
    end
    filler = send_new(3, PARK_RUN_CHANNEL, run_base, 1, 4, PARK_FILLER_GAP);
    next_seq[PARK_RUN_CHANNEL] = run_base + 2;
    sent.push_back(member);
    sent.push_back(filler);
    for (int index = 0; index < PARK_LOAD; index++) begin
      sent.push_back(send_next(3, run_load_channel(2, index % 4), 1, 4));
    end
    wait_settled(2000, member, first);
    free_polling = 0;
    while (free_poll_busy) begin
      @(posedge core_clk);
    end

    // Judge. A refused in-order packet stops its channel, so the first packet of each channel that never
    // left names the refusal.
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      if (!times.exists(scoreboard.outcomes[index].key)) begin
        found_at[scoreboard.outcomes[index].key] = index;
      end
      times[scoreboard.outcomes[index].key]++;
    end
    foreach (sent[index]) begin
      int channel = sent[index].channel;
      if (!times.exists(sent[index].key())) begin
        missing++;
        if (!stopped[channel]) begin
          refused_names = {refused_names, $sformatf(" ch %0d seq %0d;", channel, sent[index].seq)};
        end
        stopped[channel] = 1;
      end else if (times[sent[index].key()] > 1) begin
        repeated++;
      end
    end
    read_park_counts(counts_after);
    chained_found = outcome_of(chained, first);
    member_found  = outcome_of(member, first);
    $display("%s (lanes %.1f %.1f %.1f %.1f ppm fast, phases moved %.2f %.2f %.2f %.2f ns): CNT_INORDER_FULL +%0d, CNT_EARLY_FULL +%0d, CNT_BEYOND +%0d, FREE_BLOCKS minimum %0d, chained packet left with %0d of 192 beats, early packet with %0d, %0d of %0d packets never left, first of each channel:%s",
             where, ppm[0], ppm[1], ppm[2], ppm[3], shift[0], shift[1], shift[2], shift[3],
             counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
             counts_after[2] - counts_before[2], free_minimum,
             chained_found < 0 ? 0 : scoreboard.outcomes[chained_found].length,
             member_found < 0 ? 0 : scoreboard.outcomes[member_found].length, missing, sent.size(),
             missing == 0 ? " none" : refused_names);
    if (missing != 0 || repeated != 0) begin
      fail($sformatf("%s: %0d of %0d packets never left, %0d left more than once", where, missing, sent.size(),
                     repeated));
    end
    for (int index = 0; index < 3; index++) begin
      if (counts_after[index] != counts_before[index]) begin
        fail($sformatf("%s: %0d packets refused (%s)", where, counts_after[index] - counts_before[index],
                       counter_name(index == 0 ? 'h18 : index == 1 ? 'h17 : 'h16)));
      end
    end
    if (counts_after[3] != counts_before[3] || counts_after[4] != counts_before[4]
        || counts_after[5] != counts_before[5] || counts_after[6] != counts_before[6]) begin
      fail($sformatf("%s: CNT_ABORT rose by %0d, CNT_LOST_MSGS by %0d, LOSS_CHANNEL %h to %h, LOSS_SEQ %0d to %0d",
                     where, counts_after[3] - counts_before[3], counts_after[4] - counts_before[4],
                     counts_before[5], counts_after[5], counts_before[6], counts_after[6]));
    end
    foreach (sent[index]) begin
      int found = found_at.exists(sent[index].key()) ? found_at[sent[index].key()] : -1;
      if (found >= 0 && (scoreboard.outcomes[found].error
                         || scoreboard.outcomes[found].length != sent[index].beats)) begin
        fail($sformatf("%s: %s left with %0d beats, dec_error %0d", where, sent[index].name(),
                       scoreboard.outcomes[found].length, scoreboard.outcomes[found].error));
      end
    end
    model.space_checks = 1;
    if (errors_so_far() != errors_before) begin
      recover_core(where);
      return;
    end

    // Filler of the held early packet
    void'(send_new(2, PARK_EARLY_CHANNEL, early_base, 1, 4));
    next_seq[PARK_EARLY_CHANNEL] = early_base + 2;
    check_all(where);
  endtask

  task automatic park_cases();
    int    trials        = PARK_TRIALS;
    bit    after_chained = $test$plusargs("park_after_chained");
    string variant       = after_chained ? ", run sent after the chained packet left" : "";
    void'($value$plusargs("park_trials=%d", trials));
    park_random = 64'h8CB9_2BA7_2F3D_8DD7 ^ 64'(seed);
    expect_register(REG_TIMEOUT, 4096, "TIMEOUT");

    for (int trial = 0; trial < trials; trial++) begin
      park_trial($sformatf("second run behind a parked one, back to back%s, trial %0d", variant, trial), 0,
                 after_chained);
      park_trial($sformatf("second run behind a parked one, at the pace%s, trial %0d", variant, trial), 1,
                 after_chained);
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD;
    end
  endtask
