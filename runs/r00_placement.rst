r00: first full-size placement
==============================

State: commit 7d67cd8, the first synthesis of the complete RTL at READ_BUFFER_DEPTH 8, taken through floorplan, scan
swap, power grid, global placement, scan stitching and detailed placement (``make place``). Timing is at the slow
corner with ideal clocks, scan flip-flops, clock gates, 5% OCV and the specification's uncertainty.

Result
------

Synthesis gave 24,660 cells with 8,149 registers. Placement gave 31,517 standard cells, against 30,279 at depth 7,
so depth 8 is the nearest to the planned 31,000 placed cells and stays the default. The die came out at 2172.96 x
1451.52 um with 52.9% starting utilization (floorplan check), and 59% after scan and the first repair.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS
     - Hold WNS
   * - clk_ck
     - +1.44
     - +0.23
   * - clk_h
     - +1.84
     - -0.64
   * - clk_q
     - +2.25
     - +0.34
   * - pclk
     - +6.03
     - +0.33
   * - recovery and removal
     - +1.49
     - +0.92

Slacks are in ns, with no negative setup slack and zero TNS in every setup group, so the RTL needed no long-path fix
against the trial target of -0.29 ns. The hold misses are all into the SRAM inputs (their library hold is about
0.93 ns) and one ``clk_ck`` to ``clk_h`` path, and are left for repair after the clock tree, where the clock arrivals
are known.

In the placement of the later RTL (6c60dc0, the state of r03) the worst setup endpoints are recovery checks of the
``clk_ck`` domain reset, from ``u_clocks.block_ck_n`` to thousands of reset pins (clk_ck +1.00 ns, recovery
+1.48 ns):

.. code-block:: text

   Startpoint: u_clocks.block_ck_n$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_ck)
   Endpoint: u_config.config_ck[60]$_DFFE_PP0P_ (recovery check against rising-edge clock clk_ck)
                                     1.48   slack (MET)

Repair drives that net through a chain of slew buffers across the die rather than a tree. It stayed the worst path
through routing (r04: +0.040 ns at sign-off), and is the first place to look for margin.
