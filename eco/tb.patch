--- a/tb/barataria_dmc_tb.sv
+++ b/tb/barataria_dmc_tb.sv
@@ -521,6 +521,29 @@
       if (rst_n && req_valid[c] && req_ready[c] === 1'b1)
         last_accept[c] = cycle + 1;
 
+  // with T_RDDATA_EN and the PHY's latency adding up to 28, a read holds one of the read path's 8 places of reads
+  // in flight for 32 cycles, so a READ registered exactly 32 cycles after the eighth READ before it takes the place
+  // that completes in the same cycle. The places are taken in turn from reset, so the READ count names them.
+  longint read_cycles [8];
+  longint reads_since_reset;
+  logic [7:0] flight_full_places;
+
+  initial begin
+    reads_since_reset = 0;
+    flight_full_places = '0;
+  end
+
+  always @(posedge clk_ck)
+    if (!rst_n) begin
+      reads_since_reset = 0;
+    end else if (dfi_cs_n === 1'b0 && {dfi_ras_n, dfi_cas_n, dfi_we_n} === 3'b101) begin
+      if (reads_since_reset >= 8 && read_cycles[reads_since_reset % 8] == cycle - 32
+          && rules.t_rddata_en + u_phy.read_latency == 28)
+        flight_full_places[reads_since_reset % 8] = 1'b1;
+      read_cycles[reads_since_reset % 8] = cycle;
+      reads_since_reset++;
+    end
+
   // while every core has reads and writes waiting, phases alternate, so the CAS commands between two of the other
   // type form one phase, in which each core has its quota
   logic quota_check;
@@ -772,10 +795,11 @@
     c = config_from_words(words);
   endtask
 
-  // values that presetn alone can commit into a running controller must meet the device's rules at this period
+  // values that presetn alone can commit into a running controller must meet the device's rules at this period,
+  // above 85 C too
   task automatic check_legal(tb_config_t c, string what);
     string broken;
-    broken = illegal_fields(c, period_ps(period_ns));
+    broken = illegal_fields_hot(c, period_ps(period_ns));
     if (broken.len() != 0)
       fail($sformatf("%s break the device's rules at %0.3f ns: %s", what, period_ns, broken));
   endtask
@@ -802,7 +826,7 @@
     rules = stored;
     odt_check = 1'b1;
     read_offset_other = -1;
-    bound_current = bound_terms(stored, read_buffer_depth, u_phy.READ_LATENCY);
+    bound_current = bound_terms(stored, read_buffer_depth, u_phy.read_latency);
     bound_other = bound_current;
   endtask
 
@@ -942,6 +966,8 @@
                 gen_reference[3].u_reference.reads_checked, gen_reference[3].u_reference.writes_checked,
                 gen_reference[3].u_reference.worst_read, gen_reference[3].u_reference.worst_write,
                 gen_reference[3].u_reference.worst_read_margin, gen_reference[3].u_reference.worst_write_margin);
+    $display("refresh pace: %0d REFRESHes judged, least margin %0d cycles", u_phy.u_device.pace_judged,
+             u_phy.u_device.pace_margin);
     $display("test %s: %0d cycles, %0d DFI commands, %0d bursts", test, cycle, dfi_commands, dfi_bursts);
     if (total_failures == 0)
       $display("BENCH PASS");
@@ -1236,6 +1262,9 @@
       end
       // every core takes a first beat on the clk_q edge on which the clk_q reset asserts (position 0) or on the
       // clk_q edge before it (position 1)
+      // core 3's drain_take without its reset, a mutant that no run catches, shows only here: another entry on
+      // coreN_rd_data and coreN_rd_tag for the next clk_q period, with rd_valid low, where the Interface leaves both
+      // outputs free, so no check at the ports can judge it
       RESET_FIRST_BEAT: begin
         // rd_ready is driven 1 ns after a clk_q edge and sampled on the next, so a core left holding a second beat
         // is given exactly one sampled rd_ready to take it
@@ -1432,7 +1461,7 @@
       rules.odt_enable = 0;
       odt_check = 1'b0;
       read_offset_other = b.t_rddata_en;
