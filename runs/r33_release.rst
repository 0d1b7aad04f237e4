r33: release run of release 3.0, full-size layout
=================================================

State: a clean checkout of commit 878e5ed with an empty build folder, run as ``make signoff THREADS=8
SIGNOFF_FLAGS=--release TABLE_RUN="release run r33"``, beside r34 in the same checkout. Commit 878e5ed holds release
3.0's shared changes (variant builds, settings for the floorplan guards, DFI pitch and spare grid with release 2.1's
values, area recovery off by default, the new checks and reports) and release 2.1's settings, so this run rebuilt
release 2.1's layout from the sources under them.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 81 s
   PASS  electrical   28 of 28 items passed, 168 s
   PASS  slack        51 of 51 items passed, 187 s
   PASS  gatesim      24 of 24 items passed, 242 s
   PASS  power        4 of 4 items passed, 279 s
   PASS  routing      6 of 6 items passed, 339 s
   PASS  ir           2 of 2 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  lvs          10 of 10 items passed, 474 s
   PASS  drc          3 of 3 items passed, 490 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 ... synth_cells=20722 die_area_um2=3.1541e+06 core_area_um2=2.863e+06
            cell_area_um2=7.2768e+05 wire_length_um=2.8654e+06 power_mw=21.21 period_ns=5 setup_slack_ns=0.40866
            hold_slack_ns=0.034907 ...
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed after it: the clock tree at both corners, reset, scan (16 chains), grid, the Liberty check on
six views, the abstract check against release 1.2's pins, pin order and outline, clock arrival in every mode and
corner, data transition (0.921 ns slow, 0.328 ns fast) and the sign-off table. The run took 13 minutes 9 seconds.

The layout is r28's, r29's and r30's byte for byte: ``final.odb`` (sha256 9a2dec2b21ac...) and ``final.def``
(10c713a6931f...). The sign-off table that this run wrote at 878e5ed is the committed one; it differs from r30's only
in the run and commit it names.
