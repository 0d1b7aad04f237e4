r43: release 4.0's deep layout, release run
===========================================

State: a clean checkout of commit 745699f with an empty build folder, ``make signoff VARIANT=deep THREADS=4
SIGNOFF_FLAGS=--release``, run beside r42 from 07:02 to 07:18 (15 minutes). The run synthesized the RTL at a
``QUEUE_DEPTH`` of 64, built the deep layout and its views, signed it off with ``signoff/barataria_dmc_deep.toml``
against the figures of the recording run r41, and ran the project's own checks.

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   figures: bench_bursts_per_kcycle=215 synth_cells=21047 die_area_um2=3.1541e+06 cell_area_um2=7.3682e+05
   wire_length_um=2.9756e+06 power_mw=21.935 period_ns=5
   SIGNOFF PASS barataria_dmc_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``final.def`` (3394f195939e...) is r41's byte for byte, so every figure of r41 stands for this run. No own check
printed a FAIL line. The sign-off table check rewrote ``doc/signoff_table_deep.rst`` with the same tables and this
commit in its heading, and that file is the one committed after the run.
