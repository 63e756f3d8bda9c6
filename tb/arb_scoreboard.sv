class arb_scoreboard;

  typedef struct {
    bit [55:0] key;
    int        channel;
    bit [31:0] seq;
    int        length;
    bit        error;
    int        lane;
    realtime   start_time;
    realtime   end_time;
  } outcome_t;

  localparam int MAX_BEATS = 192;

  arb_ref_model model;

  // SENT PACKETS
  arb_packet catalogue [bit [55:0]];
  bit [3:0]  sent_lanes[bit [55:0]];

  // CHECKING MODES
  bit strict = 1;                       // lane of the copy taken must match the model

  // ASSEMBLY
  bit          in_packet = 0;
  logic [63:0] beats[$];
  int          packet_lane = 0;
  realtime     packet_start;

  // RESULTS
  int       errors = 0;
  int       words = 0;
  int       packets = 0;
  outcome_t outcomes[$];

  function new(arb_ref_model model);
    this.model = model;
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR output: %s", $realtime, text);
    end
  endfunction

  // Every copy is registered when its header is taken, with the lane that carried it.
  function void sent(arb_packet packet);
    bit [55:0] key = packet.key();
    if (!catalogue.exists(key)) begin
      catalogue[key]  = packet;
      sent_lanes[key] = 0;
    end else if (catalogue[key].beats != packet.beats || catalogue[key].empty != packet.empty) begin
      $display("%0t ERROR bench: two packets share key of %s", $realtime, packet.name());
      errors++;
    end
    sent_lanes[key][packet.lane] = 1;
  endfunction

  function void reset();
    in_packet = 0;
    beats.delete();
  endfunction

  // OUTPUT WORDS
  function void take_word(logic [127:0] data, logic [1:0] sop, logic [1:0] eop, logic [5:0] empty,
                          logic [1:0] error, logic [3:0] lane, realtime now);
    words++;
    if ($isunknown({sop, eop})) begin
      fail($sformatf("unknown sop/eop %b/%b", sop, eop));
      return;
    end
    take_beat(data[63:0], sop[0], eop[0], empty[2:0], error[0], lane[1:0], now);
    if (!eop[0] && sop[1]) begin
      fail("segment 1 starts a packet while segment 0 has not ended one");
    end
    if (!eop[0] || sop[1]) begin
      take_beat(data[127:64], sop[1], eop[1], empty[5:3], error[1], lane[3:2], now);
    end
  endfunction

  function void take_beat(logic [63:0] data, logic sop, logic eop, logic [2:0] empty, logic error,
                          logic [1:0] lane, realtime now);
    if (sop) begin
      if (in_packet) begin
        fail("start of packet before the previous one ended");
      end
      in_packet    = 1;
      beats.delete();
      packet_lane  = lane;
      packet_start = now;
    end else if (!in_packet) begin
      fail("beat outside a packet");
      return;
    end else if (lane !== 2'(packet_lane)) begin
      fail("dec_lane changed inside a packet");
    end
    beats.push_back(data);
    if (eop) begin
      finish(empty, error, now);
      in_packet = 0;
    end
  endfunction

  function void finish(logic [2:0] empty, logic error, realtime now);
    logic [63:0] header = beats[0];
    bit [55:0]   key;
    int          taken;
    arb_packet   definition;
    arb_packet   accepted;
    outcome_t    outcome;
    string       problem;
    int          channel;
    if ($isunknown(header[55:0]) || $isunknown(error)) begin
      fail($sformatf("unknown header or error bit, header %h", header));
      return;
    end
    key     = header[55:0];
    channel = header[55:48];
    if (!catalogue.exists(key)) begin
      fail($sformatf("packet never sent: ch %0d seq %0d n %0d", channel, header[31:0], header[47:32]));
      return;
    end
    definition = catalogue[key];
    packets++;

    // Content and length. A truncated packet whose last beat had already left is closed by one extra beat
    // of zero data with 7 unused bytes.
    taken = beats.size();
    if (error && taken > 1 && beats[taken - 1] === 64'h0 && empty === 3'd7) begin
      taken--;
    end
    if (error) begin
      if (taken > definition.beats) begin
        fail($sformatf("truncated %s has %0d beats", definition.name(), taken));
      end
      if (taken > MAX_BEATS) begin
        fail($sformatf("truncated %s kept %0d beats, more than the %0d a packet may have", definition.name(),
                       taken, MAX_BEATS));
      end
    end else begin
      if (beats.size() != definition.beats) begin
        fail($sformatf("%s left with %0d beats", definition.name(), beats.size()));
      end
      if (empty !== 3'(definition.empty)) begin
        fail($sformatf("%s left with %0d unused bytes, sent %0d", definition.name(), empty, definition.empty));
      end
    end
    for (int index = 0; index < taken && index < definition.beats; index++) begin
      bit [63:0] mask = error ? 64'hFFFF_FFFF_FFFF_FFFF : definition.used_mask(index);
      if ((beats[index] & mask) !== (definition.beat(index) & mask)) begin
        fail($sformatf("%s beat %0d is %h, sent %h", definition.name(), index, beats[index], definition.beat(index)));
        break;
      end
    end
    if (!sent_lanes[key][packet_lane]) begin
      fail($sformatf("%s left as from lane %0d, which never sent it", definition.name(), packet_lane));
    end

    outcome.key        = key;
    outcome.channel    = channel;
    outcome.seq        = header[31:0];
    outcome.length     = taken;
    outcome.error      = error;
    outcome.lane       = packet_lane;
    outcome.start_time = packet_start;
    outcome.end_time   = now;
    outcomes.push_back(outcome);
    if (model.loose[channel]) begin
      return;
    end

    // Release order and verdicts
    accepted = model.release_next(channel, header[31:0], header[47:32], problem);
    if (accepted == null) begin
      fail($sformatf("%s: %s", definition.name(), problem));
      return;
    end
    if (strict && accepted.lane != packet_lane) begin
      fail($sformatf("%s left from lane %0d, the copy taken came on lane %0d", definition.name(), packet_lane,
                     accepted.lane));
    end
    if (error != accepted.truncated) begin
      fail($sformatf("%s left with dec_error %0d", definition.name(), error));
    end
    if (error && taken > accepted.beats_sampled) begin
      fail($sformatf("%s left with %0d beats, its lane took %0d", definition.name(), taken,
                     accepted.beats_sampled));
    end
    model.delivered(accepted);
  endfunction

endclass
