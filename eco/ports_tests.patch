diff -ruN a/tb/txagg_apb_master.sv b/tb/txagg_apb_master.sv
--- a/tb/txagg_apb_master.sv
+++ b/tb/txagg_apb_master.sv
@@ -14,7 +14,6 @@
 
   import txagg_tb_pkg::*;
 
-  int timeout_cycles = 400;
   int waited;
 
   initial begin
@@ -34,6 +33,7 @@
     if (psel && !penable) begin
       penable <= 1;
       waited = 0;
+      apb_setup_at[ticket] = $realtime;
     end else if (psel && penable) begin
       if (quiet && pready)
         fail("APB transfer completed while the APB slave is in reset");
@@ -47,15 +47,17 @@
         apb_error[ticket] = pslverr;
         apb_abandoned[ticket] = 0;
         free = 1;
-      end else if (++waited > timeout_cycles) begin
+      end else if (++waited > apb_timeout_cycles) begin
         fail($sformatf("APB access to %h never completed", paddr));
         apb_read_data[ticket] = 0;
         apb_error[ticket] = 1;
         apb_abandoned[ticket] = 1;
         free = 1;
       end
-      if (free)
+      if (free) begin
+        apb_done_at[ticket] = $realtime;
         apb_done++;
+      end
     end
     if (free && apb_write_queue.size() > 0) begin
       psel <= 1;
diff -ruN a/tb/txagg_phy_sink.sv b/tb/txagg_phy_sink.sv
--- a/tb/txagg_phy_sink.sv
+++ b/tb/txagg_phy_sink.sv
@@ -40,6 +40,8 @@
     finished_count[radio]++;
     in_ppdu = 0;
     held_beat[radio] = -1;
+    ended_at[radio] = $realtime;
+    -> port_ended;
   endfunction
 
   // payload errors come before any re-read error, so the n-th FCS to check is the n-th MPDU marked bad
@@ -78,6 +80,10 @@
   endfunction
 
   always @(posedge clk) begin
+    edge_at[radio] = $realtime;
+    if (valid && first && !first_offered[radio])
+      offered_at[radio] = $realtime;
+    first_offered[radio] = valid && first;
     if (!rst_n) begin
       if (in_ppdu) begin
         note($sformatf("%s PPDU of TID %0d lost to the port reset after %0d beats", name(), current.tid, beat));
@@ -172,6 +178,8 @@
       ready <= 0;
     end else if (hold_word_end[radio] && held_beat[radio] >= 0) begin
       ready <= 0;
+    end else if (beat_limit[radio] >= 0 && in_ppdu && beat >= beat_limit[radio]) begin
+      ready <= 0;
     end else if (ready_pattern[radio] == 0) begin
       ready <= 1;
     end else if (ready_pattern[radio] == 1) begin
diff -ruN a/tb/txagg_tb.sv b/tb/txagg_tb.sv
--- a/tb/txagg_tb.sv
+++ b/tb/txagg_tb.sv
@@ -295,16 +295,39 @@
     rst_apb_n = reset_level[5];
   end
 
-  always @(posedge clk_core)
+  // The periods are measured from the edges, because the simulator rounds the half periods to its precision.
+  realtime core_edge;
+  realtime noc_edge;
+  realtime apb_edge;
+
+  always @(posedge clk_core) begin
+    core_period_ns = $realtime - core_edge;
+    core_edge = $realtime;
     -> core_tick;
+  end
 
   always @(posedge clk_apb) begin
