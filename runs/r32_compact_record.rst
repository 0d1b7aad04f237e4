r32: recording run of the compact derivative
============================================

State: the working tree with the content of commit ba3fb7d, run as ``make signoff VARIANT=compact THREADS=8
SIGNOFF_FLAGS=--record``. Its layout is trial 4 of r31 with the routing ECO entry below, and every stage up to the
ECO rounds gave trial 4's databases byte for byte. The sign-off command wrote the derivative's 16 figures to
runs/signoff.csv beside release 2.1's, and the own checks ran after it. On the same database, with ``VARIANT=compact``:
``make own-check-cases``, ``make check-cases``, ``make route-eco-case``, ``make check-gds-case``, ``make census
CENSUS_RUN=r32`` against r30's census, ``make path-classes CLASS_STAGE=final`` with sign-off's slow SPEF, ``make
signoff-175``, ``make correlation``, ``make enable-cones``, ``make region-density REGION_STAGE=final``, ``make
trial-top`` and ``make trial-top-drc``. Release 2.1's build was rebuilt beside it at 0828114 with ``make signoff
THREADS=8``: every database, ``final.def`` (10c713a6931f...) and ``final.v`` equal r30's byte for byte, SIGNOFF PASS
with the record of 18 of 18 items, and every own check passed.

Sign-off
--------

The first recording run, before the routing ECO entry, failed one DRC item:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 348 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (417.88, 258.84) in barataria_dmc
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL barataria_dmc_compact (not signed off): 28 passed; failed: drc

The marker's edges (x 417.775 and 417.98 um) belong to two wires of one net, ``net2691``, the shared tie net of
``A_BIST_ADDR[2]``, ``[6]``, ``[7]`` and ``A_ADDR[7]`` of ``u_core0_write_sram_high``: the wire into ``[7]`` came down
0.205 um beside the stub on ``[2]``. The router's own check does not count a notch within one net. The entry moves the
net's tie cell (``u_core0_write_sram_high.u_macro_2690``, at 418.56, 249.48 um) five sites east into the place of
``hold11631``, which moves seven sites east into fill, and both cells' nets are routed again. The second run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 60 s
   PASS  electrical   28 of 28 items passed, 94 s
   PASS  slack        51 of 51 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 151 s
   PASS  power        4 of 4 items passed, 174 s
   PASS  ir           2 of 2 items passed, 227 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 251 s
   PASS  lvs          10 of 10 items passed, 335 s
   PASS  drc          3 of 3 items passed, 347 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_bursts_per_kcycle=215 ... synth_cells=20722 die_area_um2=2.8374e+06 core_area_um2=2.5615e+06
            cell_area_um2=7.273e+05 wire_length_um=2.8923e+06 power_mw=21.634 period_ns=5 setup_slack_ns=0.18626
            hold_slack_ns=0.03893 ...
   SIGNOFF PASS barataria_dmc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals: die area 2,837,366 um2 (at most 2,838,000), the clk_ck period 5.0 ns, power 21.63 mW (at most 31.0) and
standard cells 727,302 um2 (at most 730,000), with the locked limits' IR drop of 0.139% against 0.5%. Setup is
+0.186 ns at the slow corner in func, on the scheduler loop from ``refresh_state[1]`` to ``dfi_address[9]``, and hold
+0.060 ns at the slow corner on an SRAM data input and +0.039 ns at the fast corner. The recovery of ``rst_ck_n`` is
+0.263 ns. The mutant check caught 28 of 30 mutants and 19 of 20 control mutants, the same survivors as in release
2.1.

Own checks
----------

.. code-block:: text

   PASS insertion_clk_ck       6299 sinks, 2.400 to 2.573 ns against 3.0
   PASS insertion_clk_h        716 sinks, 2.201 to 2.590 ns against 3.0
   PASS insertion_clk_q        929 sinks, 2.410 to 2.540 ns against 3.0
   PASS skew_clk_h             0.388 ns against 0.6, earliest u_core3_write_sram_low.u_macro/B_CLK, latest ...
   PASS crossing_clk_ck_clk_h  0.282 ns over 1241 paths against 0.7, ...
   clock tree check (slow): 0 failed, 40 spare flip-flops with a tied clock left out, 0 counted
   reset check: 0 of 28 control outputs unknown after reset
   scan check: 0 of 16 chains failed
   grid check: 0 failed
   PASS release_pins 940 of 940 pin name, direction, use and layer lines of checks/release_1.2/barataria_dmc.pin_shapes equal, 0 new
   PASS release_pin_order 939 lines against 939 of checks/release_1.2/barataria_dmc.pins by pin, edge and layer, 0 differ
   abstract check: 0 failed; 938 signal and 2 supply pins
   data transition (func slow): worst u_port0.core_wr_ready$_DFF_P_/D 0.943 ns of 104658 pins
   data transition (func fast): worst _21909_/B1 0.375 ns of 104658 pins
   signoff table: 0 failed, 40 spare flip-flops with a tied clock left out and 0 counted, written to doc/signoff_table_compact.rst

