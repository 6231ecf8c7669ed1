diff --git a/rtl/txagg.sv b/rtl/txagg.sv
index e3de541..f9a05e0 100644
--- a/rtl/txagg.sv
+++ b/rtl/txagg.sv
@@ -182,6 +182,7 @@ module txagg #(
 
   // unit signals
   logic           control_enable;
+  logic           control_smpdu;
 
   logic           grant_valid;
   logic           grant_ready;
@@ -527,6 +528,7 @@ module txagg #(
     .rst_n         (core_rst_n),
     .phy_reset     (phy_reset),
     .noc_reset     (noc_reset),
+    .control_smpdu (control_smpdu),
     .ppdu_valid    (ppdu_valid),
     .ppdu_ready    (ppdu_ready),
     .ppdu_radio    (ppdu_radio),
@@ -658,6 +660,7 @@ module txagg #(
     .table_ack_window    (table_ack_window),
     .table_rdata_window  (table_rdata_window),
     .control_enable      (control_enable),
+    .control_smpdu       (control_smpdu),
     .station_write       (station_write),
     .station_index       (station_index),
     .event_word          (event_word),
diff --git a/rtl/txagg_frame.sv b/rtl/txagg_frame.sv
index 4065fb3..14e25a4 100644
--- a/rtl/txagg_frame.sv
+++ b/rtl/txagg_frame.sv
@@ -3,6 +3,7 @@ module txagg_frame (
   input  logic         rst_n,
   input  logic [2:0]   phy_reset,
   input  logic         noc_reset,
+  input  logic         control_smpdu,
 
   // packer
   input  logic         ppdu_valid,
@@ -71,6 +72,7 @@ module txagg_frame (
   logic         plan_start [3];
   logic [4:0]   plan_end [3];
   logic         plan_delimiter [3];
+  logic         plan_eof [3];
   logic [1:0]   plan_delimiter_group [3];
   logic [3:0]   plan_padding [3];
   logic [13:0]  plan_length [3];
@@ -101,6 +103,7 @@ module txagg_frame (
       .rst_n                (rst_n),
       .phy_reset            (phy_reset[radio]),
       .noc_reset            (noc_reset),
+      .smpdu                (control_smpdu),
       .header_load          (header_load[radio]),
       .header_in            (ppdu_header),
       .session_in           (ppdu_session),
@@ -134,6 +137,7 @@ module txagg_frame (
       .plan_start           (plan_start[radio]),
       .plan_end             (plan_end[radio]),
       .plan_delimiter       (plan_delimiter[radio]),
+      .plan_eof             (plan_eof[radio]),
       .plan_delimiter_group (plan_delimiter_group[radio]),
       .plan_padding         (plan_padding[radio]),
       .plan_length          (plan_length[radio]),
@@ -201,6 +205,7 @@ module txagg_frame (
   logic         s0_start;
   logic [4:0]   s0_end;
   logic         s0_delimiter;
+  logic         s0_eof;
   logic [1:0]   s0_delimiter_group;
   logic [3:0]   s0_padding;
   logic [13:0]  s0_length;
@@ -256,6 +261,7 @@ module txagg_frame (
     s0_start <= |(grant & {plan_start[2], plan_start[1], plan_start[0]});
     s0_end <= 5'(pick(grant, 32'(plan_end[0]), 32'(plan_end[1]), 32'(plan_end[2])));
     s0_delimiter <= |(grant & body & {plan_delimiter[2], plan_delimiter[1], plan_delimiter[0]});
+    s0_eof <= |(grant & {plan_eof[2], plan_eof[1], plan_eof[0]});
     s0_delimiter_group <= 2'(pick(grant, 32'(plan_delimiter_group[0]), 32'(plan_delimiter_group[1]),
                                   32'(plan_delimiter_group[2])));
     s0_padding <= 4'(pick(grant, 32'(padding[0]), 32'(padding[1]), 32'(padding[2])));
@@ -293,6 +299,7 @@ module txagg_frame (
   logic         s1_start;
   logic [4:0]   s1_end;
   logic         s1_delimiter;
+  logic         s1_eof;
   logic [1:0]   s1_delimiter_group;
   logic [3:0]   s1_padding;
   logic [13:0]  s1_length;
@@ -319,6 +326,7 @@ module txagg_frame (
   logic         s2_start;
   logic [4:0]   s2_end;
   logic         s2_delimiter;
+  logic         s2_eof;
   logic [1:0]   s2_delimiter_group;
   logic [3:0]   s2_padding;
   logic [13:0]  s2_length;
@@ -355,6 +363,7 @@ module txagg_frame (
     s1_start <= s0_start;
     s1_end <= s0_end;
     s1_delimiter <= s0_delimiter;
+    s1_eof <= s0_eof;
     s1_delimiter_group <= s0_delimiter_group;
     s1_padding <= s0_padding;
     s1_length <= s0_length;
@@ -380,6 +389,7 @@ module txagg_frame (
     s2_start <= s1_start;
     s2_end <= s1_end;
     s2_delimiter <= s1_delimiter;
+    s2_eof <= s1_eof;
     s2_delimiter_group <= s1_delimiter_group;
     s2_padding <= s1_padding;
     s2_length <= s1_length;
@@ -435,6 +445,7 @@ module txagg_frame (
   logic         s3_start;
   logic [4:0]   s3_end;
   logic         s3_delimiter;
+  logic         s3_eof;
   logic [1:0]   s3_delimiter_group;
   logic [3:0]   s3_padding;
   logic [13:0]  s3_length;
@@ -461,6 +472,7 @@ module txagg_frame (
     s3_start <= s2_start;
     s3_end <= s2_end;
     s3_delimiter <= s2_delimiter;
+    s3_eof <= s2_eof;
     s3_delimiter_group <= s2_delimiter_group;
     s3_padding <= s2_padding;
     s3_length <= s2_length;
@@ -480,6 +492,7 @@ module txagg_frame (
 
   txagg_frame_crc8 u_crc8 (
     .padding   (1'b0),
+    .eof       (s3_eof),
     .length    (s3_length),
     .delimiter (delimiter)
   );
diff --git a/rtl/txagg_frame_context.sv b/rtl/txagg_frame_context.sv
index 6c94ed7..3b1b0a2 100644
--- a/rtl/txagg_frame_context.sv
+++ b/rtl/txagg_frame_context.sv
@@ -5,6 +5,7 @@ module txagg_frame_context #(
   input  logic         rst_n,
   input  logic         phy_reset,
   input  logic         noc_reset,
+  input  logic         smpdu,
 
   // PPDU header slot
   input  logic         header_load,
@@ -49,6 +50,7 @@ module txagg_frame_context #(
   output logic         plan_start,
   output logic [4:0]   plan_end,
   output logic         plan_delimiter,
+  output logic         plan_eof,
   output logic [1:0]   plan_delimiter_group,
   output logic [3:0]   plan_padding,
   output logic [13:0]  plan_length,
@@ -460,6 +462,19 @@ module txagg_frame_context #(
     end
   end
 
+  // a PPDU that announces one MPDU is sent as an S-MPDU if the bit is set as its header is taken
+  logic single;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      single <= 1'b0;
+    end else if (take_header) begin
+      single <= smpdu && header_fields[31:24] == 8'd1;
+    end
+  end
+
+  assign plan_eof = single;
+
   // PPDU position
   always_ff @(posedge clk) begin
     if (!rst_n || phy_reset || take_abort) begin
diff --git a/rtl/txagg_frame_crc8.sv b/rtl/txagg_frame_crc8.sv
index f3b8a47..d894b45 100644
--- a/rtl/txagg_frame_crc8.sv
+++ b/rtl/txagg_frame_crc8.sv
@@ -1,5 +1,6 @@
 module txagg_frame_crc8 (
   input  logic        padding,
+  input  logic        eof,
   input  logic [13:0] length,
   output logic [31:0] delimiter
 );
@@ -41,7 +42,7 @@ module txagg_frame_crc8 (
   logic [7:0]  crc;
 
   assign total = length + 14'd4;
-  assign header = padding ? 16'h0001 : {total[11:4], total[3:0], total[13:12], 2'b00};
+  assign header = padding ? 16'h0001 : {total[11:4], total[3:0], total[13:12], 1'b0, eof};
 
   always_comb begin
     for (int target = 0; target < 8; target++) begin
diff --git a/rtl/txagg_phy_port.sv b/rtl/txagg_phy_port.sv
index f5a7e39..e26947c 100644
--- a/rtl/txagg_phy_port.sv
+++ b/rtl/txagg_phy_port.sv
@@ -36,7 +36,9 @@ module txagg_phy_port #(
   logic [1:0]   beat_q;
   logic         abort_beat_q;
   logic         in_ppdu_q;
+  logic         cut_q;
 
+  logic         cut;
   logic         take;
   logic         final_beat;
   logic         word_done;
@@ -77,7 +79,11 @@ module txagg_phy_port #(
   assign take = phy_valid & phy_ready;
   assign final_beat = beat_q == 2'd3;
   assign word_done = take & ~abort_beat_q & final_beat;
-  assign fifo_ready = phy_core_rst_n & (~word_valid_q | word_done) & ~abort_beat_q;
+  assign fifo_ready = ~cut & (~word_valid_q | word_done) & ~abort_beat_q;
+
+  // A core reset can end while the port still holds a beat that the PHY has not taken. The cut is kept until
+  // that beat completes, so that the rest of the word is dropped and the aborted last beat still follows.
+  assign cut = ~phy_core_rst_n | cut_q;
 
   always_comb begin
     in_ppdu_next = in_ppdu_q;
@@ -92,14 +98,16 @@ module txagg_phy_port #(
       beat_q <= 2'd0;
       abort_beat_q <= 1'b0;
       in_ppdu_q <= 1'b0;
+      cut_q <= 1'b0;
     end else begin
       in_ppdu_q <= in_ppdu_next;
+      cut_q <= ~phy_core_rst_n | (cut_q & word_valid_q & ~take & ~abort_beat_q);
 
       if (take && !abort_beat_q) begin
         beat_q <= beat_q + 2'd1;
       end
 
-      if (!phy_core_rst_n) begin
+      if (cut) begin
         // core reset: the beat on the port completes, then one aborted last beat ends the PPDU
         if (abort_beat_q) begin
           abort_beat_q <= ~take;
diff --git a/rtl/txagg_regs.sv b/rtl/txagg_regs.sv
index 1f4ebdd..5717696 100644
--- a/rtl/txagg_regs.sv
+++ b/rtl/txagg_regs.sv
@@ -26,6 +26,7 @@ module txagg_regs (
   input  logic         table_ack_window,
   input  logic [127:0] table_rdata_window,
   output logic         control_enable,
+  output logic         control_smpdu,
   output logic         station_write,
   output logic [5:0]   station_index,
   input  logic         event_word,
@@ -111,6 +112,7 @@ module txagg_regs (
     .table_ack_window    (table_ack_window),
     .table_rdata_window  (table_rdata_window),
     .control_enable      (control_enable),
+    .control_smpdu       (control_smpdu),
     .station_write       (station_write),
     .station_index       (station_index),
     .event_word          (event_word),
diff --git a/rtl/txagg_regs_core.sv b/rtl/txagg_regs_core.sv
index 1925bf2..31373e2 100644
--- a/rtl/txagg_regs_core.sv
+++ b/rtl/txagg_regs_core.sv
@@ -26,6 +26,7 @@ module txagg_regs_core (
   input  logic         table_ack_window,
   input  logic [127:0] table_rdata_window,
   output logic         control_enable,
+  output logic         control_smpdu,
   output logic         station_write,
   output logic [5:0]   station_index,
   input  logic         event_word,
@@ -64,6 +65,7 @@ module txagg_regs_core (
   logic [31:0] rdata;
 
   logic        enable_q;
+  logic        smpdu_q;
   logic [7:0]  status_q;
   logic [7:0]  status;
   logic [7:0]  status_set;
@@ -192,7 +194,7 @@ module txagg_regs_core (
   always_comb begin
     rdata = 32'd0;
     case (req_index)
-      5'h01: rdata = {31'd0, enable_q};
+      5'h01: rdata = {30'd0, smpdu_q, enable_q};
       5'h02: rdata = {24'd0, status};
       5'h03: rdata = {24'd0, irq_enable_q};
       5'h04: rdata = stream_words_q;
@@ -216,6 +218,7 @@ module txagg_regs_core (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable_q <= 1'b0;
+      smpdu_q <= 1'b0;
       status_q <= 8'h80;
       irq_enable_q <= 8'h80;
       stream_words_q <= 32'd0;
@@ -229,6 +232,7 @@ module txagg_regs_core (
     end else begin
       if (write && req_index == 5'h01) begin
         enable_q <= req_wdata[0];
+        smpdu_q <= req_wdata[1];
       end
       if (write && req_index == 5'h03) begin
         irq_enable_q <= req_wdata[7:0];
@@ -260,6 +264,7 @@ module txagg_regs_core (
   end
 
   assign control_enable = enable_q;
+  assign control_smpdu = smpdu_q;
 
   // completion queue
   assign cq_ready = rst_n & (cq_count_q != 6'd32);
