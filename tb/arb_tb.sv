module arb_tb;

  // RUN SETTINGS
  string     test_name;
  int        seed = 1;
  real       core_period = 1.176;
  bit        trace = 0;
  localparam real LANE_PERIOD = 2.56;
  localparam real MGMT_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  ACK_LIMIT   = 4000;     // mgmt cycles

  // REGISTER ADDRESSES
  localparam bit [11:0] REG_ID             = 'h000;
  localparam bit [11:0] REG_CONFIG         = 'h001;
  localparam bit [11:0] REG_TIMEOUT        = 'h002;
  localparam bit [11:0] REG_COMMAND        = 'h003;
  localparam bit [11:0] REG_COMMAND_VALUE  = 'h004;
  localparam bit [11:0] REG_COMMAND_STATUS = 'h005;
  localparam bit [11:0] REG_LOSS_CHANNEL   = 'h006;
  localparam bit [11:0] REG_LOSS_SEQ       = 'h007;
  localparam bit [11:0] REG_FREE_BLOCKS    = 'h008;
  localparam bit [11:0] REG_CNT_DUPLICATE  = 'h012;
  localparam bit [11:0] REG_CNT_BEYOND     = 'h016;
  localparam bit [11:0] REG_CNT_EARLY_FULL = 'h017;
  localparam bit [11:0] REG_CNT_INORDER_FULL = 'h018;
  localparam bit [11:0] REG_CH_BASE        = 'h100;
  localparam bit [11:0] REG_CH_STATE       = 'h200;

  // PINS
  logic        core_clk = 0;
  logic        core_rst_n = 1'b1;
  logic        lane_clk   [4];
  logic        lane_rst_n [4] = '{default: 1'b1};
  logic        lane_valid [4];
  logic [63:0] lane_data  [4];
  logic [7:0]  lane_ctrl  [4];
  logic        dec_valid;
  logic [127:0] dec_data;
  logic [1:0]  dec_sop;
  logic [1:0]  dec_eop;
  logic [5:0]  dec_empty;
  logic [1:0]  dec_error;
  logic [3:0]  dec_lane;
  logic        dec_ready;
  logic        mgmt_clk = 0;
  logic        mgmt_rst_n = 1'b1;
  logic        mgmt_req;
  logic        mgmt_we;
  logic [11:0] mgmt_addr;
  logic [31:0] mgmt_wdata;
  logic        mgmt_ack;
  logic [31:0] mgmt_rdata;
  logic        scan_clk = 0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  amaryllis_arb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lane0_clk  (lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_data (lane_data[0]),
    .lane0_ctrl (lane_ctrl[0]),
    .lane1_clk  (lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_data (lane_data[1]),
    .lane1_ctrl (lane_ctrl[1]),
    .lane2_clk  (lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_data (lane_data[2]),
    .lane2_ctrl (lane_ctrl[2]),
    .lane3_clk  (lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_data (lane_data[3]),
    .lane3_ctrl (lane_ctrl[3]),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_sop    (dec_sop),
    .dec_eop    (dec_eop),
    .dec_empty  (dec_empty),
    .dec_error  (dec_error),
    .dec_lane   (dec_lane),
    .dec_ready  (dec_ready),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .mgmt_req   (mgmt_req),
    .mgmt_we    (mgmt_we),
    .mgmt_addr  (mgmt_addr),
    .mgmt_wdata (mgmt_wdata),
    .mgmt_ack   (mgmt_ack),
    .mgmt_rdata (mgmt_rdata),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKERS
  arb_ref_model  model      = new();
  arb_scoreboard scoreboard = new(model);
  int            errors = 0;
  int            channels = 64;
  realtime       watchdog_ns = 400000;
  longint        core_cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s: %s", $realtime, test_name, text);
    end
  endfunction

  function automatic void note(string text);
    if (trace) begin
      $display("%0t %s", $realtime, text);
    end
  endfunction

  // Own generator, so every simulator draws the same numbers for a seed.
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return limit == 0 ? 0 : int'((random_state >> 11) % limit);
  endfunction

  function automatic bit [63:0] random_word();
    void'(random_below(2));
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // CLOCKS
  bit  lane_running[4] = '{default: 0};
  real lane_phase  [4] = '{default: 0.0};
  real lane_period [4] = '{default: LANE_PERIOD};
  real lane_edge   [4] = '{default: 0.0};   // time of the next toggle
  real lane_slip   [4] = '{default: 0.0};   // added once to the next half period
  bit  functional_clocks_stopped = 0;  // core and mgmt clocks held low

  initial begin
    #(0.1);
    forever begin
      #(core_period / 2);
      if (!functional_clocks_stopped || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // In the scan capture case every domain runs on scan_clk, so the lane and scan clocks copy core_clk
  // there and the bench keeps driving and sampling on the edges the block uses.
  bit  clocks_follow_core = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      lane_clk[lane] = 0;
      #(0.2);
      #(lane_phase[lane]);
      lane_edge[lane] = $realtime;
      forever begin
        if (clocks_follow_core) begin
          @(core_clk);
          lane_clk[lane]  = core_clk;
          lane_edge[lane] = $realtime;
        end else begin
          // Edges are placed from the running sum, so a period a few ppm off the nominal one survives the
          // rounding of each delay to the time precision.
          lane_edge[lane] += lane_period[lane] / 2 + lane_slip[lane];
          lane_slip[lane]  = 0.0;
          #(lane_edge[lane] - $realtime);
          if (lane_running[lane] || lane_clk[lane]) begin
            lane_clk[lane] = ~lane_clk[lane];
          end
        end
      end
    end
  end

  initial begin
    #(3.3);
    forever begin
      #(MGMT_PERIOD / 2);
      if (!functional_clocks_stopped || mgmt_clk) begin
        mgmt_clk = ~mgmt_clk;
      end
    end
  end

  initial begin
    #(1.7);
    forever begin
      if (clocks_follow_core) begin
        @(core_clk);
        scan_clk = core_clk;
      end else begin
        #(SCAN_PERIOD / 2);
        scan_clk = ~scan_clk;
      end
    end
  end

  // LANE FEEDS
  arb_packet lane_queue   [4][$];
  arb_packet current      [4];        // packet being put on the pins
  int        next_index   [4] = '{default: 0};
  int        gap_left     [4] = '{default: 0};
  arb_packet driving      [4];        // owner of the beat now on the pins
  int        driving_index[4] = '{default: 0};
  arb_packet open_packet  [4];        // header taken, end beat not yet
  int        next_frame   [4] = '{default: 0};
  bit        lane_hold    [4] = '{default: 0};   // idle while the lane's reset releases
  bit        random_inputs = 0;       // garbage on every input, for the random start state
  realtime   window_start = 0;
  realtime   window_end   = 0;
  longint    window_beats = 0;

  function automatic string verdict_name(int verdict);
    arb_ref_model::verdict_e kind = arb_ref_model::verdict_e'(verdict);
    return kind.name();
  endfunction

  function automatic void beat_taken(int lane, arb_packet packet, int index);
    if (packet.orphan) begin
      return;
    end
    packet.beats_sampled = index + 1;
    packet.last_time     = $realtime;
    if (index == 0) begin
      if (open_packet[lane] != null) begin
        void'(model.abort(open_packet[lane]));
        note($sformatf("lane %0d: start beat inside %s", lane, open_packet[lane].name()));
      end
      packet.header_time = $realtime;
      scoreboard.sent(packet);
      void'(model.header(packet));
      open_packet[lane] = packet;
      note($sformatf("lane %0d: %s -> %s (free %0d, writing %0d)", lane, packet.name(),
                     verdict_name(packet.verdict), model.unreserved(), model.writing));
    end
    if (index == 192 && open_packet[lane] == packet) begin
      note($sformatf("lane %0d: %s is over 192 beats", lane, packet.name()));
      void'(model.abort(packet));
      open_packet[lane] = null;
    end
    if (index == packet.beats - 1) begin
      model.complete(packet);
      open_packet[lane] = null;
    end
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : feeds
    always @(posedge lane_clk[lane]) begin
      if (driving[lane] != null && (lane_rst_n[lane] === 1'b1 || scan_mode === 1'b1)) begin
        beat_taken(lane, driving[lane], driving_index[lane]);
      end
      if (lane_valid[lane] === 1'b1 && $realtime >= window_start && $realtime < window_end) begin
        window_beats++;
      end

      // Next beat
      driving[lane] = null;
      if (lane_hold[lane]) begin
        // idle
      end else if (current[lane] == null && lane_queue[lane].size() > 0) begin
        current[lane]    = lane_queue[lane].pop_front();
        next_index[lane] = 0;
        gap_left[lane]   = current[lane].gap;
      end
      if (lane_hold[lane]) begin
        // idle
      end else if (current[lane] != null && gap_left[lane] > 0) begin
        gap_left[lane]--;
      end else if (current[lane] != null) begin
        driving[lane]       = current[lane];
        driving_index[lane] = next_index[lane];
        next_index[lane]++;
        if (next_index[lane] >= current[lane].send_beats) begin
          current[lane] = null;
        end
      end

      if (random_inputs) begin
        lane_valid[lane] <= 1'(random_below(2));
        lane_data[lane]  <= random_word();
        lane_ctrl[lane]  <= 8'(random_below(256));
      end else if (driving[lane] != null) begin
        lane_valid[lane] <= 1'b1;
        lane_data[lane]  <= driving[lane].beat(driving_index[lane]);
        lane_ctrl[lane]  <= driving[lane].control(driving_index[lane]);
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_data[lane]  <= '0;
        lane_ctrl[lane]  <= '0;
      end
    end
  end

  function automatic arb_packet make(int channel, bit [31:0] seq, int count, int beats);
    arb_packet packet = new(channel, seq, count, beats);
    return packet;
  endfunction

  function automatic void send(int lane, arb_packet packet, int gap = 0);
    packet.lane  = lane;
    packet.gap   = gap;
    packet.frame = next_frame[lane];
    next_frame[lane] = (next_frame[lane] + 1) % 8;
    lane_queue[lane].push_back(packet);
  endfunction

  function automatic arb_packet send_new(int lane, int channel, bit [31:0] seq, int count, int beats, int gap = 0);
    arb_packet packet = make(channel, seq, count, beats);
    send(lane, packet, gap);
    return packet;
  endfunction

  function automatic void send_orphans(int lane, int beats, int gap = 0);
    arb_packet packet = make(0, 32'hFFFF_0000 + beats, 1, beats);
    packet.orphan = 1;
    packet.lane   = lane;
    packet.gap    = gap;
    lane_queue[lane].push_back(packet);
  endfunction

  function automatic bit lane_busy(int lane);
    return lane_queue[lane].size() > 0 || current[lane] != null || driving[lane] != null;
  endfunction

  task automatic wait_lanes(int limit = 200000);
    int waited = 0;
    while ((lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3)) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("lanes never finished sending");
    end
  endtask

  task automatic wait_taken(arb_packet packet, int settle = 40);
    int waited = 0;
    while (packet.beats_sampled < packet.send_beats && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (settle) @(posedge core_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Waits on a lane clock go through these tasks, with a constant index in each branch. Written as
  // @(posedge lane_clk[lane]), each such wait becomes a trigger of its own in the sign-off simulator, and
  // every trigger is evaluated at every clock edge of the run.
  task automatic wait_lane_rise(int lane);
    case (lane)
      0:       @(posedge lane_clk[0]);
      1:       @(posedge lane_clk[1]);
      2:       @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  task automatic wait_lane_fall(int lane);
    case (lane)
      0:       @(negedge lane_clk[0]);
      1:       @(negedge lane_clk[1]);
      2:       @(negedge lane_clk[2]);
      default: @(negedge lane_clk[3]);
    endcase
  endtask

  task automatic wait_lane_cycles(int lane, int cycles);
    repeat (cycles) wait_lane_rise(lane);
  endtask

  // OUTPUT
  int          ready_percent = 100;
  bit          held_valid = 0;
  bit          held_ready = 0;
  logic [127:0] held_data;
  logic [15:0] held_side;
  int          core_reset_cycles = 0;
  int          core_settle = 4;
  int          output_quiet = 0;      // core cycles since the last word

  always @(posedge core_clk) begin
    dec_ready <= random_inputs ? 1'(random_below(2)) : (random_below(100) < ready_percent);
  end

  // SCAN WINDOW
  // While scan_mode is high (or unknown) the outputs carry scan data, with no functional meaning, and
  // no port rule holds (Interface, section Scan mode). The one exception is the capture case
  // of the resets run, which enters scan mode from a known state, never raises scan_en, and checks
  // that packets still cross on scan_clk. Once scan_mode falls, every output check waits out the settle
  // count that follows a reset.
  bit scan_capture_case = 0;

  function automatic bit in_scan_window();
    return scan_mode !== 1'b0 && !scan_capture_case;
  endfunction

  // Scan mode holds every domain out of reset, whatever the reset pins say.
  always @(posedge core_clk) begin
    if (in_scan_window()) begin
      core_reset_cycles = 0;
      core_settle = 2;
      scoreboard.reset();
      held_valid = 0;
    end else if (core_rst_n !== 1'b1 && scan_mode !== 1'b1) begin
      core_reset_cycles++;
      core_settle = 2;
      scoreboard.reset();
      held_valid = 0;
      if (core_reset_cycles > 2 && dec_valid !== 1'b0) begin
        fail("dec_valid not low during core reset");
      end
    end else begin
      core_reset_cycles = 0;
      if (core_settle > 0) begin
        core_settle--;
      end else begin
        if ($isunknown(dec_valid)) begin
          fail("dec_valid unknown after reset");
        end else if (dec_valid && $isunknown({dec_sop, dec_eop, dec_error, dec_lane})) begin
          fail("output control unknown while dec_valid");
        end
        if (held_valid && !held_ready) begin
          assert (dec_valid === 1'b1 && dec_data === held_data
                  && {dec_sop, dec_eop, dec_empty, dec_error, dec_lane} === held_side)
            else fail("output word changed while dec_ready was low");
        end
        output_quiet++;
        if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
          note($sformatf("word %h sop %b eop %b empty %o error %b lane %h", dec_data, dec_sop, dec_eop, dec_empty,
                         dec_error, dec_lane));
          scoreboard.take_word(dec_data, dec_sop, dec_eop, dec_empty, dec_error, dec_lane, $realtime - core_period);
          output_quiet = 0;
        end
      end
      held_valid = dec_valid === 1'b1;
      held_ready = dec_ready === 1'b1;
      held_data  = dec_data;
      held_side  = {dec_sop, dec_eop, dec_empty, dec_error, dec_lane};
    end
  end


  // Waits until every packet the model accepted has left.
  task automatic drain(string where, int limit = 100000);
    int waited = 0;
    wait_lanes();
    while ((model.pending() > 0 || scoreboard.in_packet || output_quiet < 30) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d accepted packets never left", where, model.pending()));
      foreach (model.waiting[key]) begin
        $display("  waiting: %s", model.waiting[key].name());
      end
    end
  endtask

  // REGISTER PORT
  int  master_hold = 0;               // extra mgmt cycles before the request drops
  bit  req_seen = 0;
  bit  ack_seen = 0;
  logic [31:0] rdata_seen;
  int  mgmt_settle = 4;
  int  mgmt_reset_cycles = 0;
  bit  mgmt_fresh = 0;                // no acknowledge since the last mgmt reset
  int  core_reset_mgmt_cycles = 0;

  task automatic register_access(input bit write, input bit [11:0] address, input bit [31:0] value,
                                 output bit [31:0] data);
    int waited = 0;
    @(posedge mgmt_clk);
    mgmt_req   <= 1'b1;
    mgmt_we    <= write;
    mgmt_addr  <= address;
    mgmt_wdata <= value;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (mgmt_ack !== 1'b1 && waited < ACK_LIMIT);
    if (waited >= ACK_LIMIT) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    data = mgmt_rdata;
    repeat (master_hold) @(posedge mgmt_clk);
    mgmt_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (mgmt_ack !== 1'b0 && waited < ACK_LIMIT);
    if (waited >= ACK_LIMIT) begin
      fail($sformatf("acknowledge for address %h never dropped", address));
    end
    mgmt_we    <= 1'(random_below(2));
    mgmt_addr  <= 12'(random_below(4096));
    mgmt_wdata <= 32'(random_word());
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    register_access(0, address, 32'(random_word()), data);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    register_access(1, address, value, unused);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  // The values sampled at the previous edge stand for what the block saw when it last moved mgmt_ack.
  always @(posedge mgmt_clk) begin
    if (core_rst_n !== 1'b1 && scan_mode !== 1'b1) begin
      core_reset_mgmt_cycles++;
    end else begin
      core_reset_mgmt_cycles = 0;
    end
    if (in_scan_window()) begin
      // Scan data in the port's flops. Only a management reset after the window makes mgmt_rdata zero.
      mgmt_reset_cycles = 0;
      mgmt_settle = 2;
      mgmt_fresh  = 0;
    end else if (mgmt_rst_n !== 1'b1 && scan_mode !== 1'b1) begin
      mgmt_reset_cycles++;
      mgmt_settle = 2;
      mgmt_fresh  = 1;
      assert (mgmt_reset_cycles <= 2 || mgmt_ack === 1'b0)
        else fail("mgmt_ack not low during mgmt reset");
    end else begin
      mgmt_reset_cycles = 0;
      if (mgmt_settle > 0) begin
        mgmt_settle--;
      end else begin
        assert (!$isunknown(mgmt_ack) && !(mgmt_ack && $isunknown(mgmt_rdata)))
          else fail("mgmt_ack or mgmt_rdata unknown after reset");
        assert (!(mgmt_ack === 1'b1 && !ack_seen && !req_seen))
          else fail("mgmt_ack raised without a request");
        assert (!(mgmt_ack === 1'b0 && ack_seen && req_seen))
          else fail("mgmt_ack dropped while the request was still high");
        assert (!(mgmt_ack === 1'b1 && ack_seen && req_seen && mgmt_rdata !== rdata_seen))
          else fail("mgmt_rdata changed while acknowledged");
        assert (!(mgmt_ack === 1'b1 && !ack_seen && core_reset_mgmt_cycles > 3))
          else fail("register access acknowledged while the core was in reset");
        if (mgmt_ack === 1'b1) begin
          mgmt_fresh = 0;
        end
        assert (!mgmt_fresh || mgmt_rdata === 32'd0)
          else fail($sformatf("mgmt_rdata is %h after a mgmt reset, before any access", mgmt_rdata));
      end
    end
    req_seen   = mgmt_req === 1'b1;
    ack_seen   = mgmt_ack === 1'b1;
    rdata_seen = mgmt_rdata;
  end

  // SCAN CONTROLS
  // The bench has no scan test, so scan_en must stay low whenever scan_mode is low.
  always @(scan_mode or scan_en) begin
    assert (!(scan_en !== 1'b0 && scan_mode !== 1'b1))
      else fail($sformatf("scan_en is %b while scan_mode is %b", scan_en, scan_mode));
  end

  // CHECK HELPERS
  function automatic string counter_name(int address);
    string lane_names[4] = '{"FRAMES_LOST", "OVERFLOW", "ABORT", "ORPHAN"};
    string names[14] = '{"INORDER", "EARLY", "DUPLICATE", "PARTIAL", "HEARTBEAT", "TOO_LONG", "BEYOND",
                         "EARLY_FULL", "INORDER_FULL", "BAD_CHANNEL", "UNSYNCED", "OUTPUT", "LOST_MSGS",
                         "SKIPPED_MSGS"};
    if (address >= 'h20) begin
      return $sformatf("CNT_%s[%0d]", lane_names[(address - 'h20) / 4], address % 4);
    end
    return {"CNT_", names[address - 'h10]};
  endfunction

  task automatic check_counters(string where);
    bit [31:0] value;
    for (int address = 'h10; address < 'h30; address++) begin
      if (address == 'h1E || address == 'h1F) begin
        continue;
      end
      read_register(12'(address), value);
      if (value < model.low[address] || value > model.high[address]) begin
        if (model.low[address] == model.high[address]) begin
          fail($sformatf("%s: %s is %0d, expected %0d", where, counter_name(address), value, model.low[address]));
        end else begin
          fail($sformatf("%s: %s is %0d, expected %0d to %0d", where, counter_name(address), value,
                         model.low[address], model.high[address]));
        end
      end
    end
  endtask

  task automatic check_loss(string where);
    bit [31:0] value;
    read_register(REG_LOSS_CHANNEL, value);
    if (value[31] !== model.loss_valid || (model.loss_valid && value[7:0] !== model.loss_channel)) begin
      fail($sformatf("%s: LOSS_CHANNEL is %h, expected valid %0d channel %0d", where, value, model.loss_valid,
                     model.loss_channel));
    end
    if (model.loss_valid) begin
      expect_register(REG_LOSS_SEQ, model.loss_seq, {where, ": LOSS_SEQ"});
    end
  endtask

  task automatic check_channel(int channel, string where);
    bit [31:0] value;
    read_register(REG_CH_STATE + 12'(channel), value);
    if (value[0] !== model.synced[channel]) begin
      fail($sformatf("%s: CH_STATE[%0d] is %h", where, channel, value));
    end
    if (model.synced[channel]) begin
      read_register(REG_CH_BASE + 12'(channel), value);
      if (value !== model.base[channel]) begin
        fail($sformatf("%s: CH_BASE[%0d] is %0d, expected %0d", where, channel, value, model.base[channel]));
      end
    end
  endtask

  task automatic check_free_blocks(string where);
    expect_register(REG_FREE_BLOCKS, 32'(model.unreserved()), {where, ": FREE_BLOCKS"});
  endtask

  // Reads back everything the model knows once the block is quiet.
  task automatic check_all(string where);
    drain(where);
    check_counters(where);
    check_loss(where);
    check_free_blocks(where);
  endtask

  // RESETS
  task automatic hold_resets(int core_length, int lane_length, int mgmt_length);
    fork
      begin
        core_rst_n = 1'b0;
        repeat (core_length) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_rst_n[lane] = 1'b0;
        end
        repeat (lane_length) @(posedge lane_clk[0]);
        for (int lane = 0; lane < 4; lane++) begin
          wait_lane_rise(lane);
          lane_rst_n[lane] = 1'b1;
        end
      end
      begin
        mgmt_rst_n = 1'b0;
        repeat (mgmt_length) @(posedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join
  endtask

  task automatic forget_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      current[lane]     = null;
      driving[lane]     = null;
      open_packet[lane] = null;
      next_frame[lane]  = 0;
    end
  endtask

  // The store rebuilds its free list after a core reset. Lanes open once it reports every block free.
  task automatic wait_ready(string where);
    bit [31:0] value;
    int        tries = 0;
    do begin
      read_register(REG_FREE_BLOCKS, value);
      tries++;
    end while (value !== 256 && tries < 200);
    if (value !== 256) begin
      fail($sformatf("%s: FREE_BLOCKS stays at %0d after reset", where, value));
    end
    wait_core(30);
  endtask

  // The lanes go idle with the reset, so nothing reaches the core while it initializes.
  task automatic core_reset(int length = 16);
    core_rst_n = 1'b0;
    model.reset_core();
    forget_lanes();
    repeat (length) @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The packet on the pins is cut, and the lane stays idle until its reset has released inside.
  task automatic lane_reset(int lane, int length = 8);
    lane_rst_n[lane] = 1'b0;
    lane_hold[lane]  = 1;
    current[lane]    = null;
    model.frame_valid[lane] = 0;
    if (open_packet[lane] != null) begin
      note($sformatf("lane %0d reset inside %s", lane, open_packet[lane].name()));
      void'(model.abort(open_packet[lane]));
      open_packet[lane] = null;
    end
    wait_lane_cycles(lane, length);
    lane_rst_n[lane] = 1'b1;
    wait_lane_cycles(lane, 6);
    lane_hold[lane] = 0;
  endtask

  task automatic start_run();
    bit [31:0] value;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    mgmt_req   = 1'b0;
    mgmt_we    = 1'b0;
    mgmt_addr  = '0;
    mgmt_wdata = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_running[lane] = 1;
    end
    hold_resets(40, 20, 8);
    model.reset_core();
    wait_ready("start");
    read_register(REG_CONFIG, value);
    channels       = value[7:0];
    model.channels = channels;
    if (channels < 48 || channels > 64) begin
      fail($sformatf("CONFIG reads %h", value));
    end
  endtask

  // SHARED SEQUENCES
  bit [31:0] next_seq[256] = '{default: 0};

  // One packet on lane 0 or 1 fixes the channel's base.
  task automatic sync_channel(int channel, bit [31:0] seq, int lane = 0, int count = 4);
    arb_packet packet;
    if (channel >= channels) begin
      fail($sformatf("test uses channel %0d, the block has %0d", channel, channels));
    end
    packet = send_new(lane, channel, seq, count, 4);
    next_seq[channel] = seq + count;
    wait_taken(packet);
  endtask

  function automatic arb_packet send_next(int lane, int channel, int count, int beats, int gap = 0);
    arb_packet packet = send_new(lane, channel, next_seq[channel], count, beats, gap);
    next_seq[channel] += count;
    return packet;
  endfunction

  `include "arb_tb_tests.svh"
  `include "arb_tb_gate_cases.svh"
  `include "arb_tb_port_cases.svh"
  `include "arb_tb_split_cases.svh"
  `include "arb_tb_load_cases.svh"
  `include "arb_tb_port_fault_cases.svh"
  `include "arb_tb_space_cases.svh"
  `include "arb_tb_park_cases.svh"
  `include "arb_tb_cut_cases.svh"
  `include "arb_tb_discard_cases.svh"

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane]   = real'(random_below(2560)) / 1000.0;
      lane_running[lane] = 1;
    end

    // The resets fall before the first clock edge, so every synchronizer clears from whatever state it
    // started in.
    #(0.05);
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
    end
    run_test();
    gate_cases();
    port_cases();
    load_cases();
    port_fault_cases();
    finish_run();
  end

  initial begin
    do begin
      #(1000);
    end while ($realtime < watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  task automatic finish_run();
    errors += scoreboard.errors;
    $display("FIGURE cycles %0d", core_cycles);
    $display("%s: %0d packets and %0d words checked at the output", test_name, scoreboard.packets, scoreboard.words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%s failed", test_name);
    end
    $finish;
  endtask

endmodule
