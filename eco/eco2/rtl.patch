diff --git a/rtl/ntb_link_rx.sv b/rtl/ntb_link_rx.sv
index a636a3b..8bcb32a 100644
--- a/rtl/ntb_link_rx.sv
+++ b/rtl/ntb_link_rx.sv
@@ -18,7 +18,7 @@ module ntb_link_rx
   /* verilator lint_on UNUSEDSIGNAL */
 
   // completion FIFO write side
-  output logic write_valid,
+  output logic write_push,
   output logic write_is_cpl,
   output logic [15:0] write_requester,
   output logic [TAG_BITS-1:0] write_tag,
@@ -29,11 +29,14 @@ module ntb_link_rx
 );
 
   logic ready;
+  logic write_valid;
+  logic write_is_msg;
   logic accept;
   logic in_tlp;
   logic starts;
   logic framing_error;
   logic decoded_cpl;
+  logic decoded_msg;
   logic summary_clk;
 
   // header fields
@@ -43,6 +46,7 @@ module ntb_link_rx
   assign format = lk_rx_hdr[31:29];
   assign kind = lk_rx_hdr[28:24];
   assign decoded_cpl = kind == 5'b01010 && (format == 3'b000 || format == 3'b010);
+  assign decoded_msg = kind[4:3] == 2'b10 && (format == 3'b001 || format == 3'b011);
 
   // a beat outside a TLP opens one; without sop, or with sop inside a TLP, that TLP is malformed
   assign accept = lk_rx_valid && lk_rx_ready;
@@ -82,10 +86,14 @@ module ntb_link_rx
 
   always_ff @(posedge summary_clk) begin
     write_is_cpl <= decoded_cpl && !framing_error;
+    write_is_msg <= decoded_msg && !framing_error;
     write_requester <= lk_rx_hdr[95:80];
     write_tag <= {lk_rx_hdr[23], lk_rx_hdr[19], lk_rx_hdr[79:72]};
     write_status <= lk_rx_hdr[47:45];
     write_dw0 <= lk_rx_data[31:0];
   end
 
+  // a well-framed message leaves no entry
+  assign write_push = write_valid && !write_is_msg;
+
 endmodule
diff --git a/rtl/ntb_regs.sv b/rtl/ntb_regs.sv
index 97be9a0..80179e8 100644
--- a/rtl/ntb_regs.sv
+++ b/rtl/ntb_regs.sv
@@ -48,6 +48,7 @@ module ntb_regs
   output logic [15:0] cfg_requester_id,
   output logic [15:0] cfg_cpl_timeout,
   output logic cfg_no_snoop,
+  output logic cfg_join_off,
   output logic [2:0] cfg_tc_in_use,
 
   // window table access
@@ -107,6 +108,7 @@ module ntb_regs
   logic ctrl_enable;
   logic ctrl_irq_enable;
   logic ctrl_no_snoop;
+  logic ctrl_join_off;
   logic [2:0] ctrl_traffic_class;
   logic [2:0] tc_in_use;
   logic [5:0] window_log2;
@@ -212,6 +214,7 @@ module ntb_regs
       ctrl_enable <= 1'b0;
       ctrl_irq_enable <= 1'b0;
       ctrl_no_snoop <= 1'b0;
+      ctrl_join_off <= 1'b0;
       ctrl_traffic_class <= 3'd0;
       window_log2 <= LOG2_MIN;
       flush_addr_low <= '0;
@@ -231,6 +234,7 @@ module ntb_regs
           ctrl_enable <= access_wdata[0];
           ctrl_irq_enable <= access_wdata[1];
           ctrl_no_snoop <= access_wdata[2];
+          ctrl_join_off <= access_wdata[3];
           ctrl_traffic_class <= access_wdata[6:4];
         end
         ADDR_WINDOW_SIZE: begin
@@ -322,7 +326,7 @@ module ntb_regs
     read_value = '0;
     case (access_address)
       ADDR_CTRL: begin
