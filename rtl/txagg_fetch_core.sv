module txagg_fetch_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   phy_reset,
  input  logic         noc_reset,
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
  output logic [31:0]  error_info,
  output logic [3:0]   cmd_valid,
  input  logic [3:0]   cmd_ready,
  output logic [163:0] cmd_data,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_side
);

  localparam logic [9:0] REGION_BASE [3] = '{10'd768, 10'd512, 10'd0};

  logic [2:0]  radio_rst_n;
  logic [2:0]  flush_q;
  logic [2:0]  gen_q;
  logic [2:0]  header_load;
  logic [2:0]  command_end;
  logic [2:0]  open_q;
  logic [2:0]  drop_q;
  logic [3:0]  drop;

  logic [2:0]  radio_settled;
  logic [2:0]  cmd_push;
  logic [3:0]  cmd_accept;
  logic [2:0]  req_valid;
  logic [35:0] req_addr [3];
  logic [3:0]  req_len [3];
  logic [2:0]  beat_take;
  logic [3:0]  beat_is_desc;
  logic [9:0]  write_addr [4];
  logic [3:0]  write_end;
  logic [3:0]  write_end_error;
  logic [2:0]  radio_desc_error;
  logic [2:0]  radio_payload_error;
  logic [11:0] radio_error_sn [4];
  logic [8:0]  radio_error_tid [4];
  logic [3:0]  gen_by_id;
  logic [3:0]  alive_by_id;

  logic [1:0]  beat_id;
  logic        beat_gen;
  logic        beat_last;
  logic        beat_error;
  logic        walk_beat;
  logic        stale;
  logic        to_stage;
  logic        take;

  logic        stage_valid_q;
  logic [2:0]  stage_radio_q;
  logic        stage_end_q;
  logic        stage_end_error_q;
  logic        stage_load;
  logic        stage_hold;
  logic        stage_done;

  logic        desc_valid_q;

  // a flushed radio drops the beats of bursts issued before the flush by their generation bit
  assign radio_rst_n = {3{rst_n & ~noc_reset}} & ~phy_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 3'd0;
      gen_q <= 3'd0;
    end else begin
      flush_q <= ~radio_rst_n;
      gen_q <= gen_q ^ (~radio_rst_n & ~flush_q);
    end
  end

  // MPDU commands of a PPDU whose header reached the stream before a flush ended are taken and
  // dropped up to its last one, because the stream has lost or doomed that PPDU
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      header_load[r] = ppdu_valid & ppdu_ready & (ppdu_radio == 2'(r)) & (ppdu_count != 8'd0);
      command_end[r] = mpdu_valid & mpdu_ready & mpdu_last & (mpdu_radio == 2'(r));
    end
  end

  assign drop = {1'b0, drop_q | ~radio_rst_n};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 3'd0;
      drop_q <= 3'd0;
    end else begin
      open_q <= (open_q | header_load) & ~command_end;
      drop_q <= (drop_q | (~radio_rst_n & (open_q | header_load))) & ~command_end;
    end
  end

  // MPDU commands
  assign mpdu_ready = (mpdu_radio == 2'd3) | drop[mpdu_radio] | cmd_accept[mpdu_radio];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      cmd_push[r] = mpdu_valid & (mpdu_radio == 2'(r)) & ~drop[r];
    end
  end

  // returned beats
  assign {beat_id, beat_gen, beat_last, beat_error} = beat_side;
  assign walk_beat = beat_id == 2'd3;
  assign gen_by_id = {1'b0, gen_q};
  assign alive_by_id = {1'b0, radio_rst_n};
  assign stale = ~walk_beat & ((beat_gen != gen_by_id[beat_id]) | ~alive_by_id[beat_id]);
  assign to_stage = ~walk_beat & ~stale & ~beat_is_desc[beat_id];
  assign stage_done = stage_valid_q & ~stage_hold & stage_wr_ready;
  assign beat_ready = ~to_stage | ~stage_valid_q | (~stage_hold & stage_wr_ready);
  assign take = beat_valid & beat_ready;
  assign stage_load = take & to_stage;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      beat_take[r] = take & ~walk_beat & ~stale & (beat_id == 2'(r));
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_radio
    txagg_fetch_radio #(
      .BASE       (REGION_BASE[r]),
      .SIZE_LOG2  ((r == 2) ? 9 : 8),
      .ENTRY_LOG2 ((r == 2) ? 4 : 3)
    ) u_radio (
      .clk                 (clk),
      .rst_n               (radio_rst_n[r]),
      .cmd_valid           (cmd_push[r]),
      .cmd_ready           (cmd_accept[r]),
      .cmd_desc_addr       (mpdu_desc_addr),
      .cmd_sn              (mpdu_sn),
      .cmd_tid             (mpdu_tid),
      .cmd_last            (mpdu_last),
      .ppdu_start          (header_load[r]),
      .settled             (radio_settled[r]),
      .req_valid           (req_valid[r]),
      .req_ready           (cmd_ready[r]),
      .req_addr            (req_addr[r]),
      .req_len             (req_len[r]),
      .beat_take           (beat_take[r]),
      .beat_desc           (beat_data[53:4]),
      .beat_error          (beat_error),
      .beat_last           (beat_last),
      .beat_is_desc        (beat_is_desc[r]),
      .write_addr          (write_addr[r]),
      .write_end           (write_end[r]),
      .write_end_error     (write_end_error[r]),
      .info_valid          (info_valid[r]),
      .info_ready          (info_ready[r]),
      .info_data           (info_data[r*28 +: 28]),
      .release_words       (release_words[r*2 +: 2]),
      .event_desc_error    (radio_desc_error[r]),
      .event_payload_error (radio_payload_error[r]),
      .error_sn            (radio_error_sn[r]),
      .error_tid           (radio_error_tid[r])
    );

    assign cmd_valid[r] = req_valid[r];
    assign cmd_data[r*41 +: 41] = {gen_q[r], req_addr[r], req_len[r]};
  end

  // the walk's ID 3 reads zero entries
  assign cmd_accept[3] = 1'b0;
  assign beat_is_desc[3] = 1'b0;
  assign write_addr[3] = 10'd0;
  assign write_end[3] = 1'b0;
  assign write_end_error[3] = 1'b0;
  assign radio_error_sn[3] = 12'd0;
  assign radio_error_tid[3] = 9'd0;

  // descriptor walk
  assign cmd_valid[3] = walk_valid;
  assign walk_ready = cmd_ready[3];
  assign cmd_data[163:123] = {1'b0, walk_addr, 4'(walk_beats - 5'd1)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= take & walk_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take && walk_beat) begin
      desc_data <= beat_data;
      desc_error <= beat_error;
    end
  end

  assign desc_valid = desc_valid_q & rst_n;

  // staging write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (stage_load) begin
      stage_valid_q <= 1'b1;
    end else if (stage_done || !(|(stage_radio_q & radio_rst_n))) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_radio_q <= 3'd1 << beat_id;
      stage_wr_addr <= write_addr[beat_id];
      stage_wr_data <= beat_data;
      stage_end_q <= write_end[beat_id];
      stage_end_error_q <= write_end_error[beat_id];
    end
  end

  // The last word of an errored MPDU waits while the stream's queue of errored ends for its radio is full,
  // because a fifth end would go out with a good FCS. The stream empties the queue from words already staged.
  assign stage_hold = stage_end_q & stage_end_error_q & |(stage_radio_q & error_full);
  assign stage_wr_valid = stage_valid_q & ~stage_hold & |(stage_radio_q & radio_rst_n);

  // a held radio can get no further ahead, so its PPDU may start and drain the queue
  assign settled = radio_settled | ({3{stage_valid_q & stage_hold}} & stage_radio_q);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      end_valid[r] = stage_done & stage_radio_q[r] & stage_end_q;
      end_error[r] = stage_done & stage_radio_q[r] & stage_end_q & stage_end_error_q;
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_desc_error <= 1'b0;
      event_payload_error <= 1'b0;
    end else begin
      event_desc_error <= |radio_desc_error;
      event_payload_error <= |radio_payload_error;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !walk_beat) begin
      error_info <= {~beat_is_desc[beat_id], 1'b0, beat_id, 7'd0, radio_error_tid[beat_id], radio_error_sn[beat_id]};
    end
  end

endmodule
