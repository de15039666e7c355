diff --git a/tb/ntb_ref_model.sv b/tb/ntb_ref_model.sv
index 37a92c7..c0d7a91 100644
--- a/tb/ntb_ref_model.sv
+++ b/tb/ntb_ref_model.sv
@@ -36,6 +36,9 @@ package ntb_ref_model_pkg;
   localparam int STORE_ENTRIES = 512;
   localparam int FLUSH_INTERVAL = 128;
 
+  // what the block must make of a TLP received on lk_rx
+  typedef enum int {RX_NONE, RX_COMPLETION, RX_MESSAGE, RX_MALFORMED} rx_class_t;
+
   class ntb_desc;
     int number;
     int id;
@@ -75,6 +78,7 @@ package ntb_ref_model_pkg;
     longint position;
     int entries_before;
     realtime freed_time = -1;
+    bit joined;
   endclass
 
   // a value written to CTRL, in effect from some time between begin_time and end_time (-1 while in flight)
@@ -82,6 +86,8 @@ package ntb_ref_model_pkg;
     logic [31:0] value;
     realtime begin_time;
     realtime end_time = -1;
+    realtime port_begin = -1;
+    realtime port_end = -1;
   endclass
 
   // a flush read as the partner received it
@@ -185,6 +191,34 @@ package ntb_ref_model_pkg;
     int reports;
     int reports_total;
 
+    // lines as taken on cw, by the times of their two beats
+    realtime line_first_time [int];
+    realtime line_second_time [int];
+
+    // CTRL.JOIN_OFF: lines sent while it applied and the first sends that held them, writes of one line that
+    // follow a joined write of the same descriptor and 256 B block directly, their line taken after a CTRL write
+    // that set it began, joined first sends, joined first sends of lines taken while it certainly did not apply,
+    // joined first sends of a line taken while it applied and presented after a write that cleared it began, and
+    // joined writes sent again while it applied
+    int join_off_lines;
+    int join_off_writes;
+    int join_off_closed;
+    int joined_writes;
+    int joined_unset;
+    int joined_after_clear;
+    int join_off_resent;
+    bit previous_joined;
+
+    // received TLPs as the block must judge them
+    bit rx_in_tlp;
+    bit rx_framing_error;
+    logic [127:0] rx_hdr;
+    int rx_completions;
+    int rx_messages;
+    int rx_malformed;
+    realtime rx_malformed_time = -1;
+    realtime malformed_clear_time = -1;
+
     function void fail(string text);
       errors++;
       if (errors <= max_errors)
@@ -229,6 +263,7 @@ package ntb_ref_model_pkg;
       line_half = 0;
       open_desc = -1;
       pending_cut = -1;
+      previous_joined = 0;
       send_ptr = 0;
       next_new_item = 0;
       next_final_desc = 0;
@@ -261,6 +296,8 @@ package ntb_ref_model_pkg;
       reset_value.value = 0;
       reset_value.begin_time = 0;
       reset_value.end_time = 0;
+      reset_value.port_begin = 0;
+      reset_value.port_end = 0;
       ctrl_versions.push_back(reset_value);
     endfunction
 
@@ -307,6 +344,8 @@ package ntb_ref_model_pkg;
       reset_value.value = 0;
       reset_value.begin_time = t;
       reset_value.end_time = t + 5 * core_period;
+      reset_value.port_begin = t;
+      reset_value.port_end = t + 5 * core_period;
       ctrl_versions.push_back(reset_value);
       for (int d = next_report; d < descs.size(); d++)
         if (!descs[d].reported && !descs[d].dropped) begin
@@ -328,6 +367,7 @@ package ntb_ref_model_pkg;
           fail("bench: eod on a first beat");
         line_half = 1;
         half_addr = addr;
+        line_first_time[line_count] = t;
         translate(addr, half_miss, half_limit, half_paddr);
         if (open_desc < 0) begin
           d = new();
@@ -351,6 +391,7 @@ package ntb_ref_model_pkg;
         end
         line_half = 0;
         lines_taken++;
+        line_second_time[line_count] = t;
         d = descs[open_desc];
         d.lines++;
         d.miss |= half_miss;
@@ -571,6 +612,155 @@ package ntb_ref_model_pkg;
       return 1;
     endfunction
 
