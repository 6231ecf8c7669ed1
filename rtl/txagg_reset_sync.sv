module txagg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  // both edges go through the flops, since the kit has no flop with asynchronous reset
  always_ff @(posedge clk) begin
    meta_q <= rst_in_n;
    sync_q <= meta_q;
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_q;

endmodule
