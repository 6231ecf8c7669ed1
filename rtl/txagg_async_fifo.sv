module txagg_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] mem [DEPTH];

  logic                wr_peer_reset;
  logic                wr_clear;
  logic [DEPTH_LOG2:0] wr_ptr_q;
  logic [DEPTH_LOG2:0] wr_gray_q;
  logic [DEPTH_LOG2:0] wr_rd_gray;
  logic                full;
  logic                wr_push;
  logic [DEPTH_LOG2:0] wr_ptr_next;

  logic                rd_peer_reset;
  logic                rd_clear;
  logic [DEPTH_LOG2:0] rd_ptr_q;
  logic [DEPTH_LOG2:0] rd_gray_q;
  logic [DEPTH_LOG2:0] rd_wr_gray;
  logic                empty;
  logic                rd_pop;
  logic [DEPTH_LOG2:0] rd_ptr_next;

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

  assign full = wr_gray_q == {~wr_rd_gray[DEPTH_LOG2 -: 2], wr_rd_gray[DEPTH_LOG2-2:0]};
  assign wr_ready = wr_rst_n & ~full;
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
      mem[wr_ptr_q[DEPTH_LOG2-1:0]] <= wr_data;
    end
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
  assign rd_valid = rd_rst_n & ~empty;
  assign rd_pop = rd_valid & rd_ready;
  assign rd_ptr_next = rd_ptr_q + 1'b1;
  assign rd_data = mem[rd_ptr_q[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

endmodule
