module txagg_fetch_radio #(
  parameter logic [9:0] BASE = 10'd0,
  parameter int SIZE_LOG2 = 8,
  parameter int ENTRY_LOG2 = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [35:0]  cmd_desc_addr,
  input  logic [11:0]  cmd_sn,
  input  logic [8:0]   cmd_tid,
  input  logic         cmd_last,
  input  logic         ppdu_start,
  output logic         settled,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [35:0]  req_addr,
  output logic [3:0]   req_len,
  input  logic         beat_take,
  input  logic [53:4]  beat_desc,
  input  logic         beat_error,
  input  logic         beat_last,
  output logic         beat_is_desc,
  output logic [9:0]   write_addr,
  output logic         write_end,
  output logic         write_end_error,
  output logic         info_valid,
  input  logic         info_ready,
  output logic [27:0]  info_data,
  input  logic [1:0]   release_words,
  output logic         event_desc_error,
  output logic         event_payload_error,
  output logic [11:0]  error_sn,
  output logic [8:0]   error_tid
);

  localparam logic [SIZE_LOG2:0] SIZE = 1 << SIZE_LOG2;
  localparam int ENTRIES = 1 << ENTRY_LOG2;
  localparam logic [ENTRY_LOG2:0] ENTRY_ONE = 1;
  localparam logic [ENTRY_LOG2:0] ENTRY_ALL = (ENTRY_LOG2+1)'(ENTRIES);

  // command queue
  logic [57:0] queue_q [4];
  logic [2:0]  queue_head_q;
  logic [2:0]  queue_tail_q;
  logic        queue_valid;
  logic        queue_pop;
  logic [35:0] head_desc_addr;
  logic [11:0] head_sn;
  logic [8:0]  head_tid;
  logic        head_last;

  // entries, one per descriptor re-read in flight or in use
  logic [11:0]         entry_sn_q [ENTRIES];
  logic [8:0]          entry_tid_q [ENTRIES];
  logic [ENTRIES-1:0]  entry_last_q;
  logic [ENTRIES-1:0]  entry_dead_q;
  logic [ENTRIES-1:0]  entry_error_q;
  logic [13:0]         entry_len_q [ENTRIES];
  logic [35:0]         entry_addr_q [ENTRIES];
  logic [ENTRY_LOG2:0] alloc_q;
  logic [ENTRY_LOG2:0] fill_q;
  logic [ENTRY_LOG2:0] info_q;
  logic [ENTRY_LOG2:0] issue_q;
  logic [ENTRY_LOG2:0] done_q;
  logic [ENTRY_LOG2:0] info_used;
  logic [ENTRY_LOG2:0] done_used;
  logic                entry_free;

  logic                error_pending_q;
  logic [ENTRY_LOG2:0] error_ptr_q;
  logic [ENTRIES-1:0]  kill;
  logic        ppdu_closed;
  logic        skip_q;

  // burst generator
  logic        gen_active_q;
  logic [35:0] gen_addr_q;
  logic [9:0]  gen_left_q;
  logic [8:0]  to_boundary;
  logic [9:0]  burst_words;
  logic        burst_final;
  logic [SIZE_LOG2:0] used_words_q;
  logic [SIZE_LOG2:0] free_words;

  // return order of the bursts issued
  logic [1:0]  track_q [16];
  logic [4:0]  track_head_q;
  logic [4:0]  track_tail_q;
  logic        track_full;
  logic        track_last_burst;

  logic        payload_request;
  logic        desc_request;
  logic        payload_issue;
  logic        desc_issue;
  logic        fill;
  logic        fill_dead;
  logic        payload_beat;
  logic        error_acc_q;
  logic [SIZE_LOG2-1:0] write_ptr_q;

  logic [ENTRY_LOG2-1:0] alloc_index;
  logic [ENTRY_LOG2-1:0] fill_index;
  logic [ENTRY_LOG2-1:0] info_index;
  logic [ENTRY_LOG2-1:0] issue_index;
  logic [ENTRY_LOG2-1:0] done_index;

  assign alloc_index = alloc_q[ENTRY_LOG2-1:0];
  assign fill_index = fill_q[ENTRY_LOG2-1:0];
  assign info_index = info_q[ENTRY_LOG2-1:0];
  assign issue_index = issue_q[ENTRY_LOG2-1:0];
  assign done_index = done_q[ENTRY_LOG2-1:0];

  // command queue
  assign queue_valid = queue_head_q != queue_tail_q;
  assign cmd_ready = rst_n & (queue_tail_q != {~queue_head_q[2], queue_head_q[1:0]});
  assign {head_desc_addr, head_sn, head_tid, head_last} = queue_q[queue_head_q[1:0]];
  assign queue_pop = desc_issue | (skip_q & queue_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= 3'd0;
      queue_tail_q <= 3'd0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        queue_tail_q <= queue_tail_q + 3'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      queue_q[queue_tail_q[1:0]] <= {cmd_desc_addr, cmd_sn, cmd_tid, cmd_last};
    end
  end

  // entry space
  assign info_used = alloc_q - info_q;
  assign done_used = alloc_q - done_q;
  assign entry_free = (info_used != ENTRY_ALL) & (done_used != ENTRY_ALL) & ~error_pending_q;

  // requests, payload first
  assign to_boundary = 9'd256 - {1'b0, gen_addr_q[7:0]};

  always_comb begin
    burst_words = 10'd16;
    if (gen_left_q < burst_words) begin
      burst_words = gen_left_q;
    end
    if ({1'b0, to_boundary} < burst_words) begin
      burst_words = {1'b0, to_boundary};
    end
  end

  assign burst_final = gen_left_q == burst_words;
  assign free_words = SIZE - used_words_q;
  assign track_full = track_tail_q == {~track_head_q[4], track_head_q[3:0]};

  assign payload_request = gen_active_q & (11'(burst_words) <= 11'(free_words)) & ~track_full;
  assign desc_request = queue_valid & ~skip_q & entry_free & ~track_full;
  assign req_valid = rst_n & (payload_request | desc_request);
  assign req_addr = payload_request ? gen_addr_q : head_desc_addr;
  assign req_len = payload_request ? 4'(burst_words - 10'd1) : 4'd0;
  assign payload_issue = payload_request & req_ready;
  assign desc_issue = ~payload_request & desc_request & req_ready;

  // returned beats
  assign beat_is_desc = track_q[track_head_q[3:0]][1];
  assign track_last_burst = track_q[track_head_q[3:0]][0];
  assign fill = beat_take & beat_is_desc;
  assign fill_dead = entry_dead_q[fill_index] | kill[fill_index];
  assign payload_beat = beat_take & ~beat_is_desc;
  assign write_addr = BASE + {{(10-SIZE_LOG2){1'b0}}, write_ptr_q};
  assign write_end = beat_last & track_last_burst;
  assign write_end_error = error_acc_q | beat_error;

  // after a descriptor error the rest of its PPDU is dropped, up to the first entry with last after
  // the errored one; the entries are looked at by their distance from it, so each is a reduction
  always_comb begin
    logic [ENTRY_LOG2:0]   span;
    logic [ENTRIES-1:0]    behind;
    logic [ENTRIES-1:0]    ends_at;
    logic [ENTRY_LOG2-1:0] at;
    span = alloc_q - error_ptr_q - ENTRY_ONE;
    for (int k = 0; k < ENTRIES; k++) begin
      at = error_ptr_q[ENTRY_LOG2-1:0] + ENTRY_LOG2'(k);
      behind[k] = k != 0 && (ENTRY_LOG2+1)'(k) <= span;
      ends_at[k] = behind[k] && entry_last_q[at];
    end
    kill = '0;
    for (int k = 1; k < ENTRIES; k++) begin
      at = error_ptr_q[ENTRY_LOG2-1:0] + ENTRY_LOG2'(k);
      kill[at] = error_pending_q && behind[k] && (ends_at & ((ENTRIES'(1) << k) - ENTRIES'(1))) == '0;
    end
    ppdu_closed = error_pending_q && ends_at != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
      fill_q <= '0;
      info_q <= '0;
      issue_q <= '0;
      done_q <= '0;
      error_pending_q <= 1'b0;
      skip_q <= 1'b0;
      gen_active_q <= 1'b0;
      used_words_q <= '0;
      track_head_q <= 5'd0;
      track_tail_q <= 5'd0;
      error_acc_q <= 1'b0;
      write_ptr_q <= '0;
    end else begin
      // descriptor re-read issue
      if (desc_issue) begin
        alloc_q <= alloc_q + ENTRY_ONE;
      end

      // descriptor error handling
      error_pending_q <= fill & ~fill_dead & beat_error & ~entry_last_q[fill_index];
      if (error_pending_q && !ppdu_closed) begin
        skip_q <= 1'b1;
      end else if (skip_q && queue_valid && head_last) begin
        skip_q <= 1'b0;
      end

      // descriptor fill
      if (fill) begin
        fill_q <= fill_q + ENTRY_ONE;
      end

      // info to the stream
      if (info_q != fill_q && (entry_dead_q[info_index] || info_ready)) begin
        info_q <= info_q + ENTRY_ONE;
      end

      // payload bursts
      if (!gen_active_q) begin
        if (issue_q != fill_q) begin
          if (entry_dead_q[issue_index] || entry_error_q[issue_index]) begin
            issue_q <= issue_q + ENTRY_ONE;
          end else begin
            gen_active_q <= 1'b1;
          end
        end
      end else if (payload_issue) begin
        if (burst_final) begin
          gen_active_q <= 1'b0;
          issue_q <= issue_q + ENTRY_ONE;
        end
      end

      used_words_q <= used_words_q + (payload_issue ? (SIZE_LOG2+1)'(burst_words) : '0) - (SIZE_LOG2+1)'(release_words);

      if (payload_issue || desc_issue) begin
        track_tail_q <= track_tail_q + 5'd1;
      end
      if (beat_take && beat_last) begin
        track_head_q <= track_head_q + 5'd1;
      end

      // payload return
      if (payload_beat) begin
        write_ptr_q <= write_ptr_q + 1'b1;
        error_acc_q <= write_end ? 1'b0 : write_end_error;
      end
      if (payload_beat && write_end) begin
        done_q <= done_q + ENTRY_ONE;
      end else if (done_q != fill_q && (entry_dead_q[done_index] || entry_error_q[done_index])) begin
        done_q <= done_q + ENTRY_ONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_issue) begin
      entry_sn_q[alloc_index] <= head_sn;
      entry_tid_q[alloc_index] <= head_tid;
      entry_last_q[alloc_index] <= head_last;
      entry_dead_q[alloc_index] <= 1'b0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (kill[i]) begin
        entry_dead_q[i] <= 1'b1;
      end
    end
    if (fill) begin
      error_ptr_q <= fill_q;
      entry_dead_q[fill_index] <= fill_dead;
      entry_error_q[fill_index] <= beat_error;
      entry_len_q[fill_index] <= beat_desc[53:40];
      entry_addr_q[fill_index] <= beat_desc[39:4];
    end
    if (!gen_active_q && issue_q != fill_q) begin
      gen_addr_q <= entry_addr_q[issue_index];
      gen_left_q <= 10'((entry_len_q[issue_index] + 14'd15) >> 4);
    end else if (payload_issue) begin
      gen_addr_q <= gen_addr_q + 36'(burst_words);
      gen_left_q <= gen_left_q - burst_words;
    end
    if (payload_issue || desc_issue) begin
      track_q[track_tail_q[3:0]] <= {desc_issue, desc_issue | burst_final};
    end
  end

  // the stream may start a PPDU once its fetch can get no further ahead: every command of the
  // PPDUs given so far is staged, or every entry waits for the stream, or the region is full
  logic [1:0] open_ppdus_q;
  logic       settled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_ppdus_q <= 2'd0;
      settled_q <= 1'b0;
    end else begin
      open_ppdus_q <= open_ppdus_q + {1'b0, ppdu_start} - {1'b0, queue_pop & head_last};
      settled_q <= !ppdu_start
                && ((done_q == alloc_q && (open_ppdus_q == 2'd0 || info_used == ENTRY_ALL))
                    || (gen_active_q && 11'(burst_words) > 11'(free_words) && track_head_q == track_tail_q));
    end
  end

  assign settled = settled_q;

  // info and events
  assign info_valid = rst_n & (info_q != fill_q) & ~entry_dead_q[info_index];
  assign info_data = {entry_last_q[info_index], entry_error_q[info_index], entry_sn_q[info_index], entry_len_q[info_index]};

  assign event_desc_error = fill & ~fill_dead & beat_error;
  assign event_payload_error = payload_beat & beat_error;
  assign error_sn = fill ? entry_sn_q[fill_index] : entry_sn_q[done_index];
  assign error_tid = fill ? entry_tid_q[fill_index] : entry_tid_q[done_index];

endmodule
