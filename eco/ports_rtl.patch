diff -ruN a/rtl/txagg.sv b/rtl/txagg.sv
--- a/rtl/txagg.sv
+++ b/rtl/txagg.sv
@@ -225,13 +225,13 @@
   logic           desc_valid;
   logic [127:0]   desc_data;
   logic           desc_error;
-  logic           mpdu_valid;
-  logic           mpdu_ready;
-  logic [1:0]     mpdu_radio;
-  logic [35:0]    mpdu_desc_addr;
-  logic [11:0]    mpdu_sn;
-  logic [8:0]     mpdu_tid;
-  logic           mpdu_last;
+  logic [2:0]     mpdu_valid;
+  logic [2:0]     mpdu_ready;
+  logic [107:0]   mpdu_desc_addr;
+  logic [35:0]    mpdu_sn;
+  logic [26:0]    mpdu_tid;
+  logic [2:0]     mpdu_last;
+  logic [2:0]     radio_room;
 
   logic           ppdu_valid;
   logic           ppdu_ready;
@@ -264,6 +264,7 @@
   logic [2:0]     fifo_abort;
   logic [20:0]    fifo_free;
   logic [2:0]     fifo_done;
+  logic [2:0]     port_stopped;
 
   logic [63:0]    session_active;
   logic [63:0]    session_pending;
@@ -333,7 +334,6 @@
     .desc_error          (desc_error),
     .mpdu_valid          (mpdu_valid),
     .mpdu_ready          (mpdu_ready),
-    .mpdu_radio          (mpdu_radio),
     .mpdu_desc_addr      (mpdu_desc_addr),
     .mpdu_sn             (mpdu_sn),
     .mpdu_tid            (mpdu_tid),
@@ -374,6 +374,7 @@
     .txop_airtime      (txop_airtime),
     .grant_valid       (grant_valid),
     .grant_ready       (grant_ready),
+    .radio_room        (radio_room),
     .grant_empty       (grant_empty),
     .grant_radio       (grant_radio),
     .grant_airtime     (grant_airtime),
@@ -451,7 +452,7 @@
     .desc_error       (desc_error),
     .mpdu_valid       (mpdu_valid),
     .mpdu_ready       (mpdu_ready),
-    .mpdu_radio       (mpdu_radio),
+    .radio_room       (radio_room),
     .mpdu_desc_addr   (mpdu_desc_addr),
     .mpdu_sn          (mpdu_sn),
     .mpdu_tid         (mpdu_tid),
