r21: recording run of release 1.3
=================================

State: the working tree at commit 63bc4c0, run as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
TABLE_RUN="recording run r21"``, which reused the layout and views of r20 (same inputs), ran the sign-off command on
``signoff/barataria_dmc.toml`` and then the project's own checks. The run took 13 minutes 38 seconds. The record
flag wrote the ``barataria_dmc`` rows of runs/signoff.csv, which the release run compares with.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 117 s
   PASS  gatesim      24 of 24 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  lvs          10 of 10 items passed, 648 s
   PASS  drc          3 of 3 items passed, 656 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_bursts_per_kcycle=215 ... synth_cells=24670 die_area_um2=3.1541e+06 ... wire_length_um=3.0376e+06
            power_mw=30.521 period_ns=5.714 setup_slack_ns=0.55549 hold_slack_ns=0.029864 ...
   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: clock trees (0 failed at both corners, 42 spare flip-flops with a tied clock left out), reset
(0 of 28 control outputs unknown), scan (0 of 16 chains failed), grid, Liberty (0 arcs failed in any view), abstract
(pins, pin order and outline equal release 1.2's), clock arrival, data transition (1.016 ns slow, 0.397 ns fast)
and the sign-off table. The ``barataria_dmc_eco`` rows of runs/signoff.csv are release 1.2's and no configuration of
this commit reads them.

The recorded figures against release 1.1's rows, which the release 1.2 configuration did not use:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r14)
     - 1.3 (r21)
   * - setup_slack_ns
     - 0.818325
     - 0.555489
   * - hold_slack_ns
     - 0.05242
     - 0.029864
   * - synth_cells
     - 24578
     - 24670
   * - exceptions, excepted_endpoints
     - 12, 202
     - 14, 210
   * - power_mw
     - 30.3207
     - 30.5215
   * - wire_length_um
     - 3.00398e+06
     - 3.03757e+06
