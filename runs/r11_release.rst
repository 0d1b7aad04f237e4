r11: release run of 3b8e58b, one own check failed
==================================================

State: a clean checkout of commit 3b8e58b beside the working tree, run as
``make signoff THREADS=8 SIGNOFF_FLAGS=--release TABLE_RUN="release run r11"`` and then ``make views``. The flow and
the layout are those of r10, and the release compares its figures with runs/signoff.csv as r10 recorded it.

Result
------

The sign-off command passed with the release bars, the record compared included:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  clocks       19 of 19 items passed, 859 s
   figures: bench_bursts_per_kcycle=215 synth_cells=24578 die_area_um2=3.1541e+06 cell_area_um2=7.644e+05
            power_mw=30.214 period_ns=5.714 setup_slack_ns=0.46769 hold_slack_ns=0.050082
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the project's own checks, the clock tree, reset, scan, grid, Liberty and sign-off table checks passed, the first
time with sign-off's SPEF, and the clock arrival check failed at every mode and corner:

.. code-block:: text

   clock arrival: final.odb, mode func, corner slow_1p08V_125C, parasitics from sign-off's extraction, read from slow_1p08V_125C.spef
   FAIL parasitics insertion delay needs the routed clock tree's extracted wires
   clock arrival (func slow): 1 failed

``make signoff`` therefore ended with an error, and 3b8e58b is not the release.

Cause and fix
-------------

Commit 3b8e58b mended the checks' lookup of sign-off's SPEF and renamed the line that tells where the parasitics
come from. The clock arrival check recognised extracted wires by that line's first word, so it took sign-off's
extraction for the placement estimate. The checks' setup now sets a ``parasitics_source`` of ``signoff``,
``extracted`` or ``estimated``, and the check refuses only the estimate. Trying the fix on r11's database also
showed that the lookup took sign-off's SPEF for the placed database of the bad inputs, because it is newer, so it now
serves only the final database (3408374). On r11's database with the fix, every own check passed and every bad
input of ``make own-check-cases`` failed as it must. The release run is repeated as r12.
