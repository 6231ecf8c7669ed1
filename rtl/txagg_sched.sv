module txagg_sched #(
  parameter int SCHED_CANDIDATES = 16
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           control_enable,
  input  logic [2:0]     phy_reset,

  input  logic           txop_valid,
  output logic           txop_ready,
  input  logic [1:0]     txop_radio,
  input  logic [1:0]     txop_ac,
  input  logic [15:0]    txop_airtime,

  output logic           grant_valid,
  input  logic           grant_ready,
  output logic           grant_empty,
  output logic [1:0]     grant_radio,
  output logic [15:0]    grant_airtime,
  output logic [8:0]     grant_tid,
  output logic [5:0]     grant_session,
  output logic [23:0]    grant_ring_base,
  output logic [11:0]    grant_tail,
  output logic [127:0]   grant_head,

  input  logic           verdict_valid,
  input  logic [1:0]     verdict_kind,
  input  logic [8:0]     verdict_tid,
  input  logic [23:0]    verdict_bytes,
  input  logic           head_write,
  input  logic [127:0]   head_data,

  input  logic [63:0]    session_active,
  input  logic [63:0]    session_pending,
  input  logic [63:0]    session_unacked,
  input  logic [767:0]   session_next,

  input  logic           table_valid,
  input  logic           table_write,
  input  logic [1:0]     table_select,
  input  logic [9:0]     table_index,
  input  logic [127:0]   table_wdata,
  output logic           table_ack_sched,
  output logic [127:0]   table_rdata_sched,
  input  logic           station_write,
  input  logic [5:0]     station_index,

  output logic           event_discard,
  output logic           event_unfit,
  output logic [8:0]     unfit_tid
);

  localparam int CANDIDATES = SCHED_CANDIDATES;
  localparam int GROUPS = 512 / CANDIDATES;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int SLOT_WIDTH = $clog2(CANDIDATES);
  localparam int GROUP_STATIONS = CANDIDATES / 8;
  localparam int KEY_WIDTH = 17;

  // summary entry fields
  localparam int ENTRY_WIDTH = 25;
  localparam int DEFICIT = 0;
  localparam int SESSION = 16;
  localparam int ENABLE = 22;
  localparam int UNFIT = 23;
  localparam int EXCLUDED = 24;

  localparam logic [1:0] KIND_ADMITTED = 2'd0;
  localparam logic [1:0] KIND_UNFIT = 2'd2;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    PASS,
    PASS_DRAIN,
    READ,
    READ_CAPTURE,
    GRANT,
    VERDICT,
    FIX,
    TABLE_ACCESS,
    TABLE_CAPTURE,
    TABLE_RING,
    TABLE_ACK,
    TABLE_GAP
  } state_t;

  state_t state_q;
  logic [GROUP_WIDTH-1:0] count_q;

  // request queue
  logic [19:0] queue_q [4];
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic [2:0]  queue_count_q;
  logic        queue_push;
  logic        queue_pop;
  logic [19:0] queue_head;
  logic        queue_discard;
  logic [3:0]  radio_down;

  assign txop_ready = rst_n && control_enable && queue_count_q != 3'd4;
  assign queue_push = txop_valid && txop_ready;
  assign queue_head = queue_q[queue_read_q];
  assign radio_down = {1'b1, phy_reset};
  assign queue_discard = radio_down[queue_head[1:0]];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_write_q] <= {txop_airtime, txop_ac, txop_radio};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'b0, queue_push} - {2'b0, queue_pop};
    end
  end

  // table requests owned here
  logic table_mine;
  logic table_state_select;

  assign table_mine = table_valid && (table_select == 2'd0 || table_select == 2'd1);
  assign table_state_select = table_select == 2'd0;

  // station copies, snooped from the station table writes
  logic [1:0]  station_radio_q [64];
  logic [15:0] station_quantum_q [64];
  logic        station_snoop;

  assign station_snoop = table_valid && table_write && table_select == 2'd2;

  always_ff @(posedge clk) begin
    if (station_snoop && !table_index[0]) begin
      station_radio_q[table_index[6:1]] <= table_wdata[45:44];
    end
    if (station_snoop && table_index[0]) begin
      station_quantum_q[table_index[6:1]] <= table_wdata[15:0];
    end
  end

  // session eligibility, one bit a session
  logic [11:0] session_tail_q [64];
  logic [63:0] session_ok_q;
  logic        tail_write;

  assign tail_write = state_q == TABLE_ACCESS && table_write && table_state_select && table_wdata[42];

  always_ff @(posedge clk) begin
    if (tail_write) begin
      session_tail_q[table_wdata[41:36]] <= table_wdata[35:24];
    end
  end

  always_ff @(posedge clk) begin
    for (int session = 0; session < 64; session++) begin
      session_ok_q[session] <= session_active[session] && !session_pending[session]
          && (session_unacked[session] || session_tail_q[session] != session_next[12*session +: 12]);
    end
  end

  // summary ring, read at position 0 and written back between the last two positions.
  // odd positions hold the complement, so each hop takes a flop's inverted output and
  // the ring needs no inverters. the ring has no reset and is cleared in one turn after it.
  logic [CANDIDATES*ENTRY_WIDTH-1:0] ring_q [GROUPS];
  logic [GROUP_WIDTH-1:0]            head_group_q;
  logic [GROUP_WIDTH-1:0]            next_group;
  logic [GROUP_WIDTH-1:0]            back_group;
  logic [CANDIDATES*ENTRY_WIDTH-1:0] back_entries;

  assign next_group = head_group_q + GROUP_WIDTH'(1);
  assign back_group = head_group_q - GROUP_WIDTH'(1);

  always_ff @(posedge clk) begin
    for (int position = 0; position < GROUPS - 2; position++) begin
      ring_q[position] <= ~ring_q[position+1];
    end
    ring_q[GROUPS-2] <= back_entries;
    ring_q[GROUPS-1] <= ~ring_q[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_group_q <= '0;
    end else begin
      head_group_q <= head_group_q + GROUP_WIDTH'(1);
    end
  end

  // unfittable flags that a station write ends, applied as the station passes the write-back
  logic [63:0]               unfit_clear_q;
  logic [GROUP_STATIONS-1:0] back_clear_q;
  logic [GROUP_STATIONS-1:0] head_clear_q;
  logic [1:0]                head_radio_q [GROUP_STATIONS];
  logic [15:0]               back_quantum_q [GROUP_STATIONS];
  logic [63:0]               unfit_clear_done;

  always_comb begin
    unfit_clear_done = '0;
    for (int station = 0; station < GROUP_STATIONS; station++) begin
      unfit_clear_done[6'(back_group * GROUP_STATIONS + station)] = back_clear_q[station];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfit_clear_q <= '0;
    end else begin
      unfit_clear_q <= (unfit_clear_q & ~unfit_clear_done) | ({63'b0, station_write} << station_index);
    end
  end

  always_ff @(posedge clk) begin
    for (int station = 0; station < GROUP_STATIONS; station++) begin
      head_radio_q[station] <= station_radio_q[6'(next_group * GROUP_STATIONS + station)];
      head_clear_q[station] <= unfit_clear_q[6'(next_group * GROUP_STATIONS + station)];
      back_quantum_q[station] <= station_quantum_q[6'(head_group_q * GROUP_STATIONS + station)];
      back_clear_q[station] <= rst_n && unfit_clear_q[6'(head_group_q * GROUP_STATIONS + station)];
    end
  end

  // current TXOP
  logic [1:0]  txop_radio_q;
  logic [1:0]  txop_ac_q;
  logic [15:0] txop_airtime_q;
  logic        first_pass_q;
  logic [7:0]  ac_mask;

  always_comb begin
    case (txop_ac_q)
      2'd0: ac_mask = 8'b0000_0110;
      2'd1: ac_mask = 8'b0000_1001;
      2'd2: ac_mask = 8'b0011_0000;
      default: ac_mask = 8'b1100_0000;
    endcase
  end

  // candidates of the group at position 0
  logic                               pass_issue;
  logic [CANDIDATES-1:0]              head_candidate;
  logic [CANDIDATES*KEY_WIDTH-1:0]    head_keys;

  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      logic [ENTRY_WIDTH-1:0] entry;
      entry = ring_q[0][slot*ENTRY_WIDTH +: ENTRY_WIDTH];
      head_candidate[slot] = pass_issue
          && entry[ENABLE]
          && session_ok_q[entry[SESSION +: 6]]
          && head_radio_q[slot/8] == txop_radio_q
          && ac_mask[slot%8]
          && !(entry[UNFIT] && !head_clear_q[slot/8])
          && !(entry[EXCLUDED] && !first_pass_q);
      head_keys[slot*KEY_WIDTH +: KEY_WIDTH] = {head_candidate[slot], ~entry[DEFICIT+15], entry[DEFICIT +: 15]};
    end
  end

  logic [CANDIDATES-1:0]           candidate_q;
  logic [CANDIDATES*KEY_WIDTH-1:0] keys_q;
  logic                            issue_valid_q;
  logic                            issue_first_q;
  logic                            issue_last_q;
  logic                            clear_pass_q;
  logic [GROUP_WIDTH-1:0]          issue_group_q;

  always_ff @(posedge clk) begin
    candidate_q <= head_candidate;
    keys_q <= head_keys;
    issue_group_q <= head_group_q;
    clear_pass_q <= pass_issue && first_pass_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_first_q <= 1'b0;
      issue_last_q <= 1'b0;
    end else begin
      issue_valid_q <= pass_issue;
      issue_first_q <= pass_issue && count_q == '0;
      issue_last_q <= pass_issue && count_q == GROUP_WIDTH'(GROUPS - 1);
    end
  end

  // tournament over the group, then a running best across the pass
  logic [KEY_WIDTH-1:0]   tree_key;
  logic [SLOT_WIDTH-1:0]  tree_slot;
  logic                   tree_valid;
  logic                   tree_first;
  logic                   tree_last;
  logic [GROUP_WIDTH-1:0] tree_group;

  txagg_sched_tree #(
    .COUNT      (CANDIDATES),
    .KEY_WIDTH  (KEY_WIDTH),
    .SIDE_WIDTH (GROUP_WIDTH + 3)
  ) u_tree (
    .clk       (clk),
    .keys      (keys_q),
    .side_in   ({issue_valid_q, issue_first_q, issue_last_q, issue_group_q}),
    .best_key  (tree_key),
    .best_slot (tree_slot),
    .side_out  ({tree_valid, tree_first, tree_last, tree_group})
  );

  logic [KEY_WIDTH-1:0] best_key_q;
  logic [8:0]           best_tid_q;
  logic [8:0]           tree_tid;
  logic                 best_done_q;

  assign tree_tid = {tree_group, tree_slot};

  always_ff @(posedge clk) begin
    if (tree_valid && (tree_first || {tree_key, ~tree_tid} > {best_key_q, ~best_tid_q})) begin
      best_key_q <= tree_key;
      best_tid_q <= tree_tid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_done_q <= 1'b0;
    end else begin
      best_done_q <= tree_valid && tree_last;
    end
  end

  // winner and its verdict
  logic [8:0]  winner_tid_q;
  logic [15:0] winner_deficit_q;
  logic        winner_empty_q;
  logic [15:0] fix_deficit_q;
  logic        fix_unfit_q;
  logic [19:0] charged;

  assign charged = {winner_deficit_q[15], winner_deficit_q[15], winner_deficit_q[15], winner_deficit_q[15], winner_deficit_q}
      - {2'b0, verdict_bytes[23:6]};

  always_ff @(posedge clk) begin
    if (state_q == PASS_DRAIN && best_done_q) begin
      winner_tid_q <= best_tid_q;
      winner_deficit_q <= {~best_key_q[15], best_key_q[14:0]};
      winner_empty_q <= !best_key_q[16];
    end
    if (state_q == VERDICT && verdict_valid) begin
      fix_unfit_q <= verdict_kind == KIND_UNFIT;
      if (verdict_kind != KIND_ADMITTED) begin
        fix_deficit_q <= winner_deficit_q;
      end else if (charged[19] && charged[18:15] != 4'hf) begin
        fix_deficit_q <= 16'h8000;
      end else begin
        fix_deficit_q <= charged[15:0];
      end
    end
  end

  logic fix_admitted_q;

  always_ff @(posedge clk) begin
    if (state_q == VERDICT && verdict_valid) begin
      fix_admitted_q <= verdict_kind == KIND_ADMITTED;
    end
  end

  // write-back of the group that left position 0 last cycle
  logic                  back_table;
  logic                  back_fix;
  logic [SLOT_WIDTH-1:0] target_slot;
  logic [GROUP_WIDTH-1:0] target_group;

  assign target_group = state_q == FIX ? winner_tid_q[8 -: GROUP_WIDTH] : table_index[8 -: GROUP_WIDTH];
  assign target_slot = state_q == FIX ? winner_tid_q[SLOT_WIDTH-1:0] : table_index[SLOT_WIDTH-1:0];
  assign back_table = state_q == TABLE_RING && back_group == target_group;
  assign back_fix = state_q == FIX && back_group == target_group;

  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      logic [ENTRY_WIDTH-1:0] entry;
      logic [17:0]            raised;
      entry = ~ring_q[GROUPS-1][slot*ENTRY_WIDTH +: ENTRY_WIDTH];
      raised = {entry[DEFICIT+15], entry[DEFICIT+15], entry[DEFICIT +: 16]} + {2'b0, back_quantum_q[slot/8]};

      if (candidate_q[slot]) begin
        entry[DEFICIT +: 16] = (!raised[17] && raised[16:15] != 2'b00) ? 16'h7fff : raised[15:0];
      end
      if (clear_pass_q) begin
        entry[EXCLUDED] = 1'b0;
      end
      if (back_clear_q[slot/8]) begin
        entry[UNFIT] = 1'b0;
      end
      if (back_fix && target_slot == SLOT_WIDTH'(slot)) begin
        entry[DEFICIT +: 16] = fix_deficit_q;
        entry[EXCLUDED] = entry[EXCLUDED] || !fix_admitted_q;
        entry[UNFIT] = entry[UNFIT] || fix_unfit_q;
      end
      if (back_table && target_slot == SLOT_WIDTH'(slot)) begin
        entry = '0;
        entry[SESSION +: 6] = table_wdata[41:36];
        entry[ENABLE] = table_wdata[42];
      end
      if (state_q == CLEAR) begin
        entry = '0;
      end
      back_entries[slot*ENTRY_WIDTH +: ENTRY_WIDTH] = entry;
    end
  end

  // TID state and head descriptor memories
  logic [1:0]   state_enable;
  logic         state_write;
  logic [7:0]   state_addr;
  logic [63:0]  state_rdata [2];
  logic [42:0]  state_capture_q [2];
  logic [1:0]   state_read_q;
  logic [1:0]   head_enable;
  logic         head_write_enable;
  logic [7:0]   head_addr;
  logic [127:0] head_wdata;
  logic [127:0] head_rdata [2];
  logic [127:0] head_capture_q [2];
  logic [1:0]   head_read_q;
  logic         winner_read;
  logic         table_access;
  logic         verdict_head;

  assign winner_read = state_q == READ;
  assign table_access = state_q == TABLE_ACCESS;
  assign verdict_head = state_q == VERDICT && verdict_valid && head_write;

  always_comb begin
    state_enable = '0;
    state_write = 1'b0;
    state_addr = table_index[7:0];
    head_enable = '0;
    head_write_enable = 1'b0;
    head_addr = table_index[7:0];
    head_wdata = table_wdata;

    if (winner_read) begin
      state_enable[winner_tid_q[8]] = 1'b1;
      state_addr = winner_tid_q[7:0];
      head_enable[winner_tid_q[8]] = 1'b1;
      head_addr = winner_tid_q[7:0];
    end
    if (table_access && table_state_select) begin
      state_enable[table_index[8]] = 1'b1;
      state_write = table_write;
    end
    if (table_access && !table_state_select) begin
      head_enable[table_index[8]] = 1'b1;
      head_write_enable = table_write;
    end
    if (verdict_head) begin
      head_enable[verdict_tid[8]] = 1'b1;
      head_write_enable = 1'b1;
      head_addr = verdict_tid[7:0];
      head_wdata = head_data;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    txagg_sram_256x64 u_state (
      .clk    (clk),
      .enable (state_enable[bank]),
      .write  (state_write),
      .addr   (state_addr),
      .wdata  ({21'b0, table_wdata[42:0]}),
      .rdata  (state_rdata[bank])
    );

    txagg_sram_256x128 u_head (
      .clk    (clk),
      .enable (head_enable[bank]),
      .write  (head_write_enable),
      .addr   (head_addr),
      .wdata  (head_wdata),
      .rdata  (head_rdata[bank])
    );

    always_ff @(posedge clk) begin
      if (state_read_q[bank]) begin
        state_capture_q[bank] <= state_rdata[bank][42:0];
      end
      if (head_read_q[bank]) begin
        head_capture_q[bank] <= head_rdata[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_read_q <= '0;
      head_read_q <= '0;
    end else begin
      state_read_q <= state_enable & {2{!state_write}};
      head_read_q <= head_enable & {2{!head_write_enable}};
    end
  end

  // grant
  logic [42:0] winner_state;

  assign winner_state = state_capture_q[winner_tid_q[8]];
  assign grant_valid = state_q == GRANT;
  assign grant_empty = winner_empty_q;
  assign grant_radio = txop_radio_q;
  assign grant_airtime = txop_airtime_q;
  assign grant_tid = winner_tid_q;
  assign grant_session = winner_state[41:36];
  assign grant_ring_base = winner_state[23:0];
  assign grant_tail = winner_state[35:24];
  assign grant_head = head_capture_q[winner_tid_q[8]];

  // table read data
  assign table_ack_sched = state_q == TABLE_ACK;
  assign table_rdata_sched = table_state_select ? {85'b0, state_capture_q[table_index[8]]}
                                                : head_capture_q[table_index[8]];

  // control
  assign pass_issue = state_q == PASS;
  assign queue_pop = state_q == IDLE && !table_mine && queue_count_q != 3'd0;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      txop_radio_q <= queue_head[1:0];
      txop_ac_q <= queue_head[3:2];
      txop_airtime_q <= queue_head[19:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      count_q <= '0;
      first_pass_q <= 1'b0;
      event_discard <= 1'b0;
      event_unfit <= 1'b0;
      unfit_tid <= '0;
    end else begin
      event_discard <= 1'b0;
      event_unfit <= 1'b0;

      case (state_q)
        CLEAR: begin
          count_q <= count_q + GROUP_WIDTH'(1);
          if (count_q == GROUP_WIDTH'(GROUPS - 1)) begin
            state_q <= IDLE;
          end
        end

        IDLE: begin
          count_q <= '0;
          if (table_mine) begin
            state_q <= TABLE_ACCESS;
          end else if (queue_pop && queue_discard) begin
            event_discard <= 1'b1;
          end else if (queue_pop) begin
            first_pass_q <= 1'b1;
            state_q <= PASS;
          end
        end

        PASS: begin
          count_q <= count_q + GROUP_WIDTH'(1);
          if (count_q == GROUP_WIDTH'(GROUPS - 1)) begin
            state_q <= PASS_DRAIN;
          end
        end

        PASS_DRAIN: begin
          if (best_done_q) begin
            state_q <= best_key_q[16] ? READ : GRANT;
          end
        end

        READ: begin
          state_q <= READ_CAPTURE;
        end

        READ_CAPTURE: begin
          state_q <= GRANT;
        end

        GRANT: begin
          if (grant_ready) begin
            state_q <= winner_empty_q ? IDLE : VERDICT;
          end
        end

        VERDICT: begin
          if (verdict_valid) begin
            event_unfit <= verdict_kind == KIND_UNFIT;
            unfit_tid <= winner_tid_q;
            state_q <= FIX;
          end
        end

        FIX: begin
          if (back_fix) begin
            count_q <= '0;
            first_pass_q <= 1'b0;
            state_q <= fix_admitted_q ? IDLE : PASS;
          end
        end

        TABLE_ACCESS: begin
          if (table_write && table_state_select) begin
            state_q <= TABLE_RING;
          end else if (table_write) begin
            state_q <= TABLE_ACK;
          end else begin
            state_q <= TABLE_CAPTURE;
          end
        end

        TABLE_CAPTURE: begin
          state_q <= TABLE_ACK;
        end

        TABLE_RING: begin
          if (back_table) begin
            state_q <= TABLE_ACK;
          end
        end

        TABLE_ACK: begin
          state_q <= TABLE_GAP;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
