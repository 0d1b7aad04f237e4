r29: release run of release 2.1
===============================

State: a clean checkout of commit 57a6b5e beside the working tree, with an empty build folder, run as ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``. It built the layout from the sources with ``clk_ck`` at 5.0 ns, wrote the
views, ran the sign-off command on ``signoff/barataria_dmc.toml`` with the release bars against the figures that r28
recorded, and then the project's own checks. The run took 12 minutes 13 seconds.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barataria_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed. The layout of the clean checkout is r28's byte for byte: ``final.odb`` (sha256
9a2dec2b21ac...) and ``final.def`` (10c713a6931f...) equal the working tree's, so r28's path classes, 175 MHz
timing, correlation, census and trial top, and the committed pictures, all describe this layout. The sign-off table
that this run wrote differs from the committed one only in the commit it names.

.. list-table:: Release 2.0 (r25) against release 2.1 (r29)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Power on the workload (mW)
     - 34.38
     - 21.21
   * - Standard cells (um2)
     - 767,863
     - 727,680
   * - Cells at synthesis, placement, final
     - 24,774, 32,654, 35,756
     - 20,722, 27,050, 30,551
   * - Setup, func slow (ns)
     - +0.077
     - +0.409
   * - Hold, worst mode and corner (ns)
     - +0.050
     - +0.035
   * - Wire (um)
     - 3,090,753
     - 2,865,361

CI at eec5e33, whose layout inputs are 57a6b5e's, in a clean checkout with an empty HOME, passed eight of its nine steps
and failed the floorplan check: the clock gates left the fixed die at 51.8% utilization at the start, against the 53%
that the check's setting still held from release 2.0. The setting became 52% in 60db7fd, which only the check reads, and
the release was run again at that commit as r30.
