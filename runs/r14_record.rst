r14: recording run of release 1.1
==================================

State: the working tree at commit 7fcd3bf, run as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The layout was
built again from ``detail_place`` on, since the spares' tie nets had been renamed, and the stages before it were
those of r13c with the same inputs. The sign-off table's generator of ce28964, which only wraps the document's
prose, was in place when the own checks ran. The run took 25 minutes. The record flag wrote runs/signoff.csv, which
the release run compares with.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  crossings    8 of 8 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 261 s
   PASS  electrical   28 of 28 items passed, 270 s
   PASS  slack        51 of 51 items passed, 282 s
   PASS  gatesim      22 of 22 items passed, 379 s
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  clocks       24 of 24 items passed, 674 s
   PASS  lvs          10 of 10 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1032 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_bursts_per_kcycle=215 synth_cells=24578 die_area_um2=3.1541e+06 cell_area_um2=7.6651e+05
            wire_length_um=3.004e+06 power_mw=30.321 period_ns=5.714 setup_slack_ns=0.81832 hold_slack_ns=0.05242
            timed_endpoints=53966 exceptions=12 excepted_endpoints=202 max_delays_ns=15.714
   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that apply passed, among them design, size, placement, antenna, bench, grid, macros, coverage, rtl,
corners, power, ir, exceptions, constrained, sdc, routing and goals, which the excerpt leaves out.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.818
     - +0.198
     - +2.460
     - +0.055
   * - shift
     - +12.437
     - +0.181
     - +16.370
     - +0.052
   * - capture
     - +12.437
     - +0.181
     - +16.370
     - +0.052

The worst setup check in func at the slow corner is the test port ``scan_in[15]`` into the scan-data pin of
``u_apb.commit_holding[85]`` (+0.818 ns), then the recovery checks of the ``clk_ck`` reset at
``u_config.config_ck`` (+0.820 ns). The ``fill_entry`` decode of release 1.0 is no longer among them. The worst hold
is ``core2_req_addr[19]`` into ``u_port2.queue_second[18]`` in shift and capture at the fast corner (+0.052 ns), and
in func an SRAM's write data from ``u_port1.data_sram_write_data[5]`` (+0.055 ns).

The project's own checks
------------------------

Every own check but one passed on the same database, each on sign-off's SPEF of its corner: the clock trees
(insertion 1.81 to 2.18 ns slow and 0.77 to 0.94 ns fast, skew at most 0.339 ns in clk_h, crossings at most
0.316 ns), reset, scan (16 chains), grid, the abstract against the GDS (940 pins, none under an obstruction), clock
arrival in all three modes, the data transition record and the sign-off table. The Liberty check failed:

.. code-block:: text

   FAIL capture slow: no flat timing
   Error: liberty_check.tcl, 17 key "capture" not known in dictionary

``checks/liberty_check.tcl`` had no port list for the new mode. With the list added (the shift ports and two APB
ports), ``make check-liberty`` on the same views passed: 104 arcs in func, 32 in shift and 40 in capture at each
corner, the largest difference 3.2 ps against the tolerance of 10 ps.

Data transition
---------------

``make data-transition``, on sign-off's SPEF, against the limit of 1.1 ns that sign-off holds:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst data pin, all three modes
     - Transition
     - Driver
   * - slow
     - ``_18212_/A``
     - 1.038 ns
     - ``_18209_`` (``sg13g2_a22oi_1``)
   * - fast
     - ``u_port0.data_sram_write_data[0]`` SCD
     - 0.449 ns
     - ``max_length10713`` (``sg13g2_buf_4``)

