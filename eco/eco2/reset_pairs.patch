--- a/tests/cases/reset_pairs/reset_pairs_tb.sv
+++ b/tests/cases/reset_pairs/reset_pairs_tb.sv
@@ -131,7 +131,7 @@
     .lk_rx_eop(1'b1),
     .lk_rx_hdr(lk_rx_hdr),
     .lk_rx_data(lk_rx_data),
-    .write_valid(cpl_write_valid),
+    .write_push(cpl_write_valid),
     .write_is_cpl(cpl_write_is_cpl),
     .write_requester(cpl_write_requester),
     .write_tag(cpl_write_tag),
