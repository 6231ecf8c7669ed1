module txagg_frame_context #(
  parameter logic [1:0] RADIO = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phy_reset,
  input  logic         noc_reset,

  // PPDU header slot
  input  logic         header_load,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] header_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]   session_in,
  input  logic         header_taken,
  output logic         header_free,
  output logic [127:0] header_word,

  // fetcher and staging
  input  logic         info_valid,
  output logic         info_ready,
  input  logic [27:0]  info_data,
  input  logic         written,
  input  logic         end_valid,
  input  logic         end_error,
  output logic         error_full,
  input  logic         settled,

  // PHY FIFO credits
  input  logic [6:0]   fifo_free,
  input  logic         fifo_done,
  input  logic         retire,

  output logic         eligible,
  input  logic         grant,

  // the next word of this radio
  output logic         plan_header,
  output logic         plan_last,
  output logic         plan_abort,
  output logic         plan_read_a,
  output logic         plan_read_b,
  output logic [9:0]   plan_addr_a,
  output logic [9:0]   plan_addr_b,
  output logic [1:0]   plan_shift,
  output logic [1:0]   plan_next_group,
  output logic         plan_sequence,
  output logic [11:0]  plan_sequence_number,
  output logic         plan_start,
  output logic [4:0]   plan_end,
  output logic         plan_delimiter,
  output logic [1:0]   plan_delimiter_group,
  output logic [3:0]   plan_padding,
  output logic [13:0]  plan_length,
  output logic         plan_error,
  output logic         plan_update,
  output logic         plan_fold,
  output logic [4:0]   plan_count,
  output logic         plan_restart,
  output logic         plan_fcs_end,
  output logic         plan_fcs_tail,
  output logic [3:0]   plan_fcs_rotate,

  output logic [1:0]   notice_valid,
  output logic [11:0]  notice_session
);

  localparam logic [1:0] MODE_START = 2'd0;
  localparam logic [1:0] MODE_PAYLOAD = 2'd1;
  localparam logic [1:0] MODE_TAIL = 2'd2;
  localparam logic [1:0] MODE_FILL = 2'd3;

  function automatic logic [9:0] region_address(logic [8:0] offset);
    case (RADIO)
      2'd2: return {1'b0, offset};
      2'd1: return {2'b10, offset[7:0]};
      default: return {2'b11, offset[7:0]};
    endcase
  endfunction

  // header slot
  logic        header_pending;
  logic        header_held;
  logic [56:0] header_fields;
  logic [5:0]  header_session;

  assign header_free = !header_held;
  assign header_word = {48'd0, header_fields[56:41], 7'd0, header_fields[40:32], 8'd0,
                        header_fields[31:24], 8'd0, header_fields[23:0]};

  // descriptor of the next MPDU
  logic        info_full;
  logic        info_last;
  logic        info_error;
  logic [11:0] info_sequence;
  logic [13:0] info_length;

  logic region_flush;

  // the fetcher returns its pointers to the region base in both resets
  assign region_flush = phy_reset || noc_reset;
  assign info_ready = rst_n && (!info_full || region_flush);

  // PPDU and subframe position
  logic        active;
  logic [19:0] words_left;
  logic [5:0]  session;
  logic [1:0]  mode;
  logic [13:0] remaining;
  logic [1:0]  shift;
  logic [3:0]  fcs_lane;
  logic        more;
  logic [11:0] sequence_number;
  logic [1:0]  sequence_stage;
  logic        doomed;
  logic        doomed_next;

  // staging ring, ends and credits
  logic [8:0]  read_pointer;
  logic [9:0]  available;
  logic [8:0]  ends_in;
  logic [8:0]  ends_out;
  logic [8:0]  error_end [4];
  logic [1:0]  error_head;
  logic [1:0]  error_tail;
  logic [2:0]  error_count;
  logic [3:0]  in_flight;
  logic [6:0]  free_words;
  logic        reset_seen;

  logic end_seen;
  logic error_match;
  logic credit;
  logic startable;

  // PPDUs from their header word to their end at the port
  logic [5:0] started_session [4];
  logic [3:0] started_live;
  logic [1:0] started_head;
  logic [1:0] started_tail;
  logic [2:0] started_count;
  logic       started_full;
  logic       started_pop;
  logic       started_notice;

  assign error_match = error_count != 3'd0 && error_end[error_head] == ends_out;
  assign credit = {3'd0, in_flight} < free_words;

  // plan of the next word in the PPDU body
  logic [3:0]  tail_end;
  logic        full;
  logic [1:0]  boundary;
  logic        closes;
  logic        consume;
  logic        finishing;
  logic        read_a;
  logic        read_b;
  logic [1:0]  next_mode;
  logic [13:0] next_remaining;
  logic [1:0]  next_shift;
  logic [3:0]  next_fcs_lane;
  logic [1:0]  next_stage;
  logic        data_ready;
  logic        abort_word;

  // comparisons on the position, kept beside it so the grant path starts at flops
  logic remaining_sixteen;
  logic tail_reaches;
  logic tail_spills;
  logic [1:0] tail_boundary;

  assign tail_end = remaining[3:0];

  // what a word needs, from the position alone: a descriptor, the MPDU's end,
  // reads whatever the descriptor says, and reads only for a good descriptor
  function automatic logic [3:0] needs(logic [1:0] at_mode, logic at_full, logic at_sixteen,
                                       logic at_reaches, logic at_spills, logic [1:0] at_boundary,
                                       logic at_more);
    logic info;
    logic ending;
    logic fixed;
    logic good;
    info = 1'b0;
    ending = 1'b0;
    fixed = 1'b0;
    good = 1'b0;
    case (at_mode)
      MODE_START: begin
        info = 1'b1;
        good = 1'b1;
      end
      MODE_PAYLOAD: begin
        ending = at_sixteen || !at_full;
        fixed = at_full || at_reaches;
        info = !at_full && !at_spills && at_boundary != 2'd0 && at_more;
        good = !at_full && !at_spills && at_boundary == 2'd2 && at_more;
      end
      MODE_TAIL: begin
        info = at_more;
        good = at_more;
      end
      default: begin
      end
    endcase
    return {info, ending, fixed, good};
  endfunction

  always_comb begin
    read_a = 1'b0;
    read_b = 1'b0;
    plan_shift = shift;
    plan_next_group = 2'd0;
    plan_start = 1'b0;
    plan_end = 5'd0;
    plan_delimiter = 1'b0;
    plan_delimiter_group = 2'd0;
    plan_padding = 4'd0;
    plan_update = 1'b0;
    plan_fold = 1'b0;
    plan_count = 5'd0;
    plan_restart = 1'b0;
    plan_fcs_end = 1'b0;
    plan_fcs_tail = 1'b0;
    plan_fcs_rotate = 4'd0;
    consume = 1'b0;
    finishing = 1'b0;
    boundary = 2'd0;
    closes = 1'b0;
    next_mode = mode;
    next_remaining = remaining;
    next_shift = shift;
    next_fcs_lane = fcs_lane;
    next_stage = 2'd0;

    case (mode)
      MODE_START: begin
        consume = 1'b1;
        if (info_error) begin
          plan_padding = 4'b1111;
          next_mode = MODE_FILL;
        end else begin
          plan_delimiter = 1'b1;
          read_a = 1'b1;
          plan_shift = 2'd1;
          plan_start = 1'b1;
          plan_end = 5'd16;
          plan_update = 1'b1;
          next_mode = MODE_PAYLOAD;
          next_shift = 2'd1;
          next_remaining = info_length - 14'd12;
          next_stage = 2'd1;
        end
      end

      MODE_PAYLOAD: begin
        plan_update = 1'b1;
        plan_fold = 1'b1;
        if (full) begin
          read_a = 1'b1;
          plan_end = 5'd16;
          plan_count = 5'd16;
          next_remaining = remaining - 14'd16;
          if (remaining_sixteen) begin
            finishing = 1'b1;
            next_mode = MODE_TAIL;
            next_fcs_lane = 4'd0;
          end
        end else begin
          // payload ends in this word, the FCS follows at lane tail_end
          read_a = tail_reaches;
          plan_end = {1'b0, tail_end};
          plan_count = {1'b0, tail_end};
          finishing = 1'b1;
          plan_fcs_end = 1'b1;
          plan_fcs_rotate = tail_end;
          if (tail_spills) begin
            next_mode = MODE_TAIL;
            next_fcs_lane = tail_end;
          end else begin
            plan_restart = 1'b1;
            boundary = tail_boundary;
            closes = tail_boundary == 2'd0;
          end
        end
      end

      MODE_TAIL: begin
        plan_update = 1'b1;
        plan_fold = 1'b1;
        plan_restart = 1'b1;
        plan_fcs_tail = 1'b1;
        plan_fcs_rotate = fcs_lane;
        boundary = 2'd1;
      end

      default: begin
        plan_padding = 4'b1111;
      end
    endcase

    // subframe that starts inside this word, or EOF padding from there
    if (closes) begin
      next_mode = more ? MODE_START : MODE_FILL;
    end else if (boundary != 2'd0) begin
      next_mode = MODE_FILL;
      if (more) begin
        consume = 1'b1;
      end
      if (!more || info_error) begin
        for (int group = 1; group < 4; group++) begin
          plan_padding[group] = 2'(group) >= boundary;
        end
      end else begin
        plan_delimiter = 1'b1;
        plan_delimiter_group = boundary;
        next_mode = MODE_PAYLOAD;
        case (boundary)
          2'd1: begin
            read_b = 1'b1;
            plan_next_group = 2'd2;
            next_shift = 2'd2;
            next_remaining = info_length - 14'd8;
            next_stage = 2'd1;
          end
          2'd2: begin
            read_b = 1'b1;
            plan_next_group = 2'd3;
            next_shift = 2'd3;
            next_remaining = info_length - 14'd4;
            next_stage = 2'd1;
          end
          default: begin
            next_shift = 2'd0;
            next_remaining = info_length;
            next_stage = 2'd2;
          end
        endcase
      end
    end
  end

  logic       ready_info;
  logic       ready_end;
  logic       ready_fixed;
  logic       ready_good;
  logic [1:0] ready_words;

  assign ready_words = {1'b0, ready_fixed} + {1'b0, ready_good && !info_error};
  logic       have_one;
  logic       have_two;

  assign data_ready = (!ready_info || info_full) && (!ready_end || end_seen)
                   && (ready_words == 2'd0 || (ready_words == 2'd1 ? have_one : have_two));
  assign abort_word = active && doomed && !data_ready;

  assign plan_header = !active;
  assign plan_last = !active ? header_fields[23:4] == 20'd0 : words_left == 20'd1 || abort_word;
  assign plan_abort = abort_word;
  assign plan_read_a = active && !abort_word && read_a;
  assign plan_read_b = active && !abort_word && read_b;
  assign plan_addr_a = region_address(read_pointer);
  assign plan_addr_b = region_address(read_pointer + {8'd0, ready_fixed});
  assign plan_sequence = read_a && sequence_stage == 2'd1 && !plan_start;
  assign plan_sequence_number = sequence_number;
  assign plan_length = info_length;
  assign plan_error = finishing && error_match;

  // a PPDU starts once its fetch is as far ahead as it can get, so that the port never waits inside it
  assign startable = settled || doomed_next || noc_reset || header_fields[31:24] == 8'd0;
  assign eligible = !phy_reset && credit && (active ? data_ready || doomed : header_pending && startable && !started_full);

  // state
  logic take_header;
  logic take_word;
  logic take_abort;
  logic reset_edge;

  assign take_header = grant && !active;
  assign take_word = grant && active && !abort_word;
  assign take_abort = grant && abort_word;
  assign reset_edge = phy_reset && !reset_seen;

  // every PPDU stays here from its header word until its end at the port; a PHY reset drops them
  // one a cycle, each one that carries MPDUs with a notice
  assign started_full = started_count == 3'd4;
  assign started_pop = phy_reset ? started_count != 3'd0 : fifo_done;
  assign started_notice = phy_reset && started_count != 3'd0 && started_live[started_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_head <= 2'd0;
      started_tail <= 2'd0;
      started_count <= 3'd0;
    end else begin
      if (take_header) started_tail <= started_tail + 2'd1;
      if (started_pop) started_head <= started_head + 2'd1;
      started_count <= started_count + {2'd0, take_header} - {2'd0, started_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      started_session[started_tail] <= header_session;
      started_live[started_tail] <= header_fields[23:4] != 20'd0;
    end
    if (take_abort) started_live[started_tail - 2'd1] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
      notice_valid <= 2'b00;
    end else begin
      reset_seen <= phy_reset;
      notice_valid[0] <= take_abort || started_notice;
      notice_valid[1] <= (reset_edge && header_pending) || (phy_reset && header_load);
    end
  end

  always_ff @(posedge clk) begin
    notice_session[5:0] <= phy_reset ? started_session[started_head] : session;
    notice_session[11:6] <= header_load ? session_in : header_session;
  end

  // header slot
  always_ff @(posedge clk) begin
    if (!rst_n || phy_reset) begin
      header_pending <= 1'b0;
      header_held <= 1'b0;
    end else if (header_load) begin
      header_pending <= 1'b1;
      header_held <= 1'b1;
    end else begin
      if (take_header) header_pending <= 1'b0;
      if (header_taken) header_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_fields <= {header_in[79:64], header_in[56:48], header_in[39:32], header_in[23:0]};
      header_session <= session_in;
    end
  end

  // held descriptor
  always_ff @(posedge clk) begin
    if (!rst_n || region_flush) begin
      info_full <= 1'b0;
    end else if (info_valid && info_ready) begin
      info_full <= 1'b1;
    end else if (take_word && consume) begin
      info_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (info_valid && info_ready) begin
      {info_last, info_error, info_sequence, info_length} <= info_data;
    end
  end

  // PPDU position
  always_ff @(posedge clk) begin
    if (!rst_n || phy_reset || take_abort) begin
      active <= 1'b0;
    end else if (take_header) begin
      active <= header_fields[23:4] != 20'd0;
    end else if (take_word && words_left == 20'd1) begin
      active <= 1'b0;
    end
  end

  logic next_more;
  logic [3:0] next_needs;

  assign next_more = consume ? !info_last && !info_error : more;
  assign next_needs = needs(next_mode, next_remaining[13:4] != 10'd0, next_remaining == 14'd16,
                            next_remaining[3:0] > {next_shift, 2'b00}, next_remaining[3:0] >= 4'd13,
                            next_remaining[3:0] <= 4'd4 ? 2'd2 : next_remaining[3:0] <= 4'd8 ? 2'd3 : 2'd0,
                            next_more);

  always_ff @(posedge clk) begin
    if (take_header) begin
      {ready_info, ready_end, ready_fixed, ready_good} <= needs(MODE_START, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0, 1'b1);
    end else if (take_word) begin
      {ready_info, ready_end, ready_fixed, ready_good} <= next_needs;
    end
  end

  logic [19:0] words_after;

  assign words_after = words_left - 20'd1;

  always_ff @(posedge clk) begin
    if (take_header) begin
      words_left <= header_fields[23:4];
      session <= header_session;
      mode <= MODE_START;
      more <= 1'b1;
      sequence_stage <= 2'd0;
    end else if (take_word) begin
      words_left <= words_after;
      mode <= next_mode;
      remaining <= next_remaining;
      shift <= next_shift;
      fcs_lane <= next_fcs_lane;
      full <= next_remaining[13:4] != 10'd0;
      remaining_sixteen <= next_remaining == 14'd16;
      tail_reaches <= next_remaining[3:0] > {next_shift, 2'b00};
      tail_spills <= next_remaining[3:0] >= 4'd13;
      if (next_remaining[3:0] <= 4'd4) tail_boundary <= 2'd2;
      else if (next_remaining[3:0] <= 4'd8) tail_boundary <= 2'd3;
      else tail_boundary <= 2'd0;
      more <= next_more;
      if (consume) begin
        sequence_number <= info_sequence;
        sequence_stage <= next_stage;
      end else if (read_a && sequence_stage != 2'd0) begin
        sequence_stage <= sequence_stage - 2'd1;
      end
    end
  end

  // a PPDU caught by a noc reset ends at the first word that misses its data
  always_ff @(posedge clk) begin
    if (!rst_n || phy_reset) begin
      doomed <= 1'b0;
      doomed_next <= 1'b0;
    end else if (take_header) begin
      doomed <= doomed_next || noc_reset;
      doomed_next <= 1'b0;
    end else begin
      if (noc_reset && active) doomed <= 1'b1;
      else if (take_abort || (take_word && words_left == 20'd1)) doomed <= 1'b0;
      if (noc_reset && (header_pending || header_load)) doomed_next <= 1'b1;
      else if (header_load) doomed_next <= 1'b0;
    end
  end

  // staging ring; the sums are formed ahead of the grant, which only selects
  logic [9:0] available_kept;
  logic [9:0] available_read;
  logic [8:0] pointer_read;
  logic [2:0] errors_kept;
  logic [2:0] errors_read;
  logic       error_push;
  logic [8:0] ends_waiting;
  logic       end_taken;
  logic [8:0] ends_after;

  assign error_push = end_valid && end_error;
  assign error_full = error_count == 3'd4;
  assign available_kept = available + {9'd0, written};
  assign errors_kept = error_count + {2'd0, error_push};
  assign errors_read = errors_kept - {2'd0, plan_error};
  assign ends_waiting = ends_in + {8'd0, end_valid} - ends_out;
  assign end_taken = take_word && finishing;
  assign ends_after = ends_out + 9'd1;

  always_comb begin
    case (ready_words)
      2'd2: begin
        available_read = available_kept - 10'd2;
        pointer_read = read_pointer + 9'd2;
      end
      2'd1: begin
        available_read = available_kept - 10'd1;
        pointer_read = read_pointer + 9'd1;
      end
      default: begin
        available_read = available_kept;
        pointer_read = read_pointer;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || region_flush) begin
      read_pointer <= 9'd0;
      available <= 10'd0;
      have_one <= 1'b0;
      have_two <= 1'b0;
      end_seen <= 1'b0;
      ends_in <= 9'd0;
      ends_out <= 9'd0;
      error_head <= 2'd0;
      error_tail <= 2'd0;
      error_count <= 3'd0;
    end else begin
      if (take_word) read_pointer <= pointer_read;
      available <= take_word ? available_read : available_kept;
      have_one <= take_word ? available_read != 10'd0 : available_kept != 10'd0;
      have_two <= take_word ? available_read[9:1] != 9'd0 : available_kept[9:1] != 9'd0;
      end_seen <= end_taken ? ends_waiting != 9'd1 : ends_waiting != 9'd0;
      if (end_valid) ends_in <= ends_in + 9'd1;
      if (end_taken) ends_out <= ends_after;
      if (error_push) error_tail <= error_tail + 2'd1;
      if (take_word && plan_error) error_head <= error_head + 2'd1;
      error_count <= take_word ? errors_read : errors_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) error_end[error_tail] <= ends_in;
  end

  // words between the grant and the registered FIFO count
  always_ff @(posedge clk) begin
    if (!rst_n || phy_reset) in_flight <= 4'd0;
    else if (grant && !retire) in_flight <= in_flight + 4'd1;
    else if (!grant && retire) in_flight <= in_flight - 4'd1;
  end

  always_ff @(posedge clk) begin
    free_words <= fifo_free;
  end

endmodule
