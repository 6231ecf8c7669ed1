diff -ruN a/tb/txagg_tb_test.sv b/tb/txagg_tb_test.sv
--- a/tb/txagg_tb_test.sv
+++ b/tb/txagg_tb_test.sv
@@ -64,6 +64,8 @@
         "held_core_phy": run_held_core_phy();
         "session_reopen": run_session_reopen();
         "phy_end_tokens": run_phy_end_tokens();
+        "start_bypass": run_start_bypass();
+        "noc_doomed_radios": run_noc_doomed_radios();
         "noc_doomed": run_noc_doomed();
         default: fail($sformatf("unknown test %s", test));
       endcase
@@ -2913,7 +2915,7 @@
     // The cases of the port repairs run after the register run, each from a power-on of its own with the seed
     // that it has as a run alone, because the sign-off takes twelve runs at most and the locked bench has twelve.
     task automatic run_port_cases();
-      for (int index = 0; index < 9; index++) begin
+      for (int index = 0; index < 11; index++) begin
         restart(index);
         case (index)
           0: run_stall_tables();
@@ -2924,7 +2926,9 @@
           5: run_phy_last_beat();
           6: run_held_core_phy();
           7: run_session_reopen();
-          default: run_phy_end_tokens();
+          8: run_phy_end_tokens();
+          9: run_start_bypass();
+          default: run_noc_doomed_radios();
         endcase
       end
     endtask
@@ -2941,7 +2945,9 @@
         5: return "phy_last_beat";
         6: return "held_core_phy";
         7: return "session_reopen";
-        default: return "phy_end_tokens";
+        8: return "phy_end_tokens";
+        9: return "start_bypass";
+        default: return "noc_doomed_radios";
       endcase
     endfunction
 
