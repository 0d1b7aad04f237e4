r28: recording run of release 2.1
=================================

State: commit 5b0eeee in the working tree, whose build held r27's last layout, run as ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. No stage was redone, because no input of one had changed since r27. The sign-off command
wrote its figures to runs/signoff.csv, and the own checks ran after it; both were committed as 57a6b5e. The run took
9 minutes 34 seconds. On the same database: ``make route-eco-case``, ``make census CENSUS_RUN=r28``, ``make
path-classes CLASS_STAGE=final`` with sign-off's slow SPEF, ``make signoff-175``, ``make correlation``, ``make
own-check-cases``, and, from commit 51f16b4, ``make trial-top`` and ``make trial-top-drc``.

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 69 s
   PASS  crossings    8 of 8 items passed, 71 s
   PASS  electrical   28 of 28 items passed, 109 s
   PASS  slack        51 of 51 items passed, 112 s
   PASS  gatesim      24 of 24 items passed, 182 s
   PASS  power        4 of 4 items passed, 202 s
   PASS  routing      6 of 6 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 288 s
   PASS  lvs          10 of 10 items passed, 406 s
   PASS  drc          3 of 3 items passed, 411 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_bursts_per_kcycle=215 ... synth_cells=20722 ... cell_area_um2=7.2768e+05 wire_length_um=2.8654e+06
            power_mw=21.21 period_ns=5 setup_slack_ns=0.40866 hold_slack_ns=0.034907 ...
   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are the clk_ck period of at most 5.0 ns, power of at most 31.0 mW (21.21) and standard cells of at most
730,000 um2 (727,680). The mutant check passed with 28 of 30 mutants and 19 of 20 control mutants caught; the
survivors are listed in the verification chapter. The routing check passed with the routing ECO list empty.

Own checks
----------

.. code-block:: text

   PASS insertion_clk_ck       6299 sinks, 2.088 to 2.255 ns against 3.0
   PASS insertion_clk_h        716 sinks, 1.907 to 2.271 ns against 3.0
   PASS insertion_clk_q        929 sinks, 2.138 to 2.271 ns against 3.0
   PASS skew_clk_h             0.364 ns against 0.6, earliest u_descriptor_sram_high.u_macro/B_CLK, latest ...
   PASS crossing_clk_ck_clk_h  0.267 ns over 1248 paths against 0.7, ...
   clock tree check (slow): 0 failed, 42 spare flip-flops with a tied clock left out, 0 counted
   reset check: 0 of 28 control outputs unknown after reset
   scan check: 0 of 16 chains failed
   grid check: 0 failed
   abstract check: 0 failed; 938 signal and 2 supply pins
   PASS release_pin_order 939 lines against 939 of checks/release_1.2/barataria_dmc.pins, 0 differ
   data transition (func slow): worst hold12006/A 0.921 ns of 105165 pins
   signoff table: 0 failed, 42 spare flip-flops with a tied clock left out and 0 counted, written to doc/signoff_table.rst

The chains hold 530, 529 (thirteen of them), 517 and 237 flip-flops. The clk_ck insertion delay includes the 5,185
flip-flops behind enable gates.

``make own-check-cases`` first stopped on two cases whose expected lines no longer matched release 2.1's layout,
although both checks failed on their bad inputs. The sign-off table's case timed a 1.0 ns bound from clk_q to
``scan_out*``, which the func constraints now time against the clock of each chain's end, so it found no port path
across related clocks; it now adds a 4.0 ns output budget against clk_ck on ``core0_rd_data``. The Liberty check's
case expected a setup failure on the rising edge of ``core0_req_valid`` and found it on the falling edge; it now
takes either. The sign-off table also counted the scan_en tree as buffers on scan-data pins (the 929 of release
2.0); it now counts the buffers that drive only SCD pins (28) apart from those that drive only SCE pins (908). With
these changes every own check failed on its bad input.

Routing ECO entry of release 2.0
--------------------------------

``make route-eco-case`` ran the routing ECO stage on this layout's ``eco_capture_fast.odb`` with release 2.0's
entry and with five entries that each have one field wrong. The stage stopped on all six before it moved a cell:

.. code-block:: text

   tests/cases/route_eco_release_2.0.tcl
   route ECO: _24557_: the master is sg13g2_inv_1, not sg13g2_a22oi_1
   route ECO: _24557_: sg13g2_inv_1 has no pin B1
   route ECO: _24557_: the origin is (683.520, 601.020) um, not (1067.52, 1311.66)
   the routing ECO stage stops on every case

Synthesis gave the name ``_24557_`` to an inverter in this netlist. A guard on the name alone would have moved it
four sites.

Path classes and headroom
-------------------------

.. code-block:: text

   class                    slack_ns  window_periods  startpoint                               endpoint
   scheduler_loop           0.41      1.00            u_scheduler.phase_write                  u_scheduler.dfi_address[3]
   configuration            0.57      1.00            u_config.config_ck[49]                   g_bank[7].u_bank_machine.wr_count[3]
   clk_q_to_clk_h           0.97      2.00            u_port3.queue_head[25]                   u_enqueue.count[41]
   recovery_rst_ck_n        0.97      1.00            u_clocks.block_ck_n                      u_scheduler.wtr_count[3]
   clock_gate_enable        0.69      1.00            u_enqueue.descriptor_write_valid         u_bank_heads.g_bank[5].next_gate
   clock_gate_enable_hold   0.61      0.00            core0_rd_ready                           u_port0.read_tag_gate
   headroom_period_ns       4.590     scheduler_loop
   test_ports               0.89      1.00            scan_in[1]                               u_init.init_address[11]
   failing_endpoints        0

Over functional paths alone the clk_ck period could fall to 4.590 ns, set by the scheduler loop. The test ports'
worst path, now timed against the clock of each chain's end, has +0.89 ns. The recovery of the clk_ck reset is +0.97
ns on ``long_net722``, the net behind the reset's strong buffer.

175 MHz timing, correlation and trial top
-----------------------------------------

``make signoff-175`` passed its seven checks on this database at 5.714 ns: setup +1.123 ns (func, slow), hold
+0.035 ns. ``make correlation`` put 3 of 16 items outside 20 ps, all setup with the flow pessimistic: func slow
-66 ps, func fast -28 ps, shift slow -22 ps (1 of 16 in release 2.0).

The first trial top at 57a6b5e failed func at the slow corner by 1.079 ns, on ``scan_out[15]`` from the block's pclk
chain against the top's clk_ck budget, and after a first fix by 0.121 ns on ``scan_out[1]`` of a clk_q chain. From
51f16b4 the top times each scan port against its own register of the clock of the block's chain end:

.. code-block:: text

   func    slow_1p08V_125C   0.914   0.000   0.291
   func    fast_1p32V_m40C   1.987   0.000   0.081
   shift   slow_1p08V_125C  14.918   0.000   0.265
   capture fast_1p32V_m40C  17.306   0.000   0.085

All 938 nets of the top were routed. ``make trial-top-drc`` ran the kit's DRC deck on the merged layout of the top and
the block's views: 0 markers in 648 s.
