// Lane lines into the four buffer banks, and the end of each packet.
module arb_buffer_writer import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                          clk,
  input  logic                          clk_free,
  input  logic                          rst_n,
  input  logic                          check_enable, // assertions only
  input  logic                          test_enable,
  output logic                          clock_request,
  output logic                          wake,

  // lane readers
  input  logic [LANES-1:0]              line_valid,
  input  line_t                         line [LANES],
  output logic [LANES-1:0]              line_ready,
  input  logic [LANES-1:0]              end_valid,
  input  packet_end_e                   end_kind [LANES],
  output logic [LANES-1:0]              end_ready,
  input  logic [LANES-1:0]              record_closed,

  // packets accepted one cycle earlier
  input  accepted_t                     accepted,

  // block allocation
  input  logic [BLOCK_W-1:0]            alloc_block,
  input  logic                          alloc_available,
  output logic                          alloc_take,

  // free-list RAM writes
  output logic                          link_write,
  output logic [BLOCK_W-1:0]            link_write_addr,
  output record_t                       link_write_data,

  // packet ends
  output end_event_t                    end_event,
  output logic [RESERVE_W-1:0]          known_unused,        // reservation that closed packets no longer need
  output logic [RESERVE_W-1:0]          known_unused_early,
  output logic                          loss_valid,
  output logic [CH_W-1:0]               loss_channel,
  output logic [31:0]                   loss_seq,
  output logic [15:0]                   loss_count,

  // write progress for the release side
  output progress_t [LANES-1:0]         progress,
  output run_t [LANES-1:0]              current_run,
  output logic [LANES-1:0]              waiting_valid,
  output logic [LANES-1:0][BLOCK_W-1:0] waiting_head,
  output run_t [LANES-1:0]              waiting_run,
  output waiting_line_t [LANES-1:0]     waiting_line,
  input  logic [1:0]                    bypass_lane,
  output logic [127:0]                  bypass_data,

  // bank ports
  input  logic [BANKS-1:0]              read_enable,
  input  logic [BLOCK_W-1:0]            read_addr,
  output logic [BANKS-1:0]              bank_writing,
  output logic [BANKS-1:0][127:0]       bank_rdata
);

  // Record of the packet a lane is writing.
  typedef struct packed {
    logic               valid;
    queue_e             queued_in;
    logic [CH_W-1:0]    channel;
    logic [BLOCK_W-1:0] head;
    logic [STAMP_W-1:0] stamp;
    logic [BLOCK_W-1:0] link;                // second block
    logic [BLOCK_W-1:0] block;               // block being filled
    logic [INDEX_W:0]   blocks;
    logic [LINE_W-1:0]  lines;
    logic               newest_last;
    logic               newest_two;
    logic [2:0]         newest_empty;
    logic               newest_error;
    run_t               run;
    logic [31:0]        seq;
    logic [7:0]         count;
  } record_state_t;

  // Bank write register: one line into its bank.
  typedef struct packed {
    logic               valid;
    logic [BLOCK_W-1:0] addr;
    logic [1:0]         lane;
    logic               link_valid;          // the line opens a block: link the previous one
    logic [BLOCK_W-1:0] link_addr;
    logic [BLOCK_W-1:0] link_block;
  } slot_t;

  // UNIT CLOCK
  logic unit_wake;
  logic clk_unit;

  arb_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (unit_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_unit)
  );

  // LANE INPUT REGISTERS
  logic [LANES-1:0] in_valid;
  line_t            in_line [LANES];
  logic [LANES-1:0] capture;
  logic [LANES-1:0] granted;

  assign line_ready = ~in_valid;
  assign capture    = line_valid & line_ready;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= (in_valid & ~granted) | capture;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    logic  clk_input;
    line_t held;

    arb_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture[lane]),
      .test_enable(test_enable),
      .clk_gated  (clk_input)
    );

    always_ff @(posedge clk_input) begin
      held <= line[lane];
    end

    assign in_line[lane] = held;
  end

  // WRITE RECORDS
  // A lane holds the packet being written and at most one accepted packet behind it.
  record_state_t current [LANES];
  record_state_t waiting [LANES];

  logic [LANES-1:0]              wants;
  logic [LANES-1:0][1:0]         target_bank;
  logic [LANES-1:0]              opens_block;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wants[lane]       = in_valid[lane] && current[lane].valid;
      target_bank[lane] = 2'(current[lane].lines) + 2'(current[lane].head);
      opens_block[lane] = current[lane].lines != '0 && current[lane].lines[1:0] == 2'd0;
    end
  end

  // BANK ARBITRATION
  // Each bank takes one line a cycle, chosen round robin among the lanes whose next line
  // falls in it. Only one granted line may open a block, because the free list hands out
  // one block and links one block a cycle.
  logic [BANKS-1:0][1:0] pointer;
  logic [BANKS-1:0]      bank_found;
  logic [BANKS-1:0][1:0] bank_lane;
  logic [BANKS-1:0]      bank_opens;
  logic [BANKS-1:0]      bank_grant;
  logic [1:0]            favour;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_found[bank] = 1'b0;
      bank_lane[bank]  = '0;
      for (int step = 1; step <= LANES; step++) begin
        automatic logic [1:0] lane = pointer[bank] + 2'(step);
        if (!bank_found[bank] && wants[lane] && target_bank[lane] == 2'(bank)
            && (!opens_block[lane] || alloc_available)) begin
          bank_found[bank] = 1'b1;
          bank_lane[bank]  = lane;
        end
      end
      bank_opens[bank] = bank_found[bank] && opens_block[bank_lane[bank]];
    end

    // one block opening a cycle, first bank from the favoured one
    bank_grant = bank_found & ~bank_opens;
    begin
      automatic logic taken = 1'b0;
      for (int step = 0; step < BANKS; step++) begin
        automatic logic [1:0] bank = favour + 2'(step);
        if (bank_opens[bank] && !taken) begin
          bank_grant[bank] = 1'b1;
          taken            = 1'b1;
        end
      end
    end

    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_grant[bank]) begin
        granted[bank_lane[bank]] = 1'b1;
      end
    end
    alloc_take = |(bank_grant & bank_opens);
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      pointer <= '0;
      favour  <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_grant[bank]) begin
          pointer[bank] <= bank_lane[bank];
        end
      end
      if (alloc_take) begin
        favour <= favour + 1'b1;
      end
    end
  end

  // KNOWN LENGTHS
  // Once the reader holds all beats of a lane's oldest packet, the lines still on their way
  // open at most one more block, so the rest of the reservation is reported before the end
  // is taken. Without this a lane's next header can be judged while the previous packet
  // still holds all 24 blocks.
  always_comb begin
    known_unused       = '0;
    known_unused_early = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic [INDEX_W:0] needed;
      automatic logic [INDEX_W:0] spare;
      needed = current[lane].blocks + (INDEX_W + 1)'(!current[lane].newest_last);
      spare  = current[lane].valid && record_closed[lane] && needed < (INDEX_W + 1)'(MAX_BLOCKS)
               ? (INDEX_W + 1)'(MAX_BLOCKS) - needed : '0;
      known_unused = known_unused + RESERVE_W'(spare);
      if (current[lane].queued_in == QUEUE_EARLY) begin
        known_unused_early = known_unused_early + RESERVE_W'(spare);
      end
    end
  end

  // lines offered for bypass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      waiting_line[lane].valid = wants[lane];
      waiting_line[lane].index = current[lane].lines;
      waiting_line[lane].last  = in_line[lane].last;
      waiting_line[lane].two   = in_line[lane].two;
      waiting_line[lane].empty = in_line[lane].empty;
      waiting_line[lane].error = in_line[lane].error;
    end
  end

  assign bypass_data = in_line[bypass_lane].data;

  // BANK WRITE REGISTERS
  slot_t [BANKS-1:0]       slot;
  logic [BANKS-1:0][127:0] slot_data;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        automatic logic [1:0] lane = bank_lane[bank];
        slot[bank].valid      <= bank_grant[bank];
        slot[bank].addr       <= opens_block[lane] ? alloc_block : current[lane].block;
        slot[bank].lane       <= lane;
        slot[bank].link_valid <= bank_grant[bank] && opens_block[lane];
        slot[bank].link_addr  <= current[lane].block;
        slot[bank].link_block <= alloc_block;
      end
    end
  end

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0][BLOCK_W-1:0] bank_addr;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic clk_slot;

    arb_clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_grant[bank]),
      .test_enable(test_enable),
      .clk_gated  (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      slot_data[bank] <= in_line[bank_lane[bank]].data;
    end

    assign bank_writing[bank] = slot[bank].valid;
    assign bank_ce[bank]      = bank_writing[bank] || read_enable[bank];
    assign bank_addr[bank]    = bank_writing[bank] ? slot[bank].addr : read_addr;

    arb_ram_bank u_ram (
      .clk        (clk),
      .test_enable(test_enable),
      .ce         (bank_ce[bank]),
      .we         (bank_writing[bank]),
      .addr       (bank_addr[bank]),
      .wdata      (slot_data[bank]),
      .rdata      (bank_rdata[bank])
    );
  end

  // END OF PACKET
  // One packet ends a cycle, in a cycle without a link write, so the record write has the
  // free-list RAM to itself. Its lines must all have left the input register. A discard
  // writes no record, and the free list uses that cycle to join it to the discard walk.
  logic [1:0]       end_pointer;
  logic             end_found;
  logic [1:0]       end_lane;
  logic             link_busy;
  logic [LANES-1:0] can_end;

  logic               link_slot_valid;
  logic [BLOCK_W-1:0] link_slot_addr;
  logic [BLOCK_W-1:0] link_slot_block;

  always_comb begin
    link_slot_valid = 1'b0;
    link_slot_addr  = '0;
    link_slot_block = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (slot[bank].link_valid) begin
        link_slot_valid = 1'b1;
        link_slot_addr  = slot[bank].link_addr;
        link_slot_block = slot[bank].link_block;
      end
    end
  end

  assign link_busy = link_slot_valid;

  logic [BANKS-1:0] link_slots;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      link_slots[bank] = slot[bank].link_valid;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      can_end[lane] = end_valid[lane] && current[lane].valid && !in_valid[lane] && !link_busy;
    end
    end_found = 1'b0;
    end_lane  = '0;
    for (int step = 1; step <= LANES; step++) begin
      automatic logic [1:0] lane = end_pointer + 2'(step);
      if (!end_found && can_end[lane]) begin
        end_found = 1'b1;
        end_lane  = lane;
      end
    end
    end_ready = '0;
    if (end_found) begin
      end_ready[end_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      end_pointer <= '0;
    end else if (end_found) begin
      end_pointer <= end_lane;
    end
  end

  record_state_t ending;
  packet_end_e   ending_kind;

  assign ending      = current[end_lane];
  assign ending_kind = end_kind[end_lane];

  always_comb begin
    end_event             = '0;
    end_event.valid       = end_found;
    end_event.lane        = end_lane;
    end_event.queued_in   = ending.queued_in;
    end_event.discard     = ending_kind == END_DISCARD;
    end_event.error       = ending_kind == END_TRUNCATE || ending.newest_error;
    end_event.channel     = ending.channel;
    end_event.head        = ending.head;
    end_event.stamp       = ending.stamp;
    end_event.link        = ending.link;
    end_event.last_block  = ending.block;
    end_event.blocks      = ending.blocks;
    end_event.lines       = ending.lines;
    end_event.last_two    = ending.newest_two;
    end_event.last_empty  = ending.newest_empty;
    end_event.run         = ending.run;
  end

  // FREE-LIST RAM WRITES
  always_comb begin
    link_write      = link_busy || (end_found && ending_kind != END_DISCARD);
    link_write_addr = link_busy ? link_slot_addr : ending.head;
    link_write_data = '0;
    if (link_busy) begin
      link_write_data.link = link_slot_block;
    end else begin
      link_write_data.link       = ending.link;
      link_write_data.lines      = ending.lines;
      link_write_data.last_two   = ending.newest_two;
      link_write_data.last_empty = ending.newest_empty;
      link_write_data.error      = end_event.error;
      link_write_data.lane       = end_lane;
      link_write_data.run        = ending.run;
    end
  end

  // LOSS REPORT
  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
    end else begin
      loss_valid <= end_found && ending_kind == END_TRUNCATE;
    end
    if (end_found && ending_kind == END_TRUNCATE) begin
      loss_channel <= ending.channel;
      loss_seq     <= ending.seq;
      loss_count   <= 16'(ending.count);
    end
  end

  // RECORD UPDATE
  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        current[lane].valid <= 1'b0;
        waiting[lane].valid <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        automatic record_state_t now_current = current[lane];
        automatic record_state_t now_waiting = waiting[lane];
        automatic record_state_t fresh       = '0;

        // line granted
        if (granted[lane]) begin
          now_current.lines        = current[lane].lines + 1'b1;
          now_current.newest_last  = in_line[lane].last;
          now_current.newest_two   = in_line[lane].two;
          now_current.newest_empty = in_line[lane].empty;
          now_current.newest_error = in_line[lane].error;
          if (opens_block[lane]) begin
            now_current.block  = alloc_block;
            now_current.blocks = current[lane].blocks + 1'b1;
            if (current[lane].lines == LINE_W'(BLOCK_LINES)) begin
              now_current.link = alloc_block;
            end
          end
        end

        // packet ended
        if (end_found && end_lane == 2'(lane)) begin
          now_current = waiting[lane];
          now_waiting.valid = 1'b0;
        end

        // packet accepted
        fresh.valid       = 1'b1;
        fresh.queued_in   = accepted.queued_in;
        fresh.channel     = accepted.channel;
        fresh.head        = accepted.head;
        fresh.stamp       = accepted.stamp;
        fresh.link        = accepted.head;
        fresh.block       = accepted.head;
        fresh.blocks      = 1;
        fresh.run         = accepted.run;
        fresh.seq         = accepted.seq;
        fresh.count       = accepted.count;
        if (accepted.valid && accepted.lane == 2'(lane)) begin
          if (!now_current.valid) begin
            now_current = fresh;
          end else begin
            now_waiting = fresh;
          end
        end

        current[lane] <= now_current;
        waiting[lane] <= now_waiting;
      end
    end
  end

  // PROGRESS
  // A lane has at most one line in the bank write registers, since it offers one line
  // every other cycle.
  logic [LANES-1:0] in_slot;

  always_comb begin
    in_slot = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (slot[bank].valid) begin
        in_slot[slot[bank].lane] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      progress[lane].valid        = current[lane].valid;
      progress[lane].head         = current[lane].head;
      progress[lane].lines        = current[lane].lines;
      progress[lane].in_bank      = current[lane].lines - LINE_W'(in_slot[lane]);
      progress[lane].newest_last  = current[lane].newest_last;
      progress[lane].newest_two   = current[lane].newest_two;
      progress[lane].newest_empty = current[lane].newest_empty;
      progress[lane].newest_error = current[lane].newest_error;
      current_run[lane]           = current[lane].run;
      waiting_valid[lane]         = waiting[lane].valid;
      waiting_head[lane]          = waiting[lane].head;
      waiting_run[lane]           = waiting[lane].run;
    end
  end

  // UNIT ACTIVITY
  // A line, an accepted packet or a lane record keeps the writer clocked. The bank write
  // registers and the loss pulse need one more cycle to clear.
  logic [LANES-1:0] lane_busy;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy[lane] = line_valid[lane] || in_valid[lane] || current[lane].valid;
    end
  end

  assign unit_wake = !rst_n || |lane_busy || accepted.valid || |bank_writing || loss_valid;

  // CORE ACTIVITY
  // Each bank's RAM enable is late, so each bank has a wake flop of its own.
  logic             wake_unit;
  logic [BANKS-1:0] wake_bank;

  assign clock_request = unit_wake || |capture || |bank_grant || |bank_ce;

  always_ff @(posedge clk_free) begin
    wake_unit <= unit_wake || |capture;
    wake_bank <= bank_grant | bank_ce;
  end

  assign wake = wake_unit || |wake_bank;

  // CHECKS
  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!granted[lane] || current[lane].lines < LINE_W'(MAX_LINES)) else $error("packet longer than the buffer allows");
        assert (!(accepted.valid && accepted.lane == 2'(lane) && waiting[lane].valid && !(end_found && end_lane == 2'(lane))))
          else $error("lane has two packets waiting");
        assert (!waiting[lane].valid || current[lane].valid) else $error("waiting record without a current one");
        assert (!(end_found && end_lane == 2'(lane) && end_kind[lane] == END_DISCARD) || current[lane].queued_in == QUEUE_EARLY)
          else $error("discard of a packet that is not early");
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(bank_writing[bank] && read_enable[bank])) else $error("read and write on one bank");
      end
      assert ((link_slots & (link_slots - 1'b1)) == '0) else $error("two links in one cycle");
    end
  end

endmodule
