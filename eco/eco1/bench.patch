diff --git a/tb/ntb_ref_model.sv b/tb/ntb_ref_model.sv
index b1d5667..37a92c7 100644
--- a/tb/ntb_ref_model.sv
+++ b/tb/ntb_ref_model.sv
@@ -56,6 +56,7 @@ package ntb_ref_model_pkg;
     bit resent;
     bit replay_allowed;
     int final_seq = -1;
+    bit [1:0] no_snoop_seen;
   endclass
 
   // one TLP of the store stream, in the order the block keeps it
@@ -73,6 +74,14 @@ package ntb_ref_model_pkg;
     int status = -1;
     longint position;
     int entries_before;
+    realtime freed_time = -1;
+  endclass
+
+  // a value written to CTRL, in effect from some time between begin_time and end_time (-1 while in flight)
+  class ntb_ctrl_version;
+    logic [31:0] value;
+    realtime begin_time;
+    realtime end_time = -1;
   endclass
 
   // a flush read as the partner received it
@@ -114,6 +123,7 @@ package ntb_ref_model_pkg;
     int item_line[$];
     bit item_proven[$];
     int item_sends[$];
+    realtime item_time[$];
     int line_count;
     bit line_half;
     logic [47:0] half_addr;
@@ -148,6 +158,7 @@ package ntb_ref_model_pkg;
     int drop_start_edges = 8;
     int tag_owner [int];
     realtime recent_completions[$];
+    int drop_causes;
 
     // partner log of received TLPs
     int log_seq[$];
@@ -159,6 +170,16 @@ package ntb_ref_model_pkg;
     realtime latest_error_read_time = -1;
     bit strict_status;
 
+    // CTRL writes in order, and the oldest of them that a later header may still carry. settle_ns covers a
+    // completion's crossing to K2 with the completion FIFO full.
+    ntb_ctrl_version ctrl_versions[$];
+    int no_snoop_floor;
+    int tc_floor;
+    real settle_ns = 40.0;
+    int no_snoop_mixed;
+    int tc_changes;
+    int tc_waits;
+
     // reports
     int next_report;
     int reports;
@@ -203,6 +224,7 @@ package ntb_ref_model_pkg;
       item_line.delete();
       item_proven.delete();
       item_sends.delete();
+      item_time.delete();
       stream.delete();
       line_half = 0;
       open_desc = -1;
@@ -226,13 +248,20 @@ package ntb_ref_model_pkg;
       stale_certain = 0;
       stale_possible = 0;
       cause_times.delete();
+      drop_causes = 0;
       for (int e = 0; e < 8; e++)
         last_epoch_seen[e] = -1;
     endfunction
 
     function new();
+      ntb_ctrl_version reset_value;
       generation = -1;
       start_generation();
+      reset_value = new();
+      reset_value.value = 0;
+      reset_value.begin_time = 0;
+      reset_value.end_time = 0;
+      ctrl_versions.push_back(reset_value);
     endfunction
 
     // After lk_up falls, up to five core_clk edges pass until the outbound FIFO's run flag falls: the edge that
@@ -256,6 +285,7 @@ package ntb_ref_model_pkg;
       count_recent_completions(t);
       last_cause_time = t;
       cause_times.push_back(t);
+      drop_causes++;
       for (int d = next_report; d < descs.size(); d++)
         if (!descs[d].reported && !descs[d].dropped)
           descs[d].replay_allowed = 1;
@@ -269,8 +299,15 @@ package ntb_ref_model_pkg;
       recent_completions.delete();
     endfunction
 
-    // core reset asserted: every unreported descriptor is dropped
+    // core reset asserted: every unreported descriptor is dropped, and CTRL returns to 0 once the reset has passed
+    // the synchronizer
     function void core_reset(realtime t);
+      ntb_ctrl_version reset_value;
+      reset_value = new();
+      reset_value.value = 0;
+      reset_value.begin_time = t;
+      reset_value.end_time = t + 5 * core_period;
+      ctrl_versions.push_back(reset_value);
       for (int d = next_report; d < descs.size(); d++)
         if (!descs[d].reported && !descs[d].dropped) begin
           descs[d].dropped = 1;
@@ -330,6 +367,7 @@ package ntb_ref_model_pkg;
             item_line.push_back(line_count);
             item_proven.push_back(0);
             item_sends.push_back(0);
+            item_time.push_back(t);
           end
       d.end_item = item_paddr.size();
       if (addr[5])
@@ -414,7 +452,7 @@ package ntb_ref_model_pkg;
       dw1 = hdr[63:32];
       n = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
       addr = longint'({hdr[95:64], hdr[127:98], 2'b00});
