r07: capacitance margin in every ECO round
==========================================

State: r05's reset trees, with every ECO round repairing slew and capacitance with 15% of capacitance margin, the
hold-only rounds included. Built and signed off in a clean clone of the flow with the change.

Cause and fix
-------------

r05 failed sign-off on one buffer at 301 fF against its 300 fF limit. The ECO rounds time the routed layout on the
kit's nominal extraction rules, while sign-off extracts the slow corner with their capacitance times 1.12, so the
10% margin of the placement's repair was not enough, and the hold-only rounds did not repair capacitance at all.
Each round now repairs slew and capacitance with a margin of 15% before it repairs timing, and a slew or capacitance
miss alone starts a round. On this layout the func round at the slow corner repaired the 15 nets that it found over
their limit, and the other rounds found none.

Result
------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        36 of 36 items passed, 236 s
   FAIL  record       17 of 18 items passed, 0 s
   figures: ... cell_area_um2=7.6475e+05 ... power_mw=29.232 period_ns=5.714 setup_slack_ns=0.6576
            hold_slack_ns=0.084691
   SIGNOFF FAIL barataria_dmc (not signed off): 28 passed; failed: record

The record check failed only because the main figures moved from those of r04 in runs/signoff.csv. The release run
r08 records the new figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 and r06
     - r07
   * - Setup slack, sign-off
     - +0.040 ns
     - +0.658 ns
   * - Hold slack, sign-off
     - +0.079 ns
     - +0.085 ns
   * - Placed standard cells, final
     - 34,994
     - 36,328
   * - Cell area
     - 753,709 um2
     - 764,750 um2
   * - Power on the workload
     - 29.55 mW
     - 29.23 mW