-        read_value = {25'd0, ctrl_traffic_class, 1'b0, ctrl_no_snoop, ctrl_irq_enable, ctrl_enable};
+        read_value = {25'd0, ctrl_traffic_class, ctrl_join_off, ctrl_no_snoop, ctrl_irq_enable, ctrl_enable};
       end
       ADDR_STATUS: begin
         read_value = {6'd0, st_store_count, 5'd0, st_epoch, 1'b0, tc_in_use, st_idle, st_quiet, st_replay, st_link_up};
@@ -397,6 +401,7 @@ module ntb_regs
   assign cfg_requester_id = requester_id;
   assign cfg_cpl_timeout = cpl_timeout == '0 ? 16'd1 : cpl_timeout;
   assign cfg_no_snoop = ctrl_no_snoop;
+  assign cfg_join_off = ctrl_join_off;
   assign cfg_tc_in_use = tc_in_use;
 
   // assertions
diff --git a/rtl/ntb_splitter.sv b/rtl/ntb_splitter.sv
index f6c94d6..fc1a7d4 100644
--- a/rtl/ntb_splitter.sv
+++ b/rtl/ntb_splitter.sv
@@ -7,6 +7,7 @@ module ntb_splitter
 
   input  logic [15:0]             cfg_requester_id,
   input  logic                    cfg_no_snoop,
+  input  logic                    cfg_join_off,
   input  logic                    link_busy,
 
   input  logic                    tr_valid,
@@ -85,6 +86,7 @@ module ntb_splitter
   logic                    header_desc_end_q;
   logic                    header_finishes_q;
   logic                    link_busy_q;
+  logic                    join_off_q;
 
   // descriptor record
   logic                    desc_open_q;
@@ -156,15 +158,20 @@ module ntb_splitter
   assign unsent = dw_enabled & ~emitted_q;
   assign sendable = errored ? 8'h00 : unsent;
 
+  // With joining off, the splitter closes each write after its line's second beat, as with nothing queued. The
+  // setting is registered here first, since the register file lies far from the join decision.
   always_ff @(posedge clk) begin
-    link_busy_q <= link_busy;
+    join_off_q <= cfg_join_off;
+    link_busy_q <= link_busy && !join_off_q;
   end
 
   // join or close the open write
   // A beat continues the open write only if it is the next beat of the same 256 B block, belongs to the same
-  // descriptor, the write's last DW may be followed and DW 0 may end a write.
+  // descriptor, the write's last DW may be followed and DW 0 may end a write. With joining off, a write that ended
+  // its line stays shut even where its header could not yet leave, for example behind a full output buffer.
   assign continue_match = write_open_q
                         & write_at_end_q
+                        & !(join_off_q & write_line_end_q)
                         & (write_id_q == tr_id)
                         & (tr_addr[ADDR_BITS-1:8] == write_block_q)
                         & (tr_addr[7:5] == write_lane_q + 3'd1)
diff --git a/rtl/pascoite_ntb.sv b/rtl/pascoite_ntb.sv
index fb5c4c9..414465f 100644
--- a/rtl/pascoite_ntb.sv
+++ b/rtl/pascoite_ntb.sv
@@ -224,6 +224,7 @@ module pascoite_ntb
   logic [15:0] cfg_requester_id;
   logic [15:0] cfg_cpl_timeout;
   logic cfg_no_snoop;
+  logic cfg_join_off;
   logic [2:0] cfg_tc_in_use;
   logic store_empty;
   logic st_replay;
@@ -343,6 +344,7 @@ module pascoite_ntb
     .reset_seen(core_reset_seen),
     .cfg_requester_id(cfg_requester_id),
     .cfg_no_snoop(cfg_no_snoop),
+    .cfg_join_off(cfg_join_off),
     .link_busy(link_busy),
     .tr_valid(tr_valid),
     .tr_ready(tr_ready),
@@ -636,7 +638,7 @@ module pascoite_ntb
     .lk_rx_eop(lk_rx_eop),
     .lk_rx_hdr(lk_rx_hdr),
     .lk_rx_data(lk_rx_data),
-    .write_valid(cpl_write_valid),
+    .write_push(cpl_write_valid),
     .write_is_cpl(cpl_write_is_cpl),
     .write_requester(cpl_write_requester),
     .write_tag(cpl_write_tag),
@@ -711,6 +713,7 @@ module pascoite_ntb
     .cfg_requester_id(cfg_requester_id),
     .cfg_cpl_timeout(cfg_cpl_timeout),
     .cfg_no_snoop(cfg_no_snoop),
+    .cfg_join_off(cfg_join_off),
     .cfg_tc_in_use(cfg_tc_in_use),
     .tbl_req(tbl_req),
     .tbl_write(tbl_write),