-      if ((dw0 & 32'h00FF_FC00) != 0)
+      if ((dw0 & 32'h008F_EC00) != 0)
         fail($sformatf("MWr DW0 %h has reserved or attribute bits set", dw0));
       if (dw1[31:16] != requester_id)
         fail($sformatf("MWr requester ID %h, expected %h", dw1[31:16], requester_id));
@@ -447,8 +485,10 @@ package ntb_ref_model_pkg;
       logic [31:0] dw1;
       dw0 = hdr[31:0];
       dw1 = hdr[63:32];
-      if ((dw0 & 32'h1F77_FFFF) != 32'h0000_0001)
+      if ((dw0 & 32'h1F07_EFFF) != 32'h0000_0001)
         fail($sformatf("flush read DW0 %h", dw0));
+      if (dw0[12])
+        fail($sformatf("flush read DW0 %h carries No Snoop", dw0));
       if (dw1[31:16] != requester_id)
         fail($sformatf("flush read requester ID %h, expected %h", dw1[31:16], requester_id));
       if (dw1[7:0] != 8'h0F)
@@ -540,6 +580,131 @@ package ntb_ref_model_pkg;
       end
     endfunction
 
+    function ntb_ctrl_version ctrl_write_begin(logic [31:0] value, realtime t);
+      ntb_ctrl_version written;
+      written = new();
+      written.value = value;
+      written.begin_time = t;
+      ctrl_versions.push_back(written);
+      return written;
+    endfunction
+
+    // a write that ends with an error never reached the register
+    function void ctrl_write_end(ntb_ctrl_version written, realtime t, bit taken);
+      written.end_time = t;
+      if (!taken)
+        foreach (ctrl_versions[k])
+          if (ctrl_versions[k] == written) begin
+            ctrl_versions.delete(k);
+            break;
+          end
+    endfunction
+
+    // CTRL version k can have been in effect at some time from lo to hi, each write taking effect up to lag later
+    function bit ctrl_possible(int k, realtime lo, realtime hi, real lag);
+      if (ctrl_versions[k].begin_time > hi)
+        return 0;
+      if (k + 1 < ctrl_versions.size() && ctrl_versions[k+1].end_time >= 0
+          && ctrl_versions[k+1].end_time + lag < lo)
+        return 0;
+      return 1;
+    endfunction
+
+    function string ctrl_choices(int shift, int width, realtime lo, realtime hi, real lag, int floor);
+      string text;
+      text = "";
+      for (int k = floor; k < ctrl_versions.size(); k++)
+        if (ctrl_possible(k, lo, hi, lag))
+          text = {text, $sformatf(" %0d", (ctrl_versions[k].value >> shift) & ((1 << width) - 1))};
+      return text == "" ? " none" : text;
+    endfunction
+
+    // A header is built in C4, at the earliest two core_clk cycles after its last beat was taken. It is built at
+    // the latest two core_clk cycles (C5 and the write pointer register) and two link_clk cycles (the pointer
+    // synchronizer) before its TLP is first offered on lk_tx.
+    function realtime built_by(realtime offered);
+      return offered - 2 * core_period - 2 * link_period;
+    endfunction
+
+    // No Snoop of a first send: CTRL.NO_SNOOP in some cycle from lo to hi, never older than a value already sent.
+    // A header built in the cycle after a CTRL write takes the new value, so no lag is allowed.
+    function void check_no_snoop(ntb_entry e, realtime lo, realtime hi);
+      bit no_snoop;
+      no_snoop = e.hdr[12];
+      for (int k = no_snoop_floor; k < ctrl_versions.size(); k++)
+        if (ctrl_versions[k].value[2] == no_snoop && ctrl_possible(k, lo, hi, 0)) begin
+          no_snoop_floor = k;
+          return;
+        end
+      fail($sformatf("MWr at %h has No Snoop %0d, but CTRL.NO_SNOOP while its header could be built (%0.1f to %0.1f ns) was%s",
+                     {e.hdr[95:64], e.hdr[127:98], 2'b00}, no_snoop, lo, hi,
+                     ctrl_choices(2, 1, lo, hi, 0, no_snoop_floor)));
+    endfunction
+
+    // TC of a first send, at store position stream.size(). The TC in use loads CTRL.TC only while the store is
+    // empty, so it may change only after the completion of the read before this entry was taken. It must follow
+    // CTRL.TC once that completion has freed the store before this entry's first data came in, that is settle_ns
+    // before. The TC in use lags CTRL.TC by a cycle. first_taken is -1 where no data marks the entry's arrival.
+    function void check_traffic_class(ntb_entry e, realtime first_taken, realtime hi);
+      int tc;
+      int previous_tc;
+      ntb_entry previous;
+      bit may_change;
+      bit must_follow;
+      bit kept;
+      realtime empty_from;
+      realtime latest_effect;
+      string what;
+      tc = int'(e.hdr[22:20]);
+      what = e.is_read ? "flush read" : $sformatf("MWr at %h", {e.hdr[95:64], e.hdr[127:98], 2'b00});
+      previous = stream.size() > 0 ? stream[stream.size()-1] : null;
+      previous_tc = previous != null ? int'(previous.hdr[22:20]) : -1;
+      if (previous == null) begin
+        may_change = 1;
+        must_follow = first_taken >= 0;
+        empty_from = first_taken;
+      end
+      else begin
+        may_change = previous.is_read && previous.freed_time >= 0 && previous.freed_time < hi;
+        must_follow = may_change && first_taken >= 0 && first_taken > previous.freed_time + settle_ns;
+        empty_from = must_follow ? first_taken : previous.freed_time;
+      end
+      if (!may_change && tc != previous_tc) begin
+        if (e.is_read && !previous.is_read)
+          fail($sformatf("flush read carries TC %0d, the writes before it TC %0d", tc, previous_tc));
+        else
+          fail($sformatf("%s has TC %0d while the store still holds entry %0d with TC %0d", what, tc,
+                         stream.size() - 1, previous_tc));
+        return;
+      end
+      kept = !must_follow && tc == previous_tc;
+      for (int k = tc_floor; k < ctrl_versions.size(); k++) begin
+        if (ctrl_versions[k].value[6:4] != tc)
+          continue;
+        if (kept ? ctrl_versions[k].begin_time <= hi : ctrl_possible(k, empty_from, hi, core_period)) begin
+          if (previous != null && tc != previous_tc)
+            tc_changes++;
+          latest_effect = first_taken >= 0 ? first_taken : hi;
+          for (int j = ctrl_versions.size() - 1; j >= 0; j--)
+            if (ctrl_versions[j].end_time >= 0 && ctrl_versions[j].end_time < latest_effect) begin
+              if (ctrl_versions[j].value[6:4] != tc)
+                tc_waits++;
+              break;
+            end
+          tc_floor = k;
+          return;
+        end
+      end
+      if (must_follow)
+        fail($sformatf("%s has TC %0d, but the store was empty at %0.1f ns and CTRL.TC from then to %0.1f ns was%s", what,
+                       tc, previous != null ? previous.freed_time + settle_ns : first_taken, hi,
+                       ctrl_choices(4, 3, empty_from, hi, core_period, tc_floor)));
+      else
+        fail($sformatf("%s has TC %0d, but the TC in use could only be%s%s", what, tc,
+                       previous_tc >= 0 ? $sformatf(" %0d or", previous_tc) : "",
+                       ctrl_choices(4, 3, empty_from, hi, core_period, tc_floor)));
+    endfunction
+
     // Epoch from a flush tag, at the time the read was first offered. Every change uses up a drop cause of its
     // own. A read of the old epoch can still be offered within the drop lag after the cause that ends that epoch,
     // so the first read of an epoch may follow its closing cause, and causes are dropped only once they lie that
@@ -672,6 +837,7 @@ package ntb_ref_model_pkg;
             fail($sformatf("flush read re-issued with its old tag %h", tag));
           e.tag = tag;
           e.delivered = 0;
+          e.freed_time = -1;
           note_epoch(tag, offered);
           tag_owner[tag] = send_ptr;
         end
@@ -694,6 +860,7 @@ package ntb_ref_model_pkg;
         end
         else if (!intermediate_allowed(entries_since_flush) && !finals_move_on(e))
           fail($sformatf("flush read after %0d entries that ends no descriptor", entries_since_flush));
+        check_traffic_class(e, e.desc >= 0 ? descs[e.desc].close_time : -1, built_by(offered));
         note_epoch(tag, offered);
         tag_owner[tag] = stream.size();
         entries_since_flush = 0;
@@ -719,6 +886,13 @@ package ntb_ref_model_pkg;
                          next_final_desc));
         if (entries_since_flush >= FLUSH_INTERVAL)
           fail($sformatf("write after %0d store entries with no flush read", entries_since_flush));
+        check_no_snoop(e, item_time[next_new_item + e.count - 1] + 2 * core_period, built_by(offered));
+        check_traffic_class(e, item_time[next_new_item], built_by(offered));
+        if (descs[e.desc].no_snoop_seen != 2'b11) begin
+          descs[e.desc].no_snoop_seen[hdr[12]] = 1;
+          if (descs[e.desc].no_snoop_seen == 2'b11)
+            no_snoop_mixed++;
+        end
         cut_start = item_paddr[next_new_item];
         check_cut(next_new_item + e.count - 1);
         next_new_item += e.count;
@@ -782,6 +956,8 @@ package ntb_ref_model_pkg;
         e.delivered = 1;
         e.status = r.status;
       end
+      if (e.tag == r.tag && epoch == cur_epoch && !r.withheld)
+        e.freed_time = $realtime;
       if (!session_mark.exists(r.session))
         return;
       for (int i = session_mark[r.session]; i < r.log_index; i++) begin
diff --git a/tb/pascoite_ntb_tb.sv b/tb/pascoite_ntb_tb.sv
index 74fc65b..985f636 100644
--- a/tb/pascoite_ntb_tb.sv
+++ b/tb/pascoite_ntb_tb.sv
@@ -116,8 +116,13 @@ module pascoite_ntb_tb;
   bit four_state;
   int scale = 100;
 
+  // CTRL as the bench writes it; every run sends with a traffic class other than 0 and with No Snoop
+  logic [2:0] ctrl_tc;
+  bit ctrl_no_snoop = 1;
+  bit ctrl_irq;
+
   // random numbers: one generator per process group, so stimulus does not move when another group draws more
-  int unsigned rng_state [6];
+  int unsigned rng_state [7];
 
   function automatic int unsigned rand32(int stream_index);
     int unsigned x;
@@ -143,6 +148,7 @@ module pascoite_ntb_tb;
   localparam int RNG_DATA = 3;
   localparam int RNG_READY = 4;
   localparam int RNG_RECEIVE = 5;
+  localparam int RNG_FIELDS = 6;
 
   // plusargs and clocks
   initial begin
@@ -151,12 +157,13 @@ module pascoite_ntb_tb;
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("scale=%d", scale));
     four_state = $test$plusargs("four_state");
-    for (int i = 0; i < 6; i++)
+    for (int i = 0; i < 7; i++)
       rng_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
-    for (int i = 0; i < 6; i++)
+    for (int i = 0; i < 7; i++)
       void'(rand32(i));
     model = new();
     model.set_clocks(core_period, link_period);
+    ctrl_tc = 3'(1 + seed % 7);
   end
 
   initial begin : core_clock
@@ -283,10 +290,13 @@ module pascoite_ntb_tb;
   int core_ready_rise_cycle = -1;
   realtime first_ready_after_release = -1;
   bit cw_ready_last;
+  int beats_at_ready_rise;
 
   always @(posedge core_clk) begin
-    if (cw_ready && !cw_ready_last && core_release_time >= 0 && first_ready_after_release < 0)
+    if (cw_ready && !cw_ready_last && core_release_time >= 0 && first_ready_after_release < 0) begin
       first_ready_after_release = $realtime;
+      beats_at_ready_rise += cw_valid;
+    end
     cw_ready_last = cw_ready;
     if (cw_valid && cw_ready) begin
       if (core_generation_pending) begin
@@ -386,10 +396,14 @@ module pascoite_ntb_tb;
   int tx_offer_core_cycle;
   realtime tx_offer_time;
 
+  // the first TLP after a core reset carries the fields written after it
+  bit fields_due;
+
   task automatic tx_new_generation();
     if (tx_in_tlp)
       model.fail("a TLP was still open on lk_tx when new lines were taken after a core reset");
     tx_sop_forbidden = 0;
+    fields_due = 1;
   endtask
 
   function automatic void tlp_done();
@@ -405,6 +419,12 @@ module pascoite_ntb_tb;
       tx_reads++;
     received = tx_live && session_live && tx_session == session;
     read = model.tlp_seen(tx_hdr, tx_data, tx_dwen, received, session, $realtime, tx_offer_time);
+    if (fields_due) begin
+      fields_due = 0;
+      if (tx_hdr[22:20] != ctrl_tc || is_write && tx_hdr[12] != ctrl_no_snoop)
+        model.fail($sformatf("first TLP after a core reset has TC %0d and No Snoop %0d, CTRL was written with TC %0d and NO_SNOOP %0d",
+                             tx_hdr[22:20], tx_hdr[12], ctrl_tc, ctrl_no_snoop));
+    end
     if (read != null)
       partner_schedule(read);
     if (!is_write && marks_enabled) begin
@@ -923,9 +943,23 @@ module pascoite_ntb_tb;
   bit apb_lock;
   int apb_aborts;
 
+  // The wait is judged only at the nominal periods, with every domain out of reset from well before the setup
+  // phase to the end of the access.
+  function automatic bit apb_wait_judged(realtime start);
+    if (core_period < 0.933 || core_period > 0.953 || apb_period != 10.0)
+      return 0;
+    if (!core_rst_n || !apb_rst_n || core_reset_time >= 0 && core_reset_time > start - 200.0)
+      return 0;
+    if (core_release_time >= 0 && core_release_time > start - 200.0)
+      return 0;
+    return apb_reset_time < start - 200.0;
+  endfunction
+
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit aborted);
     int waited;
+    ntb_ctrl_version ctrl_written;
+    realtime access_start;
     while (apb_lock)
       @(posedge apb_clk);
     apb_lock = 1;
@@ -933,6 +967,7 @@ module pascoite_ntb_tb;
     error = 0;
     rdata = 0;
     @(posedge apb_clk);
+    access_start = $realtime;
     #(drive_skew);
     apb_psel = 1;
     apb_penable = 0;
@@ -940,6 +975,12 @@ module pascoite_ntb_tb;
     apb_paddr = addr;
     apb_pwdata = wdata;
     @(posedge apb_clk);
+
+    // A CTRL write takes effect once the request from its setup edge has passed the core side's synchronizer, and
+    // before the acknowledge has passed the two stages back, so at least two apb_clk edges before apb_pready is seen.
+    ctrl_written = null;
+    if (write && addr == REG_CTRL)
+      ctrl_written = model.ctrl_write_begin(wdata, $realtime + core_period);
     #(drive_skew);
     apb_penable = 1;
     waited = 0;
@@ -961,6 +1002,11 @@ module pascoite_ntb_tb;
         break;
       end
     end
+    if (ctrl_written != null)
+      model.ctrl_write_end(ctrl_written, $realtime - 2 * apb_period, !error);
+    if (!aborted && waited != 3 && apb_wait_judged(access_start))
+      model.fail($sformatf("APB access to %h completes after %0d wait cycles, 3 expected at the nominal clock periods",
+                           addr, waited));
     #(drive_skew);
     apb_psel = 0;
     apb_penable = 0;
@@ -1097,10 +1143,27 @@ module pascoite_ntb_tb;
     table_write(10, {1'b0, 15'd0, window_base[10]});
     if (enable) begin
       enable_time = $realtime;
-      reg_write(REG_CTRL, 1);
+      ctrl_write(1);
     end
   endtask
 
+  function automatic logic [31:0] ctrl_word(bit enable);
+    return {25'h0, ctrl_tc, 1'b0, ctrl_no_snoop, ctrl_irq, enable};
+  endfunction
+
+  task automatic ctrl_write(bit enable);
+    reg_write(REG_CTRL, ctrl_word(enable));
+  endtask
+
+  // a traffic class other than 0 and other than the one in CTRL
+  function automatic logic [2:0] other_tc();
+    int tc;
+    tc = urange(RNG_FIELDS, 1, 6);
+    if (tc >= ctrl_tc && ctrl_tc != 0)
+      tc++;
+    return 3'(tc);
+  endfunction
+
   function automatic void choose_windows();
     for (int w = 0; w < 16; w++) begin
       window_base[w] = {4'h0, 20'(rand32(RNG_TEST)), 24'(rand32(RNG_TEST)) & 24'hFFF000};
@@ -1347,15 +1410,20 @@ module pascoite_ntb_tb;
 
   task automatic counter_checks();
     logic [31:0] value;
+    logic [31:0] timeouts;
     reg_read(REG_LINES, value);
     if (value != model.lines_taken)
       model.fail($sformatf("LINES reads %0d, %0d lines taken", value, model.lines_taken));
     reg_read(REG_WRITES, value);
     if (value != model.writes_first)
       model.fail($sformatf("WRITES reads %0d, %0d distinct writes seen on lk_tx", value, model.writes_first));
+    // A drop or a time-out empties the header FIFO (16 entries) of reads already counted, with at most two more on
+    // their way into it, so each can hide 18 issued reads from lk_tx.
+    reg_read(REG_TIMEOUTS, timeouts);
     reg_read(REG_FLUSHES, value);
-    if (value < model.flushes_seen)
-      model.fail($sformatf("FLUSHES reads %0d, %0d flush reads seen on lk_tx", value, model.flushes_seen));
+    if (value < model.flushes_seen || value > model.flushes_seen + 18 * (model.drop_causes + timeouts))
+      model.fail($sformatf("FLUSHES reads %0d, %0d flush reads seen on lk_tx with %0d drops and %0d time-outs", value,
+                           model.flushes_seen, model.drop_causes, timeouts));
     reg_read(REG_DONE, value);
     if (value != model.reports)
       model.fail($sformatf("DONE reads %0d, %0d reports seen", value, model.reports));
@@ -1391,6 +1459,8 @@ module pascoite_ntb_tb;
   task automatic finish_run();
     wait_idle(60.0, "end of run");
     model.final_check();
+    $display("fields: %0d traffic class changes, %0d TLPs with the old class while a new one waited, %0d descriptors with both No Snoop values",
+             model.tc_changes, model.tc_waits, model.no_snoop_mixed);
     if (check_counters)
       counter_checks();
     end_run();
@@ -1479,6 +1549,66 @@ module pascoite_ntb_tb;
     finish_run();
   endtask
 
+  // CTRL writes at random times under traffic, each read back. No Snoop applies from the next header built, a
+  // new traffic class once the store is empty.
+  bit fields_stop;
+  bit fields_busy;
+
+  task automatic field_changes(int tc_percent, int procedure_percent, int gap_min, int gap_max);
+    fields_busy = 1;
+    while (!fields_stop) begin
+      wait_ns(urange(RNG_FIELDS, gap_min, gap_max));
+      if (fields_stop)
+        break;
+      if (!chance(RNG_FIELDS, tc_percent)) begin
+        ctrl_no_snoop = !ctrl_no_snoop;
+        ctrl_write(1);
+      end
+      else if (chance(RNG_FIELDS, procedure_percent))
+        tc_change_procedure();
+      else begin
+        ctrl_tc = other_tc();
+        ctrl_write(1);
+      end
+      reg_expect(REG_CTRL, ctrl_word(1), 32'h77, "CTRL read back");
+    end
+    fields_busy = 0;
+  endtask
+
+  // software's procedure for a new class: no descriptor after the current one until the store is idle and
+  // STATUS.TC_IN_USE equals CTRL.TC
+  task automatic tc_change_procedure();
+    logic [31:0] value;
+    realtime start;
+    traffic_hold = 1;
+    ctrl_tc = other_tc();
+    ctrl_write(1);
+    start = $realtime;
+    value = 0;
+    while (!(value[3] && value[6:4] == ctrl_tc) && $realtime - start < 20000.0)
+      reg_read(REG_STATUS, value);
+    if (!(value[3] && value[6:4] == ctrl_tc))
+      model.fail($sformatf("STATUS reads %h 20 us after CTRL.TC was written with %0d: IDLE %0b TC_IN_USE %0d", value,
+                           ctrl_tc, value[3], value[6:4]));
+    traffic_hold = 0;
+  endtask
+
+  task automatic stop_field_changes();
+    fields_stop = 1;
+    while (fields_busy)
+      core_tick();
+  endtask
+
+  // once idle, the TC in use is the one in CTRL
+  task automatic tc_in_use_idle(string what);
+    logic [31:0] value;
+    wait_ns(50.0);
+    reg_read(REG_STATUS, value);
+    if (!value[3] || value[6:4] != ctrl_tc)
+      model.fail($sformatf("%s reads %h: IDLE %0b TC_IN_USE %0d, expected idle with CTRL.TC %0d", what, value,
+                           value[3], value[6:4], ctrl_tc));
+  endtask
+
   // descriptors of 1, 4 and 16 writes, random ones, the sparse 64-line descriptor, back-pressure and reordering
   task automatic test_traffic();
     rtt_min = 40.0;
@@ -1487,6 +1617,12 @@ module pascoite_ntb_tb;
     tx_ready_bursty = 1;
     cw_gaps_enabled = 1;
     cw_gap_percent = 10;
+
+    // No Snoop set and cleared while descriptors are under way
+    fields_stop = 0;
+    fork
+      field_changes(0, 0, 60, 400);
+    join_none
     for (int i = 0; i < 12 * scale / 100; i++) begin
       queue_writes_desc(1);
       queue_writes_desc(4);
@@ -1503,6 +1639,10 @@ module pascoite_ntb_tb;
     queue_desc(2, 0, 64, BE_SPARSE);
     queue_desc(3, 4096, 1, BE_FULL);
     wait_idle(40.0, "sparse descriptor");
+    stop_field_changes();
+    $display("descriptors whose writes carry both No Snoop values: %0d", model.no_snoop_mixed);
+    if (model.no_snoop_mixed == 0)
+      model.fail("bench: no descriptor had NO_SNOOP changed between its writes");
 
     // short descriptors back to back so that records are written while others retire
     tx_ready_percent = 100;
@@ -1526,9 +1666,44 @@ module pascoite_ntb_tb;
     for (int i = 0; i < 60 * scale / 100; i++)
       queue_writes_desc(chance(RNG_TEST, 50) ? 1 : 4);
     zero_line_after_interval();
+    write_closed_when_link_idle();
     finish_run();
   endtask
 
+  // The first line of a descriptor is taken while the link side holds TLPs, so its write stays open to be
+  // joined. Once the link side has sent everything, the write must go out with no further line.
+  task automatic write_closed_when_link_idle();
+    int window;
+    int offset;
+    wait_idle(20.0, "before a write closed by an idle link");
+    rtt_min = 100.0;
+    rtt_max = 100.0;
+    tx_ready_percent = 0;
+    tx_ready_bursty = 0;
+    queue_writes_desc(1);
+    while (cw_queue.size() > 0 || cw_offering)
+      core_tick();
+    wait_ns(50.0);
+    wait_room();
+    window = urange(RNG_TEST, 0, 7);
+    offset = urange(RNG_TEST, 0, 255) * 256;
+    queue_line(local_address(window, offset), 0, BE_FULL, 0, 0, -1);
+    while (cw_queue.size() > 0 || cw_offering)
+      core_tick();
+    wait_ns(50.0);
+    if (model.next_new_item == model.item_paddr.size())
+      model.fail("bench: the line taken while the link side was busy was sent at once");
+    tx_ready_percent = 100;
+    wait_ns(400.0);
+    if (model.next_new_item != model.item_paddr.size())
+      model.fail($sformatf("%0d DWs taken on cw are not on lk_tx 400 ns after the link side began to empty, with no line following",
+                           model.item_paddr.size() - model.next_new_item));
+    queue_line(local_address(window, offset + 64), 1, BE_FULL, 0, 0, -1);
+    next_id++;
+    descs_queued++;
+    wait_idle(20.0, "write closed by an idle link");
+  endtask
+
   // Descriptors whose last line has data in its first beat only. Where that beat leaves a write open, the
   // write's header ends the descriptor, otherwise an end marker does, and one final flush read follows either way.
   task automatic first_beat_last_lines();
@@ -1591,9 +1766,63 @@ module pascoite_ntb_tb;
       queue_random_desc();
     wait_idle(40.0, "late completion");
     reg_expect(REG_ERROR_STATUS, 0, 32'hFF, "ERROR_STATUS after reordered completions");
+    tc_change_at_empty_store();
     finish_run();
   endtask
 
+  // A new traffic class waits while a line's flush read is outstanding. Another descriptor follows at a step of
+  // one core_clk cycle past that read's completion, so that its first entry comes around the cycle in which the
+  // store empties. It is either a line that misses every window, whose flush read enters the store with no
+  // write before it, and a full line, or a line with data in its second beat only, a one-beat write whose header
+  // can be built in the cycle the store empties. Each entry must carry the class of the one before it.
+  task automatic tc_change_at_empty_store();
+    ntb_read read;
+    realtime due;
+    int window;
+    int offset;
+    beat_t beat;
+    logic [31:0] filler;
+    rtt_min = 200.0;
+    rtt_max = 200.0;
+    tx_ready_percent = 100;
+    for (int step = 0; step < 64; step++) begin
+      wait_idle(20.0, "traffic class change at an empty store");
+      wait_ns(100.0);
+      last_read = null;
+      random_line(window, offset);
+      queue_desc(window, offset, 1, BE_FULL);
+      wait (last_read != null);
+      read = last_read;
+      ctrl_tc = other_tc();
+      ctrl_write(1);
+      due = read.recv_time + rtt_min + (step % 32 - 8) * core_period;
+      while ($realtime < due)
+        core_tick();
+      if (step < 32) begin
+        queue_desc(10, offset, 1, BE_FULL);
+        queue_desc(window, (offset + 4096) % 65536, 1, BE_FULL);
+      end
+      else begin
+        for (int half = 0; half < 2; half++) begin
+          filler = rand32(RNG_FIELDS);
+          beat.data = {8{filler}};
+          beat.be = half == 0 ? 32'h0 : '1;
+          beat.addr = local_address(window, (offset + 4096 + 32 * half) % 65536);
+          beat.id = next_id;
+          beat.eod = half == 1;
+          beat.gap = 0;
+          beat.probe = 0;
+          beat.drop_after = -1;
+          cw_queue.push_back(beat);
+        end
+        next_id++;
+        descs_queued++;
+      end
+    end
+    wait_idle(20.0, "traffic class change at an empty store");
+    tc_in_use_idle("STATUS after traffic class changes at an empty store");
+  endtask
+
   // a sustained stream with some core resets at random points
   bit background_stop;
 
@@ -1628,6 +1857,8 @@ module pascoite_ntb_tb;
     repeat (4) @(posedge apb_clk);
     reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.QUIET after a core reset");
     reg_expect(REG_CPL_TIMEOUT, 256, 32'hFFFF, "CPL_TIMEOUT after a core reset");
+    reg_expect(REG_CTRL, 0, 32'h77, "CTRL after a core reset");
+    reg_expect(REG_STATUS, 0, 32'h70, "STATUS.TC_IN_USE after a core reset");
     wait_core(idle_cycles);
     if (idle_cycles > 0)
       reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.QUIET before CTRL.ENABLE is set");
@@ -1716,6 +1947,7 @@ module pascoite_ntb_tb;
     fork
       traffic_background();
     join_none
+    beats_at_ready_rise = 0;
     for (int r = 0; r < 3; r++) begin
       wait_ns(urange(RNG_TEST, 800, 2500));
       case (r)
@@ -1730,6 +1962,9 @@ module pascoite_ntb_tb;
           core_reset_now();
         end
       endcase
+
+      // the reset clears both fields, and the writes after it give another class
+      ctrl_tc = other_tc();
       // completions of reads issued before the reset arrive in the quiet time
       fork
         after_core_reset(1);
@@ -1744,6 +1979,9 @@ module pascoite_ntb_tb;
     end
     background_stop = 1;
     wait_idle(40.0, "core resets");
+    if (beats_at_ready_rise < 3)
+      model.fail($sformatf("bench: a beat was waiting when cw_ready rose after only %0d of 3 core resets under traffic",
+                           beats_at_ready_rise));
     slow_partner_after_core_reset();
     finish_run();
   endtask
@@ -1923,6 +2161,7 @@ module pascoite_ntb_tb;
         model.fail($sformatf("window %0d reads %h after apb resets, expected %h or one of %0d interrupted writes", w,
                              entry, shadow_table[w], shadow_possible[w].size()));
     end
+    reg_expect(REG_CTRL, ctrl_word(1), 32'h77, "CTRL after apb resets");
     finish_run();
   endtask
 
@@ -1996,6 +2235,8 @@ module pascoite_ntb_tb;
     wait_idle(40.0, "drops during replay");
     status_idle("STATUS when idle");
     drop_with_store_full();
+    traffic_class_change_waits();
+    replay_beyond_tags();
     finish_run();
   endtask
 
@@ -2025,6 +2266,100 @@ module pascoite_ntb_tb;
                            tx_start_latest, model.drop_start_edges));
   endtask
 
+  // A CTRL.TC write while the store holds entries. No TLP takes the new class before the store has emptied, a link
+  // drop meanwhile replays every header unchanged, and once the store is idle the new class is in use.
+  task automatic traffic_class_change_waits();
+    logic [31:0] value;
+    logic [2:0] old_tc;
+    int waits;
+    int changes;
+    int replays;
+    rtt_min = 700.0;
+    rtt_max = 700.0;
+    tx_ready_percent = 100;
+    background_stop = 0;
+    fork
+      traffic_background();
+    join_none
+    wait_ns(800.0);
+    old_tc = ctrl_tc;
+    ctrl_tc = other_tc();
+    waits = model.tc_waits;
+    changes = model.tc_changes;
+    replays = model.replays;
+    ctrl_write(1);
+    reg_expect(REG_CTRL, ctrl_word(1), 32'h77, "CTRL with a traffic class change waiting");
+    for (int k = 0; k < 2; k++) begin
+      reg_read(REG_STATUS, value);
+      if (value[31:16] == 0 || value[6:4] != old_tc)
+        model.fail($sformatf("STATUS %s reads %h: TC_IN_USE %0d with %0d entries held, expected TC_IN_USE %0d",
+                             k == 0 ? "with a traffic class change waiting" : "after a link drop during the wait",
+                             value, value[6:4], value[31:16], old_tc));
+      if (k == 0) begin
+        wait_ns(300.0);
+        set_link(0);
+        link_drops_expected++;
+        wait_ns(urange(RNG_FIELDS, 60, 200));
+        set_link(1);
+        wait_ns(1000.0);
+      end
+    end
+    background_stop = 1;
+    wait_idle(40.0, "traffic class change");
+    status_idle("STATUS after a traffic class change");
+    if (model.replays == replays)
+      model.fail("bench: no replay while a traffic class change waited");
+    if (model.tc_waits - waits < 20)
+      model.fail($sformatf("bench: only %0d TLPs went out with the old traffic class while the new one waited",
+                           model.tc_waits - waits));
+    for (int i = 0; i < 8; i++)
+      queue_writes_desc(1);
+    wait_idle(20.0, "traffic after a traffic class change");
+    if (model.tc_changes == changes)
+      model.fail("bench: no TLP took the new traffic class");
+    $display("traffic class change: %0d TLPs with the old class while the new one waited, %0d changes",
+             model.tc_waits - waits, model.tc_changes - changes);
+  endtask
+
+  // Descriptors without data give a store of flush reads only. The partner answers late, so the reads take every
+  // tag, and lines stop once one more read waits in the store. lk_up then falls, and the replay has one read more
+  // than there are tags. That last read has to wait for a tag, and no later read can prove its descriptor.
+  task automatic replay_beyond_tags();
+    int reads;
+    int tags;
+    realtime start;
+    bit saturated;
+    wait_idle(40.0, "before a replay with more flush reads than tags");
+    set_timeout(512);
+    rtt_min = 5000.0;
+    rtt_max = 5000.0;
+    tx_ready_percent = 100;
+    tags = model.flushes_seen;
+    reads = model.flushes_seen;
+    saturated = 0;
+    for (int i = 0; i < 200 && !saturated; i++) begin
+      queue_desc(urange(RNG_TEST, 0, 7), 64 * i, 1, BE_ZERO_LINE);
+      start = $realtime;
+      while ((cw_queue.size() > 0 || cw_offering) && $realtime - start < 200.0)
+        core_tick();
+      start = $realtime;
+      while (model.flushes_seen == reads && $realtime - start < 100.0)
+        core_tick();
+      saturated = model.flushes_seen == reads;
+      reads = model.flushes_seen;
+    end
+    tags = reads - tags;
+    if (!saturated || cw_queue.size() > 0 || cw_offering)
+      model.fail($sformatf("bench: flush reads did not stop at the tag count (%0d reads, lines still queued %0b)", tags,
+                           cw_queue.size() > 0 || cw_offering));
+    set_link(0);
+    link_drops_expected++;
+    wait_ns(100.0);
+    set_link(1);
+    wait_idle(40.0, "replay with more flush reads than tags");
+    $display("replay beyond the tags: %0d tags, %0d flush reads sent after the drop", tags, model.flushes_seen - reads);
+  endtask
+
   task automatic status_idle(string what);
     logic [31:0] value;
     wait_ns(50.0);
@@ -2033,6 +2368,8 @@ module pascoite_ntb_tb;
       model.fail($sformatf("%s reads %h: LINK_UP %0b REPLAY %0b QUIET %0b IDLE %0b epoch %0d entries %0d, expected link up, idle, epoch %0d",
                            what, value, value[0], value[1], value[2], value[3], value[10:8], value[31:16],
                            model.cur_epoch));
+    if (value[6:4] != ctrl_tc)
+      model.fail($sformatf("%s reads TC_IN_USE %0d with the store idle and CTRL.TC %0d", what, value[6:4], ctrl_tc));
   endtask
 
   // lk_up falls with the store full and lines waiting, then the replay runs with a fast partner
@@ -2077,7 +2414,8 @@ module pascoite_ntb_tb;
     error_percent = 15;
     tx_ready_percent = 90;
     reg_write(REG_IRQ_MASK, 32'h01);
-    reg_write(REG_CTRL, 3);
+    ctrl_irq = 1;
+    ctrl_write(1);
     if (apb_irq)
       model.fail("apb_irq is 1 with no error");
 
@@ -2177,12 +2515,23 @@ module pascoite_ntb_tb;
     join_none
     for (int k = 0; k < 5; k++) begin
       wait_ns(urange(RNG_TEST, 500, 1500));
+
+      // a new class waits through the time-out and its replay
+      ctrl_tc = other_tc();
+      ctrl_write(1);
       withhold_next = 1;
       wait_ns(1500.0);
       deliver_held(held.size());
     end
     background_stop = 1;
     wait_idle(40.0, "time-outs under traffic");
+    tc_in_use_idle("STATUS after time-outs with traffic class changes");
+    tc_change_procedure();
+    for (int i = 0; i < 8; i++)
+      queue_writes_desc(1);
+    wait_idle(20.0, "traffic after a traffic class change");
+    if (model.tc_changes == 0)
+      model.fail("bench: no TLP took a new traffic class");
     reg_read(REG_TIMEOUTS, value);
     if (value < withheld_count)
       model.fail($sformatf("TIMEOUTS reads %0d after %0d withheld completions", value, withheld_count));
@@ -2341,8 +2690,10 @@ module pascoite_ntb_tb;
     cw_gap_percent = 15;
     rx_gap_percent = 20;
     background_stop = 0;
+    fields_stop = 0;
     fork
       traffic_background();
+      field_changes(30, 25, 200, 900);
     join_none
     for (int k = 0; k < 10; k++) begin
       int pick;
@@ -2369,8 +2720,15 @@ module pascoite_ntb_tb;
       else
         tx_ready_percent = urange(RNG_TEST, 50, 100);
     end
+    stop_field_changes();
+    tc_change_procedure();
+    for (int i = 0; i < 4; i++)
+      queue_writes_desc(1);
     background_stop = 1;
     wait_idle(40.0, "mixed");
+    tc_in_use_idle("STATUS after mixed traffic");
+    if (model.tc_changes == 0)
+      model.fail("bench: no TLP took a new traffic class");
     if (injected_malformed > 0)
       reg_expect(REG_ERROR_STATUS, 32'h40, 32'h40, "ERROR_STATUS.MALFORMED");
     if (injected_unexpected > 0)
