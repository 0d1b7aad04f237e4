--- a/rtl/dmc_scheduler.sv
+++ b/rtl/dmc_scheduler.sv
@@ -570,7 +570,7 @@
       refresh_due <= 1'b0;
     end else begin
       if (!init_done || refi_count == 11'd0) begin
-        refi_count <= config_ck.t_refi - 11'd1;
+        refi_count <= config_ck.t_refi + (config_ck.t_refi >> 5) - 11'd1;
       end else begin
         refi_count <= refi_count - 11'd1;
       end
