diff -ruN a/rtl/txagg_frame_context.sv b/rtl/txagg_frame_context.sv
--- a/rtl/txagg_frame_context.sv
+++ b/rtl/txagg_frame_context.sv
@@ -361,7 +361,7 @@
 
   assign data_ready = (!ready_info || info_full) && (!ready_end || end_seen)
                    && (ready_words == 2'd0 || (ready_words == 2'd1 ? have_one : have_two));
-  assign abort_word = active && doomed && !data_ready;
+  assign abort_word = active && doomed;
 
   assign plan_header = !active;
   assign plan_last = !active ? header_fields[23:4] == 20'd0 : words_left == 20'd1 || abort_word;
@@ -547,7 +547,8 @@
     end
   end
 
-  // a PPDU caught by a noc reset ends at the first word that misses its data
+  // A PPDU caught by a noc reset ends at its next word, because the reset emptied the region that held its
+  // data and whatever the region holds afterwards belongs to later PPDUs.
   always_ff @(posedge clk) begin
     if (!rst_n || phy_reset) begin
       doomed <= 1'b0;
diff -ruN a/rtl/txagg_sched.sv b/rtl/txagg_sched.sv
--- a/rtl/txagg_sched.sv
+++ b/rtl/txagg_sched.sv
@@ -90,46 +90,60 @@
   state_t state_q;
   logic [GROUP_WIDTH-1:0] count_q;
 
-  // request queue
+  // Request queue, oldest entry first. The entry taken is the oldest whose radio has room or is discarded,
+  // so the requests of one radio keep their order and a radio without room holds none of the others.
   logic [19:0] queue_q [4];
-  logic [1:0]  queue_write_q;
-  logic [1:0]  queue_read_q;
   logic [2:0]  queue_count_q;
   logic        queue_push;
   logic        queue_pop;
+  logic [3:0]  radio_down;
+  logic [3:0]  radio_ready;
+  logic [3:0]  entry_room;
+  logic [1:0]  queue_pick;
   logic [19:0] queue_head;
   logic        queue_discard;
-  logic [3:0]  radio_down;
   logic        queue_room;
-  logic [3:0]  radio_ready;
+  logic [2:0]  queue_kept;
 
   assign txop_ready = rst_n && control_enable && queue_count_q != 3'd4;
   assign queue_push = txop_valid && txop_ready;
-  assign queue_head = queue_q[queue_read_q];
   assign radio_down = {1'b1, phy_reset};
-  assign queue_discard = radio_down[queue_head[1:0]];
   assign radio_ready = {1'b0, radio_room};
-  assign queue_room = queue_discard || radio_ready[queue_head[1:0]];
 
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      entry_room[i] = 3'(i) < queue_count_q && (radio_down[queue_q[i][1:0]] || radio_ready[queue_q[i][1:0]]);
+    end
+  end
+
+  always_comb begin
+    queue_pick = 2'd3;
+    for (int i = 2; i >= 0; i--) begin
+      if (entry_room[i]) queue_pick = 2'(i);
+    end
+  end
+
+  assign queue_room = entry_room != 4'd0;
+  assign queue_head = queue_q[queue_pick];
+  assign queue_discard = radio_down[queue_head[1:0]];
+  assign queue_kept = queue_count_q - {2'b0, queue_pop};
+
+  // entries behind the one taken move up by one; a new request goes behind the entries kept
   always_ff @(posedge clk) begin
-    if (queue_push) begin
-      queue_q[queue_write_q] <= {txop_airtime, txop_ac, txop_radio};
+    for (int i = 0; i < 4; i++) begin
+      if (queue_push && 3'(i) == queue_kept) begin
+        queue_q[i] <= {txop_airtime, txop_ac, txop_radio};
+      end else if (queue_pop && i >= int'(queue_pick) && i < 3) begin
+        queue_q[i] <= queue_q[i + 1];
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      queue_write_q <= '0;
-      queue_read_q <= '0;
       queue_count_q <= '0;
     end else begin
-      if (queue_push) begin
-        queue_write_q <= queue_write_q + 2'd1;
-      end
-      if (queue_pop) begin
-        queue_read_q <= queue_read_q + 2'd1;
-      end
-      queue_count_q <= queue_count_q + {2'b0, queue_push} - {2'b0, queue_pop};
+      queue_count_q <= queue_kept + {2'b0, queue_push};
     end
   end
 
