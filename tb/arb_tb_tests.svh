  // TEST SELECTION
  task automatic run_test();
    case (test_name)
      "workload":       begin start_run(); test_workload();        end
      "latency":        begin start_run(); test_latency(); cut_cases(); end
      "single_channel": begin start_run(); load_one_channel();     end
      "reorder":        begin start_run(); test_reorder(); run_member_cases(); park_cases(); end
      "sustained":      begin start_run(); test_sustained(); reserve_cases(); hold_space_cases(); end
      "errors":         begin start_run(); test_errors();          end
      "stall":          begin start_run(); test_stall();           end
      "aborts":         begin start_run(); test_aborts(); discard_cases(); end
      "sync":           begin start_run(); test_sync();            end
      "registers":      begin start_run(); test_registers();       end
      "release":        begin start_run(); test_release();         end
      "resets":         begin fault_shift_from_power_up(); test_resets(); end
      "lane_held_in_reset": begin gate_held_resets(); gate_held_events(); end
      "flush_split":    split_sweep();
      default:          fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // Packets of a channel that have left since outcome number from
  function automatic int outcomes_on(int channel, int from);
    int count = 0;
    for (int result = from; result < scoreboard.outcomes.size(); result++) begin
      count += scoreboard.outcomes[result].channel == channel;
    end
    return count;
  endfunction

  // LOOSE PHASES
  // Reads every counter back as the new expectation, after a phase whose counts only the test can judge.
  task automatic rebase_counters();
    bit [31:0] value;
    for (int address = 'h10; address < 'h30; address++) begin
      if (address == 'h1E || address == 'h1F) begin
        continue;
      end
      read_register(12'(address), value);
      model.low[address]  = value;
      model.high[address] = value;
    end
  endtask

  task automatic adopt_channel(int channel);
    bit [31:0] state;
    bit [31:0] value;
    read_register(REG_CH_STATE + 12'(channel), state);
    read_register(REG_CH_BASE + 12'(channel), value);
    model.forget(channel);
    model.adopt(channel, state[0], value);
    model.loose[channel] = 0;
    next_seq[channel]    = value;
  endtask

  function automatic int outcomes_of(int channel, int from);
    int total = 0;
    for (int index = from; index < scoreboard.outcomes.size(); index++) begin
      total += scoreboard.outcomes[index].channel == channel;
    end
    return total;
  endfunction

  task automatic wait_quiet(int cycles = 200);
    wait_lanes();
    output_quiet = 0;
    while (output_quiet < cycles || scoreboard.in_packet) begin
      @(posedge core_clk);
    end
  endtask

  // WORKLOAD
  arb_packet work_stream  [$];
  bit [1:0]  work_lost    [$];        // bit 0 lost on the A line, bit 1 on the B line
  bit        work_first   [$];        // first packet of its channel, never lost
  int        work_copies  [$];
  int        work_position[2] = '{default: 0};
  int        work_fills   [$];        // lost on both lines
  bit        work_feeding [4] = '{default: 0};
  bit        work_started [256] = '{default: 0};
  int        work_last_channel = 0;

  function automatic void work_extend();
    int        channel = random_below(100) < 40 ? work_last_channel : int'(random_below(channels));
    arb_packet packet  = make(channel, next_seq[channel], random_range(1, 8), random_range(4, 16));
    bit        first   = !work_started[channel];
    bit        both    = !first && random_below(1000) < 8;
    work_started[channel] = 1;
    next_seq[channel] += packet.count;
    if (both) begin
      work_fills.push_back(work_stream.size());
    end
    work_stream.push_back(packet);
    work_lost.push_back(both ? 2'b11 : 2'b00);
    work_first.push_back(first);
    work_copies.push_back(0);
    work_last_channel = channel;
  endfunction

  // The lines lose packets at random but never the same one, and the losses keep B two to eight packets
  // behind A.
  task automatic work_line(int line);
    int other = 1 - line;
    while (work_feeding[line]) begin
      if (lane_queue[line].size() < 2) begin
        int index;
        int lag;
        int chance;
        forever begin
          index = work_position[line];
          while (index >= work_stream.size()) begin
            work_extend();
          end
          work_position[line]++;
          if (work_lost[index][line]) begin
            next_frame[line] = (next_frame[line] + 1) % 8;
            continue;
          end
          lag    = work_position[0] - work_position[1];
          chance = 50;
          if ((line == 0 && lag > 8) || (line == 1 && lag < 2)) begin
            chance = 0;
          end else if ((line == 0 && lag < 2) || (line == 1 && lag > 8)) begin
            chance = 100;
          end
          if (!work_first[index] && !work_lost[index][other] && random_below(1000) < chance) begin
            work_lost[index][line] = 1;
            next_frame[line] = (next_frame[line] + 1) % 8;
            continue;
          end
          break;
        end
        send(line, work_stream[index].copy(line));
        work_copies[index]++;
      end else begin
        wait_lane_rise(line);
      end
    end
  endtask

  // Replay lanes fill what both lines lost and otherwise resend old packets.
  task automatic work_replay(int lane);
    while (work_feeding[lane]) begin
      int behind = work_position[0] < work_position[1] ? work_position[0] : work_position[1];
      int index  = -1;
      if (lane_queue[lane].size() < 2) begin
        if (work_fills.size() > 0 && work_fills[0] < behind - 1) begin
          index = work_fills.pop_front();
        end else if (behind > 40) begin
          index = random_range(behind > 300 ? behind - 300 : 0, behind - 30);
        end
      end
      if (index >= 0) begin
        send(lane, work_stream[index].copy(lane));
        work_copies[index]++;
      end else begin
        wait_lane_rise(lane);
      end
    end
  endtask

  task automatic test_workload();
    int        load_cycles = 6000;
    int        held_lane = -1;          // lane held in reset through the idle window, none by default
    realtime   idle_start;
    realtime   idle_end;
    int        ahead;
    int        distinct = 0;
    bit [31:0] inorder;
    bit [31:0] early;
    bit [31:0] lost_capacity = 0;
    bit [31:0] value;
    real       intake;
    void'($value$plusargs("load_cycles=%d", load_cycles));
    void'($value$plusargs("idle_reset_lane=%d", held_lane));
    if (held_lane < -1 || held_lane > 3) begin
      fail($sformatf("+idle_reset_lane=%0d names no lane", held_lane));
    end
    model.space_checks = 0;
    scoreboard.strict  = 0;
    for (int channel = 0; channel < channels; channel++) begin
      next_seq[channel] = channel == 3 ? 32'hFFFF_FF00 : 32'(random_word());
    end
    ready_percent = 90;

    // Load
    work_feeding = '{1, 1, 1, 1};
    fork
      work_line(0);
      begin
        wait_lane_cycles(1, 24);
        work_line(1);
      end
      work_replay(2);
      work_replay(3);
    join_none
    while (work_position[1] < 60) begin
      @(posedge lane_clk[0]);
    end
    @(posedge lane_clk[0]);
    window_start = $realtime + 0.0005;
    window_end   = window_start + load_cycles * LANE_PERIOD;
    while ($realtime < window_end) begin
      @(posedge lane_clk[0]);
    end
    work_feeding = '{0, 0, 0, 0};
    wait_lanes();

    // Whatever only one line had sent, or nobody, is resent before the feeds go idle.
    ahead = work_position[0] > work_position[1] ? work_position[0] : work_position[1];
    for (int index = 0; index < ahead; index++) begin
      if (work_copies[index] == 0) begin
        send(2 + index % 2, work_stream[index].copy(2 + index % 2));
        work_copies[index]++;
      end
    end
    for (int index = 0; index < work_stream.size(); index++) begin
      distinct += work_copies[index] > 0;
    end
    ready_percent = 100;
    drain("workload");

    // Lane held in reset
    // A feed that is down holds its lane reset low through the night. The window opens 100 core cycles
    // after the reset falls, once the flush has crossed into the core and the gates have settled.
    if (held_lane >= 0) begin
      lane_rst_n[held_lane] = 1'b0;
      lane_hold[held_lane]  = 1;
      model.frame_valid[held_lane] = 0;
      wait_core(100);
      $display("workload: lane %0d held in reset through the idle window", held_lane);
    end

    // Idle
    idle_start = $realtime;
    wait_core(int'(2000.0 / core_period));
    idle_end = $realtime;

    if (held_lane >= 0) begin
      lane_rst_n[held_lane] = 1'b1;
      wait_lane_cycles(held_lane, 6);
      lane_hold[held_lane] = 0;
    end

    // Every packet is taken exactly once, whichever copy arrives first.
    read_register('h10, inorder);
    read_register('h11, early);
    if (inorder + early != distinct) begin
      fail($sformatf("%0d packets accepted in order and %0d early, %0d sent", inorder, early, distinct));
    end
    model.low['h10]  = 0;
    model.high['h10] = distinct;
    model.low['h11]  = 0;
    model.high['h11] = distinct;
    check_counters("workload");
    check_free_blocks("workload");
    for (int channel = 0; channel < channels; channel++) begin
      check_channel(channel, "workload");
    end
    foreach (model.frontier[channel]) begin
      if (model.started[channel] && model.frontier[channel] != next_seq[channel]
          && work_position[0] >= work_stream.size() - 1) begin
        fail($sformatf("channel %0d delivered up to %0d of %0d", channel, model.frontier[channel], next_seq[channel]));
      end
    end

    // A beat counts as taken only while nothing was refused for space or lost to overflow.
    for (int lane = 0; lane < 4; lane++) begin
      read_register(12'('h24 + lane), value);
      lost_capacity += value;
    end
    read_register('h17, value);
    lost_capacity += value;
    read_register('h18, value);
    lost_capacity += value;
    intake = lost_capacity == 0 ? window_beats * 64.0 / (window_end - window_start) : 0.0;
    $display("workload: %0d packets, %0d beats in the load window, %0d in order, %0d early", distinct,
             window_beats, inorder, early);
    $display("FIGURE intake_gbps %.1f", intake);
    $display("FIGURE load_start_ns %.1f", window_start);
    $display("FIGURE load_end_ns %.1f", window_end);
    $display("FIGURE idle_start_ns %.1f", idle_start);
    $display("FIGURE idle_end_ns %.1f", idle_end);
  endtask

  // LATENCY
  task automatic test_latency();
    int        cases = 240;
    longint    worst_ps = 0;
    longint    best_ps = 1 << 40;
    longint    period_ps = longint'(core_period * 1000.0 + 0.5);
    longint    delay_ps;
    int        channel = 7;
    arb_packet packet;
    sync_channel(channel, 1000, 0);
    drain("latency sync");
    for (int index = 0; index < cases; index++) begin
      int delivered_before = scoreboard.outcomes.size();
      packet = send_next(index % 4, channel, random_range(1, 4), random_range(4, 8), random_range(0, 5));
      while (scoreboard.outcomes.size() == delivered_before) begin
        @(posedge core_clk);
        if (core_cycles > 4000000) begin
          break;
        end
      end
      drain("latency");
      if (scoreboard.outcomes.size() > delivered_before) begin
        delay_ps = longint'((scoreboard.outcomes[delivered_before].start_time - packet.header_time) * 1000.0 + 0.5)
                   - 2 * 2560;
        worst_ps = delay_ps > worst_ps ? delay_ps : worst_ps;
        best_ps  = delay_ps < best_ps ? delay_ps : best_ps;
      end
      wait_core(random_range(0, 3));
    end
    check_counters("latency");
    $display("latency: %0d cases, %.2f to %.2f core cycles after two lane cycles", cases,
             real'(best_ps) / period_ps, real'(worst_ps) / period_ps);
    $display("FIGURE latency_cycles %0d", (worst_ps + period_ps - 1) / period_ps);
  endtask

  // REORDER AND GAP FILL
  task automatic test_reorder();
    int        line_starts[6] = '{250, 252, 255, 257, 259, 260};
    int        line_counts[6] = '{2, 3, 2, 2, 1, 3};
    int        line_beats [6] = '{4, 4, 5, 6, 4, 7};
    bit [31:0] boundaries [3] = '{32'd480, 32'd65500, 32'hFFFF_FFE8};
    arb_packet early_packets[$];
    arb_packet packet;
    arb_packet fill;
    int        swaps;

    // A loses P250 and P259, B fills both.
    sync_channel(10, 240, 0, 10);
    foreach (line_starts[index]) begin
      if (line_starts[index] != 250 && line_starts[index] != 259) begin
        send(0, make(10, line_starts[index], line_counts[index], line_beats[index]));
      end
    end
    wait_lanes();
    wait_core(40);
    foreach (line_starts[index]) begin
      send(1, make(10, line_starts[index], line_counts[index], line_beats[index]));
    end
    check_all("R2 example");

    // Runs across 256, 65536 and the 32-bit wrap
    foreach (boundaries[index]) begin
      int        channel = 11 + index;
      bit [31:0] base    = boundaries[index] + 20;
      sync_channel(channel, boundaries[index], 0, 20);
      send(0, make(channel, base + 3, 4, 5));
      send(0, make(channel, base + 7, 8, 6));
      send(0, make(channel, base + 15, 5, 9));
      send(0, make(channel, base + 20, 10, 4));
      wait_lanes();
      wait_core(40);
      send(2, make(channel, base, 3, 4));
      next_seq[channel] = base + 30;
      drain("run across a boundary");
      send_next(3, channel, 2, 4);
    end
    check_all("runs across boundaries");

    // Two fills with the output stalled, the second run 512 messages above the first
    ready_percent = 0;
    sync_channel(14, 1000, 0, 8);
    send(0, make(14, 1048, 4, 4));
    wait_lanes();
    wait_core(40);
    send(1, make(14, 1008, 40, 6));
    next_seq[14] = 1052;
    // The run behind the first fill starts four lane cycles after it, or the two headers can meet the
    // tracker in either order.
    for (int index = 0; index < 20; index++) begin
      send_next(0, 14, 16, 4, index == 0 ? 4 : 0);
    end
    wait_lanes();
    send(2, make(14, 1560, 4, 5));
    wait_lanes();
    wait_core(40);
    send(3, make(14, 1372, 188, 6));
    next_seq[14] = 1564;
    wait_lanes();
    wait_core(200);
    ready_percent = 100;
    check_all("two fills with the output stalled");

    // A long early packet overtaken by a short filler on another lane
    for (int trial = 0; trial < 4; trial++) begin
      int channel = 15;
      if (trial == 0) begin
        sync_channel(channel, 90, 0, 10);
      end
      packet = make(channel, next_seq[channel] + 1, 1, trial % 2 ? 32 : 16);
      fill   = make(channel, next_seq[channel], 1, 2);
      send(trial % 2, packet);
      send(1 - trial % 2, fill, 4);
      next_seq[channel] += 2;
      drain("long early packet overtaken");
    end
    check_all("long early packet overtaken");

    // Early packets alternating with their fillers on one lane, then on two lanes
    sync_channel(16, 0, 0, 2);
    for (int index = 0; index < 60; index++) begin
      bit [31:0] start = 2 + 4 * index;
      send(0, make(16, start + 2, 2, 4));
      send(0, make(16, start, 2, 4));
    end
    next_seq[16] = 242;
    drain("alternating on one lane");
    sync_channel(17, 0, 0, 2);
    swaps = 0;
    for (int index = 0; index < 60; index++) begin
      bit [31:0] start = 2 + 4 * index;
      send(0, make(17, start + 2, 2, 4));
      send(1, make(17, start, 2, 4), index == 0 ? 2 : 0);
      swaps++;
    end
    next_seq[17] = 242;
    drain("alternating on two lanes");
    // Headers two lane cycles apart may reach the tracker in either order.
    model.low['h11]  -= swaps;
    model.high['h10] += swaps;
    check_all("alternating early packets and fillers");

    // Two run members still being written on two lanes when their filler arrives
    sync_channel(8, 100, 0, 1);
    for (int trial = 0; trial < 3; trial++) begin
      bit [31:0] start = next_seq[8];
      send(trial % 2, make(8, start + 1, 1, 24 + 8 * trial));
      send(1 - trial % 2, make(8, start + 2, 1, 31 + 8 * trial));
      send(2, make(8, start, 1, 2), 6);
      next_seq[8] = start + 3;
      drain("two run members in flight");
    end
    check_all("two run members in flight");

    // Find-first-missing at every position of the window: a gap at offset position, messages seen on both
    // sides of it, then the two fillers. A wrong advance shows as a message lost or left twice.
    sync_channel(19, 10000, 0, 1);
    for (int position = 1; position < 224; position++) begin
      bit [31:0] start = next_seq[19];
      if (position > 1) begin
        send(0, make(19, start + 1, position - 1, 4));
      end
      if (position < 223) begin
        send(0, make(19, start + position + 1, 223 - position, 5));
      end
      send(0, make(19, start, 1, 2));
      send(0, make(19, start + position, 1, 3));
      next_seq[19] = start + 224;
    end
    check_all("window sweep");
    check_channel(19, "window sweep");

    // In-order packets of every count with the next gap eight messages above their end
    for (int count = 1; count < 216; count++) begin
      bit [31:0] start = next_seq[19];
      send(0, make(19, start + count, 8, 4));
      if (count < 215) begin
        send(0, make(19, start + count + 9, 215 - count, 5));
      end
      send(0, make(19, start, count, 6));
      send(0, make(19, start + count + 8, 1, 2));
      next_seq[19] = start + 224;
    end
    check_all("count sweep");
    check_channel(19, "count sweep");

    // Single-beat packets: the header is the whole packet
    sync_channel(18, 700, 0, 1);
    send(0, make(18, 702, 1, 1));
    send(0, make(18, 703, 3, 3));
    wait_lanes();
    wait_core(40);
    send(1, make(18, 701, 1, 1));
    next_seq[18] = 706;
    for (int index = 0; index < 12; index++) begin
      send_next(index % 4, 18, 1, 1, 12);
    end
    check_all("single-beat packets");

    // Early packets take all the space they may, then the fillers come
    for (int channel = 20; channel < 36; channel++) begin
      sync_channel(channel, 5000 + channel * 100, channel % 2, 4);
    end
    drain("sixteen channels");
    early_packets.delete();
    for (int round = 0; round < 3; round++) begin
      for (int channel = 20; channel < 36; channel++) begin
        packet = make(channel, next_seq[channel] + 4 + 4 * round, 4, 4);
        send(0, packet, 24);
        early_packets.push_back(packet);
      end
    end
    wait_lanes();
    wait_core(100);
    check_free_blocks("early packets waiting");
    check_counters("early packets waiting");
    for (int channel = 20; channel < 36; channel++) begin
      send(2, make(channel, next_seq[channel], 4, 4), 4);
    end
    drain("fillers");
    foreach (early_packets[index]) begin
      if (early_packets[index].verdict == arb_ref_model::V_EARLY_FULL) begin
        send(3, early_packets[index].copy(3), 2);
      end
    end
    for (int channel = 20; channel < 36; channel++) begin
      next_seq[channel] += 16;
      send_next(1, channel, 1, 4);
    end
    check_all("early packets refused and resent");
    for (int channel = 10; channel < 36; channel++) begin
      check_channel(channel, "reorder");
    end
  endtask

  // SUSTAINED FULL LANES
  localparam int FIFO_PHASES = 16;

  task automatic test_sustained();
    int        lengths[4] = '{4, 5, 7, 9};
    arb_packet packet;
    arb_packet early_packets[$];
    for (int channel = 0; channel < 32; channel++) begin
      send_next(channel % 2, channel, 1, 4);
    end
    for (int channel = 32; channel < 42; channel++) begin
      sync_channel(channel, 100 * channel, 0, 4);
    end
    drain("sync");

    // Four full lanes of 4, 5, 7 and 9 beats, all kept, with a 16-packet run in the 7-beat part
    foreach (lengths[size]) begin
      int length  = lengths[size];
      int packets = 1200 / length;
      for (int lane = 0; lane < 4; lane++) begin
        for (int index = 0; index < packets; index++) begin
          if (length == 7 && lane == 0 && index >= 20 && index < 36) begin
            packet = make(32, next_seq[32] + 2 + 2 * (index - 20), 2, length);
            send(lane, packet);
          end else if (length == 7 && lane == 1 && index == 80) begin
            send(lane, make(32, next_seq[32], 2, length));
          end else begin
            send_next(lane, lane * 8 + index % 8, random_range(1, 6), length);
          end
        end
      end
      if (length == 7) begin
        next_seq[32] += 34;
      end
      drain($sformatf("four full lanes of %0d beats", length));
      check_counters($sformatf("four full lanes of %0d beats", length));
    end

    // Every channel queues twelve packets behind a stalled output, so each ring pointer wraps as they leave
    for (int batch = 0; batch < channels; batch += 12) begin
      ready_percent = 0;
      for (int index = 0; index < 12; index++) begin
        for (int channel = batch; channel < batch + 12 && channel < channels; channel++) begin
          if (channel < 32) begin
            send_next(channel % 4, channel, 1, 4);
          end
        end
      end
      for (int channel = batch; channel < batch + 12 && channel < channels; channel++) begin
        if (channel >= 32) begin
          for (int index = 0; index < 12; index++) begin
            send_next(channel % 4, channel, 1, 4);
          end
        end
      end
      wait_lanes();
      wait_core(100);
      ready_percent = 100;
      drain("ring sweep");
    end
    check_all("ring sweep");

    // Seven 2-beat packets on each lane at once: the headers outrun the tracker and the lane FIFOs fill to
    // fourteen of sixteen entries, without overflow. A lead-in packet moves the FIFO pointers before each
    // burst, so the bursts start from sixteen pointer values.
    for (int phase = 0; phase < FIFO_PHASES; phase++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (phase > 0) begin
          send_next(lane, lane * 8 + 7, 1, phase);
        end
        for (int index = 0; index < 7; index++) begin
          send_next(lane, lane * 8 + index, 1, 2, index == 0 ? 12 : 0);
        end
      end
      drain("lane FIFOs filled");
    end
    check_all("lane FIFOs filled");

    // One lane alone carries back-to-back 2-beat packets, one header every 4.35 core cycles. The reader
    // requests the next header in the cycle the verdict returns, which keeps up, so no beat may be lost to
    // overflow. A cycle lost per header would fill the FIFO within about 60 packets.
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 120; index++) begin
        send_next(lane, lane * 8 + index % 4, 1, 2);
      end
      drain($sformatf("lane %0d alone with 2-beat packets", lane));
    end
    check_all("one lane of 2-beat packets");

    // A long packet's header waits at the tracker behind bursts of one-beat packets on the other three
    // lanes, so its reader holds a full line and a full assembly while the verdict is outstanding. Its
    // start moves against the bursts to meet every position of the round-robin grant.
    for (int trial = 0; trial < 16; trial++) begin
      int lane = trial % 4;
      for (int other = 1; other < 4; other++) begin
        for (int index = 0; index < 7; index++) begin
          send_next((lane + other) % 4, ((lane + other) % 4) * 8 + index, 1, 1, index == 0 ? 12 : 0);
        end
      end
      send_next(lane, lane * 8 + 7, 1, 14, 13 + trial / 4);
      drain("long header behind short bursts");
    end
    check_all("long header behind short bursts");

    // Back-to-back short packets on lane 0 while the store holds back their ends: lanes 1 to 3 write long
    // packets that open a block every four lines, so lane 0's ends meet link writes and other lanes' ends
    for (int round = 0; round < 6; round++) begin
      for (int lane = 1; lane < 4; lane++) begin
        send_next(lane, 8 * lane + round, random_range(1, 6), random_range(33, 64));
      end
      for (int index = 0; index < 24; index++) begin
        send_next(0, index % 3, 1, random_range(1, 3));
      end
      drain("short packets against long ones");
    end
    check_all("short packets against long ones");

    // An early packet cut on lane 0 waits for the discard walker, which frees the blocks of a long early
    // packet cut just before it, while one-beat packets follow at once
    sync_channel(44, 1000, 0, 1);
    for (int round = 0; round < 8; round++) begin
      packet = make(44, next_seq[44] + 40, 10, 150);
      packet.send_beats = 96 + 4 * round;
      send(0, packet, 4);
      packet = make(44, next_seq[44] + 60, 2, 3);
      packet.send_beats = 2;
      send(0, packet);
      for (int index = 0; index < 4; index++) begin
        send_next(0, 45 + index % 2, 1, 1);
      end
      drain("cut early packets ahead of one-beat packets");
    end
    check_all("cut early packets ahead of one-beat packets");

    // A 192-beat packet leaving at lane speed while another lane brings 48 short packets of one channel
    send_next(0, 33, 10, 192);
    for (int index = 0; index < 48; index++) begin
      send_next(1, 34, 1, 4);
    end
    check_all("long packet against 48 short ones");

    // The same on one channel: the short packets queue behind the long one as it cuts through, fill its ring
    // and chain, and none is refused
    send_next(0, 33, 10, 192);
    for (int index = 0; index < 48; index++) begin
      send_next(1, 33, 1, 4, index == 0 ? 4 : 0);
    end
    check_all("long packet and 48 short ones on one channel");

    // Six 192-beat early packets against four lanes of back-to-back 192-beat packets
    early_packets.delete();
    for (int channel = 35; channel < 41; channel++) begin
      packet = make(channel, next_seq[channel] + 5, 20, 192);
      send(0, packet, 24);
      early_packets.push_back(packet);
    end
    wait_lanes();
    wait_core(100);
    check_counters("six long early packets");
    model.space_checks = 0;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        send_next(lane, lane * 8 + round, 30, 192);
      end
    end
    wait_quiet();
    model.space_checks = 1;
    for (int channel = 35; channel < 41; channel++) begin
      send(2, make(channel, next_seq[channel], 5, 4));
    end
    drain("fillers for long early packets");
    foreach (early_packets[index]) begin
      if (early_packets[index].verdict == arb_ref_model::V_EARLY_FULL) begin
        send(3, early_packets[index].copy(3));
      end
    end
    check_all("long early packets resent");
  endtask

  // FORMAT ERRORS, ORPHANS, FRAMES AND OVERFLOW
  task automatic test_errors();
    bit [31:0] before_low [int];
    bit [31:0] value;
    bit [31:0] loss_seq;
    arb_packet cut_packets[$];
    arb_packet packet;
    sync_channel(30, 490, 0, 10);
    sync_channel(31, 70, 1, 10);
    sync_channel(32, 900, 0, 10);
    sync_channel(33, 1900, 1, 10);

    // Header rules, one packet at a time so the verdicts come in this order
    send(0, make(30, 500, 0, 4), 20);
    send(0, make(30, 500, 225, 8), 20);
    send(0, make(30, 500, 300, 8), 20);
    send(0, make(30, 510, 5, 5), 20);
    send(0, make(30, 512, 8, 4), 20);
    send(0, make(30, 495, 10, 4), 20);
    send(0, make(30, 485, 10, 6), 20);
    send(0, make(30, 500 - 32'h8000_0000 + 5, 3, 4), 20);
    send(1, make(30, 510, 5, 5), 60);
    send(0, make(channels, 500, 1, 4), 20);
    send(0, make(255, 500, 0, 4), 20);
    send(0, make(30, 720, 10, 4), 20);
    send(0, make(30, 100500, 1, 4), 20);
    send(2, make(40, 100, 0, 4), 20);
    wait_lanes();
    wait_core(40);
    send(1, make(30, 500, 10, 7));
    next_seq[30] = 515;
    send_next(0, 30, 4, 4, 10);
    check_all("header rules");
    check_channel(30, "header rules");

    // Orphan beats and frame counter jumps
    send_orphans(2, 5, 4);
    send_orphans(2, 1, 9);
    next_frame[1] = (next_frame[1] + 3) % 8;
    send_next(1, 31, 2, 4, 4);
    next_frame[1] = (next_frame[1] + 6) % 8;
    send_next(1, 31, 2, 5, 4);
    wait_lanes();
    wait_core(40);
    model.count(arb_ref_model::CNT_ORPHAN + 2, 6);
    check_all("orphans and frames");

    // A start beat inside an accepted packet and inside a dropped one
    packet = send_next(3, 31, 6, 12, 4);
    packet.send_beats = 6;
    send_next(3, 31, 3, 5);
    packet = make(31, 60, 10, 9);
    packet.send_beats = 4;
    send(3, packet, 10);
    send_next(3, 31, 3, 4);
    check_all("start inside a packet");
    check_loss("start inside a packet");

    // Ten packets of 220 messages, each cut by the next start beat, take CNT_LOST_MSGS past 2048
    for (int index = 0; index < 10; index++) begin
      packet = send_next(2, 33, 220, 14, index == 0 ? 4 : 0);
      packet.send_beats = 3 + index;
    end
    send_next(2, 33, 4, 5);
    check_all("large truncated packets");
    check_loss("large truncated packets");

    // A packet over 192 beats is cut at its 193rd beat and the rest is dropped
    packet = send_next(0, 32, 7, 200, 4);
    send_next(0, 32, 2, 4, 4);
    check_all("packet over 192 beats");
    check_loss("packet over 192 beats");

    // On every lane the next header follows the 193rd beat at once, while the cut packet still drains
    cut_packets.delete();
    for (int lane = 0; lane < 4; lane++) begin
      packet = send_next(lane, 30 + lane, 5, 200, 4);
      packet.send_beats = 193;
      cut_packets.push_back(packet);
      send_next(lane, 30 + lane, 3, 6);
    end
    drain("header right after a packet over 192 beats");
    check_counters("header right after a packet over 192 beats");
    check_free_blocks("header right after a packet over 192 beats");

    // The four lanes cut their packets at nearly the same time, so any of them may be the last loss.
    read_register(REG_LOSS_CHANNEL, value);
    read_register(REG_LOSS_SEQ, loss_seq);
    model.loss_valid = 0;
    foreach (cut_packets[index]) begin
      if (value == {1'b1, 23'd0, 8'(cut_packets[index].channel)} && loss_seq == cut_packets[index].seq) begin
        model.loss_valid   = 1;
        model.loss_channel = 8'(cut_packets[index].channel);
        model.loss_seq     = loss_seq;
      end
    end
    if (!model.loss_valid) begin
      fail($sformatf("LOSS_CHANNEL %h and LOSS_SEQ %0d name none of the cut packets", value, loss_seq));
    end

    // An early packet over 192 beats is unmarked while the next header already waits behind it
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] start = next_seq[30 + lane];
      packet = make(30 + lane, start + 5, 5, 200);
      packet.send_beats = 193;
      send(lane, packet, 4);
      send(lane, make(30 + lane, start, 5, 4));
      wait_lanes();
      wait_core(60);
      send(lane, make(30 + lane, start + 5, 2, 4));
      send(lane, make(30 + lane, start + 7, 3, 5));
      next_seq[30 + lane] = start + 10;
      drain("early packet over 192 beats");
    end
    check_counters("early packets over 192 beats");
    check_free_blocks("early packets over 192 beats");

    // Four lanes of 2-beat packets overrun the header rate, so the lane FIFOs overflow
    foreach (model.low[address]) begin
      before_low[address] = model.low[address];
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 200; index++) begin
        send(lane, make(30, 480 + 32'(index % 5), index % 3 == 0 ? 0 : 10, 2));
      end
    end
    wait_lanes();
    wait_quiet();
    // A lane whose end beat was dropped holds its packet open until the stall timeout cuts it, 4096 core
    // cycles after its last beat. The counters are read once that has happened, so that the abort does not
    // fall between the reads below and the packets after them.
    wait_core(4096);
    // Dropped beats hide frames and cut packets, so only bounds are known.
    foreach (model.low[address]) begin
      if (address >= 'h20 && address < 'h2C || address == 'h12 || address == 'h14) begin
        model.low[address] = before_low[address];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      model.low['h24 + lane]  = before_low['h24 + lane] + 1;
      model.high['h24 + lane] = before_low['h24 + lane] + 200;
      model.high['h20 + lane] = before_low['h20 + lane] + 200;
      model.high['h28 + lane] = before_low['h28 + lane] + 200;
    end
    check_counters("overflow");
    rebase_counters();
    for (int lane = 0; lane < 4; lane++) begin
      model.allow(arb_ref_model::CNT_FRAMES_LOST + lane, 7);
      send_next(lane, 30 + lane, 1, 6, 10);
    end
    check_all("after overflow");

    // Lane FIFO full flag at eight pointer positions
    full_sweep();
    rebase_counters();
    for (int lane = 0; lane < 4; lane++) begin
      send_next(lane, 30 + lane, 1, 6, 10);
    end
    check_all("after the full flag sweep");
  endtask

  // LANE FIFO FULL FLAG
  // Full is set exactly when the writes lead by 16 the reads seen two lane edges before, which miss at most 5 reads.
  // A burst of one-beat packets on all four lanes outruns the tracker and fills every FIFO. Each burst starts
  // at the same phase of the lane and core clocks, so a correct FIFO takes the same beats from every burst,
  // whatever its pointers. A fault in the full compare shows only at some pointer values, as beats dropped
  // early or taken into a full FIFO. After each burst a trailer of one to eight spaced packets moves the
  // pointers on by one modulo 8, so the bursts meet eight pointer positions.
  localparam int FULL_BURST  = 24;        // one-beat packets a lane
  localparam int FULL_ROUNDS = 8;

  // Each lane has a dropped verdict kind of its own, so its counter counts the lane's FIFO writes.
  int full_kind_counter[4] = '{'h19, 'h14, 'h15, 'h1A};

  function automatic arb_packet full_packet(int lane);
    case (lane)
      0:       return make(channels, 0, 1, 1);     // bad channel
      1:       return make(30, 0, 0, 1);           // heartbeat
      2:       return make(30, 0, 300, 1);         // too long
      default: return make(34, 0, 1, 1);           // channel not synchronized, on a replay lane
    endcase
  endfunction

  // Waits for the next multiple of the common period of the core and lane clocks (376.32 ns).
  task automatic wait_clock_alignment();
    longint core_ps;
    longint lane_ps;
    longint common_ps;
    longint now_ps;
    longint a;
    longint b;
    longint rest;
    core_ps = longint'(core_period * 1000.0);
    lane_ps = longint'(LANE_PERIOD * 1000.0);
    a = core_ps;
    b = lane_ps;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    common_ps = core_ps / a * lane_ps;
    now_ps    = longint'($realtime * 1000.0);
    #(real'((now_ps / common_ps + 1) * common_ps - now_ps) / 1000.0);
  endtask

  task automatic full_burst(int lane);
    wait_lane_fall(lane);
    repeat (FULL_BURST) begin
      send(lane, full_packet(lane));
    end
  endtask

  // Spaced packets, one lane after the other, so the last header before the next burst is lane 3's and the
  // tracker's round-robin grant starts every burst from the same lane.
  task automatic full_trailers(int trailer[4]);
    for (int lane = 0; lane < 4; lane++) begin
      repeat (trailer[lane]) begin
        send(lane, full_packet(lane), 20);
      end
      wait_lanes();
    end
    wait_core(60);
  endtask

  // Verdicts, overflow runs and lost frames of each lane
  string full_count_name[3] = '{"verdicts", "overflow runs", "lost frames"};

  task automatic read_full_counts(output bit [31:0] counts[4][3]);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(12'(full_kind_counter[lane]), counts[lane][0]);
      read_register(12'(arb_ref_model::CNT_OVERFLOW + lane), counts[lane][1]);
      read_register(12'(arb_ref_model::CNT_FRAMES_LOST + lane), counts[lane][2]);
    end
  endtask

  task automatic full_sweep();
    bit [31:0] start[4][3];
    bit [31:0] counts[4][3];
    bit [31:0] taken;
    int        reference[4][3];
    int        trailer[4] = '{default: 1};
    int        change;
    full_trailers(trailer);
    read_full_counts(start);

    // Round 0 is the reference, and its verdicts set each lane's trailer
    for (int round = 0; round <= FULL_ROUNDS; round++) begin
      wait_clock_alignment();
      fork
        full_burst(0);
        full_burst(1);
        full_burst(2);
        full_burst(3);
      join
      wait_lanes();
      wait_core(300);
      if (round == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          read_register(12'(full_kind_counter[lane]), taken);
          trailer[lane] = 1 + ((start[lane][0] - taken) & 7);
        end
      end
      full_trailers(trailer);

      read_full_counts(counts);
      for (int lane = 0; lane < 4; lane++) begin
        for (int item = 0; item < 3; item++) begin
          change = int'(counts[lane][item] - start[lane][item]);
          if (round == 0) begin
            reference[lane][item] = change;
          end else begin
            assert (change == reference[lane][item])
              else fail($sformatf("lane %0d FIFO full check: round %0d gave %0d %s, round 0 gave %0d", lane, round,
                                  change, full_count_name[item], reference[lane][item]));
          end
        end
        if (round == 0) begin
          assert (reference[lane][1] > 0)
            else fail($sformatf("lane %0d FIFO full check: the burst no longer overflows the FIFO", lane));
        end
      end
      start = counts;
    end
  endtask

  // OUTPUT STALLS
  task automatic test_stall();
    bit [31:0] value;
    bit [31:0] inorder;
    bit [31:0] early;
    int        needed;
    int        first;
    int        order[$];
    int        accepted;
    int        refused;
    int        expected;
    int        group_beats[5] = '{64, 40, 24, 4, 4};
    arb_packet accepted_order[$];
    arb_packet chained;

    // One hot channel with dec_ready low: the ring fills and packets chain behind it
    // The ring is cycled past its end first, so its pointers wrap before the stall.
    sync_channel(40, 0, 0, 1);
    for (int index = 0; index < 45; index++) begin
      send_next(0, 40, 1, 4);
    end
    drain("hot channel ring wrap");
    ready_percent = 0;
    for (int index = 0; index < 200; index++) begin
      send_next(0, 40, 1, 4);
    end

    // Two early packets wait, and their filler joins the chain with them as its run
    send(0, make(40, next_seq[40] + 1, 3, 6));
    send(0, make(40, next_seq[40] + 4, 2, 5));
    send_next(0, 40, 1, 4);
    next_seq[40] += 5;
    wait_lanes();
    wait_core(100);
    // The release side may already hold a few packets' lines, whose blocks are then free.
    read_register(REG_FREE_BLOCKS, value);
    if (value < model.unreserved() || value > model.unreserved() + 8) begin
      fail($sformatf("FREE_BLOCKS is %0d with 203 packets waiting, expected %0d to %0d", value, model.unreserved(),
                     model.unreserved() + 8));
    end

    // SKIP needs a ring slot for its marker
    write_register(REG_COMMAND_VALUE, 5000);
    void'(model.skip(40, 5000));
    write_register(REG_COMMAND, 32'h100 | 40);
    wait_command("SKIP on a full ring", 1);

    // The decoder takes about one word in three while the chain drains, so the sequencer also waits for
    // room in its token queue between chained packets and run members.
    ready_percent = 30;
    check_all("hot channel");
    check_channel(40, "hot channel");
    ready_percent = 100;

    // Fill the buffer to the reserve: only the blocks for one more packet are kept
    ready_percent = 0;
    model.loose[41] = 1;
    sync_channel(41, 0, 0, 1);
    first = scoreboard.outcomes.size();
    for (int index = 0; index < 240; index++) begin
      send_next(0, 41, 1, 4, 8);
    end
    wait_lanes();
    wait_core(100);
    // The first packet of a channel that is not synchronized finds no space either, and the channel stays
    // unsynchronized.
    model.loose[47] = 1;
    send_new(1, 47, 300, 2, 4);
    wait_lanes();
    wait_core(40);
    read_register(REG_CH_STATE + 47, value);
    if (value != 0) begin
      fail($sformatf("buffer limit: CH_STATE[47] reads %h after a refused first packet", value));
    end
    ready_percent = 100;
    wait_quiet();
    accepted = outcomes_of(41, first);
    if (outcomes_of(47, first) != 0) begin
      fail("buffer limit: the refused first packet of channel 47 left");
    end
    read_register('h18, value);
    refused = value;
    read_register('h17, value);
    refused += value;
    if (accepted < 233 || accepted > 241 || refused < 2 || accepted + refused != 242) begin
      fail($sformatf("buffer limit: %0d packets left and %0d were refused of 242", accepted, refused));
    end
    expected = 0;
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      if (scoreboard.outcomes[index].channel == 41) begin
        if (scoreboard.outcomes[index].seq != expected || scoreboard.outcomes[index].error) begin
          fail($sformatf("buffer limit: seq %0d left where %0d was due", scoreboard.outcomes[index].seq, expected));
        end
        expected++;
      end
    end
    adopt_channel(41);
    adopt_channel(47);
    rebase_counters();
    for (int index = 0; index < 241 - accepted; index++) begin
      send_next(2, 41, 1, 4);
    end
    check_all("buffer limit resent");
    check_channel(41, "buffer limit");

    // Stamps wrap at 4096: bring the accepted count some way short of a multiple of it
    for (int channel = 0; channel < channels; channel++) begin
      if (!model.synced[channel]) begin
        sync_channel(channel, 0, channel % 2, 1);
      end
    end
    drain("heap channels");
    order.delete();
    for (int channel = 0; channel < channels; channel++) begin
      order.insert(random_below(order.size() + 1), channel);
    end
    // A channel's second head comes at least four places after its first. Its channel re-enters the heap
    // only once the first has left, so younger heads may pass it, but no more than eight.
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      int place = random_range(0, channels - 12);
      order.insert(random_range(place + 4, order.size()), order[place]);
    end
    read_register('h10, inorder);
    read_register('h11, early);
    // Most heads then carry stamps just below the wrap, with bit 10 set, and the last few wrap to zero.
    // The heads of the next case take 17 stamps ahead of them.
    needed = (4096 - int'((inorder + early) % 4096) - order.size() + 6 - 17 + 8192) % 4096;
    for (int index = 0; index < needed; index++) begin
      send_next(index % 4, 42 + index % 4, 1, 4);
    end
    check_all("stamp wrap approach");

    // Heads that complete out of stamp order while the output is stalled. Twelve short heads fill the
    // release side and the heap ahead of them, then five heads are accepted oldest first and complete
    // youngest first, so each one is placed ahead of entries already in the list. Every stamp has bit 10
    // set. All seventeen must leave in the order they were accepted.
    ready_percent = 0;
    first = scoreboard.outcomes.size();
    accepted_order.delete();
    for (int index = 0; index < 17; index++) begin
      arb_packet packet;
      if (index < 12) begin
        packet = send_next(index % 4, index, 1, 4);
      end else begin
        packet = send_next(index < 15 ? index - 12 : 3, index, 1, group_beats[index - 12]);
      end
      accepted_order.push_back(packet);
      while (packet.beats_sampled == 0) begin
        @(posedge core_clk);
      end
      wait_core(20);
    end
    wait_lanes();
    wait_core(100);
    ready_percent = 100;
    check_all("heads completed out of stamp order");
    expect_release_order("heads out of stamp order", first, accepted_order);

    // Heads of every channel queued across the wrap leave oldest first after a stall of 5,000 core cycles,
    // longer than the 4096 cycles in which a 12-bit stamp would wrap if it counted time
    ready_percent = 0;
    first = scoreboard.outcomes.size();
    // A channel with a second head sends a long first packet, so its re-entry comes while the output is busy
    // and no head is being taken from the heap.
    foreach (order[index]) begin
      bit        again = 0;
      arb_packet packet;
      for (int later = index + 1; later < order.size(); later++) begin
        again |= order[later] == order[index];
      end
      packet = send_next(index % 4, order[index], 1, again ? 48 : 4, 4);
      wait_taken(packet, 20);
    end
    wait_core(5000);
    ready_percent = 100;
    check_all("heap order after a long stall");
    // Every first head leaves in age order. A second head waits for its channel to re-enter the heap,
    // which may let younger heads pass it, but it never passes an older first head.
    if (scoreboard.outcomes.size() - first != order.size()) begin
      fail($sformatf("heap order: %0d of %0d heads left", scoreboard.outcomes.size() - first, order.size()));
    end else begin
      int next_first = 0;
      bit seen_channel[256];
      bit is_first[$];
      bit left[$];
      foreach (order[index]) begin
        is_first.push_back(!seen_channel[order[index]]);
        left.push_back(0);
        seen_channel[order[index]] = 1;
      end
      for (int index = first; index < scoreboard.outcomes.size(); index++) begin
        int channel = scoreboard.outcomes[index].channel;
        while (next_first < order.size() && !is_first[next_first]) begin
          next_first++;
        end
        if (seen_channel[channel]) begin
          seen_channel[channel] = 0;
          if (order[next_first] != channel) begin
            fail($sformatf("heap order: channel %0d left, the oldest head is on channel %0d", channel,
                           order[next_first]));
            break;
          end
          next_first++;
        end else begin
          int place = -1;
          foreach (order[sent]) begin
            if (place < 0 && order[sent] == channel && !is_first[sent] && !left[sent]) begin
              place = sent;
            end
          end
          if (place >= 0) begin
            left[place] = 1;
          end
          if (place > next_first) begin
            fail($sformatf("heap order: the second head of channel %0d passed the older head of channel %0d",
                           channel, order[next_first]));
            break;
          end
          if (next_first > place + 8) begin
            fail($sformatf("heap order: the second head of channel %0d left %0d heads late", channel,
                           next_first - place));
            break;
          end
        end
      end
    end

    // Heads of random length behind a stalled output, first with stamps that have bit 10 clear, then with
    // stamps from 1100 on, where it is set
    random_heads("heads of random length");
    read_register('h10, inorder);
    read_register('h11, early);
    needed = (1100 - int'((inorder + early) % 4096) + 4096) % 4096;
    for (int index = 0; index < needed; index++) begin
      send_next(index % 4, 42 + index % 4, 1, 4);
    end
    check_all("stamps to 1100");
    random_heads("heads of random length from stamp 1100");

    // A chained packet still being written when the sequencer reaches it, with an early packet as its run.
    // Fifty short packets fill the ring behind a stalled output, a long one chains behind them, and the
    // output opens as soon as its header is taken.
    ready_percent = 0;
    for (int index = 0; index < 50; index++) begin
      send_next(0, 45, 1, 4);
    end
    chained = make(45, next_seq[45], 2, 150);
    send(1, make(45, next_seq[45] + 2, 3, 5), 8);
    send(0, chained);
    next_seq[45] += 5;
    while (chained.beats_sampled == 0) begin
      @(posedge core_clk);
    end
    wait_core(30);
    ready_percent = 100;
    check_all("chained packet in flight");
  endtask

  // Every channel but one sends a head of random length behind a stalled output, so the heads complete out
  // of stamp order and each is placed at some depth of a list that grows to nearly every channel. The
  // remaining channel comes first with a filler and a run of eleven early packets, which keeps the release
  // side busy without entering the list again. The first head after it is short, so it is the one that the
  // sequencer holds ready. All must leave in the order they were accepted.
  task automatic random_heads(string where);
    int        order[$];
    int        first = scoreboard.outcomes.size();
    arb_packet accepted_order[$];
    arb_packet filler;
    bit [31:0] start;
    ready_percent = 0;
    for (int channel = 0; channel < channels; channel++) begin
      order.insert(random_below(order.size() + 1), channel);
    end
    start  = next_seq[order[0]];
    filler = make(order[0], start, 1, 4);
    accepted_order.push_back(filler);
    for (int index = 1; index < 12; index++) begin
      arb_packet member = make(order[0], start + index, 1, 4);
      send(0, member);
      accepted_order.push_back(member);
    end
    send(0, filler);
    next_seq[order[0]] = start + 12;
    wait_taken(filler, 20);
    for (int index = 1; index < order.size(); index++) begin
      arb_packet head = send_next(index % 4, order[index], 1, index == 1 ? 4 : random_range(1, 40));
      accepted_order.push_back(head);
      while (head.beats_sampled == 0) begin
        @(posedge core_clk);
      end
      wait_core(20);
    end
    wait_lanes();
    wait_core(100);
    ready_percent = 100;
    check_all(where);
    expect_release_order(where, first, accepted_order);
  endtask

  // Heads that were all complete behind a stalled output leave exactly in the order they were accepted.
  task automatic expect_release_order(string where, int first, arb_packet expected[$]);
    foreach (expected[index]) begin
      if (first + index >= scoreboard.outcomes.size()) begin
        fail($sformatf("%s: %0d of %0d heads left", where, index, expected.size()));
        break;
      end
      if (scoreboard.outcomes[first + index].key != expected[index].key()) begin
        fail($sformatf("%s: place %0d went to ch %0d seq %0d, due was %s", where, index,
                       scoreboard.outcomes[first + index].channel, scoreboard.outcomes[first + index].seq,
                       expected[index].name()));
        break;
      end
    end
  endtask

  task automatic wait_command(string where, bit refused);
    bit [31:0] value;
    int        tries = 0;
    do begin
      read_register(REG_COMMAND_STATUS, value);
      tries++;
    end while (value[0] && tries < 50);
    if (value[0] || value[1] != refused || (!refused && !value[2])) begin
      fail($sformatf("%s: COMMAND_STATUS reads %h", where, value));
    end
  endtask

  // ABORTS AND TIMEOUTS
  localparam int  STALL_FOLLOW   = 12;     // core cycles from a cut packet's last word to the next packet
  localparam int  REPLAY_SWEEP   = 20;     // core cycles from the lane reset to the replay's header
  localparam int  GAP_TRIALS     = 4;      // packets on each side of the stall bound
  localparam int  DEPART_TRIALS  = 8;
  localparam int  DEPART_TIMEOUT = 20;
  localparam int  DEPART_LOW     = 11;     // core cycles after TIMEOUT, last segment of a cut packet
  localparam int  DEPART_HIGH    = 14;
  localparam real PACE_LINE      = 4.5;    // core cycles a line while the output waits on a lane
  localparam int  PACE_SLACK     = 32;
  localparam int  READ_LEAD      = 3;      // store input register, packer slot and output register

  // Settings at which a whole number of lane cycles comes closest inside each stall bound: 96 lane cycles
  // are TIMEOUT + 0.98 core cycles at 208, and 92 are TIMEOUT + 4.27 at 196.
  localparam int  GAP_WHOLE_TIMEOUT = 208;
  localparam int  GAP_CUT_TIMEOUT   = 196;

  task automatic test_aborts();
    arb_packet packet;
    arb_packet fill;
    bit [31:0] value;
    int        first;
    int        found;
    realtime   resumed_ns;

    // Lane 1: an early packet reset before its fill is unmarked and can come again
    sync_channel(20, 1000, 0, 10);
    packet = make(20, 1020, 5, 24);
    send(1, packet);
    while (packet.beats_sampled < 10) begin
      @(posedge core_clk);
    end
    lane_reset(1);
    send(0, make(20, 1010, 10, 4), 4);
    wait_lanes();
    wait_core(40);
    send(2, packet.copy(2));
    next_seq[20] = 1025;
    send_next(1, 20, 2, 4, 4);
    check_all("early packet reset before its fill");

    // Early packets cut at each beat count from 6 to 13, unmarked, then filled and resent. Fewer beats could
    // cut the header itself before the tracker sees it.
    for (int cut = 6; cut <= 13; cut++) begin
      int lane = cut % 4;
      sync_channel(29, 3000 * cut, 0, 1);
      packet = make(29, next_seq[29] + 2, 4, 6 * cut);
      send(lane, packet);
      send_next((lane + 1) % 4, 30, 1, 8, 2);
      send_next((lane + 1) % 4, 30, 1, 8);
      while (packet.beats_sampled < cut) begin
        @(posedge core_clk);
      end
      lane_reset(lane);
      send((lane + 2) % 4, make(29, next_seq[29], 2, 4), 4);
      wait_lanes();
      wait_core(40);
      send((lane + 3) % 4, packet.copy((lane + 3) % 4));
      next_seq[29] += 6;
      drain("early packet cut");
    end
    check_all("early packets cut at each beat count");

    // A replay of a cut early packet arrives at a sweep of delays after the unmark verdict and before the
    // filler. The store must hold only the replay's early entry, so the packet leaves exactly once. The
    // unmark verdict comes about seven cycles after the reset falls and a header's verdict about ten after
    // its pins, so the sweep covers about 3 to 25 cycles after the unmark.
    sync_channel(28, 7000, 0, 2);
    for (int delay = 0; delay <= REPLAY_SWEEP; delay++) begin
      int        lane  = delay % 2;
      int        first = scoreboard.outcomes.size();
      arb_packet replay;
      packet = make(28, next_seq[28] + 4, 3, 24);
      fill   = make(28, next_seq[28], 4, 4);
      send(lane, packet);
      while (packet.beats_sampled < 10) begin
        @(posedge core_clk);
      end
      fork
        lane_reset(lane);
      join_none
      wait_core(delay);
      replay = packet.copy(2);
      send(2, replay);
      wait_taken(replay, 20);
      send(3, fill);
      next_seq[28] += 7;
      drain("replay after an unmark");
      if (outcomes_of(28, first) != 2 || scoreboard.outcomes[scoreboard.outcomes.size() - 1].key != packet.key()
          || scoreboard.outcomes[scoreboard.outcomes.size() - 1].error) begin
        fail($sformatf("replay %0d cycles after a lane reset: %0d packets left on channel 28", delay,
                       outcomes_of(28, first)));
      end
    end
    check_all("replays after an unmark");

    // Lane 2: an early packet whose fill came first leaves truncated
    sync_channel(21, 2000, 0, 10);
    packet = make(21, 2015, 5, 40);
    fill   = make(21, 2010, 5, 2);
    send(2, packet);
    send(0, fill, 3);
    while (packet.beats_sampled < 20) begin
      @(posedge core_clk);
    end
    lane_reset(2);
    next_seq[21] = 2020;
    send_next(3, 21, 3, 4, 4);
    check_all("early packet reset after its fill");
    check_loss("early packet reset after its fill");

    // Lane 3: an in-order packet queued behind a stalled output
    ready_percent = 0;
    sync_channel(22, 3000, 0, 10);
    packet = send_next(3, 22, 7, 40);
    while (packet.beats_sampled < 20) begin
      @(posedge core_clk);
    end
    lane_reset(3);
    send_next(1, 22, 3, 4, 4);
    wait_lanes();
    wait_core(100);
    ready_percent = 100;
    check_all("in-order packet reset while queued");
    check_loss("in-order packet reset while queued");

    // Lane 0: an in-order packet reset while it leaves
    sync_channel(23, 4000, 1, 10);
    packet = send_next(0, 23, 9, 96);
    while (packet.beats_sampled < 50) begin
      @(posedge core_clk);
    end
    lane_reset(0);
    send_next(0, 23, 3, 4, 4);
    check_all("in-order packet reset while leaving");
    check_loss("in-order packet reset while leaving");

    // A lane stalls, stops its clock or slows down under the packet that cuts through, while the other
    // lanes run at full rate
    lane_stall_cases();

    // Timeout off, then a short one. Both packets are stored, because a packet that cuts through is cut by the
    // lane pace whatever TIMEOUT holds.
    write_register(REG_TIMEOUT, 0);
    first = scoreboard.outcomes.size();
    occupy_lane(0, HEALTHY_CHANNEL);
    packet = send_next(1, 26, 4, 30);
    while (packet.beats_sampled < 12) begin
      @(posedge core_clk);
    end
    stop_lane(1, 6000, 0);
    resumed_ns = $realtime;
    check_all("lane clock stopped with the timeout off");
    expect_stored(packet, first, resumed_ns, "lane clock stopped with the timeout off");

    write_register(REG_TIMEOUT, 200);
    first = scoreboard.outcomes.size();
    occupy_lane(1, HEALTHY_CHANNEL + 1);
    packet = send_next(3, 27, 4, 30);
    while (packet.beats_sampled < 7) begin
      @(posedge core_clk);
    end
    resumed_ns = packet.last_time + 200 * core_period;
    stop_lane(3, 500, 1);
    send_next(3, 27, 2, 4, 2);
    check_all("lane clock stopped with a short timeout");
    expect_stored(packet, first, resumed_ns, "lane clock stopped with a short timeout");
    expect_register(REG_TIMEOUT, 200, "TIMEOUT");

    // Stall bounds on stored packets, with the lane clock running
    for (int trial = 0; trial < GAP_TRIALS; trial++) begin
      gap_trial(trial % 4, 0, trial);
      gap_trial((trial + 2) % 4, 1, trial);
    end
    check_all("stall bounds");
    check_loss("stall bounds");

    // Departure of a packet that cuts through and stalls for good, at a TIMEOUT short enough that the timeout
    // cuts it before the lane pace does. With two beats taken the cut comes after the first line has left,
    // so a closing beat ends the packet.
    write_register(REG_TIMEOUT, DEPART_TIMEOUT);
    for (int trial = 0; trial < DEPART_TRIALS; trial++) begin
      int  lane = trial % 4;
      int  closing = trial % 2 == 0;
      real depart;
      first  = scoreboard.outcomes.size();
      packet = send_next(lane, 24 + lane, 3, 8, 4);
      packet.send_beats = closing ? 2 : 3;
      wait_taken(packet, 0);
      void'(model.abort(packet));
      open_packet[lane] = null;
      drain("stall departure");
      found = outcome_of(packet, first);
      if (found < 0) begin
        fail($sformatf("stall departure: %s never left", packet.name()));
        continue;
      end
      depart = (scoreboard.outcomes[found].end_time + core_period - packet.last_time) / core_period
               - DEPART_TIMEOUT;
      $display("stall departure on lane %0d, %0d beats: last word %.2f core cycles after TIMEOUT", lane,
               packet.send_beats, depart);
      if (scoreboard.outcomes[found].start_time >= packet.last_time + DEPART_TIMEOUT * core_period) begin
        fail($sformatf("stall departure: %s did not cut through", packet.name()));
      end
      if (depart < DEPART_LOW + closing || depart > DEPART_HIGH + closing) begin
        fail($sformatf("stall departure: %s closed %.2f core cycles after TIMEOUT, expected %0d to %0d",
                       packet.name(), depart, DEPART_LOW + closing, DEPART_HIGH + closing));
      end
    end
    check_all("stall departure");
    check_loss("stall departure");

    // The lane clock stops under the one packet that is cutting through to the output. The lane pace cuts
    // it, long before TIMEOUT, and the packets that the other lanes send during the stall must follow it out
    // at once.
    write_register(REG_TIMEOUT, 300);
    for (int trial = 0; trial < 4; trial++) begin
      int        lane = (trial + 1) % 4;
      int        taken;
      int        length;
      real       held;
      real       low;
      real       high;
      first = scoreboard.outcomes.size();
      drain("cut-through stall");
      packet = send_next(lane, 24 + lane, 6, 64, 2);
      while (packet.beats_sampled < 20 + 3 * trial) begin
        @(posedge core_clk);
      end
      lane_running[lane] = 0;
      taken = packet.beats_sampled;
      if (scoreboard.in_packet !== 1'b1) begin
        fail($sformatf("cut-through stall: %s is not leaving while its lane sends", packet.name()));
      end
      wait_core(4);
      for (int other = 1; other < 4; other++) begin
        send_next((lane + other) % 4, 24 + (lane + other) % 4, 2, 6, 4);
      end
      stop_lane(lane, 300 + 200, 1);
      send_next(lane, 24 + lane, 2, 4, 2);
      drain("cut-through stall");
      if (scoreboard.outcomes.size() < first + 4) begin
        fail("cut-through stall: packets missing");
        continue;
      end

      // The pace count starts with the read, which puts the first word on the pins within READ_LEAD cycles,
      // and the cut line leaves within the departure time of a stall. The beat of the last edge before the
      // stop stays in the capture flops, so the packet leaves with one beat less than its lane sent.
      length = scoreboard.outcomes[first].length;
      held   = (scoreboard.outcomes[first].end_time - scoreboard.outcomes[first].start_time) / core_period;
      low    = PACE_LINE * (length / 2) + PACE_SLACK - READ_LEAD;
      high   = PACE_LINE * ((length + 1) / 2) + PACE_SLACK + DEPART_HIGH;
      $display("cut-through stall on lane %0d: %0d of %0d beats left, held the output %.1f core cycles, next start %.1f later",
               lane, length, taken, held,
               (scoreboard.outcomes[first + 1].start_time - scoreboard.outcomes[first].end_time) / core_period);
      if (scoreboard.outcomes[first].key != packet.key() || !scoreboard.outcomes[first].error
          || length != taken - 1) begin
        fail($sformatf("cut-through stall: %s left first with %0d beats and error %0d, its lane sent %0d",
                       packet.name(), length, scoreboard.outcomes[first].error, taken));
      end
      if (held < low) begin
        fail($sformatf("cut-through stall: %s held the output %.1f core cycles, cut before its lane fell %0d behind (%.1f)",
                       packet.name(), held, PACE_SLACK, low));
      end
      if (held > high) begin
        fail($sformatf("cut-through stall: %s held the output %.1f core cycles, more than %.1f", packet.name(),
                       held, high));
      end
      if (scoreboard.outcomes[first + 1].start_time - scoreboard.outcomes[first].end_time
          > STALL_FOLLOW * core_period) begin
        fail($sformatf("cut-through stall: the output stayed idle %.1f ns after the cut",
                       scoreboard.outcomes[first + 1].start_time - scoreboard.outcomes[first].end_time));
      end
    end
    check_all("cut-through stall");
    check_loss("cut-through stall");
  endtask

  // Holds a lane clock low in mid-packet. The packet is lost only when the timeout must have struck.
  task automatic stop_lane(int lane, int cycles, bit aborts);
    lane_running[lane] = 0;
    if (aborts && open_packet[lane] != null) begin
      void'(model.abort(open_packet[lane]));
      open_packet[lane] = null;
    end
    wait_core(cycles);
    lane_running[lane] = 1;
  endtask

  // The lane is still writing a packet when the next header's verdict comes, so the block is not idle and
  // that header's packet is stored and forwarded.
  task automatic occupy_lane(int lane, int channel);
    arb_packet packet = send_next(lane, channel, 2, 24);
    while (packet.beats_sampled < 4) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void expect_stored(arb_packet packet, int first, realtime after, string where);
    int found = outcome_of(packet, first);
    if (found < 0) begin
      fail($sformatf("%s: %s never left", where, packet.name()));
    end else if (scoreboard.outcomes[found].start_time < after) begin
      fail($sformatf("%s: %s started to leave while its lane was stalled", where, packet.name()));
    end
  endfunction

  // A stored packet with valid low between two of its beats, the edges that take them gap lane cycles
  // apart. The hold changes on falling edges, so each opening passes exactly one rising edge.
  task automatic gap_trial(int lane, bit cut, int trial);
    int        timeout = cut ? GAP_CUT_TIMEOUT : GAP_WHOLE_TIMEOUT;
    int        gap = cut ? $ceil((timeout + 4) * core_period / LANE_PERIOD)
                         : $floor((timeout + 1) * core_period / LANE_PERIOD);
    int        opening = 3 + trial % 4;
    int        first = scoreboard.outcomes.size();
    int        found;
    string     where = $sformatf("stall bound, gap of TIMEOUT %s", cut ? "+ 4 or more" : "+ 1 or less");
    arb_packet packet;
    write_register(REG_TIMEOUT, timeout);
    occupy_lane((lane + 1) % 4, HEALTHY_CHANNEL + (lane + 1) % 4);
    lane_hold[lane] = 1;
    packet = send_next(lane, 24 + lane, 3, 12);

    // Only one beat follows a gap that must cut. A packet that the gap does not cut is cut by the stall after
    // that beat, and then leaves with it.
    if (cut) begin
      packet.send_beats = opening + 1;
    end
    wait_lane_fall(lane);
    lane_hold[lane] = 0;
    repeat (opening) wait_lane_fall(lane);
    lane_hold[lane] = 1;
    if (cut) begin
      void'(model.abort(packet));
      open_packet[lane] = null;
    end
    repeat (gap - 1) wait_lane_fall(lane);
    lane_hold[lane] = 0;
    drain(where);
    expect_stored(packet, first, packet.header_time + gap * LANE_PERIOD, where);
    found = outcome_of(packet, first);
    if (cut && found >= 0 && scoreboard.outcomes[found].length != opening) begin
      fail($sformatf("%s: %s left with %0d beats, %0d came before the gap", where, packet.name(),
                     scoreboard.outcomes[found].length, opening));
    end
    $display("%s: lane %0d, %0d beats, then a gap of %.2f core cycles at TIMEOUT %0d", where, lane, opening,
             gap * LANE_PERIOD / core_period, timeout);
  endtask

  // SYNCHRONIZATION AND SKIP
  task automatic test_sync();
    bit [31:0] value;

    // Replays never synchronize a channel, the A and B lines do
    send(2, make(33, 100, 5, 4), 4);
    send(3, make(33, 105, 5, 6), 4);
    wait_lanes();
    wait_core(40);
    check_channel(33, "replay on an unsynchronized channel");
    send(0, make(33, 110, 5, 5), 4);
    wait_lanes();
    wait_core(40);
    send(3, make(33, 115, 5, 4));
    send(2, make(33, 100, 5, 4), 10);
    next_seq[33] = 120;
    send(1, make(34, 7000, 3, 4), 4);
    next_seq[34] = 7003;
    send_next(2, 34, 3, 4, 20);
    check_all("synchronization by A and B only");
    check_channel(33, "synchronized by A");
    check_channel(34, "synchronized by B");

    // SKIP over a gap nobody resends
    sync_channel(35, 990, 0, 10);
    send(0, make(35, 1010, 5, 4), 4);
    send(0, make(35, 1015, 5, 5), 4);
    wait_lanes();
    wait_core(40);
    void'(model.skip(35, 0));
    write_register(REG_COMMAND, 32'h100 | 35);
    wait_command("SKIP over a gap", 0);
    next_seq[35] = 1020;
    send_next(3, 35, 2, 4, 4);
    check_all("SKIP over a gap");
    check_channel(35, "SKIP over a gap");

    // SKIP on an empty window moves base to COMMAND_VALUE
    sync_channel(36, 2000, 1, 5);
    write_register(REG_COMMAND_VALUE, 5000);
    void'(model.skip(36, 5000));
    write_register(REG_COMMAND, 32'h100 | 36);
    wait_command("SKIP on an empty window", 0);
    next_seq[36] = 5000;
    send_next(2, 36, 3, 4, 4);
    check_all("SKIP on an empty window");
    check_channel(36, "SKIP on an empty window");

    // SKIP synchronizes a channel, after which the replay lanes are taken
    write_register(REG_COMMAND_VALUE, 777);
    void'(model.skip(37, 777));
    write_register(REG_COMMAND, 32'h100 | 37);
    wait_command("SKIP on an unsynchronized channel", 0);
    check_channel(37, "SKIP on an unsynchronized channel");
    next_seq[37] = 777;
    send_next(2, 37, 3, 4, 4);
    send_next(3, 37, 3, 6, 30);
    check_all("SKIP on an unsynchronized channel");

    // SKIP on a channel the block does not have is refused and changes nothing
    write_register(REG_COMMAND, 32'h100 | 32'(channels));
    wait_command("SKIP on a missing channel", 1);
    write_register(REG_COMMAND, 32'h1FF);
    wait_command("SKIP on channel 255", 1);
    check_all("SKIP on a missing channel");
    for (int channel = 33; channel < 38; channel++) begin
      check_channel(channel, "SKIP on a missing channel");
    end

    // The marker waits behind the in-order packets already queued
    ready_percent = 0;
    sync_channel(38, 300, 0, 5);
    send_next(0, 38, 5, 6);
    send(1, make(38, 320, 5, 4), 10);
    wait_lanes();
    wait_core(40);
    void'(model.skip(38, 0));
    write_register(REG_COMMAND, 32'h100 | 38);
    wait_command("SKIP behind queued packets", 0);
    next_seq[38] = 325;
    send_next(0, 38, 2, 4, 4);
    wait_lanes();
    wait_core(100);
    ready_percent = 100;
    check_all("SKIP behind queued packets");
    check_channel(38, "SKIP behind queued packets");

    // SKIP at the ring limit. Twenty heads of other channels fill the release side first, so the sequencer
    // takes nothing from channel 39 and its ring holds exactly the packets sent. A SKIP is taken at 30
    // entries and refused at 31, and the packets after the gap fill the last slot and then chain.
    sync_channel(39, 600, 1, 2);
    drain("ring limit sync");
    ready_percent = 0;
    for (int channel = 0; channel < 20; channel++) begin
      send_new(channel % 2, channel, 32'(channel * 100), 1, 4);
    end
    wait_lanes();
    wait_core(100);
    for (int index = 0; index < 30; index++) begin
      send_next(0, 39, 1, 4);
    end
    send(2, make(39, next_seq[39] + 5, 3, 4), 4);
    wait_lanes();
    wait_core(100);
    void'(model.skip(39, 0));
    write_register(REG_COMMAND, 32'h100 | 39);
    wait_command("SKIP at 30 ring entries", 0);
    if (model.skip(39, 0) != arb_ref_model::V_REFUSED) begin
      fail("ring limit: the model takes a SKIP at 31 ring entries");
    end
    write_register(REG_COMMAND, 32'h100 | 39);
    wait_command("SKIP at 31 ring entries", 1);
    check_channel(39, "SKIP at 31 ring entries");
    next_seq[39] += 8;
    for (int index = 0; index < 6; index++) begin
      send_next(0, 39, 2, 4);
    end
    wait_lanes();
    wait_core(100);
    ready_percent = 100;
    check_all("SKIP at the ring limit");
    check_channel(39, "SKIP at the ring limit");
  endtask

  // REGISTER PORT
  task automatic test_registers();
    bit [11:0] unlisted[$] = '{'h009, 'h00F, 'h01E, 'h01F, 'h030, 'h03F, 'h0FF, 'h1FF, 'h2FF, 'h300, 'h400,
                               'h7FF, 'h800, 'h802, 'h904, 'hFFF};
    bit [11:0] read_only[$] = '{REG_ID, REG_CONFIG, REG_COMMAND_STATUS, REG_LOSS_CHANNEL, REG_LOSS_SEQ,
                                REG_FREE_BLOCKS};
    bit [31:0] value;
    bit [31:0] bases[$];
    arb_packet packet;
    unlisted.push_back(REG_CH_BASE + 12'(channels));
    unlisted.push_back(REG_CH_STATE + 12'(channels));

    // Reset values
    expect_register(REG_ID, 32'h414D_4131, "ID");
    expect_register(REG_CONFIG, {8'd64, 8'd32, 8'd4, 8'(channels)}, "CONFIG");
    expect_register(REG_TIMEOUT, 4096, "TIMEOUT");
    expect_register(REG_COMMAND, 0, "COMMAND");
    expect_register(REG_COMMAND_VALUE, 0, "COMMAND_VALUE");
    expect_register(REG_COMMAND_STATUS, 0, "COMMAND_STATUS");
    expect_register(REG_LOSS_CHANNEL, 0, "LOSS_CHANNEL");
    expect_register(REG_LOSS_SEQ, 0, "LOSS_SEQ");
    expect_register(REG_FREE_BLOCKS, 256, "FREE_BLOCKS");
    check_counters("reset values");
    for (int channel = 0; channel < channels; channel++) begin
      expect_register(REG_CH_STATE + 12'(channel), 0, "CH_STATE");
    end

    // Read and write
    write_register(REG_TIMEOUT, 32'h0001_2345);
    expect_register(REG_TIMEOUT, 32'h0001_2345, "TIMEOUT");
    write_register(REG_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, "TIMEOUT");
    write_register(REG_TIMEOUT, 32'hFFF0_0001);
    expect_register(REG_TIMEOUT, 32'h0000_0001, "TIMEOUT");
    write_register(REG_COMMAND_VALUE, 32'hDEAD_BEEF);
    expect_register(REG_COMMAND_VALUE, 32'hDEAD_BEEF, "COMMAND_VALUE");
    write_register(REG_COMMAND_VALUE, 32'h2152_4110);
    expect_register(REG_COMMAND_VALUE, 32'h2152_4110, "COMMAND_VALUE");
    write_register(REG_COMMAND, 32'h0000_0005);
    expect_register(REG_COMMAND, 0, "COMMAND");
    expect_register(REG_COMMAND_STATUS, 0, "COMMAND_STATUS");

    // Writes to read-only and unlisted addresses change nothing
    foreach (read_only[index]) begin
      write_register(read_only[index], 32'hFFFF_FFFF);
    end
    for (int address = 'h10; address < 'h30; address++) begin
      write_register(12'(address), 32'h5A5A_5A5A);
    end
    write_register(REG_CH_BASE + 3, 32'h1234);
    write_register(REG_CH_STATE + 3, 32'h1);
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 32'hFFFF_FFFF);
      expect_register(unlisted[index], 0, $sformatf("unlisted address %h", unlisted[index]));
    end
    expect_register(REG_ID, 32'h414D_4131, "ID");
    expect_register(REG_CONFIG, {8'd64, 8'd32, 8'd4, 8'(channels)}, "CONFIG");
    expect_register(REG_TIMEOUT, 32'h0000_0001, "TIMEOUT");
    expect_register(REG_COMMAND_VALUE, 32'h2152_4110, "COMMAND_VALUE");
    expect_register(REG_COMMAND_STATUS, 0, "COMMAND_STATUS");
    expect_register(REG_LOSS_CHANNEL, 0, "LOSS_CHANNEL");
    expect_register(REG_FREE_BLOCKS, 256, "FREE_BLOCKS");
    expect_register(REG_CH_STATE + 3, 0, "CH_STATE");
    check_counters("after writes to read-only registers");
    write_register(REG_TIMEOUT, 4096);

    // Accesses of every timing while headers meet them in the tracker
    for (int channel = 12; channel < 16; channel++) begin
      sync_channel(channel, 64, channel % 2, 4);
    end
    bases.push_back(next_seq[12]);
    for (int index = 0; index < 150; index++) begin
      packet = send_next(0, 12, random_range(1, 9), random_range(4, 10));
      bases.push_back(next_seq[12]);
      for (int lane = 1; lane < 4; lane++) begin
        send_next(lane, 12 + lane, random_range(1, 9), random_range(4, 10));
      end
    end
    while (lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3)) begin
      master_hold = random_range(0, 3);
      read_register(REG_CH_BASE + 12, value);
      if (!(value inside {bases})) begin
        fail($sformatf("CH_BASE[12] read %0d during traffic, never a base of the channel", value));
      end
      read_register(12'(random_range('h10, 'h1D)), value);
    end
    master_hold = 0;
    check_all("registers during traffic");
    for (int channel = 0; channel < channels; channel++) begin
      check_channel(channel, "channel registers");
    end
  endtask

  // RESETS
  // In-order packets on four channels, one lane each, for about cycles lane cycles.
  function automatic void start_traffic(int first_channel, int cycles, int beats = 8);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < cycles / beats; index++) begin
        send_next(lane, first_channel + lane, random_range(1, 5), beats);
      end
    end
  endfunction

  task automatic sync_four(int first_channel);
    for (int lane = 0; lane < 4; lane++) begin
      sync_channel(first_channel + lane, 32'(random_word()), lane % 2, 2);
    end
  endtask

  task automatic traffic_check(string where, int first_channel);
    sync_four(first_channel);
    start_traffic(first_channel, 120);
    check_all(where);
  endtask

  // The register master is reset with the port, so it drops a request still open.
  task automatic access_until_reset(bit write, bit [11:0] address, bit [31:0] value, output bit [31:0] data,
                                    output bit completed);
    completed = 0;
    @(posedge mgmt_clk);
    mgmt_req   <= 1'b1;
    mgmt_we    <= write;
    mgmt_addr  <= address;
    mgmt_wdata <= value;
    do begin
      @(posedge mgmt_clk or negedge mgmt_rst_n);
    end while (mgmt_ack !== 1'b1 && mgmt_rst_n === 1'b1);
    if (mgmt_rst_n !== 1'b1) begin
      mgmt_req = 1'b0;
      return;
    end
    data = mgmt_rdata;
    mgmt_req <= 1'b0;
    do begin
      @(posedge mgmt_clk or negedge mgmt_rst_n);
    end while (mgmt_ack !== 1'b0 && mgmt_rst_n === 1'b1);
    mgmt_req  = 1'b0;
    completed = 1;
  endtask

  task automatic mgmt_reset(int length = 8);
    mgmt_rst_n = 1'b0;
    repeat (length) @(posedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] orphans_before[4];
    bit [31:0] written;
    bit [31:0] before_lost;
    bit [31:0] before_abort;
    bit        completed;
    arb_packet packet;
    arb_packet packets[$];
    int        first;
    int        truncated;

    // Random start: every input but the resets and mgmt_req toggles at random, then the resets release
    // together after their minimum lengths. For a while scan_mode is high, which holds every domain out of
    // reset on scan_clk, so the flops take random values from the inputs as well as from the simulator.
    // scan_en moves only while scan_mode is high, as in the chip. Held high outside scan mode it would open
    // every clock gate and hide a register that cannot clear behind a closed gate.
    random_inputs = 1;
    for (int step = 0; step < 60; step++) begin
      mgmt_req   = 1'b0;
      mgmt_we    = 1'(random_below(2));
      mgmt_addr  = 12'(random_below(4096));
      mgmt_wdata = 32'(random_word());
      scan_en    = 1'b0;
      scan_mode  = step >= 10 && step < 45;
      scan_en    = scan_mode & 1'(random_below(2));
      scan_in    = 16'(random_below(65536));
      #(1.3);
    end
    random_inputs = 0;
    scan_en  = 1'b0;
    scan_in  = '0;
    mgmt_req = 1'b0;
    mgmt_we  = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_running[lane] = 1;
    end
    hold_resets(16, 8, 8);
    model.reset_core();
    forget_lanes();
    wait_ready("random start");
    read_register(REG_CONFIG, value);
    channels       = value[7:0];
    model.channels = channels;
    expect_register(REG_ID, 32'h414D_4131, "ID after the random start");
    check_counters("random start");
    traffic_check("random start", 0);

    // Core reset alone in mid-traffic, at its minimum length
    write_register(REG_TIMEOUT, 1234);
    start_traffic(0, 400);
    wait_core(300);
    core_reset(16);
    wait_ready("core reset");
    expect_register(REG_TIMEOUT, 4096, "TIMEOUT after core reset");
    check_counters("core reset");
    for (int channel = 0; channel < 4; channel++) begin
      check_channel(channel, "core reset");
    end
    traffic_check("after core reset", 4);

    // Each lane reset alone in mid-traffic, inside a packet whose header has been taken
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(4, 500, 12);
      wait_core(100 + 50 * lane);
      while (open_packet[lane] == null || open_packet[lane].beats_sampled < 6 || open_packet[lane].beats_sampled > 9) begin
        wait_lane_rise(lane);
      end
      lane_reset(lane, 8);
      check_all($sformatf("lane %0d reset in mid-traffic", lane));
      check_loss($sformatf("lane %0d reset in mid-traffic", lane));
    end

    // Management reset alone in mid-traffic and in mid-access
    write_register(REG_TIMEOUT, 1234);
    start_traffic(4, 600);
    wait_core(200);
    fork
      access_until_reset(0, 'h1B, 0, value, completed);
      begin
        wait (mgmt_req === 1'b1);
        repeat (2) @(posedge mgmt_clk);
        mgmt_reset(8);
      end
    join
    expect_register(REG_TIMEOUT, 1234, "TIMEOUT after mgmt reset");
    check_all("mgmt reset in mid-traffic");

    // All resets together in mid-traffic
    start_traffic(4, 600);
    wait_core(400);
    core_rst_n = 1'b0;
    model.reset_core();
    forget_lanes();
    hold_resets(16, 8, 8);
    wait_ready("all resets");
    check_counters("all resets");
    traffic_check("after all resets", 8);

    // Core reset swept over a register access
    for (int offset = 0; offset < 64; offset += 3) begin
      written = 32'h0100_0000 + offset;
      fork
        if (offset % 2 == 0) begin
          write_register(REG_COMMAND_VALUE, written);
        end else begin
          expect_register(REG_ID, 32'h414D_4131, "ID read across a core reset");
        end
        begin
          wait (mgmt_req === 1'b1);
          wait_core(offset);
          core_reset(16);
        end
      join
      wait_ready("core reset across an access");
      read_register(REG_COMMAND_VALUE, value);
      if (!(value inside {0, written}) || (offset % 2 && value != 0)) begin
        fail($sformatf("COMMAND_VALUE is %h after a core reset %0d cycles into a write of %h", value, offset, written));
      end
    end

    // Management reset swept over a register access
    write_register(REG_COMMAND_VALUE, 32'h55);
    value = 32'h55;
    for (int offset = 0; offset < 10; offset++) begin
      bit [31:0] previous = value;
      written = 32'h0200_0000 + offset;
      fork
        access_until_reset(1, REG_COMMAND_VALUE, written, value, completed);
        begin
          wait (mgmt_req === 1'b1);
          repeat (offset) @(posedge mgmt_clk);
          mgmt_reset(8);
        end
      join
      read_register(REG_COMMAND_VALUE, value);
      if (!(value inside {previous, written})) begin
        fail($sformatf("COMMAND_VALUE is %h after a mgmt reset %0d cycles into a write of %h", value, offset, written));
      end
    end

    // Lane reset swept over the crossing of a header beat
    for (int channel = 20; channel < 32; channel++) begin
      sync_channel(channel, 32'(channel * 1000), channel % 2, 2);
    end
    drain("sync for the lane sweep");
    read_register('h1C, before_lost);
    read_register('h2A, before_abort);
    first = scoreboard.outcomes.size();
    for (int offset = 0; offset < 12; offset++) begin
      int channel = 20 + offset;
      model.loose[channel] = 1;
      packet = send_next(2, channel, 3, 4);
      packets.push_back(packet);
      while (packet.beats_sampled == 0) begin
        @(posedge core_clk);
      end
      wait_core(offset);
      lane_reset(2, 8);
      send(3, packet.copy(3), 4);
      send_next(3, channel, 2, 5);
      wait_lanes();
    end
    wait_quiet();
    truncated = 0;
    foreach (packets[index]) begin
      int seen = 0;
      for (int result = first; result < scoreboard.outcomes.size(); result++) begin
        if (scoreboard.outcomes[result].channel == packets[index].channel) begin
          if (seen == 0 && scoreboard.outcomes[result].seq != packets[index].seq
              || seen == 1 && (scoreboard.outcomes[result].seq != packets[index].seq + 3
                               || scoreboard.outcomes[result].error)) begin
            fail($sformatf("lane reset sweep: channel %0d sent seq %0d out of place", packets[index].channel,
                           scoreboard.outcomes[result].seq));
          end
          truncated += seen == 0 && scoreboard.outcomes[result].error;
          seen++;
        end
      end
      if (seen != 2) begin
        fail($sformatf("lane reset sweep: %0d packets left on channel %0d, expected 2", seen, packets[index].channel));
      end
      adopt_channel(packets[index].channel);
    end
    read_register('h1C, value);
    if (value - before_lost != 3 * truncated) begin
      fail($sformatf("lane reset sweep: %0d messages lost with %0d packets truncated", value - before_lost, truncated));
    end
    read_register('h2A, value);
    if (value - before_abort < truncated || value - before_abort > 12) begin
      fail($sformatf("lane reset sweep: %0d aborts with %0d packets truncated", value - before_abort, truncated));
    end
    rebase_counters();
    note($sformatf("lane reset sweep: %0d of 12 packets truncated", truncated));

    // Core reset swept over the crossing of a header beat
    for (int offset = 0; offset < 12; offset++) begin
      sync_channel(40, 32'(offset * 1000), 0, 2);
      drain("sync for the core sweep");
      packet = send_next(1, 40, 3, 6);
      while (packet.beats_sampled == 0) begin
        @(posedge core_clk);
      end
      wait_core(offset);
      core_reset(16);
      wait_ready("core reset across a header");
      expect_register('h10, 0, "CNT_INORDER after a core reset");
      expect_register('h1B, 0, "CNT_OUTPUT after a core reset");
      expect_register('h2D, 0, "CNT_ORPHAN[1] after a core reset");
      expect_register(REG_CH_STATE + 40, 0, "CH_STATE after a core reset");
    end
    traffic_check("after the core sweep", 12);

    // A lane reset right behind a single-beat packet either drops it before its verdict, cuts it or lets it
    // through. Only a dropped one can be filled by its copy, so the channel never loses its place.
    for (int channel = 20; channel < 32; channel++) begin
      sync_channel(channel, 32'(channel * 1000 + 500), channel % 2, 1);
    end
    drain("sync for the single-beat sweep");
    first = scoreboard.outcomes.size();
    packets.delete();
    for (int offset = 0; offset < 12; offset++) begin
      int channel = 20 + offset;
      int lane    = offset % 4;
      model.loose[channel] = 1;
      packet = send_next(lane, channel, 1, 1);
      packets.push_back(packet);
      while (packet.beats_sampled == 0) begin
        @(posedge core_clk);
      end
      wait_core(offset / 2);
      lane_reset(lane, 8);
      send((lane + 1) % 4, packet.copy((lane + 1) % 4), 4);
      send_next((lane + 1) % 4, channel, 2, 5);
      wait_lanes();
      // The next pass resets the lane that carried this filler, so its end must have reached the store.
      for (int cycle = 0; cycle < 2000 && outcomes_on(channel, first) < 2; cycle++) begin
        @(posedge core_clk);
      end
    end
    wait_quiet();
    foreach (packets[index]) begin
      int seen = 0;
      for (int result = first; result < scoreboard.outcomes.size(); result++) begin
        if (scoreboard.outcomes[result].channel == packets[index].channel) begin
          if ((seen > 0 && scoreboard.outcomes[result].error)
              || scoreboard.outcomes[result].seq != packets[index].seq + seen) begin
            fail($sformatf("single-beat sweep: channel %0d sent seq %0d%s", packets[index].channel,
                           scoreboard.outcomes[result].seq, scoreboard.outcomes[result].error ? " truncated" : ""));
          end
          seen++;
        end
      end
      if (seen != 2) begin
        fail($sformatf("single-beat sweep: %0d packets left on channel %0d, expected 2", seen,
                       packets[index].channel));
      end
      adopt_channel(packets[index].channel);
    end
    rebase_counters();

    // A one-beat packet right behind an 8-beat one on lane 0, so the reader requests its header while the
    // first packet still hands over its lines, and the lane resets across that window. Either packet may be
    // cut, and the packet after them follows in sequence.
    for (int offset = 0; offset < 16; offset++) begin
      int        channel = 20 + offset % 12;
      arb_packet longer;
      bit [31:0] due[3];
      model.loose[channel] = 1;
      first  = scoreboard.outcomes.size();
      longer = send_next(0, channel, 2, 8);
      packet = send_next(0, channel, 1, 1);
      due    = '{longer.seq, packet.seq, packet.seq + 1};
      while (packet.beats_sampled == 0) begin
        @(posedge core_clk);
      end
      wait_core(offset);
      lane_reset(0, 8);
      send(1, longer.copy(1), 4);
      send(1, packet.copy(1));
      send_next(1, channel, 2, 5);
      wait_quiet();
      if (outcomes_of(channel, first) != 3) begin
        fail($sformatf("lookahead sweep: %0d packets left on channel %0d, expected 3", outcomes_of(channel, first),
                       channel));
      end else begin
        int place = 0;
        for (int result = first; result < scoreboard.outcomes.size(); result++) begin
          if (scoreboard.outcomes[result].channel == channel) begin
            if (scoreboard.outcomes[result].seq != due[place]
                || (place == 2 && scoreboard.outcomes[result].error)) begin
              fail($sformatf("lookahead sweep: channel %0d sent seq %0d%s in place %0d", channel,
                             scoreboard.outcomes[result].seq, scoreboard.outcomes[result].error ? " truncated" : "",
                             place));
            end
            place++;
          end
        end
      end
      adopt_channel(channel);
    end
    rebase_counters();

    // An access in the first cycle after each reset ends
    @(posedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (8) @(posedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    expect_register(REG_ID, 32'h414D_4131, "ID right after mgmt reset");
    core_rst_n = 1'b0;
    model.reset_core();
    forget_lanes();
    wait_core(16);
    @(posedge mgmt_clk);
    core_rst_n = 1'b1;
    expect_register(REG_ID, 32'h414D_4131, "ID right after core reset");
    wait_ready("access right after core reset");
    sync_four(16);
    drain("sync after core reset");
    for (int lane = 0; lane < 4; lane++) begin
      model.loose[16 + lane] = 1;
    end
    first = scoreboard.outcomes.size();
    packets.delete();
    // The header is on the pins while the reset releases, so the first edge after the release samples it,
    // and in a second round the second edge. A lane ignores beats before the third edge, so the packet is
    // lost and its later beats are orphans.
    for (int lane = 0; lane < 4; lane++) begin
      read_register(12'('h2C + lane), value);
      orphans_before[lane] = value;
    end
    for (int round = 0; round < 2; round++) begin
      first = scoreboard.outcomes.size();
      packets.delete();
      for (int lane = 0; lane < 4; lane++) begin
        lane_rst_n[lane] = 1'b0;
        lane_hold[lane]  = 1;
        wait_lane_cycles(lane, 8);
        if (round == 1) begin
          wait_lane_rise(lane);
          #(0.1);
          lane_rst_n[lane] = 1'b1;
        end
        wait_lane_fall(lane);
        packet = send_next(lane, 16 + lane, 2, 4);
        packets.push_back(packet);
        lane_hold[lane] = 0;
        wait_lane_rise(lane);
        #(0.1);
        lane_rst_n[lane] = 1'b1;
        send_next(lane, 16 + lane, 2, 4, 4);
        wait_lanes();
        wait_core(60);
        send((lane + 2) % 4, packet.copy((lane + 2) % 4), 2);
      end
      wait_quiet();
      foreach (packets[index]) begin
        int seen = 0;
        for (int result = first; result < scoreboard.outcomes.size(); result++) begin
          if (scoreboard.outcomes[result].channel == packets[index].channel) begin
            if (scoreboard.outcomes[result].error || scoreboard.outcomes[result].seq != packets[index].seq + 2 * seen
                || (seen == 0 && scoreboard.outcomes[result].lane == packets[index].lane)) begin
              fail($sformatf("after a lane reset at edge %0d, channel %0d sent seq %0d%s", round + 1,
                             packets[index].channel, scoreboard.outcomes[result].seq,
                             scoreboard.outcomes[result].error ? " truncated" : ""));
            end
            seen++;
          end
        end
        if (seen != 2) begin
          fail($sformatf("%0d packets left on channel %0d after a lane reset at edge %0d, expected 2", seen,
                         packets[index].channel, round + 1));
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_register(12'('h2C + lane), value);
      if (value - orphans_before[lane] < 3 || value - orphans_before[lane] > 5) begin
        fail($sformatf("lane %0d counted %0d orphans after its resets, expected 3 to 5", lane,
                       value - orphans_before[lane]));
      end
      adopt_channel(16 + lane);
    end
    rebase_counters();

    // Header in the first lane cycle after a core reset: the lanes are still held
    core_rst_n = 1'b0;
    model.reset_core();
    forget_lanes();
    model.loose[20] = 1;
    wait_core(16);
    @(negedge lane_clk[0]);
    send_new(0, 20, 500, 2, 4);
    @(posedge lane_clk[0]);
    #(0.1);
    core_rst_n = 1'b1;
    wait_ready("header right after core reset");
    wait_lanes();
    wait_quiet();
    model.reset_core();
    check_counters("header right after core reset");
    rebase_counters();
    for (int channel = 0; channel < 4; channel++) begin
      model.loose[20 + channel] = 1;
    end
    wait_core(100);
    for (int channel = 0; channel < 4; channel++) begin
      adopt_channel(20 + channel);
    end
    traffic_check("end of resets", 24);

    // Scan capture: with scan_mode high and scan_en low every domain runs on scan_clk and stays out of
    // reset, so packets cross each lane to the output while all reset pins but mgmt_rst_n are low
    clocks_follow_core = 1;
    wait_core(4);
    scan_capture_case = 1;
    scan_mode  = 1'b1;
    wait_core(2);
    core_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
    end
    wait_core(8);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 6; index++) begin
        send_next(lane, 24 + lane, random_range(1, 4), 8, index == 0 ? 4 : 0);
      end
      drain($sformatf("scan capture on lane %0d", lane));
    end

    // Leaving scan mode with the pins still low resets every domain at once
    scan_mode = 1'b0;
    scan_capture_case = 0;
    model.reset_core();
    forget_lanes();
    wait_core(8);
    clocks_follow_core = 0;
    hold_resets(16, 8, 8);
    wait_ready("after scan capture");
    check_counters("after scan capture");
    traffic_check("after scan capture", 28);
  endtask

  `include "arb_tb_release_cases.svh"
  `include "arb_tb_run_cases.svh"
