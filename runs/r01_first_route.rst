r01: first routed layout
========================

State: the flow through placement of the last commit, with the new clock tree, routing, ECO and stream stages, and
timing repair in func at the slow corner only. Reports are from ``build/barataria_dmc/reports``.

Result
------

The layout routed without a violation on the first detailed route, and sign-off timed it with one hold miss, in
shift at the fast corner. The
clock tree met the insertion and skew targets, and global routing left no real overflow: three gcell edges were over
the adjusted capacity, each with free tracks, and the demand was 21% of the resources.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - clk_ck setup
     - clk_h setup
     - clk_ck hold
     - clk_h hold
   * - detail_place, ideal clocks
     - 31,517
     - 1.44
     - 1.84
     - 0.23
     - -0.64
   * - cts, estimated wires
     - 33,403
     - 1.31
     - 1.61
     - 0.11
     - 0.10
   * - global_route, repaired
     - 33,717
     - 1.16
     - 1.67
     - 0.13
     - 0.13
   * - ECO round, before
     - 33,717
     - 1.77
     - 2.03
     - -0.01
     - -0.49
   * - ECO round, after
     - 33,832
     - 0.87
     - 1.41
     - 0.12
     - 0.12

Slacks are in ns, func mode, slow corner. The ECO rows are not extracted figures: the round extracted the routed
wires, but the extraction did not reach the timer (r02), so they rest on the timer's earlier wire estimate.
Insertion delay after the tree at the slow corner, from the ``clk_ck`` pin:

.. code-block:: text

   clk_ck   1.33 to 1.66 ns   skew 0.32 ns
   clk_h    1.20 to 1.66 ns   skew 0.46 ns (the SRAM clock pins are the earliest)
   clk_q    1.37 to 1.65 ns   skew 0.28 ns
   pclk     0.53 to 0.61 ns   skew 0.08 ns

Causes found
------------

- The ECO round read 0.49 ns of hold misses into the SRAM inputs on the timer's wire estimate and added hold
  buffers for them, which cost 0.9 ns of clk_ck setup slack on the same estimate.
- Sign-off timed each mode and corner apart and found ``hold/shift/fast_1p32V_m40C`` short by 3e-06 ns, at
  ``u_config.u_sync_request.first``. The flow had repaired hold in func at the slow corner only. Separate sessions
  of this flow found 43 hold misses in func at the fast corner and 126 and 198 in shift at the slow and fast
  corners on the tree's placement.
- The tree builder had copied the root mux and fed the copies from a small buffer on ``scan_clk``, so in shift the
  clk_h registers were clocked 1.2 ns after the clk_ck registers (tools/README.rst, Layout).
- Sign-off's electrical check failed ``port_buffers``: 858 ports met logic with no buffer between.
- A session with both corners and both modes loaded reported hold misses of up to 1.5 ns that no single-corner
  session showed, and its repair added 2,597 hold buffers and took setup to 0.01 ns. That approach was dropped.

Sign-off
--------

The whole sign-off of this layout ran with the kit's extra rules and was stopped after 70 minutes, with three parts
of those rules unfinished, so it has no verdict. Every other check ended:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
   FAIL  crossings    2 of 3 items passed
   FAIL  bench        0 of 8 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  electrical   18 of 19 items passed
   FAIL  slack        35 of 36 items passed
   ERROR coverage     1 of 2 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   FAIL  gatesim      0 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          10 of 10 items passed

The layout's own items among them are ``slack`` and ``electrical`` (above). The bench failed on the RTL of that
time, and ``mutants``, ``coverage``, ``power``, ``ir`` and ``gatesim`` failed with it. ``structure`` (28 unread
inputs) and ``crossings`` (98 crossings without an entry) are items of the configuration. The finished parts of
the DRC deck (front end, back end, wells and three of the six parts of the extra rules) left no marker.

Not checked in this run: the fast corner and shift mode in the flow's own reports.
