  // RELEASE PATH CASES
  // Selection of the next ring head: heads kept on one channel, heads taken from the heap, and the
  // switches between them, under stalls, runs, markers, aborts and resets.

  localparam int HEAD_MARGIN   = 60;    // core cycles from a head's end at the pins until the heap shows it
  localparam int RELEASE_DEPTH = 16;    // packets that can be selected ahead of the first word at the pins

  arb_packet release_copies[bit [55:0]][$];

  function automatic arb_packet release_keep(arb_packet packet);
    release_copies[packet.key()].push_back(packet);
    return packet;
  endfunction

  function automatic arb_packet release_send(int lane, int channel, int count, int beats, int gap = 0);
    return release_keep(send_next(lane, channel, count, beats, gap));
  endfunction

  function automatic arb_packet release_put(int lane, arb_packet packet, int gap = 0);
    send(lane, packet, gap);
    return release_keep(packet);
  endfunction

  // The copy that the model accepted, or null
  function automatic arb_packet release_accepted(bit [55:0] key);
    if (!release_copies.exists(key)) begin
      return null;
    end
    for (int index = 0; index < release_copies[key].size(); index++) begin
      int verdict;
      verdict = release_copies[key][index].verdict;
      if (verdict == int'(arb_ref_model::V_INORDER) || verdict == int'(arb_ref_model::V_EARLY)) begin
        return release_copies[key][index];
      end
    end
    return null;
  endfunction

  // ORDER BETWEEN CHANNELS
  // A ring entry Q may not be passed by a younger ring entry P of another channel that was selected after
  // the heap could show Q. Q shows HEAD_MARGIN cycles after the later of its end at the pins and the last
  // word of its channel's previous packet. P was selected after its own end at the pins, and after the first
  // word of the packet RELEASE_DEPTH places ahead of it. Chained packets, run members and truncated heads
  // do not pass through the heap and are left out.
  task automatic check_head_order(string where, int first);
    arb_packet packets[$];
    realtime   head_from[$];
    realtime   last_end[int];
    int        reported = 0;
    for (int index = first; index < scoreboard.outcomes.size(); index++) begin
      int channel = scoreboard.outcomes[index].channel;
      packets.push_back(release_accepted(scoreboard.outcomes[index].key));
      head_from.push_back(last_end.exists(channel) ? last_end[channel] : 0);
      last_end[channel] = scoreboard.outcomes[index].end_time;
    end

    // The simulators may evaluate every operand of a condition, so null packets are tested on their own.
    foreach (packets[later]) begin
      arb_packet older;
      realtime   shown;
      older = packets[later];
      if (older == null) begin
        continue;
      end
      if (!older.ring || older.early || older.truncated) begin
        continue;
      end
      shown = older.last_time > head_from[later] ? older.last_time : head_from[later];
      shown += HEAD_MARGIN * core_period;
      for (int earlier = 0; earlier < later && reported < 5; earlier++) begin
        arb_packet younger;
        realtime   selected;
        int        ahead;
        younger = packets[earlier];
        ahead   = first + earlier - RELEASE_DEPTH - 1;
        if (younger == null) begin
          continue;
        end
        if (!younger.ring || younger.early || younger.channel == older.channel
            || younger.header_time <= older.header_time + 20.0) begin
          continue;
        end
        selected = younger.last_time;
        if (ahead >= 0) begin
          if (scoreboard.outcomes[ahead].start_time > selected) begin
            selected = scoreboard.outcomes[ahead].start_time;
          end
        end
        if (selected > shown) begin
          fail($sformatf("%s: %s left ahead of the older head %s, which showed %.1f ns before", where,
                         younger.name(), older.name(), selected - shown));
          reported++;
        end
      end
    end
  endtask

  task automatic wait_header(arb_packet packet);
    while (packet.beats_sampled == 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic release_skip(int channel, bit [31:0] value, string where);
    write_register(REG_COMMAND_VALUE, value);
    void'(model.skip(channel, value));
    write_register(REG_COMMAND, 32'h100 | channel);
    wait_command(where, 0);
  endtask

  // dec_ready drops for stretches of 10 to 40 cycles, often in mid-packet, until told to stop. Longer
  // stretches under four busy lanes would run the buffer into its reserve, where refusals depend on timing.
  bit release_bursts_on = 0;

  task automatic release_bursts();
    release_bursts_on = 1;
    fork
      while (release_bursts_on) begin
        ready_percent = 0;
        wait_core(random_range(10, 40));
        ready_percent = 100;
        wait_core(random_range(30, 120));
      end
    join_none
  endtask

  task automatic release_bursts_stop();
    release_bursts_on = 0;
    wait_core(130);
    ready_percent = 100;
  endtask

  // KEPT CHANNEL AROUND AN OLDER HEAD
  // Twenty packets of channel 1, one of channel 2, ten more of channel 1, all on one lane behind a stalled
  // output, so the stamps follow that order and every head is complete when the output opens. They must
  // leave exactly in that order: channel 1 keeps the output up to its twentieth packet and then gives way.
  task automatic release_around_older_head();
    arb_packet expected[$];
    int        first;
    sync_channel(1, 100, 0, 1);
    sync_channel(2, 500, 1, 1);
    drain("around an older head, sync");

    ready_percent = 0;
    first = scoreboard.outcomes.size();
    for (int index = 0; index < 31; index++) begin
      expected.push_back(release_send(0, index == 20 ? 2 : 1, 1, 4));
    end
    wait_lanes();
    wait_core(100);
    ready_percent = 100;
    check_all("around an older head");
    expect_release_order("around an older head", first, expected);
  endtask

  // CHANNEL SWITCH AT EVERY FINISH
  // Channels 3 and 4 alternate behind a stall, so no entry is kept and the engine switches channel at every
  // finish, while the prefetch of the channel just left still has reads in flight. Then two, three and
  // four channels in random order with the output open.
  task automatic release_switches();
    int first;
    int order;
    sync_channel(3, 1000, 0, 1);
    sync_channel(4, 2000, 1, 1);
    sync_channel(5, 3000, 0, 1);
    sync_channel(6, 4000, 1, 1);
    drain("switches, sync");

    for (int pattern = 0; pattern < 3; pattern++) begin
      ready_percent = 0;
      first = scoreboard.outcomes.size();
      for (int index = 0; index < 40; index++) begin
        case (pattern)
          0: order = 3 + index % 2;
          1: order = 3 + (index / 2) % 2;
          default: order = 3 + int'(random_below(4));
        endcase
        void'(release_send(0, order, 1, random_range(4, 6)));
      end
      wait_lanes();
      wait_core(100);
      ready_percent = 100;
      check_all($sformatf("switches, pattern %0d", pattern));
      check_head_order($sformatf("switches, pattern %0d", pattern), first);
    end

    // One lane a channel, so each channel's packets reach the tracker in sequence order
    first = scoreboard.outcomes.size();
    release_bursts();
    for (int index = 0; index < 60; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        void'(release_send(lane, 3 + lane, random_range(1, 3), lane == 3 ? random_range(4, 16) : 4, lane == 3 ? 4 : 0));
      end
    end
    wait_lanes();
    release_bursts_stop();
    check_all("switches with the output open");
    check_head_order("switches with the output open", first);
  endtask

  // BUSY CHANNEL WITH OLDER HEADS WAITING
  // Channel 7 sends back to back on lane 0 while dec_ready drops in stretches, so its ring holds a backlog
  // that it can keep, and every sixth packet is long, so a finish often meets a next entry still being
  // written. Lanes 1 to 3 bring heads of other channels, short and long, that become the oldest
  // while channel 7 has the output. dec_ready also drops in mid-packet.
  task automatic release_busy_channel();
    int first;
    for (int channel = 7; channel < 14; channel++) begin
      sync_channel(channel, 10000 * channel, channel % 2, 1);
    end
    drain("busy channel, sync");

    first = scoreboard.outcomes.size();
    for (int round = 0; round < 3; round++) begin
      release_bursts();
      for (int index = 0; index < 60; index++) begin
        void'(release_send(0, 7, random_range(1, 4), index % 6 == 5 ? random_range(16, 40) : 4));
        if (index % 3 == 0) begin
          void'(release_send(1, 8 + index % 2, 1, 4, random_range(0, 6)));
        end
        if (index % 5 == 0) begin
          void'(release_send(2, 10 + index % 3, 2, random_range(8, 40), random_range(0, 10)));
        end
        if (index % 7 == 0) begin
          void'(release_send(3, 13, 1, random_range(4, 12), random_range(0, 20)));
        end
      end
      wait_lanes();
      release_bursts_stop();
      drain($sformatf("busy channel, round %0d", round));
    end
    check_all("busy channel");
    check_head_order("busy channel", first);
  endtask

  // RECHECK RUN MID-STREAM
  // Channel 14 streams on lane 0. One of its packets is held back, so the next six go early, and a
  // replay lane brings it once they are in: the filler's run then leaves in the middle of the stream while
  // channel 15 keeps lane 1 busy.
  task automatic release_recheck();
    arb_packet held;
    arb_packet sixth;
    int        first;
    sync_channel(14, 50000, 0, 1);
    sync_channel(15, 60000, 1, 1);
    drain("recheck, sync");

    for (int round = 0; round < 2; round++) begin
      ready_percent = round == 0 ? 100 : 60;
      first = scoreboard.outcomes.size();
      for (int index = 0; index < 30; index++) begin
        if (index == 10) begin
          held = make(14, next_seq[14], 2, 4);
          next_seq[14] += 2;
          continue;
        end
        if (index == 16) begin
          sixth = release_send(0, 14, 1, 4);
        end else begin
          void'(release_send(0, 14, 1, 4));
        end
        void'(release_send(1, 15, 1, 4));
      end
      wait_header(sixth);
      wait_core(20);
      void'(release_put(2, held));
      ready_percent = 100;
      check_all($sformatf("recheck mid-stream, round %0d", round));
      check_head_order($sformatf("recheck mid-stream, round %0d", round), first);
    end
  endtask

  // MARKER WITH A RUN, THEN A PACKET KEPT BEHIND IT
  // Behind a stalled output channel 16 queues a SKIP over a gap whose run is one early packet, a short
  // packet, and a long packet still being written when the output opens. The marker's finish keeps the
  // short packet. When the token queue has room the short packet is taken and finished in the next cycle,
  // and the long packet goes to the head cache in the same edge as the marker's advance. The opening
  // moves by a few cycles each pass. The reference model applies a marker as soon as the ring entry ahead
  // of it has left, before that entry's run, so a marker right behind a run or another marker's run is not
  // sent here.
  task automatic release_markers();
    arb_packet gap_run;
    arb_packet long_packet;
    bit [31:0] base;
    sync_channel(16, 70000, 0, 1);
    sync_channel(17, 80000, 1, 1);
    drain("markers, sync");

    for (int pass = 0; pass < 8; pass++) begin
      ready_percent = 0;
      for (int index = 0; index < 5; index++) begin
        void'(release_send(1, 17, 1, 4));
      end
      base    = next_seq[16];
      gap_run = release_put(0, make(16, base + 2, 2, 4));
      wait_taken(gap_run, 20);
      release_skip(16, 0, "SKIP over a gap");
      next_seq[16] = base + 4;
      void'(release_send(0, 16, 1, 4));
      long_packet = release_send(0, 16, 2, 48);
      while (long_packet.beats_sampled < 4 + 3 * pass) begin
        @(posedge core_clk);
      end
      ready_percent = 100;
      void'(release_send(0, 16, 1, 4));
      void'(release_send(2, 16, 1, 4, 30));
      drain($sformatf("markers, pass %0d", pass));
    end
    check_all("marker with a run");
  endtask

  // ONE-LINE PACKETS KEPT, THEN A PACKET STILL BEING WRITTEN
  // Two-beat packets behind a stall, about fourteen of which fill the release side, then a packet still
  // being written when the output opens. In every second pass two markers stand between them. A marker
  // takes no token, so the second marker is taken and finishes in the cycle after the first one's keep,
  // and the packet behind it goes to the head cache at the same edge as the first marker's advance. Only
  // its end can then bring its channel back to the heap.
  task automatic release_short_then_long();
    arb_packet long_packet;
    sync_channel(27, 85000, 1, 1);
    drain("short then long, sync");

    for (int pass = 0; pass < 8; pass++) begin
      ready_percent = 0;
      for (int index = 0; index < 26 + pass; index++) begin
        void'(release_send(0, 27, 1, 2));
      end
      if (pass % 2 == 1) begin
        wait_lanes();
        release_skip(27, next_seq[27], "SKIP on an empty window");
        release_skip(27, next_seq[27], "second SKIP on an empty window");
      end
      long_packet = release_send(0, 27, 2, 40);
      while (long_packet.beats_sampled < 2 + 2 * pass) begin
        @(posedge core_clk);
      end
      ready_percent = 100;
      void'(release_send(0, 27, 1, 4));
      drain($sformatf("short then long, pass %0d", pass));
    end
    check_all("one-line packets kept, then a packet being written");
  endtask

  // ABORTS
  // An in-order packet queued behind complete packets of its channel, so its descriptor is prefetched,
  // is cut by a lane reset before and after the output opens. Then an early packet is cut and unmarked
  // while channel 20 keeps the output, and its replay and filler follow.
  task automatic release_aborts();
    arb_packet cut;
    arb_packet packet;
    int        first = scoreboard.outcomes.size();
    sync_channel(18, 90000, 0, 1);
    sync_channel(19, 95000, 1, 1);
    drain("aborts, sync");

    for (int pass = 0; pass < 2; pass++) begin
      ready_percent = 0;
      for (int index = 0; index < 6; index++) begin
        void'(release_send(0, 18, 1, 4));
      end
      wait_lanes();
      cut = release_send(1, 18, 3, 60);
      wait_header(cut);
      wait_core(10);
      for (int index = 0; index < 4; index++) begin
        void'(release_send(0, 18, 1, 4));
        void'(release_send(2, 19, 1, 4));
      end
      if (pass == 1) begin
        ready_percent = 100;
      end
      while (cut.beats_sampled < 20) begin
        @(posedge core_clk);
      end
      lane_reset(1);
      ready_percent = 100;
      check_all($sformatf("prefetched packet cut, pass %0d", pass));
      check_loss($sformatf("prefetched packet cut, pass %0d", pass));
    end

    sync_channel(20, 99000, 0, 1);
    drain("aborts, second sync");
    for (int index = 0; index < 40; index++) begin
      void'(release_send(0, 20, 1, 4));
    end
    packet = make(19, next_seq[19] + 3, 2, 30);
    send(3, packet);
    while (packet.beats_sampled < 12) begin
      @(posedge core_clk);
    end
    lane_reset(3);
    void'(release_put(2, make(19, next_seq[19], 3, 4), 4));
    wait_lanes();
    wait_core(40);
    void'(release_put(3, packet.copy(3)));
    next_seq[19] += 5;
    void'(release_send(2, 19, 1, 4, 4));
    check_all("early packet unmarked beside a kept channel");
    check_head_order("aborts", first);
  endtask

  // RING WRAP AND CHAINS
  // Seventy packets of channel 21 behind a stall wrap its 32-slot ring and chain behind it, with heads of
  // channel 22 among them on another lane. The output then opens at 60%, and the whole ring is kept
  // across the wrap and the chain.
  task automatic release_ring_wrap();
    int first;
    sync_channel(21, 120000, 0, 1);
    sync_channel(22, 130000, 1, 1);
    drain("ring wrap, sync");

    ready_percent = 0;
    first = scoreboard.outcomes.size();
    for (int index = 0; index < 70; index++) begin
      void'(release_send(0, 21, 1, 4));
      if (index % 10 == 5) begin
        void'(release_send(1, 22, 1, 4, 20));
      end
    end
    wait_lanes();
    wait_core(100);
    ready_percent = 60;
    drain("ring wrap");
    ready_percent = 100;
    check_all("ring wrap");
    check_head_order("ring wrap", first);
  endtask

  // CUT-THROUGH
  // With the heap empty and the block idle a packet still cuts through, also right after a kept run.
  task automatic release_cut_through();
    arb_packet packet;
    int        first;
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 0; index < 12; index++) begin
        void'(release_send(0, 21, 1, 4));
      end
      drain("cut-through, busy part");
      wait_core(20 * pass);
      first  = scoreboard.outcomes.size();
      packet = release_send(pass % 2, 23 + pass % 2, 1, 8);
      while (scoreboard.outcomes.size() == first && core_cycles < 40000000) begin
        @(posedge core_clk);
      end
      if (scoreboard.outcomes.size() > first
          && scoreboard.outcomes[first].start_time - packet.header_time > 2 * LANE_PERIOD + 20 * core_period) begin
        fail($sformatf("cut-through: %s took %.1f ns from its header to the pins", packet.name(),
                       scoreboard.outcomes[first].start_time - packet.header_time));
      end
    end
    check_all("cut-through");
  endtask

  // RESETS
  // A core reset while channels 25 and 26 are kept in turn with prefetches in flight, and a lane reset in
  // mid-stream of a kept channel.
  task automatic release_resets();
    arb_packet cut;
    int        first;
    sync_channel(25, 140000, 0, 1);
    sync_channel(26, 150000, 1, 1);
    drain("resets, sync");
    release_bursts();
    for (int index = 0; index < 80; index++) begin
      void'(release_send(0, 25, 1, 4));
      void'(release_send(1, 26, 1, 4));
    end
    wait_core(300);
    release_bursts_stop();
    core_reset(16);
    wait_ready("core reset");
    sync_channel(25, 160000, 0, 1);
    sync_channel(26, 170000, 1, 1);
    first = scoreboard.outcomes.size();
    release_bursts();
    for (int index = 0; index < 40; index++) begin
      if (index == 20) begin
        cut = release_send(0, 25, 2, 40);
      end else begin
        void'(release_send(0, 25, 1, 4));
      end
      void'(release_send(1, 26, 1, 4));
    end
    // The cut comes well after the previous packet's end, which a reset would still cut inside the FIFO.
    while (cut.beats_sampled < 20) begin
      @(posedge core_clk);
    end
    lane_reset(0);
    release_bursts_stop();
    check_all("lane reset beside a kept channel");
    check_loss("lane reset beside a kept channel");
    check_head_order("resets", first);
  endtask

  task automatic test_release();
    release_around_older_head();
    release_switches();
    release_busy_channel();
    release_recheck();
    release_markers();
    release_short_then_long();
    release_aborts();
    release_ring_wrap();
    release_cut_through();
    release_resets();
  endtask
