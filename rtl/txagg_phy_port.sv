module txagg_phy_port #(
  parameter int RADIO = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   phy_reset,
  input  logic [2:0]   fifo_write,
  input  logic [383:0] fifo_data,
  input  logic [2:0]   fifo_first,
  input  logic [2:0]   fifo_last,
  input  logic [2:0]   fifo_abort,
  output logic [6:0]   fifo_free,
  output logic         fifo_done,
  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic         phy_core_rst_n,
  output logic         phy_valid,
  input  logic         phy_ready,
  output logic [31:0]  phy_data,
  output logic         phy_first,
  output logic         phy_last,
  output logic         phy_abort
);

  logic         core_rst_n;
  logic         reader_rst_n;
  logic         fifo_valid;
  logic         fifo_ready;
  logic [127:0] fifo_word;
  logic [2:0]   fifo_flags;

  logic         word_valid_q;
  logic [127:0] word_q;
  logic         word_first_q;
  logic         word_last_q;
  logic [1:0]   beat_q;
  logic         abort_beat_q;
  logic         in_ppdu_q;

  logic         take;
  logic         final_beat;
  logic         word_done;
  logic         in_ppdu_next;

  // core side of the PHY FIFO is held with the PHY reset, the PHY side with the core reset
  assign core_rst_n = rst_n & ~phy_reset[RADIO];
  assign reader_rst_n = phy_rst_n & phy_core_rst_n;

  txagg_async_fifo_ram #(
    .DEPTH_LOG2     (6),
    .SIDE_WIDTH     (3),
    .OUT_DEPTH_LOG2 (1)
  ) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (fifo_write[RADIO]),
    .wr_ready (),
    .wr_data  (fifo_data[RADIO*128 +: 128]),
    .wr_side  ({fifo_abort[RADIO], fifo_last[RADIO], fifo_first[RADIO]}),
    .wr_free  (fifo_free),
    .rd_clk   (phy_clk),
    .rd_rst_n (reader_rst_n),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_word),
    .rd_side  (fifo_flags)
  );

  // beat output
  assign phy_valid = (word_valid_q | abort_beat_q) & phy_rst_n;
  assign phy_data = abort_beat_q ? 32'd0 : word_q[beat_q*32 +: 32];
  // the word's flags hold no value until the first word arrives, so they count only with a word held
  assign phy_first = ~abort_beat_q & word_valid_q & word_first_q & (beat_q == 2'd0);
  assign phy_last = abort_beat_q | (word_valid_q & word_last_q & (beat_q == 2'd3));
  assign phy_abort = abort_beat_q;

  assign take = phy_valid & phy_ready;
  assign final_beat = beat_q == 2'd3;
  assign word_done = take & ~abort_beat_q & final_beat;
  assign fifo_ready = phy_core_rst_n & (~word_valid_q | word_done) & ~abort_beat_q;

  always_comb begin
    in_ppdu_next = in_ppdu_q;
    if (take) begin
      in_ppdu_next = ~phy_last;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      word_valid_q <= 1'b0;
      beat_q <= 2'd0;
      abort_beat_q <= 1'b0;
      in_ppdu_q <= 1'b0;
    end else begin
      in_ppdu_q <= in_ppdu_next;

      if (take && !abort_beat_q) begin
        beat_q <= beat_q + 2'd1;
      end

      if (!phy_core_rst_n) begin
        // core reset: the beat on the port completes, then one aborted last beat ends the PPDU
        if (abort_beat_q) begin
          abort_beat_q <= ~take;
        end else if (!word_valid_q || take) begin
          word_valid_q <= 1'b0;
          beat_q <= 2'd0;
          abort_beat_q <= in_ppdu_next;
        end
      end else begin
        if (take && abort_beat_q) begin
          abort_beat_q <= 1'b0;
        end
        if (word_done) begin
          word_valid_q <= 1'b0;
        end
        // a word that the stream marks aborted goes out as the single aborted last beat
        if (fifo_valid && fifo_ready) begin
          word_valid_q <= ~fifo_flags[2];
          abort_beat_q <= fifo_flags[2];
        end
      end
    end
  end

  always_ff @(posedge phy_clk) begin
    if (fifo_valid && fifo_ready) begin
      word_q <= fifo_word;
      word_first_q <= fifo_flags[0];
      word_last_q <= fifo_flags[1];
    end
  end

  // one token for each PPDU that ends at the port, which lets the core keep the PPDU until then
  txagg_async_fifo #(
    .WIDTH      (1),
    .DEPTH_LOG2 (2)
  ) u_ended (
    .wr_clk   (phy_clk),
    .wr_rst_n (reader_rst_n),
    .wr_valid (take & phy_last),
    .wr_ready (),
    .wr_data  (phy_abort),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (fifo_done),
    .rd_ready (1'b1),
    .rd_data  ()
  );

endmodule
