--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=reset +seed=2",
       "+test=apb_reset",
       "+test=limits",
-      "+test=spacing"
+      "+test=spacing",
+      "+test=address_error"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/barataria_dmc_tb.sv
+++ b/tb/barataria_dmc_tb.sv
@@ -17,7 +17,9 @@
   int seed;
   string test;
 
-  logic clk_ck;
+  // set here and not at time 0 in the clock's process, where a random start value of 1 would give a negedge that
+  // counts a cycle before the first edge
+  logic clk_ck = 1'b0;
   logic clk_ck_stop;
   logic pclk;
   logic rst_n;
@@ -94,6 +96,7 @@
 
   logic in_reset;
   longint reset_edge;
+  longint port_reset_edge;
   longint quiet_from_edge;
   logic dfi_ignore;
   logic watch_enable;
@@ -302,6 +305,7 @@
       .in_reset        (in_reset),
       .quiet_from_edge (quiet_from_edge),
       .reset_edge      (reset_edge),
+      .port_reset_edge (port_reset_edge),
       .ready_cycle     (phy_ready_cycle),
       .dfi_ignore      (dfi_ignore),
       .bound_current   (bound_current),
@@ -349,7 +353,6 @@
     void'($value$plusargs("test=%s", test));
     void'($urandom(seed));
     pclk_offset_ns = real'((seed * 7 + test.len() * 3) % 20) + 0.35;
-    clk_ck = 1'b0;
     clk_ck_stop = 1'b0;
     forever begin
       #(period_ns * 0.5ns);
@@ -392,6 +395,7 @@
   initial begin
     dfi_ignore_reset = 1'b0;
     reset_edge = 0;
+    port_reset_edge = 64'd1 << 40;
     quiet_from_edge = 64'd1 << 40;
     last_q_edge = 0;
     high_since = 0;
@@ -400,15 +404,18 @@
   always @(posedge clk_q)
     last_q_edge = cycle + 1;
 
-  // the ports' outputs fall on the first clk_q edge after the clk_ck reset, which asserts one edge after rst_n is
-  // sampled low
+  // the ports' reset asserts on the first clk_q edge after the clk_ck reset, which asserts one edge after rst_n is
+  // sampled low, and the ports' outputs are sampled low from the next clk_q edge on
   always @(posedge clk_ck) begin
     if (!rst_n && !dfi_ignore_reset) begin
       dfi_ignore_reset = 1'b1;
       reset_edge = cycle + 1;
-      quiet_from_edge = next_q_edge(reset_edge + 2) + 4;
-      if (cycle < 0)
+      port_reset_edge = next_q_edge(reset_edge + 2);
+      quiet_from_edge = port_reset_edge + 4;
+      if (cycle < 0) begin
+        port_reset_edge = 20;
         quiet_from_edge = 24;
+      end
     end
     if (rst_n)
       dfi_ignore_reset = 1'b0;
