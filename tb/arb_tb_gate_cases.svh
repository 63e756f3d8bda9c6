  // ACTIVITY GATE CASES
  // Run after the main test of some runs; the workload and latency runs take none, because their draws
  // set the bench figures and the idle power windows.
  task automatic gate_cases();
    case (test_name)
      "single_channel": gate_wake();
      "reorder":        gate_pending();
      "registers":      gate_register();
      "aborts":         gate_resets();
      "stall":          gate_ready();
      "sync":           gate_scan();
      "resets":         gate_held_resets();
      default:          ;
    endcase
  endtask

  // SETTINGS
  localparam int        GATE_PHASE_BINS     = 16;
  localparam real       GATE_CORE_START     = 0.1;     // ns, start delay of the core clock generator
  localparam bit [31:0] GATE_ID             = 32'h414D_4131;
  localparam int        GATE_STALL_TIMEOUT  = 500;     // core cycles
  localparam int        GATE_CLOSE_MARGIN   = 30;      // crossing of the last beat and the close of the packet
  localparam int        GATE_RUN_LIMIT      = 60;      // filler header to the end of its run, core cycles
  localparam int        GATE_LATENCY_FIGURE = 9;       // frozen design's rounded figure

  // Cut-through band of an idle block, in core cycles after two lane cycles. The latency table gives 11 to
  // 12 core cycles with no tracker write-back, which an idle tracker never meets. The second lane cycle
  // covers 2.18 of them, and the bench dates a word by the edge that launched it, one before the decoder
  // takes it, so the band is 7.82 to 8.82.
  localparam real       GATE_LATENCY_LOW    = 10.0;
  localparam real       GATE_LATENCY_HIGH   = 11.0;

  // CASE STATE
  string   gate_case = "";
  longint  gate_start_cycles;
  real     gate_latency_worst;
  real     gate_latency_best;
  int      gate_latency_cases;
  real     gate_bin_worst[GATE_PHASE_BINS];
  real     gate_bin_best [GATE_PHASE_BINS];
  int      gate_bin_cases[GATE_PHASE_BINS];
  int      gate_ack_worst;
  int      gate_ack_best = 1 << 20;

  function automatic void gate_expect(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endfunction

  // Time from the last rising core edge, in core cycles.
  function automatic real gate_core_phase(realtime at);
    real cycles = (at - GATE_CORE_START - core_period / 2) / core_period;
    return cycles - $floor(cycles);
  endfunction

  function automatic int gate_phase_bin(realtime at);
    return int'($floor(gate_core_phase(at) * GATE_PHASE_BINS));
  endfunction

  // ACKNOWLEDGE TIMING
  // Mgmt cycles from the request to the edge at which the register task sees the acknowledge, which is
  // one edge after the block raises it.
  realtime gate_request_time = 0;

  always @(posedge mgmt_req) begin
    gate_request_time = $realtime;
  end

  always @(posedge mgmt_ack) begin
    int cycles;
    cycles = int'(($realtime - gate_request_time) / MGMT_PERIOD) + 1;
    if (mgmt_req === 1'b1 && mgmt_rst_n === 1'b1 && scan_mode === 1'b0) begin
      gate_ack_worst = cycles > gate_ack_worst ? cycles : gate_ack_worst;
      gate_ack_best  = cycles < gate_ack_best ? cycles : gate_ack_best;
    end
  end

  function automatic void gate_clear_acknowledges();
    gate_ack_worst = 0;
    gate_ack_best  = 1 << 20;
  endfunction

  // RESTART
  // Every case starts from the resets at their minimum lengths, with the bench settings of the main test
  // undone. The catalogue of sent packets goes too, because a case may reuse a key with another length.
  task automatic gate_restart(string name);
    for (int lane = 0; lane < 4; lane++) begin
      lane_hold[lane]    = 0;
      lane_running[lane] = 1;
    end
    ready_percent      = 100;
    master_hold        = 0;
    model.loose        = '{default: 0};
    model.space_checks = 1;
    scoreboard.strict  = 1;
    forget_lanes();
    start_run();
    scoreboard.catalogue.delete();
    scoreboard.sent_lanes.delete();
    gate_latency_worst = 0.0;
    gate_latency_best  = 1.0e9;
    gate_latency_cases = 0;
    gate_bin_worst     = '{default: 0.0};
    gate_bin_best      = '{default: 1.0e9};
    gate_bin_cases     = '{default: 0};
    gate_clear_acknowledges();
    gate_case         = name;
    gate_start_cycles = core_cycles;
  endtask

  function automatic void gate_summary(string text);
    $display("gate %s: %s, %0d core cycles", gate_case, text, core_cycles - gate_start_cycles);
  endfunction

  // SHARED STEPS
  task automatic gate_sync(int channel, bit [31:0] seq, int lane = 0);
    sync_channel(channel, seq, lane);
    drain("sync");
  endtask

  // Lanes, output and register port quiet, and no word may leave. An idle block closes the activity gate
  // within HELD_QUIET core cycles, as the gate bench checks, so an idle of 150 cycles or more starts the
  // next step from a closed gate.
  task automatic gate_idle(int cycles, string where);
    int words_before = scoreboard.words;
    wait_core(cycles);
    gate_expect(scoreboard.words == words_before, $sformatf("%s: a word left during the idle", where));
  endtask

  // Waits for the packet to leave and judges its first word against the cut-through band.
  task automatic gate_expect_cut_through(arb_packet packet, int first, string where);
    int  found = -1;
    int  bin = gate_phase_bin(packet.header_time);
    real latency;
    real low;
    real high;
    for (int cycle = 0; cycle < 2000 && found < 0; cycle++) begin
      for (int index = first; index < scoreboard.outcomes.size(); index++) begin
        if (scoreboard.outcomes[index].key == packet.key()) begin
          found = index;
        end
      end
      if (found < 0) begin
        @(posedge core_clk);
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: %s never left", where, packet.name()));
      return;
    end

    latency = (scoreboard.outcomes[found].start_time - packet.header_time - 2 * LANE_PERIOD) / core_period;
    gate_latency_cases++;
    gate_latency_worst  = latency > gate_latency_worst ? latency : gate_latency_worst;
    gate_latency_best   = latency < gate_latency_best ? latency : gate_latency_best;
    gate_bin_cases[bin]++;
    gate_bin_worst[bin] = latency > gate_bin_worst[bin] ? latency : gate_bin_worst[bin];
    gate_bin_best[bin]  = latency < gate_bin_best[bin] ? latency : gate_bin_best[bin];
    low  = GATE_LATENCY_LOW - LANE_PERIOD / core_period;
    high = GATE_LATENCY_HIGH - LANE_PERIOD / core_period;
    gate_expect(latency >= low - 0.01 && latency <= high + 0.01,
                $sformatf("%s: %s took %.2f core cycles at phase bin %0d, expected %.2f to %.2f", where,
                          packet.name(), latency, bin, low, high));
  endtask

  // One in-order packet after an idle. It waits on its lane until the edge that samples its header falls in
  // the given phase bin: a negative edge releases the hold, the next rising edge drives the header and the
  // one after samples it.
  task automatic gate_wake_packet(int lane, int channel, int bin, int beats, string where);
    arb_packet packet;
    int        first = scoreboard.outcomes.size();
    lane_hold[lane] = 1;
    packet = send_next(lane, channel, random_range(1, 4), beats);
    do begin
      wait_lane_fall(lane);
    end while (gate_phase_bin($realtime + 1.5 * LANE_PERIOD) != bin);
    lane_hold[lane] = 0;
    wait_taken(packet, 0);
    gate_expect_cut_through(packet, first, where);
    drain(where);
  endtask

  // The lane's first beat after the release is sampled on its fourth edge.
  task automatic gate_lane_reset(int lane, int length = 8);
    wait_lane_rise(lane);
    #(0.1);
    lane_rst_n[lane] = 1'b0;
    lane_hold[lane]  = 1;
    model.frame_valid[lane] = 0;
    if (open_packet[lane] != null) begin
      void'(model.abort(open_packet[lane]));
      open_packet[lane] = null;
    end
    current[lane] = null;
    wait_lane_cycles(lane, length);
    wait_core(16);

    wait_lane_rise(lane);
    #(0.1);
    lane_rst_n[lane] = 1'b1;
    wait_lane_cycles(lane, 2);
    wait_lane_fall(lane);
    lane_hold[lane] = 0;
  endtask

  // WAKE
  // Every lane sends one packet into each phase bin of its sampling edge, each after a long idle.
  task automatic gate_wake();
    int channel = 5;
    int missing = 0;
    gate_restart("wake");
    gate_sync(channel, 32'd1000);
    for (int bin = 0; bin < GATE_PHASE_BINS; bin++) begin
      for (int lane = 0; lane < 4; lane++) begin
        gate_idle(random_range(150, 250), "wake");
        gate_wake_packet(lane, channel, bin, random_range(4, 8), $sformatf("wake, lane %0d", lane));
      end
    end

    for (int bin = 0; bin < GATE_PHASE_BINS; bin++) begin
      $display("phase bin %2d: %0d cases, %.2f to %.2f core cycles", bin, gate_bin_cases[bin], gate_bin_best[bin],
               gate_bin_worst[bin]);
      missing += gate_bin_cases[bin] < 4;
    end
    gate_expect(missing == 0, $sformatf("wake: %0d phase bins have fewer than four cases", missing));
    gate_expect($ceil(gate_latency_worst - 0.005) <= GATE_LATENCY_FIGURE,
                $sformatf("wake: worst latency %.2f rounds above the frozen figure %0d", gate_latency_worst,
                          GATE_LATENCY_FIGURE));
    check_all("wake");
    gate_summary($sformatf("%0d packets, %.2f to %.2f core cycles after two lane cycles", gate_latency_cases,
                           gate_latency_best, gate_latency_worst));
  endtask

  // PENDING
  // Two early packets wait behind a gap through a long idle, then a stall timeout cuts a stored packet
  // while every lane is idle.
  task automatic gate_pending();
    arb_packet early_second;
    arb_packet filler;
    arb_packet cut;
    int        first;
    int        found;
    real       run_cycles = 0.0;
    real       close_cycles = 0.0;
    bit [31:0] order[3] = '{1004, 1008, 1012};
    gate_restart("pending");

    // Gap filled after the idle
    gate_sync(9, 32'd1000);
    void'(send_new(1, 9, 1008, 4, 6));
    early_second = send_new(1, 9, 1012, 3, 5);
    wait_taken(early_second, 0);
    gate_idle(600, "gap pending");
    expect_register('h11, 2, "CNT_EARLY with the gap pending");
    expect_register(REG_CH_BASE + 9, 1004, "CH_BASE[9] with the gap pending");
    gate_idle(300, "gap pending after the read");

    first  = scoreboard.outcomes.size();
    filler = send_new(2, 9, 1004, 4, 4);
    drain("gap filled");
    gate_expect(scoreboard.outcomes.size() == first + 3,
                $sformatf("gap filled: %0d packets left, expected 3", scoreboard.outcomes.size() - first));
    for (int index = 0; index < 3 && first + index < scoreboard.outcomes.size(); index++) begin
      gate_expect(scoreboard.outcomes[first + index].seq == order[index],
                  $sformatf("gap filled: seq %0d left in place %0d", scoreboard.outcomes[first + index].seq, index));
    end
    if (scoreboard.outcomes.size() == first + 3) begin
      run_cycles = (scoreboard.outcomes[first + 2].end_time - filler.header_time) / core_period;
      gate_expect(run_cycles <= GATE_RUN_LIMIT,
                  $sformatf("gap filled: the run took %.1f core cycles after the filler's header", run_cycles));
    end
    next_seq[9] = 1015;

    // Stall timeout with the lanes idle
    // The cut packet's header comes while lane 1 still writes a packet, so the cut packet is stored and
    // forwarded. A packet that cut through would be cut by the lane pace long before the timeout.
    write_register(REG_TIMEOUT, GATE_STALL_TIMEOUT);
    gate_sync(11, 32'd2000);
    first = scoreboard.outcomes.size();
    occupy_lane(1, 9);
    cut   = send_next(0, 11, 3, 8);
    cut.send_beats = 3;
    wait_taken(cut, 0);
    void'(model.abort(cut));
    open_packet[0] = null;
    found = -1;
    for (int cycle = 0; cycle < 4 * GATE_STALL_TIMEOUT && found < 0; cycle++) begin
      @(posedge core_clk);
      for (int index = first; index < scoreboard.outcomes.size(); index++) begin
        if (scoreboard.outcomes[index].key == cut.key()) begin
          found = index;
        end
      end
    end
    if (found < 0) begin
      fail("stall timeout: the cut packet never closed");
    end else begin
      close_cycles = (scoreboard.outcomes[found].end_time - cut.last_time) / core_period;
      gate_expect(scoreboard.outcomes[found].start_time >= cut.last_time + GATE_STALL_TIMEOUT * core_period,
                  "stall timeout: the cut packet started to leave before the timeout");
      gate_expect(scoreboard.outcomes[found].error, "stall timeout: the cut packet left without dec_error");
      gate_expect(close_cycles >= GATE_STALL_TIMEOUT && close_cycles <= GATE_STALL_TIMEOUT + GATE_CLOSE_MARGIN,
                  $sformatf("stall timeout: closed after %.1f core cycles, expected %0d to %0d", close_cycles,
                            GATE_STALL_TIMEOUT, GATE_STALL_TIMEOUT + GATE_CLOSE_MARGIN));
    end
    drain("stall timeout");
    gate_idle(200, "after the stall timeout");
    check_all("stall timeout");
    gate_wake_packet(0, 11, random_below(GATE_PHASE_BINS), 6, "first packet after the stall timeout");
    write_register(REG_TIMEOUT, 4096);
    gate_summary($sformatf("run left %.1f core cycles after the filler's header, cut packet closed %.1f after its last beat",
                           run_cycles, close_cycles));
  endtask

  // REGISTER
  // An access after a long idle takes no more mgmt cycles to its acknowledge than one while all four
  // lanes are busy.
  task automatic gate_register();
    bit [11:0] addresses[4] = '{'h10, 'h1B, REG_FREE_BLOCKS, REG_CH_BASE + 3};
    bit [31:0] value;
    bit [31:0] expected;
    int        busy_worst;
    int        busy_best;
    int        reads = 0;
    gate_restart("register");
    for (int channel = 0; channel < 4; channel++) begin
      gate_sync(channel, 32'(100 * channel + 7), channel % 2);
    end

    // Reads under traffic
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 100; index++) begin
        void'(send_next(lane, lane, random_range(1, 4), random_range(4, 8)));
      end
    end
    gate_clear_acknowledges();
    while (lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3)) begin
      read_register(REG_ID, value);
      gate_expect(value === GATE_ID, $sformatf("ID reads %h during traffic", value));
      reads++;
    end
    gate_expect(reads >= 12, $sformatf("only %0d reads while the lanes were busy", reads));
    busy_worst = gate_ack_worst;
    busy_best  = gate_ack_best;
    drain("traffic for the register case");

    // Reads and a write after idles
    gate_clear_acknowledges();
    for (int index = 0; index < 32; index++) begin
      bit [11:0] address = addresses[index % 4];
      gate_idle(random_range(150, 300), "register");
      case (address)
        'h10:            expected = 32'(model.low['h10]);
        'h1B:            expected = 32'(model.low['h1B]);
        REG_FREE_BLOCKS: expected = 32'(model.unreserved());
        default:         expected = model.base[3];
      endcase
      read_register(address, value);
      gate_expect(value === expected, $sformatf("register %h reads %h after an idle, expected %h", address, value,
                                                expected));
    end
    gate_idle(200, "register write");
    write_register(REG_COMMAND_VALUE, 32'h1234_5678);
    gate_idle(200, "register write");
    expect_register(REG_COMMAND_VALUE, 32'h1234_5678, "COMMAND_VALUE written after an idle");
    gate_expect(gate_ack_worst <= busy_worst,
                $sformatf("an access after an idle took %0d mgmt cycles, %0d while busy", gate_ack_worst, busy_worst));
    check_all("register");
    gate_summary($sformatf("acknowledge after %0d to %0d mgmt cycles in %0d reads while busy, %0d to %0d after an idle",
                           busy_best, busy_worst, reads, gate_ack_best, gate_ack_worst));
  endtask

  // RESETS
  // Each reset alone in the middle of a long idle, then lane resets released into a packet, a core reset
  // across an access and a management reset inside one.
  task automatic gate_resets();
    string     where;
    int        channel;
    bit [31:0] value;
    bit        completed;
    gate_restart("resets");

    // Each reset alone during an idle
    for (int target = 0; target < 6; target++) begin
      int lane = target >= 1 && target <= 4 ? target - 1 : random_below(4);
      channel  = 20 + target;
      where    = target == 0 ? "core reset during idle" : target == 5 ? "mgmt reset during idle"
                                                        : $sformatf("lane %0d reset during idle", lane);
      gate_sync(channel, 32'(5000 * target), lane % 2);
      gate_idle(200, where);
      if (target == 0) begin
        core_reset(16);
        wait_ready(where);
        expect_register(REG_CH_STATE + 12'(channel), 0, {where, ": CH_STATE"});
        gate_sync(channel, 32'd77, lane % 2);
      end else if (target == 5) begin
        mgmt_reset(8);
      end else begin
        gate_lane_reset(lane, 8);
      end
      gate_idle(200, where);
      expect_register(REG_ID, GATE_ID, {where, ": ID"});
      gate_wake_packet(lane, channel, random_below(GATE_PHASE_BINS), 6, where);
      check_all(where);
    end

    // Lane reset released into a packet
    for (int lane = 0; lane < 4; lane++) begin
      arb_packet packet;
      int        first;
      where   = $sformatf("lane %0d reset as traffic resumes", lane);
      channel = 30 + lane;
      gate_sync(channel, 32'(700 * lane + 3), lane % 2);
      gate_idle(200, where);
      lane_hold[lane] = 1;
      first  = scoreboard.outcomes.size();
      packet = send_next(lane, channel, 2, 6);
      gate_lane_reset(lane, 8);
      wait_taken(packet, 0);
      gate_expect_cut_through(packet, first, where);
      check_all(where);
    end

    // Core reset with an access waiting across it
    where = "core reset as traffic resumes";
    gate_idle(200, where);
    fork
      core_reset(16);
      begin
        wait (core_rst_n === 1'b0);
        #(1.0);
        expect_register(REG_ID, GATE_ID, "ID read across a core reset");
      end
    join
    wait_ready(where);
    gate_sync(40, 32'd900);
    gate_wake_packet(1, 40, random_below(GATE_PHASE_BINS), 5, where);
    check_all(where);

    // Management reset two cycles into a read
    where = "mgmt reset as an access starts";
    gate_idle(200, where);
    write_register(REG_COMMAND_VALUE, 32'h0BAD_CAFE);
    gate_idle(200, where);
    fork
      access_until_reset(0, REG_COMMAND_VALUE, 0, value, completed);
      begin
        wait (mgmt_req === 1'b1);
        repeat (2) @(posedge mgmt_clk);
        mgmt_reset(8);
      end
    join
    expect_register(REG_COMMAND_VALUE, 32'h0BAD_CAFE, {where, ": COMMAND_VALUE"});
    gate_wake_packet(2, 40, random_below(GATE_PHASE_BINS), 4, where);
    check_all(where);
    gate_summary($sformatf("%0d packets, %.2f to %.2f core cycles after two lane cycles", gate_latency_cases,
                           gate_latency_best, gate_latency_worst));
  endtask

  // LANES HELD IN RESET
  // A feed that is down holds its lane reset low through the night, so the activity gate must close
  // behind the flush. The gate has no port. The gate bench (arb_gate_tb) copies its enable and its clock
  // into the probes below, and only there are the gate checks made. The main bench runs the case after
  // the resets run for its traffic and port checks alone.
  // The reader takes the flush through two flops of its own, so the gate closes two edges later than the
  // three that the flag alone needs. Five is the worst case of the patched RTL at seeds 1 to 8 and 14.
  localparam int HELD_CLOSE_EDGES    = 5;      // core edges from the reset to a closed gate
  localparam int HELD_RELEASE_WINDOW = 24;     // core cycles from the release to a closed gate
  localparam int HELD_RELEASE_EDGES  = 2;      // edges the gate passes for a release into an idle
  localparam int HELD_CYCLES         = 1500;   // core cycles with the lanes held
  localparam int HELD_QUIET          = 60;     // core cycles an idle block takes to close the gate

  bit         probe_expected = 0;          // set by the gate bench
  int         probe_count = 0;
  bit         probe_present = 0;
  logic       probe_gate_enable;
  logic       probe_gate_clock = 0;
  longint     held_gated_edges = 0;

  always @(posedge probe_gate_clock) begin
    held_gated_edges++;
  end

  // The gate must close on an idle block and pass no edge through a quiet window.
  task automatic gate_expect_closed(string where);
    int     waited = 0;
    longint edges;
    while (probe_present && probe_gate_enable !== 1'b0 && waited < HELD_QUIET) begin
      @(negedge core_clk);
      waited++;
    end
    edges = held_gated_edges;
    gate_idle(200, where);
    gate_expect(!probe_present || (probe_gate_enable === 1'b0 && held_gated_edges == edges),
                $sformatf("%s: the activity gate is open on an idle block (%0d edges in 200 cycles)", where,
                          held_gated_edges - edges));
  endtask

  // Asserts the resets of the given lanes, each just after its own lane edge, and counts core edges from
  // the last one until the activity gate's enable is low.
  task automatic gate_hold(bit [3:0] lanes, string where);
    longint opened = held_gated_edges;
    int     closed = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        wait_lane_rise(lane);
        #(0.1);
        lane_rst_n[lane] = 1'b0;
        lane_hold[lane]  = 1;
        model.frame_valid[lane] = 0;
        current[lane]    = null;
      end
    end
    if (!probe_present) begin
      return;
    end

    gate_count_close(8, closed);
    gate_expect(held_gated_edges > opened, $sformatf("%s: the flush passed no edge to the core", where));
    gate_expect(closed >= 1 && closed <= HELD_CLOSE_EDGES,
                $sformatf("%s: activity gate enable %s after %0d core edges, expected low after %0d", where,
                          closed == 0 ? "still high" : "low", closed == 0 ? 8 : closed, HELD_CLOSE_EDGES));
    $display("gate %s: enable %s", where,
             closed == 0 ? "high through 8 core edges" : $sformatf("low after %0d core edges", closed));
  endtask

  // Every held lane sends one packet while its reset is low, which the block must ignore, and the gated
  // clock stays still meanwhile.
  task automatic gate_held_window(bit [3:0] lanes, string where, int cycles = HELD_CYCLES);
    longint edges = held_gated_edges;
    int     words = scoreboard.words;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        void'(send_new(lane, 44 + lane, 32'hD000_0000, 3, random_range(4, 9)));
        lane_hold[lane] = 0;
      end
    end
    wait_core(cycles / 2);
    gate_expect(!(lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3)),
                $sformatf("%s: the lanes still send", where));
    for (int lane = 0; lane < 4; lane++) begin
      lane_hold[lane] = lanes[lane];
    end
    wait_core(cycles / 2);
    gate_expect(!probe_present || held_gated_edges == edges,
                $sformatf("%s: %0d edges of the gated clock while the lanes were held in reset", where,
                          held_gated_edges - edges));
    gate_expect(scoreboard.words == words, $sformatf("%s: a word left while the lanes were held in reset", where));
  endtask

  // Releases a held lane into an idle. The flush ends two to three core cycles after the write side
  // leaves reset, and the gate must pass two edges for it, the one that clears the flag and the one that
  // the reader's wake flop holds, and close again.
  task automatic gate_release_idle(int lane, string where);
    longint edges;
    int     open_last = 0;
    wait_lane_rise(lane);
    #(0.1);
    lane_rst_n[lane] = 1'b1;
    edges = held_gated_edges;
    for (int cycle = 1; cycle <= HELD_RELEASE_WINDOW; cycle++) begin
      @(negedge core_clk);
      if (probe_gate_enable !== 1'b0) begin
        open_last = cycle;
      end
    end
    if (probe_present) begin
      gate_expect(held_gated_edges - edges == HELD_RELEASE_EDGES && open_last < HELD_RELEASE_WINDOW,
                  $sformatf("%s: %0d edges passed in %0d core cycles after the release, enable last high in cycle %0d",
                            where, held_gated_edges - edges, HELD_RELEASE_WINDOW, open_last));
      $display("gate %s: %0d edges passed, enable low after cycle %0d", where, held_gated_edges - edges, open_last);
    end
    lane_hold[lane] = 0;
  endtask

  // Releases a held lane with a packet waiting, whose header goes out on the first lane edge that may
  // carry it.
  task automatic gate_release_into_packet(int lane);
    wait_lane_rise(lane);
    #(0.1);
    lane_rst_n[lane] = 1'b1;
    wait_lane_cycles(lane, 2);
    wait_lane_fall(lane);
    lane_hold[lane] = 0;
  endtask

  task automatic gate_held_resets();
    int        lane = random_below(4);
    int        first;
    arb_packet packets[4];
    gate_restart("lane held in reset");
    if (probe_expected) begin
      gate_expect(probe_count == 1, $sformatf("the gate bench found %0d activity gates to probe", probe_count));
    end else begin
      $display("gate %s: no probe on the activity gate in this bench, traffic and port checks only", gate_case);
    end
    for (int index = 0; index < 4; index++) begin
      gate_sync(40 + index, 32'(900 * index + 11), index % 2);
      void'(send_next(index, 40 + index, 2, 4));
    end
    drain("lanes held in reset, traffic before");
    gate_expect_closed("before the resets");

    // One lane, released into an idle
    gate_hold(4'b1 << lane, $sformatf("lane %0d held in reset", lane));
    gate_held_window(4'b1 << lane, $sformatf("lane %0d held in reset", lane));
    gate_release_idle(lane, $sformatf("lane %0d released", lane));
    gate_expect_closed($sformatf("lane %0d released", lane));
    gate_wake_packet(lane, 40 + lane, random_below(GATE_PHASE_BINS), 6, $sformatf("lane %0d after its reset", lane));
    check_all($sformatf("lane %0d after its reset", lane));

    // All four, released into a packet each
    gate_hold(4'b1111, "all lanes held in reset");
    gate_held_window(4'b1111, "all lanes held in reset");
    first = scoreboard.outcomes.size();
    for (int index = 0; index < 4; index++) begin
      packets[index] = send_next(index, 40 + index, 2, random_range(4, 7));
    end
    fork
      gate_release_into_packet(0);
      gate_release_into_packet(1);
      gate_release_into_packet(2);
      gate_release_into_packet(3);
    join
    for (int index = 0; index < 4; index++) begin
      wait_taken(packets[index], 0);
      gate_expect(packets[index].beats_sampled == packets[index].send_beats,
                  $sformatf("all lanes released: lane %0d's packet was not taken", index));
    end
    drain("all lanes released");
    gate_expect(scoreboard.outcomes.size() == first + 4,
                $sformatf("all lanes released: %0d packets left, expected 4", scoreboard.outcomes.size() - first));
    check_all("all lanes released");
    gate_expect_closed("after the resets");
    gate_summary("one lane and then all four held in reset");
  endtask

  // HELD RESETS AROUND OTHER EVENTS
  // The gate bench runs these after the case above. The main bench leaves them out, because its resets
  // run has no room in the bench time.
  localparam int HELD_SHORT_CYCLES = 400;    // core cycles with a lane held, in the cases below
  localparam int HELD_SWEEP_EDGES  = 10;     // core edges swept after the first header's sampling edge

  // Counts core edges from now to the one after which the activity gate's enable stays low, through the
  // whole limit, and gives 0 if it is still high at the end. The reader sees a flush two edges after it
  // rises, so the enable can be low at the first edges and open after them.
  task automatic gate_count_close(int limit, output int closed);
    int open_last = 0;
    for (int edge_count = 1; edge_count <= limit; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (probe_gate_enable !== 1'b0) begin
        open_last = edge_count;
      end
    end
    closed = open_last < limit ? open_last + 1 : 0;
  endtask

  // After a core reset the store initializes and every lane that is not held leaves its flush, each of
  // which wakes the core, so the gate must be closed by the end of a quiet window and not before.
  task automatic gate_expect_settled(string where, string event_name);
    int open_last = 0;
    for (int cycle = 1; cycle <= HELD_QUIET; cycle++) begin
      @(negedge core_clk);
      if (probe_gate_enable !== 1'b0) begin
        open_last = cycle;
      end
    end
    gate_expect(open_last < HELD_QUIET, $sformatf("%s: activity gate enable still high %0d core cycles after %s",
                                                  where, HELD_QUIET, event_name));
    $display("gate %s: enable last high %0d core cycles after %s", where, open_last, event_name);
  endtask

  // The lane's reset falls just after a lane edge, and the packet it cuts is aborted in the model.
  task automatic gate_assert_lane_reset(int lane);
    lane_rst_n[lane] = 1'b0;
    lane_hold[lane]  = 1;
    model.frame_valid[lane] = 0;
    if (open_packet[lane] != null) begin
      void'(model.abort(open_packet[lane]));
      open_packet[lane] = null;
    end
    current[lane] = null;
  endtask

  // A lane other than the held one that can synchronize a channel
  function automatic int gate_sync_lane(int held);
    return held == 0 ? 1 : 0;
  endfunction

  // After a core reset every channel is unsynchronized, so each lane's channel is synchronized again.
  task automatic gate_resync(int held);
    for (int index = 0; index < 4; index++) begin
      gate_sync(40 + index, 32'(900 * index + 5000), gate_sync_lane(held));
    end
  endtask

  // Waits for the packet to leave, which a cut packet does with dec_error, then for the gate to close
  // as it does after any packet.
  task automatic gate_expect_packet_closed(arb_packet packet, int first, string where);
    int found = -1;
    int closed;
    for (int cycle = 0; cycle < 2000 && found < 0; cycle++) begin
      for (int index = first; index < scoreboard.outcomes.size(); index++) begin
        if (scoreboard.outcomes[index].key == packet.key()) begin
          found = index;
        end
      end
      if (found < 0) begin
        @(posedge core_clk);
      end
    end
    gate_expect(found >= 0, $sformatf("%s: the cut packet %s never left", where, packet.name()));
    if (found >= 0) begin
      gate_expect(scoreboard.outcomes[found].error, $sformatf("%s: the cut packet left without dec_error", where));
    end
    if (!probe_present) begin
      return;
    end
    gate_count_close(HELD_QUIET, closed);
    gate_expect(closed > 0, $sformatf("%s: activity gate enable still high %0d core cycles after the cut packet left",
                                      where, HELD_QUIET));
    $display("gate %s: enable %s after the cut packet left", where,
             closed == 0 ? $sformatf("high through %0d core edges", HELD_QUIET) : $sformatf("low %0d core edges", closed));
  endtask

  // MID-PACKET
  // The reset cuts an in-order packet on its ninth beat. The packet leaves truncated, and the gate then
  // closes as after any packet and stays closed while the lane is held.
  task automatic gate_held_mid_packet(int lane);
    string     where = $sformatf("lane %0d held from mid-packet", lane);
    arb_packet packet;
    int        first = scoreboard.outcomes.size();
    packet = send_next(lane, 40 + lane, 3, 24);
    while (packet.beats_sampled < 9) begin
      wait_lane_rise(lane);
    end
    #(0.1);
    gate_assert_lane_reset(lane);
    gate_expect_packet_closed(packet, first, where);
    gate_held_window(4'b1 << lane, where, HELD_SHORT_CYCLES);
    gate_release_idle(lane, $sformatf("lane %0d released after the cut", lane));
    gate_expect_closed($sformatf("lane %0d released after the cut", lane));
    gate_wake_packet(lane, 40 + lane, random_below(GATE_PHASE_BINS), 6, $sformatf("%s, first packet after", where));
    check_all(where);
  endtask

  // CORE RESET
  // The core reset opens the gate whatever the lanes do. Once the store is initialized and the other
  // lanes have left their flush, the held lane adds nothing, so the gate closes as on an idle block. No
  // access is made until the window has passed.
  task automatic gate_held_core_reset(int lane);
    string where = $sformatf("core reset with lane %0d held", lane);
    gate_hold(4'b1 << lane, $sformatf("lane %0d held before the core reset", lane));
    gate_idle(100, where);
    core_reset(16);
    if (probe_present) begin
      gate_expect_settled(where, "core_rst_n rose");
    end
    gate_held_window(4'b1 << lane, where, HELD_SHORT_CYCLES);
    wait_ready(where);
    gate_resync(lane);
    gate_expect_closed(where);
    gate_release_idle(lane, $sformatf("lane %0d released after the core reset", lane));
    gate_expect_closed($sformatf("lane %0d released after the core reset", lane));
    gate_wake_packet(lane, 40 + lane, random_below(GATE_PHASE_BINS), 5, $sformatf("%s, first packet after", where));
    check_all(where);
  endtask

  // SCAN
  // Shift with one lane held, then the exit through the resets, in which that lane stays held. Scan mode
  // holds every domain out of reset, so the lane's flush falls in the window and rises again at the exit.
  task automatic gate_held_scan(int lane);
    string where = $sformatf("scan with lane %0d held", lane);
    gate_hold(4'b1 << lane, $sformatf("lane %0d held before shift", lane));
    gate_idle(100, where);

    // Shift
    @(negedge scan_clk);
    scan_mode = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      scan_in = 16'(random_below(65536));
      @(negedge scan_clk);
    end

    // Exit through the resets, the held lane's staying low
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    for (int index = 0; index < 4; index++) begin
      lane_rst_n[index] = 1'b0;
    end
    model.reset_core();
    forget_lanes();
    scan_en = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_in   = '0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
      for (int index = 0; index < 4; index++) begin
        if (index != lane) begin
          wait_lane_cycles(index, 8);
          lane_rst_n[index] = 1'b1;
        end
      end
    join

    if (probe_present) begin
      gate_expect_settled(where, "the last reset rose");
    end
    gate_held_window(4'b1 << lane, where, HELD_SHORT_CYCLES);
    wait_ready(where);
    expect_register(REG_ID, GATE_ID, {where, ": ID after the exit"});
    gate_resync(lane);
    gate_expect_closed(where);
    gate_release_idle(lane, $sformatf("lane %0d released after shift", lane));
    gate_expect_closed($sformatf("lane %0d released after shift", lane));
    gate_wake_packet(lane, 40 + lane, random_below(GATE_PHASE_BINS), 5, $sformatf("%s, first packet after", where));
    check_all(where);
  endtask

  // FIRST HEADER AT THE RESET
  // After an earlier reset the lane sends one header, and the reset falls just after each core edge in
  // turn from the one that samples it at the pins. A header that the flush drops before its request gets
  // no verdict and no abort, so the lane was between packets and the gate must close within
  // HELD_CLOSE_EDGES. Otherwise the packet is cut and closes as any packet does. The header is requested
  // only from the beat register, so the last pass that drops it is the one whose flush meets it there,
  // at the edge that would request it; the sweep must contain both kinds of pass. In zero-delay RTL the
  // flush reaches every reader register at that edge together, so the race in which frame_seen takes the
  // start beat while the flag misses the flush cannot appear here. What is checked is that no pass
  // leaves frame_seen set, which the first start beat after the release would count as lost frames.
  // Which outcome a pass has is free, so the sweep's channels and counters are taken from the block
  // afterwards.
  task automatic gate_held_first_header(int lane);
    string     where;
    arb_packet packet;
    int        closed;
    string     outcome;
    int        between = 0;
    int        cut = 0;
    int        last_dropped = -1;
    bit [31:0] aborts_before;
    bit [31:0] aborts_after;
    bit [31:0] lost_before;
    bit [31:0] lost_after;
    bit [31:0] value;
    int        wake_channel = 30;
    gate_sync(wake_channel, 32'd70000, gate_sync_lane(lane));
    for (int offset = 0; offset < HELD_SWEEP_EDGES; offset++) begin
      int channel = 20 + offset;
      where = $sformatf("lane %0d reset %0d core edges after the first header", lane, offset);
      gate_sync(channel, 32'(1000 * offset + 80000), gate_sync_lane(lane));
      model.loose[channel] = 1;
      gate_lane_reset(lane, 8);
      wait_core(60);
      read_register(12'('h28 + lane), aborts_before);
      wait_core(60);

      packet = send_next(lane, channel, 2, 8);
      while (packet.beats_sampled == 0) begin
        @(posedge core_clk);
      end
      wait_core(offset);
      #(0.05);
      gate_assert_lane_reset(lane);
      closed = 0;
      if (probe_present) begin
        gate_count_close(HELD_QUIET, closed);
      end
      drain(where);
      wait_core(100);
      gate_held_window(4'b1 << lane, where, HELD_SHORT_CYCLES);
      read_register(12'('h28 + lane), aborts_after);
      read_register(12'('h20 + lane), lost_before);
      if (aborts_after == aborts_before) begin
        between++;
        last_dropped = offset;
        gate_expect(cut == 0, $sformatf("%s: header dropped before its verdict after an earlier pass cut it", where));
        gate_expect(!probe_present || (closed >= 1 && closed <= HELD_CLOSE_EDGES),
                    $sformatf("%s: header dropped before its verdict, enable low after %0d core edges, expected %0d",
                              where, closed, HELD_CLOSE_EDGES));
      end else begin
        cut++;
        gate_expect(!probe_present || closed > 0,
                    $sformatf("%s: activity gate enable still high %0d core cycles after the cut", where, HELD_QUIET));
      end
      if (probe_present) begin
        outcome = aborts_after == aborts_before ? string'("dropped before its verdict") : string'("cut");
        $display("gate %s: %s, enable %s", where, outcome,
                 closed == 0 ? $sformatf("high through %0d core edges", HELD_QUIET)
                             : $sformatf("low after %0d core edges", closed));
      end

      gate_release_idle(lane, $sformatf("lane %0d released", lane));
      gate_expect_closed(where);
      gate_wake_packet(lane, wake_channel, random_below(GATE_PHASE_BINS), 5, {where, ", first packet after"});
      read_register(12'('h20 + lane), lost_after);
      gate_expect(lost_after == lost_before, $sformatf("%s: the first header after the release counted %0d lost frames",
                                                       where, lost_after - lost_before));
    end

    // Channels and counters from the block
    for (int offset = 0; offset < HELD_SWEEP_EDGES; offset++) begin
      adopt_channel(20 + offset);
    end
    read_register(REG_LOSS_CHANNEL, value);
    model.loss_valid   = value[31];
    model.loss_channel = value[7:0];
    read_register(REG_LOSS_SEQ, value);
    model.loss_seq = value;
    rebase_counters();
    check_all("first header sweep");
    gate_expect(between > 0 && cut > 0, $sformatf("lane %0d: the sweep dropped %0d headers and cut %0d packets", lane,
                                                  between, cut));
    $display("gate first header sweep on lane %0d: %0d passes dropped the header and %0d cut it, beat register at %0d edges",
             lane, between, cut, last_dropped);
  endtask

  task automatic gate_held_events();
    int lane = random_below(4);
    gate_case         = "lane held in reset, other events";
    gate_start_cycles = core_cycles;
    gate_held_mid_packet(lane);
    lane = (lane + 1) % 4;
    gate_held_core_reset(lane);
    lane = (lane + 1) % 4;
    gate_held_scan(lane);
    lane = (lane + 1) % 4;
    gate_held_first_header(lane);
    gate_summary("mid-packet, core reset, shift and first header sweep");
  endtask

  // READY
  // A word waits at the output through a long stall, then single-cycle pulses of dec_ready each take
  // exactly one word, with long stalls between them.
  task automatic gate_ready();
    arb_packet packets[$];
    int        taken_before;
    int        pulses = 0;
    gate_restart("ready");
    for (int index = 0; index < 3; index++) begin
      gate_sync(12 + index, 32'(300 * index), index % 2);
    end
    ready_percent = 0;
    wait_core(2);
    for (int index = 0; index < 3; index++) begin
      packets.push_back(send_next(index, 12 + index, 2, 5 + 2 * index));
    end
    wait_taken(packets[2], 40);
    gate_expect(dec_valid === 1'b1, "no word waits at the output while dec_ready is low");
    gate_idle(600, "dec_ready low");

    // Single pulses
    while (model.pending() > 0 && pulses < 40) begin
      taken_before = scoreboard.words;
      @(negedge core_clk);
      ready_percent = 100;
      @(negedge core_clk);
      ready_percent = 0;
      wait_core(3);
      pulses++;
      gate_expect(scoreboard.words == taken_before + 1,
                  $sformatf("pulse %0d of dec_ready took %0d words", pulses, scoreboard.words - taken_before));
      gate_idle(random_range(150, 300), "dec_ready low between pulses");
      if (model.pending() > 0) begin
        gate_expect(dec_valid === 1'b1, $sformatf("no word waits at the output after pulse %0d", pulses));
      end
    end
    ready_percent = 100;
    drain("dec_ready high");
    check_all("ready");
    gate_wake_packet(3, 12, random_below(GATE_PHASE_BINS), 6, "first packet after the stall");
    gate_summary($sformatf("%0d pulses of dec_ready for %0d packets", pulses, packets.size()));
  endtask

  // SCAN
  // Shift leaves chain data in every flop, so the reset pins fall while scan_mode still holds the domains
  // out of reset, and every domain resets as it leaves scan mode.
  task automatic gate_scan();
    gate_restart("scan");
    gate_sync(13, 32'd40);
    gate_idle(200, "before shift");

    // Shift
    @(negedge scan_clk);
    scan_mode = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      scan_in = 16'(random_below(65536));
      @(negedge scan_clk);
    end
    gate_expect(!$isunknown(scan_out), "scan_out unknown in shift");

    // Exit through the resets
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
    end
    model.reset_core();
    forget_lanes();
    scan_en = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_in   = '0;
    hold_resets(16, 8, 8);
    wait_ready("after shift");
    expect_register(REG_ID, GATE_ID, "ID after shift");
    expect_register(REG_TIMEOUT, 4096, "TIMEOUT after shift");
    expect_register(REG_CH_STATE + 13, 0, "CH_STATE[13] after shift");
    check_all("after shift");

    // Traffic after the exit
    gate_sync(13, 32'd41);
    for (int lane = 0; lane < 4; lane++) begin
      gate_idle(150, "after shift");
      gate_wake_packet(lane, 13, random_below(GATE_PHASE_BINS), 5, $sformatf("after shift, lane %0d", lane));
    end
    check_all("after shift and traffic");
    gate_summary($sformatf("%0d packets after the exit, %.2f to %.2f core cycles after two lane cycles",
                           gate_latency_cases, gate_latency_best, gate_latency_worst));
  endtask
