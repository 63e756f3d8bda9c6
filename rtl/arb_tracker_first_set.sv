// Index of the lowest set bit, built as a balanced tree of two-way choices.
module arb_tracker_first_set #(
  parameter int WIDTH = 224,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int SIZE = 1 << INDEX_W;

  logic [SIZE-1:0] padded;

  assign padded = SIZE'(bits);

  // TREE LEVELS
  // Level l holds one node per 2^(l+1) input bits, with an index of l+1 bits.
  for (genvar level = 0; level < INDEX_W; level++) begin : g_level
    localparam int NODES = SIZE >> (level + 1);

    logic [NODES-1:0] node_found;
    logic [level:0]   node_index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign node_found[node] = padded[2*node] | padded[2*node+1];
        assign node_index[node] = !padded[2*node];
      end else begin : g_join
        logic             low_found;
        logic             high_found;
        logic [level-1:0] low_index;
        logic [level-1:0] high_index;

        assign low_found  = g_level[level-1].node_found[2*node];
        assign high_found = g_level[level-1].node_found[2*node+1];
        assign low_index  = g_level[level-1].node_index[2*node];
        assign high_index = g_level[level-1].node_index[2*node+1];

        assign node_found[node] = low_found | high_found;
        assign node_index[node] = low_found ? {1'b0, low_index} : {1'b1, high_index};
      end
    end
  end

  assign found = g_level[INDEX_W-1].node_found[0];
  assign index = g_level[INDEX_W-1].node_index[0];

endmodule