@@ -524,6 +531,94 @@
     if (!presetn && !scan_mode && watch_enable && apb_pready !== 1'b0)
       fail("apb_pready high while presetn is low");
 
+  // STATUS reads judged against the references' ADDRESS_ERROR
+  realtime apb_edge_time [4];
+  longint apb_edges;
+  longint apb_reset_edge;
+  longint apb_release_edge;
+  longint setup_edge;
+  realtime sample_from;
+  realtime sample_to;
+  logic setup_stalled;
+  int status_reads;
+  logic [3:0] last_address_error;
+
+  initial begin
+    apb_edges = 0;
+    apb_reset_edge = 0;
+    apb_release_edge = 64'd1 << 40;
+    setup_edge = 0;
+    setup_stalled = 1'b0;
+    status_reads = 0;
+    last_address_error = '0;
+  end
+
+  // rst_p_n releases on the second pclk edge after presetn rises, and scan_mode masks presetn
+  always @(negedge presetn)
+    if (!scan_mode) begin
+      apb_reset_edge = apb_edges;
+      apb_release_edge = 64'd1 << 40;
+    end
+
+  always @(posedge presetn)
+    if (!scan_mode)
+      apb_release_edge = apb_edges + 2;
+
+  always @(posedge apb_clock) begin
+    apb_edges++;
+    apb_edge_time[apb_edges % 4] = $realtime;
+    if (apb_psel && !apb_penable) begin
+      setup_edge = apb_edges - 1;
+      sample_from = apb_edge_time[(apb_edges - 3) % 4];
+      sample_to = apb_edge_time[(apb_edges - 1) % 4];
+      setup_stalled = 1'b0;
+    end else if (apb_psel && apb_penable && apb_pready !== 1'b1) begin
+      setup_stalled = 1'b1;
+    end else if (apb_psel && apb_penable && !apb_pwrite && apb_paddr == ADDRESS_STATUS) begin
+      check_status_read(apb_prdata);
+    end
+  end
+
+  function automatic int address_error_between(int core, realtime from, realtime to);
+    case (core)
+      0: return gen_reference[0].u_reference.address_error_between(from, to);
+      1: return gen_reference[1].u_reference.address_error_between(from, to);
+      2: return gen_reference[2].u_reference.address_error_between(from, to);
+      default: return gen_reference[3].u_reference.address_error_between(from, to);
+    endcase
+  endfunction
+
+  function automatic int address_error_now(int core);
+    case (core)
+      0: return gen_reference[0].u_reference.address_error;
+      1: return gen_reference[1].u_reference.address_error;
+      2: return gen_reference[2].u_reference.address_error;
+      default: return gen_reference[3].u_reference.address_error;
+    endcase
+  endfunction
+
+  // a bit that held one value from the second pclk edge before the setup cycle to the start of that cycle must read
+  // so, and every status bit reads 0 in a read that presetn stalls or that starts before the synchronisers refill
+  task automatic check_status_read(logic [31:0] value);
+    if (setup_stalled || (setup_edge > apb_reset_edge && setup_edge < apb_release_edge + 2)) begin
+      if (value[1:0] !== 2'b00 || value[19:16] !== 4'd0)
+        fail($sformatf("STATUS 0x%08h in a read set up or stalled before the synchronisers refill after presetn, expected 0 in every status bit",
+                       value));
+      return;
+    end
+    if (setup_edge < apb_release_edge + 2)
+      return;
+    status_reads++;
+    last_address_error = value[19:16];
+    for (int core = 0; core < 4; core++) begin
+      int expected;
+      expected = address_error_between(core, sample_from, sample_to);
+      if (expected >= 0 && value[16 + core] !== 1'(expected))
+        fail($sformatf("STATUS 0x%08h has ADDRESS_ERROR[%0d] %b, the requests of core %0d give %0d", value, core,
+                       value[16 + core], core, expected));
+    end
+  endtask
+
   // early stop and watchdog; +keep_going runs on after a failure, for diagnosis
   initial begin
     failures = 0;
@@ -749,6 +844,11 @@
   endtask
 
   task automatic finish_test();
+    logic [31:0] status;
+    // spacing ends in scan mode, where the reset registers have sampled rst_n low, and has read STATUS there
+    if (test != "spacing")
+      u_apb.read(ADDRESS_STATUS, status);
+    $display("%0d STATUS reads judged in ADDRESS_ERROR, the last with %b", status_reads, last_address_error);
     report_core(0, gen_reference[0].u_reference.reads_done, gen_reference[0].u_reference.writes_done,
                 gen_reference[0].u_reference.reads_checked, gen_reference[0].u_reference.writes_checked,
                 gen_reference[0].u_reference.worst_read, gen_reference[0].u_reference.worst_write,
@@ -783,6 +883,7 @@
       "apb_reset": return 3;
       "reset": return seed % 2 == 1 ? 2 : 3;
       "spacing": return 1;
+      "address_error": return 2;
       default: return 0;
     endcase
   endfunction
@@ -868,6 +969,7 @@
       "reset": watchdog_cycles = 230000;
       "spacing": watchdog_cycles = 120000;
       "limits": watchdog_cycles = 100000;
+      "address_error": watchdog_cycles = 140000;
       default: watchdog_cycles = 80000;
     endcase
     power_up(power_up_config(), seed % 4, test != "random" && test != "ordering", power_up_offset());
@@ -881,6 +983,7 @@
       "apb_reset": test_apb_reset();
       "limits": test_limits();
       "spacing": test_spacing();
+      "address_error": test_address_error();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_test();
@@ -943,9 +1046,9 @@
         logic bank;
         logic [27:0] address [3];
         bank = 1'($urandom_range(1));
-        address[0] = core_address(bank, core * 4 + $urandom_range(1), $urandom_range(3));
-        address[1] = core_address(bank, core * 4 + $urandom_range(1), 4 + $urandom_range(3));
-        address[2] = core_address(!bank, core * 4 + 2, $urandom_range(7));
+        address[0] = core_address(core, bank, core * 4 + $urandom_range(1), $urandom_range(3));
+        address[1] = core_address(core, bank, core * 4 + $urandom_range(1), 4 + $urandom_range(3));
+        address[2] = core_address(core, !bank, core * 4 + 2, $urandom_range(7));
         traffic[core].mode = MODE_SCRIPT;
         for (int i = 0; i < 13; i++)
           push(core, steps[i][0] != 0, address[steps[i][1]], 4'(round + i), random_burst(),
@@ -963,11 +1066,11 @@
       traffic[core].mode = MODE_SCRIPT;
       for (int i = 0; i < 320; i++) begin
         if (i == 100)
-          push(core, 1'b0, core_address(1'b1, 40 + core, 9), 4'd9, '0, '0, 0, 0, 0);
+          push(core, 1'b0, core_address(core, 1'b1, 40 + core, 9), 4'd9, '0, '0, 0, 0, 0);
         else if (i == 200)
-          push(core, 1'b1, core_address(1'b1, 41 + core, 3), 4'd0, random_burst(), 16'hffff, 0, 0, 0);
+          push(core, 1'b1, core_address(core, 1'b1, 41 + core, 3), 4'd0, random_burst(), 16'hffff, 0, 0, 0);
         else
-          push(core, 1'b0, core_address(1'b0, core, i % 128), 4'(i), '0, '0, 0, 0, 0);
+          push(core, 1'b0, core_address(core, 1'b0, core, i % 128), 4'(i), '0, '0, 0, 0, 0);
       end
     end
     wait_idle(30000);
@@ -1073,8 +1176,8 @@
     for (int core = 0; core < 4; core++) begin
       logic [27:0] a;
       logic [27:0] b;
-      a = core_address(core % 2 == 1, core + 1, 5);
-      b = core_address(core % 2 == 0, core + 2, 6);
+      a = core_address(core, core % 2 == 1, core + 1, 5);
+      b = core_address(core, core % 2 == 0, core + 2, 6);
       traffic[core].mode = MODE_SCRIPT;
       push(core, 1'b0, b, 4'd1, '0, '0, 0, 0, 0);
       push(core, 1'b1, a, 4'd2, random_burst(), 16'($urandom), 0, 0, 0);
@@ -1096,7 +1199,7 @@
       traffic[core].mode = MODE_SCRIPT;
       traffic[core].rd_ready_percent = 0;
       for (int i = 0; i < count; i++)
-        push(core, 1'b0, core_address(i % 2 == 1, core + 3, i), 4'(i), '0, '0, 0, 0, 0);
+        push(core, 1'b0, core_address(core, i % 2 == 1, core + 3, i), 4'(i), '0, '0, 0, 0, 0);
     end
     wait_cycles(1500);
     for (int core = 0; core < 4; core++)
@@ -1271,9 +1374,9 @@
     // core 0 fills bank 0 with row-missing writes and reads them back; core 1 holds rd_ready low
     traffic[0].mode = MODE_SCRIPT;
     for (int i = 0; i < 48; i++)
-      push(0, 1'b1, core_address(1'b0, i % 2, i / 2), 4'd0, random_burst(), 16'($urandom), 0, 0, 0);
+      push(0, 1'b1, core_address(0, 1'b0, i % 2, i / 2), 4'd0, random_burst(), 16'($urandom), 0, 0, 0);
     for (int i = 0; i < 48; i++)
-      push(0, 1'b0, core_address(1'b0, i % 2, i / 2), 4'(i), '0, '0, 0, 0, 0);
+      push(0, 1'b0, core_address(0, 1'b0, i % 2, i / 2), 4'(i), '0, '0, 0, 0, 0);
     random_traffic(1);
     traffic[1].write_percent = 0;
     traffic[1].rd_ready_percent = 0;
@@ -1411,8 +1514,8 @@
     first = dfi_log.size();
     name = write_first ? "WRITE" : "READ";
     traffic[core].mode = MODE_SCRIPT;
-    push(core, write_first, core_address(bank % 2 == 1, row, 1), 4'd1, random_burst(), 16'hffff, 0, 0, 0);
-    push(core, 1'b0, core_address(bank % 2 == 1, row + 1, 2), 4'd2, '0, '0, 0, 0, 0);
+    push(core, write_first, core_address(core, bank % 2 == 1, row, 1), 4'd1, random_burst(), 16'hffff, 0, 0, 0);
+    push(core, 1'b0, core_address(core, bank % 2 == 1, row + 1, 2), 4'd2, '0, '0, 0, 0, 0);
     wait_idle(4000);
     judged = 1'b0;
     for (int i = first; i < dfi_log.size(); i++)
@@ -1505,7 +1608,7 @@
     traffic[core].mode = MODE_SCRIPT;
     traffic[core].rd_ready_percent = 0;
     for (int i = 0; i < count; i++)
-      push(core, 1'b0, core_address(i % 2 == 1, row, i / 2), 4'(i), '0, '0, 0, 0, 0);
+      push(core, 1'b0, core_address(core, i % 2 == 1, row, i / 2), 4'(i), '0, '0, 0, 0, 0);
     wait_cycles(600);
     mark = dfi_log.size();
     traffic[core].rd_ready_percent = 100;
@@ -1538,12 +1641,12 @@
     first = dfi_log.size();
     traffic[reader].mode = MODE_SCRIPT;
     traffic[writer].mode = MODE_SCRIPT;
-    push(reader, 1'b0, core_address(1'b0, row, 0), 4'd0, '0, '0, 0, 0, 0);
-    push(writer, 1'b0, core_address(1'b1, row, 0), 4'd0, '0, '0, 0, 0, 0);
+    push(reader, 1'b0, core_address(reader, 1'b0, row, 0), 4'd0, '0, '0, 0, 0, 0);
+    push(writer, 1'b0, core_address(writer, 1'b1, row, 0), 4'd0, '0, '0, 0, 0, 0);
     wait_idle(4000);
     for (int i = 1; i <= 10; i++)
-      push(reader, 1'b0, core_address(1'b0, row, i), 4'(i), '0, '0, 0, 0, 0);
-    push(writer, 1'b1, core_address(1'b1, row, 1), 4'd1, random_burst(), 16'hffff, 0, 0, 0);
+      push(reader, 1'b0, core_address(reader, 1'b0, row, i), 4'(i), '0, '0, 0, 0, 0);
+    push(writer, 1'b1, core_address(writer, 1'b1, row, 1), 4'd1, random_burst(), 16'hffff, 0, 0, 0);
     wait_idle(4000);
     judged = 1'b0;
     write = find_command(first, COMMAND_WRITE, 2 * writer + 1);
