r09: flow parasitics correlated with sign-off
=============================================

State: commit 800b5af, in which the flow reads the cells' Liberty that sign-off reads, scales the extracted
capacitance to each RC corner as sign-off does, and reads the constraints again after every extraction. The
correlation was measured twice: on the database of the release run r08, which the former flow had made, and on the
layout that the changed flow made from the same netlist. Sign-off ran ``--only slack,electrical`` on the new layout
(``build/signoff/r09c``), and ``make correlation`` set the flow's figures beside that report.

Causes
------

Four differences separated the flow's timing from sign-off's. Each was measured on the r08 database in func, one
corner per session.

- Liberty. The flow read the kit's cell Liberty (revision 0.1.4), while sign-off reads the flow platform's copy
  (revision 0.1.3). Their delay tables differ. On r08's database the older tables read 64 ps more setup slack at the
  slow corner, 28 ps more at the fast one, and 17 and 24 ps more hold slack.
- Corner scaling. Sign-off extracts with the kit's nominal rules and then scales every capacitance by 1.12 at the
  slow corner and 0.88 at the fast one. The flow used the nominal capacitance at both. That alone read setup 0.36 ns
  better at the slow corner.
- Constraints read before the parasitics. Port budgets count from a reference register whose clock arrival is
  nearest the mean when the constraints are read. The flow read them before extraction, so the register was chosen
  on other arrivals. That moved func setup at the fast corner by 17 ps and shift setup at the slow corner by 44 ps.
