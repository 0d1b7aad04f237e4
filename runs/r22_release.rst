r22: release run of release 1.3
===============================

State: a clean checkout of commit 6250f94 beside the working tree, with an empty build folder, run as ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release TABLE_RUN="release run r22"``. It built the layout from the sources, wrote the views,
ran the sign-off command on ``signoff/barataria_dmc.toml`` with the release bars against the figures that r21 recorded,
and then the project's own checks. The run took 17 minutes 38 seconds. Then, in the same checkout, ``make trial-top
THREADS=4``, ``make trial-top-gds trial-top-drc`` and ``make correlation THREADS=4`` on this run's views and database.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  lvs          10 of 10 items passed, 628 s
   PASS  drc          3 of 3 items passed, 639 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 ... synth_cells=24670 die_area_um2=3.1541e+06 ... wire_length_um=3.0376e+06
            power_mw=30.521 period_ns=5.714 setup_slack_ns=0.55549 hold_slack_ns=0.029864 ...
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout of the clean checkout is r21's byte for byte: ``final.odb`` (sha256 6598933ffdc8...) and ``final.def``
(2a3f432746bd...) equal the working tree's, so the committed pictures of r21 show this layout. The sign-off table
that this run wrote differs from r21's only in the lines that name the run and commit, and it is the committed one.

Own checks
----------

Every own check passed, with the figures of r21:

.. code-block:: text

   clock tree check (slow): 0 failed, 42 spare flip-flops with a tied clock left out, 0 counted
   reset check: 0 of 28 control outputs unknown after reset
   scan check: 0 of 16 chains failed
   grid check: 0 failed
   liberty check (func slow_1p08V_125C, view barataria_dmc_func_slow_1p08V_125C.lib): 0 of 104 arcs failed
   abstract check: 0 failed; 938 signal and 2 supply pins
   data transition (func slow): worst _18553_/A 1.016 ns of 120477 pins
   signoff table: 0 failed, 42 spare flip-flops with a tied clock left out and 0 counted, written to doc/signoff_table.rst

The abstract check's release items passed on these views:

.. code-block:: text

   PASS release_pins 1004 of 1004 outline and pin rectangle lines of checks/release_1.2/barataria_dmc.pin_shapes equal, 0 new
   PASS release_pin_order 939 lines against 939 of checks/release_1.2/barataria_dmc.pins, 0 differ

``make own-check-cases`` on the same layout in the working tree (r21's) failed every own check on its bad input,
the abstract check on a pin moved in the abstract and in the pin order among them.

Trial top and its DRC
---------------------

``make trial-top`` on r22's views routed every signal net of the trial top and timed the block from its Liberty views
with positive slack in every mode at both corners:

.. code-block:: text

   route: 938 of 938 signal nets routed on Metal2-Metal5, global route overflow 0, 0 violations after detailed routing
   mode | corner | setup | setup total | hold | unconstrained ports | unannotated drivers
   func | slow_1p08V_125C | 1.215 | 0.000 | 0.263 | 23 | 0
   func | fast_1p32V_m40C | 2.570 | 0.000 | 0.073 | 23 | 0
   shift | slow_1p08V_125C | 11.710 | 0.000 | 0.298 | 25 | 0
   shift | fast_1p32V_m40C | 16.221 | 0.000 | 0.088 | 25 | 0
   capture | slow_1p08V_125C | 11.710 | 0.000 | 0.298 | 25 | 0
   capture | fast_1p32V_m40C | 16.221 | 0.000 | 0.088 | 25 | 0

``make trial-top-gds trial-top-drc`` merged the trial top with the block's GDS view and ran the kit's main deck in
its three sessions:

.. code-block:: text

   trial top drc: 0 markers (0 inside the block's outline, 0 at its edge, 0 in the top's wiring), wall time 1038 s
   (sessions back 933 s, front 1031 s, wells 226 s)

The trial top's LVS was not run, and the kit's extra DRC rules were not run on the block.

Correlation
-----------

``make correlation THREADS=4`` compared the flow's timing of r22's database with sign-off's report of it and found
two of its 16 items outside 20 ps, the same as on r20's layout:

.. code-block:: text

   FAIL func slow setup: flow 0.506 ns, sign-off 0.555 ns, -49 ps u_config.config_ck[48]$_DFFE_PP1P_/Q to g_bank[3].u_bank_machine.wr_count[2]$_DFFE_PP0P_/D
   FAIL shift slow setup: flow 11.561 ns, sign-off 11.608 ns, -47 ps core0_rd_ready to u_port0.core_rd_data[43]$_DFFE_PP_/D
   correlation: 2 of 16 items outside 20 ps, 2% of capacitance or 5% of slew

The flow is pessimistic on both, and both stay listed misses.
