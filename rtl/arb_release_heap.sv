// Channels with a releasable head, kept in order of head arrival stamp.
module arb_release_heap import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                              clk,
  input  logic                              clk_free,
  input  logic                              rst_n,
  input  logic                              check_enable, // assertions only
  input  logic                              test_enable,
  output logic                              clock_request,
  output logic                              wake,

  input  ready_t                            head_ready,
  input  ready_t                            head_ended,
  output logic                              room,

  output logic                              front_valid,
  output logic [CH_W-1:0]                   front_channel,
  input  logic                              pop,
  output logic                              order_valid,
  output logic [STAMP_W-1:0]                order_stamp,
  output logic                              busy
);

  // The heap is an ordered list rather than a tree. A tree's root lags its leaves by one
  // cycle a level, so a channel just taken would show again at the root; the list drops it
  // at once and still gives the oldest head exactly, one insert and one pop a cycle.

  // Stamps are compared modulo 2^12: a is older than b when (a - b) mod 4096 >= 2048.
  function automatic logic older(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return difference[STAMP_W-1];
  endfunction

  // ARRIVALS
  // A channel arrives when its ring head becomes releasable, at most two in a cycle. While
  // the queue is empty the first of them goes straight to the compare stage; the others
  // wait here and go one a cycle. New heads are held back by the slot manager while the
  // queue has fewer than three free places, so it never overflows.
  localparam int ARRIVALS = 6;

  ready_t [ARRIVALS-1:0]      arrival;
  logic [$clog2(ARRIVALS+1)-1:0] arrival_count;
  logic                       arrival_take;
  logic                       arrival_direct;
  ready_t                     arrival_first;
  logic [1:0]                 arrival_adds;
  logic                       compare_valid;
  logic                       place_valid;
  logic                       clk_arrival;

  assign arrival_take   = arrival_count != '0;
  assign arrival_direct = arrival_count == '0 && (head_ready.valid || head_ended.valid);
  assign arrival_first  = head_ready.valid ? head_ready : head_ended;
  assign arrival_adds   = 2'(head_ready.valid) + 2'(head_ended.valid) - 2'(arrival_direct);
  assign room           = arrival_count <= $bits(arrival_count)'(ARRIVALS - 3);

  // The arrival queue and both stages stand still once the last arrival has been
  // placed. The stage data are read only behind their valid bits.
  logic arrival_wake;

  assign arrival_wake = !rst_n || head_ready.valid || head_ended.valid || arrival_count != '0 || compare_valid
                        || place_valid;

  arb_clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (arrival_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_arrival)
  );

  always_ff @(posedge clk_arrival) begin
    if (!rst_n) begin
      arrival_count <= '0;
    end else begin
      arrival_count <= arrival_count - $bits(arrival_count)'(arrival_take) + $bits(arrival_count)'(arrival_adds);
    end
    for (int i = 0; i < ARRIVALS; i++) begin
      automatic int kept = 32'(arrival_count) - 32'(arrival_take);
      if (arrival_take && i + 1 < ARRIVALS) begin
        arrival[i] <= arrival[i + 1];
      end
      if (head_ready.valid && !arrival_direct && i == kept) begin
        arrival[i] <= head_ready;
      end
      if (head_ended.valid && head_ready.valid && arrival_direct && i == 0) begin
        arrival[i] <= head_ended;
      end
      if (head_ended.valid && !arrival_direct && i == kept + 32'(head_ready.valid)) begin
        arrival[i] <= head_ended;
      end
    end
  end

  // COMPARE AND PLACE STAGES
  logic [CH_W-1:0]     compare_channel;
  logic [STAMP_W-1:0]  compare_stamp;
  logic [CH_W-1:0]     place_channel;
  logic [STAMP_W-1:0]  place_stamp;

  always_ff @(posedge clk_arrival) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      place_valid   <= 1'b0;
    end else begin
      compare_valid <= arrival_take || arrival_direct;
      place_valid   <= compare_valid;
    end
    compare_channel <= arrival_take ? arrival[0].channel : arrival_first.channel;
    compare_stamp   <= arrival_take ? arrival[0].stamp : arrival_first.stamp;
    place_channel   <= compare_channel;
    place_stamp     <= compare_stamp;
  end

  // ORDERED LIST
  // Each entry carries one more bit: whether the channel in the place stage goes after it.
  // The bit is computed in the compare stage and moves with its entry.
  logic [CHANNELS-1:0]               list_valid;
  logic [CHANNELS-1:0][CH_W-1:0]     list_channel;
  logic [CHANNELS-1:0][STAMP_W-1:0]  list_stamp;
  logic [CHANNELS-1:0]               list_after;
  logic [CHANNELS-1:0]               compared_after;
  logic [CHANNELS-1:0]               place;
  logic [CHANNELS-1:0]               before_place;
  logic [CHANNELS-1:0]               next_valid;
  logic [CHANNELS-1:0][CH_W-1:0]     next_channel;
  logic [CHANNELS-1:0][STAMP_W-1:0]  next_stamp;
  logic [CHANNELS-1:0]               next_after;
  logic                              after_placed;
  logic                              list_change;

  // A head in the place stage that goes ahead of the front holds the pop for one cycle.
  // Without it a channel that re-enters right behind its own release would lose its turn
  // to the younger head now at the front.
  assign front_valid   = list_valid[0] && !(place_valid && !list_after[0]);
  assign front_channel = list_channel[0];
  assign busy          = list_valid[0] || place_valid || compare_valid || arrival_count != '0;

  // oldest visible head, for the engine's keep test
  assign order_valid = list_valid[0] || place_valid;
  assign order_stamp = place_valid && !(list_valid[0] && list_after[0]) ? place_stamp : list_stamp[0];

  // compare stage against the list as it stands
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      compared_after[i] = list_valid[i] && !older(compare_stamp, list_stamp[i]);
    end
    after_placed = !older(compare_stamp, place_stamp);
  end

  // Equal stamps keep their arrival order. The insert point is the first entry that is not
  // older, so an inconsistent compare after a long stall can reorder but never loses one.
  // The search runs on the list before a pop; a pop then moves the point up one entry, so
  // the pop only steers the last selection.
  logic [CHANNELS-1:0] first;
  logic [CHANNELS-1:0] passed;
  logic [CHANNELS-1:0] earlier_all;     // entries 0 to i-1 all go before the new one

  // prefix AND in six levels
  always_comb begin
    earlier_all = {list_after[CHANNELS-2:0], 1'b1};
    for (int span = 1; span < CHANNELS; span = span * 2) begin
      for (int i = CHANNELS - 1; i >= span; i--) begin
        earlier_all[i] = earlier_all[i] & earlier_all[i - span];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      first[i]  = place_valid && earlier_all[i] && !list_after[i];
      passed[i] = place_valid && !earlier_all[i];
    end
    for (int i = 0; i < CHANNELS; i++) begin
      if (pop) begin
        place[i]        = (i + 1 < CHANNELS && first[i + 1 < CHANNELS ? i + 1 : i]) || (i == 0 && first[0]);
        before_place[i] = i + 1 < CHANNELS ? passed[i + 1 < CHANNELS ? i + 1 : i] : passed[i] || first[i];
      end else begin
        place[i]        = first[i];
        before_place[i] = passed[i];
      end
    end
  end

  // Entry i keeps its place, takes the one behind it after a pop, or the one before it
  // when the new entry lands ahead of it.
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      automatic int behind = i + 1 < CHANNELS ? i + 1 : i;
      automatic int ahead  = i > 0 ? i - 1 : 0;
      if (place[i]) begin
        next_valid[i]   = 1'b1;
        next_channel[i] = place_channel;
        next_stamp[i]   = place_stamp;
        next_after[i]   = after_placed;
      end else if (before_place[i] && !pop) begin
        next_valid[i]   = i > 0 && list_valid[ahead];
        next_channel[i] = list_channel[ahead];
        next_stamp[i]   = list_stamp[ahead];
        next_after[i]   = i > 0 && compared_after[ahead];
      end else if (!before_place[i] && pop) begin
        next_valid[i]   = i + 1 < CHANNELS && list_valid[behind];
        next_channel[i] = list_channel[behind];
        next_stamp[i]   = list_stamp[behind];
        next_after[i]   = i + 1 < CHANNELS && compared_after[behind];
      end else begin
        next_valid[i]   = list_valid[i];
        next_channel[i] = list_channel[i];
        next_stamp[i]   = list_stamp[i];
        next_after[i]   = compared_after[i];
      end
    end
  end

  assign list_change = pop || place_valid;

  // The list clock also runs in the compare stage, because list_after is read only
  // while place_valid is set and must hold the compare made the cycle before.
  logic clk_list;

  arb_clock_gate u_gate (
    .clk        (clk),
    .enable     (!rst_n || list_change || compare_valid),
    .test_enable(test_enable),
    .clk_gated  (clk_list)
  );

  always_ff @(posedge clk_list) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else if (list_change) begin
      list_valid <= next_valid;
    end
    list_after   <= next_after;
    list_channel <= next_channel;
    list_stamp   <= next_stamp;
  end

  // CORE ACTIVITY
  logic wake_seen;

  assign clock_request = arrival_wake || list_change || compare_valid;

  always_ff @(posedge clk_free) begin
    wake_seen <= clock_request;
  end

  assign wake = wake_seen;

  // CHECKS
  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      assert (!pop || front_valid) else $error("pop of an empty heap");
      assert (!(place_valid && list_valid[CHANNELS-1] && !pop)) else $error("heap overflow");
      assert (32'(arrival_count) + 32'(arrival_adds) <= ARRIVALS) else $error("heap arrivals overflow");
    end
  end

endmodule
