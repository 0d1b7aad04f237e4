r38: release run of release 3.1 on the compact derivative
=========================================================

State: a clean checkout of commit c7d1545 with an empty build folder, run as ``make signoff VARIANT=compact THREADS=6
SIGNOFF_FLAGS=--release TABLE_RUN="release run r38"``, beside r37. It built the derivative from the sources, signed it
off on ``signoff/barataria_dmc_compact.toml`` with the release bars and ran the own checks, then made the ECO from
that database, signed it off on ``signoff/barataria_dmc_compact_refresh.toml`` with the release bars and ran the own
checks on it. The whole run took 25 minutes 52 seconds.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barataria_dmc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  frozen       9 of 9 items passed, 151 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barataria_dmc_compact_refresh: 31 passed; not applicable: rebuilt, levels, faults

The released layout equals r32's byte for byte (``final.def`` 3fbb63da8ef7...), and the ECO'd layout equals r36's
(``final.def`` 5ca44982a99b..., ``final.odb`` 23659591d091...). The figures equal r36's: die 2,837,366 um2, standard
cells 727,302 um2, power 21.637 mW, setup +0.186 ns and hold +0.039 ns, wire 2,904,534 um, 0 cells added, removed,
resized and moved, 132 nets rerouted. Every own check passed on both layouts, with no FAIL line in the log, the worst
data transition 0.943 ns at the slow corner on both.
