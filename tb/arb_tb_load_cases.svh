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

