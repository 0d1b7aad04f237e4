r30: release run of release 2.1 at the corrected floorplan setting
==================================================================

State: a clean checkout of commit 60db7fd beside the working tree, with an empty build folder, run as ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release TABLE_RUN="release run r30"``. Commit 60db7fd differs from r29's 57a6b5e in the
trial top's constraints, the sign-off table's count of scan buffers, two own-check cases, the tools' notes and the
floorplan check's starting utilization (52%), none of which the layout reads. CI ran beside it in another clean
checkout of 60db7fd.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 60 s
   PASS  electrical   28 of 28 items passed, 124 s
   PASS  slack        51 of 51 items passed, 125 s
   PASS  gatesim      24 of 24 items passed, 151 s
   PASS  power        4 of 4 items passed, 167 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 246 s
   PASS  lvs          10 of 10 items passed, 367 s
   PASS  drc          3 of 3 items passed, 372 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 ... synth_cells=20722 ... cell_area_um2=7.2768e+05 power_mw=21.21
            setup_slack_ns=0.40866 hold_slack_ns=0.034907 ...
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed after it (clock tree, reset, scan, grid, Liberty, abstract, clock arrival, data transition and
the sign-off table). The run took 11 minutes 45 seconds.

The layout is r28's and r29's byte for byte: ``final.odb`` (sha256 9a2dec2b21ac...) and ``final.def``
(10c713a6931f...). The sign-off table that this run wrote at 60db7fd is the committed one.

CI in a clean checkout of 60db7fd with an empty HOME passed all nine steps in 5 minutes 59 seconds: the sign-off
command's lock, design, bench, coverage and mutant checks at 5.0 ns, the bench at read buffer depths 4 and 12, every
bench run at 5.714 ns (12 of 12, 215 bursts per 1,000 cycles in the workload), the flow through placement at 5.0 ns,
the flow and floorplan checks and their cases, the equivalence of the placed netlist with the RTL, and the early
sign-off.
