module ceb_merge_sorter
  import ceb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,

  input  logic [CHANNELS-1:0]       leaf_valid,
  input  sort_item_t [CHANNELS-1:0] leaf_item,
  output logic [CHANNELS-1:0]       leaf_ready,

  output logic                      sorted_valid,
  output sort_item_t                sorted_item,
  input  logic                      sorted_ready,

  output logic                      idle
);

  localparam int NODES = CHANNELS - 1;

  // tree nodes in heap order: node 0 is the root, node n merges nodes 2n+1 and 2n+2,
  // and nodes 3 to 6 merge the leaf pairs in channel order
  logic [NODES-1:0] node_valid;
  logic [NODES-1:0] node_ready;
  logic [NODES-1:0] node_idle;
  sort_item_t [NODES-1:0] node_item;

  for (genvar node = 0; node < NODES; node++) begin : gen_node
    logic a_valid;
    logic b_valid;
    logic a_ready;
    logic b_ready;
    sort_item_t a_item;
    sort_item_t b_item;

    if (2 * node + 1 < NODES) begin : gen_inner
      assign a_valid = node_valid[2*node+1];
      assign a_item = node_item[2*node+1];
      assign node_ready[2*node+1] = a_ready;
      assign b_valid = node_valid[2*node+2];
      assign b_item = node_item[2*node+2];
      assign node_ready[2*node+2] = b_ready;
    end else begin : gen_leaf
      localparam int LEAF_A = 2 * node + 1 - NODES;
      localparam int LEAF_B = LEAF_A + 1;
      assign a_valid = leaf_valid[LEAF_A];
      assign a_item = leaf_item[LEAF_A];
      assign leaf_ready[LEAF_A] = a_ready;
      assign b_valid = leaf_valid[LEAF_B];
      assign b_item = leaf_item[LEAF_B];
      assign leaf_ready[LEAF_B] = b_ready;
    end

    ceb_merge_node u_node (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .a_valid   (a_valid),
      .a_item    (a_item),
      .a_ready   (a_ready),
      .b_valid   (b_valid),
      .b_item    (b_item),
      .b_ready   (b_ready),
      .out_valid (node_valid[node]),
      .out_item  (node_item[node]),
      .out_ready (node_ready[node]),
      .idle      (node_idle[node])
    );
  end

  assign node_ready[0] = sorted_ready;
  assign sorted_valid = node_valid[0];
  assign sorted_item = node_item[0];
  assign idle = &node_idle;

endmodule
