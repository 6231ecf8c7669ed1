module txagg_window_first #(
  parameter int WIDTH = 64,
  parameter int INDEX = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic             found,
  output logic [INDEX-1:0] index
);

  // binary tree of found flags and indices, lowest bit wins
  logic [INDEX:0][WIDTH-1:0] level_found;
  logic [INDEX:0][WIDTH-1:0][INDEX-1:0] level_index;

  always_comb begin
    level_found = '0;
    level_index = '0;
    level_found[0] = bits;
    for (int level = 1; level <= INDEX; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        level_found[level][node] = level_found[level-1][2*node] | level_found[level-1][2*node+1];
        if (level_found[level-1][2*node]) begin
          level_index[level][node] = level_index[level-1][2*node];
        end else begin
          level_index[level][node] = level_index[level-1][2*node+1];
          level_index[level][node][level-1] = 1'b1;
        end
      end
    end
    found = level_found[INDEX][0];
    index = level_index[INDEX][0];
  end

endmodule