+    // CTRL.JOIN_OFF is applied where writes are built. For a line whose first beat was taken at first, in a write
+    // presented on lk_tx at presented, it is 1 where a CTRL write with JOIN_OFF 1 had completed at the port before
+    // the first beat and no CTRL write with JOIN_OFF 0 and no core reset began before the write was presented, 0
+    // likewise for JOIN_OFF 0, and -1 where either value can apply.
+    function int join_off_state(realtime first, realtime presented);
+      int last;
+      bit value;
+      last = join_off_taken(first);
+      if (last < 0)
+        return -1;
+      value = ctrl_versions[last].value[3];
+      for (int k = last + 1; k < ctrl_versions.size(); k++)
+        if (ctrl_versions[k].port_begin < presented && ctrl_versions[k].value[3] != value)
+          return -1;
+      return value;
+    endfunction
+
+    // the last CTRL write completed at the port before t, or -1
+    function int join_off_taken(realtime t);
+      int last;
+      last = -1;
+      for (int k = 0; k < ctrl_versions.size(); k++)
+        if (ctrl_versions[k].port_end >= 0 && ctrl_versions[k].port_end < t)
+          last = k;
+      return last;
+    endfunction
+
+    function int line_join_off(int line, realtime presented);
+      return join_off_state(line_first_time[line], presented);
+    endfunction
+
+    // A first send that holds data of two or more lines is judged by the cycles in which its lines were taken on
+    // cw and the cycle in which it was presented on lk_tx. A line taken after a CTRL write that set JOIN_OFF had
+    // completed must be in writes of its own line, unless a CTRL write that clears it, or a core reset, began
+    // before the write was presented.
+    function void check_join(ntb_entry e, realtime presented);
+      int first_line;
+      int last_line;
+      int g;
+      int taken;
+      bit all_unset;
+      bit bound;
+      bit after_clear;
+      first_line = item_line[e.first_item];
+      last_line = item_line[e.first_item + e.count - 1];
+      e.joined = first_line != last_line;
+      all_unset = 1;
+      bound = 0;
+      after_clear = 0;
+      for (int line = first_line; line <= last_line; line++)
+        case (line_join_off(line, presented))
+          1: begin
+            join_off_lines++;
+            bound = 1;
+            if (e.joined)
+              fail($sformatf("MWr at %h of %0d DWs presented at %0.3f ns holds data of lines %0d to %0d, and line %0d was taken at %0.3f and %0.3f ns with CTRL.JOIN_OFF 1 (set by a CTRL write completed at %0.3f ns, %s)",
+                             {e.hdr[95:64], e.hdr[127:98], 2'b00}, e.count, presented, first_line, last_line, line,
+                             line_first_time[line], line_second_time.exists(line) ? line_second_time[line] : -1,
+                             join_off_set_time(line_first_time[line]), next_clear_text(line_first_time[line])));
+            all_unset = 0;
+          end
+          0: ;
+          default: begin
+            all_unset = 0;
+            taken = join_off_taken(line_first_time[line]);
+            if (taken >= 0 && ctrl_versions[taken].value[3])
+              after_clear = 1;
+          end
+        endcase
+      if (bound)
+        join_off_writes++;
+      if (e.joined) begin
+        joined_writes++;
+        if (all_unset)
+          joined_unset++;
+        if (after_clear)
+          joined_after_clear++;
+      end
+      g = e.first_item;
+      if (!e.joined && previous_joined && g > 0 && item_line[g-1] != item_line[g] && item_desc[g-1] == item_desc[g]
+          && item_paddr[g] == item_paddr[g-1] + 4 && item_paddr[g] % 256 != 0
+          && line_join_off(item_line[g], presented) != 0)
+        join_off_closed++;
+      previous_joined = e.joined;
+    endfunction
+
+    // completion time of the CTRL write that set JOIN_OFF in effect at t
+    function realtime join_off_set_time(realtime t);
+      realtime found;
+      found = -1;
+      foreach (ctrl_versions[k])
+        if (ctrl_versions[k].port_end >= 0 && ctrl_versions[k].port_end < t)
+          found = ctrl_versions[k].value[3] ? (found >= 0 ? found : ctrl_versions[k].port_end) : -1;
+      return found;
+    endfunction
+
+    // the first CTRL write or core reset that cleared JOIN_OFF after t
+    function string next_clear_text(realtime t);
+      foreach (ctrl_versions[k])
+        if (ctrl_versions[k].port_begin > t && !ctrl_versions[k].value[3])
+          return $sformatf("the next write clearing it began at %0.3f ns", ctrl_versions[k].port_begin);
+      return "and no write has cleared it since";
+    endfunction
+
+    // a beat taken on lk_rx; returns the class of the TLP at its last beat
+    function rx_class_t rx_beat(bit sop, bit eop, logic [127:0] hdr, realtime t);
+      logic [2:0] fmt;
+      logic [4:0] kind;
+      rx_class_t result;
+      if (!rx_in_tlp) begin
+        rx_framing_error = !sop;
+        rx_hdr = hdr;
+      end
+      else if (sop)
+        rx_framing_error = 1;
+      rx_in_tlp = !eop;
+      if (!eop)
+        return RX_NONE;
+      fmt = rx_hdr[31:29];
+      kind = rx_hdr[28:24];
+      if (rx_framing_error)
+        result = RX_MALFORMED;
+      else if (kind == 5'b01010 && fmt inside {3'b000, 3'b010} && rx_hdr[95:80] == requester_id)
+        result = RX_COMPLETION;
+      else if (kind[4:3] == 2'b10 && fmt inside {3'b001, 3'b011})
+        result = RX_MESSAGE;
+      else
+        result = RX_MALFORMED;
+      case (result)
+        RX_COMPLETION: rx_completions++;
+        RX_MESSAGE: rx_messages++;
+        default: begin
+          rx_malformed++;
+          rx_malformed_time = t;
+        end
+      endcase
+      return result;
+    endfunction
+
+    // a link reset ends the TLP being received
+    function void rx_reset();
+      rx_in_tlp = 0;
+    endfunction
+
+    // MALFORMED is expected once a malformed TLP has been taken since the bench last cleared the bit
+    function bit malformed_expected();
+      return rx_malformed_time >= 0 && rx_malformed_time > malformed_clear_time;
+    endfunction
+
     function void mark_sent(ntb_entry e);
       e.sends++;
       for (int g = e.first_item; g < e.first_item + e.count; g++) begin
@@ -830,8 +1020,11 @@ package ntb_ref_model_pkg;
           fail($sformatf("lk_tx replay: TLP %h is not store entry %0d (%h), due next", hdr, send_ptr, e.hdr));
           return null;
         end
-        if (!is_read)
+        if (!is_read) begin
           void'(write_matches(hdr, data, dwen, e.first_item, 1));
+          if (e.joined && join_off_state(t, t) == 1)
+            join_off_resent++;
+        end
         else begin
           if (e.sends > 0 && tag == e.tag)
             fail($sformatf("flush read re-issued with its old tag %h", tag));
@@ -895,6 +1088,7 @@ package ntb_ref_model_pkg;
         end
         cut_start = item_paddr[next_new_item];
         check_cut(next_new_item + e.count - 1);
+        check_join(e, offered - link_period);
         next_new_item += e.count;
         entries_since_flush += 1 + e.beats;
         if (entries_since_flush > max_entries_between_flushes)
diff --git a/tb/pascoite_ntb_tb.sv b/tb/pascoite_ntb_tb.sv
index 985f636..fcde088 100644
--- a/tb/pascoite_ntb_tb.sv
+++ b/tb/pascoite_ntb_tb.sv
@@ -120,9 +120,10 @@ module pascoite_ntb_tb;
   logic [2:0] ctrl_tc;
   bit ctrl_no_snoop = 1;
   bit ctrl_irq;
+  bit ctrl_join_off;
 
   // random numbers: one generator per process group, so stimulus does not move when another group draws more
-  int unsigned rng_state [7];
+  int unsigned rng_state [8];
 
   function automatic int unsigned rand32(int stream_index);
     int unsigned x;
@@ -149,6 +150,7 @@ module pascoite_ntb_tb;
   localparam int RNG_READY = 4;
   localparam int RNG_RECEIVE = 5;
   localparam int RNG_FIELDS = 6;
+  localparam int RNG_MESSAGE = 7;
 
   // plusargs and clocks
   initial begin
@@ -157,9 +159,9 @@ module pascoite_ntb_tb;
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("scale=%d", scale));
     four_state = $test$plusargs("four_state");
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 8; i++)
       rng_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 8; i++)
       void'(rand32(i));
     model = new();
     model.set_clocks(core_period, link_period);