On release 1.0 (r12's database and SPEF) the same report gives ``_17419_/B``, driven by the ``fill_entry`` decode
``_17385_`` (``sg13g2_nand3_1``), at 2.196 ns slow and 0.763 ns fast.

Layout
------

132 long logic nets got a strong buffer, 546 spare cells were placed in 42 groups, and one
``sg13g2_dlygate4sd3_1`` took the ``scan_clk`` arrival gap between the two root muxes from 0.444 to -0.157 ns. The
layout has 32,162 cells after the first repair and 35,547 at the end. The hold repairs added 266 buffers: 236 after
the tree, 14, 0 and 13 in the func fast and shift stages, none in capture and at global routing, and one each in
three ECO rounds.

Trial top
---------

``make trial-top THREADS=4`` on the views of this run:

.. code-block:: text

   floorplan: die 2233.44 x 1512.00 um, block at (30.24, 30.24), ports north 720, east 35, south 100, west 83
   grid: VDD 13 TopMetal2 straps, 429 vias to TopMetal1, 33 of 33 block pin shapes reached, connected;
         VSS 14 TopMetal2 straps, 448 vias to TopMetal1, 32 of 32 block pin shapes reached, connected
   route: 938 of 938 signal nets routed on Metal2-Metal5, global route overflow 0, 0 violations after detailed
          routing, 0 in the router's check of the finished layout

   mode | corner | setup | setup total | hold | unconstrained ports | unannotated drivers
   func | slow_1p08V_125C | 0.834 | 0.000 | 0.299 | 31 | 0
   func | fast_1p32V_m40C | 2.636 | 0.000 | 0.092 | 31 | 0
   shift | slow_1p08V_125C | 12.542 | 0.000 | 0.282 | 33 | 0
   shift | fast_1p32V_m40C | 16.415 | 0.000 | 0.094 | 33 | 0
   capture | slow_1p08V_125C | 12.542 | 0.000 | 0.282 | 33 | 0
   capture | fast_1p32V_m40C | 16.415 | 0.000 | 0.094 | 33 | 0

The unconstrained ports are the clock and case-analysis inputs of each mode and the 28 input bits that have no load
in the block (``apb_pwdata[31:28]``, ``coreN_req_addr[27:26]`` and ``[3:0]``). On the views of release 1.0, whose
LEF still covered the pins, the trial routed and joined the grid alike, while the abstract check found 920 of its 940
pins under an obstruction of their own layer.

``make trial-top-drc THREADS=4`` then streamed the trial top with the block's GDS view of this run (21,925 via cuts of
the top's 877 TopVia2 arrays found in the stream) and ran the kit's main deck on it in three sessions side by side:

.. code-block:: text

   trial top drc: 0 markers (0 inside the block's outline, 0 at its edge, 0 in the top's wiring), wall time 2028 s
   (sessions back 1715 s, front 2016 s, wells 381 s)

An earlier try on the views of release 1.0 had its front-end session stopped after 30 minutes on a loaded machine,
with the back end and the wells clean. The trial leaves LVS of the top, its antennas beyond the router's own check, a
clock tree at the top and the top's own cells untried.

Trial r14a: long nets ahead of the reset trees
----------------------------------------------

The long-net step also gave two nets of the ``clk_ck`` reset tree a strong buffer, and the tree's recovery checks had
0.820 ns against 1.41 ns on release 1.0. A trial in the working tree moved the step ahead of the reset trees, so that
of the tree only the reset gate's own net got a strong buffer, and ran ``make final THREADS=6``. It buffered 130 nets,
and the scan clock balance took two smaller delay cells (gap -0.048 ns). The flow read 0.86 ns on the same recovery
checks, where r14's flow read 0.80 ns, so the two strong buffers on the tree account for about 0.06 ns of the loss.
Its worst setup in func at the slow corner before the first ECO round was 0.33 ns, against 0.83 ns in r14, and the
hold repairs added 255 buffers. The trial was not kept and was not signed off.

Trials r14b to r14d: where the recovery slack went
--------------------------------------------------

Three more layouts were built with ``make final`` from clean checkouts of 409f68e (r14b, r14c) and fda5fba (r14d),
whose layout inputs equal 691f833's, each with one change. They were read on the flow's own final timing, where r14
read 0.80 ns on the worst recovery check of the ``clk_ck`` reset:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against r14
     - Worst recovery, flow
     - Setup before the first ECO round
   * - r14b
     - no data transition limit in the constraints
     - 0.78 ns, ``u_config.config_ck[55]``
     - 0.790 ns
   * - r14c
     - no long-net step (``long_net_span`` 100,000 um)
     - 1.71 ns, ``u_read_buffer3.filled[1]``
     - 0.627 ns
   * - r14d
     - the long-net step ahead of the reset trees, and nets with reset or set pins left to the trees
     - 1.07 ns, ``u_config.config_ck[39]``
     - 0.827 ns

The loss comes with the long-net step and not with the transition limit. Leaving the reset nets out of the step
recovers 0.27 ns of it, and the rest goes with the strong buffers on other nets, by a path that was not traced. The
step gains about 0.2 ns of setup before the ECO rounds (0.83 against 0.63 ns). None of the trials was kept or
signed off, and release 1.1 keeps the layout of r14.
