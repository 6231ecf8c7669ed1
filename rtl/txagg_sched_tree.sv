module txagg_sched_tree #(
  parameter int COUNT = 16,
  parameter int KEY_WIDTH = 17,
  parameter int SIDE_WIDTH = 8
) (
  input  logic                         clk,
  input  logic [COUNT*KEY_WIDTH-1:0]   keys,
  input  logic [SIDE_WIDTH-1:0]        side_in,
  output logic [KEY_WIDTH-1:0]         best_key,
  output logic [$clog2(COUNT)-1:0]     best_slot,
  output logic [SIDE_WIDTH-1:0]        side_out
);

  localparam int LEVELS = $clog2(COUNT);
  localparam int SLOT_WIDTH = LEVELS;
  localparam int NODE_WIDTH = KEY_WIDTH + SLOT_WIDTH;
  localparam int STAGES = (LEVELS + 1) / 2;

  // heap order, with the root at node 1 and the leaves from COUNT
  logic [NODE_WIDTH-1:0] node [1:2*COUNT-1];

  for (genvar leaf = 0; leaf < COUNT; leaf++) begin : g_leaf
    assign node[COUNT+leaf] = {keys[leaf*KEY_WIDTH +: KEY_WIDTH], SLOT_WIDTH'(leaf)};
  end

  for (genvar index = 1; index < COUNT; index++) begin : g_node
    localparam int HEIGHT = LEVELS - $clog2(index + 1) + 1;
    logic [NODE_WIDTH-1:0] left;
    logic [NODE_WIDTH-1:0] right;
    logic [NODE_WIDTH-1:0] pick;

    assign left = node[2*index];
    assign right = node[2*index+1];

    // the left child has the lower slot, so it keeps a tie
    assign pick = (right[NODE_WIDTH-1:SLOT_WIDTH] > left[NODE_WIDTH-1:SLOT_WIDTH]) ? right : left;

    // a subtree's slots share their upper bits, so only the lower ones are registered
    if (HEIGHT == LEVELS) begin : g_root
      logic [NODE_WIDTH-1:0] pick_q;

      always_ff @(posedge clk) begin
        pick_q <= pick;
      end

      assign node[index] = pick_q;
    end else if (HEIGHT % 2 == 0) begin : g_reg
      logic [KEY_WIDTH+HEIGHT-1:0] pick_q;

      always_ff @(posedge clk) begin
        pick_q <= {pick[NODE_WIDTH-1:SLOT_WIDTH], pick[HEIGHT-1:0]};
      end

      assign node[index] = {pick_q[KEY_WIDTH+HEIGHT-1:HEIGHT], (SLOT_WIDTH-HEIGHT)'(index - (COUNT >> HEIGHT)),
                            pick_q[HEIGHT-1:0]};
    end else begin : g_comb
      assign node[index] = pick;
    end
  end

  assign best_key = node[1][NODE_WIDTH-1:SLOT_WIDTH];
  assign best_slot = node[1][SLOT_WIDTH-1:0];

  // sideband follows the same number of register stages
  logic [SIDE_WIDTH-1:0] side_q [STAGES];

  always_ff @(posedge clk) begin
    side_q[0] <= side_in;
    for (int stage = 1; stage < STAGES; stage++) begin
      side_q[stage] <= side_q[stage-1];
    end
  end

  assign side_out = side_q[STAGES-1];

endmodule
