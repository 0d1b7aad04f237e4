r23: first run at 5.0 ns
========================

State: commit 5792eec, which is release 1.3's RTL with the reset values in one definition (no change of function),
built with ``clk_ck`` at 5.0 ns from the period variable of the constraints, by ``make gds THREADS=8`` from the
build folder of release 1.3 (every stage was redone, since the constraints changed). The scan flip-flops, the
divider clock gates, OCV of 5% and the locked setup uncertainty of 0.172, 0.343 and 0.686 ns were in from the start.
The whole layout took 3 min 21 s. ``make path-classes`` then gave the worst path of each class at three points of the
run, and the sign-off command was run on the routed layout with ``--only timing``.

The plan of release 2.0 expected, from arithmetic on release 1.3's layout, that the configuration fan-out would
fail by about 0.16 ns and the enqueue's grant logic by about 0.04 ns. Neither did, because the flow repairs
against the 5.0 ns constraints from placement on, and the routed layout's repair reads extracted parasitics.

Path classes
------------

Worst setup or recovery slack of each class at the slow corner, in ns, with its window in ``clk_ck`` periods. After
placement the clocks are ideal and the wires estimated from placement. After the tree the clocks are propagated on
the same estimate. The routed layout is read with the slow SPEF that sign-off extracted in this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Window
     - Placed
     - Tree built
     - Routed
     - Worst path on the routed layout
   * - Scheduler loop into the DFI command
     - 1
     - +1.11
     - +0.89
     - +0.11
     - ``u_scheduler.rrd_ok`` to ``u_scheduler.dfi_address[3]``
   * - Configuration copy fan-out
     - 1
     - +1.18
     - +1.14
     - +0.16
     - ``u_config.config_ck[48]`` to ``g_bank[3].u_bank_machine.wr_count[2]``
   * - Enqueue grant, clk_q to clk_h
     - 2
     - +2.51
     - +2.13
     - +0.37
     - ``u_port0.queue_head[25]`` to ``u_enqueue.count[41]``
   * - Enqueue loop in clk_h
     - 2
     - +2.73
     - +2.44
     - +1.16
     - ``u_enqueue.count[45]`` to ``u_enqueue.count[41]``
   * - SRAM read data
     - 2
     - +2.56
     - +2.59
     - +1.43
     - ``u_core1_write_sram_high`` to ``u_write_path.capture_data[34]``
   * - Write data into the serializer
     - 1
     - +2.50
     - +2.40
     - +1.90
     - ``u_write_path.write_age[2]`` to ``u_write_path.dfi_wrdata[27]``
   * - DFI inputs
     - 1
     - +1.23
     - +1.18
     - +1.06
     - ``dfi_init_complete`` to ``u_init.state[0]``
   * - DFI outputs
     - 1
     - +1.82
     - +1.47
     - +1.34
     - ``u_scheduler.dfi_odt`` to ``dfi_odt``
   * - Core inputs
     - 4
     - +3.22
     - +2.71
     - +1.66
     - ``core0_rd_ready`` to ``u_port0.core_rd_data[52]``
   * - Core outputs
     - 4
     - +7.26
     - +6.88
     - +6.75
     - ``u_port1.core_rd_valid`` to ``core1_rd_valid``
   * - Crossings bounded by one clk_ck period
     - 1
     - +2.00
     - +0.40
     - +0.08
     - ``scan_in[15]`` to ``u_apb.commit_holding[88]`` (scan data pin)
   * - Recovery, clk_ck reset
     - 1
     - +1.09
     - +0.89
     - +0.90
     - ``u_clocks.block_ck_n`` to ``u_read_path.issue_history[1]``
   * - Recovery, clk_h reset
     - 2
     - +7.32
     - +6.87
     - +6.32
     - ``u_clocks.block_h_n`` to ``u_port1.data_sram_write_enable``
   * - Recovery, clk_q reset
     - 4
     - +16.92
     - +16.90
     - +16.54
     - ``u_clocks.block_q_n`` to ``u_port0.beat_pending``

No setup or recovery endpoint failed at any of the three points. Sign-off's timing checks passed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 122 s
   PASS  slack        51 of 51 items passed, 123 s
   PASS  constrained  26 of 26 items passed, 376 s
   PASS  clocks       24 of 24 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 376 s
   PASS  sdc          34 of 34 items passed, 378 s
   figures: period_ns=5 setup_slack_ns=0.076883 hold_slack_ns=0.049635 timed_endpoints=54050 exceptions=14 ...

Its worst setup path is the crossings class above: the test input ``scan_in[15]`` into the scan data pin of the
pclk chain's first flip-flop, under the bound of one ``clk_ck`` period, in func mode, where the tester does not use
it. Between the tree and the routed layout every class lost 0.1 to 1.0 ns. That is the gap between placement
estimates and the extracted wires at the slow corner's 1.12 capacitance scale, which the repair on the routed layout
then closes. The estimate is not tuned to it, because the routed repair reads the extraction.

Plan by class
-------------

Every class met timing, so no change went into the next run, and release 2.0 keeps release 1.3's floorplan,
placement settings and RTL. The plan of each class, for a later change that makes it fail:

- Scheduler loop (+0.11 ns) and configuration fan-out (+0.16 ns) have the least margin among functional paths. The
  scheduler already sits by the DFI pins. A configuration field can be copied into each bank machine, loaded on the
  same commit, which keeps every cycle at the ports. Both wait for a failing report.
- Enqueue grant (+0.37 ns over two periods) and its own loop (+1.16 ns) need nothing.
- SRAM read data, write data, DFI and core ports keep 1.0 ns or more.
- The crossings class is bound by a test input in func mode. Its margin follows the scan chain's order, which the
  stitching by location sets.
- Recovery of the clk_ck reset keeps +0.90 ns, the clk_h and clk_q resets over 6 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 5.714 ns (r22)
     - This run at 5.0 ns
   * - Setup, func, slow (sign-off)
     - +0.555
     - +0.077
   * - Hold, worst mode and corner (sign-off)
     - +0.030
     - +0.050
   * - Cells after placement; final
     - 32,354; 35,655
     - 32,654; 35,756
   * - Hold buffers (instances named by hold repair)
     - 290
     - 379
   * - Wire length
     - 3,037,565 um
     - 3,088,090 um
   * - Utilization, final
     - 60%
     - 60%
   * - Overflow after global route; router markers
     - 0; 0
     - 0; 0

Not run here: the sign-off checks other than timing, the own checks, the views and the trial top. The release
1.3 database was overwritten by this run, so release 1.3's layout was not itself timed at 5.0 ns.