@@ -245,6 +247,20 @@ module pascoite_ntb_tb;
     if (apb_cycles_in_reset > 4 && apb_pready)
       model.fail("apb_pready is 1 while the apb domain is in reset");
 
+  // With MALFORMED as the only enabled error, apb_irq may be 1 only once a malformed TLP has been taken since the
+  // bit was last cleared. A clear reaches apb_irq through the synchronizer of the apb domain.
+  bit irq_watch;
+  realtime irq_settle_until = -1;
+  bit irq_failed;
+
+  always @(posedge apb_clk) begin
+    if (irq_watch && apb_rst_n && apb_irq && !model.malformed_expected() && $realtime > irq_settle_until
+        && !irq_failed)
+      model.fail($sformatf("apb_irq is 1 with only MALFORMED enabled and no malformed TLP taken since %0.3f ns (%0d messages taken)",
+                           model.malformed_clear_time, model.rx_messages));
+    irq_failed = apb_irq && irq_watch && !model.malformed_expected();
+  end
+
   // control outputs never unknown once every domain has been reset
   always @(posedge core_clk)
     if (four_state && initial_reset_done)
@@ -556,6 +572,8 @@ module pascoite_ntb_tb;
     else $error("flush read on lk_tx is not a single beat with sop, eop and no lanes");
 
   // partner: completions on the receive side
+  // A received TLP as the partner sends it. no_sop leaves sop off its first beat, and sop_at sets sop again on a
+  // later beat, which then carries inner_hdr. meant is the class the bench means it to have.
   typedef struct {
     ntb_read read;
     logic [127:0] hdr;
@@ -563,6 +581,10 @@ module pascoite_ntb_tb;
     int beats;
     realtime due;
     bit stale;
+    bit no_sop;
+    int sop_at;
+    logic [127:0] inner_hdr;
+    rx_class_t meant;
   } completion_t;
 
   completion_t cpl_queue[$];
@@ -576,6 +598,7 @@ module pascoite_ntb_tb;
   ntb_read pair_first;
   realtime pair_time;
   int error_percent;
+  int message_percent;
   int withhold_next;
   bit hold_on_drop;
   bit hold_on_core_reset;
@@ -592,7 +615,12 @@ module pascoite_ntb_tb;
   logic [31:0] rx_filler;
   bit rx_offer_at_release;
   bit stale_at_release;
+  bit message_at_release;
+  int messages_at_release;
   bit lk_rx_ready_last;
+  int rx_ready_rise_messages;
+  int messages_taken;
+  int messages_in_replay;
   ntb_read cpl_handoff[$];
   int cpl_handoff_count;
 
@@ -628,6 +656,7 @@ module pascoite_ntb_tb;
     c.beats = 1;
     c.due = due;
     c.stale = 0;
+    c.meant = RX_COMPLETION;
     return c;
   endfunction
 
@@ -724,16 +753,95 @@ module pascoite_ntb_tb;
       return;
     end
     queue_completion(make_completion(read, due));
+    if (message_percent > 0 && chance(RNG_MESSAGE, message_percent))
+      queue_completion(make_message(due));
   endfunction
 
+  // Messages (release 2.1): Msg or MsgD, Type 10rrr, of one beat or several, with every other header bit drawn.
+  // Half of them carry REQUESTER_ID and the last flush tag in DW2, as its completion would.
+  function automatic logic [127:0] message_header(bit with_data);
+    logic [127:0] hdr;
+    for (int k = 0; k < 4; k++)
+      hdr[32*k +: 32] = rand32(RNG_MESSAGE);
+    hdr[31:29] = with_data ? 3'b011 : 3'b001;
+    hdr[28:27] = 2'b10;
+    if (chance(RNG_MESSAGE, 50)) begin
+      hdr[95:80] = model.requester_id;
+      if (last_read != null) begin
+        hdr[79:72] = 8'(last_read.tag);
+        hdr[23] = last_read.tag[9];
+        hdr[19] = last_read.tag[8];
+      end
+    end
+    return hdr;
+  endfunction
+
+  function automatic completion_t make_message(realtime due, int beats = 0);
+    completion_t c;
+    logic [31:0] filler;
+    bit with_data;
+    with_data = chance(RNG_MESSAGE, 50);
+    c.read = null;
+    c.hdr = message_header(with_data);
+    filler = rand32(RNG_MESSAGE);
+    c.data = {8{filler}};
+    c.beats = beats;
+    if (beats == 0)
+      c.beats = chance(RNG_MESSAGE, 50) ? 1 : 0;
+    if (c.beats == 0)
+      c.beats = urange(RNG_MESSAGE, 2, 4);
+    c.due = due;
+    c.stale = 0;
+    c.meant = RX_MESSAGE;
+    return c;
+  endfunction
+
+  task automatic queue_messages(int count);
+    for (int i = 0; i < count; i++)
+      queue_completion(make_message($realtime));
+  endtask
+
+  bit messages_stop;
+  bit messages_busy;
+
+  task automatic message_background(int gap_min, int gap_max);
+    messages_busy = 1;
+    while (!messages_stop) begin
+      wait_ns(urange(RNG_MESSAGE, gap_min, gap_max));
+      if (session_live)
+        queue_messages(urange(RNG_MESSAGE, 1, 3));
+    end
+    messages_busy = 0;
+  endtask
+
+  task automatic stop_messages();
+    messages_stop = 1;
+    while (messages_busy)
+      core_tick();
+  endtask
+
   always @(posedge link_clk) begin
+    rx_class_t taken_class;
     if (lk_rx_ready && !lk_rx_ready_last && lk_rx_valid && rx_offer_at_release) begin
       rx_ready_rise_takes++;
+      if (cpl_current.meant == RX_MESSAGE)
+        rx_ready_rise_messages++;
       rx_offer_at_release = 0;
     end
     lk_rx_ready_last = lk_rx_ready;
+    if (!link_rst_n)
+      model.rx_reset();
     if (lk_rx_valid && lk_rx_ready && link_rst_n) begin
+      taken_class = model.rx_beat(lk_rx_sop, lk_rx_eop, lk_rx_hdr, $realtime);
       if (lk_rx_eop) begin
+        if (cpl_current.meant != RX_NONE && taken_class != cpl_current.meant)
+          model.fail($sformatf("bench: a received TLP with header %h meant as %s is judged %s", cpl_current.hdr,
+                               cpl_current.meant.name(), taken_class.name()));
+        if (taken_class == RX_MESSAGE) begin
+          messages_taken++;
+          if (model.send_ptr < model.stream.size())
+            messages_in_replay++;
+        end
         cpl_active = 0;
         cpl_taken++;
         if (cpl_current.read != null) begin