- Extraction. The flow extracts with the layout tool's own engine, and sign-off with OpenROAD's on the DEF. Both use
  the same rules and the technology LEF's cut resistances (20 ohm for Via1 to Via4). On nets of over 20 fF the flow
  reads between 0.94 and 1.12 times sign-off's wire capacitance, median 1.00, 1% of nets below 0.955 and 1% above
  1.076. The SRAM views are the same files in both (the fast corner takes the SRAM's -55 C view).

.. list-table:: Func slacks in ns on the database of r08, by what the flow read
   :header-rows: 1

   * - Cell Liberty
     - Capacitance
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - kit 0.1.4
     - nominal, constraints first (former flow)
     - 0.947
     - 0.224
     - 2.502
     - 0.094
   * - kit 0.1.4
     - nominal
     - 0.947
     - 0.224
     - 2.513
     - 0.087
   * - platform 0.1.3
     - nominal
     - 1.011
     - 0.241
     - 2.541
     - 0.111
   * - kit 0.1.4
     - scaled to the corner
     - 0.585
     - 0.249
     - 2.549
     - 0.076
   * - platform 0.1.3
     - scaled to the corner (flow now)
     - 0.649
     - 0.265
     - 2.583
     - 0.086
   * - sign-off, r08
     -
     - 0.658
     - 0.257
     - 2.583
     - 0.085

Correlation on the new layout
-----------------------------

The flow's figures are from ``make correlation``, which extracts the final database one mode and corner a session
and sets the worst slack and the worst capacitance and slew pin beside sign-off's. In every slack row the worst
path is the same at both.

.. code-block:: text

   FAIL func slow setup: flow 0.415 ns, sign-off 0.468 ns, -52 ps u_read_path.fill_entry[2]$_DFFE_PP_/Q to u_read_buffer0.entries[2].gate.u_cell/GATE
   PASS func slow hold: flow 0.220 ns, sign-off 0.203 ns, +18 ps u_port2.data_sram_write_data[46]$_DFFE_PP_/Q to u_core2_write_sram_high.u_macro/A_DIN[14]
   PASS func slow capacitance: flow 57.55 fF, sign-off 57.14 fF, +0.7% u_core0_write_sram_low.u_macro/B_DOUT[18] (sign-off: u_core1_write_sram_low.u_macro/B_DOUT[17])
   PASS func slow slew: flow 0.3307 ns, sign-off 0.3228 ns, +2.4% u_core2_write_sram_low.u_macro/A_DIN[14]
   PASS func fast setup: flow 2.526 ns, sign-off 2.516 ns, +10 ps scan_in[15] to u_apb.commit_holding[85]$_DFFE_PP_/SCD
   PASS func fast hold: flow 0.057 ns, sign-off 0.050 ns, +7 ps u_port1.data_sram_write_data[39]$_DFFE_PP_/Q to u_core1_write_sram_high.u_macro/A_DIN[7]
   PASS func fast capacitance: flow 46.31 fF, sign-off 45.67 fF, +1.4% u_core0_write_sram_low.u_macro/B_DOUT[18] (sign-off: u_core1_write_sram_low.u_macro/B_DOUT[17])
   PASS func fast slew: flow 0.1634 ns, sign-off 0.1613 ns, +1.3% u_core2_write_sram_high.u_macro/B_ADDR[6]
   FAIL shift slow setup: flow 11.677 ns, sign-off 11.720 ns, -43 ps core2_rd_ready to u_port2.core_rd_data[55]$_DFFE_PP_/D
   PASS shift slow hold: flow 0.220 ns, sign-off 0.203 ns, +18 ps
   PASS shift fast setup: flow 16.106 ns, sign-off 16.120 ns, -13 ps
   PASS shift fast hold: flow 0.057 ns, sign-off 0.050 ns, +7 ps
   correlation: 2 of 16 items outside 20 ps, 2% of capacitance or 5% of slew

Hold is within 18 ps and capacitance within 1.4% at every corner. Setup misses the 20 ps aim on two paths, and on
both the flow is the pessimistic side. The func path ends on the gate enable of a read-buffer entry through an
``sg13g2_nand3_1`` that drives 162 fF at a 2.2 ns slew. The flow reads that net 0.9% heavier, and the weak gate turns
that into 17 ps, the next ``nor2_1`` into 13 ps and the launch clock into 7 ps. The shift path is 25 stages of small
buffers from ``core2_rd_ready`` whose nets the flow reads 2 to 3% heavier, about 3 ps a stage. On the r08 database
the same comparison had found setup within 19 ps except this shift path (73 ps), and the slew of one SRAM control
net at the fast corner 3.9% low (0.1733 against 0.1803 ns at ``B_MEN``, on a net whose capacitance the flow read
1.1% low). The remaining differences are the two extractors'. Sign-off's engine is not run inside the flow, which
keeps the layout tool's own extraction.

``make check-correlation-case`` runs func at the slow corner with the former nominal capacitance, and the check
fails on it (setup outside 20 ps).

ECO margins
-----------

The margins in ``flow/settings.tcl`` now rest on these figures, each with its reason there.

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - Now
     - From
   * - ``eco_setup_margin``
     - 0.3 ns, for the nominal extraction
     - 0.05 ns
     - setup from 10 ps better to 73 ps worse than sign-off, 3 ps a stage on nets read 2 to 3% off
   * - ``eco_hold_floor``
     - 0.0 ns
     - 0.03 ns
     - hold up to 19 ps better than sign-off
   * - ``eco_cap_margin``, ``eco_slew_margin``
     - 15% (capacitance), rounds started only on a miss
     - 10% each, rounds start at 90% of a limit
     - per-net capacitance 0.94 to 1.12 times sign-off's

The ECO rounds compared the slacks in seconds with margins in ns, so every func round at the slow corner had
repaired setup whatever its slack. They now compare in ns. On the new layout the func round at the slow corner
started on 45 pins over 90% of their capacitance limit, the func round at the fast corner on hold (0.029 ns), and the
shift round at the slow corner on one slew over 90%.

.. code-block:: text

   eco_func_slow  before: setup 0.433 hold 0.255 capacitance_share 1.467   after: setup 0.434 hold 0.183 capacitance_share 0.899
   eco_func_fast  before: setup 2.526 hold 0.029                           after: hold 0.095
   eco_shift_slow before: hold 0.112 slew_share 1.080                      after: hold 0.220 slew_share 0.556
   eco_shift_fast nothing misses

Result
------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - r08
     - r09
   * - Setup slack, func slow
     - +0.658 ns
     - +0.468 ns
   * - Hold slack, func and shift fast
     - +0.085 ns
     - +0.050 ns
   * - Worst capacitance, slow
     - 60.39 fF of 64
     - 57.14 fF of 64
   * - Flow's setup against sign-off, func slow
     - +289 ps (former flow)
     - -52 ps

Slack closes in every mode and corner. Setup came out 0.19 ns lower than in r08, on the same kind of path (a read
buffer entry's gate enable), because the flow now repairs against the older Liberty and the corner's capacitance.
Only slack and electrical were run on this layout. The whole sign-off of it is r10.
