module txagg_rxdma_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  // stage_north sits in the north half of the corridor, stage_south in the south half
  logic [255:0] stage_north;
  logic         stage_north_valid;
  logic [255:0] stage_south;
  logic         stage_south_valid;

  always_ff @(posedge clk) begin
    stage_north <= in_data;
    stage_south <= stage_north;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_north_valid <= 1'b0;
      stage_south_valid <= 1'b0;
    end else begin
      stage_north_valid <= in_valid;
      stage_south_valid <= stage_north_valid;
    end
  end

  assign out_data = stage_south;
  assign out_valid = stage_south_valid & rst_n;

endmodule
