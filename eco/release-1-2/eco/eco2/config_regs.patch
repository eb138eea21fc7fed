A write of INVALIDATE without byte lane 0 is answered OKAY before INVAL_BUSY is tested.

--- a/rtl/top/config_regs.sv
+++ b/rtl/top/config_regs.sv
@@ -91,7 +91,7 @@
 
   always_comb begin
     if (request_write) begin
-      access_error = !(is_ctrl || is_region || (is_invalidate && !inval_busy));
+      access_error = !(is_ctrl || is_region || (is_invalidate && !(inval_busy && request_wstrb[0])));
     end else begin
       access_error = !(is_id || is_ctrl || is_status || is_invalidate || is_region);
     end
