class arb_packet;

  // CONTENT
  int        lane;
  int        channel;
  bit [31:0] seq;
  int        count;
  int        beats;
  int        empty;                    // unused bytes of the end beat
  int        frame = 0;

  // SENDING
  int        gap = 0;                  // idle lane cycles ahead of the packet
  int        send_beats;               // fewer than beats cuts the packet short
  bit        orphan = 0;               // beats without start or end bits

  // BOOKKEEPING
  int        verdict = -1;             // arb_ref_model::verdict_e once classified
  int        state = 0;                // STATE_* below
  bit        early = 0;
  bit        ring = 0;                 // holds a ring slot (not chained)
  bit        truncated = 0;            // must leave with dec_error
  int        beats_sampled = 0;        // beats the lane has taken so far
  int        stamp = 0;
  realtime   header_time;
  realtime   last_time;                // last beat taken by the lane

  localparam int STATE_NEW       = 0;
  localparam int STATE_WRITING   = 1;
  localparam int STATE_COMPLETE  = 2;
  localparam int STATE_DELIVERED = 3;
  localparam int STATE_DROPPED   = 4;

  function new(int channel, bit [31:0] seq, int count, int beats, int lane = 0);
    this.channel = channel;
    this.seq     = seq;
    this.count   = count;
    this.beats   = beats;
    this.lane    = lane;
    this.send_beats = beats;
    this.empty   = beats > 1 ? int'(mix({8'(channel), seq, 16'(count), 8'hE5}) % 8) : 0;
  endfunction

  function arb_packet copy(int lane);
    arb_packet other = new(channel, seq, count, beats, lane);
    other.empty = empty;
    return other;
  endfunction

  static function bit [63:0] mix(bit [63:0] value);
    value = value ^ (value >> 30);
    value = value * 64'hBF58476D1CE4E5B9;
    value = value ^ (value >> 27);
    value = value * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // Every copy of a packet carries the same bytes, so the key alone fixes the payload.
  function bit [55:0] key();
    return {8'(channel), 16'(count), seq};
  endfunction

  function bit [63:0] beat(int index);
    bit [63:0] word = mix({key(), 8'(index)});
    if (index == 0) begin
      return {word[63:56], 8'(channel), 16'(count), seq};
    end
    return word;
  endfunction

  // Bytes 7 down to 8-empty of the end beat carry nothing.
  function bit [63:0] used_mask(int index);
    if (index != beats - 1 || empty == 0) begin
      return '1;
    end
    return 64'hFFFF_FFFF_FFFF_FFFF >> (8 * empty);
  endfunction

  function bit [7:0] control(int index);
    bit [7:0] value = '0;
    if (orphan) begin
      return value;
    end
    value[0] = (index == 0);
    value[1] = (index == beats - 1);
    if (index == beats - 1) begin
      value[4:2] = 3'(empty);
    end
    if (index == 0) begin
      value[7:5] = 3'(frame);
    end
    return value;
  endfunction

  function int lines();
    return (beats + 1) / 2;
  endfunction

  function int blocks();
    return (lines() + 3) / 4;
  endfunction

  // Blocks in use once the packet has stopped, whole or truncated.
  function int held_blocks();
    int written = truncated ? beats_sampled : beats;
    int used    = ((written + 1) / 2 + 3) / 4;
    return used > 0 ? used : 1;
  endfunction

  function string name();
    return $sformatf("ch %0d seq %0d n %0d (%0d beats, lane %0d)", channel, seq, count, beats, lane);
  endfunction

endclass
