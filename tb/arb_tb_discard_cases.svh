  // DISCARD BEHIND ANOTHER LANE'S WALK
  // Two full lanes send four-beat packets. The long lane sends 190 beats of a 192-beat early packet, and the
  // short lane, k lane cycles later, 40 beats of a 48-beat early packet of another channel. Both packets are
  // cut, by the next start beat or by lane resets, and discarded, so the short lane's discard ends while the
  // free list still walks the long lane's 24 blocks. The short lane then sends a 64-beat packet and short
  // packets back to back, which must leave whole with no overflow. Each trial starts from a core reset with
  // new lane phases, the lanes 1 to 50 ppm fast against the core, and synchronizes its channels by SKIP.
  localparam int  DISCARD_TRIALS        = 2;      // each cause
  localparam int  DISCARD_EARLY_CHANNEL = 20;     // long lane's early packet, and the next one the short lane's
  localparam int  DISCARD_LOAD_CHANNEL  = 32;     // one a lane
  localparam int  DISCARD_LEAD          = 8;      // lane cycles of the full lanes before the long lane starts
  localparam int  DISCARD_LONG_CUT      = 190;
  localparam int  DISCARD_SHORT_CUT     = 40;
  localparam int  DISCARD_SHORT_IDLE    = 150;    // lane cycles ahead of the short lane's early packet, k aside
  localparam int  DISCARD_PACKET        = 64;     // beats of the short lane's first packet after the cut
  localparam int  DISCARD_FULL_LOAD     = 200;    // four-beat packets a full lane
  localparam int  DISCARD_LONG_LOAD     = 100;
  localparam int  DISCARD_SHORT_LOAD    = 60;
  localparam real DISCARD_RESET_NS      = 20.5;   // shortest lane reset

  bit [63:0] discard_random;

  task automatic read_overflows(output bit [31:0] values[4]);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(12'(arb_ref_model::CNT_OVERFLOW + lane), values[lane]);
    end
  endtask

  // The long lane's reset falls once its last beat is taken and the short lane's fall core cycles after its
  // last beat. The lanes stay idle until the release.
  task automatic discard_resets_fall(int long_lane, int short_lane, arb_packet long_early, arb_packet short_early,
                                     int fall);
    fork
      begin
        while (long_early.beats_sampled < DISCARD_LONG_CUT) begin
          @(posedge core_clk);
        end
        lane_rst_n[long_lane] = 1'b0;
        lane_hold[long_lane]  = 1;
      end
      begin
        while (short_early.beats_sampled < DISCARD_SHORT_CUT) begin
          @(posedge core_clk);
        end
        #(short_early.last_time + fall * core_period - $realtime);
        lane_rst_n[short_lane] = 1'b0;
        lane_hold[short_lane]  = 1;
      end
    join
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != long_lane && lane != short_lane) begin
        continue;
      end
      model.frame_valid[lane] = 0;
      if (open_packet[lane] != null) begin
        void'(model.abort(open_packet[lane]));
        open_packet[lane] = null;
      end
    end
  endtask

  // A lane takes beats from the fourth rising edge of its clock after the reset rises, so the start beat goes
  // on the pins at the third.
  task automatic discard_lane_open(int lane);
    wait_lane_cycles(lane, 2);
    wait_lane_fall(lane);
    lane_hold[lane] = 0;
  endtask

  task automatic discard_resets_rise(int long_lane, int short_lane);
    #(DISCARD_RESET_NS);
    lane_rst_n[long_lane]  = 1'b1;
    lane_rst_n[short_lane] = 1'b1;
    fork
      discard_lane_open(long_lane);
      discard_lane_open(short_lane);
    join
  endtask

  task automatic discard_trial(int trial, bit resets);
    int        long_lane;
    int        short_lane;
    int        full_lanes[$];
    int        next = 0;
    int        wait_cycles;
    int        fall = 0;
    int        errors_before;
    int        first;
    int        found;
    int        sent = 0;
    int        delivered = 0;
    int        short_left = 0;
    int        packet_beats;
    real       ppm[4];
    real       shift[4];
    bit [63:0] saved_random;
    bit [31:0] early_base[2];
    bit [31:0] overflow_before[4];
    bit [31:0] overflow_after[4];
    bit [31:0] refused_before[3];
    bit [31:0] refused_after[3];
    int        refused[3];
    arb_packet long_early;
    arb_packet short_early;
    arb_packet short_packets[$];
    string     reset_text = "";
    string     error_text = "";
    string     where = $sformatf("discard behind a walk, %s, trial %0d", resets ? "lane resets" : "start beats",
                                 trial);

    // Draws
    saved_random = random_state;
    random_state = discard_random;
    long_lane    = random_below(4);
    short_lane   = (long_lane + 1 + random_below(3)) % 4;
    wait_cycles  = random_range(1, 6);
    if (resets) begin
      fall = random_range(1, 6);
    end
    for (int lane = 0; lane < 4; lane++) begin
      ppm[lane]   = real'(random_range(10, 500)) / 10.0;
      shift[lane] = real'(random_below(2560)) / 1000.0;
    end
    discard_random = random_state;
    random_state   = saved_random;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != long_lane && lane != short_lane) begin
        full_lanes.push_back(lane);
      end
    end

    // Lane rates and phases
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD * core_period * 0.85 / (1.0 + ppm[lane] * 1.0e-6);
      lane_slip[lane]   = shift[lane];
    end
    core_reset();
    wait_ready(where);
    expect_register(REG_TIMEOUT, 4096, {where, ": TIMEOUT"});

    // Synchronize
    for (int index = 0; index < 2; index++) begin
      hold_skip(DISCARD_EARLY_CHANNEL + index, where);
      early_base[index] = next_seq[DISCARD_EARLY_CHANNEL + index];
    end
    for (int lane = 0; lane < 4; lane++) begin
      hold_skip(DISCARD_LOAD_CHANNEL + lane, where);
    end
    read_overflows(overflow_before);
    read_refusals(refused_before);
    errors_before      = errors_so_far();
    first              = scoreboard.outcomes.size();
    model.space_checks = 0;
    model.loose[DISCARD_LOAD_CHANNEL + short_lane] = 1;

    // Full lanes and the two early packets
    for (int index = 0; index < DISCARD_FULL_LOAD; index++) begin
      foreach (full_lanes[position]) begin
        void'(send_next(full_lanes[position], DISCARD_LOAD_CHANNEL + full_lanes[position], 1, 4));
        sent++;
      end
    end
    long_early = make(DISCARD_EARLY_CHANNEL, early_base[0] + 1, 1, 192);
    long_early.send_beats = DISCARD_LONG_CUT;
    send(long_lane, long_early, DISCARD_LEAD);
    short_early = make(DISCARD_EARLY_CHANNEL + 1, early_base[1] + 1, 1, 48);
    short_early.send_beats = DISCARD_SHORT_CUT;
    send(short_lane, short_early, DISCARD_LEAD + DISCARD_SHORT_IDLE + wait_cycles);

    // Packets after the cut. Without resets each start beat cuts the early packet before it.
    if (resets) begin
      discard_resets_fall(long_lane, short_lane, long_early, short_early, fall);
    end
    short_packets.push_back(send_next(short_lane, DISCARD_LOAD_CHANNEL + short_lane, 1, DISCARD_PACKET));
    for (int index = 0; index < DISCARD_SHORT_LOAD; index++) begin
      short_packets.push_back(send_next(short_lane, DISCARD_LOAD_CHANNEL + short_lane, 1, 4));
    end
    for (int index = 0; index < DISCARD_LONG_LOAD; index++) begin
      void'(send_next(long_lane, DISCARD_LOAD_CHANNEL + long_lane, 1, 4));
      sent++;
    end
    if (resets) begin
      discard_resets_rise(long_lane, short_lane);
    end
    wait_settled(2000, short_packets[0], first);

    // Judge
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      int channel = scoreboard.outcomes[index].channel;
      delivered += channel >= DISCARD_LOAD_CHANNEL && channel < DISCARD_LOAD_CHANNEL + 4
                   && channel != DISCARD_LOAD_CHANNEL + short_lane;
    end
    foreach (short_packets[index]) begin
      found = outcome_of(short_packets[index], first);
      short_left += times_left(short_packets[index], first) == 1 && !scoreboard.outcomes[found].error
                    && scoreboard.outcomes[found].length == short_packets[index].beats;
    end
    read_overflows(overflow_after);
    read_refusals(refused_after);
    foreach (refused[index]) begin
      refused[index] = int'(refused_after[index] - refused_before[index]);
    end
    found        = outcome_of(short_packets[0], first);
    packet_beats = found < 0 ? 0 : scoreboard.outcomes[found].length;
    if (resets) begin
      reset_text = $sformatf(", short lane reset %0d core cycles after its last beat", fall);
    end
    if (found >= 0 && scoreboard.outcomes[found].error) begin
      error_text = " and dec_error";
    end
    $display("%s (long lane %0d, short lane %0d, k %0d%s, lanes %.1f %.1f %.1f %.1f ppm fast, phases moved %.2f %.2f %.2f %.2f ns): CNT_OVERFLOW +%0d +%0d +%0d +%0d, %0d-beat packet left with %0d beats%s, %0d of %0d short lane packets and %0d of %0d other packets left whole, refused %0d in order, %0d early, %0d beyond",
             where, long_lane, short_lane, wait_cycles, reset_text,
             ppm[0], ppm[1], ppm[2], ppm[3], shift[0], shift[1], shift[2], shift[3],
             overflow_after[0] - overflow_before[0], overflow_after[1] - overflow_before[1],
             overflow_after[2] - overflow_before[2], overflow_after[3] - overflow_before[3], DISCARD_PACKET,
             packet_beats, error_text, short_left,
             short_packets.size(), delivered, sent, refused[0], refused[1], refused[2]);
    if (times_left(long_early, first) != 0 || times_left(short_early, first) != 0) begin
      fail($sformatf("%s: a discarded early packet left", where));
    end
    if (times_left(short_packets[0], first) != 1 || packet_beats != DISCARD_PACKET
        || scoreboard.outcomes[found].error) begin
      fail($sformatf("%s: %s left %0d times, with %0d beats", where, short_packets[0].name(),
                     times_left(short_packets[0], first), packet_beats));
    end
    if (short_left != short_packets.size()) begin
      fail($sformatf("%s: %0d of %0d packets of the short lane left whole", where, short_left, short_packets.size()));
    end
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      if (scoreboard.outcomes[index].channel != DISCARD_LOAD_CHANNEL + short_lane) begin
        continue;
      end
      if (next >= short_packets.size() || scoreboard.outcomes[index].key != short_packets[next].key()) begin
        fail($sformatf("%s: packets of the short lane left out of order", where));
        break;
      end
      next++;
    end
    if (delivered != sent) begin
      fail($sformatf("%s: %0d of %0d packets of the other lanes left", where, delivered, sent));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (overflow_after[lane] != overflow_before[lane]) begin
        fail($sformatf("%s: CNT_OVERFLOW[%0d] rose from %0d to %0d", where, lane, overflow_before[lane],
                       overflow_after[lane]));
      end
    end
    if (refused.sum() != 0) begin
      fail($sformatf("%s: %0d packets refused", where, refused.sum()));
    end

    // The short lane's packets left in order, so the model takes them as delivered.
    model.count(arb_ref_model::CNT_OUTPUT, outcomes_of(DISCARD_LOAD_CHANNEL + short_lane, first));
    model.forget(DISCARD_LOAD_CHANNEL + short_lane);
    model.frontier[DISCARD_LOAD_CHANNEL + short_lane] = next_seq[DISCARD_LOAD_CHANNEL + short_lane];
    model.loose[DISCARD_LOAD_CHANNEL + short_lane]    = 0;
    model.space_checks = 1;
    if (errors_so_far() != errors_before) begin
      recover_core(where);
      return;
    end
    check_all(where);
  endtask

  task automatic discard_cases();
    discard_random = 64'h9FB2_1C65_1E98_DF25 ^ 64'(seed);
    watchdog_ns   += 50_000 * DISCARD_TRIALS;
    for (int trial = 0; trial < DISCARD_TRIALS; trial++) begin
      discard_trial(trial, 0);
    end
    for (int trial = 0; trial < DISCARD_TRIALS; trial++) begin
      discard_trial(trial, 1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD;
    end
  endtask
