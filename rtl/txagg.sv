module txagg #(
  parameter int SCHED_CANDIDATES = 16
) (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         clk_phy6,
  input  logic         clk_phy5,
  input  logic         clk_phy2,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         rst_phy6_n,
  input  logic         rst_phy5_n,
  input  logic         rst_phy2_n,
  input  logic         rst_apb_n,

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

  input  logic [255:0] rxdma_in_data,
  input  logic         rxdma_in_valid,
  output logic [255:0] rxdma_out_data,
  output logic         rxdma_out_valid,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         ba_valid,
  output logic         ba_ready,
  input  logic [63:0]  ba_data,
  input  logic         ba_last,

  input  logic         txop_valid,
  output logic         txop_ready,
  input  logic [1:0]   txop_radio,
  input  logic [1:0]   txop_ac,
  input  logic [15:0]  txop_airtime,

  output logic         phy6_valid,
  input  logic         phy6_ready,
  output logic [31:0]  phy6_data,
  output logic         phy6_first,
  output logic         phy6_last,
  output logic         phy6_abort,
  output logic         phy5_valid,
  input  logic         phy5_ready,
  output logic [31:0]  phy5_data,
  output logic         phy5_first,
  output logic         phy5_last,
  output logic         phy5_abort,
  output logic         phy2_valid,
  input  logic         phy2_ready,
  output logic [31:0]  phy2_data,
  output logic         phy2_first,
  output logic         phy2_last,
  output logic         phy2_abort,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets, each synchronized into every domain that it reaches
  logic       core_rst_n;
  logic       core_noc_rst_n;
  logic [2:0] core_phy_rst_n;
  logic       core_apb_rst_n;
  logic       noc_rst_n;
  logic       noc_core_rst_n;
  logic [2:0] noc_phy_rst_n;
  logic [2:0] phy_rst_n;
  logic [2:0] phy_core_rst_n;
  logic       apb_rst_n;
  logic       apb_core_rst_n;
  logic [2:0] phy_reset;
  logic       noc_reset;

  logic [2:0] phy_clk;
  logic [2:0] phy_rst_in_n;

  assign phy_clk = {clk_phy6, clk_phy5, clk_phy2};
  assign phy_rst_in_n = {rst_phy6_n, rst_phy5_n, rst_phy2_n};

  txagg_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  txagg_reset_sync u_rst_core_noc (
    .clk       (clk_core),
    .rst_in_n  (rst_noc_n),
    .test_mode (test_mode),
    .rst_out_n (core_noc_rst_n)
  );

  txagg_reset_sync u_rst_core_apb (
    .clk       (clk_core),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (core_apb_rst_n)
  );

  txagg_reset_sync u_rst_noc (
    .clk       (clk_noc),
    .rst_in_n  (rst_noc_n),
    .test_mode (test_mode),
    .rst_out_n (noc_rst_n)
  );

  txagg_reset_sync u_rst_noc_core (
    .clk       (clk_noc),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (noc_core_rst_n)
  );

  txagg_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  txagg_reset_sync u_rst_apb_core (
    .clk       (clk_apb),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (apb_core_rst_n)
  );

  for (genvar r = 0; r < 3; r++) begin : g_phy_reset
    txagg_reset_sync u_rst_core_phy (
      .clk       (clk_core),
      .rst_in_n  (phy_rst_in_n[r]),
      .test_mode (test_mode),
      .rst_out_n (core_phy_rst_n[r])
    );

    txagg_reset_sync u_rst_noc_phy (
      .clk       (clk_noc),
      .rst_in_n  (phy_rst_in_n[r]),
      .test_mode (test_mode),
      .rst_out_n (noc_phy_rst_n[r])
    );

    txagg_reset_sync u_rst_phy (
      .clk       (phy_clk[r]),
      .rst_in_n  (phy_rst_in_n[r]),
      .test_mode (test_mode),
      .rst_out_n (phy_rst_n[r])
    );

    txagg_reset_sync u_rst_phy_core (
      .clk       (phy_clk[r]),
      .rst_in_n  (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (phy_core_rst_n[r])
    );
  end

  assign phy_reset = ~core_phy_rst_n;
  assign noc_reset = ~core_noc_rst_n;

  // unit signals
  logic           control_enable;

  logic           grant_valid;
  logic           grant_ready;
  logic           grant_empty;
  logic [1:0]     grant_radio;
  logic [15:0]    grant_airtime;
  logic [8:0]     grant_tid;
  logic [5:0]     grant_session;
  logic [23:0]    grant_ring_base;
  logic [11:0]    grant_tail;
  logic [127:0]   grant_head;

  logic           verdict_valid;
  logic [1:0]     verdict_kind;
  logic [8:0]     verdict_tid;
  logic [23:0]    verdict_bytes;
  logic           head_write;
  logic [127:0]   head_data;

  logic           win_req_valid;
  logic [5:0]     win_req_session;
  logic           win_rsp_valid;
  logic [11:0]    win_rsp_start;
  logic [11:0]    win_rsp_next;
  logic [10:0]    win_rsp_size;
  logic           retx_req_valid;
  logic [5:0]     retx_req_session;
  logic [11:0]    retx_req_from;
  logic           retx_rsp_valid;
  logic           retx_rsp_found;
  logic [11:0]    retx_rsp_sn;
  logic           commit_valid;
  logic [5:0]     commit_session;
  logic [11:0]    commit_next;

  logic           walk_valid;
  logic           walk_ready;
  logic [35:0]    walk_addr;
  logic [4:0]     walk_beats;
  logic           desc_valid;
  logic [127:0]   desc_data;
  logic           desc_error;
  logic           mpdu_valid;
  logic           mpdu_ready;
  logic [1:0]     mpdu_radio;
  logic [35:0]    mpdu_desc_addr;
  logic [11:0]    mpdu_sn;
  logic [8:0]     mpdu_tid;
  logic           mpdu_last;

  logic           ppdu_valid;
  logic           ppdu_ready;
  logic [1:0]     ppdu_radio;
  logic [127:0]   ppdu_header;
  logic [5:0]     ppdu_session;

  logic           stage_wr_valid;
  logic           stage_wr_ready;
  logic [9:0]     stage_wr_addr;
  logic [127:0]   stage_wr_data;
  logic [2:0]     written;
  logic [2:0]     info_valid;
  logic [2:0]     info_ready;
  logic [83:0]    info_data;
  logic [2:0]     end_valid;
  logic [2:0]     end_error;
  logic [2:0]     error_full;
  logic [5:0]     release_words;
  logic [2:0]     settled;

  logic [1:0]     rd_valid;
  logic [19:0]    rd_addr;
  logic [255:0]   rd_data;

  logic [2:0]     fifo_write;
  logic [383:0]   fifo_data;
  logic [2:0]     fifo_first;
  logic [2:0]     fifo_last;
  logic [2:0]     fifo_abort;
  logic [20:0]    fifo_free;
  logic [2:0]     fifo_done;

  logic [63:0]    session_active;
  logic [63:0]    session_pending;
  logic [63:0]    session_unacked;
  logic [767:0]   session_next;
  logic           abort_valid;
  logic [5:0]     abort_session;

  logic           table_valid;
  logic           table_write;
  logic [1:0]     table_select;
  logic [9:0]     table_index;
  logic [127:0]   table_wdata;
  logic           table_ack_sched;
  logic [127:0]   table_rdata_sched;
  logic           table_ack_pack;
  logic [127:0]   table_rdata_pack;
  logic           table_ack_window;
  logic [127:0]   table_rdata_window;
  logic           station_write;
  logic [5:0]     station_index;

  logic           event_word;
  logic           event_demand;
  logic           event_stale;
  logic           event_discard;
  logic           event_unfit;
  logic [8:0]     unfit_tid;
  logic           fetch_desc_error;
  logic           fetch_payload_error;
  logic [31:0]    fetch_error_info;
  logic           pack_desc_error;
  logic [31:0]    pack_error_info;
  logic           event_abort;
  logic           cq_valid;
  logic           cq_ready;
  logic [31:0]    cq_entry;

  // units
  txagg_fetch u_fetch (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .phy_reset           (phy_reset),
    .noc_reset           (noc_reset),
    .noc_clk             (clk_noc),
    .noc_rst_n           (noc_rst_n),
    .noc_core_rst_n      (noc_core_rst_n),
    .noc_phy_rst_n       (noc_phy_rst_n),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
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
    .ppdu_count          (ppdu_header[39:32]),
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
    .event_desc_error    (fetch_desc_error),
    .event_payload_error (fetch_payload_error),
    .error_info          (fetch_error_info)
  );

  txagg_sched #(
    .SCHED_CANDIDATES (SCHED_CANDIDATES)
  ) u_sched (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .control_enable    (control_enable),
    .phy_reset         (phy_reset),
    .txop_valid        (txop_valid),
    .txop_ready        (txop_ready),
    .txop_radio        (txop_radio),
    .txop_ac           (txop_ac),
    .txop_airtime      (txop_airtime),
    .grant_valid       (grant_valid),
    .grant_ready       (grant_ready),
    .grant_empty       (grant_empty),
    .grant_radio       (grant_radio),
    .grant_airtime     (grant_airtime),
    .grant_tid         (grant_tid),
    .grant_session     (grant_session),
    .grant_ring_base   (grant_ring_base),
    .grant_tail        (grant_tail),
    .grant_head        (grant_head),
    .verdict_valid     (verdict_valid),
    .verdict_kind      (verdict_kind),
    .verdict_tid       (verdict_tid),
    .verdict_bytes     (verdict_bytes),
    .head_write        (head_write),
    .head_data         (head_data),
    .session_active    (session_active),
    .session_pending   (session_pending),
    .session_unacked   (session_unacked),
    .session_next      (session_next),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_ack_sched   (table_ack_sched),
    .table_rdata_sched (table_rdata_sched),
    .station_write     (station_write),
    .station_index     (station_index),
    .event_discard     (event_discard),
    .event_unfit       (event_unfit),
    .unfit_tid         (unfit_tid)
  );

  txagg_pack u_pack (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .noc_reset        (noc_reset),
    .grant_valid      (grant_valid),
    .grant_ready      (grant_ready),
    .grant_empty      (grant_empty),
    .grant_radio      (grant_radio),
    .grant_airtime    (grant_airtime),
    .grant_tid        (grant_tid),
    .grant_session    (grant_session),
    .grant_ring_base  (grant_ring_base),
    .grant_tail       (grant_tail),
    .grant_head       (grant_head),
    .verdict_valid    (verdict_valid),
    .verdict_kind     (verdict_kind),
    .verdict_tid      (verdict_tid),
    .verdict_bytes    (verdict_bytes),
    .head_write       (head_write),
    .head_data        (head_data),
    .win_req_valid    (win_req_valid),
    .win_req_session  (win_req_session),
    .win_rsp_valid    (win_rsp_valid),
    .win_rsp_start    (win_rsp_start),
    .win_rsp_next     (win_rsp_next),
    .win_rsp_size     (win_rsp_size),
    .retx_req_valid   (retx_req_valid),
    .retx_req_session (retx_req_session),
    .retx_req_from    (retx_req_from),
    .retx_rsp_valid   (retx_rsp_valid),
    .retx_rsp_found   (retx_rsp_found),
    .retx_rsp_sn      (retx_rsp_sn),
    .commit_valid     (commit_valid),
    .commit_session   (commit_session),
    .commit_next      (commit_next),
    .walk_valid       (walk_valid),
    .walk_ready       (walk_ready),
    .walk_addr        (walk_addr),
    .walk_beats       (walk_beats),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_error       (desc_error),
    .mpdu_valid       (mpdu_valid),
    .mpdu_ready       (mpdu_ready),
    .mpdu_radio       (mpdu_radio),
    .mpdu_desc_addr   (mpdu_desc_addr),
    .mpdu_sn          (mpdu_sn),
    .mpdu_tid         (mpdu_tid),
    .mpdu_last        (mpdu_last),
    .ppdu_valid       (ppdu_valid),
    .ppdu_ready       (ppdu_ready),
    .ppdu_radio       (ppdu_radio),
    .ppdu_header      (ppdu_header),
    .ppdu_session     (ppdu_session),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_ack_pack   (table_ack_pack),
    .table_rdata_pack (table_rdata_pack),
    .event_desc_error (pack_desc_error),
    .error_info       (pack_error_info)
  );

  txagg_window u_window (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .ba_valid           (ba_valid),
    .ba_ready           (ba_ready),
    .ba_data            (ba_data),
    .ba_last            (ba_last),
    .win_req_valid      (win_req_valid),
    .win_req_session    (win_req_session),
    .win_rsp_valid      (win_rsp_valid),
    .win_rsp_start      (win_rsp_start),
    .win_rsp_next       (win_rsp_next),
    .win_rsp_size       (win_rsp_size),
    .retx_req_valid     (retx_req_valid),
    .retx_req_session   (retx_req_session),
    .retx_req_from      (retx_req_from),
    .retx_rsp_valid     (retx_rsp_valid),
    .retx_rsp_found     (retx_rsp_found),
    .retx_rsp_sn        (retx_rsp_sn),
    .commit_valid       (commit_valid),
    .commit_session     (commit_session),
    .commit_next        (commit_next),
    .session_active     (session_active),
    .session_pending    (session_pending),
    .session_unacked    (session_unacked),
    .session_next       (session_next),
    .abort_valid        (abort_valid),
    .abort_session      (abort_session),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_index        (table_index[5:0]),
    .table_wdata        (table_wdata[15:0]),
    .table_ack_window   (table_ack_window),
    .table_rdata_window (table_rdata_window),
    .event_stale        (event_stale),
    .cq_valid           (cq_valid),
    .cq_ready           (cq_ready),
    .cq_entry           (cq_entry)
  );

  txagg_staging u_staging (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .stage_wr_valid (stage_wr_valid),
    .stage_wr_ready (stage_wr_ready),
    .stage_wr_addr  (stage_wr_addr),
    .stage_wr_data  (stage_wr_data),
    .written        (written),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data)
  );

  txagg_frame u_frame (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .phy_reset     (phy_reset),
    .noc_reset     (noc_reset),
    .ppdu_valid    (ppdu_valid),
    .ppdu_ready    (ppdu_ready),
    .ppdu_radio    (ppdu_radio),
    .ppdu_header   (ppdu_header),
    .ppdu_session  (ppdu_session),
    .info_valid    (info_valid),
    .info_ready    (info_ready),
    .info_data     (info_data),
    .written       (written),
    .end_valid     (end_valid),
    .end_error     (end_error),
    .error_full    (error_full),
    .release_words (release_words),
    .settled       (settled),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .fifo_first    (fifo_first),
    .fifo_last     (fifo_last),
    .fifo_abort    (fifo_abort),
    .fifo_free     (fifo_free),
    .fifo_done     (fifo_done),
    .abort_valid   (abort_valid),
    .abort_session (abort_session),
    .event_word    (event_word),
    .event_demand  (event_demand),
    .event_abort   (event_abort)
  );

  txagg_phy_port #(
    .RADIO (0)
  ) u_phy2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .phy_reset      (phy_reset),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_first     (fifo_first),
    .fifo_last      (fifo_last),
    .fifo_abort     (fifo_abort),
    .fifo_free      (fifo_free[6:0]),
    .fifo_done      (fifo_done[0]),
    .phy_clk        (clk_phy2),
    .phy_rst_n      (phy_rst_n[0]),
    .phy_core_rst_n (phy_core_rst_n[0]),
    .phy_valid      (phy2_valid),
    .phy_ready      (phy2_ready),
    .phy_data       (phy2_data),
    .phy_first      (phy2_first),
    .phy_last       (phy2_last),
    .phy_abort      (phy2_abort)
  );

  txagg_phy_port #(
    .RADIO (1)
  ) u_phy5 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .phy_reset      (phy_reset),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_first     (fifo_first),
    .fifo_last      (fifo_last),
    .fifo_abort     (fifo_abort),
    .fifo_free      (fifo_free[13:7]),
    .fifo_done      (fifo_done[1]),
    .phy_clk        (clk_phy5),
    .phy_rst_n      (phy_rst_n[1]),
    .phy_core_rst_n (phy_core_rst_n[1]),
    .phy_valid      (phy5_valid),
    .phy_ready      (phy5_ready),
    .phy_data       (phy5_data),
    .phy_first      (phy5_first),
    .phy_last       (phy5_last),
    .phy_abort      (phy5_abort)
  );

  txagg_phy_port #(
    .RADIO (2)
  ) u_phy6 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .phy_reset      (phy_reset),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_first     (fifo_first),
    .fifo_last      (fifo_last),
    .fifo_abort     (fifo_abort),
    .fifo_free      (fifo_free[20:14]),
    .fifo_done      (fifo_done[2]),
    .phy_clk        (clk_phy6),
    .phy_rst_n      (phy_rst_n[2]),
    .phy_core_rst_n (phy_core_rst_n[2]),
    .phy_valid      (phy6_valid),
    .phy_ready      (phy6_ready),
    .phy_data       (phy6_data),
    .phy_first      (phy6_first),
    .phy_last       (phy6_last),
    .phy_abort      (phy6_abort)
  );

  txagg_regs u_regs (
    .apb_clk             (clk_apb),
    .apb_rst_n           (apb_rst_n),
    .apb_core_rst_n      (apb_core_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .core_apb_rst_n      (core_apb_rst_n),
    .table_valid         (table_valid),
    .table_write         (table_write),
    .table_select        (table_select),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_ack_sched     (table_ack_sched),
    .table_rdata_sched   (table_rdata_sched),
    .table_ack_pack      (table_ack_pack),
    .table_rdata_pack    (table_rdata_pack),
    .table_ack_window    (table_ack_window),
    .table_rdata_window  (table_rdata_window),
    .control_enable      (control_enable),
    .station_write       (station_write),
    .station_index       (station_index),
    .event_word          (event_word),
    .event_demand        (event_demand),
    .event_stale         (event_stale),
    .event_discard       (event_discard),
    .event_unfit         (event_unfit),
    .unfit_tid           (unfit_tid),
    .event_desc_error    (fetch_desc_error),
    .event_payload_error (fetch_payload_error),
    .error_info          (fetch_error_info),
    .pack_desc_error     (pack_desc_error),
    .pack_error_info     (pack_error_info),
    .event_abort         (event_abort),
    .cq_valid            (cq_valid),
    .cq_ready            (cq_ready),
    .cq_entry            (cq_entry)
  );

  txagg_rxdma_pipe u_rxdma (
    .clk       (clk_noc),
    .rst_n     (noc_rst_n),
    .in_data   (rxdma_in_data),
    .in_valid  (rxdma_in_valid),
    .out_data  (rxdma_out_data),
    .out_valid (rxdma_out_valid)
  );

  // the chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
