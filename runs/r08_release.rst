r08: release run with reset trees, from a clean checkout
========================================================

State: a fresh clone of commit 6f4de99, rebuilt by ``make gds views`` (3.7 minutes on 8 threads), then the whole
sign-off with ``--record`` and ``make own-checks``. The layout is r07's, equal to it byte for byte in ``final.def``.
The run wrote the new figures to runs/signoff.csv, which is committed with this record, so the record check of a
later run compares against them.

Result
------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 254 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  gatesim      22 of 22 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 504 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_bursts_per_kcycle=215 ... die_area_um2=3.1541e+06 core_area_um2=2.863e+06
            cell_area_um2=7.6475e+05 wire_length_um=3.012e+06 power_mw=29.232 period_ns=5.714
            setup_slack_ns=0.6576 hold_slack_ns=0.084691 timed_endpoints=36758 exceptions=10
   SIGNOFF PASS barataria_dmc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path is no longer a reset recovery check but the read path's ``fill_entry`` register into the
enable of a read buffer entry's clock gate, in ``clk_ck``. The recovery checks of the ``clk_ck`` reset now have
about 1.6 ns.

The project's own checks passed on the same database: insertion 1.68 to 1.99 ns at the slow corner and 0.77 to
0.95 ns at the fast one against 3.0 ns, skew at most 0.31 ns within a domain (clk_h, whose earliest sinks are the
SRAM clock pins) and 0.20 ns across related clocks against 0.7 ns, all 16 chains shifted, no unknown control output
after reset, the grid on Metal1, Metal5 and TopMetal1 only, and no negative slack in the sign-off table, which was
regenerated from this database.

The lock check is not applicable in a clone that has no locked limits beside it; in the working tree it passes.
