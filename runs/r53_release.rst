r53: release 4.2's deep layout, release run
===========================================

State: a clean checkout of commit 240cf81 with an empty build folder and an empty HOME, ``make signoff VARIANT=deep
THREADS=4 SIGNOFF_FLAGS='--release -j 5'``, from 03:22 to 03:46 (24 minutes), beside r52. The run synthesized the
RTL at a ``QUEUE_DEPTH`` of 64, built the deep layout and its views, signed it off with
``signoff/barataria_dmc_deep.toml`` against the figures of the recording run r51, and ran the project's own checks.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 synth_cells=21034 die_area_um2=3.1541e+06 cell_area_um2=7.3644e+05
   wire_length_um=2.9622e+06 power_mw=21.974 period_ns=5 setup_slack_ns=0.084632 hold_slack_ns=0.045912
   SIGNOFF PASS barataria_dmc_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``final.def`` (523a590cd044...) and ``final.v`` (bf271b8567b9...) are r51's byte for byte, so every figure of r51
stands for this run. The GDS has the same records as r51's and differs only in the time stamps of its library and
structure headers (1 BGNLIB and 428 BGNSTR records). No own check printed a FAIL line. The sign-off table check rewrote
``doc/signoff_table_deep.rst`` with the same tables and this commit in its heading, and that file is the one committed
after the run.
