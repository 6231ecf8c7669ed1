module txagg_pack (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           noc_reset,

  input  logic           grant_valid,
  output logic           grant_ready,
  input  logic           grant_empty,
  input  logic [1:0]     grant_radio,
  input  logic [15:0]    grant_airtime,
  input  logic [8:0]     grant_tid,
  input  logic [5:0]     grant_session,
  input  logic [23:0]    grant_ring_base,
  input  logic [11:0]    grant_tail,
  input  logic [127:0]   grant_head,

  output logic           verdict_valid,
  output logic [1:0]     verdict_kind,
  output logic [8:0]     verdict_tid,
  output logic [23:0]    verdict_bytes,
  output logic           head_write,
  output logic [127:0]   head_data,

  output logic           win_req_valid,
  output logic [5:0]     win_req_session,
  input  logic           win_rsp_valid,
  input  logic [11:0]    win_rsp_start,
  input  logic [11:0]    win_rsp_next,
  input  logic [10:0]    win_rsp_size,
  output logic           retx_req_valid,
  output logic [5:0]     retx_req_session,
  output logic [11:0]    retx_req_from,
  input  logic           retx_rsp_valid,
  input  logic           retx_rsp_found,
  input  logic [11:0]    retx_rsp_sn,
  output logic           commit_valid,
  output logic [5:0]     commit_session,
  output logic [11:0]    commit_next,

  output logic           walk_valid,
  input  logic           walk_ready,
  output logic [35:0]    walk_addr,
  output logic [4:0]     walk_beats,
  input  logic           desc_valid,
  input  logic [127:0]   desc_data,
  input  logic           desc_error,
  output logic           mpdu_valid,
  input  logic           mpdu_ready,
  output logic [1:0]     mpdu_radio,
  output logic [35:0]    mpdu_desc_addr,
  output logic [11:0]    mpdu_sn,
  output logic [8:0]     mpdu_tid,
  output logic           mpdu_last,

  output logic           ppdu_valid,
  input  logic           ppdu_ready,
  output logic [1:0]     ppdu_radio,
  output logic [127:0]   ppdu_header,
  output logic [5:0]     ppdu_session,

  input  logic           table_valid,
  input  logic           table_write,
  input  logic [1:0]     table_select,
  input  logic [9:0]     table_index,
  input  logic [127:0]   table_wdata,
  output logic           table_ack_pack,
  output logic [127:0]   table_rdata_pack,

  output logic           event_desc_error,
  output logic [31:0]    error_info
);

  localparam logic [1:0] KIND_ADMITTED = 2'd0;
  localparam logic [1:0] KIND_NO_FIT = 2'd1;
  localparam logic [1:0] KIND_UNFIT = 2'd2;
  localparam logic [1:0] KIND_DESC_ERROR = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    EMPTY_HEADER,
    SETUP_WAIT,
    SETUP_READ,
    SETUP,
    WALK,
    SUMMARY,
    COMMIT,
    VERDICT,
    HEADER,
    REPLAY_ASK,
    REPLAY_WAIT,
    SEND
  } state_t;

  typedef enum logic [2:0] {
    REQUEST_RETX_ASK,
    REQUEST_RETX_WAIT,
    REQUEST_NEW,
    REQUEST_ISSUE,
    REQUEST_END
  } request_t;

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_CAPTURE,
    TABLE_ACK,
    TABLE_GAP
  } table_t;

  state_t   state_q;
  request_t request_q;
  table_t   table_q;

  // grant
  logic        empty_q;
  logic [1:0]  radio_q;
  logic [15:0] airtime_q;
  logic [8:0]  tid_q;
  logic [5:0]  session_q;
  logic [23:0] ring_base_q;
  logic [11:0] tail_q;

  assign grant_ready = rst_n && state_q == IDLE;

  always_ff @(posedge clk) begin
    if (grant_valid && grant_ready) begin
      empty_q <= grant_empty;
      radio_q <= grant_radio;
      airtime_q <= grant_airtime;
      tid_q <= grant_empty ? 9'd0 : grant_tid;
      session_q <= grant_empty ? 6'd0 : grant_session;
      ring_base_q <= grant_ring_base;
      tail_q <= grant_tail;
    end
  end

  // station table
  logic        station_enable;
  logic        station_write;
  logic [6:0]  station_addr;
  logic [63:0] station_wdata;
  logic [63:0] station_rdata;
  logic [45:0] station_q;
  logic        station_read_q;
  logic        table_start;
  logic        setup_busy;

  assign setup_busy = state_q == SETUP_READ || state_q == SETUP;
  assign table_start = table_q == TABLE_IDLE && table_valid && table_select == 2'd2 && !setup_busy;

  always_comb begin
    station_enable = 1'b0;
    station_write = 1'b0;
    station_addr = table_index[6:0];
    if (table_q == TABLE_ACCESS) begin
      station_enable = 1'b1;
      station_write = table_write;
    end
    if (state_q == SETUP_READ) begin
      station_enable = 1'b1;
      station_addr = {tid_q[8:3], 1'b0};
    end
  end

  // word 1 holds only the quantum
  assign station_wdata = table_index[0] ? {48'b0, table_wdata[15:0]} : {18'b0, table_wdata[45:0]};

  txagg_sram_128x64 u_station (
    .clk    (clk),
    .enable (station_enable),
    .write  (station_write),
    .addr   (station_addr),
    .wdata  (station_wdata),
    .rdata  (station_rdata)
  );

  always_ff @(posedge clk) begin
    if (station_read_q) begin
      station_q <= station_rdata[45:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_read_q <= 1'b0;
    end else begin
      station_read_q <= station_enable && !station_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_q <= TABLE_IDLE;
    end else begin
      case (table_q)
        TABLE_IDLE: begin
          if (table_start) begin
            table_q <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          table_q <= table_write ? TABLE_ACK : TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          table_q <= TABLE_ACK;
        end
        TABLE_ACK: begin
          table_q <= TABLE_GAP;
        end
        default: begin
          table_q <= TABLE_IDLE;
        end
      endcase
    end
  end

  assign table_ack_pack = table_q == TABLE_ACK;
  assign table_rdata_pack = {82'b0, station_q};

  // budgets of the TXOP's airtime and, for the unfittable test, of the longest airtime
  logic [3:0]  setup_count_q;
  logic [27:0] product;
  logic [23:0] budget_q;
  logic [23:0] budget_longest_q;
  logic [19:0] limit_blocks_q;
  logic [19:0] unfit_blocks_q;
  logic [23:0] product_saturated;
  logic [23:0] byte_limit;
  logic [15:0] operand_q;

  // the multiplier takes the TXOP's airtime in setup cycle 2 and the longest in cycle 3, from a
  // register, so that no select sits in front of its partial products
  always_ff @(posedge clk) begin
    operand_q <= setup_count_q == 4'd2 ? 16'hffff : airtime_q;
  end

  txagg_pack_budget u_budget (
    .clk     (clk),
    .airtime (operand_q),
    .rate    (station_q[19:0]),
    .budget  (product)
  );

  assign product_saturated = product[27:24] != 4'd0 ? 24'hffffff : product[23:0];
  assign byte_limit = station_q[43:20];

  // a PSDU is a whole number of 16-byte blocks, so the limits are kept in blocks
  always_ff @(posedge clk) begin
    if (setup_count_q == 4'd4) begin
      budget_q <= product_saturated;
    end
    if (setup_count_q == 4'd5) begin
      budget_longest_q <= product_saturated;
      limit_blocks_q <= budget_q < byte_limit ? budget_q[23:4] : byte_limit[23:4];
    end
    if (setup_count_q == 4'd6) begin
      unfit_blocks_q <= budget_longest_q < byte_limit ? budget_longest_q[23:4] : byte_limit[23:4];
    end
  end

  // window
  logic [11:0] start_q;
  logic [11:0] next_q;
  logic [10:0] size_q;
  logic [2:0]  window_age_q;
  logic [11:0] queued_q;
  logic [11:0] distance_q;
  logic [10:0] room_q;
  logic [10:0] new_limit_q;

  always_ff @(posedge clk) begin
    if (state_q == SETUP && win_rsp_valid) begin
      start_q <= win_rsp_start;
      next_q <= win_rsp_next;
      size_q <= win_rsp_size;
    end
    queued_q <= tail_q - next_q;
    distance_q <= next_q - start_q;
    room_q <= distance_q < {1'b0, size_q} ? size_q - distance_q[10:0] : 11'd0;
    new_limit_q <= queued_q < {1'b0, room_q} ? queued_q[10:0] : room_q;
  end

  always_ff @(posedge clk) begin
    if (state_q != SETUP) begin
      window_age_q <= '0;
    end else if (win_rsp_valid) begin
      window_age_q <= 3'd1;
    end else if (window_age_q != 3'd0 && window_age_q != 3'd4) begin
      window_age_q <= window_age_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q != SETUP) begin
      setup_count_q <= '0;
    end else if (setup_count_q != 4'd7) begin
      setup_count_q <= setup_count_q + 4'd1;
    end
  end

  // walk requests
  logic [11:0] retx_from_q;
  logic [11:0] new_sn_q;
  logic [10:0] new_left_q;
  logic [7:0]  cap_left_q;
  logic [11:0] issue_sn_q;
  logic [4:0]  issue_beats_q;
  logic        issue_retx_q;
  logic [4:0]  boundary;
  logic [4:0]  new_beats;
  logic        request_done;
  logic        stop_q;
  logic        abort;
  logic [8:0]  outstanding_q;

  assign boundary = 5'd16 - {1'b0, new_sn_q[3:0]};

  always_comb begin
    new_beats = boundary;
    if (new_left_q < 11'(new_beats)) begin
      new_beats = new_left_q[4:0];
    end
    if (cap_left_q < 8'(new_beats)) begin
      new_beats = cap_left_q[4:0];
    end
  end

  // the walk's bursts in flight, one entry a request
  logic [17:0] flight_q [4];
  logic [1:0]  flight_write_q;
  logic [1:0]  flight_read_q;
  logic [2:0]  flight_count_q;
  logic        flight_push;
  logic        flight_pop;

  assign abort = state_q == WALK && noc_reset && outstanding_q != 9'd0;
  assign walk_valid = state_q == WALK && request_q == REQUEST_ISSUE && !noc_reset && flight_count_q != 3'd4;
  assign walk_addr = {ring_base_q, issue_sn_q};
  assign walk_beats = issue_beats_q;
  assign flight_push = walk_valid && walk_ready;
  assign request_done = request_q == REQUEST_END;

  assign retx_req_session = session_q;
  assign retx_req_valid = request_q == REQUEST_RETX_ASK && state_q == WALK && !stop_q
      || state_q == REPLAY_ASK;

  always_ff @(posedge clk) begin
    if (flight_push) begin
      flight_q[flight_write_q] <= {issue_retx_q, issue_beats_q, issue_sn_q};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SETUP) begin
      request_q <= start_q != next_q ? REQUEST_RETX_ASK : REQUEST_NEW;
      retx_from_q <= start_q;
      new_sn_q <= next_q;
      new_left_q <= new_limit_q;
      cap_left_q <= 8'd255;
    end else if (state_q == WALK) begin
      case (request_q)
        REQUEST_RETX_ASK: begin
          request_q <= stop_q ? REQUEST_END : REQUEST_RETX_WAIT;
        end
        REQUEST_RETX_WAIT: begin
          if (retx_rsp_valid) begin
            issue_sn_q <= retx_rsp_sn;
            issue_beats_q <= 5'd1;
            issue_retx_q <= 1'b1;
            retx_from_q <= retx_rsp_sn + 12'd1;
            if (stop_q || cap_left_q == 8'd0) begin
              request_q <= REQUEST_END;
            end else if (retx_rsp_found) begin
              request_q <= REQUEST_ISSUE;
            end else begin
              request_q <= REQUEST_NEW;
            end
          end
        end
        REQUEST_NEW: begin
          issue_sn_q <= new_sn_q;
          issue_beats_q <= new_beats;
          issue_retx_q <= 1'b0;
          request_q <= stop_q || new_beats == 5'd0 ? REQUEST_END : REQUEST_ISSUE;
        end
        REQUEST_ISSUE: begin
          if (flight_push) begin
            cap_left_q <= cap_left_q - 8'(issue_beats_q);
            if (!issue_retx_q) begin
              new_sn_q <= new_sn_q + 12'(issue_beats_q);
              new_left_q <= new_left_q - 11'(issue_beats_q);
            end
            request_q <= issue_retx_q ? REQUEST_RETX_ASK : REQUEST_NEW;
          end else if (abort) begin
            request_q <= REQUEST_END;
          end
        end
        default: begin
          request_q <= REQUEST_END;
        end
      endcase
    end
  end

  // descriptor beats, numbered by their place in the bursts in flight
  logic [11:0]  beat_sn_q;
  logic [4:0]   beat_left_q;
  logic         beat_retx_q;
  logic         beat_take;
  logic [17:0]  flight_head;
  logic [11:0]  beat_sn;
  logic         beat_retx;

  assign beat_take = state_q == WALK && desc_valid && outstanding_q != 9'd0 && !noc_reset;
  assign flight_head = flight_q[flight_read_q];
  assign flight_pop = beat_take && beat_left_q == 5'd0;
  assign beat_sn = flight_pop ? flight_head[11:0] : beat_sn_q;
  assign beat_retx = flight_pop ? flight_head[17] : beat_retx_q;

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != WALK || abort) begin
      flight_write_q <= '0;
      flight_read_q <= '0;
      flight_count_q <= '0;
      beat_left_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (flight_push) begin
        flight_write_q <= flight_write_q + 2'd1;
      end
      if (flight_pop) begin
        flight_read_q <= flight_read_q + 2'd1;
      end
      flight_count_q <= flight_count_q + {2'b0, flight_push} - {2'b0, flight_pop};
      outstanding_q <= outstanding_q + (flight_push ? 9'(issue_beats_q) : 9'd0) - {8'b0, beat_take};
      if (beat_take) begin
        beat_left_q <= (flight_pop ? flight_head[16:12] : beat_left_q) - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_sn_q <= beat_sn + 12'd1;
      beat_retx_q <= beat_retx;
    end
  end

  // admission, one descriptor a cycle
  logic         check_valid_q;
  logic [11:0]  check_sn_q;
  logic         check_retx_q;
  logic         check_error_q;
  logic [12:0]  check_words_q;
  logic         head_seen_q;
  logic [126:0] head_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      check_sn_q <= beat_sn;
      check_retx_q <= beat_retx;
      check_error_q <= desc_error;
      // subframe words of delimiter, MPDU, FCS and pad
      check_words_q <= 13'(({1'b0, desc_data[53:40]} + 15'd11) >> 2);
    end
  end

  logic [21:0]  remaining_words_q;
  logic [21:0]  sum_words_q;
  logic [7:0]   count_q;
  logic [7:0]   retx_count_q;
  logic [7:0]   new_count_q;
  logic [1:0]   kind_q;
  logic         head_valid_q;
  logic [22:0]  remaining_after;
  logic         check_first;
  logic         check_fits;
  logic         check_admit;

  assign remaining_after = {1'b0, remaining_words_q} - {10'b0, check_words_q};
  assign check_first = count_q == 8'd0;
  assign check_fits = !remaining_after[22] && count_q != 8'd255;
  assign check_admit = check_valid_q && !stop_q && !check_error_q && check_fits;

  // every new descriptor is kept until one is found not admitted, which is then the head
  logic head_hold;

  assign head_hold = head_seen_q || check_valid_q && !check_admit && !check_retx_q;

  always_ff @(posedge clk) begin
    if (beat_take && !beat_retx && !head_hold) begin
      head_q <= desc_data[126:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SETUP) begin
      remaining_words_q <= {limit_blocks_q, 2'b0};
      sum_words_q <= '0;
      count_q <= '0;
      retx_count_q <= '0;
      new_count_q <= '0;
      kind_q <= KIND_ADMITTED;
      stop_q <= 1'b0;
      head_seen_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else if (state_q == WALK) begin
      if (check_admit) begin
        remaining_words_q <= remaining_after[21:0];
        sum_words_q <= sum_words_q + {9'b0, check_words_q};
        count_q <= count_q + 8'd1;
        if (check_retx_q) begin
          retx_count_q <= retx_count_q + 8'd1;
        end else begin
          new_count_q <= new_count_q + 8'd1;
        end
      end

      // a walk with nothing to read admits nothing either
      if (request_done && outstanding_q == 9'd0 && !check_valid_q && count_q == 8'd0 && !stop_q) begin
        kind_q <= KIND_NO_FIT;
      end

      if (check_valid_q && !stop_q && !check_admit) begin
        stop_q <= 1'b1;
        if (check_first && check_error_q) begin
          kind_q <= KIND_DESC_ERROR;
        end else if (check_first && {9'b0, check_words_q} > {unfit_blocks_q, 2'b0}) begin
          kind_q <= KIND_UNFIT;
        end else if (check_first) begin
          kind_q <= KIND_NO_FIT;
        end
      end

      // the descriptor at the new next sequence number becomes the TID's head
      if (check_valid_q && !check_admit && !check_retx_q && !head_seen_q) begin
        head_seen_q <= 1'b1;
        head_valid_q <= !check_error_q;
      end

      // a noc reset loses the beats still awaited, and the walk ends before them
      if (abort && !stop_q && !(check_valid_q && !check_admit)) begin
        stop_q <= 1'b1;
        if (check_first && !check_valid_q) begin
          kind_q <= KIND_DESC_ERROR;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_desc_error <= 1'b0;
    end else begin
      event_desc_error <= state_q == WALK && check_valid_q && !stop_q && check_error_q;
    end
  end

  // descriptor error, radio 3 for a walk
  logic [11:0] error_sn_q;

  always_ff @(posedge clk) begin
    if (state_q == WALK && check_valid_q && !stop_q && check_error_q) begin
      error_sn_q <= check_sn_q;
    end
  end

  assign error_info = {2'b00, 2'd3, 7'd0, tid_q, error_sn_q};

  // results
  logic [19:0] psdu_blocks_q;
  logic [7:0]  send_left_q;
  logic [7:0]  replay_left_q;
  logic [11:0] send_sn_q;
  logic [11:0] replay_from_q;
  logic        walk_done;

  assign walk_done = request_done && outstanding_q == 9'd0 && !check_valid_q;

  always_ff @(posedge clk) begin
    if (state_q == SUMMARY) begin
      psdu_blocks_q <= 20'(({1'b0, sum_words_q} + 23'd3) >> 2);
    end
  end

  assign commit_valid = state_q == COMMIT;
  assign commit_session = session_q;
  assign commit_next = next_q + {4'b0, new_count_q};

  assign verdict_valid = state_q == VERDICT;
  assign verdict_kind = kind_q;
  assign verdict_tid = tid_q;
  assign verdict_bytes = count_q == 8'd0 ? 24'd0 : {psdu_blocks_q, 4'b0};
  assign head_write = state_q == VERDICT && (head_valid_q || new_count_q != 8'd0);
  assign head_data = head_valid_q ? {1'b1, head_q} : 128'd0;

  assign win_req_valid = state_q == SETUP_READ;
  assign win_req_session = session_q;

  assign ppdu_valid = state_q == HEADER || state_q == EMPTY_HEADER;
  assign ppdu_radio = radio_q;
  assign ppdu_session = session_q;
  assign ppdu_header = {48'b0, airtime_q, 7'b0, tid_q[2:0], tid_q[8:3], 8'b0,
                        empty_q ? 8'd0 : count_q, 8'b0, empty_q ? 24'd0 : {psdu_blocks_q, 4'b0}};

  assign retx_req_from = state_q == WALK ? retx_from_q : replay_from_q;

  assign mpdu_valid = state_q == SEND;
  assign mpdu_radio = radio_q;
  assign mpdu_desc_addr = {ring_base_q, send_sn_q};
  assign mpdu_sn = send_sn_q;
  assign mpdu_tid = tid_q;
  assign mpdu_last = send_left_q == 8'd1;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (grant_valid) begin
            state_q <= grant_empty ? EMPTY_HEADER : SETUP_WAIT;
          end
        end

        EMPTY_HEADER: begin
          if (ppdu_ready) begin
            state_q <= IDLE;
          end
        end

        SETUP_WAIT: begin
          if (table_q == TABLE_IDLE && !table_start) begin
            state_q <= SETUP_READ;
          end
        end

        SETUP_READ: begin
          state_q <= SETUP;
        end

        SETUP: begin
          if (setup_count_q == 4'd7 && window_age_q == 3'd4) begin
            state_q <= WALK;
          end
        end

        WALK: begin
          if (walk_done) begin
            state_q <= SUMMARY;
          end
        end

        SUMMARY: begin
          state_q <= count_q == 8'd0 ? VERDICT : COMMIT;
        end

        // the commit goes ahead of the header, so an abort of this PPDU always finds the pending flag set
        COMMIT: begin
          state_q <= VERDICT;
        end

        VERDICT: begin
          state_q <= count_q == 8'd0 ? IDLE : HEADER;
        end

        HEADER: begin
          if (ppdu_ready) begin
            state_q <= retx_count_q != 8'd0 ? REPLAY_ASK : SEND;
          end
        end

        // retransmissions are found again in the window, since their numbers are not kept
        REPLAY_ASK: begin
          state_q <= REPLAY_WAIT;
        end

        REPLAY_WAIT: begin
          if (retx_rsp_valid) begin
            state_q <= SEND;
          end
        end

        SEND: begin
          if (mpdu_ready) begin
            if (send_left_q == 8'd1) begin
              state_q <= IDLE;
            end else if (replay_left_q > 8'd1) begin
              state_q <= REPLAY_ASK;
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SUMMARY) begin
      send_left_q <= count_q;
      replay_left_q <= retx_count_q;
      replay_from_q <= start_q;
      send_sn_q <= next_q;
    end
    if (state_q == REPLAY_WAIT && retx_rsp_valid) begin
      send_sn_q <= retx_rsp_sn;
      replay_from_q <= retx_rsp_sn + 12'd1;
    end
    if (state_q == SEND && mpdu_ready) begin
      send_left_q <= send_left_q - 8'd1;
      if (replay_left_q != 8'd0) begin
        replay_left_q <= replay_left_q - 8'd1;
      end
      if (replay_left_q <= 8'd1) begin
        send_sn_q <= replay_left_q == 8'd1 ? next_q : send_sn_q + 12'd1;
      end
    end
  end

endmodule
