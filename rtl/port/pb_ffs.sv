// First set bit

module pb_ffs #(
  parameter int WIDTH = 256,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Node n of the heap has children 2n and 2n+1, and leaves start at WIDTH
  logic [2*WIDTH-1:1]    node_found;
  logic [INDEX_BITS-1:0] node_index [1:2*WIDTH-1];

  genvar node;
  generate
    for (node = WIDTH; node < 2 * WIDTH; node++) begin : g_leaf
      assign node_found[node] = bits[node-WIDTH];
      assign node_index[node] = '0;
    end

    for (node = 1; node < WIDTH; node++) begin : g_inner
      localparam int CHILD_HEIGHT = INDEX_BITS - $clog2(node + 1);
      localparam logic [INDEX_BITS-1:0] RIGHT = INDEX_BITS'(1) << CHILD_HEIGHT;
      assign node_found[node] = node_found[2*node] | node_found[2*node+1];
      assign node_index[node] = node_found[2*node] ? node_index[2*node] : (node_index[2*node+1] | RIGHT);
    end
  endgenerate

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
