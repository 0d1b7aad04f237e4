--- a/rtl/dmc_pkg.sv
+++ b/rtl/dmc_pkg.sv
@@ -42,7 +42,8 @@
     logic [3:0] t_rddata_en;
   } config_t;
 
-  // configuration after reset, in the APB register file and its clk_ck copy
+  // configuration after reset, in the APB register file and its clk_ck copy. T_REFI is the smaller count of the
+  // refresh interval above 85 C (3.9 us at 5.714 ns), so that the reset values meet the device's rules at both grades
   localparam config_t CONFIG_RESET = '{
     enable:      1'b0,
     odt_enable:  1'b1,
@@ -57,7 +58,7 @@
     t_rtp:       4'd2,
     cas_latency: 3'd3,
     t_rfc:       8'd40,
-    t_refi:      11'd1365,
+    t_refi:      11'd682,
     read_quota:  4'd2,
     write_quota: 4'd2,
     read_timer:  8'd64,
