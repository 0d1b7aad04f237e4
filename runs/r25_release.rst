r25: release run of release 2.0
===============================

State: a clean checkout of commit 1633870 beside the working tree, with an empty build folder, run as ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release TABLE_RUN="release run r25"``. It built the layout from the sources with ``clk_ck``
at 5.0 ns, wrote the views, ran the sign-off command on ``signoff/barataria_dmc.toml`` with the release bars against
the figures that r24 recorded, and then the project's own checks. The run took 20 minutes 21 seconds. Then, in the
same checkout, ``make trial-top THREADS=4``, ``make trial-top-gds trial-top-drc``, ``make signoff-175``, ``make
correlation THREADS=4`` and ``make path-classes THREADS=4 CLASS_STAGE=final`` with sign-off's slow SPEF, on this run's
views and database.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 87 s
   PASS  electrical   28 of 28 items passed, 196 s
   PASS  slack        51 of 51 items passed, 200 s
   PASS  gatesim      24 of 24 items passed, 325 s
   PASS  routing      6 of 6 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  lvs          10 of 10 items passed, 702 s
   PASS  drc          3 of 3 items passed, 707 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_bursts_per_kcycle=215 ... synth_cells=24774 die_area_um2=3.1541e+06 ... wire_length_um=3.0908e+06
            power_mw=34.379 period_ns=5 setup_slack_ns=0.076883 hold_slack_ns=0.049661 ...
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the clk_ck period of at most 5.0 ns. The bench ran every run at 5.0 ns with 215 bursts per 1,000
cycles in the workload. CI at the same commit, in a clean checkout with an empty HOME, passed all nine steps in 10
minutes 3 seconds, with ``make bench-175`` passing all twelve runs at 5.714 ns and 215 bursts per 1,000 cycles in the
workload. The layout of the clean checkout is r24's byte for byte: ``final.odb`` (sha256 ba275ff8fdb2...) and
``final.def`` (8e7275242de4...) equal the working tree's, so the committed pictures of r24 show this layout. The
sign-off table that this run wrote is the committed one.

Own checks
----------

Every own check passed:

.. code-block:: text

   clock tree check (slow): 0 failed, 42 spare flip-flops with a tied clock left out, 0 counted
   reset check: 0 of 28 control outputs unknown after reset
   scan check: 0 of 16 chains failed
   grid check: 0 failed
   liberty check (func slow_1p08V_125C, view barataria_dmc_func_slow_1p08V_125C.lib): 0 of 104 arcs failed
   abstract check: 0 failed; 938 signal and 2 supply pins
   PASS release_pins 1004 of 1004 outline and pin rectangle lines of checks/release_1.2/barataria_dmc.pin_shapes equal, 0 new
   PASS release_pin_order 939 lines against 939 of checks/release_1.2/barataria_dmc.pins, 0 differ
   data transition (func slow): worst _18383_/A 0.931 ns of 120804 pins
   data transition (func fast): worst u_config.config_ck[42]$_DFFE_PP1P_/SCD 0.405 ns of 120804 pins
   signoff table: 0 failed, 42 spare flip-flops with a tied clock left out and 0 counted, written to doc/signoff_table.rst

