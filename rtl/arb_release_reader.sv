// Line reads of the packet being released, behind its writer when it is still in flight.
module arb_release_reader import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           check_enable, // assertions only

  // packets in release order
  input  logic                           packet_valid,
  input  packet_t                        packet,
  output logic                           packet_take,
  input  logic                           cut_valid,
  input  logic [1:0]                     cut_lane,
  input  logic [BLOCK_W-1:0]             cut_head,

  // writer
  input  progress_t [LANES-1:0]          progress,
  input  waiting_line_t [LANES-1:0]      waiting_line,
  input  logic [BANKS-1:0]               bank_writing,
  input  end_event_t                     end_event,

  // bank reads
  output logic [BANKS-1:0]               read_enable,
  output logic [BLOCK_W-1:0]             read_addr,

  // line slots of the packer
  input  logic [2:0]                     space,
  input  logic [2:0]                     tail,
  output logic [2:0]                     reserve_count,
  output line_meta_t [3:0]               reserve_meta,
  output logic [BANKS-1:0][2:0]          read_slot,
  output logic                           fill_bypass,
  output logic                           fill_blank,
  output logic [1:0]                     bypass_lane,

  // free list
  output logic [1:0]                     release_free,
  output logic [1:0][BLOCK_W-1:0]        release_block,
  output logic                           release_early,
  output logic                           link_read,
  output logic [BLOCK_W-1:0]             link_addr,
  input  logic                           link_grant,
  input  logic                           link_data_valid,
  input  record_t                        link_data,

  // lane readers
  output logic [LANES-1:0]               hold_cut,

  output logic                           idle
);

  // Lines of the current block take packer slots in order, and are then read in any
  // order as their banks come free of writes. A block's four lines lie in four banks.

  function automatic logic [2:0] slot_at(input logic [2:0] base, input logic [2:0] offset);
    logic [3:0] sum;
    sum = 4'(base) + 4'(offset);
    return sum >= 4'(SLOTS) ? 3'(sum - 4'(SLOTS)) : 3'(sum);
  endfunction

  function automatic packet_t snoop(input packet_t queued, input end_event_t ended);
    packet_t result;
    result = queued;
    if (queued.inflight && ended.valid && !ended.discard && ended.head == queued.head) begin
      result.inflight   = 1'b0;
      result.link       = ended.link;
      result.lines      = ended.lines;
      result.last_two   = ended.last_two;
      result.last_empty = ended.last_empty;
      result.error      = ended.error;
    end
    return result;
  endfunction

  // PACKET STATE
  logic               active;
  packet_t            current;
  logic [BLOCK_W-1:0] block;              // block holding the lines of the window
  logic [INDEX_W-1:0] index;              // its position in the packet
  logic               next_known;         // the two blocks after it
  logic [BLOCK_W-1:0] next_block;
  logic               after_known;
  logic [BLOCK_W-1:0] after_block;
  logic               link_wait;
  logic               link_for_after;
  logic [LINE_W-1:0]  line;               // next line to take a slot
  logic [3:0]         unread;             // lines of the window with a slot and no read yet
  logic [3:0][2:0]    window_slot;
  logic               head_held;          // head block kept until the packet has ended
  logic               closed;             // the last line with a slot ends the packet
  logic [8:0]         hold_count;         // cycles waiting on the lane's current packet

  // LINES AVAILABLE
  // Lines of a packet in flight are read once their bank write is done, or copied from the
  // lane's input register while they wait there to be written.
  progress_t          record;
  logic               record_match;
  logic [LINE_W-1:0]  available;
  logic [LINE_W-1:0]  granted_lines;
  logic [LINE_W-1:0]  block_start;
  logic [LINE_W-1:0]  block_end;
  waiting_line_t      pending;

  assign record        = progress[current.lane];
  assign record_match  = record.valid && record.head == current.head;
  assign granted_lines = record_match ? record.lines : '0;
  assign available     = current.inflight ? (record_match ? record.in_bank : '0) : current.lines;
  assign block_start   = LINE_W'({index, 2'b00});
  assign block_end     = block_start + LINE_W'(BLOCK_LINES);
  assign pending       = waiting_line[current.lane];
  assign bypass_lane   = current.lane;

  // SLOT RESERVATION
  logic [3:0]             candidate;
  logic [3:0]             reserve;
  logic [3:0][LINE_W-1:0] candidate_line;
  logic                   bypass;
  logic                   blank;
  line_meta_t [3:0]       candidate_meta;
  logic                   closes;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      candidate_line[n] = line + LINE_W'(n);
      candidate[n]      = active && candidate_line[n] < block_end && candidate_line[n] < available
                          && 32'(space) > n;
    end
    for (int n = 0; n < 4; n++) begin
      automatic logic earlier = 1'b1;
      for (int k = 0; k < n; k++) begin
        earlier = earlier && candidate[k];
      end
      reserve[n] = earlier && candidate[n];
    end

    bypass = active && current.inflight && record_match && line < block_end && line >= available
             && pending.valid && pending.index == line && space != '0;

    // A packet truncated after its newest line had already left as an ordinary line
    // is closed by one extra beat that carries the error.
    blank = active && !current.inflight && current.lines != '0 && line == current.lines && !closed
            && unread == '0 && space != '0;

    reserve_count = bypass || blank ? 3'd1 : 3'(reserve[0]) + 3'(reserve[1]) + 3'(reserve[2]) + 3'(reserve[3]);
  end

  // line descriptions
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      automatic logic [LINE_W-1:0] at = candidate_line[n];
      automatic logic last;
      candidate_meta[n]       = '0;
      candidate_meta[n].first = at == '0;
      candidate_meta[n].lane  = current.lane;
      if (!current.inflight) begin
        last = at == current.lines - 1'b1;
        candidate_meta[n].two = !last || current.last_two;
        if (last) begin
          candidate_meta[n].empty = current.last_empty;
          candidate_meta[n].error = current.error;
        end
      end else if (bypass) begin
        last = pending.last || !pending.two;
        candidate_meta[n].two = pending.two;
        if (last) begin
          candidate_meta[n].empty = pending.empty;
          candidate_meta[n].error = pending.error;
        end
      end else if (at == granted_lines - 1'b1) begin
        last = record.newest_last || !record.newest_two;
        candidate_meta[n].two = record.newest_two;
        if (last) begin
          candidate_meta[n].empty = record.newest_empty;
          candidate_meta[n].error = record.newest_error;
        end
      end else begin
        last = 1'b0;
        candidate_meta[n].two = 1'b1;
      end
      candidate_meta[n].last = last;
    end
    if (blank) begin
      candidate_meta[0]       = '0;
      candidate_meta[0].last  = 1'b1;
      candidate_meta[0].empty = 3'd7;
      candidate_meta[0].error = 1'b1;
      candidate_meta[0].lane  = current.lane;
    end
    closes = closed;
    for (int n = 0; n < 4; n++) begin
      if (32'(reserve_count) == n + 1) begin
        closes = candidate_meta[n].last;
      end
    end
  end

  assign reserve_meta = candidate_meta;
  assign fill_bypass  = bypass;
  assign fill_blank   = blank;

  // READS
  // Window position w holds line block_start + w in bank (w + head) mod 4.
  logic [3:0]       wanted;
  logic [3:0][2:0]  wanted_slot;
  logic [3:0]       reads;
  logic [3:0]       unread_next;
  logic [LINE_W-1:0] line_after;

  assign line_after = line + LINE_W'(reserve_count) - LINE_W'(blank);

  always_comb begin
    wanted      = unread;
    wanted_slot = window_slot;
    if (!bypass && !blank) begin
      for (int n = 0; n < 4; n++) begin
        if (reserve[n]) begin
          automatic logic [1:0] position = 2'(candidate_line[n] - block_start);
          wanted[position]      = 1'b1;
          wanted_slot[position] = slot_at(tail, 3'(n));
        end
      end
    end
    read_enable = '0;
    read_slot   = '0;
    read_addr   = block;
    for (int w = 0; w < 4; w++) begin
      automatic logic [1:0] bank = 2'(w) + 2'(current.head);
      reads[w] = active && wanted[w] && !bank_writing[bank];
      if (reads[w]) begin
        read_enable[bank] = 1'b1;
        read_slot[bank]   = wanted_slot[w];
      end
    end
    unread_next = wanted & ~reads;
  end

  // BLOCKS
  logic finish;
  logic step_block;
  logic link_needed;
  logic after_needed;

  assign finish       = active && !current.inflight && unread_next == '0
                        && (current.lines == '0 || (line_after == current.lines && closes));
  assign step_block   = active && !finish && line_after == block_end && unread_next == '0 && next_known;
  assign link_needed  = active && !next_known && !link_wait
                        && (current.inflight ? available > block_end : current.lines > block_end);
  assign after_needed = active && next_known && !after_known && !link_wait
                        && (current.inflight ? available > block_end + LINE_W'(BLOCK_LINES)
                                             : current.lines > block_end + LINE_W'(BLOCK_LINES));

  assign link_read = link_needed || after_needed;
  assign link_addr = link_needed ? block : next_block;

  // The head block of a packet in flight is held until its end event, whose record
  // write goes to that block.
  always_comb begin
    release_free     = '0;
    release_block[0] = block;
    release_block[1] = current.head;
    release_early    = current.early;
    if (finish) begin
      release_free[0] = 1'b1;
      release_free[1] = head_held && block != current.head;
    end else if (step_block && !(current.inflight && index == '0)) begin
      release_free[0] = 1'b1;
    end
  end

  // HOLD BOUND
  // A packet read behind its writer holds the output until its end, so a lane that stalls or crawls
  // would let the buffer fill behind it. The lane must write a line every 4.5 cycles, 3% under the lane
  // rate, and is cut once it lags by HOLD_SLACK. The flag takes the state after this cycle's end event,
  // so it is low in the cycle after the end, when the lane reader may already be in its next packet.
  logic              hold_restart;
  logic [LINE_W-1:0] hold_lines;
  logic [8:0]        hold_allowed;
  packet_t           after_end;

  assign hold_restart = end_event.valid && end_event.lane == current.lane;
  assign hold_lines   = record.valid ? record.lines : '0;
  assign hold_allowed = {hold_lines, 2'b00} + 9'(hold_lines >> 1) + 9'(HOLD_SLACK);
  assign after_end    = snoop(current, end_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_cut <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        hold_cut[lane] <= active && after_end.inflight && after_end.lane == 2'(lane) && !hold_restart &&
                          hold_count > hold_allowed;
      end
    end
  end

  // NEXT PACKET
  // The next packet waits in a local register, which is refilled from the queue in the
  // cycle it is loaded. Otherwise the reader would stay idle every other cycle on packets
  // of two lines, too slow for one channel on four full lanes at lane phases where writes
  // often hold a bank.
  logic    next_valid;
  logic    next_load;
  packet_t next_packet;
  packet_t loaded;

  assign next_load   = (!active || finish) && !cut_valid && next_valid;
  assign packet_take = packet_valid && (!next_valid || next_load);

  always_comb begin
    if (cut_valid) begin
      loaded          = '0;
      loaded.inflight = 1'b1;
      loaded.lane     = cut_lane;
      loaded.head     = cut_head;
    end else begin
      loaded = snoop(next_packet, end_event);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (packet_take) begin
      next_valid <= 1'b1;
    end else if (next_load) begin
      next_valid <= 1'b0;
    end
    if (packet_take) begin
      next_packet <= snoop(packet, end_event);
    end else begin
      next_packet <= snoop(next_packet, end_event);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if ((!active || finish) && (cut_valid || next_valid)) begin
      active         <= 1'b1;
      current        <= loaded;
      block          <= loaded.head;
      index          <= '0;
      line           <= '0;
      unread         <= '0;
      next_known     <= !loaded.inflight && loaded.lines > LINE_W'(BLOCK_LINES);
      next_block     <= loaded.link;
      after_known    <= 1'b0;
      link_wait      <= 1'b0;
      link_for_after <= 1'b0;
      head_held      <= 1'b0;
      closed         <= 1'b0;
      hold_count     <= '0;
    end else if (finish) begin
      active <= 1'b0;
    end else if (active) begin
      current     <= snoop(current, end_event);
      if (hold_restart) begin
        hold_count <= '0;
      end else if (current.inflight && hold_count != '1) begin
        hold_count <= hold_count + 1'b1;
      end
      line        <= line_after;
      closed      <= closes;
      unread      <= unread_next;
      window_slot <= wanted_slot;
      if (link_read && link_grant) begin
        link_wait      <= 1'b1;
        link_for_after <= after_needed && !step_block;
      end
      if (link_data_valid) begin
        link_wait <= 1'b0;
      end

      // links arriving while the window moves on one block
      if (step_block) begin
        block       <= next_block;
        index       <= index + 1'b1;
        after_known <= 1'b0;
        if (link_data_valid && link_for_after) begin
          next_known <= 1'b1;
          next_block <= link_data.link;
        end else begin
          next_known <= after_known;
          next_block <= after_block;
        end
        if (link_wait && !link_data_valid) begin
          link_for_after <= 1'b0;
        end
        if (current.inflight && index == '0) begin
          head_held <= 1'b1;
        end
      end else if (link_data_valid) begin
        if (link_for_after) begin
          after_known <= 1'b1;
          after_block <= link_data.link;
        end else begin
          next_known <= 1'b1;
          next_block <= link_data.link;
        end
      end
    end
  end

  assign idle = !active && !next_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      assert (!(cut_valid && active)) else $error("cut-through while the reader is busy");
      assert (!(active && current.inflight && record_match && line > granted_lines + LINE_W'(pending.valid)))
        else $error("line taken before it reached the store");
      assert (!(link_data_valid && !link_wait)) else $error("unexpected link");
      assert (!(active && !current.inflight && current.lines > LINE_W'(MAX_LINES))) else $error("record too long");
      assert (32'(reserve_count) <= 32'(space)) else $error("more lines than free slots");
    end
  end

endmodule
