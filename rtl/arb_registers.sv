// Core side of the register port: configuration, status, counters and channel commands.
module arb_registers import arb_pkg::*; (
  input  logic                  clk,                // core clock after the activity gate
  input  logic                  clk_free,           // core clock ahead of the activity gate
  input  logic                  rst_n,              // synchronized core reset
  input  logic                  check_enable,       // assertions only
  input  logic                  store_ready,
  input  logic                  test_enable,

  input  logic                  access_req,         // management domain, held
  input  logic                  access_we,          // management domain, stable while access_req
  input  logic [11:0]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_ack,
  output logic [31:0]           access_rdata,

  output logic                  tracker_req_valid,  // requester 4 of the window tracker
  output tracker_req_t          tracker_req,
  input  logic                  tracker_req_ready,
  input  logic                  verdict_valid,
  input  verdict_t              verdict,

  output logic [19:0]           timeout_cycles,

  input  logic                  packet_out,
  input  logic                  loss_valid,
  input  logic [CH_W-1:0]       loss_channel,
  input  logic [31:0]           loss_seq,
  input  logic [15:0]           loss_count,
  input  logic [8:0]            free_blocks,

  input  logic [LANES-1:0]      frames_lost_valid,
  input  logic [LANES-1:0][2:0] frames_lost,
  input  logic [LANES-1:0]      overflow_event,
  input  logic [LANES-1:0]      abort_event,
  input  logic [LANES-1:0]      orphan_event,

  output logic                  clock_request,      // some gate of this unit opens at the coming edge
  output logic                  wake                // for the core activity gate
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONFIG         = 12'h001;
  localparam logic [11:0] ADDR_TIMEOUT        = 12'h002;
  localparam logic [11:0] ADDR_COMMAND        = 12'h003;
  localparam logic [11:0] ADDR_COMMAND_VALUE  = 12'h004;
  localparam logic [11:0] ADDR_COMMAND_STATUS = 12'h005;
  localparam logic [11:0] ADDR_LOSS_CHANNEL   = 12'h006;
  localparam logic [11:0] ADDR_LOSS_SEQ       = 12'h007;
  localparam logic [11:0] ADDR_FREE_BLOCKS    = 12'h008;
  localparam logic [3:0]  PAGE_CH_BASE        = 4'h1;
  localparam logic [3:0]  PAGE_CH_STATE       = 4'h2;

  localparam logic [31:0] ID_VALUE      = 32'h414D_4131;
  localparam logic [31:0] CONFIG_VALUE  = {8'(EARLY_SLOTS), 8'(RING_SLOTS), 8'(LANES), 8'(CHANNELS)};
  localparam logic [19:0] TIMEOUT_RESET = 20'd4096;

  // COUNTER INDEX
  localparam int CNT_INORDER      = 0;               // 0x010 up to CNT_UNSYNCED at 0x01A, in verdict order
  localparam int VERDICT_COUNTERS = 11;
  localparam int CNT_OUTPUT       = 11;
  localparam int CNT_LOST_MSGS    = 12;
  localparam int CNT_SKIPPED_MSGS = 13;
  localparam int CNT_FRAMES_LOST  = 14;
  localparam int CNT_OVERFLOW     = 18;
  localparam int CNT_ABORT        = 22;
  localparam int CNT_ORPHAN       = 26;
  localparam int COUNTERS         = 30;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    REQUEST,
    WAIT_VERDICT,
    ACKNOWLEDGE
  } state_e;

  state_e       state;
  logic         request_seen;
  logic         withdrawn;
  logic         command_we;
  logic [11:0]  command_addr;
  logic [31:0]  command_wdata;
  logic         read_channel_valid;
  logic         skip_channel_valid;
  logic         skip_command;
  logic         read_command;
  logic         tracker_command;
  logic         finish;
  logic [31:0]  register_data;
  logic [31:0]  verdict_data;

  logic         command_busy;
  logic         command_refused;
  logic         command_done;
  logic [31:0]  command_value;
  logic         loss_seen;
  logic [7:0]   loss_channel_held;
  logic [31:0]  loss_seq_held;

  // REQUEST FROM THE MANAGEMENT DOMAIN
  arb_sync u_request_sync (
    .clk  (clk_free),
    .rst_n(rst_n),
    .d    (access_req),
    .q    (request_seen)
  );

  // ACCESS CLOCK
  // Everything below up to the loss record holds still while the sequence is idle
  // and no request is seen, so it runs on a gated clock. Reset must still reach it.
  logic access_clk;

  arb_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (!rst_n || request_seen || state != IDLE),
    .test_enable(test_enable),
    .clk_gated  (access_clk)
  );

  // The fields were written before access_req rose and stay put until the
  // acknowledge returns, so they are captured only behind the synchronized request.
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      command_we    <= 1'b0;
      command_addr  <= 12'd0;
      command_wdata <= 32'd0;
    end else if (state == IDLE && request_seen && store_ready) begin
      command_we    <= access_we;
      command_addr  <= access_addr;
      command_wdata <= access_wdata;
    end
  end

  // DECODE
  assign read_channel_valid = command_addr[7:0] < 8'(CHANNELS);
  assign skip_channel_valid = command_wdata[7:0] < 8'(CHANNELS);
  assign skip_command       = command_we && command_addr == ADDR_COMMAND && command_wdata[8];
  assign read_command       = !command_we && read_channel_valid &&
                              (command_addr[11:8] == PAGE_CH_BASE || command_addr[11:8] == PAGE_CH_STATE);
  assign tracker_command    = (skip_command && skip_channel_valid) || read_command;

  // TRACKER REQUEST
  assign tracker_req.op      = skip_command ? OP_SKIP : OP_READ;
  assign tracker_req.lane    = 2'd0;
  assign tracker_req.channel = skip_command ? command_wdata[7:0] : command_addr[7:0];
  assign tracker_req.seq     = skip_command ? command_value : 32'd0;
  assign tracker_req.count   = 16'd0;

  assign verdict_data = command_addr[11:8] == PAGE_CH_STATE ? {31'd0, verdict.synced} : verdict.base;

  // ACCESS SEQUENCE
  // A core reset in mid-access drops the acknowledge, and the access is then
  // carried out again once the store is ready. A request that is withdrawn by a
  // management reset is finished without an acknowledge.
  assign finish = (state == EXECUTE && !tracker_command) ||
                  (state == WAIT_VERDICT && verdict_valid &&
                   (verdict.kind == V_SKIPPED || verdict.kind == V_REFUSED || verdict.kind == V_READ));

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      withdrawn         <= 1'b0;
      tracker_req_valid <= 1'b0;
      access_ack        <= 1'b0;
    end else begin
      if (state != IDLE && !request_seen) begin
        withdrawn <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_seen && store_ready) begin
            withdrawn <= 1'b0;
            state     <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!finish) begin
            tracker_req_valid <= 1'b1;
            state             <= REQUEST;
          end
        end
        REQUEST: begin
          if (tracker_req_ready) begin
            tracker_req_valid <= 1'b0;
            state             <= WAIT_VERDICT;
          end
        end
        WAIT_VERDICT: ;
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            access_ack <= 1'b0;
            state      <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      if (finish) begin
        if (withdrawn || !request_seen) begin
          state <= IDLE;
        end else begin
          access_ack <= 1'b1;
          state      <= ACKNOWLEDGE;
        end
      end
    end
  end

  // READ DATA
  // No reset here: a core reset can drop the acknowledge while the management
  // side is still sampling this register, so it changes only when an access ends.
  always_ff @(posedge access_clk) begin
    if (finish) begin
      if (command_we) begin
        access_rdata <= 32'd0;
      end else if (state == WAIT_VERDICT) begin
        access_rdata <= verdict_data;
      end else begin
        access_rdata <= register_data;
      end
    end
  end

  // CONFIGURATION AND COMMAND STATUS
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      timeout_cycles  <= TIMEOUT_RESET;
      command_value   <= 32'd0;
      command_busy    <= 1'b0;
      command_refused <= 1'b0;
      command_done    <= 1'b0;
    end else begin
      if (state == EXECUTE && command_we) begin
        if (command_addr == ADDR_TIMEOUT) begin
          timeout_cycles <= command_wdata[19:0];
        end

        if (command_addr == ADDR_COMMAND_VALUE) begin
          command_value <= command_wdata;
        end

        // A skip on a channel that does not exist is refused here, so every
        // verdict of kind V_SKIPPED or V_REFUSED belongs to this block.
        if (skip_command) begin
          command_busy    <= skip_channel_valid;
          command_refused <= !skip_channel_valid;
          command_done    <= 1'b0;
        end
      end

      if (state == WAIT_VERDICT && finish && skip_command) begin
        command_busy    <= 1'b0;
        command_refused <= verdict.kind == V_REFUSED;
        command_done    <= verdict.kind == V_SKIPPED;
      end
    end
  end

  // EVENT FLAGS
  logic [VERDICT_COUNTERS-1:0] verdict_event;
  logic                        skipped_event;
  logic [31:0]                 skipped_amount;
  logic                        output_event;
  logic                        lost_event;
  logic [15:0]                 lost_amount;
  logic [LANES-1:0]            frames_event;
  logic [LANES-1:0][2:0]       frames_amount;
  logic [LANES-1:0]            overflow_seen;
  logic [LANES-1:0]            abort_seen;
  logic [LANES-1:0]            orphan_seen;
  logic [COUNTERS-1:0]         bump;

  // EVENT CLOCK
  // The loss record and the event flags move only on an event input or while a
  // flag is still set.
  logic event_clk;
  logic event_input;

  assign event_input = verdict_valid || packet_out || loss_valid || |frames_lost_valid ||
                       |overflow_event || |abort_event || |orphan_event;

  arb_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (!rst_n || event_input || |bump),
    .test_enable(test_enable),
    .clk_gated  (event_clk)
  );

  // LOSS RECORD
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      loss_seen         <= 1'b0;
      loss_channel_held <= 8'd0;
      loss_seq_held     <= 32'd0;
    end else if (loss_valid) begin
      loss_seen         <= 1'b1;
      loss_channel_held <= 8'(loss_channel);
      loss_seq_held     <= loss_seq;
    end
  end

  // EVENT CAPTURE
  // Events are registered once before the adders because they arrive from
  // units spread over the whole block.
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      verdict_event  <= '0;
      skipped_event  <= 1'b0;
      skipped_amount <= 32'd0;
      output_event   <= 1'b0;
      lost_event     <= 1'b0;
      lost_amount    <= 16'd0;
      frames_event   <= '0;
      frames_amount  <= '0;
      overflow_seen  <= '0;
      abort_seen     <= '0;
      orphan_seen    <= '0;
    end else begin
      for (int kind = 0; kind < VERDICT_COUNTERS; kind++) begin
        verdict_event[kind] <= verdict_valid && verdict.kind == verdict_e'(kind);
      end
      skipped_event <= verdict_valid && verdict.kind == V_SKIPPED;
      output_event  <= packet_out;
      lost_event    <= loss_valid;
      frames_event  <= frames_lost_valid;
      overflow_seen <= overflow_event;
      abort_seen    <= abort_event;
      orphan_seen   <= orphan_event;

      if (verdict_valid && verdict.kind == V_SKIPPED) begin
        skipped_amount <= verdict.skipped;
      end

      if (loss_valid) begin
        lost_amount <= loss_count;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (frames_lost_valid[lane]) begin
          frames_amount[lane] <= frames_lost[lane];
        end
      end
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] amount;
  logic [COUNTERS-1:0][31:0] counter;
  logic                      counter_clk;

  always_comb begin
    bump   = '0;
    amount = '0;

    for (int kind = 0; kind < VERDICT_COUNTERS; kind++) begin
      bump[CNT_INORDER + kind]   = verdict_event[kind];
      amount[CNT_INORDER + kind] = 32'd1;
    end

    bump[CNT_OUTPUT]         = output_event;
    amount[CNT_OUTPUT]       = 32'd1;
    bump[CNT_LOST_MSGS]      = lost_event;
    amount[CNT_LOST_MSGS]    = 32'(lost_amount);
    bump[CNT_SKIPPED_MSGS]   = skipped_event;
    amount[CNT_SKIPPED_MSGS] = skipped_amount;

    for (int lane = 0; lane < LANES; lane++) begin
      bump[CNT_FRAMES_LOST + lane]   = frames_event[lane];
      amount[CNT_FRAMES_LOST + lane] = 32'(frames_amount[lane]);
      bump[CNT_OVERFLOW + lane]      = overflow_seen[lane];
      amount[CNT_OVERFLOW + lane]    = 32'd1;
      bump[CNT_ABORT + lane]         = abort_seen[lane];
      amount[CNT_ABORT + lane]       = 32'd1;
      bump[CNT_ORPHAN + lane]        = orphan_seen[lane];
      amount[CNT_ORPHAN + lane]      = 32'd1;
    end
  end

  // The counter bank sits still while the feeds are idle, so its clock is cut
  // unless some counter moves. Reset must still reach it.
  arb_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (!rst_n || |bump),
    .test_enable(test_enable),
    .clk_gated  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else if (bump[index]) begin
        counter[index] <= counter[index] + amount[index];
      end
    end
  end

  // REGISTER READ
  always_comb begin
    register_data = 32'd0;

    if (command_addr[11:8] == 4'h0) begin
      case (command_addr[7:0])
        ADDR_ID[7:0]:             register_data = ID_VALUE;
        ADDR_CONFIG[7:0]:         register_data = CONFIG_VALUE;
        ADDR_TIMEOUT[7:0]:        register_data = 32'(timeout_cycles);
        ADDR_COMMAND_VALUE[7:0]:  register_data = command_value;
        ADDR_COMMAND_STATUS[7:0]: register_data = {29'd0, command_done, command_refused, command_busy};
        ADDR_LOSS_CHANNEL[7:0]:   register_data = {loss_seen, 23'd0, loss_channel_held};
        ADDR_LOSS_SEQ[7:0]:       register_data = loss_seq_held;
        ADDR_FREE_BLOCKS[7:0]:    register_data = 32'(free_blocks);
        default: begin
          if (command_addr[7:4] == 4'h1 && command_addr[3:0] <= 4'hD) begin
            register_data = counter[command_addr[3:0]];
          end else if (command_addr[7:4] == 4'h2) begin
            register_data = counter[CNT_FRAMES_LOST + 32'(command_addr[3:0])];
          end
        end
      endcase
    end
  end

  // CORE ACTIVITY
  // The request synchronizer and the lanes' overflow synchronizers are free
  // flops whose outputs reach the gate enables directly, so they wake the
  // core in the same cycle.
  logic wake_seen;

  assign clock_request = !rst_n || request_seen || state != IDLE || event_input || |bump;

  always_ff @(posedge clk_free) begin
    wake_seen <= clock_request;
  end

  assign wake = wake_seen || request_seen || |overflow_event;

  // CHECKS
  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      assert (!(verdict_valid && (verdict.kind == V_SKIPPED || verdict.kind == V_REFUSED || verdict.kind == V_READ)) ||
              state == WAIT_VERDICT);
      assert (!tracker_req_valid || tracker_req.channel < 8'(CHANNELS));
    end
  end

endmodule
