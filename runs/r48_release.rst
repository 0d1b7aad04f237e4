r48: release 4.1's deep layout, release run
===========================================

State: a clean checkout of commit 1a22a81 with an empty build folder and an empty HOME, ``make signoff VARIANT=deep
THREADS=4 SIGNOFF_FLAGS='--release -j 5'``, from 23:19 to 23:41 (22 minutes), beside r47. The run synthesized the RTL at
a ``QUEUE_DEPTH`` of 64, built the layout and its views, signed it off with ``signoff/barataria_dmc_deep.toml`` against
the figures of the recording run r46, and ran the project's own checks.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 synth_cells=21018 die_area_um2=3.1541e+06 cell_area_um2=7.3776e+05
   wire_length_um=2.9894e+06 power_mw=22.07 period_ns=5
   SIGNOFF PASS barataria_dmc_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``final.def`` (7c5ce99c2398...) and ``final.v`` are r46's byte for byte, so every figure of r46 stands for this
run. The GDS differs from r46's in its header's time stamp. No own check printed a FAIL line. The sign-off table check
rewrote ``doc/signoff_table_deep.rst`` with the same tables and this commit in its heading, and that file is the one
committed after the run.
