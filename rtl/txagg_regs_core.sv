module txagg_regs_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_rst_n,
  input  logic         req,
  input  logic [4:0]   req_index,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  input  logic [12:0]  req_table_select,
  input  logic [127:0] req_table_data,
  output logic         ack,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_error,
  output logic         rsp_table_load,
  output logic [127:0] rsp_table_data,
  output logic         irq,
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

  logic        handshake_rst_n;
  logic        req_sync;
  logic        start;
  logic        ack_q;
  logic        busy_q;
  logic        table_busy_q;
  logic        table_ack;
  logic [127:0] table_rdata;
  logic        table_done;
  logic [2:0]  command_table;
  logic [9:0]  command_index;
  logic        command_ok;
  logic        command_known;
  logic        command_code_ok;
  logic        table_command;
  logic        write;
  logic [31:0] rdata;

  logic        enable_q;
  logic [7:0]  status_q;
  logic [7:0]  status;
  logic [7:0]  status_set;
  logic [7:0]  irq_enable_q;
  logic [31:0] stream_words_q;
  logic [31:0] demand_cycles_q;
  logic [31:0] stale_count_q;
  logic [31:0] discard_count_q;
  logic [31:0] error_info_q;
  logic        unfit_valid_q;
  logic [8:0]  unfit_tid_q;
  logic        counter_clear;

  logic [31:0] cq_q [32];
  logic [4:0]  cq_head_q;
  logic [4:0]  cq_tail_q;
  logic [5:0]  cq_count_q;
  logic        cq_push;
  logic        cq_pop;

  // request from the APB side, four-phase
  assign handshake_rst_n = rst_n & apb_rst_n;

  txagg_sync u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign start = req_sync & ~ack_q & ~busy_q & ~table_busy_q;
  assign write = start & req_write;

  // table access
  assign command_table = req_table_select[12:10];
  assign command_index = req_table_select[9:0];

  assign table_command = req_write & (req_index == 5'h15);
  assign command_known = (req_wdata == 32'd1) | (req_wdata == 32'd2);
  assign command_code_ok = ~((command_table == 3'd3) & (req_wdata == 32'd2) & (req_table_data[3:1] > 3'd4));

  always_comb begin
    case (command_table)
      3'd0, 3'd1: command_ok = ~command_index[9];
      3'd2: command_ok = command_index < 10'd128;
      3'd3: command_ok = command_index < 10'd64;
      default: command_ok = 1'b0;
    endcase
    command_ok = command_ok & command_known & command_code_ok;
  end

  always_comb begin
    case (table_select)
      2'd0, 2'd1: begin
        table_ack = table_ack_sched;
        table_rdata = table_rdata_sched;
      end
      2'd2: begin
        table_ack = table_ack_pack;
        table_rdata = table_rdata_pack;
      end
      default: begin
        table_ack = table_ack_window;
        table_rdata = table_rdata_window;
      end
    endcase
  end

  assign table_done = table_busy_q & table_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy_q <= 1'b0;
    end else if (start && table_command && command_ok) begin
      table_busy_q <= 1'b1;
    end else if (table_done) begin
      table_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_write <= req_wdata == 32'd2;
      table_select <= command_table[1:0];
      table_index <= command_index;
      table_wdata <= req_table_data;
    end
  end

  assign table_valid = table_busy_q;
  assign station_write = table_done & table_write & (table_select == 2'd2);
  assign station_index = table_index[6:1];

  // acknowledge; a table access finishes even when the APB side was reset meanwhile
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end
      if ((busy_q && !table_busy_q) || table_done) begin
        busy_q <= 1'b0;
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rsp_rdata <= rdata;
      rsp_error <= table_command & ~command_ok;
      rsp_table_load <= 1'b0;
    end else if (table_done) begin
      rsp_table_load <= ~table_write;
      rsp_table_data <= table_rdata;
    end
  end

  assign ack = ack_q;

  // register reads
  always_comb begin
    rdata = 32'd0;
    case (req_index)
      5'h01: rdata = {31'd0, enable_q};
      5'h02: rdata = {24'd0, status};
      5'h03: rdata = {24'd0, irq_enable_q};
      5'h04: rdata = stream_words_q;
      5'h05: rdata = demand_cycles_q;
      5'h06: rdata = stale_count_q;
      5'h07: rdata = discard_count_q;
      5'h08: rdata = error_info_q;
      5'h09: rdata = {unfit_valid_q, 22'd0, unfit_tid_q};
      5'h0C: rdata = {26'd0, cq_count_q};
      5'h0D: rdata = (cq_count_q != 6'd0) ? {1'b1, cq_q[cq_head_q][30:0]} : 32'd0;
      default: ;
    endcase
  end

  // control and status
  assign status = {status_q[7:4], cq_count_q != 6'd0, status_q[2:0]};
  assign status_set = {1'b0, event_abort, event_discard, event_stale, 1'b0, event_unfit,
                       event_payload_error, event_desc_error | pack_desc_error};
  assign counter_clear = write & (req_index == 5'h0A) & req_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      status_q <= 8'h80;
      irq_enable_q <= 8'h80;
      stream_words_q <= 32'd0;
      demand_cycles_q <= 32'd0;
      stale_count_q <= 32'd0;
      discard_count_q <= 32'd0;
      error_info_q <= 32'd0;
      unfit_valid_q <= 1'b0;
      unfit_tid_q <= 9'd0;
      irq <= 1'b0;
    end else begin
      if (write && req_index == 5'h01) begin
        enable_q <= req_wdata[0];
      end
      if (write && req_index == 5'h03) begin
        irq_enable_q <= req_wdata[7:0];
      end
      status_q <= (status_q & ~((write && req_index == 5'h02) ? req_wdata[7:0] : 8'd0)) | status_set;

      if (counter_clear) begin
        stream_words_q <= 32'd0;
        demand_cycles_q <= 32'd0;
      end else begin
        stream_words_q <= stream_words_q + 32'(event_word);
        demand_cycles_q <= demand_cycles_q + 32'(event_demand);
      end
      stale_count_q <= stale_count_q + 32'(event_stale);
      discard_count_q <= discard_count_q + 32'(event_discard);

      if (event_desc_error || event_payload_error) begin
        error_info_q <= error_info;
      end else if (pack_desc_error) begin
        error_info_q <= pack_error_info;
      end
      if (event_unfit) begin
        unfit_valid_q <= 1'b1;
        unfit_tid_q <= unfit_tid;
      end

      irq <= (status & irq_enable_q) != 8'd0;
    end
  end

  assign control_enable = enable_q;

  // completion queue
  assign cq_ready = rst_n & (cq_count_q != 6'd32);
  assign cq_push = cq_valid & cq_ready;
  assign cq_pop = start & ~req_write & (req_index == 5'h0D) & (cq_count_q != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_head_q <= 5'd0;
      cq_tail_q <= 5'd0;
      cq_count_q <= 6'd0;
    end else begin
      if (cq_push) begin
        cq_tail_q <= cq_tail_q + 5'd1;
      end
      if (cq_pop) begin
        cq_head_q <= cq_head_q + 5'd1;
      end
      cq_count_q <= cq_count_q + 6'(cq_push) - 6'(cq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cq_push) begin
      cq_q[cq_tail_q] <= cq_entry;
    end
  end

endmodule
