module txagg_async_fifo_ram #(
  parameter int DEPTH_LOG2 = 7,
  parameter int SIDE_WIDTH = 4,
  parameter int OUT_DEPTH_LOG2 = 2
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [127:0]          wr_data,
  input  logic [SIDE_WIDTH-1:0] wr_side,
  output logic [DEPTH_LOG2:0]   wr_free,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [127:0]          rd_data,
  output logic [SIDE_WIDTH-1:0] rd_side
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int OUT_DEPTH = 1 << OUT_DEPTH_LOG2;

  logic [SIDE_WIDTH-1:0] side_mem [DEPTH];

  logic                wr_peer_reset;
  logic                wr_clear;
  logic [DEPTH_LOG2:0] wr_ptr_q;
  logic [DEPTH_LOG2:0] wr_gray_q;
  logic [DEPTH_LOG2:0] wr_rd_gray;
  logic [DEPTH_LOG2:0] wr_rd_ptr;
  logic [DEPTH_LOG2:0] wr_used;
  logic                wr_push;
  logic [DEPTH_LOG2:0] wr_ptr_next;

  logic                rd_peer_reset;
  logic                rd_clear;
  logic [DEPTH_LOG2:0] rd_ptr_q;
  logic [DEPTH_LOG2:0] rd_gray_q;
  logic [DEPTH_LOG2:0] rd_wr_gray;
  logic                empty;
  logic                issue;
  logic [DEPTH_LOG2:0] rd_ptr_next;
  logic [127:0]        ram_data;

  logic                  read_q;
  logic [SIDE_WIDTH-1:0] read_side_q;
  logic                  capture_q;
  logic [127:0]          capture_data_q;
  logic [SIDE_WIDTH-1:0] capture_side_q;

  logic [127:0]            out_data [OUT_DEPTH];
  logic [SIDE_WIDTH-1:0]   out_side [OUT_DEPTH];
  logic [OUT_DEPTH_LOG2-1:0] out_head_q;
  logic [OUT_DEPTH_LOG2-1:0] out_tail_q;
  logic [OUT_DEPTH_LOG2:0]   out_count_q;
  logic [OUT_DEPTH_LOG2:0]   credit_q;
  logic                      pop;

  // reset state of each side, seen by the other
  txagg_sync u_wr_peer (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (~rd_rst_n),
    .q     (wr_peer_reset)
  );

  txagg_sync u_rd_peer (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (~wr_rst_n),
    .q     (rd_peer_reset)
  );

  // a pointer returns to zero only once the far side is in reset too, so that the far side never sees it jump
  assign wr_clear = ~wr_rst_n & wr_peer_reset;
  assign rd_clear = ~rd_rst_n & rd_peer_reset;

  // write side
  txagg_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (~wr_clear),
    .d     (rd_gray_q),
    .q     (wr_rd_gray)
  );

  always_comb begin
    wr_rd_ptr[DEPTH_LOG2] = wr_rd_gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      wr_rd_ptr[i] = wr_rd_ptr[i+1] ^ wr_rd_gray[i];
    end
  end

  assign wr_used = wr_ptr_q - wr_rd_ptr;
  assign wr_free = wr_rst_n ? DEPTH[DEPTH_LOG2:0] - wr_used : '0;
  assign wr_ready = wr_rst_n & ~wr_used[DEPTH_LOG2];
  assign wr_push = wr_valid & wr_ready;
  assign wr_ptr_next = wr_ptr_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      side_mem[wr_ptr_q[DEPTH_LOG2-1:0]] <= wr_side;
    end
  end

  // storage
  if (DEPTH_LOG2 == 7) begin : g_128
    txagg_sram_2c_128x128 u_ram (
      .write_clk    (wr_clk),
      .write_enable (wr_push),
      .write_addr   (wr_ptr_q[DEPTH_LOG2-1:0]),
      .write_data   (wr_data),
      .read_clk     (rd_clk),
      .read_enable  (issue),
      .read_addr    (rd_ptr_q[DEPTH_LOG2-1:0]),
      .read_data    (ram_data)
    );
  end else begin : g_64
    txagg_sram_2c_64x128 u_ram (
      .write_clk    (wr_clk),
      .write_enable (wr_push),
      .write_addr   (wr_ptr_q[DEPTH_LOG2-1:0]),
      .write_data   (wr_data),
      .read_clk     (rd_clk),
      .read_enable  (issue),
      .read_addr    (rd_ptr_q[DEPTH_LOG2-1:0]),
      .read_data    (ram_data)
    );
  end

  // read side
  txagg_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (~rd_clear),
    .d     (wr_gray_q),
    .q     (rd_wr_gray)
  );

  assign empty = rd_gray_q == rd_wr_gray;
  assign issue = rd_rst_n & ~empty & (credit_q != '0);
  assign rd_ptr_next = rd_ptr_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr_q <= '0;
      rd_gray_q <= '0;
    end else if (issue) begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // macro output captured with no logic in front
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      read_q <= issue;
      capture_q <= read_q;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (issue) begin
      read_side_q <= side_mem[rd_ptr_q[DEPTH_LOG2-1:0]];
    end
    if (read_q) begin
      capture_data_q <= ram_data;
      capture_side_q <= read_side_q;
    end
  end

  // output queue, with a credit for every read in flight
  assign pop = rd_valid & rd_ready;
  assign rd_valid = rd_rst_n & (out_count_q != '0);
  assign rd_data = out_data[out_head_q];
  assign rd_side = out_side[out_head_q];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      out_head_q <= '0;
      out_tail_q <= '0;
      out_count_q <= '0;
      credit_q <= OUT_DEPTH[OUT_DEPTH_LOG2:0];
    end else begin
      if (capture_q) begin
        out_tail_q <= out_tail_q + 1'b1;
      end
      if (pop) begin
        out_head_q <= out_head_q + 1'b1;
      end
      out_count_q <= out_count_q + capture_q - pop;
      credit_q <= credit_q - issue + pop;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (capture_q) begin
      out_data[out_tail_q] <= capture_data_q;
      out_side[out_tail_q] <= capture_side_q;
    end
  end

endmodule
