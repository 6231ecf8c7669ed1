module txagg_frame_crc8 (
  input  logic        padding,
  input  logic [13:0] length,
  output logic [31:0] delimiter
);

  localparam logic [7:0] POLYNOMIAL = 8'h07;
  localparam logic [7:0] SIGNATURE = 8'h4E;

  // bit 0 of byte 0 goes in first; result is the complement, bit 7 first
  function automatic logic [7:0] check(logic [15:0] bits);
    logic [7:0] remainder;
    logic [7:0] sent;
    remainder = 8'hFF;
    for (int index = 0; index < 16; index++) begin
      remainder = (remainder[7] ^ bits[index]) ? {remainder[6:0], 1'b0} ^ POLYNOMIAL : {remainder[6:0], 1'b0};
    end
    for (int index = 0; index < 8; index++) begin
      sent[index] = ~remainder[7 - index];
    end
    return sent;
  endfunction

  function automatic logic [7:0][15:0] check_rows();
    logic [7:0][15:0] rows;
    logic [7:0] column;
    for (int source = 0; source < 16; source++) begin
      column = check(16'd1 << source) ^ check(16'd0);
      for (int target = 0; target < 8; target++) begin
        rows[target][source] = column[target];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][15:0] ROWS = check_rows();
  localparam logic [7:0] ZERO_CHECK = check(16'd0);

  logic [13:0] total;
  logic [15:0] header;
  logic [7:0]  crc;

  assign total = length + 14'd4;
  assign header = padding ? 16'h0001 : {total[11:4], total[3:0], total[13:12], 2'b00};

  always_comb begin
    for (int target = 0; target < 8; target++) begin
      crc[target] = ^(header & ROWS[target]) ^ ZERO_CHECK[target];
    end
  end

  assign delimiter = {SIGNATURE, crc, header};

endmodule