@@ -1573,7 +1676,7 @@
     c.t_rcd = 15;
     configure(c);
     traffic[3].mode = MODE_SCRIPT;
-    push(3, 1'b0, core_address(1'b0, 60, 0), 4'd0, '0, '0, 0, 0, 0);
+    push(3, 1'b0, core_address(3, 1'b0, 60, 0), 4'd0, '0, '0, 0, 0, 0);
     forever begin
       @(posedge clk_ck);
       #0.5ns;
@@ -1674,6 +1777,147 @@
     clk_ck_stop = 1'b0;
   endtask
 
+  // each round gives every core its three wrong values of bits 27 and 26, a different one first, and rst_n begins
+  // the next round
+  task automatic test_address_error();
+    int order [3][4] = '{'{0, 1, 2, 3}, '{2, 0, 3, 1}, '{1, 3, 0, 2}};
+    logic [3:0] expected;
+    for (int round = 0; round < 3; round++) begin
+      if (round > 0)
+        reset_address_errors(round == 1);
+      expected = '0;
+      for (int i = 0; i < 4; i++) begin
+        stray_requests(order[round][i], round, 100 + 8 * round + 2 * i, expected);
+        expected[order[round][i]] = 1'b1;
+      end
+      if (round == 0)
+        presetn_address_errors(expected);
+    end
+  endtask
+
+  // a STATUS read whose setup cycle begins on the given pclk edge from now, 1 being the next
+  task automatic read_status_on_edge(int count, output logic [31:0] status);
+    longint target;
+    target = apb_edges + count;
+    repeat (count - 1) @(posedge pclk);
+    #1ns;
+    u_apb.read(ADDRESS_STATUS, status);
+    if (setup_edge != target)
+      fail($sformatf("STATUS read set up on pclk edge %0d instead of %0d", setup_edge, target));
+  endtask
+
+  // the first request with wrong bits waits behind a write whose beats come late, and sets its core's bit alone
+  // once it is taken
+  task automatic stray_requests(int core, int round, int row, logic [3:0] previous);
+    logic [27:0] own;
+    logic [27:0] other;
+    logic [27:0] stray [3];
+    logic [31:0] status;
+    int polls;
+    own = core_address(core, 1'b0, row, 3);
+    other = core_address(core, 1'b1, row + 1, 5);
+    for (int k = 0; k < 3; k++) begin
+      stray[k] = k == 1 ? other : own;
+      stray[k][27:26] = 2'(core + 1 + (round + k) % 3);
+    end
+    traffic[core].mode = MODE_SCRIPT;
+    push(core, 1'b1, own, 4'd1, random_burst(), 16'hffff, 0, 48, 0);
+    push(core, 1'b0, other, 4'd2, '0, '0, 0, 0, 0);
+    push(core, 1'b0, stray[0], 4'd3, '0, '0, 0, 0, 0);
+    push(core, 1'b1, stray[1], 4'd4, random_burst(), 16'($urandom), 0, 0, 0);
+    push(core, 1'b0, other, 4'd5, '0, '0, 0, 0, 0);
+    push(core, 1'b0, stray[2], 4'd6, '0, '0, 0, 0, 0);
+
+    // waiting with ready low
+    wait_cycles(64);
+    if (!(req_valid[core] && req_ready[core] === 1'b0 && req_addr[core] == stray[0]))
+      fail($sformatf("core %0d: the request with bits 27 and 26 at %0d is not waiting with ready low", core,
+                     stray[0][27:26]));
+    u_apb.read(ADDRESS_STATUS, status);
+    if (status[19:16] !== previous)
+      fail($sformatf("STATUS 0x%08h while core %0d's request with bits 27 and 26 at %0d waits, expected ADDRESS_ERROR %b",
+                     status, core, stray[0][27:26], previous));
+
+    // the loop ends on the first pclk edge after the clk_q edge that takes it, and the read is set up on the third
+    polls = 0;
+    while (address_error_now(core) != 1 && polls < 1000) begin
+      @(posedge pclk);
+      polls++;
+    end
+    if (polls == 0 || polls == 1000)
+      fail($sformatf("core %0d: the request with bits 27 and 26 at %0d was not taken while pclk edges were counted",
+                     core, stray[0][27:26]));
+    #1ns;
+    read_status_on_edge(2, status);
+    if (status[19:16] !== (previous | 4'(1 << core)))
+      fail($sformatf("STATUS 0x%08h from the third pclk edge after core %0d's request with bits 27 and 26 at %0d was taken, expected ADDRESS_ERROR %b",
+                     status, core, stray[0][27:26], previous | 4'(1 << core)));
+    wait_idle(4000);
+  endtask
+
+  // after presetn alone, a STATUS read that it stalls or that is set up on the first pclk edge after rst_p_n
+  // releases returns 0 in every status bit, and one set up on the second edge returns the bits held in the ports
+  task automatic presetn_address_errors(logic [3:0] held);
+    logic [31:0] status;
+    @(posedge pclk);
+    #7ns;
+    presetn = 1'b0;
+    fork
+      u_apb.read(ADDRESS_STATUS, status);
+      begin
+        #25ns;
+        presetn = 1'b1;
+      end
+    join
+    if (!setup_stalled || status[1:0] !== 2'b00 || status[19:16] !== 4'd0)
+      fail($sformatf("STATUS 0x%08h in a read stalled by presetn, expected 0 in every status bit", status));
+
+    // presetn rises between two pclk edges, so rst_p_n releases on the second edge from then
+    for (int count = 3; count <= 4; count++) begin
+      @(posedge pclk);
+      #7ns;
+      presetn = 1'b0;
+      #25ns;
+      presetn = 1'b1;
+      read_status_on_edge(count, status);
+      if (count == 3 && (status[1:0] !== 2'b00 || status[19:16] !== 4'd0))
+        fail($sformatf("STATUS 0x%08h set up on the first pclk edge after rst_p_n releases, expected 0 in every status bit",
+                       status));
+      if (count == 4 && (status[1:0] !== 2'b01 || status[19:16] !== held))
+        fail($sformatf("STATUS 0x%08h set up on the second pclk edge after rst_p_n releases, expected INIT_DONE and ADDRESS_ERROR %b",
+                       status, held));
+    end
+  endtask
+
+  // rst_n alone clears the bits on the clk_q edge on which the ports' reset asserts, and a read set up on the third
+  // pclk edge after it returns 0
+  task automatic reset_address_errors(logic hold);
+    logic [31:0] status;
+    int polls;
+    drive_reset(1'b0, hold ? 3 : 1);
+    fabric_hold_mode = hold;
+    fabric_offset = hold ? 1 : 2;
+
+    // the loop ends on the first pclk edge after the ports' reset asserts, and the read is set up on the third
+    polls = 0;
+    while (address_error_now(0) != 0 && polls < 100) begin
+      @(posedge pclk);
+      polls++;
+    end
+    if (polls == 100)
+      fail("the ports' reset did not assert within 100 pclk cycles of rst_n");
+    #1ns;
+    read_status_on_edge(2, status);
+    if (status[19:16] !== 4'd0)
+      fail($sformatf("STATUS 0x%08h from the third pclk edge after the ports' reset, expected no ADDRESS_ERROR", status));
+    wait_cycles(16);
+    drive_reset(1'b1, fabric_offset);
+    wait_cycles(24);
+    check_status_after_reset();
+    configure(enabled_default());
+    wait_ready(40000);
+  endtask
+
 endmodule
 
 `undef BENCH_DUT_PARAMETERS
--- a/tb/dmc_tb_core.sv
+++ b/tb/dmc_tb_core.sv
@@ -124,8 +124,9 @@
       MODE_RANDOM: begin
         if ($urandom_range(99) < settings.request_percent) begin
           r.write = $urandom_range(99) < settings.write_percent;
-          r.address = core_address(pick_bank(), settings.row_base + $urandom_range(settings.row_count - 1),
+          r.address = core_address(CORE, pick_bank(), settings.row_base + $urandom_range(settings.row_count - 1),
                                    $urandom_range(settings.column_count - 1));
+          // any value in bits 27 and 26, which the port replaces and which sets ADDRESS_ERROR unless it is CORE
           r.address[27:26] = 2'($urandom);
           r.address[3:0] = 4'($urandom);
           r.strobe = random_strobe();
@@ -138,14 +139,14 @@
         r.strobe = 16'hffff;
         r.write = workload_write_next;
         if (workload_write_next) begin
-          r.address = core_address(1'(1 - workload_read_bank), workload_write_row, workload_write_column);
+          r.address = core_address(CORE, 1'(1 - workload_read_bank), workload_write_row, workload_write_column);
           workload_write_column++;
           if (workload_write_column == 128) begin
             workload_write_column = 0;
             workload_write_row++;
           end
         end else begin
-          r.address = core_address(1'(workload_read_bank), workload_read_row, workload_read_column);
+          r.address = core_address(CORE, 1'(workload_read_bank), workload_read_row, workload_read_column);
           workload_read_column++;
           if (workload_read_column == 128) begin
             workload_read_column = 0;
--- a/tb/dmc_tb_pkg.sv
+++ b/tb/dmc_tb_pkg.sv
@@ -187,9 +187,10 @@
     return b;
   endfunction
 
-  function automatic logic [27:0] core_address(logic bank_bit, int row, int column);
+  function automatic logic [27:0] core_address(int core, logic bank_bit, int row, int column);
     logic [27:0] a;
     a = '0;
+    a[27:26] = 2'(core);
     a[11] = bank_bit;
     a[25:12] = 14'(row);
     a[10:4] = 7'(column);
--- a/tb/dmc_tb_reference.sv
+++ b/tb/dmc_tb_reference.sv
@@ -9,6 +9,7 @@
   input  logic        in_reset,
   input  longint      quiet_from_edge,
   input  longint      reset_edge,
+  input  longint      port_reset_edge,
   input  longint      ready_cycle,
   input  logic        dfi_ignore,
   input  bound_terms_t bound_current,
@@ -90,6 +91,16 @@
   longint last_stall_edge;
   longint last_burst_edge;
 
+  // ADDRESS_ERROR as the port holds it, 0 or 1, or -1 from the edge that samples rst_n low until the ports' reset
+  // clears it, since the port may still take a request on that edge
+  typedef struct {
+    realtime at;
+    int      value;
+  } flag_change_t;
+
+  flag_change_t address_error_changes [$];
+  int address_error;
+
   longint reads_done;
   longint writes_done;
   longint reads_checked;
@@ -119,6 +130,7 @@
     worst_write = 0;
     worst_read_margin = 1000000;
     worst_write_margin = 1000000;
+    address_error = -1;
     forget();
   end
 
@@ -128,6 +140,30 @@
       $display("BENCH FAIL %0t core %0d: %s", $realtime, CORE, message);
   endtask
 
+  function automatic void note_address_error(int value);
+    flag_change_t change;
+    if (value == address_error)
+      return;
+    address_error = value;
+    change.at = $realtime;
+    change.value = value;
+    address_error_changes.push_back(change);
+  endfunction
+
+  // the value that a read sampling anywhere between the two times must return, or -1 where it changed or was
+  // unknown in between
+  function automatic int address_error_between(realtime from, realtime to);
+    int value;
+    value = -1;
+    foreach (address_error_changes[i]) begin
+      if (address_error_changes[i].at <= from)
+        value = address_error_changes[i].value;
+      else if (address_error_changes[i].at <= to && address_error_changes[i].value != value)
+        return -1;
+    end
+    return value;
+  endfunction
+
   function automatic void forget();
     records.delete();
     image.delete();
@@ -261,6 +297,8 @@
     r.reads_ahead = 0;
     r.writes_ahead = 0;
     records[id] = r;
+    if (req_addr[27:26] != 2'(CORE))
+      note_address_error(1);
     bank_queue[r.bank].push_back(id);
     if (bank_queue[r.bank].size() > deepest_bank)
       deepest_bank = bank_queue[r.bank].size();
@@ -354,8 +392,11 @@
     if (in_reset && !was_reset) begin
       forget();
       epoch++;
+      note_address_error(-1);
     end
     was_reset = in_reset;
+    if (cycle + 1 == port_reset_edge)
+      note_address_error(0);
     if (dfi_ignore) begin
       write_check.delete();
     end else begin
