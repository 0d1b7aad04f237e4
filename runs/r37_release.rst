r37: release run of release 3.1 on release 2.1's layout
=======================================================

State: a clean checkout of commit c7d1545 with an empty build folder, run as ``make signoff THREADS=6
SIGNOFF_FLAGS=--release TABLE_RUN="release run r37"``. It built release 2.1's layout from the sources, signed it off
on ``signoff/barataria_dmc.toml`` with the release bars and ran the own checks, then made the ECO from that database,
signed it off on ``signoff/barataria_dmc_refresh.toml`` with the release bars and ran the own checks on it. The whole
run took 26 minutes 30 seconds.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  frozen       9 of 9 items passed, 160 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barataria_dmc_refresh: 31 passed; not applicable: rebuilt, levels, faults

The released layout equals r28's byte for byte (``final.def`` 10c713a6931f...), as the ECO stage's sha256 check also
required, and the ECO'd layout equals r36's (``final.def`` 83d18b9977c1..., ``final.odb`` efd8bd8ea6f7...). The
figures equal r36's: setup +0.409 ns and hold +0.037 ns, power 21.211 mW, wire 2,874,116 um, 215 bursts per 1,000
cycles, 0 cells added, removed, resized and moved, 123 nets rerouted. Every own check passed on both layouts, with no
FAIL line in the log: the clock tree, reset, scan (16 of 16 chains), grid, Liberty, abstract, clock arrival and data
transition checks (0.927 ns at the slow corner on the ECO) and the sign-off tables.
