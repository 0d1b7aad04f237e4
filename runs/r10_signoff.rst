r10: make signoff from a clean checkout of cbe07c0
==================================================

State: commit cbe07c0, with the flow on sign-off's parasitics and the ECO margins of r09, cloned beside the working
tree so that the lock check compares the locked limits. The run was
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, every layout stage, GDS and views, then the sign-off
command in func and shift at every corner, then the project's own checks on the same database. The record flag wrote
the figures to ``runs/signoff.csv``, which is committed from this run.

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  electrical   19 of 19 items passed, 277 s
   PASS  clocks       19 of 19 items passed, 698 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  lvs          10 of 10 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_bursts_per_kcycle=215 synth_cells=24578 die_area_um2=3.1541e+06 core_area_um2=2.863e+06
            cell_area_um2=7.644e+05 wire_length_um=3.0061e+06 power_mw=30.214 period_ns=5.714 setup_slack_ns=0.46769
            hold_slack_ns=0.050082 timed_endpoints=36758 exceptions=10 excepted_endpoints=202
   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every one of the 29 checks that apply passed, among them design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power, corners, parasitics, sdc, constrained
and exceptions. The project's own checks then passed on the same database:

.. code-block:: text

   clock tree check (slow): 0 failed
   clock tree check (fast): 0 failed
   reset check: 0 of 28 control outputs unknown after reset
   scan check: 0 of 16 chains failed
   grid check: 0 failed
   liberty check (func slow_1p08V_125C, view barataria_dmc_func_slow_1p08V_125C.lib): 0 of 104 arcs failed
   liberty check (func fast_1p32V_m40C, view barataria_dmc_func_fast_1p32V_m40C.lib): 0 of 104 arcs failed
   liberty check (shift slow_1p08V_125C, view barataria_dmc_shift_slow_1p08V_125C.lib): 0 of 32 arcs failed
   liberty check (shift fast_1p32V_m40C, view barataria_dmc_shift_fast_1p32V_m40C.lib): 0 of 32 arcs failed
   signoff table: 0 failed, written to doc/signoff_table.rst

The own checks timed the database on their own extraction at sign-off's RC corners. Their lookup of sign-off's SPEF
named files that sign-off does not write, which 3b8e58b mended after this run. The clock arrival measurement
(``make clock-arrival``) joined the own checks after cbe07c0 and did not run here.
The layout is the same as r09's final database: the worst paths of every timing report and every slack are equal.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - Setup slack, func slow
     - +0.658 ns
     - +0.468 ns
   * - Hold slack, fast
     - +0.085 ns
     - +0.050 ns
   * - Insertion delay, slow (own check)
     - 1.68 to 1.99 ns
     - 1.82 to 2.22 ns
   * - Skew per domain, slow (own check)
     - 0.31 ns
     - 0.37 ns (clk_h)
   * - Skew across related clocks, slow (own check)
     - 0.20 ns
     - 0.32 ns (clk_ck to clk_h)
   * - IR drop, worst rail
     - 0.087%
     - 0.096% (VSS, 1.16 mV)
   * - Placed standard cells, final
     - 36,328
     - 35,405
   * - Placed standard cells after placement
     - 31,517 (r00)
     - 31,596
   * - Cell area
     - 764,753 um2
     - 764,405 um2
   * - Die
     - 2172.96 x 1451.52 um
     - 2172.96 x 1451.52 um, 3,154,095 um2 against the goal of 3,155,000
   * - Power on the workload, typical corner
     - 29.23 mW
     - 30.21 mW

Not run
-------

The kit's extra DRC rules are not run (``extra_rules = false``). The bad inputs of the own checks
(``make own-check-cases``) were not part of this run; ``check-liberty-case`` ran afterwards in the same checkout and
failed as it must (102 of 104 arcs).