+    apb_period_ns = $realtime - apb_edge;
+    apb_edge = $realtime;
     -> apb_tick;
     irq_level <= irq;
     if (power_on_done && apb_quiet && irq !== 1'b0)
       fail($sformatf("irq is %b while the APB domain is in reset", irq));
   end
 
+  // clk_noc period and walk reads on the AXI port
+  bit walk_address_waits;
+
+  always @(posedge clk_noc) begin
+    noc_period_ns = $realtime - noc_edge;
+    noc_edge = $realtime;
+    if (axi_arvalid && axi_arid == 3 && !walk_address_waits)
+      walk_address_times.push_back($realtime);
+    walk_address_waits = axi_arvalid && axi_arid == 3 && !axi_arready;
+    if (axi_rvalid && axi_rready && axi_rid == 3)
+      walk_beat_times.push_back($realtime);
+  end
+
   // run selection
   txagg_tb_test test;
 
@@ -316,6 +339,7 @@
     if (!$value$plusargs("seed=%d", seed_value))
       seed_value = 1;
     seed(seed_value);
+    sched_candidates = dut.SCHED_CANDIDATES;
     model = new();
     test = new();
     test.test = name;
diff -ruN a/tb/txagg_tb_pkg.sv b/tb/txagg_tb_pkg.sv
--- a/tb/txagg_tb_pkg.sv
+++ b/tb/txagg_tb_pkg.sv
@@ -26,6 +26,12 @@
   event core_tick;
   event apb_tick;
 
+  // clock periods in ns as simulated, and the scheduler's compare width, set by the top
+  realtime core_period_ns = 0.941176;
+  realtime noc_period_ns = 1.25;
+  realtime apb_period_ns = 5.0;
+  int sched_candidates = 16;
+
   // levels the top drives onto the resets, in the order core, noc, phy6, phy5, phy2, apb
   bit reset_level[6];
   event reset_changed;
@@ -50,13 +56,28 @@
   bit hold_word_end[3];
   int held_beat[3] = '{-1, -1, -1};
 
+  // With beat_limit set, a sink holds ready low once a PPDU has taken that many beats.
+  int beat_limit[3] = '{-1, -1, -1};
+
+  // time of the last rising edge and of the last PPDU end on each port, and whether each port offers a first beat
+  realtime edge_at[3];
+  realtime ended_at[3];
+  event port_ended;
+  bit first_offered[3];
+  realtime offered_at[3];
+
   // descriptor beats that the memory still returns to the walk, without limit while negative
   int walk_beats_left = -1;
 
+  // walk reads (ID 3) on the AXI port, the edge that first shows each address and the edge of each beat taken
+  realtime walk_address_times[$];
+  realtime walk_beat_times[$];
+
   // radios whose payload reads the memory holds back, along with any later read of the same ID
   bit payload_held[3];
 
-  // APB transfers, served in order by the APB master
+  // APB transfers, served in order by the APB master, which gives up on one after apb_timeout_cycles
+  int apb_timeout_cycles = 400;
   event apb_request;
   bit apb_write_queue[$];
   bit [11:0] apb_address_queue[$];
@@ -66,6 +87,8 @@
   bit [31:0] apb_read_data[int];
   bit apb_error[int];
   bit apb_abandoned[int];
+  realtime apb_setup_at[int];
+  realtime apb_done_at[int];
 
   // TXOP starts
   event txop_request;
diff -ruN a/tb/txagg_tb_test.sv b/tb/txagg_tb_test.sv
--- a/tb/txagg_tb_test.sv
+++ b/tb/txagg_tb_test.sv
@@ -25,6 +25,9 @@
   localparam int STATION = 2;
   localparam int SESSION = 3;
 
+  // hang guard for a TABLE_COMMAND access, in clk_apb cycles
+  localparam int TABLE_HANG_CYCLES = 2000;
+
   localparam int BK = 0;
   localparam int BE = 1;
   localparam int VI = 2;
@@ -49,6 +52,16 @@
         "registers": run_registers();
         "smpdu": run_smpdu();
         "smpdu_reset": run_smpdu_reset();
+        "stall_tables": run_stall_tables();
+        "cq_full_write": run_cq_full_write();
+        "phy_queued": run_phy_queued();
+        "phy_empty": run_phy_empty();
+        "phy_no_abort": run_phy_no_abort();
+        "phy_last_beat": run_phy_last_beat();
+        "held_core_phy": run_held_core_phy();
+        "session_reopen": run_session_reopen();
+        "phy_end_tokens": run_phy_end_tokens();
+        "noc_doomed": run_noc_doomed();
         default: fail($sformatf("unknown test %s", test));
       endcase
     endtask
@@ -75,6 +88,8 @@
       apb_read_data.delete(ticket);
       apb_error.delete(ticket);
       apb_abandoned.delete(ticket);
+      apb_setup_at.delete(ticket);
+      apb_done_at.delete(ticket);
     endtask
 
     task automatic apb_read(input bit [11:0] address, output bit [31:0] value, output bit error);
@@ -2750,6 +2765,1077 @@
       check_tally();
     endtask
 
+    // interface bounds in ns, for the design's SCHED_CANDIDATES and the clock periods of the run
+    function automatic realtime table_access_bound();
+      return 8 * apb_period_ns + (3 * 512 / sched_candidates + 40) * core_period_ns;
+    endfunction
+
+    function automatic realtime start_bound(input int accesses);
+      return (3 * 512 / sched_candidates + 40 + accesses * (512 / sched_candidates + 8)) * core_period_ns;
+    endfunction
+
+    // walk reads seen on the AXI port
+    function automatic realtime walk_beat_before(input realtime limit);
+      realtime last;
+      last = 0.0;
+      foreach (walk_beat_times[i])
+        if (walk_beat_times[i] < limit)
+          last = walk_beat_times[i];
+      return last;
+    endfunction
+
+    function automatic realtime walk_address_after(input realtime from);
+      foreach (walk_address_times[i])
+        if (walk_address_times[i] > from)
+          return walk_address_times[i];
+      return -1.0;
+    endfunction
+
+    // one TABLE_COMMAND access on its own, against the interface bound
+    task automatic timed_command(input int table_id, input int index, input int command, input string what,
+                                 output bit completed);
+      int ticket;
+      realtime from;
+      realtime waited;
+      realtime limit;
+      reg_write(TABLE_SELECT, {13'h0, 3'(table_id), 6'h0, 10'(index)});
+      ticket = apb_post(1, TABLE_COMMAND, 32'(command));
+      while (apb_done < ticket)
+        @(apb_tick);
+      completed = !apb_abandoned[ticket] && !apb_error[ticket];
+
+      // The completion is seen at a clk_apb edge, so the limit has one clk_apb period on top of the bound.
+      from = apb_setup_at[ticket];
+      if (walk_beat_before(apb_done_at[ticket]) > from)
+        from = walk_beat_before(apb_done_at[ticket]);
+      waited = apb_done_at[ticket] - from;
+      limit = table_access_bound() + apb_period_ns;
+      if (!completed)
+        fail($sformatf("%s not complete %0.1f ns after its setup phase or the last walk beat, limit %0.1f ns",
+                       what, waited, limit));
+      else if (waited > limit)
+        fail($sformatf("%s completed %0.1f ns after its setup phase or the last walk beat, limit %0.1f ns",
+                       what, waited, limit));
+      else
+        note($sformatf("%s completed %0.1f ns after its setup phase or the last walk beat, limit %0.1f ns",
+                       what, waited, limit));
+      apb_read_data.delete(ticket);
+      apb_error.delete(ticket);
+      apb_abandoned.delete(ticket);
+      apb_setup_at.delete(ticket);
+      apb_done_at.delete(ticket);
+    endtask
+
+    int pending_wrong;
+
+    task automatic expect_pending(input int session, input bit wanted, input string when);
+      bit [127:0] value;
+      table_read(SESSION, session, value);
+      if (value[40] != wanted) begin
+        fail($sformatf("SESSION %0d reads pending %b %s, expected %b", session, value[40], when, wanted));
+        pending_wrong++;
+      end
+      if (value[40:0] != model.session_read(session)[40:0])
+        fail($sformatf("SESSION %0d reads %h %s, expected %h", session, value[40:0], when,
+                       model.session_read(session)[40:0]));
+    endtask
+
+    task automatic wait_offered(input int radio, input realtime limit_ns);
+      realtime limit;
+      limit = $realtime + limit_ns;
+      while (!first_offered[radio] && $realtime < limit)
+        @(core_tick);
+      if (!first_offered[radio])
+        fail($sformatf("radio %0d offered no first beat within %0.0f ns", radio, limit_ns));
+    endtask
+
+    task automatic pulse_reset(input int which, input real width_ns);
+      set_reset(which, 0);
+      note($sformatf("%s asserted for %0.1f ns", reset_name(which), width_ns));
+      #(width_ns);
+      set_reset(which, 1);
+      note($sformatf("%s released", reset_name(which)));
+    endtask
+
+    // From a start taken from the queue to its first walk address: the pass to the grant, the packer's 11 cycles
+    // to the walk, and five clk_noc cycles through the command FIFO, the AR register and the bench's sampling edge.
+    // No other ID may wait on the address channel meanwhile, as in stall_tables, where radio 0's fetch is stalled.
+    function automatic realtime walk_setup();
+      int tree_stages;
+      tree_stages = ($clog2(sched_candidates) + 1) / 2;
+      return (512 / sched_candidates + tree_stages + 6 + 11) * core_period_ns + 5 * noc_period_ns;
+    endfunction
+
+    // radio 2 walk and first beat behind radio 0's held PPDU
+    task automatic check_radio2_start(input realtime accepted, input int count);
+      realtime from;
+      realtime address_at;
+      realtime walk_limit;
+      realtime first_limit;
+
+      // The table read runs alongside, so one access can be served meanwhile.
+      forever begin
+        address_at = walk_address_after(accepted);
+        from = walk_beat_before(address_at >= 0 ? address_at : $realtime);
+        if (from < accepted)
+          from = accepted;
+        walk_limit = from + start_bound(1) + walk_setup();
+        if (address_at >= 0 || $realtime > walk_limit)
+          break;
+        @(core_tick);
+      end
+      if (address_at < 0 || address_at > walk_limit)
+        fail($sformatf("radio 2 walk read not offered within %0.1f ns of its TXOP start or the last walk beat",
+                       walk_limit - from));
+      else
+        note($sformatf("radio 2 walk read offered %0.1f ns after its TXOP start or the last walk beat, limit %0.1f ns",
+                       address_at - from, walk_limit - from));
+
+      // The PPDU's own bursts are counted one after another, each returned within 40 clk_noc cycles of its address
+      // as the interface assumes of the memory. That also covers the crossings and the stream, which overlap them.
+      first_limit = walk_limit + (1 + 2 * count) * 40 * noc_period_ns;
+      while (offered_at[2] <= accepted && $realtime <= first_limit)
+        @(core_tick);
+      if (offered_at[2] <= accepted || offered_at[2] > first_limit)
+        fail($sformatf("radio 2 first beat not offered within %0.1f ns of its TXOP start or the last walk beat",
+                       first_limit - from));
+      else
+        note($sformatf("radio 2 first beat offered %0.1f ns after its TXOP start or the last walk beat, limit %0.1f ns",
+                       offered_at[2] - from, first_limit - from));
+    endtask
+
+    // stall_tables: radio 0 holds its PPDU after the first beat while a table read and a radio 2 TXOP come
+    task automatic run_stall_tables();
+      txagg_ref_ppdu ppdu;
+      txagg_ref_ppdu second;
+      bit [127:0] entry;
+      bit [127:0] unrelated;
+      bit completed;
+      realtime accepted;
+      watchdog_ns = 100000.0;
+      apb_timeout_cycles = TABLE_HANG_CYCLES;
+
+      // radio 0 admits more MPDUs than its fetch entries and command queue hold
+      set_station(3, 0, 12800, 1000000, 100);
+      for (int sn = 0; sn < 24; sn++)
+        put_mpdu(24, 12'(sn), random_range(400, 700));
+      queue_tid(24, 3, 0, 0, 24);
+      set_station(5, 2, 76800, 65535, 100);
+      fill_fixed(40, 500, 6, 200);
+      queue_tid(40, 5, 0, 500, 6);
+      unrelated = {85'h0, 1'b0, 6'd9, 12'd77, 24'h81_2345};
+      table_write(TID_STATE, 300, unrelated);
+      enable(1);
+
+      beat_limit[0] = 1;
+      issue_ppdu(0, BE, 65535, ppdu);
+      expect_admitted(ppdu, 24, 24, "radio 0 PPDU");
+      wait_started(0, 1);
+      #1000;
+
+      // radio 2 start and a table read while radio 0 holds
+      issue_ppdu(2, BE, 20, second);
+      expect_admitted(second, 40, 6, "radio 2 PPDU");
+      accepted = txop_accepted_at;
+      fork
+        timed_command(TID_STATE, 300, 1, "TABLE_COMMAND read of TID_STATE 300", completed);
+        check_radio2_start(accepted, second.count);
+      join
+      if (completed) begin
+        for (int i = 0; i < 2; i++)
+          reg_read(TABLE_DATA0 + 12'(4 * i), entry[i*32 +: 32]);
+        if (entry[42:0] != unrelated[42:0])
+          fail($sformatf("TID_STATE 300 reads %h, expected %h", entry[42:0], unrelated[42:0]));
+      end
+
+      // radio 0 goes on, both PPDUs end
+      beat_limit[0] = -1;
+      wait_finished(2, 1);
+      respond(take_finished(2), 0, -1);
+      wait_finished(0, 1);
+      respond(take_finished(0), 0, -1);
+      gap();
+      drain_completions();
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // cq_full_write: a result that waits for a full completion queue, a start behind it, then a TID_STATE write
+    task automatic run_cq_full_write();
+      txagg_ref_ppdu first;
+      txagg_ref_ppdu second;
+      txagg_ref_ppdu third;
+      bit bitmap[1024];
+      bit [127:0] entry;
+      bit [127:0] unrelated;
+      bit completed;
+      watchdog_ns = 100000.0;
+      apb_timeout_cycles = TABLE_HANG_CYCLES;
+
+      // sessions 6 and 7 on radio 2, session 9 on radio 1
+      set_station(6, 2, 76800, 65535, 100);
+      set_station(7, 2, 76800, 65535, 100);
+      set_station(9, 1, 38400, 65535, 100);
+      fill_short(48, 0, 100);
+      queue_tid(48, 6, 1, 0, 100);
+      fill_fixed(60, 200, 4, 100);
+      queue_tid(60, 7, 0, 200, 4);
+      fill_fixed(78, 300, 4, 100);
+      queue_tid(78, 9, 0, 300, 4);
+      enable(1);
+
+      step_open(2, BE, 40, first);
+      expect_admitted(first, 48, 100, "session 6 PPDU");
+      step_open(2, VI, 10, second);
+      expect_admitted(second, 60, 4, "session 7 PPDU");
+
+      // 50 acknowledged runs for a queue of 32, then a whole result for session 7
+      cq_pause();
+      clear_bitmap(bitmap);
+      for (int i = 0; i < 100; i++)
+        bitmap[i] = i % 2 == 0;
+      ba_post(6, 1, 12'd0, 1, bitmap, 1);
+      clear_bitmap(bitmap);
+      for (int i = 0; i < 4; i++)
+        bitmap[i] = 1;
+      ba_post(7, 1, 12'd200, 0, bitmap, 1);
+      #1000;
+      if (!ba_busy())
+        note("both results were taken before the completion queue was drained");
+
+      // a start whose winner is session 9, then software publishes on an unrelated TID
+      issue_ppdu(1, VO, 20, third);
+      expect_admitted(third, 78, 4, "session 9 PPDU");
+      repeat (100)
+        @(core_tick);
+      unrelated = {85'h0, 1'b1, 6'd40, 12'd99, 24'h81_1111};
+      reg_write(TABLE_DATA0, unrelated[31:0]);
+      reg_write(TABLE_DATA0 + 4, unrelated[63:32]);
+      timed_command(TID_STATE, 333, 2, "TID_STATE write with the completion queue full", completed);
+      model.write_tid_state(333, unrelated[63:0]);
+      if (!completed) begin
+        expect_clear(1);
+        return;
+      end
+
+      // software drains the queue, and everything behind it follows
+      drain_completions();
+      table_read(TID_STATE, 333, entry);
+      if (entry[42:0] != unrelated[42:0])
+        fail($sformatf("TID_STATE 333 reads %h after its write, expected %h", entry[42:0], unrelated[42:0]));
+      if (ba_busy())
+        fail("the session 7 result was not taken after the completion queue was drained");
+      wait_finished(1, 1);
+      respond(take_finished(1), 0, -1);
+      gap();
+      drain_completions();
+      check_session(6);
+      check_session(7);
+      check_session(9);
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // phy_queued: three PPDUs of one radio wait behind a port that is not ready as its reset comes
+    task automatic run_phy_queued();
+      txagg_ref_ppdu ppdu;
+      int tids[3];
+      int started_base;
+      int finished_base;
+      watchdog_ns = 60000.0;
+      tids = '{80, 84, 86};
+      set_station(10, 1, 38400, 65535, 100);
+      foreach (tids[i]) begin
+        fill_queue(tids[i], 100 * i, 6, 1, 0);
+        queue_tid(tids[i], i, 0, 100 * i, 6);
+      end
+      enable(1);
+
+      // one PPDU at the port, one in the header slot, one in the packer
+      ready_pattern[1] = 1;
+      ready_percent[1] = 0;
+      started_base = started_count[1];
+      finished_base = finished_count[1];
+      issue(1, BE, 20);
+      issue(1, VI, 20);
+      issue(1, VO, 20);
+      #3000;
+      assert_reset(3);
+      #(real'(random_range(50, 150)));
+      release_reset(3);
+      ready_pattern[1] = 0;
+      settle_radio(1, started_base, finished_base, 3);
+      #2000;
+      foreach (tids[i])
+        expect_pending(i, 0, "after the PPDUs of radio 1 were lost");
+
+      // every session is a candidate again
+      foreach (tids[i]) begin
+        step(1, access_category(tids[i]), 20, -1, ppdu);
+        expect_admitted(ppdu, tids[i], 6, "PPDU after the radio 1 reset");
+      end
+      drain_completions();
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // phy_empty: radio 1 loses a PPDU without MPDUs while session 0 waits on radio 2
+    task automatic run_phy_empty();
+      txagg_ref_ppdu ppdu;
+      int started_base;
+      int finished_base;
+      int radio1_started;
+      int radio1_finished;
+      bit [31:0] discarded;
+      watchdog_ns = 60000.0;
+      set_station(4, 2, 76800, 65535, 100);
+      fill_fixed(32, 40, 3, 100);
+      queue_tid(32, 0, 0, 40, 3);
+      set_station(11, 1, 38400, 65535, 100);
+      enable(1);
+
+      // session 0 on the radio 2 port, then two empty PPDUs behind it
+      ready_pattern[2] = 1;
+      ready_percent[2] = 0;
+      ready_pattern[1] = 1;
+      ready_percent[1] = 0;
+      started_base = started_count[2];
+      finished_base = finished_count[2];
+      issue_ppdu(2, BE, 20, ppdu);
+      expect_admitted(ppdu, 32, 3, "session 0 PPDU");
+      wait_offered(2, 5000.0);
+      issue(2, BK, 20);
+      issue(2, VI, 20);
+      #1000;
+
+      // an empty radio 1 PPDU lost 20 cycles after its start
+      radio1_started = started_count[1];
+      radio1_finished = finished_count[1];
+      issue(1, BE, 20);
+      repeat (20)
+        @(core_tick);
+      pulse_reset(3, 100.0);
+      ready_pattern[1] = 0;
+      #2000;
+      settle_radio(1, radio1_started, radio1_finished, 1);
+      expect_pending(0, 1, "while its PPDU waits on radio 2");
+
+      // the result of the session 0 PPDU is applied
+      ready_pattern[2] = 0;
+      for (int k = 0; k < 3; k++) begin
+        wait_finished(2, finished_base + k + 1);
+        respond(take_finished(2), 0, -1);
+      end
+      gap();
+      drain_completions();
+      check_session(0);
+
+      // The radio 1 start may still wait in the request queue as the reset acts, and is then discarded.
+      reg_read(TXOP_DISCARD_COUNT, discarded);
+      if (discarded == 1) begin
+        note("the radio 1 start was discarded");
+        model.discard_count = 1;
+        model.status[STATUS_TXOP_DISCARD] = 1;
+      end
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // phy_no_abort: a PHY reset with a PPDU held at the port leaves PPDU_ABORT and irq low
+    task automatic run_phy_no_abort();
+      txagg_ref_ppdu ppdu;
+      int started_base;
+      int finished_base;
+      watchdog_ns = 60000.0;
+      set_station(14, 2, 76800, 65535, 100);
+      fill_fixed(112, 0, 4, 200);
+      queue_tid(112, 14, 0, 0, 4);
+      enable(1);
+      reg_write(IRQ_STATUS, 32'hff);
+      model.status = 0;
+      reg_write(IRQ_ENABLE, 32'h40);
+
+      ready_pattern[2] = 1;
+      ready_percent[2] = 0;
+      started_base = started_count[2];
+      finished_base = finished_count[2];
+      issue(2, BE, 20);
+      wait_offered(2, 5000.0);
+      pulse_reset(2, 100.0);
+      ready_pattern[2] = 0;
+      settle_radio(2, started_base, finished_base, 1);
+      #1000;
+      reg_expect(IRQ_STATUS, 32'h00, 32'h40);
+      expect_irq(0);
+
+      // the MPDUs go out again
+      step(2, BE, 20, -1, ppdu);
+      expect_admitted(ppdu, 112, 4, "PPDU after the radio 2 reset");
+      drain_completions();
+      check_counters();
+      check_status(8'h77);
+      reg_write(IRQ_ENABLE, 0);
+    endtask
+
+    // phy_last_beat: PHY resets just after the last beat of a PPDU, then the PPDU's result
+    // The last beat is held and then let go at the radio edge whose distance after a clk_core edge is nearest to
+    // phase (a fraction of the clk_core period), so that the rounds sweep every phase of the two clocks.
+    task automatic reset_after_last(input int round, input int radio, input real phase);
+      txagg_ref_ppdu ppdu;
+      int station;
+      int tid;
+      int base;
+      int beats;
+      int words_base;
+      int best;
+      real offset;
+      real delay;
+      real best_error;
+      real after_core;
+      realtime limit;
+      realtime core_edge;
+      realtime core_period_seen;
+      realtime radio_edge;
+      realtime radio_period;
+      realtime release_at;
+      station = 20 + round;
+      tid = 8 * station;
+      set_station(station, radio, radio == 0 ? 12800 : (radio == 1 ? 38400 : 76800), 65535, 100);
+      fill_fixed(tid, 700, 3, random_range(100, 200));
+      queue_tid(tid, station, 0, 700, 3);
+
+      // the port takes every beat but the last
+      base = finished_count[radio];
+      words_base = port_words[radio];
+      beat_limit[radio] = 1;
+      issue_ppdu(radio, BE, 20, ppdu);
+      beats = ppdu.data.size() / 4;
+      beat_limit[radio] = beats - 1;
+      limit = $realtime + 20000.0;
+      while (port_words[radio] < words_base + beats - 1 && $realtime < limit)
+        @(core_tick);
+      if (port_words[radio] < words_base + beats - 1) begin
+        fail($sformatf("radio %0d port took %0d of %0d beats", radio, port_words[radio] - words_base, beats));
+        beat_limit[radio] = -1;
+        return;
+      end
+      #100;
+
+      // clock edges, then the radio edge for the last beat
+      @(core_tick);
+      core_edge = $realtime;
+      @(core_tick);
+      core_period_seen = $realtime - core_edge;
+      core_edge = $realtime;
+      radio_edge = edge_at[radio];
+      while (edge_at[radio] == radio_edge)
+        @(core_tick);
+      radio_period = edge_at[radio] - radio_edge;
+      radio_edge = edge_at[radio];
+      best = 3;
+      best_error = 2.0;
+      for (int n = 3; n < 67; n++) begin
+        real fraction;
+        real error;
+        fraction = (radio_edge + n * radio_period - core_edge) / core_period_seen;
+        fraction = fraction - $floor(fraction);
+        error = fraction > phase ? fraction - phase : phase - fraction;
+        if (error < best_error) begin
+          best_error = error;
+          best = n;
+        end
+      end
+      release_at = radio_edge + (real'(best) - 1.5) * radio_period;
+      #(release_at - $realtime);
+      beat_limit[radio] = -1;
+
+      // the reset falls 0.7 to 0.8 ns after the edge that took the last beat
+      limit = $realtime + 2000.0;
+      while (finished_count[radio] == base && $realtime < limit)
+        @(port_ended or core_tick);
+      if (finished_count[radio] == base) begin
+        fail($sformatf("radio %0d PPDU of TID %0d did not end", radio, tid));
+        return;
+      end
+      offset = real'(random_range(700, 800)) * 0.001;
+      delay = ended_at[radio] + offset - $realtime;
+      if (delay <= 0.0)
+        fail($sformatf("radio %0d PPDU end seen %0.3f ns late", radio, -delay));
+      else
+        #(delay);
+      pulse_reset(4 - radio, 80.0);
+      ppdu = take_finished(radio);
+      #500;
+      after_core = ended_at[radio] - core_edge;
+      after_core = after_core - core_period_seen * $floor(after_core / core_period_seen);
+      expect_pending(station, 1, $sformatf("after a radio %0d reset %0.3f ns past the last beat (%0.3f past clk_core)",
+                                           radio, offset, after_core));
+
+      // the result retires all three MPDUs
+      respond(ppdu, 0, -1);
+      gap();
+      check_session(station);
+      table_write(TID_STATE, tid, 0);
+    endtask
+
+    task automatic run_phy_last_beat();
+      watchdog_ns = 150000.0;
+      enable(1);
+      for (int step = 0; step < 8 && pending_wrong == 0; step++)
+        for (int radio = 0; radio < 3 && pending_wrong == 0; radio++)
+          reset_after_last(3 * step + radio, radio, (real'(step) + 0.5) / 8.0);
+      drain_completions();
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // held_core_phy: a beat held through rst_core_n, then a PPDU of session 0 lost to rst_phy2_n
+    task automatic run_held_core_phy();
+      txagg_ref_ppdu ppdu;
+      int started_base;
+      int finished_base;
+      int words_base;
+      bit [11:0] resume;
+      realtime limit;
+      watchdog_ns = 80000.0;
+      set_station(0, 0, 12800, 65535, 100);
+      fill_queue(0, 0, 40, 1, 0);
+      queue_tid(0, 0, 0, 0, 40);
+      enable(1);
+
+      // the port takes five words and holds the next beat
+      beat_limit[0] = 20;
+      abort_allowed[0] = 1;
+      finished_base = finished_count[0];
+      words_base = port_words[0];
+      issue_ppdu(0, BE, 20, ppdu);
+      limit = $realtime + 20000.0;
+      while (port_words[0] < words_base + 20 && $realtime < limit)
+        @(core_tick);
+      if (port_words[0] < words_base + 20)
+        fail("radio 0 port did not take five words");
+      #200;
+      cq_pause();
+      pulse_reset(0, 100.0);
+      resume = model.next_sn[0];
+      model.reset_core();
+      enabled = 0;
+      expect_clear(0);
+
+      // the held beat and the aborted last beat come 1 us after the reset
+      #1000;
+      beat_limit[0] = -1;
+      wait_finished(0, finished_base + 1);
+      ppdu = take_finished(0);
+      if (ppdu != null && !ppdu.aborted)
+        fail("radio 0 PPDU held through rst_core_n did not end aborted");
+      abort_allowed[0] = 0;
+      repeat (20)
+        @(apb_tick);
+      model.status[STATUS_CORE_RESET] = 1;
+      check_status(8'h80);
+      set_station(0, 0, 12800, 65535, 100);
+      open_session(0, 0, resume);
+      set_tid(0, 0, model.tail[0]);
+      cq_drain_on = 1;
+      enable(1);
+
+      // a PPDU of session 0 held at the port as rst_phy2_n comes
+      ready_pattern[0] = 1;
+      ready_percent[0] = 0;
+      started_base = started_count[0];
+      finished_base = finished_count[0];
+      issue_ppdu(0, BE, 20, ppdu);
+      if (ppdu.empty)
+        fail("no MPDU of session 0 admitted after the core reset");
+      wait_offered(0, 5000.0);
+      pulse_reset(4, 100.0);
+      ready_pattern[0] = 0;
+      settle_radio(0, started_base, finished_base, 1);
+      #2000;
+      expect_pending(0, 0, "after its PPDU was lost to rst_phy2_n");
+
+      // its MPDUs go out again
+      step(0, BE, 20, -1, ppdu);
+      drain_completions();
+      check_session(0);
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // every subframe of a finished PPDU against the MPDUs it admitted: SN, length, payload and FCS
+    function automatic void check_subframes(input txagg_ref_ppdu ppdu);
+      int at;
+      at = 16;
+      foreach (ppdu.sn[m]) begin
+        bit [127:0] descriptor;
+        bit [39:0] payload;
+        bit [7:0] byte0;
+        bit [7:0] byte1;
+        bit [11:0] sent_sn;
+        bit [31:0] crc;
+        bit [31:0] fcs;
+        int length;
+        int sent_length;
+        int wrong_bytes;
+        descriptor = host_word(descriptor_address(ring_of(ppdu.tid), 12'(ppdu.sn[m])) >> 4);
+        length = int'(descriptor[53:40]);
+        payload = {descriptor[39:4], 4'h0};
+        if (at + 4 > ppdu.received.size() || ppdu.received[at + 3] != 8'h4e) begin
+          fail($sformatf("radio %0d PPDU of TID %0d has no delimiter for MPDU %0d (SN %0d) at byte %0d", ppdu.radio,
+                         ppdu.tid, m, ppdu.sn[m], at));
+          return;
+        end
+        byte0 = ppdu.received[at];
+        byte1 = ppdu.received[at + 1];
+        sent_length = int'({byte0[3:2], byte1, byte0[7:4]}) - 4;
+        if (sent_length < 24 || at + 4 + sent_length + 4 > ppdu.received.size()) begin
+          fail($sformatf("radio %0d PPDU of TID %0d MPDU %0d (SN %0d) has length %0d", ppdu.radio, ppdu.tid, m,
+                         ppdu.sn[m], sent_length));
+          return;
+        end
+        sent_sn = {ppdu.received[at + 4 + 23], ppdu.received[at + 4 + 22][7:4]};
+        wrong_bytes = 0;
+        crc = 32'hffffffff;
+        for (int b = 0; b < sent_length; b++) begin
+          bit [7:0] value;
+          bit [7:0] wanted;
+          value = ppdu.received[at + 4 + b];
+          wanted = host_byte(payload + 40'(b));
+          if (b == 22)
+            wanted = {ppdu.sn[m][3:0], wanted[3:0]};
+          if (b == 23)
+            wanted = ppdu.sn[m][11:4];
+          if (b >= length || value != wanted)
+            wrong_bytes++;
+          crc = crc32_update(crc, value);
+        end
+        for (int b = 0; b < 4; b++)
+          fcs[b*8 +: 8] = ppdu.received[at + 4 + sent_length + b];
+        if (sent_sn != 12'(ppdu.sn[m]) || sent_length != length || wrong_bytes != 0 || fcs != ~crc)
+          fail($sformatf("radio %0d MPDU %0d is SN %0d of %0d bytes, %0d wrong, FCS %s, admitted SN %0d of %0d bytes",
+                         ppdu.radio, m, sent_sn, sent_length, wrong_bytes, fcs == ~crc ? "good" : "bad", ppdu.sn[m],
+                         length));
+        at += subframe_bytes(sent_length);
+      end
+    endfunction
+
+    // session_reopen: SESSION 11 opened again while a PPDU of its retransmissions waits at the port
+    task automatic run_session_reopen();
+      txagg_ref_ppdu first;
+      txagg_ref_ppdu second;
+      txagg_ref_ppdu ppdu;
+      bit bitmap[1024];
+      bit [63:0] reopen;
+      int finished_base;
+      watchdog_ns = 100000.0;
+      set_station(2, 2, 76800, 1000000, 100);
+      for (int sn = 612; sn < 652; sn++)
+        put_mpdu(23, 12'(sn), random_range(600, 1500));
+      queue_tid(23, 11, 4, 612, 40);
+      enable(1);
+
+      // 40 MPDUs go out and no block-ack comes
+      step_open(2, VO, 250, first);
+      expect_admitted(first, 23, 40, "first PPDU of session 11");
+      check_subframes(first);
+      clear_bitmap(bitmap);
+      ba_send(11, 0, 0, 0, bitmap, 1);
+      gap();
+
+      // the same 40 again, and the session opened at its tail once the first beat shows
+      reopen = {48'h0, 12'(model.tail[23]), 3'd4, 1'b1};
+      reg_write(TABLE_SELECT, {13'h0, 3'(SESSION), 6'h0, 10'd11});
+      reg_write(TABLE_DATA0, reopen[31:0]);
+      reg_write(TABLE_DATA0 + 4, reopen[63:32]);
+      ready_pattern[2] = 1;
+      ready_percent[2] = 0;
+      finished_base = finished_count[2];
+      issue_ppdu(2, VO, 250, second);
+      expect_admitted(second, 23, 40, "retransmission PPDU of session 11");
+      wait_offered(2, 20000.0);
+      reg_write(TABLE_COMMAND, 2);
+      model.write_session(11, reopen);
+      ready_percent[2] = 50;
+      wait_finished(2, finished_base + 1);
+      ppdu = take_finished(2);
+      ready_pattern[2] = 0;
+      if (ppdu != null)
+        check_subframes(ppdu);
+      gap();
+      check_session(11);
+      drain_completions();
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // phy_end_tokens: a PHY reset with two PPDUs held, after a count of PPDU ends that is not a multiple of 8
+    task automatic wait_pending_clear(input int session, input realtime released, input string reset);
+      bit [127:0] value;
+      forever begin
+        table_read(SESSION, session, value);
+        if (!value[40] || $realtime > released + 20000.0)
+          break;
+        #200;
+      end
+      if (value[40]) begin
+        fail($sformatf("SESSION %0d reads pending 1 %0.1f us after %s was released, expected 0 as its PPDU was lost",
+                       session, ($realtime - released) / 1000.0, reset));
+        pending_wrong++;
+      end else begin
+        note($sformatf("SESSION %0d reads pending 0 %0.1f us after %s was released", session,
+                       ($realtime - released) / 1000.0, reset));
+        check_session(session);
+      end
+    endtask
+
+    task automatic end_token_round(input int radio, input int sent);
+      txagg_ref_ppdu ppdu;
+      txagg_ref_ppdu held[2];
+      int station;
+      int airtime;
+      int which;
+      int pattern;
+      int percent;
+      int started_base;
+      int finished_base;
+      bit [31:0] stale_before;
+      bit [31:0] stale_after;
+      realtime released;
+      station = radio == 2 ? 12 : 13;
+      airtime = radio == 2 ? 1 : 5;
+      which = 4 - radio;
+
+      // BK PPDUs sent to their end
+      for (int k = 0; k < sent; k++) begin
+        step(radio, BK, airtime, -1, ppdu);
+        expect_admitted(ppdu, 8 * station + 1, 2, $sformatf("radio %0d BK PPDU %0d", radio, k + 1));
+      end
+      reg_read(BA_STALE_COUNT, stale_before);
+
+      // BE PPDU offered at the port, VI PPDU behind it
+      pattern = ready_pattern[radio];
+      percent = ready_percent[radio];
+      ready_pattern[radio] = 1;
+      ready_percent[radio] = 0;
+      started_base = started_count[radio];
+      finished_base = finished_count[radio];
+      issue_ppdu(radio, BE, airtime, held[0]);
+      expect_admitted(held[0], 8 * station, 2, $sformatf("radio %0d BE PPDU held at the port", radio));
+      wait_offered(radio, 5000.0);
+      issue_ppdu(radio, VI, airtime, held[1]);
+      expect_admitted(held[1], 8 * station + 4, 2, $sformatf("radio %0d VI PPDU held behind it", radio));
+      #1500;
+
+      random_phase();
+      pulse_reset(which, 100.0);
+      released = $realtime;
+      ready_pattern[radio] = pattern;
+      ready_percent[radio] = percent;
+      settle_radio(radio, started_base, finished_base, 2);
+      foreach (held[i])
+        wait_pending_clear(held[i].session, released, reset_name(which));
+
+      // the lost MPDUs go out again and their results are applied
+      foreach (held[i]) begin
+        step(radio, i == 0 ? BE : VI, airtime, -1, ppdu);
+        if (ppdu.empty || ppdu.tid != held[i].tid || ppdu.sn[0] != held[i].sn[0])
+          fail($sformatf("radio %0d: TID %0d did not send SN %0d again after %s", radio, held[i].tid,
+                         held[i].sn[0], reset_name(which)));
+      end
+      foreach (held[i])
+        check_session(held[i].session);
+
+      // a later PPDU of the radio and its result
+      step(radio, BK, airtime, -1, ppdu);
+      expect_admitted(ppdu, 8 * station + 1, 2, $sformatf("radio %0d BK PPDU after %s", radio, reset_name(which)));
+      check_session(ppdu.session);
+      reg_read(BA_STALE_COUNT, stale_after);
+      if (stale_after != stale_before)
+        fail($sformatf("BA_STALE_COUNT reads %0d after the radio %0d results, %0d before %s", stale_after, radio,
+                       stale_before, reset_name(which)));
+    endtask
+
+    task automatic run_phy_end_tokens();
+      int station;
+      watchdog_ns = 80000.0;
+      set_station(12, 2, 76800, 65535, 100);
+      set_station(13, 0, 12800, 65535, 100);
+      for (int i = 0; i < 2; i++) begin
+        station = 12 + i;
+        fill_fixed(8 * station + 1, 0, 24, 100);
+        queue_tid(8 * station + 1, 24 + 3 * i, 0, 0, 24);
+        fill_fixed(8 * station, 200, 8, 100);
+        queue_tid(8 * station, 25 + 3 * i, 0, 200, 8);
+        fill_fixed(8 * station + 4, 400, 8, 100);
+        queue_tid(8 * station + 4, 26 + 3 * i, 0, 400, 8);
+      end
+      enable(1);
+
+      // The end token count of each radio is 1 at its first reset and 9 at its second, so that the token
+      // pointers are not back at 0. The rounds stop at the first one that finds a flag left set.
+      end_token_round(2, 1);
+      if (pending_wrong == 0)
+        end_token_round(0, 1);
+      if (pending_wrong == 0)
+        end_token_round(2, 5);
+      if (pending_wrong == 0)
+        end_token_round(0, 5);
+      drain_completions();
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // scratch: a ppdu doomed by rst_noc_n that waits for phy credit while the radio's next ppdu stages data
+
+    // subframes of the bytes a port sent, each named by the tid whose memory holds its payload
+    function automatic void decode_ppdu(input string what, input txagg_ref_ppdu ppdu, input int tid_a, input int tid_b);
+      int at;
+      int total;
+      total = ppdu.received.size();
+      note($sformatf("%s: tid %0d session %0d, %0d bytes received (%0d expected), aborted %b, count in header %0d",
+                     what, ppdu.tid, ppdu.session, total, ppdu.data.size(), ppdu.aborted,
+                     total > 4 ? int'(ppdu.received[4]) : -1));
+      at = 16;
+      while (at + 4 <= total) begin
+        bit [7:0] b0;
+        bit [7:0] b1;
+        int l;
+        b0 = ppdu.received[at];
+        b1 = ppdu.received[at + 1];
+        l = int'({b0[3:2], b1, b0[7:4]});
+        if (ppdu.received[at + 3] != 8'h4e) begin
+          note($sformatf("%s:   byte %0d: no delimiter signature (%h %h %h %h)", what, at, b0, b1,
+                         ppdu.received[at + 2], ppdu.received[at + 3]));
+          break;
+        end
+        if (l == 0) begin
+          at += 4;
+          continue;
+        end
+        begin
+          int length;
+          int sn;
+          bit [31:0] crc;
+          bit [31:0] sent;
+          string owner;
+          length = l - 4;
+          if (at + 4 + l > total) begin
+            note($sformatf("%s:   byte %0d: subframe of %0d bytes cut at the end", what, at, length));
+            break;
+          end
+          sn = int'({ppdu.received[at + 4 + 23], ppdu.received[at + 4 + 22][7:4]});
+          crc = 32'hffffffff;
+          for (int b = 0; b < length; b++)
+            crc = crc32_update(crc, ppdu.received[at + 4 + b]);
+          for (int b = 0; b < 4; b++)
+            sent[b*8 +: 8] = ppdu.received[at + 4 + length + b];
+          owner = "neither tid";
+          for (int k = 0; k < 2; k++) begin
+            int tid;
+            bit [127:0] descriptor;
+            bit [39:0] payload;
+            bit same;
+            tid = k == 0 ? tid_a : tid_b;
+            descriptor = host_word(descriptor_address(ring_of(tid), 12'(sn)) >> 4);
+            payload = {descriptor[39:4], 4'h0};
+            same = descriptor[53:40] == 14'(length);
+            for (int b = 0; b < length && same; b++)
+              if (b != 22 && b != 23 && host_byte(payload + 40'(b)) != ppdu.received[at + 4 + b])
+                same = 0;
+            if (same)
+              owner = $sformatf("tid %0d", tid);
+          end
+          note($sformatf("%s:   byte %0d: mpdu sn %0d, %0d bytes, payload of %s, fcs %s", what, at, sn, length, owner,
+                         sent == ~crc ? "good over the bytes sent" : "bad"));
+          describe_words(what, ppdu, at + 4, length);
+          at += (l + 4 + 3) / 4 * 4;
+        end
+      end
+    endfunction
+
+    // where each whole 16-byte word of a payload came from, as runs of host memory words
+    string word_owner[bit [127:0]];
+    int word_index[bit [127:0]];
+
+    function automatic void own_words(input int tid, input int first_sn, input int count);
+      for (int m = 0; m < count; m++) begin
+        bit [127:0] descriptor;
+        bit [35:0] index;
+        int length;
+        descriptor = host_word(descriptor_address(ring_of(tid), 12'(first_sn + m)) >> 4);
+        index = descriptor[39:4];
+        length = int'(descriptor[53:40]);
+        for (int w = 0; w < length / 16; w++) begin
+          word_owner[host_word(index + 36'(w))] = $sformatf("tid %0d sn %0d", tid, first_sn + m);
+          word_index[host_word(index + 36'(w))] = w;
+        end
+      end
+    endfunction
+
+    function automatic void describe_words(input string what, input txagg_ref_ppdu ppdu, input int from, input int length);
+      string line;
+      string owner_run;
+      int run_from;
+      int run_first;
+      int run_next;
+      int words;
+      line = "";
+      owner_run = "";
+      words = length / 16;
+      for (int w = 0; w <= words; w++) begin
+        bit [127:0] word;
+        string owner;
+        int index;
+        owner = "end";
+        index = -1;
+        if (w < words) begin
+          for (int b = 0; b < 16; b++)
+            word[b*8 +: 8] = ppdu.received[from + 16 * w + b];
+          owner = "unknown";
+          if (word_owner.exists(word)) begin
+            owner = word_owner[word];
+            index = word_index[word];
+          end
+          // the word with bytes 22 and 23 carries the sequence number and continues the run it sits in
+          if (w == 1 && owner_run != "") begin
+            owner = owner_run;
+            index = run_next;
+          end
+        end
+        if (w != 0 && !(owner == owner_run && (index == run_next || index < 0))) begin
+          if (run_first >= 0)
+            line = {line, $sformatf(" sent %0d..%0d = %s words %0d..%0d;", run_from, w - 1, owner_run, run_first,
+                                    run_first + w - 1 - run_from)};
+          else
+            line = {line, $sformatf(" sent %0d..%0d = %s;", run_from, w - 1, owner_run)};
+        end
+        if (w == 0 || !(owner == owner_run && (index == run_next || index < 0))) begin
+          owner_run = owner;
+          run_from = w;
+          run_first = index;
+        end
+        run_next = index + 1;
+      end
+      note($sformatf("%s:     whole payload words:%s", what, line));
+    endfunction
+
+    task automatic run_noc_doomed();
+      int variant;
+      int tid_p;
+      int tid_a;
+      int tid_b;
+      int base_started;
+      int base_finished;
+      int ppdus;
+      int slots;
+      int beats_base;
+      realtime limit;
+      txagg_ref_ppdu ppdu_p;
+      txagg_ref_ppdu ppdu_a;
+      txagg_ref_ppdu ppdu_b;
+      txagg_ref_ppdu got;
+      int a_count;
+      int a_length;
+      int b_count;
+      int b_length;
+      // variant bit 0: the phy takes the header beats before holding ready low
+      // variant bit 1: the second txop comes before the reset, not after it
+      // variant bit 2: ready comes back as a trickle (3%) rather than at once
+      // variant bit 3: a ppdu p ahead of a fills the phy fifo, so a's header is still in the slot at the reset;
+      //   after the reset the phy takes +slots words, enough for p's abort word and a's header, then waits again
+      if (!$value$plusargs("variant=%d", variant))
+        variant = 0;
+      if (!$value$plusargs("a_count=%d", a_count))
+        a_count = 12;
+      if (!$value$plusargs("a_length=%d", a_length))
+        a_length = 1500;
+      if (!$value$plusargs("b_count=%d", b_count))
+        b_count = 4;
+      if (!$value$plusargs("b_length=%d", b_length))
+        b_length = 200;
+      if (!$value$plusargs("slots=%d", slots))
+        slots = 2;
+      watchdog_ns = 60000.0;
+      tid_p = 416;
+      tid_a = 420;
+      tid_b = 422;
+      set_station(52, 1, 38400, 65535, 100);
+      fill_fixed(tid_a, 0, a_count, a_length);
+      queue_tid(tid_a, 52, 0, 0, a_count);
+      fill_fixed(tid_b, 2000, b_count, b_length);
+      queue_tid(tid_b, 53, 0, 2000, b_count);
+      own_words(tid_a, 0, a_count);
+      own_words(tid_b, 2000, b_count);
+      if (variant[3]) begin
+        fill_fixed(tid_p, 1000, 6, 1500);
+        queue_tid(tid_p, 54, 0, 1000, 6);
+        own_words(tid_p, 1000, 6);
+      end
+      enable(1);
+      base_started = started_count[1];
+      base_finished = finished_count[1];
+      ppdus = variant[3] ? 3 : 2;
+      abort_allowed[1] = 1;
+      ready_pattern[1] = 1;
+      ready_percent[1] = variant[0] ? 100 : 0;
+      note($sformatf("variant %0d", variant));
+
+      if (variant[3]) begin
+        issue_ppdu(1, BE, 200, ppdu_p);
+        #2000;
+      end
+      issue_ppdu(1, VI, 200, ppdu_a);
+      if (variant[0]) begin
+        wait_started(1, base_started + 1);
+        ready_percent[1] = 0;
+        note("the phy took the header beat of ppdu a, ready now held low");
+      end
+      #3000;
+      if (variant[1]) begin
+        issue_ppdu(1, VO, 200, ppdu_b);
+        #1500;
+      end
+      note($sformatf("before the reset: %0d beats at the radio 1 port, %0d beats of radio 1 taken from memory",
+                     port_words[1], beats_taken[1]));
+      assert_reset(1);
+      #100;
+      release_reset(1);
+      if (!variant[1]) begin
+        #200;
+        issue_ppdu(1, VO, 200, ppdu_b);
+      end
+      if (variant[3]) begin
+        #1000;
+        beats_base = port_words[1];
+        ready_percent[1] = 100;
+        while (port_words[1] < beats_base + 4 * slots - 1)
+          @(core_tick);
+        ready_percent[1] = 0;
+        #50;
+        note($sformatf("the phy took %0d beats after the reset, then ready low again", port_words[1] - beats_base));
+      end
+      #3000;
+      note($sformatf("ready released: %0d beats at the radio 1 port, %0d beats of radio 1 taken from memory",
+                     port_words[1], beats_taken[1]));
+      ready_percent[1] = variant[2] ? 3 : 100;
+
+      limit = $realtime + 20000.0;
+      while (finished_count[1] < base_finished + ppdus && $realtime < limit)
+        @(core_tick);
+      note($sformatf("%0d of %0d radio 1 ppdus started and %0d ended", started_count[1] - base_started, ppdus,
+                     finished_count[1] - base_finished));
+      for (int k = 0; k < finished_count[1] - base_finished; k++) begin
+        got = take_finished(1);
+        decode_ppdu($sformatf("ppdu %0d at the port", k + 1), got, tid_a, tid_b);
+      end
+      note($sformatf("%0d beats at the radio 1 port in all", port_words[1]));
+      if (finished_count[1] < base_finished + ppdus)
+        fail("radio 1: a ppdu never ended");
+      expect_clear(1);
+      finish_run();
+    endtask
+
   endclass
 
 endpackage
--- a/design.json
+++ b/design.json
@@ -133,7 +133,16 @@
       "+test=flush_held +seed=10",
       "+test=registers +seed=7",
       "+test=smpdu +seed=11",
-      "+test=smpdu_reset +seed=12"
+      "+test=smpdu_reset +seed=12",
+      "+test=stall_tables +seed=13",
+      "+test=cq_full_write +seed=14",
+      "+test=phy_queued +seed=15",
+      "+test=phy_empty +seed=16",
+      "+test=phy_no_abort +seed=17",
+      "+test=phy_last_beat +seed=18",
+      "+test=held_core_phy +seed=19",
+      "+test=session_reopen +seed=20",
+      "+test=phy_end_tokens +seed=21"
     ],
     "timescale": "1ns/1ps"
   },
