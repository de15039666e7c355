diff --git a/rtl/ntb_regs.sv b/rtl/ntb_regs.sv
index 42e7c5d..4bded64 100644
--- a/rtl/ntb_regs.sv
+++ b/rtl/ntb_regs.sv
@@ -3,6 +3,7 @@ module ntb_regs
 (
   input  logic core_clk,
   input  logic core_rst_n,
+  input  logic reset_seen,
 
   // request from the APB interface, address and data held while reg_req is high
   input  logic reg_req,
@@ -38,6 +39,7 @@ module ntb_regs
   input  logic [EPOCH_BITS-1:0] st_epoch,
   input  logic [STORE_POS_BITS-1:0] st_store_count,
   input  logic [31:0] st_flush_data,
+  input  logic store_empty,
 
   // configuration
   output logic cfg_enable,
@@ -45,6 +47,8 @@ module ntb_regs
   output logic [ADDR_BITS-1:2] cfg_flush_addr,
   output logic [15:0] cfg_requester_id,
   output logic [15:0] cfg_cpl_timeout,
+  output logic cfg_no_snoop,
+  output logic [2:0] cfg_tc_in_use,
 
   // window table access
   output logic tbl_req,
@@ -102,6 +106,9 @@ module ntb_regs
   // registers
   logic ctrl_enable;
   logic ctrl_irq_enable;
+  logic ctrl_no_snoop;
+  logic [2:0] ctrl_traffic_class;
+  logic [2:0] tc_in_use;
   logic [5:0] window_log2;
   logic [31:2] flush_addr_low;
   logic [15:0] flush_addr_high;
@@ -204,6 +211,8 @@ module ntb_regs
     if (!core_rst_n) begin
       ctrl_enable <= 1'b0;
       ctrl_irq_enable <= 1'b0;
+      ctrl_no_snoop <= 1'b0;
+      ctrl_traffic_class <= 3'd0;
       window_log2 <= LOG2_MIN;
       flush_addr_low <= '0;
       flush_addr_high <= '0;
@@ -221,6 +230,8 @@ module ntb_regs
         ADDR_CTRL: begin
           ctrl_enable <= access_wdata[0];
           ctrl_irq_enable <= access_wdata[1];
+          ctrl_no_snoop <= access_wdata[2];
+          ctrl_traffic_class <= access_wdata[6:4];
         end
         ADDR_WINDOW_SIZE: begin
           if (access_wdata[5:0] < LOG2_MIN) begin
@@ -261,6 +272,15 @@ module ntb_regs
     end
   end
 
+  // traffic class in use, taken over only while the store is empty
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      tc_in_use <= 3'd0;
+    end else if (store_empty) begin
+      tc_in_use <= ctrl_traffic_class;
+    end
+  end
+
   // error status, an event in the cycle of its clear stays set
   assign error_event = {ev_id_sequence, ev_malformed, ev_unexpected, ev_stale,
                         ev_timeout, ev_cpl_error, ev_limit, ev_window_miss};
@@ -302,10 +322,10 @@ module ntb_regs
     read_value = '0;
     case (access_address)
       ADDR_CTRL: begin
-        read_value = {30'd0, ctrl_irq_enable, ctrl_enable};
+        read_value = {25'd0, ctrl_traffic_class, 1'b0, ctrl_no_snoop, ctrl_irq_enable, ctrl_enable};
       end
       ADDR_STATUS: begin
-        read_value = {6'd0, st_store_count, 5'd0, st_epoch, 4'd0, st_idle, st_quiet, st_replay, st_link_up};
+        read_value = {6'd0, st_store_count, 5'd0, st_epoch, 1'b0, tc_in_use, st_idle, st_quiet, st_replay, st_link_up};
       end
       ADDR_WINDOW_SIZE: begin
         read_value = {26'd0, window_log2};
@@ -376,5 +396,14 @@ module ntb_regs
   assign cfg_flush_addr = {flush_addr_high, flush_addr_low};
   assign cfg_requester_id = requester_id;
   assign cfg_cpl_timeout = cpl_timeout == '0 ? 16'd1 : cpl_timeout;
+  assign cfg_no_snoop = ctrl_no_snoop;
+  assign cfg_tc_in_use = tc_in_use;
+
+  // assertions
+  tc_in_use_changes_when_empty : assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
+    (tc_in_use == $past(tc_in_use)) || $past(store_empty));
+
+  tc_in_use_from_ctrl : assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
+    (tc_in_use == $past(tc_in_use)) || (tc_in_use == $past(ctrl_traffic_class)));
 
 endmodule
diff --git a/rtl/ntb_splitter.sv b/rtl/ntb_splitter.sv
index 1bc131d..f6c94d6 100644
--- a/rtl/ntb_splitter.sv
+++ b/rtl/ntb_splitter.sv
@@ -6,6 +6,7 @@ module ntb_splitter
   input  logic                    reset_seen,
 
   input  logic [15:0]             cfg_requester_id,
+  input  logic                    cfg_no_snoop,
   input  logic                    link_busy,
 
   input  logic                    tr_valid,
@@ -296,6 +297,7 @@ module ntb_splitter
     header = '0;
     header[31:29] = 3'b011;
     header[28:24] = 5'b00000;
+    header[12] = cfg_no_snoop;
     header[9:0] = {3'b000, write_length};
     header[63:48] = cfg_requester_id;
     header[47:40] = 8'h00;
diff --git a/rtl/ntb_store.sv b/rtl/ntb_store.sv
index 604bc85..8aa1a77 100644
--- a/rtl/ntb_store.sv
+++ b/rtl/ntb_store.sv
@@ -18,6 +18,7 @@ module ntb_store
   output logic                      flush_ready,
   input  logic [127:0]              flush_hdr,
   input  logic [DESC_ID_BITS:0]     flush_seq,
+  input  logic [2:0]                cfg_tc_in_use,
 
   input  logic [EPOCH_BITS-1:0]     epoch,
   input  logic                      link_drop,
@@ -49,6 +50,7 @@ module ntb_store
 
   output logic                      st_idle,
   output logic [STORE_POS_BITS-1:0] st_store_count,
+  output logic                      store_empty,
   output logic                      ev_flush
 );
 
@@ -190,6 +192,14 @@ module ntb_store
     return result;
   endfunction
 
+  // traffic class of a header or flush, taken as it enters the store
+  function automatic logic [127:0] with_class(input logic [127:0] header, input logic [2:0] traffic_class);
+    logic [127:0] result;
+    result = header;
+    result[22:20] = traffic_class;
+    return result;
+  endfunction
+
   // occupancy
   assign count = head_q - tail_q;
   assign free = STORE_POS_BITS'(STORE_ENTRIES) - count;
@@ -268,8 +278,8 @@ module ntb_store
   assign payload_pos = head_q + STORE_POS_BITS'(flush_valid) + STORE_POS_BITS'(entry_first);
   assign new_candidate = writable & (flush_valid | (entry_valid & item_header));
   assign new_pos = flush_valid ? head_q[STORE_INDEX_BITS-1:0] : open_pos_q[STORE_INDEX_BITS-1:0];
-  assign new_data = flush_valid ? {entry_meta(64'd0, 4'd0, 1'b1, flush_seq), flush_hdr}
-                                : {entry_meta(open_dwen_q, entry_beats, 1'b0, '0), entry_hdr};
+  assign new_data = flush_valid ? {entry_meta(64'd0, 4'd0, 1'b1, flush_seq), with_class(flush_hdr, cfg_tc_in_use)}
+                                : {entry_meta(open_dwen_q, entry_beats, 1'b0, '0), with_class(entry_hdr, cfg_tc_in_use)};
 
   assign side_drain = side_valid_q & !(payload_candidate & (payload_pos[0] == side_pos_q[0]));
   assign new_direct = new_candidate
@@ -546,11 +556,11 @@ module ntb_store
     end
 
     if (live && flush_valid) begin
-      hw_hdr <= with_tag(flush_hdr, tag);
+      hw_hdr <= with_tag(with_class(flush_hdr, cfg_tc_in_use), tag);
       hw_beats <= 4'd0;
       hw_epoch <= epoch;
     end else if (live && entry_valid && item_header) begin
-      hw_hdr <= entry_hdr;
+      hw_hdr <= with_class(entry_hdr, cfg_tc_in_use);
       hw_beats <= entry_beats;
       hw_epoch <= epoch;
     end else if (replay_active && read_valid_q && read_flush) begin
@@ -579,6 +589,10 @@ module ntb_store
     end
   end
 
+  // The traffic class in use may change only in a cycle in which the store and its side buffer hold nothing and
+  // take nothing, so that every entry held carries the class in use.
+  assign store_empty = (head_q == tail_q) & !side_valid_q & !payload_write & !new_write;
+
   // assertions
   assign prove_offset = prove_pos - tail_q;
   assign send_offset = send_q - tail_q;
@@ -598,6 +612,12 @@ module ntb_store
   header_closes_open_write : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
     !(item_take && item_header) || (open_valid_q && (entry_beats == open_beats_q)));
 
+  class_held_with_entries : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
+    (cfg_tc_in_use == $past(cfg_tc_in_use)) || $past(head_q == tail_q));
+
+  open_write_held : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
+    !open_valid_q || (head_q != tail_q));
+
   replay_reads_only_held_entries : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
     !read_issue || (send_offset < count));
 
diff --git a/rtl/pascoite_ntb.sv b/rtl/pascoite_ntb.sv
index 43d0a33..f697c07 100644
--- a/rtl/pascoite_ntb.sv
+++ b/rtl/pascoite_ntb.sv
@@ -220,6 +220,9 @@ module pascoite_ntb
   logic [ADDR_BITS-1:2] cfg_flush_addr;
   logic [15:0] cfg_requester_id;
   logic [15:0] cfg_cpl_timeout;
+  logic cfg_no_snoop;
+  logic [2:0] cfg_tc_in_use;
+  logic store_empty;
   logic st_replay;
   logic st_idle;
   logic [STORE_POS_BITS-1:0] st_store_count;
@@ -333,6 +336,7 @@ module pascoite_ntb
     .rst_n_sync(core_reset_n),
     .reset_seen(core_reset_seen),
     .cfg_requester_id(cfg_requester_id),
+    .cfg_no_snoop(cfg_no_snoop),
     .link_busy(link_busy),
     .tr_valid(tr_valid),
     .tr_ready(tr_ready),
@@ -398,6 +402,7 @@ module pascoite_ntb
     .flush_ready(flush_ready),
     .flush_hdr(flush_hdr),
     .flush_seq(flush_seq),
+    .cfg_tc_in_use(cfg_tc_in_use),
     .epoch(epoch),
     .link_drop(link_drop),
     .replay_start(replay_start),
@@ -424,6 +429,7 @@ module pascoite_ntb
     .hw_space(hw_space),
     .st_idle(st_idle),
     .st_store_count(st_store_count),
+    .store_empty(store_empty),
     .ev_flush(ev_flush)
   );
 
@@ -658,6 +664,7 @@ module pascoite_ntb
   ntb_regs u_regs (
     .core_clk(core_clk),
     .core_rst_n(core_reset_n),
+    .reset_seen(core_reset_seen),
     .reg_req(reg_req),
     .reg_write(reg_write),
     .reg_address(reg_address),
@@ -687,11 +694,14 @@ module pascoite_ntb
     .st_epoch(epoch),
     .st_store_count(st_store_count),
     .st_flush_data(st_flush_data),
+    .store_empty(store_empty),
     .cfg_enable(cfg_enable),
     .cfg_window_log2(cfg_window_log2),
     .cfg_flush_addr(cfg_flush_addr),
     .cfg_requester_id(cfg_requester_id),
     .cfg_cpl_timeout(cfg_cpl_timeout),
+    .cfg_no_snoop(cfg_no_snoop),
+    .cfg_tc_in_use(cfg_tc_in_use),
     .tbl_req(tbl_req),
     .tbl_write(tbl_write),
     .tbl_index(tbl_index),
