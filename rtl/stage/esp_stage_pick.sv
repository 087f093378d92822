// Lowest set bit of a request vector, as a one-hot vector and an index.
// The one-hot form comes from a log-depth prefix OR and the index from a
// binary tree of two-way merges, so both stay within about seven merge levels
// for 128 requests.
module esp_stage_pick #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic             any,
  output logic [WIDTH-1:0] onehot,
  output logic [6:0]       index
);

  localparam int LEVELS = 7;
  localparam int SPAN   = 1 << LEVELS;

  // Prefix OR of the requests below each position
  logic [SPAN-1:0] prefix [LEVELS+1];

  assign prefix[0] = SPAN'(request);

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar bit_index = 0; bit_index < SPAN; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_merge
        assign prefix[level+1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign prefix[level+1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  assign onehot[0] = request[0];

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_onehot
    assign onehot[bit_index] = request[bit_index] & ~prefix[LEVELS][bit_index-1];
  end

  // Index tree, low half first. Level l holds SPAN >> l nodes.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [(SPAN >> level)-1:0] node_any;
    logic [6:0]                 node_index [SPAN >> level];

    if (level == 0) begin : g_leaf
      assign node_any = SPAN'(request);
      for (genvar node = 0; node < SPAN; node++) begin : g_node
        assign node_index[node] = 7'd0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < (SPAN >> level); node++) begin : g_node
        logic low_any;

        assign low_any          = g_level[level-1].node_any[2*node];
        assign node_any[node]   = low_any | g_level[level-1].node_any[2*node+1];
        assign node_index[node] = low_any ? g_level[level-1].node_index[2*node] : (g_level[level-1].node_index[2*node+1] | 7'(1 << (level - 1)));
      end
    end
  end

  assign any   = g_level[LEVELS].node_any[0];
  assign index = g_level[LEVELS].node_index[0];

endmodule
