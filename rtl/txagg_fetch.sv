module txagg_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   phy_reset,
  input  logic         noc_reset,
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         noc_core_rst_n,
  input  logic [2:0]   noc_phy_rst_n,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         walk_valid,
  output logic         walk_ready,
  input  logic [35:0]  walk_addr,
  input  logic [4:0]   walk_beats,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  output logic         desc_error,
  input  logic         mpdu_valid,
  output logic         mpdu_ready,
  input  logic [1:0]   mpdu_radio,
  input  logic [35:0]  mpdu_desc_addr,
  input  logic [11:0]  mpdu_sn,
  input  logic [8:0]   mpdu_tid,
  input  logic         mpdu_last,
  input  logic         ppdu_valid,
  input  logic         ppdu_ready,
  input  logic [1:0]   ppdu_radio,
  input  logic [7:0]   ppdu_count,
  output logic         stage_wr_valid,
  input  logic         stage_wr_ready,
  output logic [9:0]   stage_wr_addr,
  output logic [127:0] stage_wr_data,
  output logic [2:0]   info_valid,
  input  logic [2:0]   info_ready,
  output logic [83:0]  info_data,
  output logic [2:0]   end_valid,
  output logic [2:0]   end_error,
  input  logic [2:0]   error_full,
  input  logic [5:0]   release_words,
  output logic [2:0]   settled,
  output logic         event_desc_error,
  output logic         event_payload_error,
  output logic [31:0]  error_info
);

  logic [3:0]   core_cmd_valid;
  logic [3:0]   core_cmd_ready;
  logic [163:0] core_cmd_data;
  logic [3:0]   noc_cmd_valid;
  logic [3:0]   noc_cmd_ready;
  logic [163:0] noc_cmd_data;
  logic [3:0]   cmd_core_rst_n;
  logic [3:0]   cmd_noc_rst_n;

  logic         noc_beat_valid;
  logic [7:0]   noc_beat_free;
  logic [127:0] noc_beat_data;
  logic [4:0]   noc_beat_side;
  logic         core_beat_valid;
  logic         core_beat_ready;
  logic [127:0] core_beat_data;
  logic [4:0]   core_beat_side;

  logic         fabric_core_rst_n;
  logic         fabric_noc_rst_n;

  // each crossing is held in reset by every domain it joins
  assign fabric_core_rst_n = rst_n & ~noc_reset;
  assign fabric_noc_rst_n = noc_rst_n & noc_core_rst_n;
  assign cmd_core_rst_n = {fabric_core_rst_n, {3{fabric_core_rst_n}} & ~phy_reset};
  assign cmd_noc_rst_n = {fabric_noc_rst_n, {3{fabric_noc_rst_n}} & noc_phy_rst_n};

  txagg_fetch_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .phy_reset           (phy_reset),
    .noc_reset           (noc_reset),
    .walk_valid          (walk_valid),
    .walk_ready          (walk_ready),
    .walk_addr           (walk_addr),
    .walk_beats          (walk_beats),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_error          (desc_error),
    .mpdu_valid          (mpdu_valid),
    .mpdu_ready          (mpdu_ready),
    .mpdu_radio          (mpdu_radio),
    .mpdu_desc_addr      (mpdu_desc_addr),
    .mpdu_sn             (mpdu_sn),
    .mpdu_tid            (mpdu_tid),
    .mpdu_last           (mpdu_last),
    .ppdu_valid          (ppdu_valid),
    .ppdu_ready          (ppdu_ready),
    .ppdu_radio          (ppdu_radio),
    .ppdu_count          (ppdu_count),
    .stage_wr_valid      (stage_wr_valid),
    .stage_wr_ready      (stage_wr_ready),
    .stage_wr_addr       (stage_wr_addr),
    .stage_wr_data       (stage_wr_data),
    .info_valid          (info_valid),
    .info_ready          (info_ready),
    .info_data           (info_data),
    .end_valid           (end_valid),
    .end_error           (end_error),
    .error_full          (error_full),
    .release_words       (release_words),
    .settled             (settled),
    .event_desc_error    (event_desc_error),
    .event_payload_error (event_payload_error),
    .error_info          (error_info),
    .cmd_valid           (core_cmd_valid),
    .cmd_ready           (core_cmd_ready),
    .cmd_data            (core_cmd_data),
    .beat_valid          (core_beat_valid),
    .beat_ready          (core_beat_ready),
    .beat_data           (core_beat_data),
    .beat_side           (core_beat_side)
  );

  // fetch commands, one queue for each radio and one for the walk
  for (genvar i = 0; i < 4; i++) begin : g_cmd
    txagg_async_fifo #(
      .WIDTH      (41),
      .DEPTH_LOG2 (2)
    ) u_cmd_fifo (
      .wr_clk   (clk),
      .wr_rst_n (cmd_core_rst_n[i]),
      .wr_valid (core_cmd_valid[i]),
      .wr_ready (core_cmd_ready[i]),
      .wr_data  (core_cmd_data[i*41 +: 41]),
      .rd_clk   (noc_clk),
      .rd_rst_n (cmd_noc_rst_n[i]),
      .rd_valid (noc_cmd_valid[i]),
      .rd_ready (noc_cmd_ready[i]),
      .rd_data  (noc_cmd_data[i*41 +: 41])
    );
  end

  txagg_fetch_noc u_noc (
    .clk         (noc_clk),
    .rst_n       (noc_rst_n),
    .core_rst_n  (noc_core_rst_n),
    .phy_rst_n   (noc_phy_rst_n),
    .cmd_valid   (noc_cmd_valid),
    .cmd_ready   (noc_cmd_ready),
    .cmd_data    (noc_cmd_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .beat_valid  (noc_beat_valid),
    .beat_free   (noc_beat_free),
    .beat_data   (noc_beat_data),
    .beat_side   (noc_beat_side)
  );

  // fabric FIFO, with each beat's ID, generation, RLAST and error beside it
  txagg_async_fifo_ram #(
    .DEPTH_LOG2     (7),
    .SIDE_WIDTH     (5),
    .OUT_DEPTH_LOG2 (2)
  ) u_fabric_fifo (
    .wr_clk   (noc_clk),
    .wr_rst_n (fabric_noc_rst_n),
    .wr_valid (noc_beat_valid),
    .wr_ready (),
    .wr_data  (noc_beat_data),
    .wr_side  (noc_beat_side),
    .wr_free  (noc_beat_free),
    .rd_clk   (clk),
    .rd_rst_n (fabric_core_rst_n),
    .rd_valid (core_beat_valid),
    .rd_ready (core_beat_ready),
    .rd_data  (core_beat_data),
    .rd_side  (core_beat_side)
  );

endmodule
