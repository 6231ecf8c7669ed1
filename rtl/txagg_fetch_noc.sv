module txagg_fetch_noc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic [2:0]   phy_rst_n,
  input  logic [3:0]   cmd_valid,
  output logic [3:0]   cmd_ready,
  input  logic [163:0] cmd_data,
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
  output logic         beat_valid,
  input  logic [7:0]   beat_free,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_side
);

  logic [3:0]  id_reset;
  logic [3:0]  eligible;
  logic [3:0]  grant;
  logic [1:0]  grant_id;
  logic [1:0]  last_id_q;
  logic        load;
  logic        ar_accept;

  logic        ar_valid_q;
  logic [1:0]  ar_id_q;
  logic [35:0] ar_addr_q;
  logic [3:0]  ar_len_q;
  logic        ar_gen_q;
  logic        ar_dead_q;

  logic [4:0]  total_q;
  logic [4:0]  open_q [4];
  logic [4:0]  dead_q [4];
  logic [15:0] gen_ring_q [3];
  logic [3:0]  gen_wr_q [3];
  logic [3:0]  gen_rd_q [3];

  logic         rready_q;
  logic         r_valid_q;
  logic [1:0]   r_id_q;
  logic [127:0] r_data_q;
  logic         r_error_q;
  logic         r_last_q;
  logic         r_dead;
  logic         r_gen;
  logic         complete;

  // bursts of a radio die with a core or PHY reset, walk bursts with a core reset
  assign id_reset = {~core_rst_n, ~(phy_rst_n & {3{core_rst_n}})};

  // address issue
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = cmd_valid[i] & (dead_q[i] == 5'd0) & ~id_reset[i];
    end
  end

  always_comb begin
    grant = '0;
    grant_id = last_id_q;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_id_q + step)]) begin
        grant = '0;
        grant[2'(last_id_q + step)] = 1'b1;
        grant_id = 2'(last_id_q + step);
      end
    end
  end

  assign ar_accept = ar_valid_q & axi_arready;
  assign load = (grant != '0) & (~ar_valid_q | axi_arready) & (total_q != 5'd16);
  assign cmd_ready = load ? grant : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      last_id_q <= 2'd0;
    end else begin
      if (load) begin
        ar_valid_q <= 1'b1;
        last_id_q <= grant_id;
      end else if (ar_accept) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {ar_gen_q, ar_addr_q, ar_len_q} <= cmd_data[grant_id*41 +: 41];
      ar_id_q <= grant_id;
      ar_dead_q <= 1'b0;
    end else if (ar_valid_q && id_reset[ar_id_q]) begin
      ar_dead_q <= 1'b1;
    end
  end

  assign axi_arvalid = ar_valid_q & rst_n;
  assign axi_arid = ar_id_q;
  assign axi_araddr = {ar_addr_q, 4'd0};
  assign axi_arlen = ar_len_q;

  // read data, registered at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q <= (beat_free > 8'd4) | ~core_rst_n;
      r_valid_q <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      r_id_q <= axi_rid;
      r_data_q <= axi_rdata;
      r_error_q <= axi_rresp[1];
      r_last_q <= axi_rlast;
    end
  end

  assign axi_rready = rready_q & rst_n;

  // beats of dead bursts end here
  assign r_dead = dead_q[r_id_q] != 5'd0;
  always_comb begin
    case (r_id_q)
      2'd0: r_gen = gen_ring_q[0][gen_rd_q[0]];
      2'd1: r_gen = gen_ring_q[1][gen_rd_q[1]];
      2'd2: r_gen = gen_ring_q[2][gen_rd_q[2]];
      default: r_gen = 1'b0;
    endcase
  end
  assign complete = r_valid_q & r_last_q;

  assign beat_valid = r_valid_q & ~r_dead & core_rst_n;
  assign beat_data = r_data_q;
  assign beat_side = {r_id_q, r_gen, r_last_q, r_error_q};

  // outstanding-burst record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_q <= 5'd0;
      for (int i = 0; i < 4; i++) begin
        open_q[i] <= 5'd0;
        dead_q[i] <= 5'd0;
      end
      for (int i = 0; i < 3; i++) begin
        gen_wr_q[i] <= 4'd0;
        gen_rd_q[i] <= 4'd0;
      end
    end else begin
      total_q <= total_q + 5'(load) - 5'(complete);
      for (int i = 0; i < 4; i++) begin
        logic opened;
        logic closed;
        logic [4:0] open_next;
        opened = ar_accept & (ar_id_q == 2'(i));
        closed = complete & (r_id_q == 2'(i));
        open_next = open_q[i] + 5'(opened) - 5'(closed);
        open_q[i] <= open_next;
        if (id_reset[i]) begin
          dead_q[i] <= open_next;
        end else begin
          dead_q[i] <= dead_q[i] + 5'(opened & ar_dead_q) - 5'(closed & (dead_q[i] != 5'd0));
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (ar_accept && ar_id_q == 2'(i)) begin
          gen_wr_q[i] <= gen_wr_q[i] + 4'd1;
        end
        if (complete && r_id_q == 2'(i)) begin
          gen_rd_q[i] <= gen_rd_q[i] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (ar_accept && ar_id_q == 2'(i)) begin
        gen_ring_q[i][gen_wr_q[i]] <= ar_gen_q;
      end
    end
  end

endmodule
