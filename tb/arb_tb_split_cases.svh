  // FLUSH SPLIT
  // A lane's flush is the read side reset of its FIFO and rises asynchronously to the core clock, so at its
  // first core edge some registers of the lane reader may take it while others do not. The split bench
  // (arb_flush_split_tb) binds a model to each reader which, at that edge only, gives the registers named
  // late the values they would have taken with the flush still low. The case sweeps which registers are
  // late in three situations of the reader, and after each reset the lane must take its next packet with
  // every port rule holding. The main bench has no model and never runs it.
  localparam int SPLIT_UNITS       = 48;      // room in the model's register table
  localparam int SPLIT_GROUPS      = 16;
  localparam int SPLIT_RANDOM      = 8;       // random subsets in each situation
  localparam int SPLIT_HOLD        = 8;       // lane cycles of each reset
  localparam int SPLIT_FIND_LIMIT  = 200;     // core cycles to reach a situation
  localparam int SPLIT_TRIES       = 8;       // packet pairs sent to find a waiting header
  localparam int SPLIT_WAIT_WINDOW = 24;      // core cycles after the pins sample the second header
  localparam int SPLIT_TAKE_LIMIT  = 400;     // core cycles for the packet after the reset to leave
  localparam int SPLIT_CHANNEL     = 32;      // lane N sends on channel SPLIT_CHANNEL + N
  localparam int SPLIT_LISTED      = 60;      // failed subsets named in a situation's summary

  localparam int SPLIT_BODY        = 0;
  localparam int SPLIT_WAITING     = 1;
  localparam int SPLIT_IDLE        = 2;

  // MODEL INTERFACE
  // The model fills in its register table and the reader's state, and takes the lane, the late masks and
  // the arming from here.
  bit         split_expected = 0;                 // set by the split bench
  bit         split_present = 0;
  int         split_unit_count = 0;
  string      split_unit_name   [SPLIT_UNITS];
  int         split_unit_group  [SPLIT_UNITS];
  bit         split_unit_bitwise[SPLIT_UNITS];
  int         split_unit_width  [SPLIT_UNITS];
  int         split_group_count = 0;
  string      split_group_name  [SPLIT_GROUPS];
  int         split_lane = -1;
  bit         split_armed = 0;
  bit [127:0] split_late   [SPLIT_UNITS];
  bit         split_applied = 0;
  bit         split_reached[SPLIT_UNITS];       // the flush changed the register at its first edge
  bit         split_now_body;                   // reader state after the last core edge
  bit         split_now_waiting;
  bit         split_now_idle;
  bit         split_now_read;                   // the reader reads the FIFO at the coming edge
  bit         split_now_consume;                // the waiting header starts its packet at the coming edge
  bit         split_seen_body;                  // the same, at the first edge of the flush
  bit         split_seen_waiting;
  bit         split_seen_idle;
  bit         split_seen_read;
  bit         split_seen_consume;
  longint     split_compared = 0;               // edges at which the model checked its shadow

  typedef struct {
    string      name;
    string      detail;                         // the late registers of a random draw
    bit [127:0] late[SPLIT_UNITS];
  } split_subset_t;

  function automatic string split_situation_name(int situation);
    case (situation)
      SPLIT_BODY:    return "packet in progress";
      SPLIT_WAITING: return "header waiting";
      default:       return "lane idle";
    endcase
  endfunction

  // SUBSETS
  // Every register or register group late alone and early alone, none and all late, then random subsets
  // in which a register whose bits may split draws each bit.
  task automatic split_subsets(output split_subset_t subsets[$]);
    split_subset_t subset;
    string         late_names;
    subsets.delete();
    subset.detail = "";

    subset.name = "none late";
    subset.late = '{default: '0};
    subsets.push_back(subset);
    subset.name = "all late";
    subset.late = '{default: '1};
    subsets.push_back(subset);

    for (int unit = 0; unit < split_unit_count; unit++) begin
      subset.name = {split_unit_name[unit], " late alone"};
      subset.late = '{default: '0};
      subset.late[unit] = '1;
      subsets.push_back(subset);
      subset.name = {split_unit_name[unit], " early alone"};
      subset.late = '{default: '1};
      subset.late[unit] = '0;
      subsets.push_back(subset);
    end

    for (int group = 0; group < split_group_count; group++) begin
      subset.name = {"group ", split_group_name[group], " late"};
      for (int unit = 0; unit < SPLIT_UNITS; unit++) begin
        subset.late[unit] = unit < split_unit_count && split_unit_group[unit] == group ? '1 : '0;
      end
      subsets.push_back(subset);
      subset.name = {"group ", split_group_name[group], " early"};
      for (int unit = 0; unit < SPLIT_UNITS; unit++) begin
        subset.late[unit] = unit < split_unit_count && split_unit_group[unit] != group ? '1 : '0;
      end
      subsets.push_back(subset);
    end

    for (int draw = 0; draw < SPLIT_RANDOM; draw++) begin
      late_names = "";
      subset.late = '{default: '0};
      for (int unit = 0; unit < split_unit_count; unit++) begin
        if (split_unit_bitwise[unit]) begin
          bit [127:0] bits = ~(128'('1) << split_unit_width[unit]);
          subset.late[unit] = {random_word(), random_word()} & bits;
          if (subset.late[unit] == bits) begin
            late_names = {late_names, " ", split_unit_name[unit]};
          end else if (subset.late[unit] != '0) begin
            late_names = {late_names, " ", $sformatf("%s[%0h]", split_unit_name[unit], subset.late[unit])};
          end
        end else if (random_below(2) == 1) begin
          subset.late[unit] = '1;
          late_names = {late_names, " ", split_unit_name[unit]};
        end
      end
      subset.name   = $sformatf("random draw %0d", draw);
      subset.detail = $sformatf(" (late:%s)", late_names);
      $display("flush split, random draw %0d late:%s", draw, late_names);
      subsets.push_back(subset);
    end
  endtask

  // SITUATIONS
  // Each waits in the low phase of the core clock until the reader has reached the situation, so the flush
  // that the caller raises next arrives at the coming edge.
  task automatic split_wait_state(int situation, int limit, output bit found);
    found = 0;
    for (int cycle = 0; cycle < limit && !found; cycle++) begin
      @(negedge core_clk);
      #(0.05);
      case (situation)
        SPLIT_BODY:    found = split_now_body && split_now_read;
        SPLIT_WAITING: found = split_now_waiting;
        default:       found = split_now_idle;
      endcase
    end
  endtask

  task automatic split_reach(int situation, int lane, output bit found);
    int        channel = SPLIT_CHANNEL + lane;
    arb_packet packet;
    found = 0;
    case (situation)
      // A long packet, cut while the reader is inside it and reads a body beat at that edge
      SPLIT_BODY: begin
        packet = send_next(lane, channel, 3, 24);
        while (packet.beats_sampled < 9) begin
          @(posedge lane_clk[lane]);
        end
        split_wait_state(situation, SPLIT_FIND_LIMIT, found);
      end

      // A one-beat packet and a long one behind it. The second header is requested as soon as the first
      // packet's verdict is back, and waits in the beat register until that packet has handed over.
      SPLIT_WAITING: begin
        for (int attempt = 0; attempt < SPLIT_TRIES && !found; attempt++) begin
          void'(send_next(lane, channel, 1, 1));
          packet = send_next(lane, channel, 2, 16);
          while (packet.beats_sampled < 1) begin
            @(posedge core_clk);
          end
          split_wait_state(situation, SPLIT_WAIT_WINDOW, found);
          if (!found) begin
            drain($sformatf("finding a waiting header on lane %0d", lane));
          end
        end
      end

      // Between packets, with a header taken since the lane's last reset
      default: begin
        void'(send_next(lane, channel, 1, 4));
        drain($sformatf("before an idle reset on lane %0d", lane));
        split_wait_state(situation, SPLIT_FIND_LIMIT, found);
      end
    endcase
  endtask

  // RECOVERY
  // A lane that took no header stays so until a core reset, and after any failed pass the model's
  // expectations no longer hold, so the block and the model restart together.
  task automatic split_sync();
    for (int lane = 0; lane < 4; lane++) begin
      sync_channel(SPLIT_CHANNEL + lane, next_seq[SPLIT_CHANNEL + lane] + 1000, lane % 2);
    end
    drain("split channels synchronized");
  endtask

  task automatic split_recover();
    for (int lane = 0; lane < 4; lane++) begin
      lane_hold[lane]  = 0;
      lane_rst_n[lane] = 1'b1;
    end
    core_reset(16);
    wait_ready("split recovery");
    split_sync();
  endtask

  // ONE PASS
  task automatic split_pass(int situation, int lane, split_subset_t subset, output bit failed);
    string     where = $sformatf("%s, lane %0d, %s%s", split_situation_name(situation), lane, subset.name,
                                 subset.detail);
    int        channel = SPLIT_CHANNEL + lane;
    int        errors_before = errors + scoreboard.errors;
    int        first;
    int        found_at;
    bit        found;
    bit        seen;
    arb_packet packet;
    failed = 0;
    split_lane = lane;
    split_reach(situation, lane, found);
    if (!found) begin
      fail($sformatf("%s: the reader never reached the situation", where));
      $display("flush split failed at %0t: %s", $realtime, where);
      failed = 1;
      return;
    end

    // Flush
    split_late    = subset.late;
    split_applied = 0;
    split_armed   = 1;
    gate_assert_lane_reset(lane);
    repeat (SPLIT_HOLD) @(posedge lane_clk[lane]);
    split_armed = 0;
    seen = situation == SPLIT_BODY ? split_seen_body && split_seen_read :
           situation == SPLIT_WAITING ? split_seen_waiting : split_seen_idle;
    if (!split_applied || !seen) begin
      fail($sformatf("%s: %s", where, split_applied ? "the reader had left the situation at the flush's first edge"
                                                     : "the model found no first edge of the flush"));
      failed = 1;
    end

    // Release into the next packet
    @(posedge lane_clk[lane]);
    #(0.1);
    lane_rst_n[lane] = 1'b1;
    repeat (2) @(posedge lane_clk[lane]);
    @(negedge lane_clk[lane]);
    lane_hold[lane] = 0;
    first  = scoreboard.outcomes.size();
    packet = send_next(lane, channel, 2, 5);
    found_at = -1;
    for (int cycle = 0; cycle < SPLIT_TAKE_LIMIT && found_at < 0; cycle++) begin
      @(posedge core_clk);
      for (int index = first; index < scoreboard.outcomes.size(); index++) begin
        if (scoreboard.outcomes[index].key == packet.key()) begin
          found_at = index;
        end
      end
    end
    if (found_at < 0) begin
      fail($sformatf("%s: the lane took no header after its reset (%s never left)", where, packet.name()));
      $display("flush split failed at %0t: %s", $realtime, where);
      failed = 1;
      return;
    end
    split_check_lane(lane, where);
    failed = failed || errors + scoreboard.errors != errors_before;
    if (failed) begin
      $display("flush split failed at %0t: %s", $realtime, where);
    end
  endtask

  // The lane's own counters and the free blocks after every pass. Every counter is read at the end of
  // each situation, because the register reads take most of a pass.
  task automatic split_check_lane(int lane, string where);
    bit [31:0] value;
    drain(where);
    for (int address = 'h20 + lane; address < 'h30; address += 4) begin
      read_register(12'(address), value);
      if (value < model.low[address] || value > model.high[address]) begin
        fail($sformatf("%s: %s is %0d, expected %0d to %0d", where, counter_name(address), value, model.low[address],
                       model.high[address]));
      end
    end
    check_free_blocks(where);
  endtask

  // SWEEP
  task automatic split_sweep();
    split_subset_t subsets[$];
    string         failed_names;
    string         reached_names;
    bit            reached[SPLIT_UNITS];
    int            failures;
    int            held;                          // headers still waiting after the first edge
    int            failures_total = 0;
    int            passes = 0;
    bit            failed;
    gate_restart("flush split");
    watchdog_ns = 20_000_000;
    if (!split_expected || !split_present || split_unit_count == 0) begin
      fail("flush split: no split model is bound to the lane readers in this bench");
      return;
    end
    split_subsets(subsets);
    split_sync();

    for (int situation = SPLIT_BODY; situation <= SPLIT_IDLE; situation++) begin
      failures     = 0;
      held         = 0;
      failed_names = "";
      reached      = '{default: 0};
      foreach (subsets[index]) begin
        int lane = passes % 4;
        passes++;
        split_pass(situation, lane, subsets[index], failed);
        held += situation == SPLIT_WAITING && split_seen_waiting && !split_seen_consume;
        for (int unit = 0; unit < split_unit_count; unit++) begin
          reached[unit] |= split_reached[unit];
        end
        if (failed) begin
          failures++;
          if (failures <= SPLIT_LISTED) begin
            failed_names = {failed_names, failures == 1 ? "" : "; ", $sformatf("lane %0d, %s", lane, subsets[index].name)};
          end
          split_recover();
        end
      end
      check_all(split_situation_name(situation));

      reached_names = "";
      for (int unit = 0; unit < split_unit_count; unit++) begin
        if (reached[unit]) begin
          reached_names = {reached_names, reached_names == "" ? "" : ", ", split_unit_name[unit]};
        end
      end
      $display("split %s: %0d subsets, %0d failed; registers the flush changed at its first edge: %s",
               split_situation_name(situation), subsets.size(), failures, reached_names == "" ? "none" : reached_names);
      if (situation == SPLIT_WAITING) begin
        $display("split %s: the header started its packet at the first edge in %0d passes and waited past it in %0d",
                 split_situation_name(situation), subsets.size() - held, held);
      end
      if (failures > 0) begin
        $display("split %s: failed subsets%s: %s", split_situation_name(situation),
                 failures > SPLIT_LISTED ? $sformatf(" (first %0d)", SPLIT_LISTED) : "", failed_names);
      end
      failures_total += failures;
    end
    gate_summary($sformatf("%0d registers in the model, %0d passes, %0d failed, shadow checked at %0d edges",
                           split_unit_count, passes, failures_total, split_compared));
  endtask
