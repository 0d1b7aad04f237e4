r18: release run of 2f173c1, release 1.2
=========================================

State: a clean checkout of commit 2f173c1 beside the working tree, run as
``make signoff THREADS=8 SIGNOFF_FLAGS=--release TABLE_RUN="release run r18"``, then ``make eco-trial-top
THREADS=8`` and ``make eco-picture``. From nothing it built release 1.1's layout, checked it against release run
r15, built the patched copy and its synthesis, applied the ECO stage, wrote the ECO's views, ran the sign-off command
on ``signoff/barataria_dmc_eco.toml`` and then the project's own checks on the ECO's database. The release compares
its figures with the ``barataria_dmc_eco`` rows of runs/signoff.csv as r17 recorded them. The run took 37 minutes.
Commit 2f173c1 is release 1.2.

Start
-----

.. code-block:: text

   build/barataria_dmc/final.odb: OK
   build/barataria_dmc/final.def: OK

The rebuilt release 1.1 database has the sha256 of r15's (03d92377ec8a...), so the ECO ran on the released base. The
ECO's ``final.odb`` (bd7f39bb00cd...) and ``final.def`` (32ec836b308a...) are byte for byte those of r17.

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  bench        17 of 17 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  crossings    9 of 9 items passed, 243 s
   PASS  slack        51 of 51 items passed, 316 s
   PASS  frozen       9 of 9 items passed, 450 s
   PASS  rtl          6 of 6 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  lvs          10 of 10 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 bench_workload_start_ns=2.2052e+05 bench_workload_end_ns=3.348e+05
            synth_cells=24740 die_area_um2=3.1541e+06 core_area_um2=2.863e+06 cell_area_um2=7.6651e+05
            wire_length_um=3.0177e+06 power_mw=30.361 period_ns=5.714 setup_slack_ns=0.81785 hold_slack_ns=0.052446
            timed_endpoints=54014 exceptions=14 excepted_endpoints=210 max_delays_ns=15.714
   SIGNOFF PASS barataria_dmc_eco: 31 passed; not applicable: rebuilt, levels, faults

All 31 checks that apply passed with the release bars, among them design, size, placement, grid, antenna, macros,
parasitics, electrical, corners, coverage, power, constrained, exceptions, clocks, sdc, ir and routing, which the
excerpt leaves out. The goals are the locked die and macro area, the throughput, the block's IR share, the four
metal-only goals (0 cells added, removed, resized and moved) and the 121 nets rerouted. The three that are not
applicable have nothing to judge (no rebuilt view, no hardened macro, no listed fault). Setup and hold per mode and
corner are those of r17 (runs/r17_record.rst), and every figure equals r17's.

Own checks
----------

Every own check passed on the ECO's database, with sign-off's SPEF:

.. code-block:: text

   clock tree check (slow): 0 failed, 30 spare flip-flops with a tied clock left out, 12 counted
   clock tree check (fast): 0 failed, 30 spare flip-flops with a tied clock left out, 12 counted
   reset check: 0 of 28 control outputs unknown after reset
   scan check: 0 of 16 chains failed
   grid check: 0 failed
   liberty check (func slow_1p08V_125C, view barataria_dmc_func_slow_1p08V_125C.lib): 0 of 104 arcs failed
   liberty check (capture fast_1p32V_m40C, view barataria_dmc_capture_fast_1p32V_m40C.lib): 0 of 40 arcs failed
   abstract check: 0 failed; 938 signal and 2 supply pins
   clock arrival (func slow): 0 failed
   signoff table: 0 failed, 30 spare flip-flops with a tied clock left out and 12 counted, written to doc/signoff_table.rst

The Liberty lines of the other four views, and the clock arrival lines of the other five modes and corners, read the
same. The worst data transition is 1.038 ns at the slow corner and 0.449 ns at the fast corner in every mode, as in
release 1.1. The stream comparison found all 188,928 cell placements equal and the wiring changed on Metal1 to Metal5
and Via1 to Via4 only. The clock arrival of the used spare flip-flops is that of r17. doc/signoff_table.rst, the
integration notes' arrival table and doc/layout.png come from this run.

After the run, ``make own-check-cases`` in the same checkout stopped at the Liberty case, which reads release 1.1's
views, and ``make signoff`` no longer writes those. Run again with the ECO's views (``VIEWS`` and ``VIEW_DB`` set as
``make eco-own-check-cases`` now sets them), every own check failed on its bad input, the three spare cases among
them (clock tree, sign-off table and flow check, each with one spare flip-flop in use).

Trial top
---------

``make eco-trial-top`` placed the block from the ECO's LEF, joined its supply pins and routed all 938 signal bits to
top ports with no overflow and no router violation, and timed it from the ECO's Liberty views:

.. code-block:: text

   mode | corner | setup | setup total | hold | unconstrained ports | unannotated drivers
   func | slow_1p08V_125C | 0.833 | 0.000 | 0.299 | 23 | 0
   func | fast_1p32V_m40C | 2.636 | 0.000 | 0.092 | 23 | 0
   shift | slow_1p08V_125C | 12.541 | 0.000 | 0.283 | 25 | 0
   shift | fast_1p32V_m40C | 16.415 | 0.000 | 0.093 | 25 | 0
   capture | slow_1p08V_125C | 12.541 | 0.000 | 0.283 | 25 | 0
   capture | fast_1p32V_m40C | 16.415 | 0.000 | 0.093 | 25 | 0

The unconstrained ports fell from 31 to 23 in func against release 1.1's views (r14), because the Liberty views now
give ``coreN_req_addr[27:26]`` their arcs. The 20 input bits without load and the clock and case-analysis inputs
remain. The trial's stream and the kit's DRC deck on it were not run for release 1.2.

Not run: ``make correlation`` on the ECO's database, and the kit's extra DRC rules.
