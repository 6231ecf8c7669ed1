module txagg_window_bitmap (
  input  logic          clk,
  input  logic          read,
  input  logic          write,
  input  logic [1:0]    bank,
  input  logic [5:0]    session,
  input  logic [255:0]  wdata,
  output logic [1023:0] capture
);

  for (genvar q = 0; q < 4; q++) begin : g_bank
    logic         enable;
    logic [255:0] rdata;
    logic [255:0] rdata_q;

    assign enable = (read | write) & (bank == 2'(q));

    txagg_sram_64x256 u_sram (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (session),
      .wdata  (wdata),
      .rdata  (rdata)
    );

    // read data is registered next to the macro before any logic
    always_ff @(posedge clk) begin
      rdata_q <= rdata;
    end

    assign capture[256*q +: 256] = rdata_q;
  end

endmodule
