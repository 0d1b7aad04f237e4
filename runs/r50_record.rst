r50: release 4.2's default layout recorded
==========================================

State: commit a3044ab in the working tree, whose ``build/barataria_dmc`` held the layout that ``make gds views
THREADS=4`` had made in r49 with the flow of 107df28 (no layout input changed since). ``make signoff THREADS=4
SIGNOFF_FLAGS='--record -j 6'`` signed it off and renewed the default layout's rows of ``runs/signoff.csv``, and its
own checks ran after it. On the same database: ``make signoff-175``, ``make correlation``, ``make path-classes
CLASS_STAGE=final`` with sign-off's slow SPEF, ``make own-check-cases``, ``make census CENSUS_RUN=r50``, ``make
trial-top``, ``make gatesim-175``, ``make route-eco-case``, ``make check-gds-case`` and ``make extra-drc``.
``final.def`` is 72fdb0d8bb4e....

.. code-block:: text

   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_bursts_per_kcycle=215 synth_cells=20759 die_area_um2=3.1541e+06 cell_area_um2=7.2672e+05
   wire_length_um=2.8832e+06 power_mw=21.454 period_ns=5 setup_slack_ns=0.30139 hold_slack_ns=0.029025

Bench 17 of 17 items (``apb_reset`` with ``presetn_setup`` at its end), coverage 100% of 1,013 lines and 388
branches, gate simulation 24 of 24 items, mutants 30 of 30 and 19 of 20 control mutants (two proved equivalent; the
survivor is 102, ``u_port3.drain_take`` without its reset, as before). Every own check passed: clock tree, reset (0 of
28 control outputs unknown), scan (16 of 16 chains, 517 to 530 flip-flops in chains 0 to 14 and 239 in chain 15),
grid, Liberty (0 arcs failed in each of the six views), abstract (938 signal pins and the pin order equal to release
2.1's), clock arrival, data transition and the sign-off table. ``make own-check-cases`` saw every own check fail on
its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (r45)
     - Default layout
   * - Standard cells (goal 730,000 um\ :sup:`2`)
     - 726,578 um\ :sup:`2`
     - 726,723 um\ :sup:`2`
   * - Cells at synthesis; final
     - 20,824; 30,232
     - 20,759; 30,220
   * - Setup, slow: func; shift and capture
     - +0.067 (a recovery check; +0.160 on data); +14.428 ns
     - +0.301 (data; the recovery of ``rst_ck_n`` +1.143); +14.711 ns
   * - Setup, fast: func; shift and capture
     - +1.883; +17.106 ns
     - +1.979; +17.192 ns
   * - Hold, slow: func; shift and capture
     - +0.165; +0.145 ns
     - +0.126; +0.114 ns
   * - Hold, fast: func; shift and capture
     - +0.053; +0.051 ns
     - +0.048; +0.029 ns
   * - Worst data transition, slow and fast
     - 0.918 and 0.324 ns
     - 0.935 and 0.395 ns
   * - Insertion delay, slow and fast
     - 2.16 to 2.58 ns; 0.86 to 1.08 ns
     - 1.95 to 2.36 ns; 0.82 to 1.00 ns
   * - Skew, worst per domain; across related clocks
     - 0.40 ns (clk_h); 0.30 ns (clk_ck to clk_h)
     - 0.41 ns (clk_h); 0.27 ns (clk_ck to clk_h)
   * - Power on the workload; clock network; sequential
     - 21.55; 6.47; 13.38 mW
     - 21.45; 6.38; 13.38 mW
   * - IR drop
     - 0.089%
     - 0.091%
   * - Wire
     - 2,885,410 um
     - 2,883,220 um
   * - Hold buffers: SRAM inputs; flip-flop D pins; others
     - 482: 284; 197; 1
     - 502: 328; 171; 3
   * - Headroom (period at zero slack over functional paths)
     - 4.930 ns
     - 4.700 ns

The worst setup path is now a data path from ``u_bank_heads.head_valid[3]`` to ``read_ready`` of bank machine 3
(+0.301 ns), and the recovery of ``rst_ck_n`` that was worst in release 4.1 is at +1.143 ns. The flow's path classes
on sign-off's SPEF put the headroom at 4.700 ns on that path, followed by the configuration fan-out (+0.43 ns), the
scheduler loop (+0.55 ns), the clock gate enables and the test ports (+0.84 ns each). The worst hold is +0.029 ns in
shift and capture at the fast corner, on a core port input into a port register; in func it is +0.048 ns.

At 5.714 ns (``make signoff-175``) the seven timing checks passed: setup +1.015 ns, hold +0.029 ns. ``make
correlation`` put 2 of 16 items outside 20 ps, both setup with the flow pessimistic:

.. code-block:: text

   FAIL func fast setup: flow 1.938 ns, sign-off 1.979 ns, -41 ps u_scheduler.dfi_odt$_DFF_PP0_/Q to dfi_odt
   FAIL shift slow setup: flow 14.667 ns, sign-off 14.711 ns, -43 ps apb_paddr[8] to u_apb.registers[4]$_DFFE_PP0P_/D

The trial top on the views routed all 938 nets with no violation and passed every mode at both corners: func +0.901
ns setup at the slow corner and +0.084 ns hold at the fast corner, shift and capture +14.863 and +0.076 ns. Its DRC
and LVS decks were not run.

The kit's extra DRC rules ran once on this layout beside the run, with ``signoff/barataria_dmc_drc.toml`` as ``make
extra-drc`` runs it: PASS, no marker, in 2,603 s (density not checked, SRAMs as black boxes).

``make gatesim-175`` ran the bench on the routed netlist at 5.714 ns from two-state random starts: 4 of 4 passed
(``apb_reset`` with the reset values in operation, 546 bursts, and ``workload`` at 215 bursts per 1,000 cycles). The
routing ECO cases and the stream script's case failed on their bad inputs (doc/verification.rst, Bad inputs).

The census puts 629,818 um\ :sup:`2` in synthesis (8,163 flip-flops), 23,141 in the clock tree, 14,167 in tie cells,
26,942 in design and timing repair, 13,762 in port and scan-data buffers, 6,706 in spares, 5,396 in reset trees and
long-wire buffers, 5,577 in hold buffers and 953 in ECO cells. Sign-off's clock pin power of the flip-flops is again
about twice the layout tool's (11.39 against 6.08 mW).
