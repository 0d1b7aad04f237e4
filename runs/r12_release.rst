r12: release run of ff8946f, release 1.0
=========================================

State: a clean checkout of commit ff8946f beside the working tree, run as
``make signoff THREADS=8 SIGNOFF_FLAGS=--release TABLE_RUN="release run r12"`` and then ``make views``. The release
compares its figures with runs/signoff.csv as r10 recorded it. Commit ff8946f is release 1.0.

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 409 s
   PASS  slack        36 of 36 items passed, 418 s
   PASS  mutants      2 of 2 items passed, 682 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  clocks       19 of 19 items passed, 933 s
   PASS  lvs          10 of 10 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 1445 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 synth_cells=24578 die_area_um2=3.1541e+06 core_area_um2=2.863e+06
            cell_area_um2=7.644e+05 wire_length_um=3.0061e+06 power_mw=30.214 period_ns=5.714 setup_slack_ns=0.46769
            hold_slack_ns=0.050082 timed_endpoints=36758 exceptions=10 excepted_endpoints=202 max_delays_ns=15.714
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 30 checks that apply passed with the release bars, and the four that are not applicable have nothing to judge
(no frozen ECO, no rebuilt view, no hardened macro, no listed fault). The project's own checks passed on the same
database, each on sign-off's SPEF of its corner:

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
   clock arrival (func slow): 0 failed
   clock arrival (shift slow): 0 failed
   clock arrival (func fast): 0 failed
   clock arrival (shift fast): 0 failed
   signoff table: 0 failed, written to doc/signoff_table.rst

``make views`` then found every view up to date and ended with status 0. doc/signoff_table.rst is the table this run
wrote. The layout, the netlist, the pin-order file and every sign-off figure are those of r10.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
   * - Setup slack, func slow
     - +0.468 ns, ``u_read_path.fill_entry[2]`` to the gate enable of read buffer 0's entry 2
   * - Setup slack, shift slow
     - +11.72 ns
   * - Hold slack, func and shift fast
     - +0.050 ns, ``u_port1.data_sram_write_data[39]`` to ``u_core1_write_sram_high`` ``A_DIN``
   * - Insertion delay of clk_ck, clk_h and clk_q (own check)
     - 1.82 to 2.21 ns slow, 0.74 to 0.93 ns fast
   * - Skew per domain (own check)
     - 0.361 ns (clk_h, slow)
   * - Skew across related clocks at crossing endpoints (own check)
     - 0.315 ns (clk_ck to clk_h, slow)
   * - IR drop, worst rail
     - 0.096% (VSS, 1.16 mV)
   * - Die
     - 2172.96 x 1451.52 um, 3,154,095 um2 (goal at most 3,155,000)
   * - Placed standard cells, final
     - 35,405
   * - Power on the workload, typical corner
     - 30.21 mW
   * - Coverage, mutants
     - 100% lines and branches; 30 of 30 and 18 of 20 control mutants caught

Not run
-------

The kit's extra DRC rules are not run (a release of over 10,000 cells). ``make own-check-cases`` ran on r11's database
with the checks of this commit and every bad input failed as it must; it was not part of this run.
