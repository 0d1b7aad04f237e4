r06: release run from a clean checkout
======================================

State: a fresh clone of commit c1c7e6b, with its own empty build folder, rebuilt by ``make gds views`` and then
``make signoff``, which ran the sign-off command and the project's own checks. The layout stages were the flow of
r04, and the layout came out equal to r04's (same figures to the last digit). The flow took 3.5 minutes from
synthesis to the views on 8 threads, and the whole sign-off 22 minutes.

Result
------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 273 s
   PASS  corners      12 of 12 items passed, 288 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  gatesim      22 of 22 items passed, 477 s
   PASS  power        4 of 4 items passed, 610 s
   PASS  routing      6 of 6 items passed, 659 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  ir           2 of 2 items passed, 847 s
   PASS  lvs          10 of 10 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1327 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 ... power_mw=29.548 period_ns=5.714 setup_slack_ns=0.040414
            hold_slack_ns=0.079204 timed_endpoints=36758 exceptions=10 excepted_endpoints=202
   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone that has no locked limits beside it; in the working tree it passes.
The project's own checks passed on the same database: clock insertion 1.81 to 2.13 ns at the slow corner, skew at
most 0.32 ns within a domain and 0.20 ns across related clocks, 16 chains shifted, no unknown control output after
reset, the grid on Metal1, Metal5 and TopMetal1 only, and no negative slack in the sign-off table.

The smallest margin is setup at the slow corner, +0.040 ns, on the recovery check of the ``clk_ck`` reset (r00, r05).