@@ -3665,7 +3671,254 @@
       check_status(8'h37);
     endtask
 
-    // scratch: a ppdu doomed by rst_noc_n that waits for phy credit while the radio's next ppdu stages data
+    // PPDU ends against a deadline, for PPDUs that take longer at their port than wait_finished allows
+    task automatic wait_ended(input int radio, input int count, input realtime deadline);
+      while (finished_count[radio] < count && $realtime < deadline)
+        @(core_tick);
+      if (finished_count[radio] < count)
+        fail($sformatf("radio %0d: PPDU %0d never ended", radio, count));
+    endtask
+
+    // start_bypass: a radio 0 start without room, and a radio 2 start behind it, while radio 0 is not ready
+    task automatic run_start_bypass();
+      txagg_ref_ppdu held;
+      txagg_ref_ppdu waiting;
+      txagg_ref_ppdu passing;
+      bit [127:0] entry;
+      bit [127:0] unrelated;
+      bit completed;
+      realtime accepted;
+      realtime deadline;
+      watchdog_ns = $realtime + 300000.0;
+      apb_timeout_cycles = TABLE_HANG_CYCLES;
+
+      // sessions 0 and 3 on radio 0, session 2 on radio 2
+      set_station(0, 0, 200000, 60000, 100);
+      set_station(2, 2, 200000, 60000, 100);
+      for (int sn = 0; sn < 60; sn++)
+        put_mpdu(0, 12'(sn), random_range(1000, 1400));
+      queue_tid(0, 0, 4, 0, 60);
+      fill_queue(6, 300, 10, 1, 0);
+      queue_tid(6, 3, 4, 300, 10);
+      fill_fixed(16, 600, 10, 200);
+      queue_tid(16, 2, 4, 600, 10);
+      unrelated = {85'h0, 1'b0, 6'd41, 12'd1234, 24'h81_6789};
+      table_write(TID_STATE, 301, unrelated);
+      enable(1);
+
+      // radio 0 BE PPDU offered at a port that is not ready
+      ready_pattern[0] = 1;
+      ready_percent[0] = 0;
+      issue_ppdu(0, BE, 65535, held);
+      if (held.empty || held.tid != 0)
+        fail($sformatf("radio 0 BE PPDU admitted TID %0d, expected TID 0", held.empty ? -1 : held.tid));
+      wait_offered(0, 20000.0);
+      #5000;
+
+      // radio 0 VO start, then radio 2 start and a table read
+      issue_ppdu(0, VO, 65535, waiting);
+      expect_admitted(waiting, 6, 10, "radio 0 VO PPDU");
+      repeat (20)
+        @(core_tick);
+      issue_ppdu(2, BE, 65535, passing);
+      expect_admitted(passing, 16, 10, "radio 2 PPDU");
+      accepted = txop_accepted_at;
+      fork
+        timed_command(TID_STATE, 301, 1, "TABLE_COMMAND read of TID_STATE 301", completed);
+        check_radio2_start(accepted, passing.count);
+      join
+      if (completed) begin
+        for (int i = 0; i < 2; i++)
+          reg_read(TABLE_DATA0 + 12'(4 * i), entry[i*32 +: 32]);
+        if (entry[42:0] != unrelated[42:0])
+          fail($sformatf("TID_STATE 301 reads %h, expected %h", entry[42:0], unrelated[42:0]));
+      end
+      if (port_words[0] != 0)
+        fail($sformatf("radio 0 port took %0d beats while its ready was low", port_words[0]));
+
+      // radio 0 goes on, three PPDUs end
+      ready_pattern[0] = 0;
+      deadline = $realtime + 150000.0;
+      for (int k = 0; k < 3; k++) begin
+        int radio;
+        txagg_ref_ppdu ppdu;
+        radio = k == 0 ? 2 : 0;
+        wait_ended(radio, k == 2 ? 2 : 1, deadline);
+        if (finish_count(radio) != 0) begin
+          ppdu = take_finished(radio);
+          note($sformatf("radio %0d PPDU of TID %0d ended, %0d MPDUs in %0d bytes", radio, ppdu.tid, ppdu.count,
+                         ppdu.received.size()));
+          respond(ppdu, 0, -1);
+        end
+      end
+      for (int r = 0; r < 3; r++)
+        expect_clear(r);
+      gap();
+      drain_completions();
+      check_session(0);
+      check_session(2);
+      check_session(3);
+      check_counters();
+      check_status(8'h37);
+    endtask
+
+    // MPDU lengths of a PPDU, and the descriptor and payload words that the fetch reads for them
+    function automatic int mpdu_length(input txagg_ref_ppdu ppdu, input int m);
+      bit [127:0] descriptor;
+      descriptor = host_word(descriptor_address(ring_of(ppdu.tid), 12'(ppdu.sn[m])) >> 4);
+      return int'(descriptor[53:40]);
+    endfunction
+
+    function automatic int fetch_words(input txagg_ref_ppdu ppdu);
+      int words;
+      words = 0;
+      foreach (ppdu.sn[m])
+        words += 1 + (mpdu_length(ppdu, m) + 15) / 16;
+      return words;
+    endfunction
+
+    // PPDU bytes up to the end of the last subframe whose words the fetch had begun to read
+    // The words are counted in MPDU order, each descriptor before its payload. A fetch that reads descriptors
+    // further ahead reaches fewer subframes, so the count is an upper bound. The loop runs over every MPDU and
+    // tests the words left inside it, because with that test in the loop condition Verilator 5.046 returned 16.
+    function automatic int reached_bytes(input txagg_ref_ppdu ppdu, input int words);
+      int bytes;
+      int left;
+      int count;
+      bytes = 16;
+      left = words;
+      count = ppdu.sn.size();
+      for (int m = 0; m < count; m++) begin
+        int length;
+        length = mpdu_length(ppdu, m);
+        if (left > 0)
+          bytes += subframe_bytes(length);
+        left -= 1 + (length + 15) / 16;
+      end
+      return round16(bytes);
+    endfunction
+
+    // noc_doomed_radios: rst_noc_n while the PPDU of every radio waits for its data, then each radio's next PPDU
+    task automatic run_noc_doomed_radios();
+      txagg_ref_ppdu doomed[3];
+      txagg_ref_ppdu next[3];
+      txagg_ref_ppdu ppdu;
+      int beats_base[3];
+      int fetched[3];
+      int finished_base[3];
+      int sent;
+      int reached;
+      realtime released;
+      realtime deadline;
+      watchdog_ns = $realtime + 300000.0;
+
+      // station r on radio r: TID 8r in session 2r, TID 8r + 6 in session 2r + 1
+      for (int r = 0; r < 3; r++) begin
+        set_station(r, r, r == 0 ? 12800 : (r == 1 ? 38400 : 76800), 60000, 100);
+        for (int sn = 0; sn < 40; sn++)
+          put_mpdu(8 * r, 12'(sn), random_range(200, 1500));
+        queue_tid(8 * r, 2 * r, 4, 0, 40);
+        for (int sn = 1000; sn < 1040; sn++)
+          put_mpdu(8 * r + 6, 12'(sn), random_range(200, 1500));
+        queue_tid(8 * r + 6, 2 * r + 1, 4, 1000, 40);
+      end
+      enable(1);
+
+      // a BE PPDU at every port, none ready
+      for (int r = 0; r < 3; r++) begin
+        ready_pattern[r] = 1;
+        ready_percent[r] = 0;
+        abort_allowed[r] = 1;
+        beats_base[r] = beats_taken[r];
+        finished_base[r] = finished_count[r];
+      end
+      for (int r = 0; r < 3; r++) begin
+        issue_ppdu(r, BE, 65535, doomed[r]);
+        if (doomed[r].empty || doomed[r].tid != 8 * r)
+          fail($sformatf("radio %0d BE PPDU admitted TID %0d, expected TID %0d", r,
+                         doomed[r].empty ? -1 : doomed[r].tid, 8 * r));
+      end
+      for (int r = 0; r < 3; r++)
+        wait_offered(r, 20000.0);
+      #(real'(random_range(200, 3000)));
+
+      // rst_noc_n while each PPDU still waits for staging space
+      random_phase();
+      for (int r = 0; r < 3; r++) begin
+        fetched[r] = beats_taken[r] - beats_base[r];
+        if (fetched[r] >= fetch_words(doomed[r]))
+          fail($sformatf("radio %0d PPDU of TID %0d had all %0d words from memory before rst_noc_n", r,
+                         doomed[r].tid, fetched[r]));
+        else
+          note($sformatf("radio %0d PPDU of TID %0d: %0d of %0d words from memory before rst_noc_n", r,
+                         doomed[r].tid, fetched[r], fetch_words(doomed[r])));
+      end
+      pulse_reset(1, real'(random_range(50000, 150000)) * 0.001);
+      released = $realtime;
+
+      // VO starts on every radio within 40 clk_core cycles
+      repeat (random_range(1, 8))
+        @(core_tick);
+      for (int r = 0; r < 3; r++) begin
+        issue_ppdu(r, VO, 65535, next[r]);
+        if (next[r].empty || next[r].tid != 8 * r + 6)
+          fail($sformatf("radio %0d VO PPDU admitted TID %0d, expected TID %0d", r, next[r].empty ? -1 : next[r].tid,
+                         8 * r + 6));
+      end
+      if ($realtime - released > 40 * core_period_ns)
+        fail($sformatf("the VO starts were accepted %0.1f ns after rst_noc_n rose, limit %0.1f ns",
+                       $realtime - released, 40 * core_period_ns));
+      else
+        note($sformatf("the VO starts were accepted %0.1f ns after rst_noc_n rose, limit %0.1f ns",
+                       $realtime - released, 40 * core_period_ns));
+
+      // the ports take every beat 20 us later
+      #20000;
+      for (int r = 0; r < 3; r++)
+        ready_pattern[r] = 0;
+      deadline = $realtime + 150000.0;
+      for (int r = 0; r < 3; r++)
+        wait_ended(r, finished_base[r] + 2, deadline);
+
+      // each BE PPDU aborted within its own data, each VO PPDU whole
+      for (int r = 0; r < 3; r++) begin
+        if (finish_count(r) != 0) begin
+          ppdu = take_finished(r);
+          sent = ppdu.received.size() - 4;
+          reached = reached_bytes(doomed[r], fetched[r]);
+          if (!ppdu.aborted)
+            fail($sformatf("radio %0d PPDU of TID %0d ended without its abort beat after rst_noc_n", r, ppdu.tid));
+          else if (sent > reached)
+            fail($sformatf("radio %0d PPDU of TID %0d sent %0d bytes before its abort beat, its data reached %0d bytes",
+                           r, ppdu.tid, sent, reached));
+          else
+            note($sformatf("radio %0d PPDU of TID %0d sent %0d bytes before its abort beat, its data reached %0d bytes",
+                           r, ppdu.tid, sent, reached));
+          respond(ppdu, 0, -1);
+        end
+        if (finish_count(r) != 0) begin
+          ppdu = take_finished(r);
+          if (ppdu.aborted || ppdu.lost) begin
+            fail($sformatf("radio %0d PPDU of TID %0d after rst_noc_n did not end whole", r, ppdu.tid));
+          end else begin
+            check_subframes(ppdu);
+            note($sformatf("radio %0d PPDU of TID %0d: %0d MPDUs in %0d bytes", r, ppdu.tid, ppdu.count,
+                           ppdu.received.size()));
+          end
+          respond(ppdu, 0, -1);
+        end
+        expect_clear(r);
+      end
+      for (int r = 0; r < 3; r++)
+        abort_allowed[r] = 0;
+      model.status[STATUS_PPDU_ABORT] = 1;
+      gap();
+      drain_completions();
+      for (int session = 0; session < 6; session++)
+        check_session(session);
+      check_counters();
+      check_status(8'h77);
+    endtask
 
     // subframes of the bytes a port sent, each named by the tid whose memory holds its payload
     function automatic void decode_ppdu(input string what, input txagg_ref_ppdu ppdu, input int tid_a, input int tid_b);
@@ -3799,6 +4052,7 @@
       note($sformatf("%s:     whole payload words:%s", what, line));
     endfunction
 
+    // noc_doomed: a ppdu doomed by rst_noc_n that waits for phy credit while the radio's next ppdu stages data
     task automatic run_noc_doomed();
       int variant;
       int tid_p;
