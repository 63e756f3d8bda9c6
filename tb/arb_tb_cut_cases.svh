  // CUT-THROUGH BESIDE A WAITING EARLY PACKET
  // A short early packet of one channel waits for its filler, so one or two blocks are held. After an idle
  // stretch lane L sends an in-order packet of another channel on an otherwise idle block. It must cut through
  // within the latency figure and leave whole. The filler then comes and both channels drain.
  localparam int CUT_TRIALS        = 12;     // +cut_trials=N for another count
  localparam int CUT_EARLY_CHANNEL = 20;
  localparam int CUT_CHANNEL       = 21;
  localparam int CUT_LATENCY       = 14;     // core cycles after two lane cycles
  localparam int CUT_WAIT          = 4000;   // core cycles for the packet to leave

  // Trial draws come from a generator of their own, so a run on other RTL meets the same trials.
  bit [63:0] cut_random;
  bit [31:0] cut_free_read;
  bit        cut_free_done;

  task automatic cut_read_free(int settle);
    cut_free_done = 0;
    wait_core(settle);
    read_register(REG_FREE_BLOCKS, cut_free_read);
    cut_free_done = 1;
  endtask

  task automatic cut_trial(int trial, output longint delay_ps, output int beats);
    int        lane;
    int        early_lane;
    int        early_beats;
    int        offset;
    int        count;
    int        idle;
    int        first;
    int        found;
    int        beats_left = 0;
    real       ppm[4];
    real       shift[4];
    longint    period_ps = longint'(core_period * 1000.0 + 0.5);
    longint    end_cycle;
    bit [63:0] saved_random;
    bit [31:0] base;
    bit [31:0] refused_before;
    bit [31:0] refused_after;
    arb_packet early;
    arb_packet packet;
    string     where = $sformatf("cut beside an early packet, trial %0d", trial);

    // Draws
    saved_random = random_state;
    random_state = cut_random;
    lane         = random_below(4);
    early_lane   = random_below(4);
    early_beats  = random_range(2, 16);
    offset       = random_range(1, 4);
    count        = random_range(1, 20);
    idle         = random_range(60, 600);
    beats        = trial % 2 == 0 ? 192 : random_range(4, 12);
    for (int other = 0; other < 4; other++) begin
      ppm[other]   = real'(random_range(10, 500)) / 10.0;
      shift[other] = real'(random_below(2560)) / 1000.0;
    end
    cut_random   = random_state;
    random_state = saved_random;

    // Lane rates and phases, moved while every lane is idle
    for (int other = 0; other < 4; other++) begin
      lane_period[other] = LANE_PERIOD * core_period * 0.85 / (1.0 + ppm[other] * 1.0e-6);
      lane_slip[other]   = shift[other];
    end
    wait_core(8);
    read_register(REG_CNT_INORDER_FULL, refused_before);
    first = scoreboard.outcomes.size();

    // Early packet, then the idle stretch with FREE_BLOCKS read inside it
    base  = next_seq[CUT_EARLY_CHANNEL];
    early = send_new(early_lane, CUT_EARLY_CHANNEL, base + offset, 1, early_beats);
    while (early.beats_sampled < early.send_beats) begin
      @(posedge core_clk);
    end
    end_cycle = core_cycles;
    fork
      cut_read_free(30);
    join_none
    while (core_cycles < end_cycle + idle) begin
      @(posedge core_clk);
    end

    // In-order packet
    packet = send_next(lane, CUT_CHANNEL, count, beats);
    for (int waited = 0; waited < CUT_WAIT && times_left(packet, first) == 0; waited++) begin
      @(posedge core_clk);
    end
    found    = outcome_of(packet, first);
    delay_ps = 1 << 40;
    if (found >= 0) begin
      beats_left = scoreboard.outcomes[found].length;
      delay_ps   = longint'((scoreboard.outcomes[found].start_time - packet.header_time) * 1000.0 + 0.5) - 2 * 2560;
    end
    while (!cut_free_done) begin
      @(posedge core_clk);
    end
    read_register(REG_CNT_INORDER_FULL, refused_after);
    $display("%s (lane %0d, %0d beats, n %0d, early packet of %0d beats on lane %0d, FREE_BLOCKS %0d, idle %0d core cycles, lanes %.1f %.1f %.1f %.1f ppm fast, phases moved %.2f %.2f %.2f %.2f ns): first word %.2f core cycles after two lane cycles, left with %0d of %0d beats%s, %0d refused",
             where, lane, beats, count, early_beats, early_lane, cut_free_read, idle, ppm[0], ppm[1], ppm[2], ppm[3],
             shift[0], shift[1], shift[2], shift[3], real'(delay_ps) / period_ps, beats_left, beats,
             found >= 0 && scoreboard.outcomes[found].error ? " and dec_error" : "", refused_after - refused_before);

    // Judge the in-order packet
    if (cut_free_read != 255 - (early_beats - 1) / 8 || cut_free_read != model.unreserved()) begin
      fail($sformatf("%s: FREE_BLOCKS reads %0d beside the early packet, expected %0d", where, cut_free_read,
                     model.unreserved()));
    end
    if (found < 0) begin
      fail($sformatf("%s: %s never left", where, packet.name()));
    end else if (delay_ps > CUT_LATENCY * period_ps) begin
      fail($sformatf("%s: first word of %s %.2f core cycles after two lane cycles, limit %0d", where, packet.name(),
                     real'(delay_ps) / period_ps, CUT_LATENCY));
    end
    if (found >= 0 && (scoreboard.outcomes[found].error || beats_left != beats)) begin
      fail($sformatf("%s: %s left with %0d of %0d beats", where, packet.name(), beats_left, beats));
    end
    if (refused_after != refused_before) begin
      fail($sformatf("%s: CNT_INORDER_FULL %0d to %0d", where, refused_before, refused_after));
    end

    // Filler, then both channels drain and every block is free again
    void'(send_new(early_lane, CUT_EARLY_CHANNEL, base, offset, 4));
    next_seq[CUT_EARLY_CHANNEL] = base + offset + 1;
    drain(where);
    if (times_left(early, first) != 1) begin
      fail($sformatf("%s: %s left %0d times after its filler", where, early.name(), times_left(early, first)));
    end
    expect_register(REG_FREE_BLOCKS, 256, {where, ": FREE_BLOCKS after the filler"});
  endtask

  task automatic cut_cases();
    int        trials = CUT_TRIALS;
    int        beats;
    longint    delay_ps;
    longint    period_ps = longint'(core_period * 1000.0 + 0.5);
    longint    worst_ps[2] = '{default: 0};
    bit [31:0] timeout;

    void'($value$plusargs("cut_trials=%d", trials));
    cut_random = 64'h6A09_E667_F3BC_C908 ^ 64'(seed);
    read_register(REG_TIMEOUT, timeout);
    if (timeout != 4096) begin
      fail($sformatf("TIMEOUT reads %0d before the cut-through cases", timeout));
    end

    // Synchronize
    next_seq[CUT_EARLY_CHANNEL] = 5000;
    next_seq[CUT_CHANNEL]       = 9000;
    release_skip(CUT_EARLY_CHANNEL, next_seq[CUT_EARLY_CHANNEL], "cut-through sync");
    release_skip(CUT_CHANNEL, next_seq[CUT_CHANNEL], "cut-through sync");

    for (int trial = 0; trial < trials; trial++) begin
      cut_trial(trial, delay_ps, beats);
      if (delay_ps > worst_ps[beats == 192]) begin
        worst_ps[beats == 192] = delay_ps;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD;
    end
    check_all("cut beside an early packet");
    $display("cut beside an early packet: %0d trials, worst first word %.2f core cycles at 192 beats and %.2f at 4 to 12 beats",
             trials, real'(worst_ps[1]) / period_ps, real'(worst_ps[0]) / period_ps);
  endtask
