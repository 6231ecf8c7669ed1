module txagg_frame (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   phy_reset,
  input  logic         noc_reset,

  // packer
  input  logic         ppdu_valid,
  output logic         ppdu_ready,
  input  logic [1:0]   ppdu_radio,
  input  logic [127:0] ppdu_header,
  input  logic [5:0]   ppdu_session,

  // fetcher
  input  logic [2:0]   info_valid,
  output logic [2:0]   info_ready,
  input  logic [83:0]  info_data,
  input  logic [2:0]   end_valid,
  input  logic [2:0]   end_error,
  output logic [2:0]   error_full,
  output logic [5:0]   release_words,
  input  logic [2:0]   settled,

  // staging
  output logic [1:0]   rd_valid,
  output logic [19:0]  rd_addr,
  input  logic [255:0] rd_data,
  input  logic [2:0]   written,

  // PHY FIFOs
  output logic [2:0]   fifo_write,
  output logic [383:0] fifo_data,
  output logic [2:0]   fifo_first,
  output logic [2:0]   fifo_last,
  output logic [2:0]   fifo_abort,
  input  logic [20:0]  fifo_free,
  input  logic [2:0]   fifo_done,

  // window manager and registers
  output logic         abort_valid,
  output logic [5:0]   abort_session,
  output logic         event_word,
  output logic         event_demand,
  output logic         event_abort
);

  localparam logic [31:0] EOF_DELIMITER = 32'h4E79_0001;

  // per-radio contexts
  logic [2:0]   header_free;
  logic [2:0]   header_load;
  logic [2:0]   header_taken;
  logic [127:0] header_word [3];
  logic [2:0]   eligible;
  logic [2:0]   grant;
  logic [2:0]   retire;
  logic [1:0]   notice_valid [3];
  logic [11:0]  notice_session [3];

  logic         plan_header [3];
  logic         plan_last [3];
  logic         plan_abort [3];
  logic         plan_read_a [3];
  logic         plan_read_b [3];
  logic [9:0]   plan_addr_a [3];
  logic [9:0]   plan_addr_b [3];
  logic [1:0]   plan_shift [3];
  logic [1:0]   plan_next_group [3];
  logic         plan_sequence [3];
  logic [11:0]  plan_sequence_number [3];
  logic         plan_start [3];
  logic [4:0]   plan_end [3];
  logic         plan_delimiter [3];
  logic [1:0]   plan_delimiter_group [3];
  logic [3:0]   plan_padding [3];
  logic [13:0]  plan_length [3];
  logic         plan_error [3];
  logic         plan_update [3];
  logic         plan_fold [3];
  logic [4:0]   plan_count [3];
  logic         plan_restart [3];
  logic         plan_fcs_end [3];
  logic         plan_fcs_tail [3];
  logic [3:0]   plan_fcs_rotate [3];

  // radio 3 is taken and dropped
  always_comb begin
    case (ppdu_radio)
      2'd0: ppdu_ready = rst_n && header_free[0];
      2'd1: ppdu_ready = rst_n && header_free[1];
      2'd2: ppdu_ready = rst_n && header_free[2];
      default: ppdu_ready = rst_n;
    endcase
  end

  for (genvar radio = 0; radio < 3; radio++) begin : g_radio
    assign header_load[radio] = ppdu_valid && ppdu_ready && ppdu_radio == 2'(radio);

    txagg_frame_context #(.RADIO(2'(radio))) u_context (
      .clk                  (clk),
      .rst_n                (rst_n),
      .phy_reset            (phy_reset[radio]),
      .noc_reset            (noc_reset),
      .header_load          (header_load[radio]),
      .header_in            (ppdu_header),
      .session_in           (ppdu_session),
      .header_taken         (header_taken[radio]),
      .header_free          (header_free[radio]),
      .header_word          (header_word[radio]),
      .info_valid           (info_valid[radio]),
      .info_ready           (info_ready[radio]),
      .info_data            (info_data[28 * radio +: 28]),
      .written              (written[radio]),
      .end_valid            (end_valid[radio]),
      .end_error            (end_error[radio]),
      .error_full           (error_full[radio]),
      .settled              (settled[radio]),
      .fifo_free            (fifo_free[7 * radio +: 7]),
      .fifo_done            (fifo_done[radio]),
      .retire               (retire[radio]),
      .eligible             (eligible[radio]),
      .grant                (grant[radio]),
      .plan_header          (plan_header[radio]),
      .plan_last            (plan_last[radio]),
      .plan_abort           (plan_abort[radio]),
      .plan_read_a          (plan_read_a[radio]),
      .plan_read_b          (plan_read_b[radio]),
      .plan_addr_a          (plan_addr_a[radio]),
      .plan_addr_b          (plan_addr_b[radio]),
      .plan_shift           (plan_shift[radio]),
      .plan_next_group      (plan_next_group[radio]),
      .plan_sequence        (plan_sequence[radio]),
      .plan_sequence_number (plan_sequence_number[radio]),
      .plan_start           (plan_start[radio]),
      .plan_end             (plan_end[radio]),
      .plan_delimiter       (plan_delimiter[radio]),
      .plan_delimiter_group (plan_delimiter_group[radio]),
      .plan_padding         (plan_padding[radio]),
      .plan_length          (plan_length[radio]),
      .plan_error           (plan_error[radio]),
      .plan_update          (plan_update[radio]),
      .plan_fold            (plan_fold[radio]),
      .plan_count           (plan_count[radio]),
      .plan_restart         (plan_restart[radio]),
      .plan_fcs_end         (plan_fcs_end[radio]),
      .plan_fcs_tail        (plan_fcs_tail[radio]),
      .plan_fcs_rotate      (plan_fcs_rotate[radio]),
      .notice_valid         (notice_valid[radio]),
      .notice_session       (notice_session[radio])
    );
  end

  // round robin over the radios with a word and a credit
  logic [1:0] last_radio;
  logic [1:0] chosen;
  logic       any;

  assign any = eligible != 3'd0;

  // order after the last grant: last + 1, last + 2, last
  function automatic logic [1:0] rank(int radio, logic [1:0] last);
    case (last)
      2'd0: return 2'(radio == 1 ? 0 : radio == 2 ? 1 : 2);
      2'd1: return 2'(radio == 2 ? 0 : radio == 0 ? 1 : 2);
      default: return 2'(radio == 0 ? 0 : radio == 1 ? 1 : 2);
    endcase
  endfunction

  always_comb begin
    for (int radio = 0; radio < 3; radio++) begin
      logic ahead;
      ahead = 1'b0;
      for (int other = 0; other < 3; other++) begin
        if (rank(other, last_radio) < rank(radio, last_radio)) ahead = ahead || eligible[other];
      end
      grant[radio] = eligible[radio] && !ahead;
    end
  end

  assign chosen = grant[2] ? 2'd2 : grant[1] ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) last_radio <= 2'd0;
    else if (any) last_radio <= chosen;
  end

  // stage 0: read address into the banks
  logic         s0_valid;
  logic [1:0]   s0_radio;
  logic         s0_header;
  logic         s0_last;
  logic         s0_abort;
  logic         s0_read_a;
  logic         s0_read_b;
  logic [9:0]   s0_addr_a;
  logic [9:0]   s0_addr_b;
  logic [1:0]   s0_shift;
  logic [1:0]   s0_next_group;
  logic         s0_sequence;
  logic [11:0]  s0_sequence_number;
  logic         s0_start;
  logic [4:0]   s0_end;
  logic         s0_delimiter;
  logic [1:0]   s0_delimiter_group;
  logic [3:0]   s0_padding;
  logic [13:0]  s0_length;
  logic         s0_error;
  logic         s0_update;
  logic         s0_fold;
  logic [4:0]   s0_count;
  logic         s0_restart;
  logic         s0_fcs_end;
  logic         s0_fcs_tail;
  logic [3:0]   s0_fcs_rotate;

  logic [2:0] body;
  logic [3:0] padding [3];

  // header and abort words carry nothing of the subframe plan
  for (genvar radio = 0; radio < 3; radio++) begin : g_body
    assign body[radio] = !plan_header[radio] && !plan_abort[radio];
    assign padding[radio] = plan_header[radio] ? 4'd0 : plan_abort[radio] ? 4'b1111 : plan_padding[radio];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_read_a <= 1'b0;
      s0_read_b <= 1'b0;
    end else begin
      s0_valid <= grant != 3'd0;
      s0_read_a <= |(grant & {plan_read_a[2], plan_read_a[1], plan_read_a[0]});
      s0_read_b <= |(grant & {plan_read_b[2], plan_read_b[1], plan_read_b[0]});
    end
  end

  // the grant is one-hot, so the plan is taken through an and-or
  function automatic logic [31:0] pick(logic [2:0] one_hot, logic [31:0] radio0, logic [31:0] radio1,
                                       logic [31:0] radio2);
    return ({32{one_hot[0]}} & radio0) | ({32{one_hot[1]}} & radio1) | ({32{one_hot[2]}} & radio2);
  endfunction

  always_ff @(posedge clk) begin
    s0_radio <= chosen;
    s0_header <= |(grant & {plan_header[2], plan_header[1], plan_header[0]});
    s0_last <= |(grant & {plan_last[2], plan_last[1], plan_last[0]});
    s0_abort <= |(grant & {plan_abort[2], plan_abort[1], plan_abort[0]});
    s0_addr_a <= 10'(pick(grant, 32'(plan_addr_a[0]), 32'(plan_addr_a[1]), 32'(plan_addr_a[2])));
    s0_addr_b <= 10'(pick(grant, 32'(plan_addr_b[0]), 32'(plan_addr_b[1]), 32'(plan_addr_b[2])));
    s0_shift <= 2'(pick(grant, 32'(plan_shift[0]), 32'(plan_shift[1]), 32'(plan_shift[2])));
    s0_next_group <= 2'(pick(grant & body, 32'(plan_next_group[0]), 32'(plan_next_group[1]),
                             32'(plan_next_group[2])));
    s0_sequence <= |(grant & {plan_sequence[2], plan_sequence[1], plan_sequence[0]});
    s0_sequence_number <= 12'(pick(grant, 32'(plan_sequence_number[0]), 32'(plan_sequence_number[1]),
                                   32'(plan_sequence_number[2])));
    s0_start <= |(grant & {plan_start[2], plan_start[1], plan_start[0]});
    s0_end <= 5'(pick(grant, 32'(plan_end[0]), 32'(plan_end[1]), 32'(plan_end[2])));
    s0_delimiter <= |(grant & body & {plan_delimiter[2], plan_delimiter[1], plan_delimiter[0]});
    s0_delimiter_group <= 2'(pick(grant, 32'(plan_delimiter_group[0]), 32'(plan_delimiter_group[1]),
                                  32'(plan_delimiter_group[2])));
    s0_padding <= 4'(pick(grant, 32'(padding[0]), 32'(padding[1]), 32'(padding[2])));
    s0_length <= 14'(pick(grant, 32'(plan_length[0]), 32'(plan_length[1]), 32'(plan_length[2])));
    s0_error <= |(grant & {plan_error[2], plan_error[1], plan_error[0]});
    s0_update <= |(grant & body & {plan_update[2], plan_update[1], plan_update[0]});
    s0_fold <= |(grant & {plan_fold[2], plan_fold[1], plan_fold[0]});
    s0_count <= 5'(pick(grant, 32'(plan_count[0]), 32'(plan_count[1]), 32'(plan_count[2])));
    s0_restart <= |(grant & {plan_restart[2], plan_restart[1], plan_restart[0]});
    s0_fcs_end <= |(grant & body & {plan_fcs_end[2], plan_fcs_end[1], plan_fcs_end[0]});
    s0_fcs_tail <= |(grant & body & {plan_fcs_tail[2], plan_fcs_tail[1], plan_fcs_tail[0]});
    s0_fcs_rotate <= 4'(pick(grant, 32'(plan_fcs_rotate[0]), 32'(plan_fcs_rotate[1]), 32'(plan_fcs_rotate[2])));
  end

  assign rd_valid = {s0_read_b, s0_read_a};
  assign rd_addr = {s0_addr_b, s0_addr_a};

  for (genvar radio = 0; radio < 3; radio++) begin : g_release
    assign release_words[2 * radio +: 2] = s0_radio == 2'(radio) ?
                                           {1'b0, s0_read_a} + {1'b0, s0_read_b} : 2'd0;
  end

  // stages 1 and 2: the banks answer
  logic         s1_valid;
  logic [1:0]   s1_radio;
  logic         s1_header;
  logic         s1_last;
  logic         s1_abort;
  logic         s1_read_a;
  logic         s1_read_b;
  logic [1:0]   s1_shift;
  logic [1:0]   s1_next_group;
  logic         s1_sequence;
  logic [11:0]  s1_sequence_number;
  logic         s1_start;
  logic [4:0]   s1_end;
  logic         s1_delimiter;
  logic [1:0]   s1_delimiter_group;
  logic [3:0]   s1_padding;
  logic [13:0]  s1_length;
  logic         s1_error;
  logic         s1_update;
  logic         s1_fold;
  logic [4:0]   s1_count;
  logic         s1_restart;
  logic         s1_fcs_end;
  logic         s1_fcs_tail;
  logic [3:0]   s1_fcs_rotate;

  logic         s2_valid;
  logic [1:0]   s2_radio;
  logic         s2_header;
  logic         s2_last;
  logic         s2_abort;
  logic         s2_read_a;
  logic         s2_read_b;
  logic [1:0]   s2_shift;
  logic [1:0]   s2_next_group;
  logic         s2_sequence;
  logic [11:0]  s2_sequence_number;
  logic         s2_start;
  logic [4:0]   s2_end;
  logic         s2_delimiter;
  logic [1:0]   s2_delimiter_group;
  logic [3:0]   s2_padding;
  logic [13:0]  s2_length;
  logic         s2_error;
  logic         s2_update;
  logic         s2_fold;
  logic [4:0]   s2_count;
  logic         s2_restart;
  logic         s2_fcs_end;
  logic         s2_fcs_tail;
  logic [3:0]   s2_fcs_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_radio <= s0_radio;
    s1_header <= s0_header;
    s1_last <= s0_last;
    s1_abort <= s0_abort;
    s1_read_a <= s0_read_a;
    s1_read_b <= s0_read_b;
    s1_shift <= s0_shift;
    s1_next_group <= s0_next_group;
    s1_sequence <= s0_sequence;
    s1_sequence_number <= s0_sequence_number;
    s1_start <= s0_start;
    s1_end <= s0_end;
    s1_delimiter <= s0_delimiter;
    s1_delimiter_group <= s0_delimiter_group;
    s1_padding <= s0_padding;
    s1_length <= s0_length;
    s1_error <= s0_error;
    s1_update <= s0_update;
    s1_fold <= s0_fold;
    s1_count <= s0_count;
    s1_restart <= s0_restart;
    s1_fcs_end <= s0_fcs_end;
    s1_fcs_tail <= s0_fcs_tail;
    s1_fcs_rotate <= s0_fcs_rotate;

    s2_radio <= s1_radio;
    s2_header <= s1_header;
    s2_last <= s1_last;
    s2_abort <= s1_abort;
    s2_read_a <= s1_read_a;
    s2_read_b <= s1_read_b;
    s2_shift <= s1_shift;
    s2_next_group <= s1_next_group;
    s2_sequence <= s1_sequence;
    s2_sequence_number <= s1_sequence_number;
    s2_start <= s1_start;
    s2_end <= s1_end;
    s2_delimiter <= s1_delimiter;
    s2_delimiter_group <= s1_delimiter_group;
    s2_padding <= s1_padding;
    s2_length <= s1_length;
    s2_error <= s1_error;
    s2_update <= s1_update;
    s2_fold <= s1_fold;
    s2_count <= s1_count;
    s2_restart <= s1_restart;
    s2_fcs_end <= s1_fcs_end;
    s2_fcs_tail <= s1_fcs_tail;
    s2_fcs_rotate <= s1_fcs_rotate;
  end

  // stage 2: sequence number, output lanes
  logic [127:0] s3_word;

  for (genvar radio = 0; radio < 3; radio++) begin : g_taken
    assign header_taken[radio] = s2_valid && s2_header && s2_radio == 2'(radio);
  end

  logic [127:0] s2_header_word;

  always_comb begin
    case (s2_radio)
      2'd2: s2_header_word = header_word[2];
      2'd1: s2_header_word = header_word[1];
      default: s2_header_word = header_word[0];
    endcase
  end

  txagg_frame_align u_align (
    .clk             (clk),
    .valid           (s2_valid),
    .radio           (s2_radio),
    .header          (s2_header),
    .header_word     (s2_header_word),
    .read_a          (s2_read_a),
    .read_b          (s2_read_b),
    .shift           (s2_shift),
    .next_group      (s2_next_group),
    .patch           (s2_sequence),
    .sequence_number (s2_sequence_number),
    .rd_data         (rd_data),
    .aligned         (s3_word)
  );

  logic         s3_valid;
  logic [1:0]   s3_radio;
  logic         s3_header;
  logic         s3_last;
  logic         s3_abort;
  logic [1:0]   s3_next_group;
  logic         s3_start;
  logic [4:0]   s3_end;
  logic         s3_delimiter;
  logic [1:0]   s3_delimiter_group;
  logic [3:0]   s3_padding;
  logic [13:0]  s3_length;
  logic         s3_error;
  logic         s3_update;
  logic         s3_fold;
  logic [4:0]   s3_count;
  logic         s3_restart;
  logic         s3_fcs_end;
  logic         s3_fcs_tail;
  logic [3:0]   s3_fcs_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_radio <= s2_radio;
    s3_header <= s2_header;
    s3_last <= s2_last;
    s3_abort <= s2_abort;
    s3_next_group <= s2_next_group;
    s3_start <= s2_start;
    s3_end <= s2_end;
    s3_delimiter <= s2_delimiter;
    s3_delimiter_group <= s2_delimiter_group;
    s3_padding <= s2_padding;
    s3_length <= s2_length;
    s3_error <= s2_error;
    s3_update <= s2_update;
    s3_fold <= s2_fold;
    s3_count <= s2_count;
    s3_restart <= s2_restart;
    s3_fcs_end <= s2_fcs_end;
    s3_fcs_tail <= s2_fcs_tail;
    s3_fcs_rotate <= s2_fcs_rotate;
  end

  // stage 3: delimiters, padding, CRC data terms
  logic [31:0]  delimiter;
  logic [127:0] framed;

  txagg_frame_crc8 u_crc8 (
    .padding   (1'b0),
    .length    (s3_length),
    .delimiter (delimiter)
  );

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic payload;
      payload = s3_header
             || (lane < 32'(s3_end) && (!s3_start || lane >= 4))
             || (s3_next_group != 2'd0 && lane >= 4 * 32'(s3_next_group));
      if (s3_delimiter && 32'(s3_delimiter_group) == lane / 4) begin
        framed[8 * lane +: 8] = delimiter[8 * (lane % 4) +: 8];
      end else if (s3_padding[lane / 4]) begin
        framed[8 * lane +: 8] = EOF_DELIMITER[8 * (lane % 4) +: 8];
      end else begin
        framed[8 * lane +: 8] = payload ? s3_word[8 * lane +: 8] : 8'd0;
      end
    end
  end

  logic [31:0] fcs;

  txagg_frame_crc32 u_crc32 (
    .clk             (clk),
    .rst_n           (rst_n),
    .term_update     (s3_valid && s3_update),
    .term_radio      (s3_radio),
    .term_word       (s3_word),
    .term_start      (s3_start),
    .term_end        (s3_end),
    .term_fold       (s3_fold),
    .term_count      (s3_count),
    .term_error      (s3_error),
    .term_restart    (s3_restart),
    .term_next_group (s3_next_group),
    .fcs             (fcs)
  );

  // stage 4 carries the word past the fold, stage 5 places the FCS
  logic         s4_valid;
  logic [1:0]   s4_radio;
  logic         s4_header;
  logic         s4_last;
  logic         s4_abort;
  logic         s4_fcs_end;
  logic         s4_fcs_tail;
  logic [3:0]   s4_fcs_rotate;
  logic [127:0] s4_word;

  logic         s5_valid;
  logic [1:0]   s5_radio;
  logic         s5_header;
  logic         s5_last;
  logic         s5_abort;
  logic         s5_fcs_end;
  logic         s5_fcs_tail;
  logic [3:0]   s5_fcs_rotate;
  logic [127:0] s5_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_radio <= s3_radio;
    s4_header <= s3_header;
    s4_last <= s3_last;
    s4_abort <= s3_abort;
    s4_fcs_end <= s3_fcs_end;
    s4_fcs_tail <= s3_fcs_tail;
    s4_fcs_rotate <= s3_fcs_rotate;
    s4_word <= framed;

    s5_radio <= s4_radio;
    s5_header <= s4_header;
    s5_last <= s4_last;
    s5_abort <= s4_abort;
    s5_fcs_end <= s4_fcs_end;
    s5_fcs_tail <= s4_fcs_tail;
    s5_fcs_rotate <= s4_fcs_rotate;
    s5_word <= s4_word;
  end

  logic [127:0] output_word;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] index;
      logic       place;
      index = 4'(lane) - s5_fcs_rotate;
      place = index < 4'd4 && ((s5_fcs_end && 4'(lane) >= s5_fcs_rotate) || (s5_fcs_tail && lane < 4));
      output_word[8 * lane +: 8] = s5_word[8 * lane +: 8] | (place ? fcs[8 * index[1:0] +: 8] : 8'd0);
    end
  end

  for (genvar radio = 0; radio < 3; radio++) begin : g_fifo
    assign fifo_write[radio] = s5_valid && s5_radio == 2'(radio) && !phy_reset[radio];
    assign fifo_data[128 * radio +: 128] = output_word;
    assign fifo_first[radio] = s5_header;
    assign fifo_last[radio] = s5_last;
    assign fifo_abort[radio] = s5_abort;
  end

  // counters and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 3'd0;
      event_word <= 1'b0;
      event_demand <= 1'b0;
    end else begin
      retire <= fifo_write;
      event_word <= fifo_write != 3'd0;
      event_demand <= any;
    end
  end

  // abort notices, one a cycle
  logic [5:0] notice_pending;
  logic [5:0] notice_sessions [6];
  logic [5:0] notice_pick;

  always_comb begin
    notice_pick = '0;
    for (int slot = 5; slot >= 0; slot--) begin
      if (notice_pending[slot]) notice_pick = 6'(1) << slot;
    end
  end

  for (genvar slot = 0; slot < 6; slot++) begin : g_notice
    always_ff @(posedge clk) begin
      if (!rst_n) notice_pending[slot] <= 1'b0;
      else if (notice_valid[slot / 2][slot % 2]) notice_pending[slot] <= 1'b1;
      else if (notice_pick[slot]) notice_pending[slot] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (notice_valid[slot / 2][slot % 2]) notice_sessions[slot] <= notice_session[slot / 2][6 * (slot % 2) +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      abort_valid <= notice_pick != 6'd0;
      event_abort <= notice_pick != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (notice_pick[slot]) abort_session <= notice_sessions[slot];
    end
  end

endmodule