@@ -530,6 +531,7 @@
 
   txagg_frame u_frame (
     .clk           (clk_core),
+    .test_enable   (scan_en),
     .rst_n         (core_rst_n),
     .phy_reset     (phy_reset),
     .noc_reset     (noc_reset),
@@ -558,6 +560,7 @@
     .fifo_abort    (fifo_abort),
     .fifo_free     (fifo_free),
     .fifo_done     (fifo_done),
+    .port_stopped  (port_stopped),
     .abort_valid   (abort_valid),
     .abort_session (abort_session),
     .event_word    (event_word),
@@ -579,6 +582,7 @@
     .fifo_abort     (fifo_abort),
     .fifo_free      (fifo_free[6:0]),
     .fifo_done      (fifo_done[0]),
+    .port_stopped   (port_stopped[0]),
     .phy_clk        (clk_phy2),
     .phy_rst_n      (phy_rst_n[0]),
     .phy_core_rst_n (phy_core_rst_n[0]),
@@ -604,6 +608,7 @@
     .fifo_abort     (fifo_abort),
     .fifo_free      (fifo_free[13:7]),
     .fifo_done      (fifo_done[1]),
+    .port_stopped   (port_stopped[1]),
     .phy_clk        (clk_phy5),
     .phy_rst_n      (phy_rst_n[1]),
     .phy_core_rst_n (phy_core_rst_n[1]),
@@ -629,6 +634,7 @@
     .fifo_abort     (fifo_abort),
     .fifo_free      (fifo_free[20:14]),
     .fifo_done      (fifo_done[2]),
+    .port_stopped   (port_stopped[2]),
     .phy_clk        (clk_phy6),
     .phy_rst_n      (phy_rst_n[2]),
     .phy_core_rst_n (phy_core_rst_n[2]),
diff -ruN a/rtl/txagg_fetch.sv b/rtl/txagg_fetch.sv
--- a/rtl/txagg_fetch.sv
+++ b/rtl/txagg_fetch.sv
@@ -26,13 +26,12 @@
   output logic         desc_valid,
   output logic [127:0] desc_data,
   output logic         desc_error,
-  input  logic         mpdu_valid,
-  output logic         mpdu_ready,
-  input  logic [1:0]   mpdu_radio,
-  input  logic [35:0]  mpdu_desc_addr,
-  input  logic [11:0]  mpdu_sn,
-  input  logic [8:0]   mpdu_tid,
-  input  logic         mpdu_last,
+  input  logic [2:0]   mpdu_valid,
+  output logic [2:0]   mpdu_ready,
+  input  logic [107:0] mpdu_desc_addr,
+  input  logic [35:0]  mpdu_sn,
+  input  logic [26:0]  mpdu_tid,
+  input  logic [2:0]   mpdu_last,
   input  logic         ppdu_valid,
   input  logic         ppdu_ready,
   input  logic [1:0]   ppdu_radio,
@@ -95,7 +94,6 @@
     .desc_error          (desc_error),
     .mpdu_valid          (mpdu_valid),
     .mpdu_ready          (mpdu_ready),
-    .mpdu_radio          (mpdu_radio),
     .mpdu_desc_addr      (mpdu_desc_addr),
     .mpdu_sn             (mpdu_sn),
     .mpdu_tid            (mpdu_tid),
diff -ruN a/rtl/txagg_fetch_core.sv b/rtl/txagg_fetch_core.sv
--- a/rtl/txagg_fetch_core.sv
+++ b/rtl/txagg_fetch_core.sv
@@ -10,13 +10,12 @@
   output logic         desc_valid,
   output logic [127:0] desc_data,
   output logic         desc_error,
-  input  logic         mpdu_valid,
-  output logic         mpdu_ready,
-  input  logic [1:0]   mpdu_radio,
-  input  logic [35:0]  mpdu_desc_addr,
-  input  logic [11:0]  mpdu_sn,
-  input  logic [8:0]   mpdu_tid,
-  input  logic         mpdu_last,
+  input  logic [2:0]   mpdu_valid,
+  output logic [2:0]   mpdu_ready,
+  input  logic [107:0] mpdu_desc_addr,
+  input  logic [35:0]  mpdu_sn,
+  input  logic [26:0]  mpdu_tid,
+  input  logic [2:0]   mpdu_last,
   input  logic         ppdu_valid,
   input  logic         ppdu_ready,
   input  logic [1:0]   ppdu_radio,
@@ -54,11 +53,11 @@
   logic [2:0]  command_end;
   logic [2:0]  open_q;
   logic [2:0]  drop_q;
-  logic [3:0]  drop;
+  logic [2:0]  drop;
 
   logic [2:0]  radio_settled;
   logic [2:0]  cmd_push;
-  logic [3:0]  cmd_accept;
+  logic [2:0]  cmd_accept;
   logic [2:0]  req_valid;
   logic [35:0] req_addr [3];
   logic [3:0]  req_len [3];
@@ -111,11 +110,11 @@
   always_comb begin
     for (int r = 0; r < 3; r++) begin
       header_load[r] = ppdu_valid & ppdu_ready & (ppdu_radio == 2'(r)) & (ppdu_count != 8'd0);
-      command_end[r] = mpdu_valid & mpdu_ready & mpdu_last & (mpdu_radio == 2'(r));
+      command_end[r] = mpdu_valid[r] & mpdu_ready[r] & mpdu_last[r];
     end
   end
 
-  assign drop = {1'b0, drop_q | ~radio_rst_n};
+  assign drop = drop_q | ~radio_rst_n;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -127,14 +126,9 @@
     end
   end
 
-  // MPDU commands
-  assign mpdu_ready = (mpdu_radio == 2'd3) | drop[mpdu_radio] | cmd_accept[mpdu_radio];
-
-  always_comb begin
-    for (int r = 0; r < 3; r++) begin
-      cmd_push[r] = mpdu_valid & (mpdu_radio == 2'(r)) & ~drop[r];
-    end
-  end
+  // MPDU commands, one port for each radio
+  assign mpdu_ready = drop | cmd_accept;
+  assign cmd_push = mpdu_valid & ~drop;
 
   // returned beats
   assign {beat_id, beat_gen, beat_last, beat_error} = beat_side;
@@ -164,10 +158,10 @@
       .rst_n               (radio_rst_n[r]),
       .cmd_valid           (cmd_push[r]),
       .cmd_ready           (cmd_accept[r]),
-      .cmd_desc_addr       (mpdu_desc_addr),
-      .cmd_sn              (mpdu_sn),
-      .cmd_tid             (mpdu_tid),
-      .cmd_last            (mpdu_last),
+      .cmd_desc_addr       (mpdu_desc_addr[36*r +: 36]),
+      .cmd_sn              (mpdu_sn[12*r +: 12]),
+      .cmd_tid             (mpdu_tid[9*r +: 9]),
+      .cmd_last            (mpdu_last[r]),
       .ppdu_start          (header_load[r]),
       .settled             (radio_settled[r]),
       .req_valid           (req_valid[r]),
@@ -197,7 +191,6 @@
   end
 
   // the walk's ID 3 reads zero entries
-  assign cmd_accept[3] = 1'b0;
   assign beat_is_desc[3] = 1'b0;
   assign write_addr[3] = 10'd0;
   assign write_end[3] = 1'b0;
diff -ruN a/rtl/txagg_frame.sv b/rtl/txagg_frame.sv
--- a/rtl/txagg_frame.sv
+++ b/rtl/txagg_frame.sv
@@ -1,5 +1,6 @@
 module txagg_frame (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         rst_n,
   input  logic [2:0]   phy_reset,
   input  logic         noc_reset,
@@ -36,6 +37,7 @@
   output logic [2:0]   fifo_abort,
   input  logic [20:0]  fifo_free,
   input  logic [2:0]   fifo_done,
+  input  logic [2:0]   port_stopped,
 
   // window manager and registers
   output logic         abort_valid,
@@ -120,6 +122,7 @@
       .settled              (settled[radio]),
       .fifo_free            (fifo_free[7 * radio +: 7]),
       .fifo_done            (fifo_done[radio]),
+      .port_stopped         (port_stopped[radio]),
       .retire               (retire[radio]),
       .eligible             (eligible[radio]),
       .grant                (grant[radio]),
@@ -608,51 +611,65 @@
       retire <= 3'd0;
       event_word <= 1'b0;
       event_demand <= 1'b0;
+      event_abort <= 1'b0;
     end else begin
       retire <= fifo_write;
       event_word <= fifo_write != 3'd0;
       event_demand <= any;
+      event_abort <= (fifo_write & fifo_abort) != 3'd0;
     end
   end
 
-  // abort notices, one a cycle
-  logic [5:0] notice_pending;
-  logic [5:0] notice_sessions [6];
-  logic [5:0] notice_pick;
+  // Abort notices are kept as one flag for each session and sent lowest first, one a cycle, so none is lost
+  // however many sources raise theirs in one cycle. Two notices of one session fall on its one flag.
+  logic [63:0] notice_raised;
+  logic [63:0] notice_owed;
+  logic [63:0] notice_first;
+  logic [5:0]  notice_pick;
+  logic        notice_enable;
 
   always_comb begin
-    notice_pick = '0;
-    for (int slot = 5; slot >= 0; slot--) begin
-      if (notice_pending[slot]) notice_pick = 6'(1) << slot;
+    notice_raised = '0;
+    for (int slot = 0; slot < 6; slot++) begin
+      if (notice_valid[slot / 2][slot % 2]) notice_raised[notice_session[slot / 2][6 * (slot % 2) +: 6]] = 1'b1;
     end
   end
 
-  for (genvar slot = 0; slot < 6; slot++) begin : g_notice
-    always_ff @(posedge clk) begin
-      if (!rst_n) notice_pending[slot] <= 1'b0;
-      else if (notice_valid[slot / 2][slot % 2]) notice_pending[slot] <= 1'b1;
-      else if (notice_pick[slot]) notice_pending[slot] <= 1'b0;
+  assign notice_first = notice_owed & (~notice_owed + 64'd1);
+
+  always_comb begin
+    notice_pick = '0;
+    for (int session = 0; session < 64; session++) begin
+      notice_pick = notice_pick | (notice_first[session] ? 6'(session) : 6'd0);
     end
+  end
+
+  assign notice_enable = ~rst_n | (notice_owed != 64'd0) | ({notice_valid[2], notice_valid[1], notice_valid[0]} != 6'd0);
+
+  // two gates of 32 registers each, the size of a register bank's gate
+  for (genvar half = 0; half < 2; half++) begin : g_notice
+    logic notice_clk;
 
-    always_ff @(posedge clk) begin
-      if (notice_valid[slot / 2][slot % 2]) notice_sessions[slot] <= notice_session[slot / 2][6 * (slot % 2) +: 6];
+    txagg_clock_gate u_notice_gate (
+      .clk         (clk),
+      .enable      (notice_enable),
+      .test_enable (test_enable),
+      .gated_clk   (notice_clk)
+    );
+
+    always_ff @(posedge notice_clk) begin
+      if (!rst_n) notice_owed[32*half +: 32] <= '0;
+      else notice_owed[32*half +: 32] <= (notice_owed[32*half +: 32] & ~notice_first[32*half +: 32]) | notice_raised[32*half +: 32];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      abort_valid <= 1'b0;
-      event_abort <= 1'b0;
-    end else begin
-      abort_valid <= notice_pick != 6'd0;
-      event_abort <= notice_pick != 6'd0;
-    end
+    if (!rst_n) abort_valid <= 1'b0;
+    else abort_valid <= notice_owed != 64'd0;
   end
 
   always_ff @(posedge clk) begin
-    for (int slot = 0; slot < 6; slot++) begin
-      if (notice_pick[slot]) abort_session <= notice_sessions[slot];
-    end
+    abort_session <= notice_pick;
   end
 
 endmodule
diff -ruN a/rtl/txagg_frame_context.sv b/rtl/txagg_frame_context.sv
--- a/rtl/txagg_frame_context.sv
+++ b/rtl/txagg_frame_context.sv
@@ -30,6 +30,7 @@
   // PHY FIFO credits
   input  logic [6:0]   fifo_free,
   input  logic         fifo_done,
+  input  logic         port_stopped,
   input  logic         retire,
 
   output logic         eligible,
@@ -85,11 +86,17 @@
   logic        header_held;
   logic [56:0] header_fields;
   logic [5:0]  header_session;
+  logic        header_live;
+  logic        load_live;
 
   assign header_free = !header_held;
   assign header_word = {48'd0, header_fields[56:41], 7'd0, header_fields[40:32], 8'd0,
                         header_fields[31:24], 8'd0, header_fields[23:0]};
 
+  // only a header with MPDUs holds a session pending, an empty one carries session 0
+  assign header_live = header_fields[23:4] != 20'd0;
+  assign load_live = header_in[23:4] != 20'd0;
+
   // descriptor of the next MPDU
   logic        info_full;
   logic        info_last;
@@ -142,6 +149,7 @@
   logic [1:0] started_tail;
   logic [2:0] started_count;
   logic       started_full;
+  logic       started_drop;
   logic       started_pop;
   logic       started_notice;
 
@@ -382,11 +390,13 @@
   assign take_abort = grant && abort_word;
   assign reset_edge = phy_reset && !reset_seen;
 
-  // every PPDU stays here from its header word until its end at the port; a PHY reset drops them
-  // one a cycle, each one that carries MPDUs with a notice
+  // Every PPDU stays here from its header word until its end token. In a PHY reset the PHY can still take
+  // beats until the reset acts in its own domain, so the PPDUs left are dropped only once the port has
+  // stopped and no token is waiting. Each dropped PPDU that carries MPDUs gives a notice.
   assign started_full = started_count == 3'd4;
-  assign started_pop = phy_reset ? started_count != 3'd0 : fifo_done;
-  assign started_notice = phy_reset && started_count != 3'd0 && started_live[started_head];
+  assign started_drop = phy_reset && port_stopped && !fifo_done && started_count != 3'd0;
+  assign started_pop = fifo_done || started_drop;
+  assign started_notice = started_drop && started_live[started_head];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -403,7 +413,7 @@
   always_ff @(posedge clk) begin
     if (take_header) begin
       started_session[started_tail] <= header_session;
-      started_live[started_tail] <= header_fields[23:4] != 20'd0;
+      started_live[started_tail] <= header_live;
     end
     if (take_abort) started_live[started_tail - 2'd1] <= 1'b0;
   end
@@ -415,7 +425,7 @@
     end else begin
       reset_seen <= phy_reset;
       notice_valid[0] <= take_abort || started_notice;
-      notice_valid[1] <= (reset_edge && header_pending) || (phy_reset && header_load);
+      notice_valid[1] <= (reset_edge && header_pending && header_live) || (phy_reset && header_load && load_live);
     end
   end
 
@@ -480,7 +490,7 @@
     if (!rst_n || phy_reset || take_abort) begin
       active <= 1'b0;
     end else if (take_header) begin
-      active <= header_fields[23:4] != 20'd0;
+      active <= header_live;
     end else if (take_word && words_left == 20'd1) begin
       active <= 1'b0;
     end
diff -ruN a/rtl/txagg_pack.sv b/rtl/txagg_pack.sv
--- a/rtl/txagg_pack.sv
+++ b/rtl/txagg_pack.sv
@@ -45,13 +45,13 @@
   input  logic           desc_valid,
   input  logic [127:0]   desc_data,
   input  logic           desc_error,
-  output logic           mpdu_valid,
-  input  logic           mpdu_ready,
-  output logic [1:0]     mpdu_radio,
-  output logic [35:0]    mpdu_desc_addr,
-  output logic [11:0]    mpdu_sn,
-  output logic [8:0]     mpdu_tid,
-  output logic           mpdu_last,
+  output logic [2:0]     mpdu_valid,
+  input  logic [2:0]     mpdu_ready,
+  output logic [107:0]   mpdu_desc_addr,
+  output logic [35:0]    mpdu_sn,
+  output logic [26:0]    mpdu_tid,
+  output logic [2:0]     mpdu_last,
+  output logic [2:0]     radio_room,
 
   output logic           ppdu_valid,
   input  logic           ppdu_ready,
@@ -85,11 +85,7 @@
     WALK,
     SUMMARY,
     COMMIT,
-    VERDICT,
-    HEADER,
-    REPLAY_ASK,
-    REPLAY_WAIT,
-    SEND
+    VERDICT
   } state_t;
 
   typedef enum logic [2:0] {
@@ -343,8 +339,8 @@
   assign request_done = request_q == REQUEST_END;
 
   assign retx_req_session = session_q;
-  assign retx_req_valid = request_q == REQUEST_RETX_ASK && state_q == WALK && !stop_q
-      || state_q == REPLAY_ASK;
+  assign retx_req_valid = request_q == REQUEST_RETX_ASK && state_q == WALK && !stop_q;
+  assign retx_req_from = retx_from_q;
 
   always_ff @(posedge clk) begin
     if (flight_push) begin
@@ -579,10 +575,6 @@
 
   // results
   logic [19:0] psdu_blocks_q;
-  logic [7:0]  send_left_q;
-  logic [7:0]  replay_left_q;
-  logic [11:0] send_sn_q;
-  logic [11:0] replay_from_q;
   logic        walk_done;
 
   assign walk_done = request_done && outstanding_q == 9'd0 && !check_valid_q;
@@ -607,20 +599,101 @@
   assign win_req_valid = state_q == SETUP_READ;
   assign win_req_session = session_q;
 
-  assign ppdu_valid = state_q == HEADER || state_q == EMPTY_HEADER;
-  assign ppdu_radio = radio_q;
-  assign ppdu_session = session_q;
-  assign ppdu_header = {48'b0, airtime_q, 7'b0, tid_q[2:0], tid_q[8:3], 8'b0,
-                        empty_q ? 8'd0 : count_q, 8'b0, empty_q ? 24'd0 : {psdu_blocks_q, 4'b0}};
-
-  assign retx_req_from = state_q == WALK ? retx_from_q : replay_from_q;
-
-  assign mpdu_valid = state_q == SEND;
-  assign mpdu_radio = radio_q;
-  assign mpdu_desc_addr = {ring_base_q, send_sn_q};
-  assign mpdu_sn = send_sn_q;
-  assign mpdu_tid = tid_q;
-  assign mpdu_last = send_left_q == 8'd1;
+  // each admitted retransmission is marked in its radio's send context by its distance from the window start
+  logic       mark_q;
+  logic [9:0] mark_offset_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mark_q <= 1'b0;
+    end else begin
+      mark_q <= state_q == WALK && check_admit && check_retx_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    mark_offset_q <= 10'(check_sn_q - start_q);
+  end
+
+  // the PPDU goes to its radio's send context, which was free when the scheduler took the TXOP start
+  logic         send_load;
+  logic [2:0]   send_free;
+  logic [2:0]   header_valid;
+  logic [2:0]   header_taken;
+  logic [127:0] header_word [3];
+  logic [5:0]   header_session [3];
+  logic [1:0]   header_turn_q;
+  logic [1:0]   header_pick;
+  logic [5:0]   header_order;
+  logic [3:0]   header_offered;
+  logic [2:0]   header_grant;
+
+  assign send_load = state_q == EMPTY_HEADER || (state_q == VERDICT && count_q != 8'd0);
+
+  for (genvar radio = 0; radio < 3; radio++) begin : g_send
+    txagg_pack_send u_send (
+      .clk             (clk),
+      .rst_n           (rst_n),
+      .load            (send_load && radio_q == 2'(radio)),
+      .load_blocks     (empty_q ? 20'd0 : psdu_blocks_q),
+      .load_count      (empty_q ? 8'd0 : count_q),
+      .load_tid        (tid_q),
+      .load_airtime    (airtime_q),
+      .load_session    (session_q),
+      .load_ring_base  (ring_base_q),
+      .load_retx_base  (start_q),
+      .load_retx_count (empty_q ? 8'd0 : retx_count_q),
+      .load_new_sn     (next_q),
+      .load_new_count  (empty_q ? 8'd0 : new_count_q),
+      .free            (send_free[radio]),
+      .mark            (mark_q && radio_q == 2'(radio)),
+      .mark_offset     (mark_offset_q),
+      .header_valid    (header_valid[radio]),
+      .header_taken    (header_taken[radio]),
+      .header          (header_word[radio]),
+      .session         (header_session[radio]),
+      .mpdu_valid      (mpdu_valid[radio]),
+      .mpdu_ready      (mpdu_ready[radio]),
+      .mpdu_desc_addr  (mpdu_desc_addr[36*radio +: 36]),
+      .mpdu_sn         (mpdu_sn[12*radio +: 12]),
+      .mpdu_tid        (mpdu_tid[9*radio +: 9]),
+      .mpdu_last       (mpdu_last[radio])
+    );
+
+    assign header_taken[radio] = ppdu_valid && ppdu_ready && header_grant[radio];
+    assign radio_room[radio] = send_free[radio] && !(state_q != IDLE && radio_q == 2'(radio));
+  end
+
+  // the stream's ready follows the radio offered, so the contexts with a header take turns
+  assign header_offered = {1'b0, header_valid};
+
+  always_comb begin
+    case (header_turn_q)
+      2'd1: header_order = {2'd0, 2'd2, 2'd1};
+      2'd2: header_order = {2'd1, 2'd0, 2'd2};
+      default: header_order = {2'd2, 2'd1, 2'd0};
+    endcase
+    header_pick = header_order[1:0];
+    if (!header_offered[header_order[1:0]]) begin
+      header_pick = header_offered[header_order[3:2]] ? header_order[3:2] : header_order[5:4];
+    end
+    header_grant = 3'd1 << header_pick;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      header_turn_q <= 2'd0;
+    end else if (ppdu_valid) begin
+      header_turn_q <= header_pick == 2'd2 ? 2'd0 : header_pick + 2'd1;
+    end
+  end
+
+  assign ppdu_valid = header_valid != 3'd0;
+  assign ppdu_radio = header_pick;
+  assign ppdu_header = {128{header_grant[0]}} & header_word[0] | {128{header_grant[1]}} & header_word[1]
+                     | {128{header_grant[2]}} & header_word[2];
+  assign ppdu_session = {6{header_grant[0]}} & header_session[0] | {6{header_grant[1]}} & header_session[1]
+                      | {6{header_grant[2]}} & header_session[2];
 
   // control
   always_ff @(posedge clk) begin
@@ -635,9 +708,7 @@
         end
 
         EMPTY_HEADER: begin
-          if (ppdu_ready) begin
-            state_q <= IDLE;
-          end
+          state_q <= IDLE;
         end
 
         SETUP_WAIT: begin
@@ -671,37 +742,6 @@
           state_q <= VERDICT;
         end
 
-        VERDICT: begin
-          state_q <= count_q == 8'd0 ? IDLE : HEADER;
-        end
-
-        HEADER: begin
-          if (ppdu_ready) begin
-            state_q <= retx_count_q != 8'd0 ? REPLAY_ASK : SEND;
-          end
-        end
-
-        // retransmissions are found again in the window, since their numbers are not kept
-        REPLAY_ASK: begin
-          state_q <= REPLAY_WAIT;
-        end
-
-        REPLAY_WAIT: begin
-          if (retx_rsp_valid) begin
-            state_q <= SEND;
-          end
-        end
-
-        SEND: begin
-          if (mpdu_ready) begin
-            if (send_left_q == 8'd1) begin
-              state_q <= IDLE;
-            end else if (replay_left_q > 8'd1) begin
-              state_q <= REPLAY_ASK;
-            end
-          end
-        end
-
         default: begin
           state_q <= IDLE;
         end
@@ -709,26 +749,4 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (state_q == SUMMARY) begin
-      send_left_q <= count_q;
-      replay_left_q <= retx_count_q;
-      replay_from_q <= start_q;
-      send_sn_q <= next_q;
-    end
-    if (state_q == REPLAY_WAIT && retx_rsp_valid) begin
-      send_sn_q <= retx_rsp_sn;
-      replay_from_q <= retx_rsp_sn + 12'd1;
-    end
-    if (state_q == SEND && mpdu_ready) begin
-      send_left_q <= send_left_q - 8'd1;
-      if (replay_left_q != 8'd0) begin
-        replay_left_q <= replay_left_q - 8'd1;
-      end
-      if (replay_left_q <= 8'd1) begin
-        send_sn_q <= replay_left_q == 8'd1 ? next_q : send_sn_q + 12'd1;
-      end
-    end
-  end
-
 endmodule
diff -ruN a/rtl/txagg_pack_send.sv b/rtl/txagg_pack_send.sv
--- a/rtl/txagg_pack_send.sv
+++ b/rtl/txagg_pack_send.sv
@@ -0,0 +1,187 @@
+module txagg_pack_send (
+  input  logic         clk,
+  input  logic         rst_n,
+
+  input  logic         load,
+  input  logic [19:0]  load_blocks,
+  input  logic [7:0]   load_count,
+  input  logic [8:0]   load_tid,
+  input  logic [15:0]  load_airtime,
+  input  logic [5:0]   load_session,
+  input  logic [23:0]  load_ring_base,
+  input  logic [11:0]  load_retx_base,
+  input  logic [7:0]   load_retx_count,
+  input  logic [11:0]  load_new_sn,
+  input  logic [7:0]   load_new_count,
+  output logic         free,
+
+  input  logic         mark,
+  input  logic [9:0]   mark_offset,
+
+  output logic         header_valid,
+  input  logic         header_taken,
+  output logic [127:0] header,
+  output logic [5:0]   session,
+
+  output logic         mpdu_valid,
+  input  logic         mpdu_ready,
+  output logic [35:0]  mpdu_desc_addr,
+  output logic [11:0]  mpdu_sn,
+  output logic [8:0]   mpdu_tid,
+  output logic         mpdu_last
+);
+
+  typedef enum logic [1:0] {
+    FREE,
+    HEADER,
+    SEND
+  } state_t;
+
+  state_t state_q;
+
+  // PPDU
+  logic [19:0] blocks_q;
+  logic [7:0]  count_q;
+  logic [8:0]  tid_q;
+  logic [15:0] airtime_q;
+  logic [23:0] ring_base_q;
+  logic [11:0] retx_base_q;
+  logic [7:0]  retx_left_q;
+  logic [11:0] new_sn_q;
+  logic [7:0]  new_left_q;
+
+  always_ff @(posedge clk) begin
+    if (load) begin
+      blocks_q <= load_blocks;
+      count_q <= load_count;
+      tid_q <= load_tid;
+      airtime_q <= load_airtime;
+      session <= load_session;
+      ring_base_q <= load_ring_base;
+      retx_base_q <= load_retx_base;
+    end
+  end
+
+  assign free = state_q == FREE;
+  assign header_valid = state_q == HEADER;
+  assign header = {48'b0, airtime_q, 7'b0, tid_q[2:0], tid_q[8:3], 8'b0, count_q, 8'b0, blocks_q, 4'b0};
+
+  // retransmissions, one bit for each sequence number from the window start
+  logic [3:0]  group_q;
+  logic [63:0] work_q;
+  logic [63:0] bank [17];
+  logic        advance;
+  logic        fetch_group;
+
+  assign bank[16] = '0;
+
+  // the groups move down one place as group 0 goes into the work word, so no group needs a read multiplexer
+  // The groups take the free clock. Behind gates of their own, placed this far from the tree's taps, they came out
+  // later than the other leaves of clk_core by more than its skew budget.
+  for (genvar group = 0; group < 16; group++) begin : g_bank
+    logic        bank_mark;
+    logic [63:0] bits_q;
+
+    assign bank_mark = mark && mark_offset[9:6] == 4'(group);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        bits_q <= '0;
+      end else if (fetch_group) begin
+        bits_q <= bank[group + 1];
+      end else if (bank_mark) begin
+        bits_q <= bits_q | (64'd1 << mark_offset[5:0]);
+      end
+    end
+
+    assign bank[group] = bits_q;
+  end
+
+  // lowest retransmission left in the work word
+  logic [5:0]  work_index;
+  logic [11:0] work_sn;
+
+  always_comb begin
+    work_index = '0;
+    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
+      if (work_q[bit_index]) work_index = 6'(bit_index);
+    end
+  end
+
+  assign work_sn = retx_base_q + {group_q - 4'd1, work_index};
+
+  // commands, retransmissions first
+  logic        command_valid_q;
+  logic [11:0] command_sn_q;
+  logic        command_last_q;
+  logic        retx_more;
+  logic        new_more;
+
+  assign advance = state_q == SEND && (!command_valid_q || mpdu_ready);
+  assign retx_more = retx_left_q != 8'd0;
+  assign new_more = new_left_q != 8'd0;
+  assign fetch_group = advance && retx_more && work_q == 64'd0;
+
+  always_ff @(posedge clk) begin
+    if (load) begin
+      retx_left_q <= load_retx_count;
+      new_sn_q <= load_new_sn;
+      new_left_q <= load_new_count;
+      group_q <= '0;
+      work_q <= '0;
+    end else if (advance) begin
+      if (retx_more && work_q != 64'd0) begin
+        command_sn_q <= work_sn;
+        command_last_q <= retx_left_q == 8'd1 && !new_more;
+        work_q <= work_q & (work_q - 64'd1);
+        retx_left_q <= retx_left_q - 8'd1;
+      end else if (retx_more) begin
+        work_q <= bank[0];
+        group_q <= group_q + 4'd1;
+      end else if (new_more) begin
+        command_sn_q <= new_sn_q;
+        command_last_q <= new_left_q == 8'd1;
+        new_sn_q <= new_sn_q + 12'd1;
+        new_left_q <= new_left_q - 8'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state_q <= FREE;
+      command_valid_q <= 1'b0;
+    end else begin
+      if (advance) begin
+        command_valid_q <= retx_more ? work_q != 64'd0 : new_more;
+      end
+
+      case (state_q)
+        FREE: begin
+          if (load) begin
+            state_q <= HEADER;
+          end
+        end
+
+        HEADER: begin
+          if (header_taken) begin
+            state_q <= count_q != 8'd0 ? SEND : FREE;
+          end
+        end
+
+        default: begin
+          if (advance && !retx_more && !new_more) begin
+            state_q <= FREE;
+          end
+        end
+      endcase
+    end
+  end
+
+  assign mpdu_valid = state_q == SEND && command_valid_q;
+  assign mpdu_desc_addr = {ring_base_q, command_sn_q};
+  assign mpdu_sn = command_sn_q;
+  assign mpdu_tid = tid_q;
+  assign mpdu_last = command_last_q;
+
+endmodule
diff -ruN a/rtl/txagg_phy_port.sv b/rtl/txagg_phy_port.sv
--- a/rtl/txagg_phy_port.sv
+++ b/rtl/txagg_phy_port.sv
@@ -12,6 +12,7 @@
   input  logic [2:0]   fifo_abort,
   output logic [6:0]   fifo_free,
   output logic         fifo_done,
+  output logic         port_stopped,
   input  logic         phy_clk,
   input  logic         phy_rst_n,
   input  logic         phy_core_rst_n,
@@ -38,12 +39,14 @@
   logic         abort_beat_q;
   logic         in_ppdu_q;
   logic         cut_q;
+  logic         stale_q;
 
   logic         cut;
   logic         take;
   logic         final_beat;
   logic         word_done;
   logic         in_ppdu_next;
+  logic         ended;
 
   // core side of the PHY FIFO is held with the PHY reset, the PHY side with the core reset
   assign core_rst_n = rst_n & ~phy_reset[RADIO];
@@ -101,10 +104,18 @@
       abort_beat_q <= 1'b0;
       in_ppdu_q <= 1'b0;
       cut_q <= 1'b0;
+      stale_q <= 1'b0;
     end else begin
       in_ppdu_q <= in_ppdu_next;
       cut_q <= ~phy_core_rst_n | (cut_q & word_valid_q & ~take & ~abort_beat_q);
 
+      // the PPDU on the port when the core reset came is unknown to the core once the reset has ended
+      if (take && phy_last) begin
+        stale_q <= 1'b0;
+      end else if (!phy_core_rst_n && (in_ppdu_q || word_valid_q || abort_beat_q)) begin
+        stale_q <= 1'b1;
+      end
+
       if (take && !abort_beat_q) begin
         beat_q <= beat_q + 2'd1;
       end
@@ -142,21 +153,40 @@
     end
   end
 
-  // one token for each PPDU that ends at the port, which lets the core keep the PPDU until then
+  // One token for each PPDU that ends at the port, which lets the core keep the PPDU until then. Both sides
+  // are reset only with the core, so that a token written before a PHY reset acts in phy_clk still reaches
+  // the core and the pointers stay equal through the PHY reset, in which the port takes no beat.
+  assign ended = take & phy_last & ~stale_q;
+
   txagg_async_fifo #(
     .WIDTH      (1),
     .DEPTH_LOG2 (2)
   ) u_ended (
     .wr_clk   (phy_clk),
-    .wr_rst_n (reader_rst_n),
-    .wr_valid (take & phy_last),
+    .wr_rst_n (phy_core_rst_n),
+    .wr_valid (ended),
     .wr_ready (),
     .wr_data  (phy_abort),
     .rd_clk   (clk),
-    .rd_rst_n (core_rst_n),
+    .rd_rst_n (rst_n),
     .rd_valid (fifo_done),
     .rd_ready (1'b1),
     .rd_data  ()
   );
 
+  // One flop more than the token pointer's synchronizer. A token and the reset that change at one phy_clk edge
+  // can resolve a cycle apart, and the token must reach the core first.
+  logic stopped_sync;
+
+  txagg_sync u_stopped (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (~phy_rst_n),
+    .q     (stopped_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    port_stopped <= stopped_sync;
+  end
+
 endmodule
diff -ruN a/rtl/txagg_sched.sv b/rtl/txagg_sched.sv
--- a/rtl/txagg_sched.sv
+++ b/rtl/txagg_sched.sv
@@ -15,6 +15,7 @@
 
   output logic           grant_valid,
   input  logic           grant_ready,
+  input  logic [2:0]     radio_room,
   output logic           grant_empty,
   output logic [1:0]     grant_radio,
   output logic [15:0]    grant_airtime,
@@ -99,12 +100,16 @@
   logic [19:0] queue_head;
   logic        queue_discard;
   logic [3:0]  radio_down;
+  logic        queue_room;
+  logic [3:0]  radio_ready;
 
   assign txop_ready = rst_n && control_enable && queue_count_q != 3'd4;
   assign queue_push = txop_valid && txop_ready;
   assign queue_head = queue_q[queue_read_q];
   assign radio_down = {1'b1, phy_reset};
   assign queue_discard = radio_down[queue_head[1:0]];
+  assign radio_ready = {1'b0, radio_room};
+  assign queue_room = queue_discard || radio_ready[queue_head[1:0]];
 
   always_ff @(posedge clk) begin
     if (queue_push) begin
@@ -441,9 +446,10 @@
         entry[UNFIT] = entry[UNFIT] || fix_unfit_q;
       end
       if (back_table && target_slot == SLOT_WIDTH'(slot)) begin
-        entry = '0;
+        entry[DEFICIT +: 16] = '0;
         entry[SESSION +: 6] = table_wdata[41:36];
         entry[ENABLE] = table_wdata[42];
+        entry[UNFIT] = 1'b0;
       end
       if (state_q == CLEAR) begin
         entry = '0;
@@ -600,8 +606,10 @@
                                                 : head_capture_q[table_index[8]];
 
   // control
+  logic again_q;
+
   assign pass_issue = state_q == PASS;
-  assign queue_pop = state_q == IDLE && !table_mine && queue_count_q != 3'd0;
+  assign queue_pop = state_q == IDLE && !table_mine && !again_q && queue_count_q != 3'd0 && queue_room;
 
   always_ff @(posedge clk) begin
     if (queue_pop) begin
@@ -616,6 +624,7 @@
       state_q <= CLEAR;
       count_q <= '0;
       first_pass_q <= 1'b0;
+      again_q <= 1'b0;
       event_discard <= 1'b0;
       event_unfit <= 1'b0;
       unfit_tid <= '0;
@@ -635,6 +644,9 @@
           count_q <= '0;
           if (table_mine) begin
             state_q <= TABLE_ACCESS;
+          end else if (again_q) begin
+            again_q <= 1'b0;
+            state_q <= PASS;
           end else if (queue_pop && queue_discard) begin
             event_discard <= 1'b1;
           end else if (queue_pop) begin
@@ -678,11 +690,19 @@
           end
         end
 
+        // a table access that waits is served before the next pass
         FIX: begin
           if (back_fix) begin
             count_q <= '0;
             first_pass_q <= 1'b0;
-            state_q <= fix_admitted_q ? IDLE : PASS;
+            if (fix_admitted_q) begin
+              state_q <= IDLE;
+            end else if (table_mine) begin
+              again_q <= 1'b1;
+              state_q <= TABLE_ACCESS;
+            end else begin
+              state_q <= PASS;
+            end
           end
         end
 
diff -ruN a/rtl/txagg_window.sv b/rtl/txagg_window.sv
--- a/rtl/txagg_window.sv
+++ b/rtl/txagg_window.sv
@@ -59,6 +59,7 @@
     LANE,
     WRITE,
     DRAIN,
+    PARK,
     FINISH
   } phase_t;
 
@@ -105,6 +106,11 @@
   logic        op_walked;
   logic        op_reopened;
 
+  // a result that waits for beats or for the completion queue makes way for the packer
+  logic        yield;
+  logic        parked;
+  logic        resume_drain;
+
   // walk
   logic [5:0]   granule;
   logic [4:0]   remaining;
@@ -142,6 +148,13 @@
   logic [11:0]   store_next;
   logic          store_unacked;
 
+  // the scheduler sees a session as busy while its result is in the engine, also after an abort
+  logic [63:0]   pending_flags;
+  logic [63:0]   result_owner;
+
+  assign result_owner = result_busy ? 64'd1 << header_session : '0;
+  assign session_pending = pending_flags | result_owner;
+
   // table accesses bypass the engine, so that one never waits for the completion queue
   logic          table_take;
   logic          table_open;
@@ -181,7 +194,7 @@
     .abort_valid         (abort_valid),
     .abort_session       (abort_session),
     .active              (session_active),
-    .pending             (session_pending),
+    .pending             (pending_flags),
     .unacked             (session_unacked),
     .next_sn             (session_next)
   );
@@ -193,7 +206,7 @@
     .clk         (clk),
     .test_enable (test_enable),
     .read        (phase == READ),
-    .write       (phase == WRITE),
+    .write       (phase == WRITE || (phase == PARK && !resume_drain)),
     .bank        (phase == READ ? granule[3:2] : word_bank),
     .session     (op_session),
     .wdata       (work),
@@ -215,7 +228,7 @@
   assign rotated = 64'(({ba_data, ba_data} << shift) >> 64);
 
   assign ba_ready = rst_n & ~beat_full & cq_ready
-                    & (~result_busy | (~ended & phase != LOAD & phase != PLAN & ~final_held));
+                    & (~result_busy | (~ended & ~parked & phase != LOAD & phase != PLAN & ~final_held));
   assign take = ba_valid & ba_ready;
   assign take_header = take & ~result_busy;
 
@@ -307,7 +320,7 @@
     if (!rst_n) begin
       final_held <= 1'b0;
     end else begin
-      final_held <= (phase != DRAIN) & final_next & ~reached_next;
+      final_held <= (phase != DRAIN) & ~(parked & resume_drain) & final_next & ~reached_next;
     end
   end
 
@@ -341,6 +354,31 @@
     .cq_entry     (cq_entry)
   );
 
+  // walk of a parked result, kept while the packer is served
+  // These registers take the free clock. Behind gates of their own, their light load put them first on the tree
+  // and took clk_core's skew past its budget.
+  logic [5:0]  park_granule;
+  logic [4:0]  park_remaining;
+  logic        park_first_lane;
+  logic [5:0]  park_range_low;
+  logic        park_found;
+  logic [11:0] park_new_start;
+  logic [11:0] park_next;
+
+  assign yield = commit_q_valid | request_q_valid;
+
+  always_ff @(posedge clk) begin
+    if (phase == PARK) begin
+      park_granule <= granule;
+      park_remaining <= remaining;
+      park_first_lane <= first_lane;
+      park_range_low <= range_low;
+      park_found <= found;
+      park_new_start <= new_start;
+      park_next <= op_next;
+    end
+  end
+
   // plan of the operation
   logic [11:0] distance;
   logic        behind_stale;
@@ -398,6 +436,8 @@
       result_busy <= 1'b0;
       header_ok <= 1'b0;
       phase <= IDLE;
+      parked <= 1'b0;
+      resume_drain <= 1'b0;
       store_valid <= 1'b0;
       win_rsp_valid <= 1'b0;
       retx_rsp_valid <= 1'b0;
@@ -441,7 +481,7 @@
         beat_full <= 1'b0;
       end else if (phase == DRAIN) begin
         beat_full <= 1'b0;
-      end else if (phase == IDLE && !commit_q_valid && !request_q_valid) begin
+      end else if (phase == IDLE && !commit_q_valid && !request_q_valid && !parked) begin
         beat_full <= 1'b0;
       end
 
@@ -449,6 +489,9 @@
         IDLE: begin
           if (commit_q_valid || request_q_valid) begin
             phase <= LOAD;
+          end else if (parked) begin
+            parked <= 1'b0;
+            phase <= resume_drain ? DRAIN : READ;
           end else if (beat_full) begin
             result_busy <= 1'b1;
             phase <= LOAD;
@@ -488,6 +531,10 @@
                 phase <= READ;
               end
             end
+          end else if (yield) begin
+            parked <= 1'b1;
+            resume_drain <= 1'b0;
+            phase <= PARK;
           end
         end
         WRITE: begin
@@ -502,8 +549,15 @@
         DRAIN: begin
           if (ended) begin
             phase <= FINISH;
+          end else if (yield) begin
+            parked <= 1'b1;
+            resume_drain <= 1'b1;
+            phase <= PARK;
           end
         end
+        PARK: begin
+          phase <= IDLE;
+        end
         FINISH: begin
           if (op == OP_RESULT) begin
             result_busy <= 1'b0;
@@ -548,6 +602,17 @@
           op <= request_q_retx ? OP_RETX : OP_WINDOW;
           op_session <= request_q_session;
           op_target <= request_q_from;
+        end else if (parked) begin
+          op <= OP_RESULT;
+          op_session <= header_session;
+          op_next <= park_next;
+          granule <= park_granule;
+          remaining <= park_remaining;
+          first_lane <= park_first_lane;
+          range_low <= park_range_low;
+          range_high <= park_next[5:0];
+          found <= park_found;
+          new_start <= park_new_start;
         end else if (beat_full) begin
           op <= OP_RESULT;
           op_session <= beat[5:0];
@@ -564,19 +629,21 @@
         op_pending <= read_pending;
       end
       PLAN: begin
-        op_ahead <= ~distance[11];
-        op_clear <= apply;
-        op_walked <= apply & op_ba & ~behind_stale;
         range_low <= plan_low[5:0];
         range_high <= plan_high[5:0];
         granule <= plan_low[11:6];
         remaining <= plan_granules;
         first_lane <= 1'b1;
         found <= 1'b0;
-        chunk <= 5'd0;
-        carry <= '0;
-        need <= distance[11] ? {1'b0, behind_granules} : 7'd0 - {1'b0, ahead_granules};
         work <= '0;
+        if (op == OP_RESULT) begin
+          op_ahead <= ~distance[11];
+          op_clear <= apply;
+          op_walked <= apply & op_ba & ~behind_stale;
+          chunk <= 5'd0;
+          carry <= '0;
+          need <= distance[11] ? {1'b0, behind_granules} : 7'd0 - {1'b0, ahead_granules};
+        end
       end
       READ: begin
         word_bank <= granule[3:2];
@@ -601,7 +668,9 @@
           granule <= granule + 6'd1;
           remaining <= remaining - 5'd1;
           first_lane <= 1'b0;
-          need <= need + 7'd1;
+          if (op == OP_RESULT) begin
+            need <= need + 7'd1;
+          end
           if (!found && search_found) begin
             found <= 1'b1;
             new_start <= {granule, search_index};
@@ -625,9 +694,9 @@
     store_unacked <= write_unacked;
 
     // a session opened during a result keeps what the table wrote
-    if (phase == IDLE) begin
+    if (phase == IDLE && !parked) begin
       op_reopened <= 1'b0;
-    end else if (table_take && table_open && table_index == op_session) begin
+    end else if (table_take && table_open && table_index == header_session) begin
       op_reopened <= 1'b1;
     end
 
--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/txagg_sched_tree.sv",
     "rtl/txagg_sched.sv",
     "rtl/txagg_pack_budget.sv",
+    "rtl/txagg_pack_send.sv",
     "rtl/txagg_pack.sv",
     "rtl/txagg_window_first.sv",
     "rtl/txagg_window_runs.sv",
