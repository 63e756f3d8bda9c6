  // SPACE AT FULL LANES
  localparam int        RESERVE_TRIALS       = 4;
  localparam int        STALL_CHANNEL        = 24;     // plus the stalled lane
  localparam int        HEALTHY_CHANNEL      = 32;     // four channels a lane from here
  localparam int        STALL_REOPEN         = 400;    // core cycles past TIMEOUT before a stopped clock runs again

  function automatic int healthy_channel(int lane, int index);
    return HEALTHY_CHANNEL + 4 * lane + index;
  endfunction

  function automatic int errors_so_far();
    return errors + scoreboard.errors;
  endfunction

  // Refusals for space and for the window
  task automatic read_refusals(output bit [31:0] counts[3]);
    read_register(REG_CNT_INORDER_FULL, counts[0]);
    read_register(REG_CNT_EARLY_FULL, counts[1]);
    read_register(REG_CNT_BEYOND, counts[2]);
  endtask

  function automatic int times_left(arb_packet packet, int first);
    int total = 0;
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      total += scoreboard.outcomes[index].key == packet.key();
    end
    return total;
  endfunction

  function automatic int outcome_of(arb_packet packet, int first);
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      if (scoreboard.outcomes[index].key == packet.key()) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Drain reports every packet left behind, which after a refusal is hundreds. This wait stops once the
  // output has been quiet for long instead, and the case counts what is missing.
  task automatic wait_settled(int quiet, arb_packet packet = null, int first = 0, int limit = 40000);
    int waited = 0;
    wait_lanes();
    while ((model.pending() > 0 || scoreboard.in_packet || output_quiet < 30
            || (packet != null && times_left(packet, first) == 0))
           && output_quiet < quiet && waited < limit) begin
      wait_core(16);
      waited += 16;
    end
  endtask

  // A failed case leaves channels stopped behind refused packets, so the core is reset before the next one.
  task automatic recover_core(string where);
    int shown = 0;
    foreach (model.waiting[key]) begin
      if (shown < 4 && !model.loose[model.waiting[key].channel]) begin
        $display("  not left: %s", model.waiting[key].name());
        shown++;
      end
    end
    $display("%s: core reset after the failure", where);
    model.loose        = '{default: 0};
    model.space_checks = 1;
    core_reset();
    wait_ready(where);
  endtask

  // IN-ORDER PACKETS AGAINST EARLY ONES
  // Two 192-beat early packets wait on one channel while every lane sends six back-to-back 192-beat packets
  // of its own channel. The filler of the early packets follows the second or third packet of one lane.
  task automatic reserve_trial(int trial, output bit passed);
    int        early_channel = 43 + trial;
    int        filler_lane   = random_below(4);
    int        filler_after  = random_range(2, 3);
    int        errors_before;
    int        first;
    int        delivered = 0;
    real       shift[4];
    bit [31:0] base;
    bit [31:0] refused_before;
    bit [31:0] refused_after;
    string     where = $sformatf("in-order space, trial %0d", trial);

    // Each trial starts from a core reset with new lane phases. Earlier cases of the run leave channels that
    // the bench no longer tracks, some with packets beyond their window.
    for (int lane = 0; lane < 4; lane++) begin
      shift[lane]      = real'(random_below(2560)) / 1000.0;
      lane_slip[lane]  = shift[lane];
    end
    core_reset();
    wait_ready(where);

    // Synchronize
    sync_channel(early_channel, next_seq[early_channel], 0, 1);
    for (int lane = 0; lane < 4; lane++) begin
      void'(send_next(lane % 2, lane * 8 + trial, 1, 4));
    end
    drain(where);
    base = next_seq[early_channel];
    read_register(REG_CNT_INORDER_FULL, refused_before);
    errors_before = errors_so_far();
    first         = scoreboard.outcomes.size();

    // Early packets, each settled
    for (int offset = 1; offset <= 6; offset++) begin
      wait_taken(send_new(0, early_channel, base + offset, 1, 192));
    end

    // Four full lanes and the filler
    model.space_checks = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 6; index++) begin
        void'(send_next(lane, lane * 8 + trial, random_range(1, 30), 192));
        if (lane == filler_lane && index + 1 == filler_after) begin
          void'(send_new(lane, early_channel, base, 1, 4));
        end
      end
    end
    wait_settled(2000);
    model.space_checks      = 1;
    next_seq[early_channel] = base + 3;

    // Judge
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      delivered += scoreboard.outcomes[index].channel == early_channel
                   || scoreboard.outcomes[index].channel % 8 == trial && scoreboard.outcomes[index].channel < 32;
    end
    read_register(REG_CNT_INORDER_FULL, refused_after);
    $display("%s: lane phases moved %.2f %.2f %.2f %.2f ns, filler on lane %0d after %0d packets, %0d in-order refused, %0d of 27 left",
             where, shift[0], shift[1], shift[2], shift[3], filler_lane, filler_after, refused_after - refused_before,
             delivered);
    if (refused_after != refused_before || delivered != 27) begin
      fail($sformatf("%s: %0d in-order packets refused, %0d of 27 packets left", where, refused_after - refused_before,
                     delivered));
    end
    passed = errors_so_far() == errors_before;
  endtask

  task automatic reserve_cases();
    bit passed;
    for (int trial = 0; trial < RESERVE_TRIALS; trial++) begin
      reserve_trial(trial, passed);
    end
    if (passed) begin
      check_all("in-order space");
    end else begin
      recover_core("in-order space");
    end
  endtask

  // LANE STALLS UNDER A CUT-THROUGH PACKET
  typedef enum int {STALL_VALID_LOW, STALL_CLOCK_STOP, STALL_SLOW_BEATS} stall_kind_e;

  // The stalled lanes' channels and the healthy ones, each with one in-order packet from lane 0 or 1, which
  // also synchronizes them after a core reset.
  task automatic stall_sync(string where);
    for (int lane = 0; lane < 4; lane++) begin
      void'(send_next(lane % 2, STALL_CHANNEL + lane, 1, 4));
      for (int index = 0; index < 4; index++) begin
        void'(send_next(lane % 2, healthy_channel(lane, index), 1, 4));
      end
    end
    drain(where);
  endtask

  // One beat every spacing lane cycles. The hold changes on falling edges, so each opening passes exactly one
  // rising edge, and it ends with the last beat, before the lane counts as idle.
  task automatic pace_lane(int lane, arb_packet packet, int spacing);
    for (int beat = 0; beat < packet.send_beats; beat++) begin
      if (beat > 0) begin
        wait_lane_cycles(lane, spacing - 1);
      end
      wait_lane_fall(lane);
      lane_hold[lane] = 0;
      wait_lane_fall(lane);
      lane_hold[lane] = 1;
    end
    lane_hold[lane] = 0;
  endtask

  // The block is idle, so the stalled lane's packet cuts through. The other three lanes then send 4-beat
  // packets back to back on four channels each, healthy packets a lane. Only they are judged by refusals.
  task automatic stall_case(string where, stall_kind_e kind, int lane, int beats, int taken, int spacing,
                            int healthy);
    int        channel = STALL_CHANNEL + lane;
    int        errors_before;
    int        first;
    int        found;
    int        sent = 0;
    int        delivered = 0;
    bit [31:0] timeout;
    bit [31:0] refused_before[3];
    bit [31:0] refused_after[3];
    int        refused[3];
    arb_packet packet;

    stall_sync(where);
    read_register(REG_TIMEOUT, timeout);
    read_refusals(refused_before);
    errors_before        = errors_so_far();
    first                = scoreboard.outcomes.size();
    model.space_checks   = 0;
    model.loose[channel] = 1;

    // Stalled packet
    if (kind == STALL_SLOW_BEATS) begin
      lane_hold[lane] = 1;
    end
    packet = send_next(lane, channel, 5, beats);
    if (kind == STALL_VALID_LOW) begin
      packet.send_beats = taken;
    end
    if (kind == STALL_SLOW_BEATS) begin
      fork
        pace_lane(lane, packet, spacing);
      join_none
    end
    while (packet.beats_sampled < taken) begin
      @(posedge core_clk);
    end
    if (kind == STALL_CLOCK_STOP) begin
      lane_running[lane] = 0;
    end
    wait_core(20);

    // Healthy lanes
    for (int index = 0; index < healthy; index++) begin
      for (int other = 1; other < 4; other++) begin
        void'(send_next((lane + other) % 4, healthy_channel((lane + other) % 4, index % 4), 1, 4));
        sent++;
      end
    end
    if (kind == STALL_CLOCK_STOP) begin
      wait_core(int'(timeout) + STALL_REOPEN);
      lane_running[lane] = 1;
    end
    wait_settled(int'(timeout) + 1000, packet, first);

    // Judge the healthy lanes
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      delivered += scoreboard.outcomes[index].channel >= HEALTHY_CHANNEL
                   && (scoreboard.outcomes[index].channel - HEALTHY_CHANNEL) / 4 != lane;
    end
    read_refusals(refused_after);
    foreach (refused[index]) begin
      refused[index] = int'(refused_after[index] - refused_before[index]);
    end
    found = outcome_of(packet, first);
    $display("%s on lane %0d (TIMEOUT %0d, %0d beats taken, left first %0d): %0d of %0d packets of the other lanes left, refused %0d in order, %0d early, %0d beyond",
             where, lane, timeout, taken, found == first, delivered, sent, refused[0], refused[1], refused[2]);
    if (delivered != sent || refused.sum() != 0) begin
      fail($sformatf("%s: %0d of %0d packets of the other lanes left, %0d refused", where, delivered, sent,
                     refused.sum()));
    end

    // Judge the stalled packet. A lane that never sends the end beat must be cut. A slow one may leave whole.
    if (times_left(packet, first) != 1) begin
      fail($sformatf("%s: %s left %0d times", where, packet.name(), times_left(packet, first)));
    end else if (kind != STALL_SLOW_BEATS && !scoreboard.outcomes[found].error) begin
      fail($sformatf("%s: %s left without dec_error", where, packet.name()));
    end else if (scoreboard.outcomes[found].error && scoreboard.outcomes[found].length > packet.beats_sampled) begin
      fail($sformatf("%s: %s left with %0d beats, its lane took %0d", where, packet.name(),
                     scoreboard.outcomes[found].length, packet.beats_sampled));
    end

    // The stalled packet's counts follow what was seen
    open_packet[lane] = null;
    if (found >= 0) begin
      model.count(arb_ref_model::CNT_OUTPUT);
      if (scoreboard.outcomes[found].error) begin
        model.truncate(packet);
        model.count(arb_ref_model::CNT_ABORT + lane);
      end
    end
    model.forget(channel);
    model.frontier[channel] = next_seq[channel];
    model.loose[channel]    = 0;
    model.space_checks      = 1;
    if (errors_so_far() != errors_before) begin
      recover_core(where);
      return;
    end

    // The lane carries a packet again
    void'(send_next(lane, channel, 2, 4, 2));
    check_all(where);
  endtask

  task automatic lane_stall_cases();
    // The lane's forwarded clock stops, as when its link fails, and comes back after the timeout. The last two
    // beats at the pins stay in the lane's capture and write stages, so four or more reach the core.
    expect_register(REG_TIMEOUT, 4096, "TIMEOUT");
    stall_case("lane clock stopped", STALL_CLOCK_STOP, 2, 40, random_range(4, 30), 0, 500);

    // The lane stops sending with its clock running
    stall_case("lane idle in a packet", STALL_VALID_LOW, 1, 40, random_range(2, 30), 0, 500);

    // The lane goes on sending, with every gap about a third of TIMEOUT
    stall_case("slow lane", STALL_SLOW_BEATS, 3, 4, 1, 700, 550);

    // One beat every 60 lane cycles, about 130 core cycles apart, against a TIMEOUT of 300
    write_register(REG_TIMEOUT, 300);
    stall_case("slow lane at a short timeout", STALL_SLOW_BEATS, 0, 40, 1, 60, 600);
    stall_sync("lane stalls");
  endtask

  // SPACE UNDER A CUT-THROUGH PACKET
  // Lane L sends a 192-beat in-order packet while the other lanes are idle, and from its header on they send
  // four-beat packets back to back on four channels each. Each trial starts from a core reset with new lane
  // phases, the lanes 1 to 50 ppm fast against the core, and synchronizes its channels by SKIP.
  localparam int HOLD_TRIALS        = 8;
  localparam int HOLD_STOP_TRIALS   = 4;
  localparam int HOLD_EARLY_CHANNEL = 29;
  localparam int HOLD_LOAD          = 120;    // packets a lane
  localparam int HOLD_READY_LOW     = 250;    // core cycles from the long packet's header

  // Trial draws come from a generator of their own, seeded from the run's seed, so that a run on other RTL
  // meets the same lanes, phases and rates whatever went before.
  bit [63:0] hold_random;

  task automatic hold_skip(int channel, string where);
    next_seq[channel] += 16;
    release_skip(channel, next_seq[channel], where);
  endtask

  task automatic read_losses(int lane, output bit [31:0] values[4]);
    read_register(12'(arb_ref_model::CNT_ABORT + lane), values[0]);
    read_register(12'(arb_ref_model::CNT_LOST_MSGS), values[1]);
    read_register(REG_LOSS_CHANNEL, values[2]);
    read_register(REG_LOSS_SEQ, values[3]);
  endtask

  task automatic hold_space_trial(string where, int early, bit stops, int ready_low);
    int        long_lane;
    int        count;
    int        stop = 0;
    int        channel;
    int        errors_before;
    int        first;
    int        found;
    int        beats_left;
    int        sent = 0;
    int        delivered = 0;
    real       ppm[4];
    real       shift[4];
    bit [63:0] saved_random;
    bit [31:0] base;
    bit [31:0] timeout;
    bit [31:0] refused_before[3];
    bit [31:0] refused_after[3];
    bit [31:0] losses_before[4];
    bit [31:0] losses_after[4];
    int        refused[3];
    arb_packet packet;

    // Draws
    saved_random = random_state;
    random_state = hold_random;
    long_lane    = random_below(4);
    count        = random_range(1, 224);
    if (stops) begin
      stop = random_range(150, 190);
    end
    for (int lane = 0; lane < 4; lane++) begin
      ppm[lane]   = real'(random_range(10, 500)) / 10.0;
      shift[lane] = real'(random_below(2560)) / 1000.0;
    end
    hold_random  = random_state;
    random_state = saved_random;
    channel      = STALL_CHANNEL + long_lane;

    // Lane rates and phases
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD * core_period * 0.85 / (1.0 + ppm[lane] * 1.0e-6);
      lane_slip[lane]   = shift[lane];
    end
    core_reset();
    wait_ready(where);

    // Synchronize
    hold_skip(channel, where);
    for (int other = 1; other < 4; other++) begin
      for (int index = 0; index < 4; index++) begin
        hold_skip(healthy_channel((long_lane + other) % 4, index), where);
      end
    end
    if (early > 0) begin
      hold_skip(HOLD_EARLY_CHANNEL, where);
    end
    expect_register(REG_FREE_BLOCKS, 256, {where, ": FREE_BLOCKS"});
    read_register(REG_TIMEOUT, timeout);

    // Early share
    base = next_seq[HOLD_EARLY_CHANNEL];
    for (int offset = 1; offset <= early; offset++) begin
      wait_taken(send_new((long_lane + 1) % 4, HOLD_EARLY_CHANNEL, base + offset, 1, 192));
    end
    read_refusals(refused_before);
    read_losses(long_lane, losses_before);
    errors_before        = errors_so_far();
    first                = scoreboard.outcomes.size();
    model.space_checks   = 0;
    model.loose[channel] = 1;

    // Long packet and full lanes
    packet = send_next(long_lane, channel, count, 192);
    if (stop > 0) begin
      packet.send_beats = stop;
    end
    while (packet.beats_sampled < 1) begin
      @(posedge core_clk);
    end
    for (int index = 0; index < HOLD_LOAD; index++) begin
      for (int other = 1; other < 4; other++) begin
        void'(send_next((long_lane + other) % 4, healthy_channel((long_lane + other) % 4, index % 4), 1, 4));
        sent++;
      end
    end
    if (ready_low > 0) begin
      ready_percent = 0;
      wait_core(ready_low);
      ready_percent = 100;
    end

    // A stopped packet can wait for the stall timeout, so the wait outlasts TIMEOUT.
    wait_settled(stop > 0 ? int'(timeout) + 1000 : 2000, packet, first);

    // Judge the other lanes
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      delivered += scoreboard.outcomes[index].channel >= HEALTHY_CHANNEL;
    end
    read_refusals(refused_after);
    foreach (refused[index]) begin
      refused[index] = int'(refused_after[index] - refused_before[index]);
    end
    read_losses(long_lane, losses_after);
    found      = outcome_of(packet, first);
    beats_left = found < 0 ? 0 : scoreboard.outcomes[found].length;
    $display("%s (lane %0d, n %0d, TIMEOUT %0d, lanes %.1f %.1f %.1f %.1f ppm fast, phases moved %.2f %.2f %.2f %.2f ns): %0d of %0d packets of the other lanes left, refused %0d in order, %0d early, %0d beyond, long packet left with %0d of %0d beats%s, CNT_ABORT[%0d] +%0d, CNT_LOST_MSGS +%0d",
             where, long_lane, count, timeout, ppm[0], ppm[1], ppm[2], ppm[3], shift[0], shift[1], shift[2], shift[3],
             delivered, sent, refused[0], refused[1], refused[2], beats_left, packet.send_beats,
             found >= 0 && scoreboard.outcomes[found].error ? " and dec_error" : "", long_lane,
             losses_after[0] - losses_before[0], losses_after[1] - losses_before[1]);
    if (delivered != sent || refused.sum() != 0) begin
      fail($sformatf("%s: %0d of %0d packets of the other lanes left, %0d refused", where, delivered, sent,
                     refused.sum()));
    end

    // Judge the long packet. A healthy one leaves whole and counts no loss. A stopped one is cut and leaves
    // with dec_error and no more beats than its lane sent.
    if (times_left(packet, first) != 1) begin
      fail($sformatf("%s: %s left %0d times", where, packet.name(), times_left(packet, first)));
    end else if (stop == 0 && (scoreboard.outcomes[found].error || beats_left != 192)) begin
      fail($sformatf("%s: %s left with %0d of 192 beats%s", where, packet.name(), beats_left,
                     scoreboard.outcomes[found].error ? " and dec_error" : ""));
    end else if (stop > 0 && !scoreboard.outcomes[found].error) begin
      fail($sformatf("%s: %s left without dec_error", where, packet.name()));
    end else if (scoreboard.outcomes[found].error && beats_left > packet.beats_sampled) begin
      fail($sformatf("%s: %s left with %0d beats, its lane took %0d", where, packet.name(), beats_left,
                     packet.beats_sampled));
    end
    if (stop == 0 && (losses_after[0] != losses_before[0] || losses_after[1] != losses_before[1]
                      || losses_after[2] != losses_before[2] || losses_after[3] != losses_before[3])) begin
      fail($sformatf("%s: loss recorded, CNT_ABORT[%0d] %0d to %0d, CNT_LOST_MSGS %0d to %0d, LOSS_CHANNEL %h to %h, LOSS_SEQ %0d to %0d",
                     where, long_lane, losses_before[0], losses_after[0], losses_before[1], losses_after[1],
                     losses_before[2], losses_after[2], losses_before[3], losses_after[3]));
    end

    open_packet[long_lane] = null;
    if (found >= 0) begin
      model.count(arb_ref_model::CNT_OUTPUT);
      if (scoreboard.outcomes[found].error) begin
        model.truncate(packet);
        model.count(arb_ref_model::CNT_ABORT + long_lane);
      end
    end
    model.forget(channel);
    model.frontier[channel] = next_seq[channel];
    model.loose[channel]    = 0;
    model.space_checks      = 1;

    // Filler of the early packets
    if (early > 0) begin
      void'(send_new((long_lane + 2) % 4, HOLD_EARLY_CHANNEL, base, 1, 4));
      next_seq[HOLD_EARLY_CHANNEL] = base + 1 + early;
    end
    if (errors_so_far() != errors_before) begin
      recover_core(where);
      return;
    end
    check_all(where);
  endtask

  task automatic hold_space_cases();
    hold_random  = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    watchdog_ns += 400_000;
    expect_register(REG_TIMEOUT, 4096, "TIMEOUT");

    for (int trial = 0; trial < HOLD_TRIALS; trial++) begin
      hold_space_trial($sformatf("idle block, healthy packet, trial %0d", trial), 0, 0, 0);
    end
    for (int trial = 0; trial < HOLD_TRIALS; trial++) begin
      hold_space_trial($sformatf("dec_ready low, healthy packet, trial %0d", trial), 0, 0, HOLD_READY_LOW);
    end
    for (int trial = 0; trial < HOLD_TRIALS; trial++) begin
      hold_space_trial($sformatf("early share held, healthy packet, trial %0d", trial), 2, 0, 0);
    end

    // With the early share held the packet is stored rather than cut through, and the stall timeout cuts it.
    for (int trial = 0; trial < HOLD_STOP_TRIALS; trial++) begin
      hold_space_trial($sformatf("early share held, lane stops, trial %0d", trial), 2, 1, 0);
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD;
    end
  endtask
