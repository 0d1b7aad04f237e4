--- a/rtl/barataria_dmc.sv
+++ b/rtl/barataria_dmc.sv
@@ -145,6 +145,7 @@
   );
 
   // APB and configuration
+  logic [3:0] address_error;
   logic    init_done;
   logic    commit_request;
   config_t commit_holding;
@@ -166,6 +167,7 @@
     .apb_pslverr        (apb_pslverr),
     .init_done          (init_done),
     .phase_error        (phase_error),
+    .address_error      (address_error),
     .commit_request     (commit_request),
     .commit_holding     (commit_holding),
     .commit_acknowledge (commit_acknowledge)
@@ -239,7 +241,9 @@
   logic [63:0]                       descriptor_sram_read_data;
 
   // core 0
-  dmc_port u_port0 (
+  dmc_port #(
+    .PORT (2'd0)
+  ) u_port0 (
     .clk_q                   (clock_q),
     .clk_h                   (clock_h),
     .rst_q_n                 (rst_q_n),
@@ -274,7 +278,8 @@
     .drain_valid             (drain_valid[0]),
     .drain_data              (drain_data[0]),
     .drain_tag               (drain_tag[0]),
-    .drain_take              (drain_take[0])
+    .drain_take              (drain_take[0]),
+    .address_error           (address_error[0])
   );
 
   dmc_read_buffer #(
@@ -324,7 +329,9 @@
   );
 
   // core 1
-  dmc_port u_port1 (
+  dmc_port #(
+    .PORT (2'd1)
+  ) u_port1 (
     .clk_q                   (clock_q),
     .clk_h                   (clock_h),
     .rst_q_n                 (rst_q_n),
@@ -359,7 +366,8 @@
     .drain_valid             (drain_valid[1]),
     .drain_data              (drain_data[1]),
     .drain_tag               (drain_tag[1]),
-    .drain_take              (drain_take[1])
+    .drain_take              (drain_take[1]),
+    .address_error           (address_error[1])
   );
 
   dmc_read_buffer #(
@@ -409,7 +417,9 @@
   );
 
   // core 2
-  dmc_port u_port2 (
+  dmc_port #(
+    .PORT (2'd2)
+  ) u_port2 (
     .clk_q                   (clock_q),
     .clk_h                   (clock_h),
     .rst_q_n                 (rst_q_n),
@@ -444,7 +454,8 @@
     .drain_valid             (drain_valid[2]),
     .drain_data              (drain_data[2]),
     .drain_tag               (drain_tag[2]),
-    .drain_take              (drain_take[2])
+    .drain_take              (drain_take[2]),
+    .address_error           (address_error[2])
   );
 
   dmc_read_buffer #(
@@ -494,7 +505,9 @@
   );
 
   // core 3
-  dmc_port u_port3 (
+  dmc_port #(
+    .PORT (2'd3)
+  ) u_port3 (
     .clk_q                   (clock_q),
     .clk_h                   (clock_h),
     .rst_q_n                 (rst_q_n),
@@ -529,7 +542,8 @@
     .drain_valid             (drain_valid[3]),
     .drain_data              (drain_data[3]),
     .drain_tag               (drain_tag[3]),
-    .drain_take              (drain_take[3])
+    .drain_take              (drain_take[3]),
+    .address_error           (address_error[3])
   );
 
   dmc_read_buffer #(
--- a/rtl/dmc_apb.sv
+++ b/rtl/dmc_apb.sv
@@ -21,6 +21,7 @@
 
   input  logic        init_done,
   input  logic        phase_error,
+  input  logic [3:0]  address_error,
 
   output logic        commit_request,
   output config_t     commit_holding,
@@ -71,6 +72,7 @@
   config_t registers;
   logic init_done_sync;
   logic phase_error_sync;
+  logic [3:0] address_error_sync;
   logic acknowledge_sync;
   logic mapped;
   logic [31:0] read_value;
@@ -92,6 +94,15 @@
     .q     (phase_error_sync)
   );
 
+  for (genvar core = 0; core < 4; core++) begin : g_sync_address_error
+    dmc_sync u_sync (
+      .clk   (pclk),
+      .rst_n (rst_n),
+      .d     (address_error[core]),
+      .q     (address_error_sync[core])
+    );
+  end
+
   // the acknowledge is not reset by presetn, so a commit cannot start until the clk_ck side is idle
   dmc_sync u_sync_acknowledge (
     .clk   (pclk),
@@ -115,6 +126,7 @@
       ADDRESS_STATUS: begin
         read_value[0] = init_done_sync;
         read_value[1] = phase_error_sync;
+        read_value[19:16] = address_error_sync;
         read_value[11:8] = 4'(READ_BUFFER_DEPTH);
       end
       ADDRESS_TIMING0: begin
--- a/rtl/dmc_port.sv
+++ b/rtl/dmc_port.sv
@@ -1,6 +1,8 @@
 module dmc_port
   import dmc_pkg::*;
-(
+#(
+  parameter logic [1:0] PORT = 2'd0
+) (
   input  logic                  clk_q,
   input  logic                  clk_h,
   // the reset also disables the assertions
@@ -18,6 +20,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [27:0]           core_req_addr,
   /* verilator lint_on UNUSEDSIGNAL */
+  output logic                  address_error,
   input  logic                  core_req_write,
   input  logic [TAG_BITS-1:0]   core_req_tag,
   input  logic                  core_wr_valid,
@@ -112,6 +115,15 @@
     end
   end
 
+  // a request outside the core's own banks is served at the aliased address and leaves a sticky flag
+  always_ff @(posedge clk_q or negedge rst_q_n) begin
+    if (!rst_q_n) begin
+      address_error <= 1'b0;
+    end else if (push && core_req_addr[27:26] != PORT) begin
+      address_error <= 1'b1;
+    end
+  end
+
   // write slot and beats of the head
   assign beat_accept = core_wr_valid && core_wr_ready;
   assign slot_held_next = pop ? 1'b0 : (slot_held || slot_granted);
