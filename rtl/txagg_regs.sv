module txagg_regs (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_core_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_apb_rst_n,
  output logic         table_valid,
  output logic         table_write,
  output logic [1:0]   table_select,
  output logic [9:0]   table_index,
  output logic [127:0] table_wdata,
  input  logic         table_ack_sched,
  input  logic [127:0] table_rdata_sched,
  input  logic         table_ack_pack,
  input  logic [127:0] table_rdata_pack,
  input  logic         table_ack_window,
  input  logic [127:0] table_rdata_window,
  output logic         control_enable,
  output logic         station_write,
  output logic [5:0]   station_index,
  input  logic         event_word,
  input  logic         event_demand,
  input  logic         event_stale,
  input  logic         event_discard,
  input  logic         event_unfit,
  input  logic [8:0]   unfit_tid,
  input  logic         event_desc_error,
  input  logic         event_payload_error,
  input  logic [31:0]  error_info,
  input  logic         pack_desc_error,
  input  logic [31:0]  pack_error_info,
  input  logic         event_abort,
  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic [31:0]  cq_entry
);

  logic         req;
  logic [4:0]   req_index;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic [12:0]  req_table_select;
  logic [127:0] req_table_data;
  logic         ack;
  logic [31:0]  rsp_rdata;
  logic         rsp_error;
  logic         rsp_table_load;
  logic [127:0] rsp_table_data;
  logic         core_irq;

  txagg_regs_apb u_apb (
    .clk              (apb_clk),
    .rst_n            (apb_rst_n),
    .core_rst_n       (apb_core_rst_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .req              (req),
    .req_index        (req_index),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .req_table_select (req_table_select),
    .req_table_data   (req_table_data),
    .ack              (ack),
    .rsp_rdata        (rsp_rdata),
    .rsp_error        (rsp_error),
    .rsp_table_load   (rsp_table_load),
    .rsp_table_data   (rsp_table_data)
  );

  txagg_regs_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .apb_rst_n           (core_apb_rst_n),
    .req                 (req),
    .req_index           (req_index),
    .req_write           (req_write),
    .req_wdata           (req_wdata),
    .req_table_select    (req_table_select),
    .req_table_data      (req_table_data),
    .ack                 (ack),
    .rsp_rdata           (rsp_rdata),
    .rsp_error           (rsp_error),
    .rsp_table_load      (rsp_table_load),
    .rsp_table_data      (rsp_table_data),
    .irq                 (core_irq),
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
    .event_desc_error    (event_desc_error),
    .event_payload_error (event_payload_error),
    .error_info          (error_info),
    .pack_desc_error     (pack_desc_error),
    .pack_error_info     (pack_error_info),
    .event_abort         (event_abort),
    .cq_valid            (cq_valid),
    .cq_ready            (cq_ready),
    .cq_entry            (cq_entry)
  );

  // interrupt into clk_apb
  txagg_sync u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n & apb_core_rst_n),
    .d     (core_irq),
    .q     (irq)
  );

endmodule
