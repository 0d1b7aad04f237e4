r03: long scan inputs and the ECO setup margin
==============================================

State: r02's flow on the RTL of 6c60dc0 with the working tree's later RTL edits, rebuilt twice, first with the long
wire limit and then with the ECO setup margin. Reports are from ``build/barataria_dmc/reports`` of the second build.

Causes and fixes
----------------

- Sign-off's electrical check on r02 found one pin over its capacitance limit at the slow corner in both modes:

  .. code-block:: text

     capacitance/func/slow_1p08V_125C: 1 pins over; worst input9535/X 316.1 fF (at most 300)

  ``input9535`` is the port buffer of ``scan_in[1]`` on the east edge, and it drove a single wire of about 1.7 mm to
  the head of scan chain 1 near the west column. The flow's nominal extraction put the net under 300 fF, and
  sign-off's maximum RC put it over. Routed nets are not cut for length, so the design repair of the clock tree
  stage now cuts wires longer than 1,000 um.
- With the new RTL, clk_ck setup was 1.37 ns on the global routes and 0.02 ns on the extracted layout. The worst path
  ran from ``u_read_path.fill_entry[2]`` through a ``sg13g2_nand3_1`` that drove 0.16 pF with a 2.16 ns slew to the
  enable of a read-buffer entry gate of port 0. The ECO round at the slow corner only repaired setup below 0 ns,
  so it left the path alone although sign-off times that corner with wire parasitics about 11% above nominal. The
  round now repairs when setup is below 0.3 ns and aims at 0.3 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilisation
     - clk_ck setup
     - clk_q setup
     - Wires
   * - detail_place
     - 31,519
     - 59%
     - 1.00
     - 2.70
     - ideal clocks
   * - cts
     - 34,427
     - 60%
     - 1.34
     - 2.71
     - estimated
   * - global_route, repaired
     - 34,838
     - 60%
     - 1.21
     - 2.76
     - global routes
   * - eco_func_slow, before
     - 34,838
     - 60%
     - 0.41
     - 2.30
     - extracted
   * - final
     - 34,991
     - 60%
     - 0.41
     - 2.30
     - extracted

Slacks are in ns, func at the slow corner. The final worst hold in func at the slow corner is 0.23 ns (clk_q). The
ECO rounds found nothing to repair in func at the fast corner (worst hold 0.014 ns) and in shift (0.12 ns slow,
0.012 ns fast), and the round in func at the slow corner added 87 hold buffers and mended 18 capacitance misses.
Global routing ended with 56 gcell edges over the adjusted capacity, all with free tracks. The router left no
marker on the final database, and 155,478 fill cells fill the rows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, insertion
     - Slow, skew
     - Fast, insertion
     - Fast, skew
   * - clk_ck
     - 1.59 to 1.98
     - 0.39
     - 0.71 to 0.91
     - 0.19
   * - clk_h
     - 1.58 to 2.13
     - 0.55
     - 0.71 to 0.95
     - 0.24
   * - clk_q
     - 1.63 to 2.02
     - 0.39
     - 0.72 to 0.95
     - 0.23
   * - pclk
     - 0.74 to 0.85
     - 0.11
     - 0.31 to 0.37
     - 0.05

Insertion delays are in ns from the ``clk_ck`` pin, and the skews include the difference of the early and late
derates. The clk_h skew of 0.55 ns is close to the 0.6 ns limit. Its earliest sink is an SRAM clock pin
(``u_core3_write_sram_low.u_macro/B_CLK``, 0.67 ns of network latency, early) and its latest a port register
(1.10 ns, late).

The 0.3 ns margin did not change the final layout: setup was 0.41 ns before the round, and the round was started by
the capacitance misses.

Sign-off
--------

The whole sign-off of this layout, without the kit's extra DRC rules, ended in 23 minutes:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  crossings    2 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=29.547 period_ns=5.714 setup_slack_ns=0.040567 hold_slack_ns=0.079197 ...
   SIGNOFF FAIL barataria_dmc (not signed off): 26 passed; failed: structure, crossings, antenna, record

Sign-off's setup slack, 0.04 ns, is 0.37 ns below the flow's own figure on its nominal extraction, which is more than
the 0.3 ns margin of the ECO round. The antenna item is taken up in r04. ``structure`` (28 unread inputs without an
``[[allow]]`` entry), ``crossings`` (98 crossings without a ``[[crossing]]`` entry, among them the end of scan chain
15 at ``u_apb.apb_prdata[28]`` in pclk, which reaches ``scan_out[15]``, timed against clk_ck) and ``record`` (no
row in ``runs/signoff.csv``) are items of the configuration and the run record.