The Liberty check passed on all six views, and the clock arrival check in every mode at both corners. The chains
hold 530, 529 (thirteen of them), 517 and 237 flip-flops. Every own check failed on its bad input in ``make
own-check-cases``, the floorplan and flow checks in ``make check-cases`` (the new band guard and DFI row items
among them), the routing ECO stage stopped on each of its stale entries, and the stream script on its wrong top cell.
The abstract check's pin order case swaps two pins, since the derivative's positions are its own.

Path classes, 175 MHz and correlation
-------------------------------------

.. code-block:: text

   class                    slack_ns  window_periods  startpoint                               endpoint
   scheduler_loop           0.19      1.00            u_scheduler.refresh_state[1]             u_scheduler.dfi_address[9]
   configuration            0.37      1.00            u_config.config_ck[47]                   g_bank[7].u_bank_machine.wr_count[3]
   enqueue_grant            0.39      2.00            u_port2.queue_head[25]                   u_enqueue.count[47]
   recovery_rst_ck_n        0.27      1.00            u_clocks.block_ck_n                      u_scheduler.wtr_count[0]
   clock_gate_enable        0.24      1.00            u_scheduler.pop[4]                       u_bank_heads.g_bank[4].next_gate
   clock_gate_enable_hold   0.68      0.00            apb_psel                                 u_apb.read_gate
   headroom_period_ns       4.810     scheduler_loop
   test_ports               0.82      1.00            u_read_buffer1.entries[6].data[81]       scan_out[3]
   failing_endpoints        0

The headroom over functional paths is 4.810 ns (4.590 ns in release 2.1). Area recovery took the slack of the
configuration fan-out, the enqueue grant, the clock gate enables and the ``rst_ck_n`` recovery down towards the
scheduler loop's. ``make signoff-175`` passed its seven checks at 5.714 ns: setup +0.900 ns (func, slow), hold
+0.039 ns. ``make correlation`` put 2 of 16 items outside 20 ps, both setup with the flow pessimistic: func slow
-83 ps and shift slow -45 ps. Hold, capacitance and slew were within their aims.

Trial top
---------

All 938 nets of the trial top on the derivative's views were routed with no violation, and every mode was positive:

.. code-block:: text

   mode    corner           setup   total   hold
   func    slow_1p08V_125C  0.705   0.000   0.328
   func    fast_1p32V_m40C  2.052   0.000   0.101
   shift   slow_1p08V_125C 14.164   0.000   0.184
   capture fast_1p32V_m40C 17.023   0.000   0.074

The top's registers were clocked at the block's mean arrival, clk_ck 2.308 ns at the slow corner. ``make
trial-top-drc`` ran the kit's DRC deck on the merged layout of the trial top in its three sessions:

.. code-block:: text

   trial top drc: 0 markers (0 inside the block's outline, 0 at its edge, 0 in the top's wiring), wall time 595 s

Census, enables and density
---------------------------

Against release 2.1 (r30), by the census's origins: clock tree 26,572 um2 (24,376), hold buffers 618 (558), of which
483 on SRAM inputs (355) and 129 on flip-flop D pins (203), design and timing repair 24,331 um2 (28,615), long-wire
buffers 210 (263), ECO cells 168 (106), spares 40 groups, 400 cells and 120 ties (42 groups). The fast-corner ECO round added 41 hold buffers on SRAM data inputs (none in release 2.1), since with
0.05 ns at the slow corner some of those inputs carried too little delay for the fast corner's 0.05 ns. ``make enable-cones`` found 101 enables, 97 of them through logic, 55 cells (515 um2) that feed only
enables and 367 that feed enables and other logic. Global routing ended with 10 congested grid edges in the router's final report, 9 of them on Metal2 (2 in r30's
report), and detailed routing with none. The rows of the final layout are filled to 48.8%: north band
54.1%, descriptor channels 59.2% and 56.6%, centre 45.0%, pair channels 30.9, 44.5, 14.6 and 45.9%.

Not run: the kit's extra DRC rules, LVS of the trial top, and a release run, which r34 is.
