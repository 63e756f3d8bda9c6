// Lines into two 64-bit output segments, registered, with a skid buffer on dec_ready.
module arb_output_packer import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                        clk,
  input  logic                        clk_free,
  input  logic                        rst_n,
  input  logic                        check_enable, // assertions only
  input  logic                        test_enable,
  output logic                        clock_request,
  output logic                        wake,

  // line slots taken in order by the reader, filled by reads in any order
  input  logic [2:0]                  reserve_count,
  input  line_meta_t [3:0]            reserve_meta,
  input  logic [BANKS-1:0]            read_enable,
  input  logic [BANKS-1:0][2:0]       read_slot,
  input  logic                        fill_bypass,
  input  logic                        fill_blank,
  input  logic [BANKS-1:0][127:0]     bank_rdata,
  input  logic [127:0]                bypass_data,
  output logic [2:0]                  space,
  output logic [2:0]                  tail,
  output logic                        idle,

  // decoder
  output logic                        dec_valid,
  output logic [127:0]                dec_data,
  output logic [1:0]                  dec_sop,
  output logic [1:0]                  dec_eop,
  output logic [5:0]                  dec_empty,
  output logic [1:0]                  dec_error,
  output logic [3:0]                  dec_lane,
  input  logic                        dec_ready,
  output logic                        packet_out
);

  // One beat of an output segment.
  typedef struct packed {
    logic       valid;
    logic       sop;
    logic       eop;
    logic [2:0] empty;
    logic       error;
    logic [1:0] lane;
  } beat_t;

  // Output word without its data.
  typedef struct packed {
    logic       valid;
    beat_t [1:0] beat;
  } word_t;

  // LINE SLOTS
  // Lines wait in a short ordered pool. A read lands the cycle after it is issued, a
  // bypassed or blank line at once. Any bank may fill any slot, so the next packet's
  // first line does not wait behind a line of the same bank, and reads of one block may
  // land out of order.
  logic [SLOTS-1:0]          landed;
  line_meta_t [SLOTS-1:0]    slot_meta;
  logic [SLOTS-1:0][127:0]   slot_data;
  logic [2:0]                head;
  logic [2:0]                count;
  logic [BANKS-1:0]          pending;
  logic [BANKS-1:0][2:0]     pending_slot;
  logic [1:0]                taken;

  function automatic logic [2:0] slot_at(input logic [2:0] base, input logic [2:0] offset);
    logic [3:0] sum;
    sum = 4'(base) + 4'(offset);
    return sum >= 4'(SLOTS) ? 3'(sum - 4'(SLOTS)) : 3'(sum);
  endfunction

  assign space = 3'(SLOTS) - count;

  // slot targets of this cycle
  logic [SLOTS-1:0]          fill_now;
  logic [SLOTS-1:0]          fill_meta;
  logic [SLOTS-1:0][127:0]   fill_data;
  logic [SLOTS-1:0]          fill_read;

  assign tail = slot_at(head, count);

  always_comb begin
    fill_now  = '0;
    fill_meta = '0;
    fill_read = '0;
    for (int k = 0; k < SLOTS; k++) begin
      fill_data[k] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pending[bank] && pending_slot[bank] == 3'(k)) begin
          fill_read[k] = 1'b1;
          fill_data[k] = bank_rdata[bank];
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (32'(reserve_count) > n) begin
        fill_meta[slot_at(tail, 3'(n))] = 1'b1;
      end
    end
    if (fill_bypass) begin
      fill_now[tail]  = 1'b1;
      fill_data[tail] = bypass_data;
    end
    if (fill_blank) begin
      fill_now[tail] = 1'b1;
    end
  end

  // The slot ring runs on the free clock, ahead of the activity gate.
  logic [$bits(head)-1:0]   head_next;
  logic [$bits(count)-1:0]  count_next;
  logic [$bits(landed)-1:0] landed_next;

  always_comb begin
    head_next   = slot_at(head, 3'(taken));
    count_next  = count + reserve_count - 3'(taken);
    landed_next = (landed & ~fill_meta) | fill_read | fill_now;
    for (int k = 0; k < SLOTS; k++) begin
      if (32'(taken) > 0 && slot_at(head, 3'd0) == 3'(k)) begin
        landed_next[k] = 1'b0;
      end
      if (32'(taken) > 1 && slot_at(head, 3'd1) == 3'(k)) begin
        landed_next[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      head    <= '0;
      count   <= '0;
      landed  <= '0;
      pending <= '0;
    end else begin
      head         <= head_next;
      count        <= count_next;
      landed       <= landed_next;
      pending      <= read_enable;
      pending_slot <= read_slot;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic         clk_meta;
    logic         clk_data;
    line_meta_t   meta;
    logic [127:0] data;

    arb_clock_gate u_meta_gate (
      .clk        (clk),
      .enable     (fill_meta[k]),
      .test_enable(test_enable),
      .clk_gated  (clk_meta)
    );

    arb_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (fill_read[k] || fill_now[k]),
      .test_enable(test_enable),
      .clk_gated  (clk_data)
    );

    always_ff @(posedge clk_meta) begin
      for (int n = 0; n < 4; n++) begin
        if (32'(reserve_count) > n && slot_at(tail, 3'(n)) == 3'(k)) begin
          meta <= reserve_meta[n];
        end
      end
    end

    always_ff @(posedge clk_data) begin
      data <= fill_data[k];
    end

    assign slot_meta[k] = meta;
    assign slot_data[k] = data;
  end

  // NEXT TWO LINES
  logic [1:0]        line_valid;
  line_meta_t [1:0]  line_meta;
  logic [1:0][127:0] line_data;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      automatic logic [2:0] at = slot_at(head, 3'(k));
      line_valid[k] = 1'b0;
      line_meta[k]  = '0;
      line_data[k]  = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (at == 3'(slot)) begin
          line_valid[k] = 32'(count) > k && landed[slot];
          line_meta[k]  = slot_meta[slot];
          line_data[k]  = slot_data[slot];
        end
      end
    end
  end

  // PACKING
  // A word ends a packet in segment 0 and may start the next one in segment 1. The second
  // beat of that line waits in the carry register for the next word.
  logic        carry_valid;
  beat_t       carry;
  logic [63:0] carry_data;

  word_t        word;
  logic [127:0] word_data;
  logic         formed;
  logic [1:0]   take;
  logic         carry_next_valid;
  beat_t        carry_next;
  logic [63:0]  carry_next_data;
  logic         push;
  logic         skid_valid;
  logic         clk_words;
  word_t        out_word;
  logic [7:0]   delivered;

  function automatic beat_t first_beat(input line_meta_t meta);
    beat_t beat;
    beat       = '0;
    beat.valid = 1'b1;
    beat.sop   = meta.first;
    beat.eop   = meta.last && !meta.two;
    beat.lane  = meta.lane;
    if (beat.eop) begin
      beat.empty = meta.empty;
      beat.error = meta.error;
    end
    return beat;
  endfunction

  function automatic beat_t second_beat(input line_meta_t meta);
    beat_t beat;
    beat       = '0;
    beat.valid = 1'b1;
    beat.eop   = meta.last;
    beat.lane  = meta.lane;
    if (beat.eop) begin
      beat.empty = meta.empty;
      beat.error = meta.error;
    end
    return beat;
  endfunction

  always_comb begin
    word             = '0;
    word_data        = '0;
    formed           = 1'b0;
    take             = '0;
    carry_next_valid = 1'b0;
    carry_next       = '0;
    carry_next_data  = line_data[0][127:64];

    if (carry_valid) begin
      word.beat[0]     = carry;
      word_data[63:0]  = carry_data;
      if (carry.eop) begin
        formed = 1'b1;
        if (line_valid[0] && line_meta[0].first) begin
          take[0]           = 1'b1;
          word.beat[1]      = first_beat(line_meta[0]);
          word_data[127:64] = line_data[0][63:0];
          carry_next_valid  = line_meta[0].two;
          carry_next        = second_beat(line_meta[0]);
        end
      end else if (line_valid[0]) begin
        formed            = 1'b1;
        take[0]           = 1'b1;
        word.beat[1]      = first_beat(line_meta[0]);
        word_data[127:64] = line_data[0][63:0];
        carry_next_valid  = line_meta[0].two;
        carry_next        = second_beat(line_meta[0]);
      end
    end else if (line_valid[0]) begin
      formed          = 1'b1;
      take[0]         = 1'b1;
      word.beat[0]    = first_beat(line_meta[0]);
      word_data[63:0] = line_data[0][63:0];
      if (line_meta[0].two) begin
        word.beat[1]      = second_beat(line_meta[0]);
        word_data[127:64] = line_data[0][127:64];
      end else if (line_valid[1] && line_meta[1].first) begin
        take[1]           = 1'b1;
        word.beat[1]      = first_beat(line_meta[1]);
        word_data[127:64] = line_data[1][63:0];
        carry_next_valid  = line_meta[1].two;
        carry_next        = second_beat(line_meta[1]);
        carry_next_data   = line_data[1][127:64];
      end
    end
    word.valid = formed;
  end

  assign push  = formed && !skid_valid;
  assign taken = push ? 2'(take[0]) + 2'(take[1]) : 2'd0;

  // The word control runs only while lines wait or words and packet counts are
  // still on their way out. An empty out_word is all zero, so it holds too.
  logic word_wake;

  assign word_wake = !rst_n || count != '0 || carry_valid || out_word.valid || skid_valid || delivered != '0
                     || packet_out;

  arb_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_words)
  );

  always_ff @(posedge clk_words) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (push) begin
      carry_valid <= carry_next_valid;
    end
  end

  logic clk_carry;

  arb_clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (push && carry_next_valid),
    .test_enable(test_enable),
    .clk_gated  (clk_carry)
  );

  always_ff @(posedge clk_carry) begin
    carry      <= carry_next;
    carry_data <= carry_next_data;
  end

  assign idle = count == '0 && !carry_valid;

  // OUTPUT REGISTER AND SKID BUFFER
  // dec_ready only selects which register loads; the word at the pins comes from a flop.
  logic [127:0] out_data;
  word_t        skid_word;
  logic [127:0] skid_data;
  logic         out_load;
  logic         skid_load;

  assign out_load  = !out_word.valid || dec_ready;
  assign skid_load = !out_load && push;

  always_ff @(posedge clk_words) begin
    if (!rst_n) begin
      out_word   <= '0;
      skid_word  <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_word   <= skid_valid ? skid_word : (push ? word : '0);
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_word  <= word;
        skid_valid <= 1'b1;
      end
    end
  end

  logic clk_out;
  logic clk_skid;

  arb_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load && (skid_valid || push)),
    .test_enable(test_enable),
    .clk_gated  (clk_out)
  );

  arb_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_enable),
    .clk_gated  (clk_skid)
  );

  always_ff @(posedge clk_out) begin
    out_data <= skid_valid ? skid_data : word_data;
  end

  always_ff @(posedge clk_skid) begin
    skid_data <= word_data;
  end

  assign dec_valid = out_word.valid;
  assign dec_data  = out_data;
  assign dec_sop   = {out_word.beat[1].sop, out_word.beat[0].sop};
  assign dec_eop   = {out_word.beat[1].eop, out_word.beat[0].eop};
  assign dec_empty = {out_word.beat[1].empty, out_word.beat[0].empty};
  assign dec_error = {out_word.beat[1].error, out_word.beat[0].error};
  assign dec_lane  = {out_word.beat[1].lane, out_word.beat[0].lane};

  // DELIVERED PACKETS
  // Packets are counted as their last beat enters the output registers, so that dec_ready
  // drives nothing but register enables. A word can end two packets, so the pulses are
  // counted out one a cycle.
  logic [1:0] ended;

  assign ended = push ? 2'(word.beat[0].eop) + 2'(word.beat[1].eop) : 2'd0;

  always_ff @(posedge clk_words) begin
    if (!rst_n) begin
      delivered  <= '0;
      packet_out <= 1'b0;
    end else begin
      delivered  <= delivered + 8'(ended) - 8'(delivered != '0);
      packet_out <= delivered != '0;
    end
  end

  // CORE ACTIVITY
  // The slot ring's flops are read by the gate enables, so a change of one
  // wakes the core at the edge after. The carry, output and skid gates open
  // only on push or a held skid word, so the wake flop takes push in their
  // place and stays clear of dec_ready, whose input budget leaves no room for
  // the path.
  logic wake_seen;

  assign clock_request = |fill_meta || |fill_read || |fill_now || word_wake || (push && carry_next_valid)
                         || (out_load && (skid_valid || push)) || skid_load;

  always_ff @(posedge clk_free) begin
    wake_seen <= |fill_meta || |fill_read || |fill_now || word_wake || push || head_next != head
                 || count_next != count || landed_next != landed || read_enable != pending
                 || read_slot != pending_slot;
  end

  assign wake = wake_seen;

  // CHECKS
  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      assert (!(carry_valid && !carry.eop && line_valid[0] && line_meta[0].first)) else $error("packet starts inside another");
      assert (32'(reserve_count) <= 32'(space)) else $error("line slots overfilled");
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!pending[bank] || !landed[pending_slot[bank]]) else $error("read into a filled slot");
      end
      assert (!(dec_valid && !dec_eop[0] && !out_word.beat[1].valid)) else $error("segment 1 empty inside a packet");
      assert (delivered != 8'hff) else $error("delivered packet count overflow");
    end
  end

endmodule
