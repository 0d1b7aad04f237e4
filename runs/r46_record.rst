r46: release 4.1's deep layout recorded
=======================================

State: commit c417f43 in the working tree, whose ``build/barataria_dmc_deep`` held the layout that ``make signoff
VARIANT=deep`` had rebuilt at 2a47e43 (every stage again, because the shared settings file had changed; its figures
equal those of r44's second deep layout). ``make signoff VARIANT=deep THREADS=4 SIGNOFF_FLAGS='--record -j 7'``
signed it off and renewed the deep layout's rows of ``runs/signoff.csv``, and its own checks ran after it. On the same
database, each with ``VARIANT=deep``: ``make signoff-175``, ``make correlation``, ``make path-classes
CLASS_STAGE=final`` with sign-off's slow SPEF, ``make own-check-cases``, ``make census CENSUS_RUN=r46``, ``make
trial-top``, ``make gatesim-175``, ``make route-eco-case``, ``make check-gds-case`` and ``make extra-drc``.
``final.def`` is 7c5ce99c2398.... A first recording run at 2a47e43 had passed as well (r45 gives why it was run
again).

.. code-block:: text

   SIGNOFF PASS barataria_dmc_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_bursts_per_kcycle=215 synth_cells=21018 die_area_um2=3.1541e+06 cell_area_um2=7.3776e+05
   wire_length_um=2.9894e+06 power_mw=22.07 period_ns=5 setup_slack_ns=0.022877 hold_slack_ns=0.047154

The bench ran with ``BENCH_QUEUE_DEPTH`` 64, and STATUS read 6 in every run. Bench 17 of 17 items, coverage 100% of
1,011 lines and 388 branches, gate simulation 24 of 24 items, mutants 30 of 30 and 19 of 20 control mutants (one
proved equivalent; the survivor is 102). Release 4.0's survivor at depth 64, mutant 110, is no longer drawn, since
the mended RTL changes the draw. Every own check passed: clock tree, reset, scan (16 of 16 chains, 532 to 534
flip-flops in chains 0 to 14 and 238 in chain 15), grid, Liberty, abstract (the LEF's 938 signal pins, their shapes
and positions, and the pin order equal to release 2.1's), clock arrival, data transition and the sign-off table.
``make own-check-cases`` saw every own check fail on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (r41)
     - Deep layout
   * - Standard cells (goal 742,000 um\ :sup:`2`)
     - 736,821 um\ :sup:`2`
     - 737,759 um\ :sup:`2`
   * - Cells at synthesis; after placement; final
     - 21,047; 27,313; 31,040
     - 21,018; 27,474; 31,262
   * - Setup, slow: func; shift and capture
     - +0.209; +15.017 ns
     - +0.023; +15.387 ns
   * - Setup, fast: func; shift and capture
     - +2.090; +17.361 ns
     - +1.990; +17.480 ns
   * - Hold, slow: func; shift; capture
     - +0.135; +0.108; +0.108 ns
     - +0.175; +0.118; +0.118 ns
   * - Hold, fast: func; shift; capture
     - +0.045; +0.035; +0.035 ns
     - +0.048; +0.047; +0.047 ns
   * - Worst data transition, slow and fast
     - 0.919 and 0.376 ns
     - 0.937 and 0.349 ns
   * - Insertion delay, slow and fast
     - 2.08 to 2.51 ns; 0.84 to 1.01 ns
     - 1.96 to 2.39 ns; 0.79 to 0.99 ns
   * - Skew, worst per domain; across related clocks
     - 0.43 ns (clk_h); 0.27 ns
     - 0.43 ns (clk_h); 0.25 ns (clk_ck to clk_h)
   * - Power on the workload; clock network; sequential
     - 21.94; 6.46; 13.62 mW
     - 22.07; 6.54; 13.65 mW
   * - IR drop
     - 0.101%
     - 0.090%
   * - Wire
     - 2,975,647 um
     - 2,989,390 um
   * - Hold buffers: SRAM inputs; flip-flop D pins; others
     - 513: 394; 117; 2
     - 709: 366; 331; 12
   * - Headroom (period at zero slack over functional paths)
     - 4.790 ns
     - 4.980 ns

The worst setup path is the scheduler loop from ``u_scheduler.phase_write`` to ``write_issue_strobe[9]`` (+0.023 ns),
with the configuration fan-out into a bank machine's ``rc_count`` at +0.032 ns and the recovery of ``rst_ck_n`` at
+0.054 ns. The flow's path classes on sign-off's SPEF put the headroom at 4.980 ns. Hold buffers on flip-flop D pins
rose from 117 to 331. The cause was not traced. The port nets, which the clock tree stage now holds to their loads, are
one candidate that was not checked.

At 5.714 ns (``make signoff-175 VARIANT=deep``) the seven timing checks passed: setup +0.737 ns, hold +0.047 ns.
``make correlation`` put 4 of 16 items outside its aims, with the flow pessimistic in each:

.. code-block:: text

   FAIL func slow setup: flow -0.005 ns, sign-off 0.023 ns, -28 ps u_config.config_ck[73]$_DFFE_PP0P_/Q to
        g_bank[3].u_bank_machine.rc_count[5]$_DFF_PP0_/D
   FAIL func fast setup: flow 1.945 ns, sign-off 1.990 ns, -44 ps u_scheduler.dfi_odt$_DFF_PP0_/Q to dfi_odt
   FAIL func fast capacitance: flow 45.92 fF, sign-off 46.87 fF, -2.0%
   FAIL shift fast capacitance: flow 45.92 fF, sign-off 46.87 fF, -2.0%

The flow read the worst func path at -0.005 ns where sign-off reads +0.023 ns. Sign-off's figure is the one held.

The trial top on the views routed all 938 nets with no violation and passed every mode at both corners: func +0.727
ns setup at the slow corner and +0.098 ns hold at the fast corner, shift and capture +15.539 and +0.096 ns. Its DRC
and LVS decks were not run.

The kit's extra DRC rules ran once on this layout beside the run (``make extra-drc VARIANT=deep``, with
``signoff/barataria_dmc_deep_drc.toml``): PASS, no marker, in 1,988 s (density not checked, SRAMs as black boxes).

``make gatesim-175 VARIANT=deep`` passed 4 of 4 (``apb_reset`` with the reset values in operation, 575 bursts, and
``workload`` at 215). The routing ECO cases and the stream script's case failed on their bad inputs.

The census puts 636,268 um\ :sup:`2` in synthesis (8,233 flip-flops), 24,335 in the clock tree, 14,189 in tie cells,
26,875 in design and timing repair, 13,682 in port and scan-data buffers, 6,706 in spares, 6,855 in reset trees and
long-wire buffers and 6,838 in hold buffers.
