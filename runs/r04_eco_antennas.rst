r04: antennas after the ECO reroute
===================================

State: r03 with a second antenna repair in each ECO round that routes. The layout equals r03's but for the new
diodes and the nets routed again around them.

Cause and fix
-------------

The whole sign-off of r03 failed one antenna item:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net6418 on Metal3 at u_core3_write_sram_high.u_macro/B_ADDR[2]
           (ratio 212.30, at most 200.00)

The antenna repair ran only on the global routes, before detailed routing. The ECO round at the slow corner
routed 18 nets again for their capacitance misses, and one new route into an SRAM address pin broke the rule. A round
that routes now repairs antennas on its new routes with diodes at a ratio margin of 30% and routes again. In this run
the round found 3 violations and added 3 diodes, and ``check_antennas`` on the final database found none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - clk_ck setup
     - Worst hold
     - Antenna nets
   * - r03
     - 34,991
     - 0.41
     - 0.23
     - 1 (sign-off)
   * - r04
     - 34,994
     - 0.41
     - 0.23
     - 0

Slacks are in ns, func at the slow corner, on the flow's extraction.

Sign-off
--------

The whole sign-off of this layout, with ``--record`` and without the kit's extra DRC rules, ended in 20 minutes:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail clock/scan_clk: period_ns is null; the runs applied 40.0 ns
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=7.5371e+05 wire_length_um=2.9862e+06 power_mw=29.548 period_ns=5.714
   setup_slack_ns=0.040414 hold_slack_ns=0.079204 ...
   SIGNOFF FAIL barataria_dmc (not signed off): 28 passed; failed: bench

Every layout check passed. The one failure is the clock entry of ``scan_clk`` in the design description, which
gives no period. Setup has 0.04 ns to spare at sign-off against 0.41 ns in the flow's own timing, so the flow's
nominal extraction reads the slow corner 0.37 ns better than sign-off does. The extra DRC rules were not run on this
layout.
