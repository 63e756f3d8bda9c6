module arb_gate_tb;

  // RUN SETTINGS
  string     case_name;
  int        seed = 1;
  real       core_period = 1.176;
  localparam real LANE_PERIOD = 2.56;
  localparam real MGMT_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CORE_START  = 0.1;
  localparam int  ACK_LIMIT   = 400;      // mgmt cycles
  localparam int  PHASE_BINS  = 16;
  localparam int  LANE_FIRST_EDGE = 4;    // a lane leaves reset on the third or fourth edge

  // Cut-through latency of an idle block, in core cycles after two lane cycles. The latency table gives
  // 11 to 12 core cycles without a write-back, which an idle tracker never meets. The second lane cycle
  // covers 2.18 of them, and the bench dates a word by the edge that launched it, one before the decoder
  // takes it.
  localparam real LATENCY_CORE_LOW  = 10.0;
  localparam real LATENCY_CORE_HIGH = 11.0;
  localparam int  LATENCY_FIGURE    = 9;  // frozen design's rounded figure

  // REGISTER ADDRESSES
  localparam bit [11:0] REG_ID           = 'h000;
  localparam bit [11:0] REG_TIMEOUT      = 'h002;
  localparam bit [11:0] REG_COMMAND_VALUE = 'h004;
  localparam bit [11:0] REG_LOSS_CHANNEL = 'h006;
  localparam bit [11:0] REG_LOSS_SEQ     = 'h007;
  localparam bit [11:0] REG_FREE_BLOCKS  = 'h008;
  localparam bit [11:0] REG_CNT_INORDER  = 'h010;
  localparam bit [11:0] REG_CNT_EARLY    = 'h011;
  localparam bit [11:0] REG_CNT_OUTPUT   = 'h01B;
  localparam bit [11:0] REG_CH_BASE      = 'h100;
  localparam bit [11:0] REG_CH_STATE     = 'h200;
  localparam bit [31:0] ID_VALUE         = 32'h414D_4131;

  // PINS
  logic         core_clk = 0;
  logic         core_rst_n = 1'b1;
  logic         lane_clk   [4] = '{default: 1'b0};
  logic         lane_rst_n [4] = '{default: 1'b1};
  logic         lane_valid [4] = '{default: 1'b0};
  logic [63:0]  lane_data  [4] = '{default: '0};
  logic [7:0]   lane_ctrl  [4] = '{default: '0};
  logic         dec_valid;
  logic [127:0] dec_data;
  logic [1:0]   dec_sop;
  logic [1:0]   dec_eop;
  logic [5:0]   dec_empty;
  logic [1:0]   dec_error;
  logic [3:0]   dec_lane;
  logic         dec_ready = 1'b1;
  logic         mgmt_clk = 0;
  logic         mgmt_rst_n = 1'b1;
  logic         mgmt_req = 1'b0;
  logic         mgmt_we = 1'b0;
  logic [11:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;
  logic         scan_clk = 0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
  int            checks = 0;
  realtime       watchdog_ns = 200000;
  longint        core_cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s: %s", $realtime, case_name, text);
    end
  endfunction

  function automatic void expect_true(bit condition, string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  bit [63:0] random_state = 64'h6A09_E667_F3BC_C908;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return limit == 0 ? 0 : int'((random_state >> 11) % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // CLOCKS
  real lane_phase[4] = '{default: 0.0};

  initial begin
    #(CORE_START);
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(0.2);
      #(lane_phase[lane]);
      forever begin
        #(LANE_PERIOD / 2);
        lane_clk[lane] = ~lane_clk[lane];
      end
    end
  end

  initial begin
    #(3.3);
    forever begin
      #(MGMT_PERIOD / 2);
      mgmt_clk = ~mgmt_clk;
    end
  end

  initial begin
    #(1.7);
    forever begin
      #(SCAN_PERIOD / 2);
      scan_clk = ~scan_clk;
    end
  end

  // Time from the last rising core edge to a given instant, in core cycles.
  function automatic real core_phase(realtime at);
    real cycles = (at - CORE_START - core_period / 2) / core_period;
    return cycles - $floor(cycles);
  endfunction

  // LANE FEEDS
  arb_packet lane_queue   [4][$];
  arb_packet current      [4];
  int        next_index   [4] = '{default: 0};
  arb_packet driving      [4];        // owner of the beat now on the pins
  int        driving_index[4] = '{default: 0};
  arb_packet open_packet  [4];        // header taken, end beat not yet
  int        next_frame   [4] = '{default: 0};
  bit        lane_hold    [4] = '{default: 0};
  int        wanted_bin   [4] = '{default: -1};   // phase bin that the next header must be sampled in
  int        next_bin     [4] = '{default: 0};
  int        header_bin   [4] = '{default: 0};

  function automatic void beat_taken(int lane, arb_packet packet, int index);
    packet.beats_sampled = index + 1;
    packet.last_time     = $realtime;
    if (index == 0) begin
      packet.header_time = $realtime;
      scoreboard.sent(packet);
      void'(model.header(packet));
      open_packet[lane] = packet;
    end
    if (index == packet.beats - 1) begin
      model.complete(packet);
      open_packet[lane] = null;
    end
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : feeds
    always @(posedge lane_clk[lane]) begin
      if (driving[lane] != null && lane_rst_n[lane] === 1'b1) begin
        beat_taken(lane, driving[lane], driving_index[lane]);
      end

      // Next beat
      driving[lane] = null;
      if (!lane_hold[lane] && current[lane] == null && lane_queue[lane].size() > 0) begin
        next_bin[lane] = int'($floor(core_phase($realtime + LANE_PERIOD) * PHASE_BINS));
        if (wanted_bin[lane] < 0 || wanted_bin[lane] == next_bin[lane]) begin
          current[lane]    = lane_queue[lane].pop_front();
          next_index[lane] = 0;
          header_bin[lane] = next_bin[lane];
        end
      end
      if (!lane_hold[lane] && current[lane] != null) begin
        driving[lane]       = current[lane];
        driving_index[lane] = next_index[lane];
        next_index[lane]++;
        if (next_index[lane] >= current[lane].send_beats) begin
          current[lane] = null;
        end
      end

      if (driving[lane] != null) begin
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

  function automatic arb_packet send_new(int lane, int channel, bit [31:0] seq, int count, int beats);
    arb_packet packet = new(channel, seq, count, beats, lane);
    packet.frame = next_frame[lane];
    next_frame[lane] = (next_frame[lane] + 1) % 8;
    lane_queue[lane].push_back(packet);
    return packet;
  endfunction

  bit [31:0] next_seq[256] = '{default: 0};

  function automatic arb_packet send_next(int lane, int channel, int count, int beats);
    arb_packet packet = send_new(lane, channel, next_seq[channel], count, beats);
    next_seq[channel] += count;
    return packet;
  endfunction

  function automatic bit lane_busy(int lane);
    return lane_queue[lane].size() > 0 || current[lane] != null || driving[lane] != null;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_taken(arb_packet packet);
    int waited = 0;
    while (packet.beats_sampled < packet.send_beats && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    expect_true(waited < 20000, $sformatf("%s never went out on its lane", packet.name()));
  endtask

  function automatic void forget_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      current[lane]     = null;
      driving[lane]     = null;
      open_packet[lane] = null;
      next_frame[lane]  = 0;
    end
  endfunction

  // OUTPUT
  bit           ready_level = 1;
  bit           judge_output = 1;
  bit           held_valid = 0;
  bit           held_ready = 0;
  logic [127:0] held_data;
  logic [15:0]  held_side;
  int           core_settle = 4;
  int           words_taken = 0;
  int           output_quiet = 0;     // core cycles since the last word

  always @(posedge core_clk) begin
    dec_ready <= ready_level;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || scan_mode !== 1'b0 || !judge_output) begin
      core_settle = 3;
      held_valid  = 0;
      scoreboard.reset();
    end else if (core_settle > 0) begin
      core_settle--;
    end else begin
      if ($isunknown(dec_valid) || (dec_valid && $isunknown({dec_sop, dec_eop, dec_error, dec_lane}))) begin
        fail("output control unknown");
      end
      if (held_valid && !held_ready) begin
        expect_true(dec_valid === 1'b1 && dec_data === held_data
                    && {dec_sop, dec_eop, dec_empty, dec_error, dec_lane} === held_side,
                    "output word changed while dec_ready was low");
      end
      output_quiet++;
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        scoreboard.take_word(dec_data, dec_sop, dec_eop, dec_empty, dec_error, dec_lane, $realtime - core_period);
        words_taken++;
        output_quiet = 0;
      end
    end
    held_valid = dec_valid === 1'b1;
    held_ready = dec_ready === 1'b1;
    held_data  = dec_data;
    held_side  = {dec_sop, dec_eop, dec_empty, dec_error, dec_lane};
  end

  task automatic drain(string where, int limit = 20000);
    int waited = 0;
    while ((lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3) || model.pending() > 0
            || scoreboard.in_packet || output_quiet < 20) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    expect_true(waited < limit, $sformatf("%s: %0d accepted packets never left", where, model.pending()));
  endtask

  // Lanes, output and register port all quiet for the given number of core cycles.
  task automatic idle(int cycles, string where);
    int words_before = words_taken;
    wait_core(cycles);
    expect_true(words_taken == words_before, $sformatf("%s: a word left during the idle", where));
  endtask

  // LATENCY
  real latency_worst = 0.0;
  real latency_best  = 1.0e9;
  real bin_worst[PHASE_BINS] = '{default: 0.0};
  real bin_best [PHASE_BINS] = '{default: 1.0e9};
  int  bin_cases[PHASE_BINS] = '{default: 0};
  int  latency_cases = 0;

  // Waits for the packet to leave by cut-through and judges its first word against the idle figure.
  task automatic expect_cut_through(arb_packet packet, int bin, string where);
    int  waited = 0;
    int  found = -1;
    real latency;
    real low;
    real high;
    while (found < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
      foreach (scoreboard.outcomes[index]) begin
        if (scoreboard.outcomes[index].key == packet.key()) begin
          found = index;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: %s never left", where, packet.name()));
      return;
    end
    latency = (scoreboard.outcomes[found].start_time - packet.header_time - 2 * LANE_PERIOD) / core_period;
    latency_cases++;
    latency_worst = latency > latency_worst ? latency : latency_worst;
    latency_best  = latency < latency_best ? latency : latency_best;
    bin_cases[bin]++;
    bin_worst[bin] = latency > bin_worst[bin] ? latency : bin_worst[bin];
    bin_best[bin]  = latency < bin_best[bin] ? latency : bin_best[bin];
    low  = LATENCY_CORE_LOW - LANE_PERIOD / core_period;
    high = LATENCY_CORE_HIGH - LANE_PERIOD / core_period;
    expect_true(latency >= low - 0.01 && latency <= high + 0.01,
                $sformatf("%s: %s took %.2f core cycles at phase bin %0d, expected %.2f to %.2f", where,
                          packet.name(), latency, bin, low, high));
  endtask

  // One in-order packet after a long idle, its header sampled in the given phase bin.
  task automatic wake_packet(int lane, int channel, int bin, int beats, string where);
    arb_packet packet;
    wanted_bin[lane] = bin;
    packet = send_next(lane, channel, random_range(1, 4), beats);
    wait_taken(packet);
    wanted_bin[lane] = -1;
    expect_cut_through(packet, header_bin[lane], where);
    drain(where);
  endtask

  // REGISTER PORT
  int ack_worst = 0;
  int ack_best  = 1 << 20;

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
    expect_true(waited < ACK_LIMIT, $sformatf("no acknowledge for address %h", address));
    ack_worst = waited > ack_worst ? waited : ack_worst;
    ack_best  = waited < ack_best ? waited : ack_best;
    data = mgmt_rdata;
    mgmt_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (mgmt_ack !== 1'b0 && waited < ACK_LIMIT);
    expect_true(waited < ACK_LIMIT, $sformatf("acknowledge for address %h never dropped", address));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    register_access(0, address, 32'h0, data);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    register_access(1, address, value, unused);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string where);
    bit [31:0] value;
    read_register(address, value);
    expect_true(value === expected, $sformatf("%s: register %h reads %h, expected %h", where, address, value,
                                              expected));
  endtask

  // Counters that the model keeps exactly, read back with the loss registers and the free blocks.
  task automatic check_registers(string where);
    bit [31:0] value;
    for (int address = 'h10; address < 'h30; address++) begin
      if (address == 'h1E || address == 'h1F) begin
        continue;
      end
      read_register(12'(address), value);
      expect_true(value >= model.low[address] && value <= model.high[address],
                  $sformatf("%s: counter %h is %0d, expected %0d", where, address, value, model.low[address]));
    end
    read_register(REG_LOSS_CHANNEL, value);
    expect_true(value[31] === model.loss_valid && (!model.loss_valid || value[7:0] === model.loss_channel),
                $sformatf("%s: LOSS_CHANNEL is %h", where, value));
    if (model.loss_valid) begin
      expect_register(REG_LOSS_SEQ, model.loss_seq, {where, ", LOSS_SEQ"});
    end
    expect_register(REG_FREE_BLOCKS, 32'(model.unreserved()), {where, ", FREE_BLOCKS"});
  endtask

  int mgmt_reset_cycles = 0;

  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n === 1'b0 && scan_mode === 1'b0) begin
      mgmt_reset_cycles++;
      if (mgmt_reset_cycles > 2) begin
        expect_true(mgmt_ack === 1'b0, "mgmt_ack high during mgmt reset");
      end
    end else begin
      mgmt_reset_cycles = 0;
    end
  end

  // RESETS
  task automatic wait_ready(string where);
    bit [31:0] value;
    int        tries = 0;
    do begin
      read_register(REG_FREE_BLOCKS, value);
      tries++;
    end while (value !== 256 && tries < 50);
    expect_true(value === 256, $sformatf("%s: FREE_BLOCKS stays at %0d after reset", where, value));
  endtask

  task automatic hold_resets(int core_length, int lane_length, int mgmt_length);
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
    end
    fork
      begin
        repeat (core_length) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (lane_length) @(posedge lane_clk[0]);
        for (int lane = 0; lane < 4; lane++) begin
          @(posedge lane_clk[lane]);
          lane_rst_n[lane] = 1'b1;
        end
      end
      begin
        repeat (mgmt_length) @(posedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join
    model.reset_core();
    forget_lanes();
  endtask

  task automatic core_reset(int length = 16);
    core_rst_n = 1'b0;
    model.reset_core();
    forget_lanes();
    repeat (length) @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The lane sends nothing from the reset on, and its first beat after it is sampled on the fourth edge.
  task automatic lane_reset(int lane, int length = 8);
    @(posedge lane_clk[lane]);
    #(0.1);
    lane_rst_n[lane] = 1'b0;
    lane_hold[lane]  = 1;
    model.frame_valid[lane] = 0;
    if (open_packet[lane] != null) begin
      void'(model.abort(open_packet[lane]));
      open_packet[lane] = null;
    end
    current[lane] = null;
    repeat (length) @(posedge lane_clk[lane]);
    wait_core(16);
    @(posedge lane_clk[lane]);
    #(0.1);
    lane_rst_n[lane] = 1'b1;
    repeat (LANE_FIRST_EDGE - 2) @(posedge lane_clk[lane]);
    @(negedge lane_clk[lane]);
    lane_hold[lane] = 0;
  endtask

  task automatic mgmt_reset(int length = 8);
    mgmt_rst_n = 1'b0;
    repeat (length) @(posedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic start_run();
    hold_resets(40, 20, 8);
    wait_ready("start");
  endtask

  task automatic sync_channel(int channel, bit [31:0] seq, int lane = 0);
    arb_packet packet;
    next_seq[channel] = seq;
    packet = send_next(lane, channel, 4, 4);
    wait_taken(packet);
    drain("sync");
  endtask

  `include "arb_gate_cases.svh"

  // MAIN
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "wake";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = real'(random_below(2560)) / 1000.0;
    end

    // The resets fall before the first clock edge, so every synchronizer starts cleared.
    #(0.05);
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
    end
    start_run();
    run_case();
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
    $display("%s: %0d checks, %0d packets and %0d words at the output, %0d core cycles", case_name, checks,
             scoreboard.packets, scoreboard.words, core_cycles);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%s failed", case_name);
    end
    $finish;
  endtask

endmodule
