r34: release run of release 3.0, compact derivative
===================================================

State: a clean checkout of commit 878e5ed with an empty build folder, run as ``make signoff VARIANT=compact
THREADS=6 SIGNOFF_FLAGS=--release TABLE_RUN="release run r34"``, beside r33 in the same checkout on the remaining
cores. The thread count changes no database: trial 4 of r31 at seven threads and r32 at eight gave the same ones.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 113 s
   PASS  electrical   28 of 28 items passed, 162 s
   PASS  slack        51 of 51 items passed, 164 s
   PASS  gatesim      24 of 24 items passed, 261 s
   PASS  power        4 of 4 items passed, 281 s
   PASS  routing      6 of 6 items passed, 337 s
   PASS  ir           2 of 2 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  lvs          10 of 10 items passed, 469 s
   PASS  drc          3 of 3 items passed, 470 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 ... synth_cells=20722 die_area_um2=2.8374e+06 core_area_um2=2.5615e+06
            cell_area_um2=7.273e+05 wire_length_um=2.8923e+06 power_mw=21.634 period_ns=5 setup_slack_ns=0.18626
            hold_slack_ns=0.03893 ...
   SIGNOFF PASS barataria_dmc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the die area (2,837,366 um2, at most 2,838,000), the clk_ck period (5.0 ns), power (21.63 mW, at most
31.0) and standard cells (727,302 um2, at most 730,000), with the locked limits and their IR drop goal, and the
record compares the figures with r32's. Every own check passed after it, with the abstract check holding the
derivative's pins to release 1.2's names, directions, layers, edges and order. The run took 12 minutes 56 seconds.

The layout is r32's byte for byte: ``final.odb`` (sha256 2661dcac8172...) and ``final.def`` (3fbb63da8ef7...). The
sign-off table that this run wrote at 878e5ed is the committed one.

CI in another clean checkout of 878e5ed with an empty HOME, after both runs, passed all 14 steps in 6 minutes 42
seconds: the sign-off command's lock, design, bench, coverage and mutant checks at 5.0 ns, the bench at read buffer
depths 4 and 12, every bench run at 5.714 ns, and for each layout the flow through placement with its flow and
floorplan checks, the equivalence of the placed netlist with the RTL and the early sign-off, with the cases of the
flow and floorplan checks on release 2.1's.
