r05: a buffer tree on the reset nets
====================================

State: r04's flow with reset trees built before the first repair, on the RTL of c1c7e6b. The layout was built
through the final stage. It was neither signed off nor compared with sign-off's timing.

Cause and fix
-------------

The worst setup check of r04 at sign-off (+0.040 ns) was a recovery check of the ``clk_ck`` domain reset. The
reset hold gate ``_18423_`` (``sg13g2_or2``) drives the reset pins of 1,759 flip-flops. The first repair of the
placement met the fanout limit of eight by buffering that net as a chain of slew buffers along its wire, so the
far flip-flops sat 13 buffers behind the gate on the placement:

.. code-block:: text

   Startpoint: u_clocks.block_ck_n$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_ck)
   Endpoint: u_config.config_ck[60]$_DFFE_PP0P_ (recovery check against rising-edge clock clk_ck)
        4    0.029    0.107    0.215    0.762 ^ _18423_/X (sg13g2_or2_2)
        6    0.036    0.128    0.229    0.991 ^ load_slew6666/X (sg13g2_buf_2)
        ...
        8    0.048    0.163    0.271    3.800 ^ load_slew6694/X (sg13g2_buf_2)
                                        1.479   slack (MET)

The other reset nets of more than 64 reset pins (177, 132, 116 and 108 pins) were buffered four levels deep,
and the tie nets of the registers without reset are not reset nets. The placement stage now splits each reset net
of more than 64 reset pins, tie nets excluded, into clusters of at most eight loads by halving the loads along the
longer side of their spread, and inserts a ``sg13g2_buf_4`` at the centre of each cluster. This repeats on the
new buffers until the reset gate drives eight loads or fewer. The first repair then works on these trees. On the
clk_ck reset the tree took 292 buffers, and 96 on the four others together.

Repair still adds slew and fanout buffers between the levels of the tree, and setup repair sizes many tree buffers
down where slack is ample. The worst recovery path on the global routes runs through three tree buffers and seven
repair buffers, with 2.45 ns from the reset gate to the pin:

.. code-block:: text

        1    0.01    0.05    0.18    2.55 ^ _18423_/X (sg13g2_or2_2)
        2    0.02    0.09    0.18    3.04 ^ reset_tree332/X (sg13g2_buf_2)
        6    0.03    0.18    0.23    3.79 ^ reset_tree307/X (sg13g2_buf_1)
        6    0.04    0.26    0.31    5.00 ^ reset_tree107/X (sg13g2_buf_1)
                     0.26    0.00    5.00 ^ u_config.config_ck[48]$_DFFE_PP1P_/RESET_B (sg13g2_sdfrbpq_2)
                                     1.95   slack (MET)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Recovery, r04
     - Recovery, r05
     - clk_ck setup, r04
     - clk_ck setup, r05
     - Cells, r04
     - Cells, r05
   * - detail_place
     - 1.48
     - 2.02
     - 1.00
     - 1.35
     - 31,519
     - 31,514
   * - cts
     - 1.41
     - 2.29
     - 1.34
     - 1.64
     - 34,427
     - 34,563
   * - global_route, repaired
     - 1.29
     - 1.95
     - 1.21
     - 1.59
     - 34,838
     - 35,040
   * - eco_func_slow
     - 1.04
     - 1.66
     - 0.41
     - 0.95
     - 34,994
     - 35,169
   * - final
     - 1.04
     - 1.64
     - 0.41
     - 0.95
     - 34,994
     - 36,301

Slacks are in ns, func at the slow corner, on estimated wires up to global routing and on the flow's extraction
after it. The r04 column is a rebuild of r04's flow, which gave r04's figures. At the final stage clk_h setup is
1.47 ns (r04: 1.11), clk_q setup 2.18 ns (2.30) and pclk setup 5.41 ns (5.26). The worst hold in func at the slow
corner is 0.22 ns (clk_h) and removal is 0.75 ns.

The cell count grew by 1,307 at the final stage, although the trees themselves added about 200 cells after
repair. The ECO rounds found hold slack of 0.00 ns in func at the fast corner (clk_h and clk_q, r04: 0.05 and
0.01) and -0.12 ns in shift at the slow corner (r04: +0.12), and added 882 and 250 hold buffers. These paths do not
go through the reset trees. The hold stages before routing saw the same hold slack as r04 (0.05 ns and above), so
the change came with the routes, and its cause was not traced.

Sign-off
--------

A whole sign-off of this layout, from a clean clone of the flow with the change, timed it with setup slack of
+0.658 ns at the slow corner (r04: +0.040 ns) and hold of +0.081 ns, and failed on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 328 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap5225/X 301 fF (at most 300)
   SIGNOFF FAIL barataria_dmc (not signed off): 27 passed; failed: electrical, record

Sign-off extracts the slow corner with 12% more capacitance than the nominal rules that the flow's ECO rounds use,
so a net that the ECO left at 269 fF reached 301 fF there. The change was therefore not adopted on its own; r07
adds the capacitance margin that the ECO rounds need. The record check failed only because the figures moved.

Not checked
-----------

The router's markers, antennas and routing
overflow were not compared item by item with r04's, although global routing left no gcell edge short of tracks and
the router left no marker.