@@ -762,17 +870,24 @@ module pascoite_ntb_tb;
       cpl_beat = 0;
     end
     lk_rx_valid = cpl_active;
-    lk_rx_sop = cpl_active && cpl_beat == 0;
+    lk_rx_sop = cpl_active && (cpl_beat == 0 ? !cpl_current.no_sop : cpl_beat == cpl_current.sop_at);
     lk_rx_eop = cpl_active && cpl_beat == cpl_current.beats - 1;
-    lk_rx_hdr = cpl_active && cpl_beat == 0 ? cpl_current.hdr : 128'h0;
+    lk_rx_hdr = 128'h0;
+    if (cpl_active && cpl_beat == 0)
+      lk_rx_hdr = cpl_current.hdr;
+    else if (cpl_active && cpl_beat == cpl_current.sop_at)
+      lk_rx_hdr = cpl_current.inner_hdr;
     // The filler of later beats is drawn in a branch of its own, because Verilator makes a replicated call in an
-    // arm of ?: even where that arm is not taken.
+    // arm of ?: even where that arm is not taken. Later beats of a message also carry a header field that is not
+    // to be read.
     lk_rx_data = 256'h0;
     if (cpl_active && cpl_beat == 0)
       lk_rx_data = cpl_current.data;
     else if (cpl_active) begin
       rx_filler = rand32(RNG_RECEIVE);
       lk_rx_data = {8{rx_filler}};
+      if (cpl_current.meant == RX_MESSAGE && cpl_beat != cpl_current.sop_at)
+        lk_rx_hdr = {4{rx_filler}};
     end
   end
 
@@ -790,6 +905,7 @@ module pascoite_ntb_tb;
     c.stale = 0;
     c.beats = 1;
     c.data = {8{rand32(RNG_DATA)}};
