  // LOAD CASES
  // Run after the main test, its gate case and its port case.
  task automatic load_cases();
    case (test_name)
      "stall": load_run_behind_stall();
      default: ;
    endcase
  endtask

  // RUN RELEASED BEHIND A DECODER STALL
  // A filler releases a run of twelve early packets of two blocks each while dec_ready is low. The filler
  // stays at the head of its ring until the last member has left, long after its own blocks were freed, and
  // a later packet of the channel may be written into its old head block.
  localparam int LOAD_STALL_CHANNEL = 21;
  localparam int LOAD_STALL_FIRST   = 100;   // core cycles from lane 0's first beat to the stall
  localparam int LOAD_STALL_LAST    = 260;
  localparam int LOAD_STALL_STEP    = 20;
  localparam int LOAD_STALL_LENGTH  = 400;   // core cycles

  task automatic load_stall_case(bit [31:0] base, int stall_start);
    arb_packet first;
    bit [31:0] value;
    string     where = $sformatf("run behind a stall at %0d", stall_start);

    // Synchronize by SKIP
    write_register(REG_COMMAND_VALUE, base);
    void'(model.skip(LOAD_STALL_CHANNEL, base));
    write_register(REG_COMMAND, 32'h100 | LOAD_STALL_CHANNEL);
    wait_command(where, 0);

    // Early run on lane 0
    first = send_new(0, LOAD_STALL_CHANNEL, base, 8, 1);
    for (int index = 0; index < 9; index++) begin
      void'(send_new(0, LOAD_STALL_CHANNEL, base + 11 + 2 * index, 2, 10, index == 0 ? 10 : 0));
    end
    for (int index = 0; index < 3; index++) begin
      void'(send_new(0, LOAD_STALL_CHANNEL, base + 29 + 3 * index, 3, 10, index == 0 ? 12 : 0));
    end

    fork
      // Filler and a later packet on lane 1
      begin
        wait_header(first);
        wait_lane_cycles(1, 85);
        void'(send_new(1, LOAD_STALL_CHANNEL, base + 8, 2, 7));
        void'(send_new(1, LOAD_STALL_CHANNEL, base + 10, 1, 12));
        void'(send_new(1, LOAD_STALL_CHANNEL, base + 38, 6, 46, 60));
      end

      // Decoder stall
      begin
        wait_header(first);
        wait_core(stall_start);
        ready_percent = 0;
        wait_core(LOAD_STALL_LENGTH);
        ready_percent = 100;
      end
    join

    drain(where);
    check_channel(LOAD_STALL_CHANNEL, where);
    read_register(REG_FREE_BLOCKS, value);
    if (value != 256) begin
      fail($sformatf("%s: FREE_BLOCKS reads %0d at rest", where, value));
    end
  endtask

  task automatic load_run_behind_stall();
    gate_restart("run behind a stall");
    // A failure leaves the free list and the ring broken, so the sweep stops at the first one.
    for (int start = LOAD_STALL_FIRST; start <= LOAD_STALL_LAST; start += LOAD_STALL_STEP) begin
      int errors_before = errors + scoreboard.errors;
      load_stall_case(32'(random_word()), start);
      if (errors + scoreboard.errors > errors_before) begin
        return;
      end
    end
    check_all("run behind a stall");
    $display("run behind a stall: %0d stall starts from %0d to %0d core cycles",
             (LOAD_STALL_LAST - LOAD_STALL_FIRST) / LOAD_STALL_STEP + 1, LOAD_STALL_FIRST, LOAD_STALL_LAST);
  endtask

  // ONE CHANNEL ON FOUR FULL LANES
  // Packet k of one channel (n = 1, four beats) goes on lane k mod 4, and every lane sends back to back. The
  // first round puts the lane edges 326 ps apart in lane order, and the later rounds draw their phases from
  // the seed. The lanes also run a few ppm apart, so the phases drift through each round.
  localparam int  ONE_CHANNEL          = 9;
  localparam int  ONE_CHANNEL_ROUNDS   = 3;
  localparam int  ONE_CHANNEL_FIRST    = 12000;   // packets of the first round
  localparam int  ONE_CHANNEL_LATER    = 12000;   // packets of each later round
  localparam real ONE_CHANNEL_SPACING  = 0.326;   // ns
  localparam real ONE_CHANNEL_RATE     = 0.919;   // words a core cycle, at least
  localparam int  ONE_CHANNEL_SETTLE   = 400;     // words left out of the rate
  localparam int  ONE_CHANNEL_GROUP    = 200;     // words at each end of the rate

  // Rate watch
  bit     rate_watching = 0;
  longint rate_times[$];                          // core cycle of each output word

  task automatic rate_watch();
    int last_words = scoreboard.words;
    rate_times.delete();
    while (rate_watching) begin
      @(negedge core_clk);
      if (scoreboard.words != last_words) begin
        last_words = scoreboard.words;
        rate_times.push_back(core_cycles);
      end
    end
  endtask

  // The mean rate is taken between the mean times of two groups of words, so that the jitter of single
  // words does not decide a bar that sits 0.013% under the offered load. The first group starts after
  // ONE_CHANNEL_SETTLE words, because the first packets cut through and the later ones leave about 14
  // cycles later, from the buffer. The second group holds the last words of the round. A round runs about
  // 26,000 cycles, because the output delay moves by a few cycles with the lane phases, and over rounds of
  // 1,200 packets that alone took the figure under the bar.
  function automatic real rate_mean();
    real first_time = 0.0;
    real last_time  = 0.0;
    int  last       = rate_times.size() - ONE_CHANNEL_GROUP;
    if (last < ONE_CHANNEL_SETTLE + ONE_CHANNEL_GROUP) begin
      return 0.0;
    end
    for (int index = 0; index < ONE_CHANNEL_GROUP; index++) begin
      first_time += real'(rate_times[ONE_CHANNEL_SETTLE + index]);
      last_time  += real'(rate_times[last + index]);
    end
    return real'(last - ONE_CHANNEL_SETTLE) * ONE_CHANNEL_GROUP / (last_time - first_time);
  endfunction

  // Stretches one half period of lanes 1 to 3, while the lanes are idle, so that their rising edges follow
  // lane 0's by the offsets given.
  task automatic load_set_phases(real offset[4]);
    real first;
    real rise;
    real slip;
    wait_lane_rise(0);
    first = $realtime;
    for (int lane = 1; lane < 4; lane++) begin
      rise = lane_edge[lane] + (lane_clk[lane] ? lane_period[lane] / 2 : lane_period[lane]);
      slip = first + offset[lane] - rise;
      slip = slip - lane_period[lane] * $floor(slip / lane_period[lane]);
      lane_slip[lane] = slip;
    end
    wait_lane_cycles(0, 4);
  endtask

  task automatic load_one_channel();
    real ppm[4];

    // The lanes run at 2.56 ns scaled by the bench's core period against 1/850 MHz, so the ratio of lane to
    // core clock is the chip's and four full lanes offer exactly 0.9191 words a core cycle.
    for (int lane = 0; lane < 4; lane++) begin
      ppm[lane] = real'(random_range(-50, 50)) / 10.0;
      lane_period[lane] = LANE_PERIOD * core_period * 0.85 * (1.0 + ppm[lane] * 1.0e-6);
    end
    $display("one channel: lanes at %.1f, %.1f, %.1f and %.1f ppm", ppm[0], ppm[1], ppm[2], ppm[3]);
    sync_channel(ONE_CHANNEL, 32'hFFFF_F000, 1, 3);
    drain("one channel sync");

    for (int round = 0; round < ONE_CHANNEL_ROUNDS; round++) begin
      bit passed;
      one_channel_round(round, passed);
      if (!passed) begin
        break;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD;
    end
  endtask

  task automatic one_channel_round(int round, output bit passed);
    real       offset[4];
    real       rate;
    bit [31:0] inorder;
    bit [31:0] early;
    bit [31:0] value;
    int        lost[4];
    bit [31:0] accepted;
    int        packets = round == 0 ? ONE_CHANNEL_FIRST : ONE_CHANNEL_LATER;
    string     where;

    offset[0] = 0.0;
    for (int lane = 1; lane < 4; lane++) begin
      offset[lane] = round == 0 ? ONE_CHANNEL_SPACING * lane : real'(random_below(2560)) / 1000.0;
    end
    where = $sformatf("one channel, round %0d (lane edges at 0, %0.0f, %0.0f, %0.0f ps)", round,
                      offset[1] * 1000.0, offset[2] * 1000.0, offset[3] * 1000.0);
    load_set_phases(offset);

    // Load
    // Lane L starts L lane cycles after lane 0, so the headers reach the pins one a lane cycle in sequence
    // order.
    rate_watching = 1;
    fork
      rate_watch();
    join_none
    for (int index = 0; index < packets; index++) begin
      void'(send_next(index % 4, ONE_CHANNEL, 1, 4, index < 4 ? index : 0));
    end
    wait_lanes();
    wait_core(200);
    rate_watching = 0;
    rate = rate_mean();

    // Refusals and overflows
    // A refused packet leaves a gap that nothing fills, so the channel is lost from there on.
    lost = '{default: 0};
    for (int address = 'h16; address <= 'h18; address++) begin
      read_register(12'(address), value);
      lost[address - 'h16] = value;
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_register(12'('h24 + lane), value);
      lost[3] += value;
    end
    $display("%s: %0d packets, %.5f words a cycle", where, packets, rate);
    if (rate < ONE_CHANNEL_RATE) begin
      fail($sformatf("%s: %.5f words a cycle, below %.3f", where, rate, ONE_CHANNEL_RATE));
    end
    passed = lost[0] + lost[1] + lost[2] + lost[3] == 0;
    if (!passed) begin
      fail($sformatf("%s: CNT_BEYOND %0d, CNT_EARLY_FULL %0d, CNT_INORDER_FULL %0d, overflows %0d", where,
                     lost[0], lost[1], lost[2], lost[3]));
      return;
    end

    // Delivery
    // The split between in-order and early verdicts depends on the order in which the headers meet at the
    // tracker, so only their sum is judged.
    read_register('h10, inorder);
    read_register('h11, early);
    accepted = model.low['h10] + model.low['h11];
    if (inorder + early != accepted) begin
      fail($sformatf("%s: %0d accepted in order and %0d early, %0d sent", where, inorder, early, accepted));
    end
    model.low['h10]  = inorder;
    model.high['h10] = inorder;
    model.low['h11]  = early;
    model.high['h11] = early;
    check_all(where);
    check_channel(ONE_CHANNEL, where);
  endtask
