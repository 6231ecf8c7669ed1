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

  // test mode holds the reset released, so that the chains shift whatever the reset pins do; the raw
  // reset pin then never reaches the logic, which keeps it off every timed path
  assign rst_out_n = sync_q | test_mode;

endmodule
