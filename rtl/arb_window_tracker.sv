// Window tracker: judges every header against its channel's window and keeps the windows in one RAM.
module arb_window_tracker import arb_pkg::*; (
  input  logic                clk,                // core clock after the activity gate
  input  logic                clk_free,           // core clock ahead of the activity gate
  input  logic                rst_n,
  input  logic                check_enable,       // assertions only
  input  logic [LANES:0]      req_valid,          // requesters 0..3 are the lane readers, 4 is the register block
  input  tracker_req_t        req [LANES+1],
  output logic [LANES:0]      req_ready,
  output logic                verdict_valid,
  output verdict_t            verdict,
  input  logic                inorder_space_ok,
  input  logic                early_space_ok,
  input  logic [CHANNELS-1:0] ring_full,
  output logic                clock_request,      // some gate of this unit opens at the coming edge
  output logic                wake,               // for the core activity gate
  input  logic                test_enable         // clock gate test enable
);

  localparam int REQUESTERS = LANES + 1;
  localparam int INDEX_W    = $clog2(WINDOW + 1);

  typedef struct packed {
    logic [WINDOW-1:0] bitmap;                    // bit i is message base + i
    logic [31:0]       base;
  } window_word_t;

  typedef enum logic [1:0] {
    KEEP,                                         // word unchanged, no write-back
    ADVANCE,                                      // base moves over the leading run, bitmap shifts
    MARK,                                         // bitmap takes the marked copy
    RESTART                                       // new base, empty bitmap, channel synchronized
  } update_e;

  // PIPELINE STATE
  logic               s1_valid;
  tracker_req_t       s1_request;
  logic [31:0]        s1_seq_end;
  logic               s1_forward;                 // take the word from the write-back register

  logic               s2_valid;
  tracker_req_t       s2_request;
  logic [31:0]        s2_seq_end;
  logic               s2_bad;
  logic               s2_synced;
  window_word_t       s2_word;
  logic [WINDOW-1:0]  s2_marked;
  logic               s2_at_base;
  logic               s2_below;
  logic               s2_wholly_below;
  logic               s2_within;
  logic               s2_all_seen;
  logic               s2_any_seen;
  logic [INDEX_W-1:0] s2_advance;
  logic [INDEX_W-1:0] s2_first_seen;
  logic               s2_window_used;

  logic               s3_valid;
  logic               s3_write;
  window_word_t       s3_word;
  verdict_e           s3_kind;
  logic [1:0]         s3_lane;
  logic [CH_W-1:0]    s3_channel;
  logic [31:0]        s3_seq;
  logic [15:0]        s3_count;
  logic               s3_sync;
  logic [INDEX_W-1:0] s3_skipped;
  logic               s3_synced;

  logic [CHANNELS-1:0] synced;

  // PER-CHANNEL FLAGS
  // A request carries an 8-bit channel, and its low bits can name a channel past the
  // last one. Such a lookup reads 0 and such an update is dropped, so no flag is read
  // or written out of range.
  function automatic logic channel_flag(input logic [CHANNELS-1:0] flags, input logic [7:0] channel);
    channel_flag = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 8'(c)) begin
        channel_flag = flags[c];
      end
    end
  endfunction

  // CLOCK GATES
  // Stage 1 and stage 3 also clock in reset, because last_grant and synced share
  // their gates.
  logic start;
  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;

  arb_clock_gate u_gate_stage1 (
    .clk        (clk),
    .enable     (!rst_n || start),
    .test_enable(test_enable),
    .clk_gated  (clk_stage1)
  );

  arb_clock_gate u_gate_stage2 (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(test_enable),
    .clk_gated  (clk_stage2)
  );

  arb_clock_gate u_gate_stage3 (
    .clk        (clk),
    .enable     (!rst_n || s2_valid),
    .test_enable(test_enable),
    .clk_gated  (clk_stage3)
  );

  // ROUND-ROBIN GRANT
  // A header starts at most every other cycle, and never in the write-back
  // cycle of an earlier one, because the window RAM has a single port.
  logic              write_now;
  logic              can_start;
  logic [LANES-1:0]  last_grant;                // one-hot, zero when the register block went last
  logic [LANES:0]    after_last;
  logic [LANES:0]    waiting_after;
  logic [LANES:0]    pick;
  logic [LANES:0]    grant;
  tracker_req_t      granted;

  assign write_now = s3_valid & s3_write;
  assign can_start = rst_n & ~s1_valid & ~write_now;

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_after_last
    if (i == 0) begin : g_first
      assign after_last[i] = 1'b0;
    end else begin : g_next
      assign after_last[i] = |last_grant[i-1:0];
    end
  end

  assign waiting_after = req_valid & after_last;
  assign pick          = (waiting_after != '0) ? waiting_after & -waiting_after : req_valid & -req_valid;
  assign grant         = can_start ? pick : '0;
  assign start         = grant != '0;
  assign req_ready     = grant;

  always_comb begin
    granted = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      granted = granted | (req[i] & {$bits(tracker_req_t){grant[i]}});
    end
  end

  always_ff @(posedge clk_stage1) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (start) begin
      last_grant <= grant[LANES-1:0];
    end
  end

  // WINDOW RAM
  // The header right behind one of the same channel reads a stale word and
  // takes the result register instead, so its read is left out.
  logic         forward_next;
  logic         ram_read;
  logic         ram_ce;
  logic [5:0]   ram_address;
  logic [255:0] ram_rdata;

  assign forward_next = s2_valid & (s2_request.channel == granted.channel);
  assign ram_read     = start & ~forward_next;
  assign ram_ce       = ram_read | write_now;
  assign ram_address  = write_now ? 6'(s3_channel) : granted.channel[5:0];

  // The RAM's gate opens on any request that may start, which the grant and the
  // forwarding compare behind it would make too late for the gate. A start that
  // forwards then clocks the RAM with its chip enable low.
  logic ram_clock_enable;

  assign ram_clock_enable = (|req_valid && !s1_valid) || write_now;

  arb_ram_window u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .clock_enable(ram_clock_enable),
    .ce          (ram_ce),
    .we          (write_now),
    .addr        (ram_address),
    .wdata       (s3_word),
    .rdata       (ram_rdata)
  );

  // STAGE 1 REGISTERS
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= start;
    end
  end

  always_ff @(posedge clk_stage1) begin
    s1_request <= granted;
    s1_seq_end <= granted.seq + 32'(granted.count);
    s1_forward <= forward_next;
  end

  // WINDOW CHECKS
  window_word_t      word;
  logic              bad;
  logic              synced_now;
  logic [31:0]       offset;
  logic [31:0]       end_offset;
  logic [WINDOW-1:0] message_mask;
  logic [WINDOW-1:0] count_mask;
  logic [WINDOW-1:0] marked;

  assign word       = s1_forward ? s3_word : ram_rdata;
  assign bad        = s1_request.channel >= 8'(CHANNELS);
  assign synced_now = channel_flag(synced, s1_request.channel);
  assign offset     = s1_request.seq - word.base;
  assign end_offset = s1_seq_end - word.base;

  arb_tracker_mask u_message_mask (
    .first(offset[7:0]),
    .last (end_offset[7:0]),
    .mask (message_mask)
  );

  assign marked = (s1_request.op == OP_UNMARK) ? word.bitmap & ~message_mask : word.bitmap | message_mask;

  // LEADING RUN
  // A header in order stops at the first clear bit at or above its count.
  // A skip stops where the first run of seen messages ends. Position WINDOW
  // stands for a run that fills the window.
  logic [WINDOW:0]      open_above_count;
  logic [WINDOW:0]      run_end;
  logic [WINDOW:0]      stop_bits;
  logic                 stop_found;
  logic [INDEX_W-1:0]   advance;
  logic                 window_used;
  logic [INDEX_W-1:0]   first_seen;

  arb_tracker_mask u_count_mask (
    .first(8'd0),
    .last (s1_request.count[7:0]),
    .mask (count_mask)
  );

  assign open_above_count = {1'b1, ~word.bitmap & ~count_mask};
  assign run_end          = {1'b1, word.bitmap[WINDOW-2:0] & ~word.bitmap[WINDOW-1:1], 1'b0};
  assign stop_bits        = (s1_request.op == OP_SKIP) ? run_end : open_above_count;

  arb_tracker_first_set #(.WIDTH(WINDOW + 1)) u_advance (
    .bits (stop_bits),
    .found(stop_found),
    .index(advance)
  );

  arb_tracker_first_set #(.WIDTH(WINDOW)) u_first_seen (
    .bits (word.bitmap),
    .found(window_used),
    .index(first_seen)
  );

  // STAGE 2 REGISTERS
  // The end offset of a positive offset near 2^31 has bit 31 set, so only a
  // negative offset can lie wholly below the base.
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_stage2) begin
    s2_request      <= s1_request;
    s2_seq_end      <= s1_seq_end;
    s2_bad          <= bad;
    s2_synced       <= synced_now;
    s2_word         <= word;
    s2_marked       <= marked;
    s2_at_base      <= offset == '0;
    s2_below        <= offset[31];
    s2_wholly_below <= offset[31] & (end_offset[31] | (end_offset == '0));
    s2_within       <= ~offset[31] & (end_offset <= 32'(WINDOW));
    s2_all_seen     <= &(word.bitmap | ~message_mask);
    s2_any_seen     <= |(word.bitmap & message_mask);
    s2_advance      <= advance;
    s2_first_seen   <= first_seen;
    s2_window_used  <= window_used;
  end

  // VERDICT
  // The space and ring inputs are sampled here, one cycle before the verdict
  // leaves, so the store must count a verdict by the cycle after it.
  logic              heartbeat;
  logic              too_long;
  logic              from_line;
  logic              ring_full_now;
  verdict_e          kind;
  update_e           update;

  assign heartbeat     = s2_request.count == '0;
  assign too_long      = s2_request.count > 16'(WINDOW);
  assign from_line     = ~s2_request.lane[1];
  assign ring_full_now = channel_flag(ring_full, s2_request.channel);

  always_comb begin
    kind   = V_READ;
    update = KEEP;
    case (s2_request.op)
      OP_HEADER: begin
        if (s2_bad) begin
          kind = V_BAD_CHANNEL;
        end else if (heartbeat) begin
          kind = V_HEARTBEAT;
        end else if (too_long) begin
          kind = V_TOO_LONG;
        end else if (!s2_synced && !from_line) begin
          kind = V_UNSYNCED;
        end else if (!s2_synced && !inorder_space_ok) begin
          kind = V_INORDER_FULL;
        end else if (!s2_synced) begin
          kind   = V_INORDER;
          update = RESTART;
        end else if (s2_wholly_below) begin
          kind = V_DUPLICATE;
        end else if (s2_below) begin
          kind = V_PARTIAL;
        end else if (!s2_within) begin
          kind = V_BEYOND;
        end else if (s2_all_seen) begin
          kind = V_DUPLICATE;
        end else if (s2_any_seen) begin
          kind = V_PARTIAL;
        end else if (s2_at_base && !inorder_space_ok) begin
          kind = V_INORDER_FULL;
        end else if (s2_at_base) begin
          kind   = V_INORDER;
          update = ADVANCE;
        end else if (!early_space_ok) begin
          kind = V_EARLY_FULL;
        end else begin
          kind   = V_EARLY;
          update = MARK;
        end
      end

      OP_UNMARK: begin
        if (s2_bad) begin
          kind = V_BAD_CHANNEL;
        end else if (s2_synced && !heartbeat && !too_long && s2_within && s2_all_seen) begin
          kind   = V_UNMARKED;
          update = MARK;
        end else begin
          kind = V_PASSED;
        end
      end

      OP_SKIP: begin
        if (s2_bad || ring_full_now) begin
          kind = V_REFUSED;
        end else if (s2_synced && s2_window_used) begin
          kind   = V_SKIPPED;
          update = ADVANCE;
        end else begin
          kind   = V_SKIPPED;
          update = RESTART;
        end
      end

      default: begin
        kind = V_READ;
      end
    endcase
  end

  // WORD UPDATE
  // Shifting by the stop position also drops the in-order header's own bits,
  // which all lie below it.
  logic [WINDOW-1:0] shifted;
  logic [31:0]       advanced_base;
  logic [31:0]       restart_base;
  logic [31:0]       skip_target;
  logic              synced_after;
  logic              skipped_run;
  window_word_t      result;

  assign shifted       = s2_word.bitmap >> s2_advance;
  assign advanced_base = s2_word.base + 32'(s2_advance);
  assign restart_base  = (s2_request.op == OP_SKIP) ? s2_request.seq : s2_seq_end;
  assign skip_target   = s2_word.base + 32'(s2_first_seen);
  assign synced_after  = s2_synced | (update == RESTART);
  assign skipped_run   = (kind == V_SKIPPED) & (update == ADVANCE);

  always_comb begin
    case (update)
      ADVANCE: result = '{bitmap: shifted, base: advanced_base};
      MARK:    result = '{bitmap: s2_marked, base: s2_word.base};
      RESTART: result = '{bitmap: '0, base: restart_base};
      default: result = s2_word;
    endcase
  end

  always_ff @(posedge clk_stage3) begin
    if (!rst_n) begin
      synced <= '0;
    end else if (s2_valid && update == RESTART) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (s2_request.channel == 8'(c)) begin
          synced[c] <= 1'b1;
        end
      end
    end
  end

  // WRITE-BACK AND VERDICT REGISTERS
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_stage3) begin
    s3_write   <= update != KEEP;
    s3_word    <= result;
    s3_kind    <= kind;
    s3_lane    <= s2_request.lane;
    s3_channel <= s2_request.channel[CH_W-1:0];
    s3_seq     <= skipped_run ? skip_target : s2_request.seq;
    s3_count   <= s2_request.count;
    s3_sync    <= (kind == V_INORDER) & (update == RESTART);
    s3_skipped <= skipped_run ? s2_first_seen : '0;
    s3_synced  <= synced_after;
  end

  // The verdict's base is the written word's, so it needs no flops of its own.
  always_comb begin
    verdict.kind    = s3_kind;
    verdict.lane    = s3_lane;
    verdict.channel = s3_channel;
    verdict.seq     = s3_seq;
    verdict.count   = s3_count;
    verdict.sync    = s3_sync;
    verdict.skipped = 32'(s3_skipped);
    verdict.base    = s3_synced ? s3_word.base : '0;
    verdict.synced  = s3_synced;
  end

  assign verdict_valid = s3_valid;

  // CORE ACTIVITY
  // The stage valids are free flops that open the next stage's gate, so a
  // change of one also wakes the core at the edge after.
  logic wake_seen;

  assign clock_request = !rst_n || start || s1_valid || s2_valid || ram_clock_enable;

  always_ff @(posedge clk_free) begin
    wake_seen <= clock_request || start != s1_valid || s1_valid != s2_valid || s2_valid != s3_valid;
  end

  assign wake = wake_seen;

  // ASSERTIONS
  logic checks_active;

  assign checks_active = rst_n && check_enable;

  // RAM port and grants
  assert property (@(posedge clk_free) disable iff (!checks_active) !(ram_read && write_now));
  assert property (@(posedge clk_free) disable iff (!checks_active) !ram_ce || ram_clock_enable);
  assert property (@(posedge clk_free) disable iff (!checks_active) (grant & ~req_valid) == '0);
  assert property (@(posedge clk_free) disable iff (!checks_active) (grant & (grant - 1'b1)) == '0);

  // one verdict per grant
  assert property (@(posedge clk_free) disable iff (!checks_active)
                   verdict_valid == ($past(start, 3) && $past(rst_n, 2) && $past(rst_n, 1)));

  // window words
  assert property (@(posedge clk_free) disable iff (!checks_active) !s1_valid || stop_found);
  assert property (@(posedge clk_free) disable iff (!checks_active) !(s2_valid && s2_synced) || !s2_word.bitmap[0]);
  assert property (@(posedge clk_free) disable iff (!checks_active) !(s3_valid && s3_write) || !s3_word.bitmap[0]);

endmodule