+    c.meant = kind < 2 ? RX_MALFORMED : RX_COMPLETION;
     case (kind)
       0: c.hdr = completion_header(urange(RNG_PARTNER, 0, 1023), 0, 1, model.requester_id ^ 16'h0101);
       1: begin
@@ -914,6 +1030,8 @@ module pascoite_ntb_tb;
     session_live = 0;
     model.drop_cause($realtime);
     drop_pending_completions(hold_on_drop);
+    // the partner does not go on with a TLP that the reset cut
+    cpl_active = 0;
     repeat (urange(RNG_TEST, 5, 30)) @(posedge link_clk);
     if (stale_at_release && held.size() > 0) begin
       completion_t c;
@@ -924,6 +1042,11 @@ module pascoite_ntb_tb;
       rx_offer_at_release = 1;
       stale_extra++;
     end
+    if (message_at_release) begin
+      cpl_queue.push_front(make_message(0));
+      rx_offer_at_release = 1;
+      messages_at_release++;
+    end
     #(urange(RNG_TEST, 0, 950) * 1ps);
     link_rst_n = 1;
     link_release_time = $realtime;
@@ -979,8 +1102,10 @@ module pascoite_ntb_tb;
     // A CTRL write takes effect once the request from its setup edge has passed the core side's synchronizer, and
     // before the acknowledge has passed the two stages back, so at least two apb_clk edges before apb_pready is seen.
     ctrl_written = null;
-    if (write && addr == REG_CTRL)
+    if (write && addr == REG_CTRL) begin
       ctrl_written = model.ctrl_write_begin(wdata, $realtime + core_period);
+      ctrl_written.port_begin = access_start;
+    end
     #(drive_skew);
     apb_penable = 1;
     waited = 0;
@@ -1002,6 +1127,8 @@ module pascoite_ntb_tb;
         break;
       end
     end
+    if (ctrl_written != null && !aborted && !error)
+      ctrl_written.port_end = $realtime;
     if (ctrl_written != null)
       model.ctrl_write_end(ctrl_written, $realtime - 2 * apb_period, !error);
     if (!aborted && waited != 3 && apb_wait_judged(access_start))
@@ -1148,7 +1275,7 @@ module pascoite_ntb_tb;
   endtask
 
   function automatic logic [31:0] ctrl_word(bit enable);
-    return {25'h0, ctrl_tc, 1'b0, ctrl_no_snoop, ctrl_irq, enable};
+    return {25'h0, ctrl_tc, ctrl_join_off, ctrl_no_snoop, ctrl_irq, enable};
   endfunction
 
   task automatic ctrl_write(bit enable);
@@ -1404,6 +1531,7 @@ module pascoite_ntb_tb;
 
   // counters and the end of a run
   bit check_counters = 1;
+  bit check_received;
   bit check_link_drops;
   int link_drops_expected;
   bit ending;
@@ -1459,6 +1587,8 @@ module pascoite_ntb_tb;
   task automatic finish_run();
     wait_idle(60.0, "end of run");
     model.final_check();
+    if (check_received)
+      malformed_check("ERROR_STATUS.MALFORMED at the end of the run");
     $display("fields: %0d traffic class changes, %0d TLPs with the old class while a new one waited, %0d descriptors with both No Snoop values",
              model.tc_changes, model.tc_waits, model.no_snoop_mixed);
     if (check_counters)
@@ -1554,13 +1684,17 @@ module pascoite_ntb_tb;
   bit fields_stop;
   bit fields_busy;
 
-  task automatic field_changes(int tc_percent, int procedure_percent, int gap_min, int gap_max);
+  task automatic field_changes(int tc_percent, int procedure_percent, int gap_min, int gap_max, int join_percent = 0);
     fields_busy = 1;
     while (!fields_stop) begin
       wait_ns(urange(RNG_FIELDS, gap_min, gap_max));
       if (fields_stop)
         break;
-      if (!chance(RNG_FIELDS, tc_percent)) begin
+      if (join_percent > 0 && chance(RNG_FIELDS, join_percent)) begin
+        ctrl_join_off = !ctrl_join_off;
+        ctrl_write(1);
+      end
+      else if (!chance(RNG_FIELDS, tc_percent)) begin
         ctrl_no_snoop = !ctrl_no_snoop;
         ctrl_write(1);
       end
@@ -1570,7 +1704,7 @@ module pascoite_ntb_tb;
         ctrl_tc = other_tc();
         ctrl_write(1);
       end
-      reg_expect(REG_CTRL, ctrl_word(1), 32'h77, "CTRL read back");
+      reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL read back");
     end
     fields_busy = 0;
   endtask
@@ -1660,6 +1794,12 @@ module pascoite_ntb_tb;
     end
     wait_idle(40.0, "short descriptors");
 
+    // JOIN_OFF under load, set and cleared behind a stalled partner, and its link use
+    join_off_changes();
+    join_off_behind_full_buffer();
+    join_off_cleared_behind_stall();
+    join_off_rate();
+
     // round trip above the limit: the block must stall cleanly
     rtt_min = 450.0;
     rtt_max = 450.0;
@@ -1857,7 +1997,7 @@ module pascoite_ntb_tb;
     repeat (4) @(posedge apb_clk);
     reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.QUIET after a core reset");
     reg_expect(REG_CPL_TIMEOUT, 256, 32'hFFFF, "CPL_TIMEOUT after a core reset");
-    reg_expect(REG_CTRL, 0, 32'h77, "CTRL after a core reset");
+    reg_expect(REG_CTRL, 0, 32'h7F, "CTRL after a core reset");
     reg_expect(REG_STATUS, 0, 32'h70, "STATUS.TC_IN_USE after a core reset");
     wait_core(idle_cycles);
     if (idle_cycles > 0)
@@ -1941,6 +2081,11 @@ module pascoite_ntb_tb;
     tx_ready_bursty = 1;
     core_resets_at_register_port();
     after_core_reset(1);
+
+    // JOIN_OFF goes to 0 at every core reset, and is set again after the first and the third
+    ctrl_join_off = 1;
+    ctrl_write(1);
+    reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL with JOIN_OFF set");
     hold_on_core_reset = 1;
     check_link_drops = 0;
     background_stop = 0;
@@ -1963,8 +2108,9 @@ module pascoite_ntb_tb;
         end
       endcase
 
-      // the reset clears both fields, and the writes after it give another class
+      // the reset clears the fields, and the writes after it give another class
       ctrl_tc = other_tc();
+      ctrl_join_off = r != 1;
       // completions of reads issued before the reset arrive in the quiet time
       fork
         after_core_reset(1);
@@ -2036,9 +2182,16 @@ module pascoite_ntb_tb;
     tx_ready_bursty = 1;
     hold_on_drop = 1;
     stale_at_release = 1;
+
+    // messages among the completions, and one offered as lk_rx_ready rises after each reset
+    irq_malformed_on();
+    message_percent = 20;
+    message_at_release = 1;
+    messages_stop = 0;
     background_stop = 0;
     fork
       traffic_background();
+      message_background(100, 400);
     join_none
     for (int r = 0; r < 5; r++) begin
       wait_ns(urange(RNG_TEST, 600, 1500));
@@ -2060,9 +2213,20 @@ module pascoite_ntb_tb;
       wait_ns(600.0);
       if (rx_offer_at_release)
         model.fail("the completion offered when lk_rx_ready rose after a link reset was not taken");
+      if (rx_ready_rise_messages != messages_at_release)
+        model.fail($sformatf("%0d of %0d messages offered when lk_rx_ready rose after a link reset were taken in that cycle",
+                             rx_ready_rise_messages, messages_at_release));
     end
     background_stop = 1;
+    stop_messages();
+    message_percent = 0;
+    message_at_release = 0;
     wait_idle(40.0, "link resets");
+    $display("messages: %0d taken, %0d of them as lk_rx_ready rose after a link reset", messages_taken,
+             rx_ready_rise_messages);
+    if (messages_taken < 20)
+      model.fail($sformatf("bench: only %0d messages taken in link resets under traffic", messages_taken));
+    messages_leave_no_trace(12);
     reg_read(REG_LINK_DROPS, value);
     if (value < 5)
       model.fail($sformatf("LINK_DROPS reads %0d after 5 link resets", value));
@@ -2095,6 +2259,10 @@ module pascoite_ntb_tb;
     for (int w = 0; w < 128; w++)
       shadow_table[w] = model.window_table[w];
 
+    // JOIN_OFF stays set through every apb reset
+    ctrl_join_off = 1;
+    ctrl_write(1);
+
     background_stop = 0;
     fork
       traffic_background();
@@ -2161,7 +2329,7 @@ module pascoite_ntb_tb;
         model.fail($sformatf("window %0d reads %h after apb resets, expected %h or one of %0d interrupted writes", w,
                              entry, shadow_table[w], shadow_possible[w].size()));
     end
-    reg_expect(REG_CTRL, ctrl_word(1), 32'h77, "CTRL after apb resets");
+    reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL after apb resets");
     finish_run();
   endtask
 
@@ -2176,6 +2344,7 @@ module pascoite_ntb_tb;
     tx_ready_percent = 100;
     check_link_drops = 1;
     configure(0);
+    irq_malformed_on();
     for (int k = 0; k < 10; k++) begin
       // a drop k link cycles into a 256 B write
       arm_write_trigger(0, k);
@@ -2203,8 +2372,10 @@ module pascoite_ntb_tb;
     end
     queued_writes_at_drop();
 
-    // drops during replay under traffic, completions held and delivered after their index was taken again
+    // drops during replay under traffic, completions held and delivered after their index was taken again, and
+    // messages among them
     hold_on_drop = 1;
+    message_percent = 25;
     background_stop = 0;
     fork
       traffic_background();
@@ -2217,6 +2388,9 @@ module pascoite_ntb_tb;
       wait_ns(urange(RNG_TEST, 60, 200));
       replays = model.replays;
       set_link(1);
+      fork
+        messages_at_replay(replays);
+      join_none
       if (k % 2 == 0) begin
         while (model.replays == replays && $realtime - lk_down_time < 2000.0)
           link_tick();
@@ -2232,8 +2406,13 @@ module pascoite_ntb_tb;
     end
     hold_on_drop = 0;
     background_stop = 1;
+    message_percent = 0;
     wait_idle(40.0, "drops during replay");
     status_idle("STATUS when idle");
+    $display("messages: %0d taken, %0d of them while a replay was under way", messages_taken, messages_in_replay);
+    if (messages_in_replay == 0)
+      model.fail("bench: no message was taken while a replay was under way");
+    join_off_at_drop();
     drop_with_store_full();
     traffic_class_change_waits();
     replay_beyond_tags();
@@ -2288,7 +2467,7 @@ module pascoite_ntb_tb;
     changes = model.tc_changes;
     replays = model.replays;
     ctrl_write(1);
-    reg_expect(REG_CTRL, ctrl_word(1), 32'h77, "CTRL with a traffic class change waiting");
+    reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL with a traffic class change waiting");
     for (int k = 0; k < 2; k++) begin
       reg_read(REG_STATUS, value);
       if (value[31:16] == 0 || value[6:4] != old_tc)
@@ -2689,11 +2868,15 @@ module pascoite_ntb_tb;
     cw_gaps_enabled = 1;
     cw_gap_percent = 15;
     rx_gap_percent = 20;
+    irq_malformed_on();
+    message_percent = 15;
+    messages_stop = 0;
     background_stop = 0;
     fields_stop = 0;
     fork
       traffic_background();
-      field_changes(30, 25, 200, 900);
+      field_changes(30, 25, 200, 900, 25);
+      message_background(200, 800);
     join_none
     for (int k = 0; k < 10; k++) begin
       int pick;
@@ -2721,6 +2904,8 @@ module pascoite_ntb_tb;
         tx_ready_percent = urange(RNG_TEST, 50, 100);
     end
     stop_field_changes();
+    stop_messages();
+    message_percent = 0;
     tc_change_procedure();
     for (int i = 0; i < 4; i++)
       queue_writes_desc(1);
@@ -2729,13 +2914,407 @@ module pascoite_ntb_tb;
     tc_in_use_idle("STATUS after mixed traffic");
     if (model.tc_changes == 0)
       model.fail("bench: no TLP took a new traffic class");
-    if (injected_malformed > 0)
-      reg_expect(REG_ERROR_STATUS, 32'h40, 32'h40, "ERROR_STATUS.MALFORMED");
+    malformed_check("ERROR_STATUS.MALFORMED after mixed traffic");
     if (injected_unexpected > 0)
       reg_expect(REG_ERROR_STATUS, 32'h20, 32'h20, "ERROR_STATUS.UNEXPECTED");
+    $display("messages: %0d taken, %0d malformed TLPs, %0d lines sent with JOIN_OFF 1", messages_taken,
+             model.rx_malformed, model.join_off_lines);
+    received_classes();
     finish_run();
   endtask
 
+  // received TLPs (release 2.1)
+
+  // MALFORMED as the only enabled error, with the interrupt on
+  task automatic irq_malformed_on();
+    reg_write(REG_IRQ_MASK, 32'h40);
+    ctrl_irq = 1;
+    ctrl_write(1);
+    irq_watch = 1;
+    check_received = 1;
+  endtask
+
+  // ERROR_STATUS.MALFORMED and apb_irq against the TLPs taken on lk_rx
+  task automatic malformed_check(string what);
+    logic [31:0] value;
+    bit expected;
+    wait_ns(60.0);
+    expected = model.malformed_expected();
+    reg_read(REG_ERROR_STATUS, value);
+    if (value[6] != expected)
+      model.fail($sformatf("%s: ERROR_STATUS reads %h, MALFORMED %0b expected after %0d malformed TLPs and %0d messages taken",
+                           what, value, expected, model.rx_malformed, model.rx_messages));
+    if (irq_watch && apb_irq != expected)
+      model.fail($sformatf("%s: apb_irq is %0b with MALFORMED enabled, %0b expected", what, apb_irq, expected));
+  endtask
+
+  task automatic clear_malformed(string what);
+    reg_write(REG_ERROR_STATUS, 32'h40);
+    model.malformed_clear_time = $realtime;
+    irq_settle_until = $realtime + 4 * apb_period;
+    malformed_check(what);
+  endtask
+
+  // the counters, ERROR_STATUS, STATUS and FLUSH_DATA of an idle block
+  localparam int SNAPSHOT_REGISTERS = 10;
+
+  task automatic read_snapshot(output logic [31:0] values [SNAPSHOT_REGISTERS]);
+    logic [11:0] addresses [SNAPSHOT_REGISTERS] = '{REG_LINES, REG_WRITES, REG_FLUSHES, REG_DONE, REG_STALE,
+                                                   REG_TIMEOUTS, REG_LINK_DROPS, REG_ERROR_STATUS, REG_STATUS,
+                                                   REG_FLUSH_DATA};
+    foreach (addresses[i])
+      reg_read(addresses[i], values[i]);
+  endtask
+
+  function automatic void compare_snapshot(logic [31:0] earlier [SNAPSHOT_REGISTERS],
+                                           logic [31:0] later [SNAPSHOT_REGISTERS], string what);
+    string names [SNAPSHOT_REGISTERS] = '{"LINES", "WRITES", "FLUSHES", "DONE", "STALE", "TIMEOUTS", "LINK_DROPS",
+                                          "ERROR_STATUS", "STATUS", "FLUSH_DATA"};
+    foreach (earlier[i])
+      if (later[i] !== earlier[i])
+        model.fail($sformatf("%s: %s reads %h, %h before", what, names[i], later[i], earlier[i]));
+  endfunction
+
+  task automatic wait_received(string what);
+    realtime start;
+    start = $realtime;
+    while ((cpl_queue.size() > 0 || cpl_active) && $realtime - start < 2000.0)
+      link_tick();
+    if (cpl_queue.size() > 0 || cpl_active)
+      model.fail($sformatf("%s: lk_rx still holds a TLP after 2 us", what));
+  endtask
+
+  // messages of one to four beats in an idle block leave every counter and status register as it was, with
+  // MALFORMED cleared before them
+  task automatic messages_leave_no_trace(int count);
+    logic [31:0] earlier [SNAPSHOT_REGISTERS];
+    logic [31:0] later [SNAPSHOT_REGISTERS];
+    int taken;
+    wait_idle(40.0, "before messages in an idle block");
+    wait_reads_answered(2.0, "before messages in an idle block");
+    clear_malformed("MALFORMED cleared before messages in an idle block");
+    read_snapshot(earlier);
+    taken = messages_taken;
+    for (int i = 0; i < count; i++)
+      queue_completion(make_message($realtime, i % 4 + 1));
+    wait_received("messages in an idle block");
+    wait_ns(100.0);
+    read_snapshot(later);
+    compare_snapshot(earlier, later, $sformatf("%0d messages in an idle block", count));
+    if (messages_taken - taken != count)
+      model.fail($sformatf("bench: %0d of %0d messages in an idle block were taken", messages_taken - taken, count));
+  endtask
+
+  // one received TLP of each kind: messages, messages with a framing error, and TLPs whose Fmt or Type is one
+  // step from a message's
+  function automatic completion_t received_case(int index);
+    completion_t c;
+    logic [127:0] hdr;
+    c = make_message($realtime, index % 3 + 1);
+    hdr = c.hdr;
+    case (index)
+      0: begin
+        hdr[31:29] = 3'b001;
+        c.beats = 1;
+      end
+      1: begin
+        hdr[31:29] = 3'b011;
+        c.beats = 1;
+      end
+      2: begin
+        hdr[31:29] = 3'b001;
+        c.beats = 3;
+      end
+      3: begin
+        hdr[31:29] = 3'b011;
+        c.beats = 4;
+      end
+      // framing errors
+      4: begin
+        c.no_sop = 1;
+        c.beats = 1;
+      end
+      5: begin
+        c.no_sop = 1;
+        c.beats = 3;
+      end
+      6: begin
+        c.beats = 3;
+        c.sop_at = 1;
+        c.inner_hdr = message_header(1);
+      end
+      7: begin
+        c.beats = 2;
+        c.sop_at = 1;
+        c.inner_hdr = message_header(0);
+      end
+      // Fmt or Type of other TLPs
+      8: hdr[31:29] = 3'b000;
+      9: hdr[31:29] = 3'b010;
+      10: hdr[31:29] = 3'b101;
+      11: hdr[31:29] = 3'b111;
+      12: hdr[28:27] = 2'b11;
+      13: hdr[28:27] = 2'b00;
+      14: hdr[28:24] = 5'b01010;
+      15: hdr[31:24] = 8'b011_00000;
+      default: hdr = completion_header(urange(RNG_MESSAGE, 0, 1023), 0, 1, model.requester_id ^ 16'h8000);
+    endcase
+    c.hdr = hdr;
+    c.meant = index < 4 ? RX_MESSAGE : RX_MALFORMED;
+    return c;
+  endfunction
+
+  localparam int RECEIVED_CASES = 17;
+
+  // Each case alone in an idle block, MALFORMED cleared before it: a message leaves MALFORMED and apb_irq at 0,
+  // every other case sets both. The last pair is a message with a framing error directly followed by a message.
+  task automatic received_classes();
+    logic [31:0] earlier [SNAPSHOT_REGISTERS];
+    logic [31:0] later [SNAPSHOT_REGISTERS];
+    completion_t c;
+    string framing;
+    wait_idle(40.0, "before single received TLPs");
+    wait_reads_answered(2.0, "before single received TLPs");
+    clear_malformed("MALFORMED cleared before single received TLPs");
+    read_snapshot(earlier);
+    for (int i = 0; i <= RECEIVED_CASES; i++) begin
+      c = received_case(i < RECEIVED_CASES ? i : 5);
+      queue_completion(c);
+      if (i == RECEIVED_CASES)
+        queue_completion(make_message($realtime));
+      wait_received("single received TLPs");
+      framing = "";
+      if (c.no_sop)
+        framing = ", no sop";
+      else if (c.sop_at > 0)
+        framing = ", sop inside";
+      malformed_check($sformatf("received TLP %0d (%s, Fmt %b Type %b, %0d beats%s)", i, c.meant.name(),
+                                c.hdr[31:29], c.hdr[28:24], c.beats, framing));
+      if (model.malformed_expected())
+        clear_malformed($sformatf("MALFORMED cleared after received TLP %0d", i));
+    end
+    read_snapshot(later);
+    compare_snapshot(earlier, later, "single received TLPs");
+  endtask
+
+  // messages offered once the replay after a drop has started
+  task automatic messages_at_replay(int replays);
+    realtime start;
+    start = $realtime;
+    while (model.replays == replays && $realtime - start < 2000.0)
+      link_tick();
+    if (model.replays != replays)
+      queue_messages(urange(RNG_MESSAGE, 2, 4));
+  endtask
+
+  // CTRL.JOIN_OFF (release 2.1)
+
+  task automatic join_off_background();
+    while (!background_stop)
+      queue_writes_desc(chance(RNG_TEST, 50) ? 4 : 16);
+  endtask
+
+  // JOIN_OFF set and cleared under load while lines are being joined: no write holds two lines taken after the
+  // set, and after the clear lines are joined again
+  task automatic join_off_changes();
+    int closed;
+    int joined;
+    wait_idle(40.0, "before JOIN_OFF changes");
+    rtt_min = 100.0;
+    rtt_max = 300.0;
+    tx_ready_percent = 70;
+    tx_ready_bursty = 1;
+    cw_gaps_enabled = 0;
+    closed = model.join_off_closed;
+    background_stop = 0;
+    fork
+      join_off_background();
+    join_none
+    for (int k = 0; k < 3; k++) begin
+      wait_ns(urange(RNG_FIELDS, 500, 1000));
+      ctrl_join_off = 1;
+      ctrl_write(1);
+      reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL with JOIN_OFF set");
+      wait_ns(urange(RNG_FIELDS, 500, 1000));
+      ctrl_join_off = 0;
+      ctrl_write(1);
+      joined = model.joined_unset;
+      wait_ns(800.0);
+      if (model.joined_unset == joined)
+        model.fail("no write joined two lines in 800 ns under load after JOIN_OFF was cleared");
+    end
+    background_stop = 1;
+    wait_idle(40.0, "JOIN_OFF changes");
+    $display("JOIN_OFF under load: %0d lines sent with JOIN_OFF 1, %0d of them next to an open joined write, %0d joined writes",
+             model.join_off_lines, model.join_off_closed - closed, model.joined_writes);
+    if (model.join_off_closed == closed)
+      model.fail("bench: JOIN_OFF never took effect with a joined write open");
+    tx_ready_percent = 100;
+    tx_ready_bursty = 0;
+  endtask
+
+  // A joined write whose last line has ended waits behind a full output buffer while the partner takes nothing,
+  // and the next line of its descriptor is taken after the CTRL write that sets JOIN_OFF. That line must start a
+  // write of its own. The number of lines before it steps through the fill level at which the write path stops.
+  task automatic join_off_behind_full_buffer();
+    int window;
+    int offset;
+    rtt_min = 40.0;
+    rtt_max = 60.0;
+    tx_ready_bursty = 0;
+    for (int lines = 28; lines < 40; lines++) begin
+      wait_idle(20.0, "before JOIN_OFF behind a full buffer");
+      wait_room();
+      tx_ready_percent = 0;
+      window = urange(RNG_FIELDS, 0, 7);
+      offset = urange(RNG_FIELDS, 0, 14) * 4096;
+      for (int i = 0; i < lines; i++)
+        queue_line(local_address(window, offset + 64 * i), 0, BE_FULL, 0, 0, -1);
+      wait_ns(400.0);
+      ctrl_join_off = 1;
+      ctrl_write(1);
+      queue_line(local_address(window, offset + 64 * lines), 1, BE_FULL, 0, 0, -1);
+      next_id++;
+      descs_queued++;
+      wait_ns(60.0);
+      tx_ready_percent = 100;
+      wait_idle(20.0, "JOIN_OFF behind a full buffer");
+      ctrl_join_off = 0;
+      ctrl_write(1);
+    end
+  endtask
+
+  // A descriptor larger than the store is given with JOIN_OFF 1 behind a partner that takes nothing, so that the
+  // store fills, and the partner then takes a quarter of the beats, so that writes go out and lines wait in the
+  // write path and on cw while the CTRL write that clears JOIN_OFF is made. Every write presented on lk_tx before
+  // that write began holds one line. Joining resumes after it: lines taken once it has completed are joined while
+  // the link side drains, and writes presented after it began may also join lines taken while JOIN_OFF was 1.
+  task automatic join_off_cleared_behind_stall();
+    int window;
+    int offset;
+    int bound;
+    int joined;
+    int after_clear;
+    rtt_min = 40.0;
+    rtt_max = 60.0;
+    tx_ready_bursty = 0;
+    for (int k = 0; k < 2; k++) begin
+      wait_idle(20.0, "before JOIN_OFF cleared behind a stalled partner");
+      ctrl_join_off = 1;
+      ctrl_write(1);
+      wait_room();
+      tx_ready_percent = 0;
+      bound = model.join_off_writes;
+      joined = model.joined_unset;
+      after_clear = model.joined_after_clear;
+      window = urange(RNG_FIELDS, 0, 7);
+      offset = urange(RNG_FIELDS, 0, 3) * 4096;
+      for (int i = 0; i < 192; i++)
+        queue_line(local_address(window, offset + 64 * i), i == 191, BE_FULL, 0, 0, -1);
+      next_id++;
+      descs_queued++;
+      wait_ns(300.0);
+      tx_ready_percent = 25;
+      wait_ns(400.0);
+      ctrl_join_off = 0;
+      ctrl_write(1);
+      wait_ns(60.0);
+      tx_ready_percent = 100;
+      wait_idle(20.0, "JOIN_OFF cleared behind a stalled partner");
+      $display("JOIN_OFF cleared behind a stalled partner: %0d writes of one line presented before the clear began, %0d joined writes of lines taken after it, %0d of lines taken with JOIN_OFF 1",
+               model.join_off_writes - bound, model.joined_unset - joined, model.joined_after_clear - after_clear);
+      if (model.join_off_writes == bound)
+        model.fail("bench: no write of a line taken with JOIN_OFF 1 was presented before the CTRL write that cleared it began");
+      if (model.joined_unset == joined)
+        model.fail("no write joined two lines taken after JOIN_OFF was cleared behind a stalled partner, with the link side draining");
+    end
+  endtask
+
+  // Link use of 256 B descriptors with JOIN_OFF 1. Each leaves as four writes of one line, and the payload beats
+  // per link cycle are printed beside the workload's figure.
+  task automatic join_off_rate();
+    int first;
+    int last;
+    int writes;
+    int descs;
+    real pct;
+    wait_idle(40.0, "before 256 B descriptors with JOIN_OFF 1");
+    rtt_min = 260.0;
+    rtt_max = 260.0;
+    tx_ready_percent = 100;
+    tx_ready_bursty = 0;
+    cw_gaps_enabled = 0;
+    ctrl_join_off = 1;
+    ctrl_write(1);
+    writes = model.writes_first;
+    descs = 70 * scale / 100;
+    mark_cycle.delete();
+    mark_beats.delete();
+    marks_enabled = 1;
+    for (int d = 0; d < descs; d++)
+      queue_writes_desc(1);
+    wait_idle(40.0, "256 B descriptors with JOIN_OFF 1");
+    marks_enabled = 0;
+    if (model.writes_first - writes != 4 * descs)
+      model.fail($sformatf("%0d descriptors of 256 B with JOIN_OFF 1 left as %0d writes, expected 4 each", descs,
+                           model.writes_first - writes));
+    first = mark_cycle.size() / 4;
+    last = mark_cycle.size() - 1 - mark_cycle.size() / 10;
+    if (last - first < 4)
+      model.fail("bench: window of 256 B descriptors with JOIN_OFF 1 too short");
+    else begin
+      pct = 100.0 * real'(mark_beats[last] - mark_beats[first]) / real'(mark_cycle[last] - mark_cycle[first]);
+      $display("sustained 256 B descriptors with JOIN_OFF 1: %0d payload beats in %0d link cycles, %0.2f%%",
+               mark_beats[last] - mark_beats[first], mark_cycle[last] - mark_cycle[first], pct);
+    end
+    ctrl_join_off = 0;
+    ctrl_write(1);
+  endtask
+
+  // Joined writes are held in the store when JOIN_OFF is set, during a drop and just before one. The replay sends
+  // them as they were stored, and lines taken after the CTRL write go unjoined.
+  task automatic join_off_at_drop();
+    int resent;
+    rtt_min = 250.0;
+    rtt_max = 250.0;
+    tx_ready_percent = 100;
+    tx_ready_bursty = 0;
+    for (int k = 0; k < 2; k++) begin
+      resent = model.join_off_resent;
+      background_stop = 0;
+      fork
+        join_off_background();
+      join_none
+      wait_ns(urange(RNG_FIELDS, 800, 1200));
+      if (k == 0) begin
+        set_link(0);
+        link_drops_expected++;
+        wait_ns(urange(RNG_FIELDS, 60, 150));
+        ctrl_join_off = 1;
+        ctrl_write(1);
+        set_link(1);
+      end
+      else begin
+        ctrl_join_off = 1;
+        ctrl_write(1);
+        wait_ns(urange(RNG_FIELDS, 0, 100));
+        set_link(0);
+        link_drops_expected++;
+        wait_ns(urange(RNG_FIELDS, 60, 150));
+        set_link(1);
+      end
+      wait_ns(1000.0);
+      background_stop = 1;
+      wait_idle(40.0, "JOIN_OFF set at a link drop");
+      $display("JOIN_OFF set %s a link drop: %0d joined writes sent again after it", k == 0 ? "during" : "before",
+               model.join_off_resent - resent);
+      if (model.join_off_resent == resent)
+        model.fail("bench: no joined write was sent again after JOIN_OFF was set");
+      ctrl_join_off = 0;
+      ctrl_write(1);
+    end
+  endtask
+
   initial begin : main
     #0.5;
     $display("run %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
