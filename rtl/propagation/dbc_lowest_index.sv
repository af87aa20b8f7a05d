// ============================================================================
// dbc_lowest_index.sv : lowest set bit of a vector, as a tree
// ============================================================================

module dbc_lowest_index #(
  parameter int LEVELS = 5
) (
  input  logic [(1 << LEVELS) - 1:0] bits,
  output logic                       found,
  output logic [LEVELS-1:0]          index
);

  localparam int WIDTH = 1 << LEVELS;

  // Nodes are numbered as a heap. Leaf WIDTH + i is bit i, and node n has
  // children 2n and 2n + 1, so the lower child always holds the lower bits.
  logic [2*WIDTH-1:1] node_any;
  logic [LEVELS-1:0]  node_index [2*WIDTH-1:1];

  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    assign node_any[WIDTH + leaf]   = bits[leaf];
    assign node_index[WIDTH + leaf] = LEVELS'(leaf);
  end

  for (genvar node = 1; node < WIDTH; node++) begin : g_node
    assign node_any[node]   = node_any[2*node] | node_any[2*node + 1];
    assign node_index[node] = node_any[2*node] ? node_index[2*node] : node_index[2*node + 1];
  end

  assign found = node_any[1];
  assign index = node_index[1];

endmodule
