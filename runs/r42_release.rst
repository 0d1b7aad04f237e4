r42: release 4.0's default layout, release run
==============================================

State: a clean checkout of commit 745699f with an empty build folder, ``make signoff THREADS=4
SIGNOFF_FLAGS=--release``, from 07:02 to 07:17 (15 minutes). The run synthesized the RTL at a ``QUEUE_DEPTH`` of 32,
built the layout and its views, signed it off with ``signoff/barataria_dmc.toml`` against the figures of the recording
run r40, and ran the project's own checks.

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   figures: bench_bursts_per_kcycle=215 synth_cells=20736 die_area_um2=3.1541e+06 cell_area_um2=7.2748e+05
   wire_length_um=2.9005e+06 power_mw=21.577 period_ns=5
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``final.def`` (03dcda981837...) is r40's byte for byte, so every figure of r40 stands for this run. No own check
printed a FAIL line. The sign-off table check rewrote ``doc/signoff_table.rst`` with the same tables and this commit
in its heading, and that file is the one committed after the run.
