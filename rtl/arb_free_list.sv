// Free blocks, block reservations and the port of the free-list RAM.
module arb_free_list import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                       clk,
  input  logic                       clk_free,
  input  logic                       rst_n,
  input  logic                       check_enable, // assertions only
  input  logic                       test_enable,
  output logic                       clock_request,
  output logic                       wake,
  output logic                       store_ready,

  // head block of a packet at its verdict
  output logic [BLOCK_W-1:0]         head_block,
  output logic                       head_available,
  input  logic                       head_take,
  input  logic                       head_early,

  // further blocks taken by the writer
  output logic [BLOCK_W-1:0]         alloc_block,
  output logic                       alloc_available,
  input  logic                       alloc_take,

  // packet ends and discards
  input  end_event_t                 end_event,
  input  logic [RESERVE_W-1:0]       known_unused,
  input  logic [RESERVE_W-1:0]       known_unused_early,

  // blocks freed by the release engine
  input  logic [1:0]                 release_free,
  input  logic [1:0][BLOCK_W-1:0]    release_block,
  input  logic                       release_early,

  // space for the window tracker
  input  logic                       early_room_next,
  output logic                       inorder_space_ok,
  output logic                       early_space_ok,
  output logic [8:0]                 free_blocks,

  // free-list RAM
  input  logic                       link_write,
  input  logic [BLOCK_W-1:0]         link_write_addr,
  input  record_t                    link_write_data,
  input  logic                       reader_read,
  input  logic [BLOCK_W-1:0]         reader_addr,
  output logic                       reader_grant,
  output logic                       reader_data_valid,
  input  logic                       fetch_read,
  input  logic [BLOCK_W-1:0]         fetch_addr,
  output logic                       fetch_grant,
  output logic                       fetch_data_valid,
  output record_t                    read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [RESERVE_W-1:0] RESERVE = RESERVE_W'(MAX_BLOCKS);

  // Free blocks are kept as a bitmap rather than a chain in the RAM. A search moves one free
  // block a cycle into a short queue that the verdicts and the writer take from, so neither
  // taking nor freeing a block costs a RAM access.

  // UNIT CLOCK
  logic unit_wake;
  logic clk_unit;

  arb_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (unit_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_unit)
  );

  // FREE BITMAP AND ALLOCATION QUEUE
  logic [BLOCKS-1:0]                        free_map;
  logic [QUEUE_DEPTH-1:0][BLOCK_W-1:0]      queue_block;
  logic [$clog2(QUEUE_DEPTH+1)-1:0]         queue_count;
  logic [1:0]                               pops;
  logic [$clog2(QUEUE_DEPTH+1)-1:0]         kept;
  logic                                     refill;
  logic [BLOCK_W-1:0]                       refill_block;
  logic                                     map_any;
  logic [BLOCKS-1:0]                        freed_map;

  // The writer leaves the last queued block to the next verdict unless the bitmap is
  // empty. No verdict can then take one, because fewer than 24 blocks are free.
  assign head_block      = queue_block[0];
  assign head_available  = queue_count != '0;
  assign alloc_block     = head_take ? queue_block[1] : queue_block[0];
  assign alloc_available = queue_count >= 2 || (queue_count == 1 && !map_any);
  assign pops            = 2'(head_take) + 2'(alloc_take);
  assign kept            = queue_count - $bits(queue_count)'(pops);

  // The next free block is found one cycle ahead, in the half of the map that the block
  // now going into the queue is not in, so the search never sees a stale bit. With one
  // half empty the queue fills every other cycle, which still outruns allocation.
  logic               candidate_valid;
  logic [BLOCK_W-1:0] candidate;
  logic               search_high;
  logic [BLOCKS/2-1:0] search_map;
  logic               found;
  logic [BLOCK_W-2:0] found_index;

  assign map_any      = |free_map;
  assign search_high  = candidate_valid ? !candidate[BLOCK_W-1] : !(|free_map[BLOCKS/2-1:0]);
  assign search_map   = search_high ? free_map[BLOCKS-1:BLOCKS/2] : free_map[BLOCKS/2-1:0];
  assign refill       = candidate_valid && kept < $bits(kept)'(QUEUE_DEPTH);
  assign refill_block = candidate;

  always_comb begin
    found       = |search_map;
    found_index = '0;
    for (int i = BLOCKS / 2 - 1; i >= 0; i--) begin
      if (search_map[i]) begin
        found_index = (BLOCK_W - 1)'(i);
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= found;
    end
    candidate <= {search_high, found_index};
  end

  // blocks returned this cycle
  logic                 walker_free;
  logic [BLOCK_W-1:0]   walker_free_block;

  always_comb begin
    freed_map = '0;
    for (int port = 0; port < 2; port++) begin
      if (release_free[port]) begin
        freed_map[release_block[port]] = 1'b1;
      end
    end
    if (walker_free) begin
      freed_map[walker_free_block] = 1'b1;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      free_map    <= '1;
      queue_count <= '0;
    end else begin
      free_map <= (free_map | freed_map) & ~(refill ? (BLOCKS'(1) << refill_block) : '0);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i + 32'(pops) < QUEUE_DEPTH) begin
          queue_block[i] <= queue_block[i + 32'(pops)];
        end
        if (refill && 32'(kept) == i) begin
          queue_block[i] <= refill_block;
        end
      end
      queue_count <= kept + $bits(queue_count)'(refill);
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      store_ready <= 1'b0;
    end else if (queue_count == $bits(queue_count)'(QUEUE_DEPTH)) begin
      store_ready <= 1'b1;
    end
  end

  // BLOCK ACCOUNTING
  // Unreserved free blocks are counted directly. A verdict takes its 24 blocks at once so
  // that the space flags follow it in the next cycle. A block taken by the writer comes out
  // of its packet's reservation and changes nothing here. Freed blocks and the unused part
  // of a reservation come back one cycle late, which only errs on the safe side.
  // A verdict may take its blocks out of a spare that the writer reports but the end has not
  // yet returned, so the count can dip below zero for a few cycles. It is one bit wider than
  // a block count and is compared only once the spare has been added.
  logic [RESERVE_W:0]   unreserved;
  logic [RESERVE_W-1:0] early_blocks;
  logic [RESERVE_W:0]   unreserved_next;
  logic [RESERVE_W-1:0] early_next;
  logic [RESERVE_W-1:0] returned;
  logic [RESERVE_W-1:0] early_returned;
  logic [RESERVE_W-1:0] unused;
  logic [1:0]           freed_count;
  logic [1:0]           early_freed;
  logic                 end_early;

  assign unused      = RESERVE - RESERVE_W'(end_event.blocks);
  assign end_early   = end_event.queued_in == QUEUE_EARLY;
  assign freed_count = 2'(release_free[0]) + 2'(release_free[1]) + 2'(walker_free);
  assign early_freed = (release_early ? 2'(release_free[0]) + 2'(release_free[1]) : 2'd0) + 2'(walker_free);

  always_comb begin
    unreserved_next = unreserved - (head_take ? (RESERVE_W + 1)'(RESERVE) : '0) + (RESERVE_W + 1)'(returned);
    early_next      = early_blocks + (head_take && head_early ? RESERVE : '0) - early_returned;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      unreserved     <= (RESERVE_W + 1)'(BLOCKS);
      early_blocks   <= '0;
      returned       <= '0;
      early_returned <= '0;
    end else begin
      unreserved     <= unreserved_next;
      early_blocks   <= early_next;
      returned       <= RESERVE_W'(freed_count) + (end_event.valid ? unused : '0);
      early_returned <= RESERVE_W'(early_freed) + (end_event.valid && end_early ? unused : '0);
    end
  end

  // The space flags stay on the free clock, because the early table's room can change
  // while this unit is idle. The writer's known unused reservation counts as free until
  // the end returns it, and it drops out in the cycle the return arrives.
  logic                 inorder_space_next;
  logic                 early_space_next;
  logic [RESERVE_W:0]   space_next;
  logic [RESERVE_W-1:0] early_space_held;
  logic [RESERVE_W-1:0] free_blocks_next;

  assign space_next         = unreserved_next + (RESERVE_W + 1)'(known_unused);
  assign early_space_held   = early_next - known_unused_early;
  assign inorder_space_next = space_next >= (RESERVE_W + 1)'(RESERVE);
  assign early_space_next   = space_next >= (RESERVE_W + 1)'(RESERVE)
                              && early_space_held + RESERVE <= RESERVE_W'(EARLY_BLOCKS) && early_room_next;
  assign free_blocks_next   = RESERVE_W'(space_next);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      inorder_space_ok <= 1'b0;
      early_space_ok   <= 1'b0;
      free_blocks      <= '0;
    end else begin
      inorder_space_ok <= inorder_space_next;
      early_space_ok   <= early_space_next;
      free_blocks      <= free_blocks_next;
    end
  end

  // DISCARD WALKER
  // An unmarked early packet is freed block by block along its links. A block is freed in
  // the cycle its link is read, and the last block when the walk reaches it.
  // A discard that ends during a walk is joined to it: its head block is written into the
  // link of the walk's last block, which the walk has not read yet, and the walk then ends
  // at the new packet's last block. A discard therefore never waits for the walker, and the
  // early share bounds the walk to 48 blocks.
  logic               walker_active;
  logic               walker_wait;
  logic [BLOCK_W-1:0] walker_current;
  logic [BLOCK_W-1:0] walker_last;
  logic               walker_read;
  logic               walker_grant;
  logic               walker_data_valid;
  logic               walker_at_last;
  logic               walker_ending;
  logic               discard;
  logic               join_walk;

  assign walker_at_last    = walker_current == walker_last;
  assign walker_ending     = walker_active && !walker_wait && walker_at_last;
  assign walker_read       = walker_active && !walker_wait && !walker_at_last;
  assign walker_free       = walker_grant || walker_ending;
  assign walker_free_block = walker_current;
  assign discard           = end_event.valid && end_event.discard;
  assign join_walk         = discard && walker_active && !walker_ending;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
      walker_wait   <= 1'b0;
    end else if (discard && !join_walk) begin
      walker_active  <= 1'b1;
      walker_wait    <= 1'b0;
      walker_current <= end_event.head;
      walker_last    <= end_event.last_block;
    end else if (walker_active) begin
      if (walker_grant) begin
        walker_wait <= 1'b1;
      end
      if (walker_data_valid) begin
        walker_wait    <= 1'b0;
        walker_current <= read_data.link;
      end
      if (join_walk) begin
        walker_last <= end_event.last_block;
      end else if (walker_ending) begin
        walker_active <= 1'b0;
      end
    end
  end

  // LINK RAM PORT
  // Writes never wait. Reads are served in the order reader, fetch, walker.
  logic               ram_write;
  logic               ram_ce;
  logic [BLOCK_W-1:0] ram_addr;
  record_t            ram_wdata;
  logic [31:0]        ram_rdata;
  logic [2:0]         read_owner;

  always_comb begin
    ram_write      = link_write || join_walk;
    ram_wdata      = link_write_data;
    if (join_walk) begin
      ram_wdata.link = end_event.head;
    end
    reader_grant = !ram_write && reader_read;
    fetch_grant  = !ram_write && !reader_read && fetch_read;
    walker_grant = !ram_write && !reader_read && !fetch_read && walker_read;
    ram_ce       = ram_write || reader_read || fetch_read || walker_read;
    ram_addr     = join_walk    ? walker_last     :
                   link_write   ? link_write_addr :
                   reader_read  ? reader_addr     :
                   fetch_read   ? fetch_addr      : walker_current;
  end

  arb_ram_link u_ram (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (ram_ce),
    .we         (ram_write),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (ram_rdata)
  );

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      read_owner <= '0;
    end else begin
      read_owner <= {walker_grant, fetch_grant, reader_grant};
    end
  end

  assign read_data         = record_t'(ram_rdata);
  assign reader_data_valid = read_owner[0];
  assign fetch_data_valid  = read_owner[1];
  assign walker_data_valid = read_owner[2];

  // UNIT ACTIVITY
  // The list is still once its queue is full and no block is taken, freed or returned. The
  // search then only swaps between the halves of the map, so stopping it loses nothing.
  assign unit_wake = !rst_n || !store_ready || queue_count != $bits(queue_count)'(QUEUE_DEPTH) || head_take
                     || alloc_take || end_event.valid || |release_free || walker_active || returned != '0
                     || reader_read || fetch_read || read_owner != '0;

  // CHECKS
  // CORE ACTIVITY
  // The space flags are free flops read by other units' gate enables, so a
  // change of one wakes the core at the edge after.
  logic wake_seen;

  assign clock_request = unit_wake || ram_ce;

  always_ff @(posedge clk_free) begin
    wake_seen <= clock_request || !rst_n || inorder_space_next != inorder_space_ok
                 || early_space_next != early_space_ok || free_blocks_next != free_blocks;
  end

  assign wake = wake_seen;

  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      assert (!head_take || head_available) else $error("head block taken from an empty queue");
      assert (!alloc_take || alloc_available) else $error("block taken from an empty queue");
      assert (!(head_take && alloc_take && queue_count < 2)) else $error("last block taken twice");
      assert ((free_map & freed_map) == '0) else $error("block freed twice");
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        assert (32'(queue_count) <= i || !freed_map[queue_block[i]]) else $error("queued block freed");
      end
      assert (space_next <= (RESERVE_W + 1)'(BLOCKS)) else $error("more blocks reserved than free");
      assert (known_unused_early <= early_next) else $error("more early blocks returned than held");
      assert (!(join_walk && link_write)) else $error("discard joined in a cycle with a link write");
      assert (!(walker_active && walker_wait && walker_at_last)) else $error("walker read the last block");
    end
  end

endmodule
