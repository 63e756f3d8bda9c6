// Window positions from first up to, but not including, last.
module arb_tracker_mask import arb_pkg::*; (
  input  logic [7:0]        first,
  input  logic [7:0]        last,
  output logic [WINDOW-1:0] mask
);

  // Thermometer of the positions at or above a value. The value is split into
  // groups of eight so that each output bit is one AND-OR of two small decodes.
  function automatic logic [WINDOW-1:0] at_or_above(input logic [7:0] value);
    logic [31:0] group_equal;
    logic [31:0] group_above;
    logic [7:0]  low_at_or_above;

    for (int group = 0; group < 32; group++) begin
      group_equal[group] = value[7:3] == 5'(group);
      group_above[group] = value[7:3] < 5'(group);
    end

    for (int low = 0; low < 8; low++) begin
      low_at_or_above[low] = value[2:0] <= 3'(low);
    end

    for (int position = 0; position < WINDOW; position++) begin
      at_or_above[position] = group_above[position / 8]
                            | (group_equal[position / 8] & low_at_or_above[position % 8]);
    end
  endfunction

  assign mask = at_or_above(first) & ~at_or_above(last);

endmodule
