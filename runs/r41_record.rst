r41: release 4.0's deep layout recorded
=======================================

State: commit 8a1cf34 in the working tree, whose ``build/barataria_dmc_deep`` held the layout that ``make gds views
VARIANT=deep THREADS=4`` had made from commit 22581c7's flow. ``make signoff VARIANT=deep THREADS=4
SIGNOFF_FLAGS=--record`` signed it off with ``signoff/barataria_dmc_deep.toml`` and wrote the deep layout's rows of
``runs/signoff.csv``, and its own checks ran after it. On the same database: ``make signoff-175``, ``make
correlation``, ``make path-classes CLASS_STAGE=final`` with sign-off's slow SPEF, ``make own-check-cases``, ``make
trial-top`` and ``make census CENSUS_RUN=r41``, each with ``VARIANT=deep``. The layout is r39's deep build,
``final.def`` 3394f195939e..., byte for byte.

.. code-block:: text

   SIGNOFF PASS barataria_dmc_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_bursts_per_kcycle=215 synth_cells=21047 die_area_um2=3.1541e+06 cell_area_um2=7.3682e+05
   wire_length_um=2.9756e+06 power_mw=21.936 period_ns=5

The bench ran with the deep description's define (``BENCH_QUEUE_DEPTH`` 64) on the RTL at depth 64 and on both
netlists in gate simulation, and STATUS read 6 in every run. Mutants: 30 of 30, and 18 of 20 control mutants with 1
proved equivalent. The survivors are ``u_port3.drain_take`` without its reset, as at depth 32, and
``g_bank[6].u_bank_machine.rcd_count`` without its reset. The counter is read only while its bank's row is open and
every ACTIVATE loads it, so its reset value never reaches a port. Sign-off proved the same mutant equivalent at depth
32 (r40) and ran out of time on the larger design at 64.

Every own check passed: clock tree, reset, scan (16 of 16 chains), grid, Liberty (0 arcs failed in each view),
abstract (the LEF's 938 signal pins, their shapes and positions, and the pin order equal to release 2.1's), clock
arrival, data transition and the sign-off table, which wrote ``doc/signoff_table_deep.rst``. ``make own-check-cases``
saw every own check fail on its bad input. The floorplan check passed on both stages with all 938 pins at release
2.1's places.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default layout (r40)
     - Deep layout
   * - Standard cells (goal)
     - 727,478 um\ :sup:`2` (730,000)
     - 736,821 um\ :sup:`2` (742,000)
   * - SRAM area
     - 962,666 um\ :sup:`2`
     - 1,071,433 um\ :sup:`2`
   * - Cells at synthesis; after placement; final
     - 20,736; 26,971; 30,381
     - 21,047; 27,313; 31,040
   * - Setup, slow: func; shift and capture
     - +0.054; +14.557 ns
     - +0.209; +15.017 ns
   * - Setup, fast: func; shift and capture
     - +1.954; +17.237 ns
     - +2.090; +17.361 ns
   * - Hold, slow: func; shift and capture
     - +0.118; +0.118 ns
     - +0.135; +0.108 ns
   * - Hold, fast: func; shift and capture
     - +0.063; +0.039 ns
     - +0.045; +0.035 ns
   * - Worst data transition, slow and fast
     - 0.941 and 0.370 ns
     - 0.919 and 0.376 ns
   * - Insertion delay, slow and fast
     - 1.97 to 2.37 ns; 0.79 to 0.96 ns
     - 2.08 to 2.51 ns; 0.84 to 1.01 ns
   * - Skew, worst per domain; across related clocks
     - 0.37 ns; 0.39 ns
     - 0.43 ns (clk_h); 0.27 ns (clk_ck to clk_h)
   * - Power on the workload; clock network; sequential
     - 21.58; 6.54; 13.39 mW
     - 21.94; 6.46; 13.62 mW
   * - IR drop
     - 0.098%
     - 0.101%
   * - Wire
     - 2,900,486 um
     - 2,975,647 um
   * - Hold buffers: SRAM inputs; flip-flop D pins; others
     - 468: 278; 188; 2
     - 513: 394; 117; 2
   * - Headroom (period at zero slack over functional paths)
     - 4.950 ns
     - 4.790 ns

The deep layout's worst functional path is the configuration fan-out (``u_config.config_ck[78]`` to
``g_bank[2].u_bank_machine.ras_count[3]``, +0.21 ns), then the scheduler loop (+0.33 ns). The clock gate enables keep
+0.29 ns (``u_scheduler.pop[5]`` to bank 5's next gate), the test ports +0.73 ns and the recovery of ``rst_ck_n``
+0.58 ns. The descriptor read (``sram_read_data``) keeps +1.21 ns over a window of two ``clk_ck`` periods.

At 5.714 ns (``make signoff-175 VARIANT=deep``) the seven timing checks passed: setup +0.923 ns, hold +0.035 ns.
``make correlation VARIANT=deep`` put 2 of 16 items outside 20 ps, both setup with the flow pessimistic:

.. code-block:: text

   FAIL func fast setup: flow 2.063 ns, sign-off 2.090 ns, -27 ps u_scheduler.dfi_odt$_DFF_PP0_/Q to dfi_odt
   FAIL shift slow setup: flow 14.991 ns, sign-off 15.017 ns, -26 ps apb_paddr[0] to u_apb.apb_prdata[0]$_DFF_PP0_/D

The trial top on the deep layout's views routed all 938 nets with no violation and passed every mode at both corners:
func +0.924 ns setup at the slow corner and +0.081 ns hold at the fast corner, shift and capture +15.167 and
+0.085 ns. Its DRC and LVS decks were not run.

The kit's extra DRC rules ran once on this layout beside the run, with ``signoff/barataria_dmc_deep_drc.toml`` as ``make
extra-drc`` runs it: PASS, no marker, in 1,720 s (density not checked, SRAMs as black boxes).

``make gatesim-175 VARIANT=deep`` ran the bench on this layout's routed netlist at 5.714 ns from two-state random starts: 4 of
4 passed (``apb_reset`` with the reset values in operation, and ``workload`` at 215 bursts per 1,000 cycles).
