r40: release 4.0's default layout recorded
==========================================

State: commit 8a1cf34 in the working tree, whose build folder held the layout that ``make gds views THREADS=4`` had
made from commit 22581c7's flow (no layout input changed between them). ``make signoff THREADS=4
SIGNOFF_FLAGS=--record`` signed it off and renewed the default layout's rows of ``runs/signoff.csv``, and its own
checks ran after it. On the same database: ``make signoff-175``, ``make correlation``, ``make path-classes
CLASS_STAGE=final`` with sign-off's slow SPEF, ``make own-check-cases``, ``make trial-top`` and ``make census
CENSUS_RUN=r40``. The layout is trial 3 of r39, ``final.def`` 03dcda981837..., byte for byte.

.. code-block:: text

   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_bursts_per_kcycle=215 synth_cells=20736 die_area_um2=3.1541e+06 cell_area_um2=7.2748e+05
   wire_length_um=2.9005e+06 power_mw=21.577 period_ns=5

Every own check passed: clock tree, reset, scan (16 of 16 chains), grid, Liberty (0 of 40 arcs failed in each of the
six views), abstract (938 signal pins and the pin order equal to release 2.1's), clock arrival, data transition and
the sign-off table, which rewrote ``doc/signoff_table.rst``. ``make own-check-cases`` saw every own check fail on its
bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r30)
     - Default layout
   * - Standard cells (goal 730,000 um\ :sup:`2`)
     - 727,680 um\ :sup:`2`
     - 727,478 um\ :sup:`2`
   * - Cells at synthesis; after placement; final
     - 20,722; 27,050; 30,551
     - 20,736; 26,971; 30,381
   * - Setup, slow: func; shift and capture
     - +0.409; +14.780 ns
     - +0.054; +14.557 ns
   * - Setup, fast: func; shift and capture
     - +2.056; +17.254 ns
     - +1.954; +17.237 ns
   * - Hold, slow: func; shift; capture
     - +0.202; +0.164; +0.164 ns
     - +0.118; +0.118; +0.118 ns
   * - Hold, fast: func; shift; capture
     - +0.035; +0.035; +0.035 ns
     - +0.063; +0.039; +0.039 ns
   * - Worst data transition, slow and fast
     - 0.921 and 0.328 ns
     - 0.941 and 0.370 ns
   * - Insertion delay, slow and fast
     - 1.91 to 2.27 ns; 0.78 to 0.96 ns
     - 1.97 to 2.37 ns; 0.79 to 0.96 ns
   * - Skew, worst per domain; across related clocks
     - 0.36 ns; 0.27 ns
     - 0.37 ns (clk_h); 0.39 ns (clk_ck to clk_h)
   * - Power on the workload; clock network; sequential
     - 21.21; 6.18; 13.39 mW
     - 21.58; 6.54; 13.39 mW
   * - IR drop
     - 0.091%
     - 0.098%
   * - Wire
     - 2,865,361 um
     - 2,900,486 um
   * - Hold buffers: SRAM inputs; flip-flop D pins; others
     - 558: 355; 203; 0
     - 468: 278; 188; 2
   * - Headroom (period at zero slack over functional paths)
     - 4.590 ns
     - 4.950 ns

The setup margin is the cost of the area settings (r39). The worst functional path is now in the ``clk_ck`` family
from the bank heads into a bank machine (``u_bank_heads.head_valid[3]`` to ``g_bank[3].u_bank_machine.read_ready``,
+0.05 ns in the flow's path classes on sign-off's SPEF), ahead of the scheduler loop (+0.22 ns) and the configuration
fan-out (+0.35 ns). The clock gate enables keep +0.41 ns, the test ports +0.55 ns, and the recovery of ``rst_ck_n``
+0.52 ns. So the headroom is 4.950 ns, against 4.590 ns in release 2.1.

At 5.714 ns (``make signoff-175``) the seven timing checks passed: setup +0.768 ns, hold +0.039 ns. ``make
correlation`` put 2 of 16 items outside 20 ps, both setup with the flow pessimistic:

.. code-block:: text

   FAIL func fast setup: flow 1.911 ns, sign-off 1.954 ns, -43 ps u_scheduler.dfi_odt$_DFF_PP0_/Q to dfi_odt
   FAIL shift slow setup: flow 14.525 ns, sign-off 14.557 ns, -32 ps apb_paddr[10] to u_apb.apb_prdata[18]$_DFF_PP0_/D

The trial top on the views routed all 938 nets with no violation and passed every mode at both corners: func +0.670 ns
setup at the slow corner and +0.051 ns hold at the fast corner, shift and capture +14.704 and +0.090 ns. Its DRC and
LVS decks were not run.

The kit's extra DRC rules ran once on this layout beside the run, with ``signoff/barataria_dmc_drc.toml`` as ``make
extra-drc`` runs it: PASS, no marker, in 1,832 s (density not checked, SRAMs as black boxes).

``make gatesim-175`` ran the bench on this layout's routed netlist at 5.714 ns from two-state random starts: 4 of
4 passed (``apb_reset`` with the reset values in operation, and ``workload`` at 215 bursts per 1,000 cycles).
