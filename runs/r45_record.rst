r45: release 4.1's default layout recorded
==========================================

State: commit c417f43 in the working tree, whose ``build/barataria_dmc`` held the layout that ``make gds views
THREADS=4`` had made at 2a47e43 (the third layout of r44; no layout input changed between them). ``make signoff
THREADS=4 SIGNOFF_FLAGS='--record -j 7'`` signed it off and renewed the default layout's rows of
``runs/signoff.csv``, and its own checks ran after it. On the same database: ``make signoff-175``, ``make
correlation``, ``make path-classes CLASS_STAGE=final`` with sign-off's slow SPEF, ``make own-check-cases``, ``make
census CENSUS_RUN=r45``, ``make trial-top``, ``make gatesim-175``, ``make route-eco-case``, ``make check-gds-case``
and ``make extra-drc``. ``final.def`` is 491808d19975....

A first recording run at 2a47e43, with the bench of a676e95, failed one check:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 575 s
           fail final/test=workload: fails from seed2: BENCH FAIL 2500 core 0: WRITE to bank 0 as rst_n is sampled
           low, with no request queued

Every run failed in the same way, and only from the netlist's second two-state random start. The bench's new drain
check was armed by the power-up entry into reset, when the netlist's DFI command register still held its random
value. The bench now arms it only on a reset that follows time out of reset (c417f43), and the run above is the
second. The deep layout passed that first run, since its random start showed no command on that edge.

.. code-block:: text

   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_bursts_per_kcycle=215 synth_cells=20824 die_area_um2=3.1541e+06 cell_area_um2=7.2658e+05
   wire_length_um=2.8854e+06 power_mw=21.545 period_ns=5 setup_slack_ns=0.066878 hold_slack_ns=0.050529

Bench 17 of 17 items, coverage 100% of 1,011 lines and 388 branches, gate simulation 24 of 24 items, mutants 30 of
30 and 19 of 20 control mutants (one proved equivalent; the survivor is 102, ``u_port3.drain_take`` without its
reset, as before). Every own check passed: clock tree, reset (0 of 28 control outputs unknown), scan (16 of 16
chains, chain 15 with 238 ``pclk`` flip-flops), grid, Liberty (0 arcs failed in each of the six views), abstract (938
signal pins and the pin order equal to release 2.1's), clock arrival, data transition and the sign-off table. ``make
own-check-cases`` saw every own check fail on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (r40)
     - Default layout
   * - Standard cells (goal 730,000 um\ :sup:`2`)
     - 727,478 um\ :sup:`2`
     - 726,578 um\ :sup:`2`
   * - Cells at synthesis; after placement; final
     - 20,736; 26,971; 30,381
     - 20,824; 27,132; 30,232
   * - Setup, slow: func; shift and capture
     - +0.054; +14.557 ns
     - +0.067 (a recovery check; +0.160 on data); +14.428 ns
   * - Setup, fast: func; shift and capture
     - +1.954; +17.237 ns
     - +1.883; +17.106 ns
   * - Hold, slow: func; shift; capture
     - +0.118; +0.118; +0.118 ns
     - +0.165; +0.145; +0.145 ns
   * - Hold, fast: func; shift; capture
     - +0.063; +0.039; +0.039 ns
     - +0.053; +0.051; +0.051 ns
   * - Worst data transition, slow and fast
     - 0.941 and 0.370 ns
     - 0.918 and 0.324 ns
   * - Insertion delay, slow and fast
     - 1.97 to 2.37 ns; 0.79 to 0.96 ns
     - 2.16 to 2.58 ns; 0.86 to 1.08 ns
   * - Skew, worst per domain; across related clocks
     - 0.37 ns (clk_h); 0.39 ns (clk_ck to clk_h)
     - 0.40 ns (clk_h); 0.30 ns (clk_ck to clk_h)
   * - Power on the workload; clock network; sequential
     - 21.58; 6.54; 13.39 mW
     - 21.55; 6.47; 13.38 mW
   * - IR drop
     - 0.098%
     - 0.089%
   * - Wire
     - 2,900,486 um
     - 2,885,410 um
   * - Hold buffers: SRAM inputs; flip-flop D pins; others
     - 468: 278; 188; 2
     - 482: 284; 197; 1
   * - Headroom (period at zero slack over functional paths)
     - 4.950 ns
     - 4.930 ns

The worst setup check is now the recovery of ``rst_ck_n`` into ``u_init.wait_count[12]`` (+0.067 ns in sign-off,
+0.07 ns in the flow's path classes on sign-off's SPEF), ahead of the scheduler loop and the configuration fan-out
(+0.16 ns each); release 4.0 had +0.52 ns on that recovery. The reset tree is built as before, and the cause of the
longer path in this placement was not traced. The clock gate enables keep +0.26 ns and the test ports +0.81 ns.

At 5.714 ns (``make signoff-175``) the seven timing checks passed: setup +0.781 ns, hold +0.051 ns. ``make
correlation`` put 3 of 16 items outside 20 ps, all setup with the flow pessimistic:

.. code-block:: text

   FAIL func slow setup: flow 0.035 ns, sign-off 0.067 ns, -32 ps u_clocks.block_ck_n$_DFFE_PP_/Q to
        u_init.wait_count[12]$_DFFE_PP0P_/RESET_B
   FAIL func fast setup: flow 1.840 ns, sign-off 1.883 ns, -43 ps u_scheduler.dfi_odt$_DFF_PP0_/Q to dfi_odt
   FAIL shift slow setup: flow 14.398 ns, sign-off 14.428 ns, -30 ps apb_paddr[8] to u_apb.registers[55]$_DFFE_PP1P_/D

The trial top on the views routed all 938 nets with no violation and passed every mode at both corners: func +0.588
ns setup at the slow corner and +0.104 ns hold at the fast corner, shift and capture +14.602 and +0.069 ns. Its DRC
and LVS decks were not run.

The kit's extra DRC rules ran once on this layout beside the run, with ``signoff/barataria_dmc_drc.toml`` as ``make
extra-drc`` runs it: PASS, no marker, in 2,219 s (density not checked, SRAMs as black boxes).

``make gatesim-175`` ran the bench on the routed netlist at 5.714 ns from two-state random starts: 4 of 4 passed
(``apb_reset`` with the reset values in operation, 546 bursts, and ``workload`` at 215 bursts per 1,000 cycles). The
routing ECO cases and the stream script's case failed on their bad inputs (doc/verification.rst, Bad inputs).

The census puts 630,125 um\ :sup:`2` in synthesis (8,162 flip-flops), 25,066 in the clock tree, 14,174 in tie cells,
24,612 in design and timing repair, 13,661 in port and scan-data buffers, 6,706 in spares, 5,784 in reset trees and
long-wire buffers and 5,133 in hold buffers. Sign-off's clock pin power of the flip-flops is again about twice the
layout tool's (11.39 against 6.08 mW).
