module txagg_window (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          win_req_valid,
  input  logic [5:0]    win_req_session,
  output logic          win_rsp_valid,
  output logic [11:0]   win_rsp_start,
  output logic [11:0]   win_rsp_next,
  output logic [10:0]   win_rsp_size,

  input  logic          retx_req_valid,
  input  logic [5:0]    retx_req_session,
  input  logic [11:0]   retx_req_from,
  output logic          retx_rsp_valid,
  output logic          retx_rsp_found,
  output logic [11:0]   retx_rsp_sn,

  input  logic          commit_valid,
  input  logic [5:0]    commit_session,
  input  logic [11:0]   commit_next,

  input  logic          ba_valid,
  output logic          ba_ready,
  input  logic [63:0]   ba_data,
  input  logic          ba_last,

  input  logic          abort_valid,
  input  logic [5:0]    abort_session,

  output logic          cq_valid,
  input  logic          cq_ready,
  output logic [31:0]   cq_entry,

  input  logic          table_valid,
  input  logic          table_write,
  input  logic [1:0]    table_select,
  input  logic [5:0]    table_index,
  input  logic [15:0]   table_wdata,
  output logic          table_ack_window,
  output logic [127:0]  table_rdata_window,

  output logic [63:0]   session_active,
  output logic [63:0]   session_pending,
  output logic [63:0]   session_unacked,
  output logic [767:0]  session_next,

  output logic          event_stale
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    PLAN,
    READ,
    WAIT,
    FILL,
    LANE,
    WRITE,
    DRAIN,
    FINISH
  } phase_t;

  typedef enum logic [2:0] {
    OP_COMMIT,
    OP_WINDOW,
    OP_RETX,
    OP_RESULT
  } op_t;

  // waiting requests
  logic        commit_q_valid;
  logic [5:0]  commit_q_session;
  logic [11:0] commit_q_next;
  logic        request_q_valid;
  logic        request_q_retx;
  logic [5:0]  request_q_session;
  logic [11:0] request_q_from;
  logic        table_hold;

  // result beats
  logic        beat_full;
  logic        beat_last;
  logic [63:0] beat;
  logic        result_busy;
  logic        ended;
  logic        header_ok;
  logic [5:0]  header_session;

  // operation
  phase_t      phase;
  op_t         op;
  logic [5:0]  op_session;
  logic [11:0] op_target;
  logic        op_ba;
  logic [11:0] op_ssn;
  logic [2:0]  op_length;
  logic [11:0] op_start;
  logic [11:0] op_next;
  logic [2:0]  op_code;
  logic        op_pending;
  logic        op_ahead;
  logic        op_clear;
  logic        op_walked;
  logic        op_reopened;

  // walk
  logic [5:0]   granule;
  logic [4:0]   remaining;
  logic         first_lane;
  logic [5:0]   range_low;
  logic [5:0]   range_high;
  logic [1:0]   word_bank;
  logic [255:0] work;
  logic         found;
  logic [11:0]  new_start;
  logic [4:0]   chunk;
  logic [6:0]   need;
  logic [63:0]  carry;

  // session table
  logic          read_active;
  logic [2:0]    read_code;
  logic [11:0]   read_start;
  logic [11:0]   read_next;
  logic          read_pending;
  logic          write_valid;
  logic          write_start_enable;
  logic [11:0]   write_start;
  logic          write_next_enable;
  logic [11:0]   write_next;
  logic          write_unacked;
  logic          write_clear_pending;

  // the session write lands one cycle after FINISH, the pending clear at once
  logic          store_valid;
  logic [5:0]    store_index;
  logic          store_start_enable;
  logic [11:0]   store_start;
  logic          store_next_enable;
  logic [11:0]   store_next;
  logic          store_unacked;

  // table accesses bypass the engine, so that one never waits for the completion queue
  logic          table_take;
  logic          table_open;
  logic          engine_free;

  assign engine_free = ~store_valid & ((phase == IDLE) | ((op == OP_RESULT) & (phase != LOAD) & (phase != FINISH)));
  assign table_take = table_valid & (table_select == 2'd3) & ~table_hold & engine_free;
  assign table_open = table_write & table_wdata[0];

  txagg_window_sessions u_sessions (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_index          (phase == LOAD ? op_session : table_index),
    .read_active         (read_active),
    .read_code           (read_code),
    .read_start          (read_start),
    .read_next           (read_next),
    .read_pending        (read_pending),
    .write_valid         (store_valid),
    .write_index         (store_index),
    .write_start_enable  (store_start_enable),
    .write_start         (store_start),
    .write_next_enable   (store_next_enable),
    .write_next          (store_next),
    .write_unacked       (store_unacked),
    .clear_valid         (write_clear_pending),
    .clear_index         (op_session),
    .table_valid         (table_take & table_write),
    .table_index         (table_index),
    .table_open          (table_wdata[0]),
    .table_code          (table_wdata[3:1]),
    .table_start         (table_wdata[15:4]),
    .commit_valid        (commit_valid),
    .commit_session      (commit_session),
    .abort_valid         (abort_valid),
    .abort_session       (abort_session),
    .active              (session_active),
    .pending             (session_pending),
    .unacked             (session_unacked),
    .next_sn             (session_next)
  );

  // bitmap banks
  logic [1023:0] capture;

  txagg_window_bitmap u_bitmap (
    .clk       (clk),
    .read      (phase == READ),
    .write     (phase == WRITE),
    .bank      (phase == READ ? granule[3:2] : word_bank),
    .session   (op_session),
    .wdata     (work),
    .capture   (capture)
  );

  // beat acceptance
  logic        take;
  logic        take_header;
  logic [5:0]  shift;
  logic [63:0] rotated;
  logic [63:0] high_part;
  logic [63:0] low_part;
  logic        final_held;

  assign shift = op_ssn[5:0];
  assign high_part = {64{1'b1}} << shift;
  assign low_part = ~high_part;
  assign rotated = 64'(({ba_data, ba_data} << shift) >> 64);

  assign ba_ready = rst_n & ~beat_full & cq_ready
                    & (~result_busy | (~ended & phase != LOAD & phase != PLAN & ~final_held));
  assign take = ba_valid & ba_ready;
  assign take_header = take & ~result_busy;

  logic commit_hits_header;
  logic abort_hits_header;
  logic commit_hits_new;
  logic abort_hits_new;

  assign commit_hits_header = commit_valid & (commit_session == header_session);
  assign abort_hits_header = abort_valid & (abort_session == header_session);
  assign commit_hits_new = commit_valid & (commit_session == ba_data[5:0]);
  assign abort_hits_new = abort_valid & (abort_session == ba_data[5:0]);

  // lane datapath
  logic [1:0]  lane;
  logic [63:0] lane_bits;
  logic [63:0] low_mask;
  logic [63:0] high_mask;
  logic [63:0] range_mask;
  logic [63:0] lane_live;
  logic [4:0]  beats;
  logic        needs_beat;
  logic        exhausted;
  logic [6:0]  chunk_signed;
  logic        chunk_before;
  logic        chunk_use;
  logic        chunk_available;
  logic [63:0] chunk_bits;
  logic [63:0] failed;
  logic [63:0] acked;
  logic [63:0] kept;
  logic [63:0] lane_new;
  logic        consume;
  logic        advance;
  logic        needs_load;
  logic        lane_ready;
  logic        runs_ready;
  logic        runs_idle;
  logic        runs_load;
  logic        search_found;
  logic [5:0]  search_index;

  assign lane = granule[1:0];
  assign lane_bits = work[64*lane +: 64];
  assign low_mask = first_lane ? ({64{1'b1}} << range_low[5:0]) : {64{1'b1}};
  assign high_mask = (remaining == 5'd1 && range_high[5:0] != 6'd0)
                     ? ~({64{1'b1}} << range_high[5:0]) : {64{1'b1}};
  assign range_mask = low_mask & high_mask;
  assign lane_live = lane_bits & range_mask;

  // chunk j of the result covers granule SSN/64 + j, the walk needs chunk `need`
  assign beats = 5'd1 << op_length;
  assign needs_beat = chunk < beats;
  assign exhausted = chunk > beats;
  assign chunk_signed = {2'b00, chunk};
  assign chunk_before = ~exhausted & ($signed(chunk_signed) < $signed(need));
  assign chunk_use = ~exhausted & (chunk_signed == need);
  assign chunk_available = ~needs_beat | beat_full | ended;
  assign chunk_bits = (chunk_use & chunk_available)
                      ? (((needs_beat & beat_full) ? (beat & high_part) : '0) | carry) : '0;

  always_comb begin
    failed = '0;
    if (op_ahead) begin
      if (need[6]) begin
        failed = lane_live;
      end else if (need == 7'd0) begin
        failed = lane_live & low_part;
      end
    end
  end

  assign acked = lane_live & chunk_bits & ~failed;
  assign kept = lane_live & ~failed & ~acked;
  assign lane_new = (op == OP_COMMIT) ? (lane_bits | range_mask) : (lane_bits & ~failed & ~acked);

  // the last beat waits until the walk has reached its chunk with the encoder empty, so that the
  // two granules left never wait for the completion queue. the hold is registered for the port's
  // timing, from the state that the next cycle is sure to have.
  logic [4:0] chunk_next;
  logic       final_next;
  logic       reached_next;

  assign chunk_next = (phase == PLAN) ? 5'd0 : chunk + 5'(consume);
  assign final_next = chunk_next == beats - 5'd1;
  assign reached_next = (phase != PLAN) & runs_idle & ~runs_load & ~need[6] & (need[5:0] >= 6'(beats) - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_held <= 1'b0;
    end else begin
      final_held <= (phase != DRAIN) & final_next & ~reached_next;
    end
  end

  // granules past the last chunk hold nothing to retire and skip the encoder
  assign needs_load = ~exhausted;
  assign lane_ready = ~needs_load | runs_ready;
  assign consume = (phase == LANE) & (op == OP_RESULT) & ~exhausted
                   & ~($signed(chunk_signed) > $signed(need)) & chunk_available & (chunk_before | lane_ready);
  assign advance = (op != OP_RESULT) | (lane_ready & ~chunk_before & ~(chunk_use & ~chunk_available));
  assign runs_load = (phase == LANE) & (op == OP_RESULT) & advance & needs_load;

  txagg_window_first u_search (
    .bits  (op == OP_RETX ? lane_live : kept),
    .found (search_found),
    .index (search_index)
  );

  txagg_window_runs u_runs (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (runs_load),
    .load_failed  (failed),
    .load_acked   (acked),
    .load_granule (granule),
    .load_last    (remaining == 5'd1 || need == {2'b00, beats}),
    .session      (op_session),
    .ready        (runs_ready),
    .idle         (runs_idle),
    .cq_valid     (cq_valid),
    .cq_ready     (cq_ready),
    .cq_entry     (cq_entry)
  );

  // plan of the operation
  logic [11:0] distance;
  logic        behind_stale;
  logic        apply;
  logic [11:0] plan_low;
  logic [11:0] plan_high;
  logic [10:0] plan_length;
  logic [4:0]  plan_granules;
  logic        plan_walk;
  logic [5:0]  ahead_granules;
  logic [5:0]  behind_granules;

  assign distance = op_ssn - op_start;
  assign behind_stale = distance[11] & (((12'd0 - distance) >> (4'd6 + 4'(op_length))) != 12'd0);
  assign apply = header_ok & op_pending;
  assign ahead_granules = op_ssn[11:6] - op_start[11:6];
  assign behind_granules = op_start[11:6] - op_ssn[11:6];

  always_comb begin
    plan_low = op_start;
    plan_high = op_next;
    plan_walk = 1'b0;
    case (op)
      OP_COMMIT: begin
        plan_low = op_next;
        plan_high = op_target;
        plan_walk = op_target != op_next;
      end
      OP_RETX: begin
        plan_low = op_target;
        plan_walk = (op_target - op_start) < (op_next - op_start);
      end
      OP_RESULT: begin
        plan_walk = apply & op_ba & ~behind_stale & (op_start != op_next);
      end
      default: begin
      end
    endcase
  end

  assign plan_length = 11'(plan_high - plan_low);
  assign plan_granules = 5'((11'(plan_low[5:0]) + plan_length + 11'd63) >> 6);

  // responses and table reads
  logic [11:0] result_start;

  assign result_start = found ? new_start : op_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q_valid <= 1'b0;
      request_q_valid <= 1'b0;
      table_hold <= 1'b0;
      beat_full <= 1'b0;
      result_busy <= 1'b0;
      header_ok <= 1'b0;
      phase <= IDLE;
      store_valid <= 1'b0;
      win_rsp_valid <= 1'b0;
      retx_rsp_valid <= 1'b0;
      table_ack_window <= 1'b0;
      event_stale <= 1'b0;
    end else begin
      store_valid <= write_valid;
      win_rsp_valid <= phase == FINISH && op == OP_WINDOW;
      retx_rsp_valid <= phase == FINISH && op == OP_RETX;
      table_ack_window <= table_take;
      event_stale <= phase == PLAN && op == OP_RESULT && (!apply || (op_ba && behind_stale));

      if (table_take) begin
        table_hold <= 1'b1;
      end else if (!table_valid) begin
        table_hold <= 1'b0;
      end

      // a commit or abort after the header arrived makes the result stale
      if (take_header) begin
        header_ok <= session_pending[ba_data[5:0]] & ~commit_hits_new & ~abort_hits_new;
      end else if (commit_hits_header || abort_hits_header) begin
        header_ok <= 1'b0;
      end

      if (commit_valid) begin
        commit_q_valid <= 1'b1;
      end else if (phase == IDLE) begin
        commit_q_valid <= 1'b0;
      end

      if (win_req_valid || retx_req_valid) begin
        request_q_valid <= 1'b1;
      end else if (phase == IDLE && !commit_q_valid) begin
        request_q_valid <= 1'b0;
      end

      if (take) begin
        beat_full <= 1'b1;
      end else if (consume && needs_beat) begin
        beat_full <= 1'b0;
      end else if (phase == DRAIN) begin
        beat_full <= 1'b0;
      end else if (phase == IDLE && !commit_q_valid && !request_q_valid) begin
        beat_full <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (commit_q_valid || request_q_valid) begin
            phase <= LOAD;
          end else if (beat_full) begin
            result_busy <= 1'b1;
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= PLAN;
        end
        PLAN: begin
          if (plan_walk) begin
            phase <= READ;
          end else if (op == OP_RESULT) begin
            phase <= DRAIN;
          end else begin
            phase <= FINISH;
          end
        end
        READ: begin
          phase <= WAIT;
        end
        WAIT: begin
          phase <= FILL;
        end
        FILL: begin
          phase <= LANE;
        end
        LANE: begin
          if (advance) begin
            if (op == OP_RETX && search_found) begin
              phase <= FINISH;
            end else if (remaining == 5'd1 || lane == 2'd3) begin
              if (op != OP_RETX) begin
                phase <= WRITE;
              end else if (remaining == 5'd1) begin
                phase <= FINISH;
              end else begin
                phase <= READ;
              end
            end
          end
        end
        WRITE: begin
          if (remaining != 5'd0) begin
            phase <= READ;
          end else if (op == OP_RESULT) begin
            phase <= DRAIN;
          end else begin
            phase <= FINISH;
          end
        end
        DRAIN: begin
          if (ended) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (op == OP_RESULT) begin
            result_busy <= 1'b0;
          end
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // operation registers, no reset needed
  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_q_session <= commit_session;
      commit_q_next <= commit_next;
    end

    if (win_req_valid || retx_req_valid) begin
      request_q_retx <= retx_req_valid;
      request_q_session <= retx_req_valid ? retx_req_session : win_req_session;
      request_q_from <= retx_req_from;
    end

    if (take) begin
      beat <= result_busy ? rotated : ba_data;
      beat_last <= ba_last;
    end
    if (take_header) begin
      header_session <= ba_data[5:0];
    end

    case (phase)
      IDLE: begin
        if (commit_q_valid) begin
          op <= OP_COMMIT;
          op_session <= commit_q_session;
          op_target <= commit_q_next;
        end else if (request_q_valid) begin
          op <= request_q_retx ? OP_RETX : OP_WINDOW;
          op_session <= request_q_session;
          op_target <= request_q_from;
        end else if (beat_full) begin
          op <= OP_RESULT;
          op_session <= beat[5:0];
          op_ba <= beat[6];
          op_ssn <= beat[19:8];
          op_length <= (beat[22:20] > 3'd4) ? 3'd4 : beat[22:20];
          ended <= beat_last;
        end
      end
      LOAD: begin
        op_start <= read_start;
        op_next <= read_next;
        op_code <= read_code;
        op_pending <= read_pending;
      end
      PLAN: begin
        op_ahead <= ~distance[11];
        op_clear <= apply;
        op_walked <= apply & op_ba & ~behind_stale;
        range_low <= plan_low[5:0];
        range_high <= plan_high[5:0];
        granule <= plan_low[11:6];
        remaining <= plan_granules;
        first_lane <= 1'b1;
        found <= 1'b0;
        chunk <= 5'd0;
        carry <= '0;
        need <= distance[11] ? {1'b0, behind_granules} : 7'd0 - {1'b0, ahead_granules};
        work <= '0;
      end
      READ: begin
        word_bank <= granule[3:2];
      end
      FILL: begin
        work <= capture[256*word_bank +: 256];
      end
      LANE: begin
        if (consume) begin
          chunk <= chunk + 5'd1;
          carry <= (needs_beat & beat_full) ? (beat & low_part) : '0;
          if (needs_beat && beat_full) begin
            ended <= beat_last;
          end
        end
        if (advance) begin
          for (int index = 0; index < 4; index++) begin
            if (lane == 2'(index)) begin
              work[64*index +: 64] <= lane_new;
            end
          end
          granule <= granule + 6'd1;
          remaining <= remaining - 5'd1;
          first_lane <= 1'b0;
          need <= need + 7'd1;
          if (!found && search_found) begin
            found <= 1'b1;
            new_start <= {granule, search_index};
          end
        end
      end
      DRAIN: begin
        if (beat_full) begin
          ended <= beat_last;
        end
      end
      default: begin
      end
    endcase

    store_index <= op_session;
    store_start_enable <= write_start_enable;
    store_start <= write_start;
    store_next_enable <= write_next_enable;
    store_next <= write_next;
    store_unacked <= write_unacked;

    // a session opened during a result keeps what the table wrote
    if (phase == IDLE) begin
      op_reopened <= 1'b0;
    end else if (table_take && table_open && table_index == op_session) begin
      op_reopened <= 1'b1;
    end

    if (table_take) begin
      table_rdata_window <= {87'd0, read_pending, read_next, read_start, read_start, read_code, read_active};
    end

    if (phase == FINISH) begin
      win_rsp_start <= op_start;
      win_rsp_next <= op_next;
      win_rsp_size <= 11'd64 << op_code;
      retx_rsp_found <= found;
      retx_rsp_sn <= new_start;
    end
  end

  // session update at the end of an operation
  always_comb begin
    write_valid = 1'b0;
    write_start_enable = 1'b0;
    write_start = result_start;
    write_next_enable = 1'b0;
    write_next = op_target;
    write_unacked = found;
    write_clear_pending = 1'b0;
    if (phase == FINISH) begin
      case (op)
        OP_COMMIT: begin
          write_valid = 1'b1;
          write_next_enable = 1'b1;
          write_unacked = op_target != op_start;
        end
        OP_RESULT: begin
          write_valid = op_walked & ~op_reopened;
          write_start_enable = 1'b1;
          write_clear_pending = op_clear & header_ok;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
