  // CASE SELECTION
  task automatic run_case();
    case (case_name)
      "wake":     case_wake();
      "pending":  case_pending();
      "register": case_register();
      "resets":   case_resets();
      "ready":    case_ready();
      "scan":     case_scan();
      default:    fail($sformatf("no case named %s", case_name));
    endcase
  endtask

  // FIRST BEAT AFTER A LONG IDLE
  // Every lane sends one packet into each phase bin of its sampling edge against the core clock.
  task automatic case_wake();
    int channel = 5;
    int missing = 0;
    sync_channel(channel, 32'd1000);
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      for (int lane = 0; lane < 4; lane++) begin
        idle(random_range(150, 500), "wake");
        wake_packet(lane, channel, bin, random_range(4, 8), $sformatf("wake, lane %0d", lane));
      end
    end
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      $display("phase bin %2d: %0d cases, %.2f to %.2f core cycles", bin, bin_cases[bin], bin_best[bin],
               bin_worst[bin]);
      missing += bin_cases[bin] < 4;
    end
    expect_true(missing == 0, $sformatf("%0d phase bins have fewer than four cases", missing));
    expect_true($ceil(latency_worst - 0.005) <= LATENCY_FIGURE,
                $sformatf("worst latency %.2f rounds above the frozen figure %0d", latency_worst, LATENCY_FIGURE));
    $display("wake: %0d cases, %.2f to %.2f core cycles after two lane cycles", latency_cases, latency_best,
             latency_worst);
    check_registers("wake");
  endtask

  // PENDING WORK WHILE THE LANES ARE IDLE
  localparam int STALL_TIMEOUT = 500;     // core cycles
  localparam int CLOSE_MARGIN  = 30;      // crossing of the last beat plus the close of the packet
  localparam int RUN_LIMIT     = 60;      // filler header to the end of its run, core cycles

  task automatic case_pending();
    arb_packet  early_second;
    arb_packet  filler;
    arb_packet  cut;
    int         first;
    int         found;
    realtime    closed;
    real        waited;
    bit [31:0]  order[3];

    // Two early packets wait behind a gap, and a replay lane fills it after a long idle
    sync_channel(9, 32'd1000);
    void'(send_new(1, 9, 1008, 4, 6));
    early_second = send_new(1, 9, 1012, 3, 5);
    wait_taken(early_second);
    idle(3000, "gap pending");
    expect_register(REG_CNT_EARLY, 2, "gap pending");
    expect_register(REG_CH_BASE + 9, 1004, "gap pending");
    idle(1500, "gap pending after the read");
    first  = scoreboard.outcomes.size();
    filler = send_new(2, 9, 1004, 4, 4);
    drain("gap filled");
    expect_true(scoreboard.outcomes.size() == first + 3,
                $sformatf("gap filled: %0d packets left, expected 3", scoreboard.outcomes.size() - first));
    order = '{1004, 1008, 1012};
    for (int index = 0; index < 3 && first + index < scoreboard.outcomes.size(); index++) begin
      expect_true(scoreboard.outcomes[first + index].seq == order[index],
                  $sformatf("gap filled: seq %0d left in place %0d", scoreboard.outcomes[first + index].seq, index));
    end
    if (scoreboard.outcomes.size() == first + 3) begin
      waited = (scoreboard.outcomes[first + 2].end_time - filler.header_time) / core_period;
      $display("gap filled: the run left %.1f core cycles after the filler's header", waited);
      expect_true(waited <= RUN_LIMIT, $sformatf("gap filled: the run took %.1f core cycles", waited));
    end
    next_seq[9] = 1015;

    // A packet stops in mid-packet and the stall timeout cuts it while every lane is idle
    write_register(REG_TIMEOUT, STALL_TIMEOUT);
    sync_channel(11, 32'd2000);
    cut = send_next(0, 11, 3, 8);
    cut.send_beats = 3;
    wait_taken(cut);
    void'(model.abort(cut));
    found = -1;
    for (int cycle = 0; cycle < 4 * STALL_TIMEOUT && found < 0; cycle++) begin
      @(posedge core_clk);
      foreach (scoreboard.outcomes[index]) begin
        if (scoreboard.outcomes[index].key == cut.key()) begin
          found = index;
        end
      end
    end
    if (found < 0) begin
      fail("stall timeout: the cut packet never closed");
    end else begin
      closed = scoreboard.outcomes[found].end_time;
      waited = (closed - cut.last_time) / core_period;
      $display("stall timeout: closed %.1f core cycles after its last beat, TIMEOUT %0d", waited, STALL_TIMEOUT);
      expect_true(scoreboard.outcomes[found].error, "stall timeout: the cut packet left without dec_error");
      expect_true(waited >= STALL_TIMEOUT && waited <= STALL_TIMEOUT + CLOSE_MARGIN,
                  $sformatf("stall timeout: closed after %.1f core cycles, expected %0d to %0d", waited,
                            STALL_TIMEOUT, STALL_TIMEOUT + CLOSE_MARGIN));
    end
    drain("stall timeout");
    idle(1000, "after the stall timeout");
    check_registers("stall timeout");
    wake_packet(0, 11, random_below(PHASE_BINS), 6, "first packet after the stall timeout");
  endtask

  // REGISTER ACCESS DURING IDLE
  // The acknowledge after a long idle takes as many mgmt cycles as one while all four lanes are busy.
  task automatic case_register();
    bit [11:0] addresses[4] = '{REG_CNT_INORDER, REG_CNT_OUTPUT, REG_FREE_BLOCKS, REG_CH_BASE + 3};
    bit [31:0] value;
    bit [31:0] expected;
    int        busy_worst;
    int        busy_best;
    int        reads;

    for (int channel = 0; channel < 4; channel++) begin
      sync_channel(channel, 32'(100 * channel + 7), channel % 2);
    end

    // Reads while the lanes are busy
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 100; index++) begin
        void'(send_next(lane, lane, random_range(1, 4), random_range(4, 8)));
      end
    end
    ack_worst = 0;
    ack_best  = 1 << 20;
    reads = 0;
    while (lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3)) begin
      read_register(REG_ID, value);
      expect_true(value === ID_VALUE, $sformatf("ID reads %h during traffic", value));
      reads++;
    end
    expect_true(reads >= 12, $sformatf("only %0d reads while the lanes were busy", reads));
    busy_worst = ack_worst;
    busy_best  = ack_best;
    drain("traffic for the register case");
    $display("register: acknowledge after %0d to %0d mgmt cycles in %0d reads while busy", busy_best, busy_worst,
             reads);

    // Reads after long idles
    ack_worst = 0;
    ack_best  = 1 << 20;
    for (int index = 0; index < 32; index++) begin
      bit [11:0] address = addresses[index % 4];
      idle(random_range(200, 700), "register");
      case (address)
        REG_CNT_INORDER: expected = 32'(model.low['h10]);
        REG_CNT_OUTPUT:  expected = 32'(model.low['h1B]);
        REG_FREE_BLOCKS: expected = 32'(model.unreserved());
        default:         expected = model.base[3];
      endcase
      read_register(address, value);
      expect_true(value === expected, $sformatf("register %h reads %h after an idle, expected %h", address, value,
                                                expected));
    end
    idle(500, "register write");
    write_register(REG_COMMAND_VALUE, 32'h1234_5678);
    idle(500, "register write");
    expect_register(REG_COMMAND_VALUE, 32'h1234_5678, "COMMAND_VALUE written after an idle");
    $display("register: acknowledge after %0d to %0d mgmt cycles after an idle", ack_best, ack_worst);
    expect_true(ack_worst <= busy_worst, $sformatf("an access after an idle took %0d mgmt cycles, %0d while busy",
                                                   ack_worst, busy_worst));
    check_registers("register");
  endtask

  // RESETS DURING IDLE AND AS TRAFFIC RESUMES
  task automatic reset_alone(string which, int lane);
    case (which)
      "core": begin
        core_reset(16);
      end
      "lane": begin
        lane_reset(lane, 8);
      end
      default: begin
        mgmt_reset(8);
      end
    endcase
  endtask

  task automatic case_resets();
    string     where;
    int        channel;

    // Each reset alone in the middle of a long idle, then a packet and an access
    for (int target = 0; target < 6; target++) begin
      string which = target == 0 ? "core" : target == 5 ? "mgmt" : "lane";
      int    lane  = target >= 1 && target <= 4 ? target - 1 : random_below(4);
      where   = target >= 1 && target <= 4 ? $sformatf("lane %0d reset during idle", lane) : {which, " reset during idle"};
      channel = 20 + target;
      sync_channel(channel, 32'(5000 * target), lane % 2);
      idle(800, where);
      reset_alone(which, lane);
      if (which == "core") begin
        wait_ready(where);
        expect_register(REG_CH_STATE + 12'(channel), 0, where);
        sync_channel(channel, 32'd77, lane % 2);
      end
      idle(800, where);
      expect_register(REG_ID, ID_VALUE, where);
      wake_packet(lane, channel, random_below(PHASE_BINS), 6, where);
      check_registers(where);
    end

    // Lane reset released into traffic: the header is sampled on the fourth edge after the release
    for (int lane = 0; lane < 4; lane++) begin
      arb_packet packet;
      where   = $sformatf("lane %0d reset as traffic resumes", lane);
      channel = 30 + lane;
      sync_channel(channel, 32'(700 * lane + 3), lane % 2);
      idle(800, where);
      lane_hold[lane] = 1;
      packet = send_next(lane, channel, 2, 6);
      lane_reset(lane, 8);
      wait_taken(packet);
      expect_cut_through(packet, int'($floor(core_phase(packet.header_time) * PHASE_BINS)), where);
      drain(where);
      check_registers(where);
    end

    // Core reset released into an access and then into traffic
    where = "core reset as traffic resumes";
    idle(800, where);
    fork
      core_reset(16);
      begin
        wait (core_rst_n === 1'b0);
        #(1.0);
        expect_register(REG_ID, ID_VALUE, "access across a core reset");
      end
    join
    wait_ready(where);
    sync_channel(40, 32'd900);
    wake_packet(1, 40, random_below(PHASE_BINS), 5, where);
    check_registers(where);

    // Management reset in the middle of an access after a long idle
    where = "mgmt reset as an access starts";
    idle(800, where);
    write_register(REG_COMMAND_VALUE, 32'h0BAD_CAFE);
    idle(800, where);
    fork
      begin
        @(posedge mgmt_clk);
        mgmt_req   <= 1'b1;
        mgmt_we    <= 1'b0;
        mgmt_addr  <= REG_COMMAND_VALUE;
      end
      begin
        wait (mgmt_req === 1'b1);
        repeat (2) @(posedge mgmt_clk);
        mgmt_rst_n = 1'b0;
        mgmt_req   = 1'b0;
        repeat (8) @(posedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join
    expect_register(REG_COMMAND_VALUE, 32'h0BAD_CAFE, where);
    wake_packet(2, 40, random_below(PHASE_BINS), 4, where);
    check_registers(where);
  endtask

  // OUTPUT HELD BY DEC_READY
  // A word waits at the output for a long stall, and then single-cycle pulses of dec_ready each take
  // exactly one word, with long stalls between them.
  task automatic case_ready();
    arb_packet packets[$];
    int        taken_before;
    int        pulses = 0;

    for (int index = 0; index < 3; index++) begin
      sync_channel(12 + index, 32'(300 * index), index % 2);
    end
    ready_level = 0;
    wait_core(2);
    for (int index = 0; index < 3; index++) begin
      packets.push_back(send_next(index, 12 + index, 2, 5 + 2 * index));
    end
    wait_taken(packets[2]);
    wait_core(40);
    expect_true(dec_valid === 1'b1, "no word waits at the output while dec_ready is low");
    idle(4000, "dec_ready low");

    while (model.pending() > 0 && pulses < 40) begin
      taken_before = words_taken;
      @(negedge core_clk);
      ready_level = 1;
      @(negedge core_clk);
      ready_level = 0;
      wait_core(3);
      pulses++;
      expect_true(words_taken == taken_before + 1, $sformatf("pulse %0d of dec_ready took %0d words", pulses,
                                                       words_taken - taken_before));
      idle(random_range(300, 900), "dec_ready low between pulses");
      if (model.pending() > 0) begin
        expect_true(dec_valid === 1'b1, $sformatf("no word waits at the output after pulse %0d", pulses));
      end
    end
    $display("ready: %0d pulses of dec_ready for %0d packets", pulses, packets.size());
    ready_level = 1;
    drain("dec_ready high");
    check_registers("ready");
    wake_packet(3, 12, random_below(PHASE_BINS), 6, "first packet after the stall");
  endtask

  // SCAN SHIFT AND BACK
  // Shift leaves every flop with chain data, so the reset pins fall while scan_mode still holds the domains
  // out of reset, and every domain resets as it leaves scan mode.
  task automatic case_scan();
    sync_channel(13, 32'd40);
    idle(800, "before shift");
    judge_output = 0;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      scan_in = 16'(random_below(65536));
      @(negedge scan_clk);
    end
    expect_true(!$isunknown(scan_out), "scan_out unknown in shift");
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
    judge_output = 1;
    wait_ready("after shift");
    expect_register(REG_ID, ID_VALUE, "after shift");
    expect_register(REG_TIMEOUT, 4096, "after shift");
    expect_register(REG_CH_STATE + 13, 0, "after shift");
    check_registers("after shift");
    sync_channel(13, 32'd41);
    for (int lane = 0; lane < 4; lane++) begin
      idle(400, "after shift");
      wake_packet(lane, 13, random_below(PHASE_BINS), 5, $sformatf("after shift, lane %0d", lane));
    end
  endtask
