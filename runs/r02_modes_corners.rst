r02: hold by mode and corner, port buffers, extracted ECO
=========================================================

State: r01 with the changes below. Reports are from ``build/barataria_dmc/reports`` of ``make gds views``; a
rebuild in a scratch folder gave the same ``final.def`` byte for byte.

Causes and fixes
----------------

- Hold in func at the fast corner and in shift at both corners was not repaired (r01). Three hold stages after the
  tree now repair one mode and corner each, in sessions of their own, and the ECO has a round for each mode and
  corner.
- The tree builder's copies of the root mux unbalanced shift. The tree is now built without copies of gates, and the
  root group keeps one ``u_clocks.u_mux_ck``.
- ``port_buffers`` failed for 858 ports. The clock tree stage now buffers every input and output port, and inserts a
  buffer on the clock and case-analysis inputs that the port buffering leaves out.
- The ECO rounds timed an old wire estimate, because the extraction reached the timer only through a SPEF file. The
  rounds and the final stage now write the SPEF and read it back.
- A first try of the shift rounds also ran setup repair, which gives spare slack back as area. In shift that removed
  buffers that func needs, and the final func timing at the slow corner fell to a hold miss of 0.50 ns into the SRAM
  inputs and, by sign-off, a setup miss of 2.32 ns at 479 endpoints. The rounds other than func at the slow corner now
  repair hold alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilisation
     - clk_ck setup
     - clk_q setup
     - Worst hold
     - Wires
   * - detail_place
     - 31,517
     - 59%
     - 1.44
     - 2.25
     - -0.64
     - ideal clocks
   * - cts
     - 34,407
     - 60%
     - 1.60
     - 2.07
     - 0.10
     - estimated
   * - global_route, repaired
     - 34,925
     - 60%
     - 1.54
     - 2.09
     - 0.13
     - global routes
   * - eco_func_slow, before
     - 35,052
     - 60%
     - 0.80
     -
     - 0.13
     - extracted
   * - final
     - 36,528
     - 60%
     - 0.75
     - 0.65
     - 0.19
     - extracted

Cells exclude the SRAMs and the 153,730 fill cells. Utilisation is cell and SRAM area over the core. Slacks are in
ns, func at the slow corner. The worst hold of each other mode and corner on the extracted layout, from the ECO
rounds:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Before the round
     - After
     - Round
   * - func, fast
     - 0.003
     - 0.003
     - nothing repaired
   * - shift, slow
     - 0.15
     - 0.15
     - nothing repaired
   * - shift, fast
     - -0.014
     - 0.095
     - hold buffers, routed again

Global routing ended with 14 gcell edges over the adjusted capacity, each with free tracks, and 21% of the
resources in use. The router left no marker on the final database (``final_drc.rpt`` is empty).

Insertion delay and skew from the ``clk_ck`` pin, early and late derates included, on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, insertion
     - Slow, skew
     - Fast, insertion
     - Fast, skew
   * - clk_ck
     - 1.56 to 1.96
     - 0.40
     - 0.69 to 0.89
     - 0.20
   * - clk_h
     - 1.51 to 2.00
     - 0.50
     - 0.64 to 0.89
     - 0.25
   * - clk_q
     - 1.61 to 2.01
     - 0.40
     - 0.70 to 0.92
     - 0.22
   * - pclk
     - 0.76 to 0.88
     - 0.12
     - 0.32 to 0.38
     - 0.06

The largest insertion delay, 2.01 ns, is within the 3.0 ns limit, and the widest spread across the related clocks,
1.51 to 2.01 ns, is within 0.7 ns.

Sign-off
--------

Sign-off was run on this layout for the groups slack, electrical, clocks and routing (``--only``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input9535/X 316.1 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input9535/X 316.1 fF (at most 300)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       19 of 19 items passed
   figures: wire_length_um=3.0279e+06 period_ns=5.714 setup_slack_ns=0.54911 hold_slack_ns=0.082519

``port_buffers`` passed. The capacitance miss is taken up in r03.

Open
----

The shift round at the fast corner added 1,476 hold buffers at 217 endpoints under its 0.05 ns margin, for a worst
miss of 14 ps, because a round repairs every endpoint up to the margin once it starts. The flow's extraction is
nominal, while sign-off times the slow corner with maximum and the fast corner with minimum RC, so the flow's
margins stand in for that spread.
