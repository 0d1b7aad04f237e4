r51: release 4.2's deep layout recorded
=======================================

State: commit a3044ab in the working tree, whose ``build/barataria_dmc_deep`` held the layout that ``make gds views
VARIANT=deep THREADS=4`` had made in r49 with the flow of 107df28 (no layout input changed since). ``make signoff
VARIANT=deep THREADS=4 SIGNOFF_FLAGS='--record -j 6'`` signed it off and renewed the deep layout's rows of
``runs/signoff.csv``, and its own checks ran after it. On the same database, each with ``VARIANT=deep``: ``make
signoff-175``, ``make correlation``, ``make path-classes CLASS_STAGE=final`` with sign-off's slow SPEF, ``make
own-check-cases``, ``make census CENSUS_RUN=r51``, ``make trial-top``, ``make gatesim-175``, ``make route-eco-case``,
``make check-gds-case`` and ``make extra-drc``. ``final.def`` is 523a590cd044....

.. code-block:: text

   SIGNOFF PASS barataria_dmc_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_bursts_per_kcycle=215 synth_cells=21034 die_area_um2=3.1541e+06 cell_area_um2=7.3644e+05
   wire_length_um=2.9622e+06 power_mw=21.974 period_ns=5 setup_slack_ns=0.084632 hold_slack_ns=0.045912

The bench ran with ``BENCH_QUEUE_DEPTH`` 64, and STATUS read 6 in every run. Bench 17 of 17 items, coverage 100% of
1,013 lines and 388 branches, gate simulation 24 of 24 items, mutants 30 of 30 and 19 of 20 control mutants (two
proved equivalent; the survivor is 102). Every own check passed: clock tree, reset, scan (16 of 16 chains, 532 to
534 flip-flops in chains 0 to 14 and 239 in chain 15), grid, Liberty, abstract (the LEF's 938 signal pins, their
shapes and positions, and the pin order equal to release 2.1's), clock arrival, data transition and the sign-off
table. ``make own-check-cases`` saw every own check fail on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (r46)
     - Deep layout
   * - Standard cells (goal 742,000 um\ :sup:`2`)
     - 737,759 um\ :sup:`2`
     - 736,443 um\ :sup:`2`
   * - Cells at synthesis; final
     - 21,018; 31,262
     - 21,034; 30,970
   * - Setup, slow: func; shift and capture
     - +0.023; +15.387 ns
     - +0.085; +14.976 ns
   * - Setup, fast: func; shift and capture
     - +1.990; +17.480 ns
     - +1.958; +17.400 ns
   * - Hold, slow: func; shift and capture
     - +0.175; +0.118 ns
     - +0.147; +0.147 ns
   * - Hold, fast: func; shift and capture
     - +0.048; +0.047 ns
     - +0.046; +0.046 ns
   * - Worst data transition, slow and fast
     - 0.937 and 0.349 ns
     - 0.949 and 0.349 ns
   * - Insertion delay, slow and fast
     - 1.96 to 2.39 ns; 0.79 to 0.99 ns
     - 1.95 to 2.39 ns; 0.78 to 0.97 ns
   * - Skew, worst per domain; across related clocks
     - 0.43 ns (clk_h); 0.25 ns (clk_ck to clk_h)
     - 0.42 ns (clk_h); 0.35 ns (clk_ck to clk_h)
   * - Power on the workload; clock network; sequential
     - 22.07; 6.54; 13.65 mW
     - 21.97; 6.51; 13.63 mW
   * - IR drop
     - 0.090%
     - 0.096%
   * - Wire
     - 2,989,390 um
     - 2,962,190 um
   * - Hold buffers: SRAM inputs; flip-flop D pins; others
     - 709: 366; 331; 12
     - 801: 600; 199; 2
   * - Headroom (period at zero slack over functional paths)
     - 4.980 ns
     - 4.920 ns

The worst setup path runs from the scheduler's ``pop[5]`` to the enable of bank 5's clock gate in the bank heads
(+0.085 ns), which the path classes also put first (headroom 4.920 ns), followed by the configuration fan-out (+0.24
ns), the recovery of ``rst_ck_n`` (+0.37 ns), the scheduler loop (+0.42 ns) and the test ports (+0.61 ns). The hold
buffers rose from 709 to 801, and those on SRAM inputs from 366 to 600 while those on flip-flop D pins fell from 331
to 199. 427 of them came at the clock tree stage and 72 in the fast ECO rounds, where the drivers of high-slew nets now
keep their size (r49). The cause of the shift towards SRAM inputs was not traced.

At 5.714 ns (``make signoff-175 VARIANT=deep``) the seven timing checks passed: setup +0.799 ns, hold +0.046 ns.
``make correlation`` put 4 of 16 items outside its aims, all capacitance, with the flow reading 3.1 to 3.3% less than
sign-off on an SRAM's read data pin (no timing item was outside 20 ps):

.. code-block:: text

   FAIL func slow capacitance: flow 57.35 fF, sign-off 59.31 fF, -3.3% u_core2_write_sram_high.g_words256.u_macro/B_DOUT[15]
        (sign-off: u_core1_write_sram_high.g_words256.u_macro/B_DOUT[28])
   FAIL func fast capacitance: flow 45.92 fF, sign-off 47.38 fF, -3.1% u_descriptor_sram_low.g_words512.u_macro/B_DOUT[25]
        (sign-off: u_core1_write_sram_high.g_words256.u_macro/B_DOUT[28])

The shift items repeat the func ones. The trial top on the views routed all 938 nets with no violation and passed
every mode at both corners: func +0.854 ns setup at the slow corner and +0.057 ns hold at the fast corner, shift and
capture +15.151 and +0.097 ns. Its DRC and LVS decks were not run.

``make gatesim-175 VARIANT=deep`` passed 4 of 4 (``apb_reset`` with the reset values in operation, 575 bursts, and
``workload`` at 215 bursts per 1,000 cycles). The routing ECO cases and the stream script's case failed on their bad
inputs. The kit's extra DRC rules (``make extra-drc VARIANT=deep``) passed with no marker in 2,480 s.

The census puts 635,757 um\ :sup:`2` in synthesis (8,234 flip-flops), 24,752 in the clock tree, 14,218 in tie cells,
25,849 in design and timing repair, 13,777 in port and scan-data buffers, 6,706 in spares, 5,488 in reset trees and
long-wire buffers, 7,698 in hold buffers and 1,925 in ECO cells. Sign-off's clock pin power of the flip-flops is 11.60
mW against the layout tool's 6.22 mW.
