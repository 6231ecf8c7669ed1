module txagg_pack_budget (
  input  logic        clk,
  input  logic [15:0] airtime,
  input  logic [19:0] rate,
  output logic [27:0] budget
);

  // two partial products of a byte of airtime each, the lower one without the
  // eight bits that fall below the division by 256
  logic [19:0] low_q;
  logic [27:0] high_q;

  always_ff @(posedge clk) begin
    low_q <= 20'(({20'b0, airtime[7:0]} * {8'b0, rate}) >> 8);
    high_q <= airtime[15:8] * rate;
  end

  always_ff @(posedge clk) begin
    budget <= {8'b0, low_q} + high_q;
  end

endmodule