-      bound_other = bound_terms(b, read_buffer_depth, u_phy.READ_LATENCY);
+      bound_other = bound_terms(b, read_buffer_depth, u_phy.read_latency);
       bound_check = offsets[k] >= 0;
       fork
         u_apb.write(ADDRESS_COMMIT, 32'd1);
@@ -1499,7 +1528,7 @@
     rules = held;
     odt_check = 1'b1;
     read_offset_other = -1;
-    bound_current = bound_terms(held, read_buffer_depth, u_phy.READ_LATENCY);
+    bound_current = bound_terms(held, read_buffer_depth, u_phy.read_latency);
     bound_other = bound_current;
     u_apb.write(ADDRESS_CONTROL, control_word(held));
     commit();
@@ -1600,12 +1629,62 @@
     wait_cycles(10000);
     stop_traffic();
     wait_idle(20000);
+
+    read_enable_offsets();
+    full_flight();
+  endtask
+
+  // every T_RDDATA_EN in operation, each with reads of both banks of every core
+  task automatic read_enable_offsets();
+    tb_config_t c;
+    for (int offset = 1; offset <= 15; offset++) begin
+      int seen;
+      c = enabled_grade();
+      c.t_rddata_en = offset;
+      configure(c);
+      seen = reads_at_offset;
+      for (int core = 0; core < 4; core++) begin
+        traffic[core].mode = MODE_SCRIPT;
+        for (int i = 0; i < 4; i++)
+          push(core, 1'b0, core_address(core, i % 2 == 1, 70 + core, offset * 4 + i), 4'(i), '0, '0, 0, 0, 0);
+      end
+      wait_idle(4000);
+      if (reads_at_offset - seen != 16)
+        fail($sformatf("%0d of 16 reads at T_RDDATA_EN %0d", reads_at_offset - seen, offset));
+    end
+  endtask
+
+  // the read path's places of reads in flight filled by row hits of every core, at T_RDDATA_EN 15 with the longest
+  // PHY latency that Requests and read data, Read path allows there
+  task automatic full_flight();
+    tb_config_t c;
+    int latency;
+    latency = 13;
+    void'($value$plusargs("flight_latency=%d", latency));
+    u_phy.read_latency = latency;
+    c = enabled_grade();
+    c.t_rddata_en = 15;
+    c.read_quota = 8;
+    c.read_timer = 255;
+    configure(c);
+    flight_full_places = '0;
+    for (int core = 0; core < 4; core++) begin
+      traffic[core].mode = MODE_SCRIPT;
+      for (int i = 0; i < 48; i++)
+        push(core, 1'b0, core_address(core, i % 2 == 1, 80 + core, i / 2), 4'(i), '0, '0, 0, 0, 0);
+    end
+    wait_idle(8000);
+    $display("PHY latency %0d at T_RDDATA_EN 15: places %b of reads in flight written as they completed", latency,
+             flight_full_places);
+    if (flight_full_places != 8'hff)
+      fail($sformatf("only places %b of the 8 reads in flight were written as they completed", flight_full_places));
+    u_phy.read_latency = u_phy.READ_LATENCY;
   endtask
 
   // the bound formula against the worked examples of Command scheduling, Latency bound, at the reset values and at
-  // each grade's values, the last of each at the T_REFI above 85 C
+  // each grade's values, the last of each at the T_REFI above 85 C, which the reset values already have
   task automatic check_worked_example();
-    check_example("the reset values", reset_config(), 682, '{2022, 1193, 23839, 4074});
+    check_example("the reset values", reset_config(), 682, '{4074, 2019, 59236, 4074});
     check_example("the 175 MHz values", grade_config(5714), 682, '{1998, 1176, 23104, 4022});
     check_example("the 200 MHz values", grade_config(5000), 780, '{1509, 1193, 21787, 3048});
 
@@ -1614,9 +1693,12 @@
       fail($sformatf("the device figures give %s at 5.714 ns", timing_text(grade_config(5714))));
     if (timing_text(grade_config(5000)) != "3 3 9 12 2 10 3 2 2 40 1560")
       fail($sformatf("the device figures give %s at 5.0 ns", timing_text(grade_config(5000))));
-    if (illegal_fields(reset_config(), 5714) != "" || illegal_fields(reset_config(), 5000) != "")
-      fail($sformatf("the expected reset values break the device's rules: %s%s", illegal_fields(reset_config(), 5714),
-                     illegal_fields(reset_config(), 5000)));
+    if (hot_refi(5714) != 682 || hot_refi(5000) != 780)
+      fail($sformatf("the device figures give T_REFI %0d at 5.714 ns and %0d at 5.0 ns above 85 C", hot_refi(5714),
+                     hot_refi(5000)));
+    if (illegal_fields_hot(reset_config(), 5714) != "" || illegal_fields_hot(reset_config(), 5000) != "")
+      fail($sformatf("the expected reset values break the device's rules above 85 C: %s at 5.714 ns, %s at 5.0 ns",
+                     illegal_fields_hot(reset_config(), 5714), illegal_fields_hot(reset_config(), 5000)));
   endtask
 
   // read with s = 0, write with s = 0, read behind 31 reads, and read with s = 0 at hot_refi
--- a/tb/dmc_tb_ddr2.sv
+++ b/tb/dmc_tb_ddr2.sv
@@ -87,6 +87,13 @@
   tb_config_t device;
   longint device_refresh_start;
   int device_refresh_count;
+  longint pace_from;
+  longint pace_base;
+  longint pace_count;
+  int pace_slack;
+  int pace_interval;
+  longint pace_judged;
+  longint pace_margin;
   logic [2:0] write_bank [$];
   logic [13:0] write_row [$];
   logic [6:0] write_column [$];
@@ -108,6 +115,9 @@
     writes_without_odt = 0;
     cas_latency = 3;
     device_period = 0;
+    pace_judged = 0;
+    pace_margin = 1000000;
+    pace_restart(0);
     forget_timing();
   end
 
@@ -332,8 +342,54 @@
         device_refresh_count = 0;
       end
     end
+
+    // refresh pace, judged from the end of initialisation until rst_n
+    if (state == OPERATING && active && ready_cycle > reset_edge) begin
+      if (pace_changed())
+        pace_restart(pace_interval == rules.t_refi ? 0 : pace_interval + max2(pace_slack, refresh_slack(rules)) + 64);
+      if (pace_count >= 0 && cycle > pace_base + (pace_count + 1) * rules.t_refi + pace_slack) begin
+        fail($sformatf("refresh pace: REFRESH %0d of T_REFI %0d from cycle %0d not given within %0d cycles of its due time",
+                       pace_count + 1, rules.t_refi, pace_base, pace_slack), "refresh pace");
+        pace_restart(0);
+      end
+    end else begin
+      pace_restart(0);
+    end
   end
 
+  // a refresh falls due every T_REFI cycles of a free-running count, so the k-th REFRESH after an anchor is due
+  // exactly k T_REFI after the anchor's own due time, which is no later than the anchor itself. pace_base keeps the
+  // earliest anchor that the REFRESHes seen allow. After a change of T_REFI the count runs out its old interval
+  // first, so no anchor is taken until a REFRESH that is due after that.
+  function automatic void pace_restart(longint wait_cycles);
+    pace_from = cycle + wait_cycles;
+    pace_count = -1;
+    pace_interval = rules.t_refi;
+    pace_slack = refresh_slack(rules);
+  endfunction
+
+  function automatic logic pace_changed();
+    return rules.t_refi != pace_interval || refresh_slack(rules) != pace_slack;
+  endfunction
+
+  function automatic void pace_refresh();
+    longint late;
+    if (pace_count < 0) begin
+      if (cycle >= pace_from) begin
+        pace_base = cycle;
+        pace_count = 0;
+      end
+      return;
+    end
+    pace_count++;
+    pace_judged++;
+    late = cycle - pace_base - pace_count * rules.t_refi;
+    if (pace_slack - late < pace_margin)
+      pace_margin = pace_slack - late;
+    if (late < 0)
+      pace_base = cycle - pace_count * rules.t_refi;
+  endfunction
+
   task automatic init_command(logic [3:0] command, int b);
     case (command)
       4'b0010: begin
@@ -459,6 +515,7 @@
         last_refresh = cycle;
         refresh_count++;
         device_refresh_count++;
+        pace_refresh();
       end
       4'b0000:
         fail("mode register write after initialisation");
--- a/tb/dmc_tb_phy.sv
+++ b/tb/dmc_tb_phy.sv
@@ -48,6 +48,8 @@
 
   int own_failures;
   int device_failures;
+  // changed by a test only while no read is in flight
+  int read_latency;
 
   logic         write_valid;
   logic [127:0] write_data;
@@ -71,6 +73,7 @@
 
   initial begin
     own_failures = 0;
+    read_latency = READ_LATENCY;
     write_valid = 1'b0;
     write_data = '0;
     write_mask = '0;
@@ -188,7 +191,7 @@
         end
       end
 
-      // read data enable T_RDDATA_EN cycles after READ, returned READ_LATENCY later
+      // read data enable T_RDDATA_EN cycles after READ, returned read_latency later
       if (dfi_rddata_en === 1'b1) begin
         if (read_remaining == 0) begin
           window_has_data = 1'b0;
@@ -209,8 +212,8 @@
           end
           read_remaining = 4;
         end
-        return_valid[(cycle + READ_LATENCY) % RING] = 1'b1;
-        return_data[(cycle + READ_LATENCY) % RING] = window_has_data ? read_words.pop_front() : '0;
+        return_valid[(cycle + read_latency) % RING] = 1'b1;
+        return_data[(cycle + read_latency) % RING] = window_has_data ? read_words.pop_front() : '0;
         read_remaining--;
       end else begin
         if (read_remaining != 0) begin
--- a/tb/dmc_tb_pkg.sv
+++ b/tb/dmc_tb_pkg.sv
@@ -51,7 +51,7 @@
     c.t_rtp = 2;
     c.cas_latency = 3;
     c.t_rfc = 40;
-    c.t_refi = 1365;
+    c.t_refi = 682;
     c.read_quota = 2;
     c.write_quota = 2;
     c.read_timer = 64;
@@ -105,6 +105,7 @@
   localparam longint DEVICE_T_RTP = 7500;
   localparam longint DEVICE_T_RFC = 197500;
   localparam longint DEVICE_T_REFI = 7800000;
+  localparam longint DEVICE_T_REFI_HOT = 3900000;
   localparam longint DEVICE_POWER_UP = 200000000;
   localparam longint DEVICE_CKE_WAIT = 400000;
 
@@ -191,6 +192,24 @@
     return s.len() == 0 ? s : s.substr(2, s.len() - 1);
   endfunction
 
+  // most cycles between refreshes on average above 85 C
+  function automatic int hot_refi(longint period);
+    return int'(DEVICE_T_REFI_HOT / period);
+  endfunction
+
+  // the same rules with the refresh interval above 85 C
+  function automatic string illegal_fields_hot(tb_config_t c, longint period);
+    tb_config_t cool;
+    string s;
+    cool = c;
+    cool.t_refi = 0;
+    s = illegal_fields(cool, period);
+    if (c.t_refi > hot_refi(period))
+      s = {s, s.len() == 0 ? "" : ", ",
+           $sformatf("T_REFI %0d above %0d (tREFI 3.9 us above 85 C)", c.t_refi, hot_refi(period))};
+    return s;
+  endfunction
+
   function automatic logic [31:0] control_word(tb_config_t c);
     return 32'((c.odt_enable & 1) << 1 | (c.enable & 1));
   endfunction
@@ -406,6 +425,18 @@
     return b;
   endfunction
 
+  // most cycles from the time a refresh falls due to its REFRESH: the longest phase, the wait for PRECHARGE ALL,
+  // tRPA, T_RFC behind an earlier REFRESH of the same sequence, and 16 cycles for the registers between them
+  function automatic int refresh_slack(tb_config_t c);
+    int t_pre;
+    int m_r;
+    int m_w;
+    t_pre = max2(c.t_ras, max2(max2(c.t_rtp, 2) + 2, c.cas_latency + 3 + c.t_wr));
+    m_r = c.read_timer + c.cas_latency + 3 + c.t_wtr + 2;
+    m_w = c.write_timer + (c.odt_enable != 0 ? c.cas_latency + 5 : 6) + 2;
+    return max2(m_r, m_w) + t_pre + c.t_rp + 1 + c.t_rfc + 16;
+  endfunction
+
   // reads_ahead and writes_ahead count the queue position s by type
   function automatic longint latency_bound(bound_terms_t b, logic write, int reads_ahead, int writes_ahead);
     longint base;
