module txagg_staging (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stage_wr_valid,
  output logic         stage_wr_ready,
  input  logic [9:0]   stage_wr_addr,
  input  logic [127:0] stage_wr_data,
  output logic [2:0]   written,

  input  logic [1:0]   rd_valid,
  input  logic [19:0]  rd_addr,
  output logic [255:0] rd_data
);

  // write buffer, two entries in a ring
  logic [9:0]   buffer_addr [2];
  logic [127:0] buffer_data [2];
  logic [1:0]   buffer_count;
  logic         buffer_in;
  logic         buffer_out;
  logic         head_valid;
  logic [9:0]   head_addr;
  logic [127:0] head_data;

  logic [9:0] read_addr [2];
  logic [3:0] read_hit [2];
  logic [3:0] bank_read;
  logic       commit;
  logic       push;

  assign read_addr[0] = rd_addr[9:0];
  assign read_addr[1] = rd_addr[19:10];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_hit[port][bank] = rd_valid[port] && read_addr[port][1:0] == 2'(bank);
      end
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_addr = buffer_addr[buffer_out];
  assign head_data = buffer_data[buffer_out];
  assign bank_read = read_hit[0] | read_hit[1];
  assign commit = head_valid && !bank_read[head_addr[1:0]];
  assign push = stage_wr_valid && stage_wr_ready;
  assign stage_wr_ready = rst_n && buffer_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_in <= 1'b0;
      buffer_out <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, commit};
      if (push) buffer_in <= !buffer_in;
      if (commit) buffer_out <= !buffer_out;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_addr[buffer_in] <= stage_wr_addr;
      buffer_data[buffer_in] <= stage_wr_data;
    end
  end

  // region of the committed word: radio 2 low half, radio 1, radio 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written[2] <= commit && !head_addr[9];
      written[1] <= commit && head_addr[9:8] == 2'b10;
      written[0] <= commit && head_addr[9:8] == 2'b11;
    end
  end

  // banks, reads first
  logic [127:0] bank_rdata [4];
  logic [127:0] bank_capture [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write_here;
    logic [7:0] bank_addr;

    assign write_here = commit && head_addr[1:0] == 2'(bank);

    always_comb begin
      if (read_hit[0][bank]) bank_addr = read_addr[0][9:2];
      else if (read_hit[1][bank]) bank_addr = read_addr[1][9:2];
      else bank_addr = head_addr[9:2];
    end

    txagg_sram_256x128 u_sram (
      .clk    (clk),
      .enable (bank_read[bank] || write_here),
      .write  (write_here),
      .addr   (bank_addr),
      .wdata  (head_data),
      .rdata  (bank_rdata[bank])
    );

    // capture next to the macro, nothing in front of the flops
    always_ff @(posedge clk) begin
      bank_capture[bank] <= bank_rdata[bank];
    end
  end

  // bank of each port, two cycles on
  logic [1:0] port_bank [2];
  logic [1:0] data_bank [2];

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      port_bank[port] <= read_addr[port][1:0];
      data_bank[port] <= port_bank[port];
    end
  end

  assign rd_data[127:0] = bank_capture[data_bank[0]];
  assign rd_data[255:128] = bank_capture[data_bank[1]];

endmodule
