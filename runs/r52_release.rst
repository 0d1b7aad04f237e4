r52: release 4.2's default layout, release run
==============================================

State: a clean checkout of commit 240cf81 with an empty build folder and an empty HOME, ``make signoff THREADS=4
SIGNOFF_FLAGS='--release -j 5'``, from 03:22 to 03:45 (23 minutes), beside r53 and the own checks of r50 and r51.
The run synthesized the RTL at a ``QUEUE_DEPTH`` of 32, built the layout and its views, signed it off with
``signoff/barataria_dmc.toml`` against the figures of the recording run r50, and ran the project's own checks.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 863 s
   PASS  mutants      2 of 2 items passed, 991 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 synth_cells=20759 die_area_um2=3.1541e+06 cell_area_um2=7.2672e+05
   wire_length_um=2.8832e+06 power_mw=21.454 period_ns=5 setup_slack_ns=0.30139 hold_slack_ns=0.029025
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``final.def`` (72fdb0d8bb4e...) and ``final.v`` (692d79e29793...) are r50's byte for byte, so every figure of r50
stands for this run. The GDS has the same records as r50's and differs only in the time stamps of its library and
structure headers (1 BGNLIB and 251 BGNSTR records). No own check printed a FAIL line. The sign-off table check
rewrote ``doc/signoff_table.rst`` with the same tables and this commit in its heading, and that file is the one
committed after the run.