``make own-check-cases THREADS=4`` on the same layout in the working tree (r24's) failed every own check on its bad
input and ended with ``every check of the project's own fails on its bad input``.

175 MHz timing
--------------

``make signoff-175`` timed the same database with ``clk_ck_period`` at 5.714 ns and the 1.1 ns transition limit:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  electrical   28 of 28 items passed, 99 s
   PASS  corners      15 of 15 items passed, 99 s
   PASS  slack        51 of 51 items passed, 99 s
   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  constrained  26 of 26 items passed, 351 s
   PASS  clocks       24 of 24 items passed, 351 s
   figures: period_ns=5.714 setup_slack_ns=0.79088 hold_slack_ns=0.049661 ...
   SIGNOFF PARTIAL barataria_dmc_175 (not signed off): 7 passed; not run: lock, design, ... sdc, ...

Setup at the slow corner is +0.791 ns in func and +12.515 ns in shift and capture, and hold at the fast corner +0.057 ns
in func and +0.050 ns in shift and capture. The sdc check is left out by the target: its target item holds the period of
every mode to design.json's 5.0 ns, and in a run with ``--only timing`` on r23's layout it failed there alone
(``target/clk_ck: 5.714 ns (at most 5)``) while its other 33 items passed. The same target on r24's identical layout in
the working tree gave the same figures.

Headroom
--------

The path classes on this database, with sign-off's slow SPEF, give the period at which the first func path would
reach zero slack as 4.920 ns:

.. code-block:: text

   crossings           0.08      -               scan_in[15]                      u_apb.commit_holding[88]$_DFFE_PP_
   clk_ck_to_clk_ck    0.11      1.00            u_scheduler.rrd_ok$_DFF_PP1_     u_scheduler.dfi_address[3]$_DFF_PP0_
   clk_q_to_clk_h      0.37      2.00            u_port0.queue_head[25]$_DFFE_PP_ u_enqueue.count[41]$_DFF_PP0_
   clk_q_to_clk_q      1.66      4.00            core0_rd_ready                   u_port0.core_rd_data[52]$_DFFE_PP_
   headroom_period_ns  4.920     crossings       scan_in[15]                      u_apb.commit_holding[88]$_DFFE_PP_

Over the worst path of each window this is 4.920 ns for one period (the test input into the pclk chain, and 4.89 ns
on the scheduler loop into the DFI command), 4.815 ns for two (clk_q to clk_h, the enqueue's grant logic) and
4.585 ns for four (the core inputs). The flow's own timing here is 14 ps more pessimistic than sign-off's on the
worst func path (below).

Trial top and its DRC
---------------------

``make trial-top`` on r25's views routed every signal net of the trial top and timed the block from its Liberty views
with positive slack in every mode at both corners:

.. code-block:: text

   route: 938 of 938 signal nets routed on Metal2-Metal5, global route overflow 0, 0 violations after detailed routing
   mode | corner | setup | setup total | hold | unconstrained ports | unannotated drivers
   func | slow_1p08V_125C | 0.890 | 0.000 | 0.122 | 23 | 0
   func | fast_1p32V_m40C | 1.991 | 0.000 | 0.035 | 23 | 0
   shift | slow_1p08V_125C | 12.616 | 0.000 | 0.252 | 25 | 0
   shift | fast_1p32V_m40C | 16.481 | 0.000 | 0.092 | 25 | 0
   capture | slow_1p08V_125C | 12.616 | 0.000 | 0.252 | 25 | 0
   capture | fast_1p32V_m40C | 16.481 | 0.000 | 0.092 | 25 | 0

``make trial-top-gds trial-top-drc`` merged the trial top with the block's GDS view and ran the kit's main deck in
its three sessions:

.. code-block:: text

   trial top drc: 0 markers (0 inside the block's outline, 0 at its edge, 0 in the top's wiring), wall time 1063 s
   (sessions back 926 s, front 1055 s, wells 251 s)

The trial top's LVS was not run, and the kit's extra DRC rules were not run on the block.

Correlation
-----------

``make correlation THREADS=4`` compared the flow's timing of r25's database with sign-off's report of it and found
one of its 16 items outside 20 ps, where release 1.3 had two:

.. code-block:: text

   PASS func slow setup: flow 0.063 ns, sign-off 0.077 ns, -14 ps scan_in[15] to u_apb.commit_holding[88]$_DFFE_PP_/SCD
   FAIL shift slow setup: flow 12.457 ns, sign-off 12.515 ns, -58 ps core0_rd_ready to u_port0.core_rd_data[52]$_DFFE_PP_/D
   correlation: 1 of 16 items outside 20 ps, 2% of capacitance or 5% of slew

The flow is pessimistic, and the item stays a listed miss.

After the release
-----------------

Commit 071de29 moved the data transition limit's expression from the six mode constraints into
``constraints/clock_period.tcl``. In the working tree at that commit ``make gds THREADS=8`` rebuilt a layout
byte-identical to this run's (``final.def`` 8e7275242de4..., ``final.odb`` ba275ff8fdb2...). On it, the sign-off
command with ``--only timing`` passed 8 of 8 checks with this run's figures (setup +0.076883 ns, hold +0.049661 ns)
and the limit read as 1.0 ns, ``make signoff-175`` passed 7 of 7 with the limit read as 1.1 ns, ``make own-checks``
passed, and ``make trial-top`` gave the slacks above.
