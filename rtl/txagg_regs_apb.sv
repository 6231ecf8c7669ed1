module txagg_regs_apb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         req,
  output logic [4:0]   req_index,
  output logic         req_write,
  output logic [31:0]  req_wdata,
  output logic [12:0]  req_table_select,
  output logic [127:0] req_table_data,
  input  logic         ack,
  input  logic [31:0]  rsp_rdata,
  input  logic         rsp_error,
  input  logic         rsp_table_load,
  input  logic [127:0] rsp_table_data
);

  localparam logic [31:0] ID_VALUE = 32'h5458_4147;

  logic        access;
  logic        decode;
  logic        decoded_q;
  logic        local_hit;
  logic        core_hit;
  logic [31:0] local_rdata;

  logic        local_q;
  logic        core_q;
  logic        bad_q;
  logic        req_q;
  logic        done_q;
  logic        done_error_q;
  logic [31:0] rdata_q;
  logic [4:0]  index_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ack_sync;

  logic [9:0]  select_index_q;
  logic [2:0]  select_table_q;
  logic [127:0] table_data_q;

  assign access = psel & penable;

  // the address is decoded in the setup phase, so that the access phase runs from flops. a transfer
  // whose setup phase fell within the reset is decoded in its first access cycle and waits one more.
  assign decode = psel & ~decoded_q;

  always_comb begin
    local_hit = 1'b1;
    core_hit = 1'b0;
    local_rdata = 32'd0;
    case (paddr)
      12'h000: local_rdata = ID_VALUE;
      12'h040: local_rdata = {13'd0, select_table_q, 6'd0, select_index_q};
      12'h044: local_rdata = table_data_q[31:0];
      12'h048: local_rdata = table_data_q[63:32];
      12'h04C: local_rdata = table_data_q[95:64];
      12'h050: local_rdata = table_data_q[127:96];
      12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
      12'h024, 12'h028, 12'h030, 12'h034, 12'h054: begin
        local_hit = 1'b0;
        core_hit = 1'b1;
      end
      default: local_hit = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_q <= 1'b0;
      core_q <= 1'b0;
      bad_q <= 1'b0;
      decoded_q <= 1'b0;
    end else if (decode) begin
      local_q <= local_hit;
      core_q <= core_hit;
      bad_q <= ~local_hit & ~core_hit;
      decoded_q <= 1'b1;
    end else if (access && pready) begin
      decoded_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      rdata_q <= local_rdata;
      index_q <= paddr[6:2];
    end else if (req_q && ack_sync) begin
      rdata_q <= rsp_rdata;
    end
  end

  // request to the core, four-phase
  txagg_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n & core_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      wdata_q <= 32'd0;
      done_q <= 1'b0;
      done_error_q <= 1'b0;
    end else begin
      if (access && core_q && !req_q && !done_q && !ack_sync) begin
        req_q <= 1'b1;
        write_q <= pwrite;
        wdata_q <= pwdata;
      end else if (req_q && ack_sync) begin
        req_q <= 1'b0;
        done_q <= 1'b1;
        done_error_q <= rsp_error;
      end else if (access && pready) begin
        done_q <= 1'b0;
      end
    end
  end

  assign req = req_q;
  assign req_index = index_q;
  assign req_write = write_q;
  assign req_wdata = wdata_q;
  assign req_table_select = {select_table_q, select_index_q};
  assign req_table_data = table_data_q;

  // completion; core registers fail at once while the core is in reset
  // PREADY and PSLVERR come from flops alone, so that no path runs from an APB input to an APB output
  assign pready = rst_n & decoded_q & (local_q | bad_q | (core_q & (done_q | ~core_rst_n)));
  assign pslverr = pready & (bad_q | (core_q & (~core_rst_n | done_error_q)));
  assign prdata = rdata_q;

  // table select and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_index_q <= 10'd0;
      select_table_q <= 3'd0;
      table_data_q <= 128'd0;
    end else begin
      if (access && pwrite && local_q) begin
        case (index_q)
          5'h10: begin
            select_index_q <= pwdata[9:0];
            select_table_q <= pwdata[18:16];
          end
          5'h11: table_data_q[31:0] <= pwdata;
          5'h12: table_data_q[63:32] <= pwdata;
          5'h13: table_data_q[95:64] <= pwdata;
          5'h14: table_data_q[127:96] <= pwdata;
          default: ;
        endcase
      end
      if (req_q && ack_sync && rsp_table_load) begin
        table_data_q <= rsp_table_data;
      end
    end
  end

endmodule
