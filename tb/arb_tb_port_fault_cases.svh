  // PORT FAULT CASES
  // Each runs last in its run, from a restarted block. The shift from power-up runs first in the resets run.
  task automatic port_fault_cases();
    case (test_name)
      "errors":      fault_verdict_wrap();
      "registers":   fault_access_across_reset();
      "resets":      fault_shift_after_traffic();
      "flush_split": fault_overflow_reset_split();
      default:       ;
    endcase
  endtask

  // VERDICTS NEAR 2^31
  localparam int WRAP_CHANNEL = 36;

  task automatic fault_verdict_wrap();
    bit [31:0] base;
    bit [31:0] beyond_before;
    bit [31:0] duplicate_before;
    bit [31:0] beyond;
    bit [31:0] duplicate;
    gate_restart("verdicts near 2^31");
    sync_channel(WRAP_CHANNEL, 32'(random_word()), 0, 10);
    base = next_seq[WRAP_CHANNEL];
    read_register(REG_CNT_BEYOND, beyond_before);
    read_register(REG_CNT_DUPLICATE, duplicate_before);

    // Ends past 2^31, then the most negative offset
    send(0, make(WRAP_CHANNEL, base + 32'h7FFF_FF80, 200, 4), 20);
    send(0, make(WRAP_CHANNEL, base + 32'h7FFF_FFFF, 1, 4), 20);
    send(0, make(WRAP_CHANNEL, base + 32'h7FFF_FFFF, 224, 4), 20);
    send(0, make(WRAP_CHANNEL, base + 32'h8000_0000, 224, 4), 20);
    wait_lanes();
    wait_core(40);

    read_register(REG_CNT_BEYOND, beyond);
    read_register(REG_CNT_DUPLICATE, duplicate);
    if (beyond - beyond_before != 3 || duplicate - duplicate_before != 1) begin
      fail($sformatf("verdicts near 2^31 (base %h): CNT_BEYOND +%0d and CNT_DUPLICATE +%0d, expected +3 and +1", base,
                     beyond - beyond_before, duplicate - duplicate_before));
    end
    send_next(1, WRAP_CHANNEL, 2, 5);
    check_all("verdicts near 2^31");
    check_channel(WRAP_CHANNEL, "verdicts near 2^31");
    gate_summary($sformatf("CNT_BEYOND +%0d, CNT_DUPLICATE +%0d", beyond - beyond_before,
                           duplicate - duplicate_before));
  endtask

  // REGISTER ACCESS ACROSS A CORE RESET
  // The core reset falls step/2 core cycles after the request. An acknowledge before the eighth core edge
  // after core_rst_n rises comes before the store can be ready.
  localparam int  ACROSS_CHANNEL = 20;
  localparam int  ACROSS_STEPS   = 48;
  localparam real ACROSS_LONG_NS = 100.0;

  realtime ack_rise_time = 0;

  always @(posedge mgmt_ack) begin
    ack_rise_time = $realtime;
  end

  task automatic fault_access_across_reset();
    int early = 0;
    int lost = 0;
    int stale = 0;
    int finished = 0;
    gate_restart("access across a core reset");
    for (int step = 0; step < ACROSS_STEPS; step++) begin
      bit        write = step / 2 % 2 == 0;
      real       hold = step / 4 % 2 == 1 ? ACROSS_LONG_NS : 16 * core_period + 0.001;
      bit [31:0] written = 32'h0004_0000 + 32'(step);
      bit [31:0] old_base = 32'(random_word()) | 32'h100;
      bit [31:0] data;
      bit [31:0] value;
      realtime   fall_time;
      realtime   rise_time;
      realtime   ready_time;
      realtime   ack_time;
      string     where = $sformatf("%s, core reset %0d.%0d core cycles after the request, held %.3f ns",
                                   write ? "TIMEOUT write" : "CH_BASE read", step / 2, step % 2 * 5, hold);

      // Known base and TIMEOUT
      sync_channel(ACROSS_CHANNEL, old_base - 4, 0, 4);
      drain(where);
      write_register(REG_TIMEOUT, 32'h1234);

      // Access and reset
      fork
        begin
          register_access(write, write ? REG_TIMEOUT : REG_CH_BASE + 12'(ACROSS_CHANNEL), written, data);
          ack_time = ack_rise_time;
        end
        begin
          wait (mgmt_req === 1'b1);
          #(step * core_period / 2);
          fall_time  = $realtime;
          core_rst_n = 1'b0;
          model.reset_core();
          forget_lanes();
          #(hold);
          core_rst_n = 1'b1;
          rise_time  = $realtime;
          repeat (8) @(posedge core_clk);
          ready_time = $realtime;
        end
      join
      wait_ready(where);

      // Judge
      if (ack_time < fall_time) begin
        finished++;
        note($sformatf("%s: acknowledged before the reset fell", where));
      end else if (ack_time < ready_time) begin
        early++;
        fail($sformatf("%s: acknowledged %.1f ns after core_rst_n fell, %.1f ns %s its release, before the store was ready",
                       where, ack_time - fall_time, ack_time > rise_time ? ack_time - rise_time : rise_time - ack_time,
                       ack_time > rise_time ? "after" : "before"));
      end
      if (write) begin
        read_register(REG_TIMEOUT, value);
        if (ack_time >= fall_time && value != written) begin
          lost++;
          fail($sformatf("%s: TIMEOUT reads %0d after the acknowledged write of %h", where, value, written));
        end
      end else if (ack_time >= fall_time && data != 0) begin
        stale++;
        fail($sformatf("%s: CH_BASE[%0d] read %h, the base before the reset, expected 0", where, ACROSS_CHANNEL, data));
      end
    end
    write_register(REG_TIMEOUT, 4096);
    check_all("access across a core reset");
    gate_summary($sformatf("%0d accesses, %0d acknowledged before the store was ready, %0d writes lost, %0d reads of the old base, %0d acknowledged before the reset",
                           ACROSS_STEPS, early, lost, stale, finished));
  endtask

  // SCAN SHIFT
  // The RTL has no chains, so after traffic its registers keep their functional state through shift. Only
  // the shift from power-up gives them arbitrary values while the synchronizers hold every domain out of
  // reset, as chain data does in the netlist.
  localparam int SHIFT_CYCLES  = 4000;
  localparam int SHIFT_CHANNEL = 24;

  task automatic stop_functional_clocks();
    functional_clocks_stopped = 1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_running[lane] = 0;
    end
    wait (core_clk === 1'b0 && mgmt_clk === 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      wait (lane_clk[lane] === 1'b0);
    end
  endtask

  task automatic shift_random(string where);
    @(negedge scan_clk);
    scan_mode = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = 16'(random_below(65536));
      @(negedge scan_clk);
    end
    $display("%0t %s: %0d scan_clk cycles shifted", $realtime, where, SHIFT_CYCLES);
  endtask

  // Every domain resets as it leaves scan mode
  task automatic leave_shift(string where);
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
    functional_clocks_stopped = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_running[lane] = 1;
    end
    ready_percent = 100;
    hold_resets(16, 8, 8);
    wait_ready(where);
    expect_register(REG_ID, 32'h414D_4131, {"ID ", where});
    expect_register(REG_TIMEOUT, 4096, {"TIMEOUT ", where});
    check_all(where);
  endtask

  // Called before the first clock edge, so no register has been reset
  task automatic fault_shift_from_power_up();
    bit [31:0] value;
    functional_clocks_stopped = 1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_running[lane] = 0;
    end
    scan_mode  = 1'b1;
    mgmt_req   = 1'b0;
    mgmt_we    = 1'b0;
    mgmt_addr  = '0;
    mgmt_wdata = '0;
    watchdog_ns += SHIFT_CYCLES * SCAN_PERIOD;
    shift_random("shift from power-up");
    leave_shift("after shift from power-up");
    read_register(REG_CONFIG, value);
    channels       = value[7:0];
    model.channels = channels;
    traffic_check("traffic after shift from power-up", SHIFT_CHANNEL);
  endtask

  task automatic fault_shift_after_traffic();
    gate_restart("shift after traffic");
    watchdog_ns += SHIFT_CYCLES * SCAN_PERIOD;
    sync_four(SHIFT_CHANNEL);
    drain("before the traffic");
    ready_percent = 30;
    start_traffic(SHIFT_CHANNEL, 200, 6);
    wait_core(250);
    stop_functional_clocks();
    shift_random("shift after traffic");
    leave_shift("after shift after traffic");
    traffic_check("traffic after shift after traffic", SHIFT_CHANNEL);
    gate_summary($sformatf("%0d shift cycles from power-up and %0d after traffic, traffic after the resets",
                           SHIFT_CYCLES, SHIFT_CYCLES));
  endtask

  // LANE RESET AFTER AN ODD NUMBER OF OVERFLOW RUNS
  // The split bench binds arb_overflow_split to the overflow receiver of each lane FIFO. At the first core
  // edge of a lane flush it lets one of the two flops whose difference is the overflow event take the flush
  // one edge late. The main bench has no model and never runs this case.
  localparam int  OVERFLOW_TRIES   = 12;     // bursts to reach an odd number of overflow runs
  localparam int  OVERFLOW_HOLD    = 8;      // lane cycles of each reset
  localparam real OVERFLOW_LEAD_NS = 0.02;   // reset to the next rising core edge

  bit    overflow_split_present = 0;             // set by the model
  int    overflow_split_lane = -1;
  int    overflow_split_late = 0;                // 1: dst_level_seen late, 2: synchronizer second stage late
  bit    overflow_split_armed = 0;
  bit    overflow_split_applied = 0;
  bit    overflow_split_changed = 0;             // the late flop kept a 1 that the flush would have cleared
  string overflow_late_name[3] = '{"none", "dst_level_seen", "u_sync.stage2"};

  task automatic overflow_burst();
    int length[4];
    for (int lane = 0; lane < 4; lane++) begin
      length[lane] = random_range(16, 40);
    end
    wait_lane_fall(0);
    for (int lane = 0; lane < 4; lane++) begin
      repeat (length[lane]) begin
        send(lane, full_packet(lane));
      end
    end
    wait_lanes();
    wait_core(300);
  endtask

  task automatic fault_overflow_reset_split();
    bit [31:0] start;
    bit [31:0] value;
    bit [31:0] counted;
    int        failures = 0;
    int        passes = 0;
    gate_restart("lane reset after overflow runs");
    if (!split_expected || !overflow_split_present) begin
      fail("overflow split: no model is bound to the overflow receivers in this bench");
      return;
    end
    watchdog_ns += 2_000_000;
    for (int lane = 0; lane < 4; lane++) begin
      gate_sync(40 + lane, 32'(700 * lane + 3000), lane % 2);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int late = 0; late < 3; late++) begin
        string where = $sformatf("overflow split, lane %0d, %s late", lane, overflow_late_name[late]);
        int    tries = 0;
        passes++;

        // Odd number of overflow runs since the lane's last reset
        read_register(12'(arb_ref_model::CNT_OVERFLOW + lane), start);
        do begin
          overflow_burst();
          read_register(12'(arb_ref_model::CNT_OVERFLOW + lane), value);
          tries++;
        end while ((value - start) % 2 == 0 && tries < OVERFLOW_TRIES);
        if ((value - start) % 2 == 0) begin
          fail($sformatf("%s: %0d bursts gave no odd number of overflow runs", where, tries));
          failures++;
          continue;
        end
        rebase_counters();

        // Lane reset alone, just before a rising core edge
        overflow_split_lane    = lane;
        overflow_split_late    = late;
        overflow_split_applied = 0;
        overflow_split_changed = 0;
        overflow_split_armed   = 1;
        @(posedge core_clk);
        #(core_period - OVERFLOW_LEAD_NS);
        gate_assert_lane_reset(lane);
        wait_lane_cycles(lane, OVERFLOW_HOLD);
        overflow_split_armed = 0;
        wait_lane_rise(lane);
        #(0.1);
        lane_rst_n[lane] = 1'b1;
        wait_lane_cycles(lane, 6);
        lane_hold[lane] = 0;
        wait_core(50);

        // Judge
        if (!overflow_split_applied || (late != 0 && !overflow_split_changed)) begin
          fail($sformatf("%s: the model %s", where, overflow_split_applied ? "found no 1 to keep in the late flop"
                                                                          : "found no first edge of the flush"));
          failures++;
        end
        read_register(12'(arb_ref_model::CNT_OVERFLOW + lane), counted);
        if (counted != value) begin
          fail($sformatf("%s: CNT_OVERFLOW[%0d] went from %0d to %0d across the lane reset, after %0d overflow runs",
                         where, lane, value, counted, value - start));
          failures++;
        end
        rebase_counters();
        void'(send_next(lane, 40 + lane, 1, 5));
        check_all(where);
      end
    end
    overflow_split_lane = -1;
    gate_summary($sformatf("%0d lane resets after an odd number of overflow runs, %0d failed", passes, failures));
  endtask
