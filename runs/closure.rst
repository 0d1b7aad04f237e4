Timing and layout closure
=========================

State: the layout of release 1.1, recorded by r14 at commit 7fcd3bf and rebuilt by the release run r15 from a clean
checkout of commit 691f833, signed off in modes ``func``, ``shift`` and ``capture`` at the slow and fast corners
(SIGNOFF PASS), with the project's own checks passing on the same database. No timing, electrical, antenna, routing
or crossing item fails on it. Its smallest margins at sign-off are setup +0.818 ns in func at the slow corner and hold
+0.052 ns in shift and capture at the fast corner. Release 1.0 (r10, rebuilt by r12 of commit ff8946f) had +0.468 ns
and +0.050 ns.

The changes made for r01 to r04 reached main together with the routed stages themselves in commit 5b4ac18, and the
tree option that keeps the root mux whole in 6cf9aae. The reset trees and the capacitance margin of the ECO rounds
came in 6f4de99, after r05 and r07, and the flow's timing on sign-off's parasitics with the margins derived from it
in 800b5af, after r09. Scripts and settings are named as they stand at 6f4de99 unless the text names r09. Slacks below are in ns,
and sign-off figures are from the ``figures`` line or the failing item of each run.

.. list-table::
   :header-rows: 1

   * - Class
     - First seen
     - Fix
     - Commit
     - Left at r10, at r15
   * - Setup
     - r01, setup traded for hold on a stale wire estimate
     - extracted wires reach the timer, setup repaired only in func at the slow corner, reset trees, the flow on
       sign-off's parasitics with a 0.05 ns ECO margin, strong buffers on long logic nets (r14)
     - 5b4ac18, 6f4de99, 800b5af, 854244a
     - none, +0.468; none, +0.818
   * - Hold
     - r00 placement, r01 sign-off
     - hold repair for each mode and corner, one root mux, ECO rounds from 0.03 ns, repair of missed ends only and
       the scan clock balance (r13, r14)
     - 5b4ac18, 6cf9aae, 800b5af, dd93ea9, 854244a
     - none, +0.050; none, +0.052
   * - Recovery and removal
     - r00 placement, r04 sign-off (+0.040), no miss
     - buffer trees on the reset nets
     - 6f4de99
     - none, about 1.6
   * - Capacitance
     - r02 and r05 sign-off
     - wires cut at 1,000 um, capacitance repair in every ECO round, since r09 from 90% of the limit on sign-off's
       scaled capacitance
     - 5b4ac18, 6f4de99, 800b5af
     - none
   * - Slew
     - no miss in any run against the library's limits; 659 pins over the design's 1.1 ns limit on r12's layout
       (r13)
     - slew repair in every ECO round, the 1.1 ns limit in every mode, strong buffers on long logic nets
     - 6f4de99, 854244a
     - none; none, worst 1.038 ns
   * - Antenna
     - r03 sign-off
     - antenna repair after every ECO reroute
     - 5b4ac18
     - none
   * - Router DRC
     - no marker in any run
     - none needed
     -
     - extra DRC rules not run, the same at r15
   * - Crossings
     - r01 sign-off
     - crossing entries in the sign-off configuration
     - 5b4ac18
     - none

Setup
-----

Setup was never missed on a layout that the flow kept, but it was given away twice by other repairs and held the
smallest margin at sign-off on r03, r04 and r06.

In r01 the ECO round timed the routed layout on the timer's earlier wire estimate, because the extraction did not
reach the timer. It read 0.49 ns of hold misses into the SRAM inputs, added hold buffers for them, and took clk_ck
setup from 1.77 to 0.87 ns on that estimate. Since r02 ``extract_for_timing`` in ``flow/setup.tcl`` writes the SPEF
and reads it back, and every ECO round and the final stage time through it.

A first try of r02 let the shift rounds repair setup too. Setup repair gives spare slack back as area, and in shift it
removed buffers that func needs, so sign-off found a setup miss of 2.32 ns at 479 endpoints. Only the func round at
the slow corner repairs setup now. The Makefile starts the other three rounds with ``ECO_HOLD_ONLY``, which
``flow/eco.tcl`` reads as ``hold_only``.

On the RTL of 6c60dc0 and its later edits (r03) clk_ck setup was 0.02 ns on the extracted layout. The worst path ran
from ``u_read_path.fill_entry[2]`` through a ``sg13g2_nand3_1`` that drove 0.16 pF with a 2.16 ns slew to the enable
of a read-buffer entry gate of port 0. The func round at the slow corner repaired only below 0 ns, although sign-off
times that corner with wire parasitics about 11% above nominal. A round now starts below ``eco_setup_margin`` (0.3 ns,
``flow/settings.tcl``) and repairs up to it. In the rebuild with the margin, setup was already 0.41 ns before the
round and the margin did not change the final layout, and no later record shows it repairing a path.

r03 and r04 met setup at sign-off by 0.04 ns against 0.41 ns in the flow's own timing. On r04 that worst check was
the recovery check of the clk_ck reset, and the reset trees (Recovery and removal) raised sign-off setup to +0.658 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_ck setup, flow, final
     - Setup, sign-off
   * - r01
     - 0.87 (wire estimate, 1.77 before the ECO round)
     - not recorded
   * - r02, shift rounds with setup repair
     - not recorded
     - -2.32 at 479 endpoints
   * - r02
     - 0.75
     - +0.549
   * - r03
     - 0.41
     - +0.041
   * - r04 (r06 the same layout)
     - 0.41
     - +0.040
   * - r05
     - 0.95
     - +0.658
   * - r07 (r08 the same layout)
     - not recorded
     - +0.658
   * - r09 (r10 the same layout)
     - 0.415
     - +0.468

At r08 the worst setup path is again the read path's ``fill_entry`` register into the enable of a read buffer entry's
clock gate, in clk_ck. Nothing of this class fails. The worst setup of the flow and of sign-off still differ, by
0.37 ns on r04 and 0.29 ns on r05, and r04's difference was larger than the ECO round's 0.3 ns margin. On r04 the two
figures belong to different checks. The flow gave the recovery check that was worst at sign-off (+0.040 ns) 1.04 ns
(r05, Figures), so on that path the flow read about 1.0 ns more slack than sign-off.

In r09 the flow took sign-off's cell Liberty and its capacitance scale at each corner, and read the constraints again
after each extraction (Parasitics correlation below). The setup margin of the ECO round became 0.05 ns, from the
measured difference, and slacks are now compared with it in ns. Before that they were compared in seconds, so the
func round at the slow corner had repaired setup on every run whatever its slack. Repaired against the older
Liberty and the corner's capacitance, the layout met setup by 0.468 ns at sign-off, on a read buffer entry's gate
enable again.

Hold
----

Hold first showed at placement (r00), with ideal clocks, as -0.64 ns in clk_h. The misses were into the SRAM inputs,
whose library hold is about 0.93 ns, and on one clk_ck to clk_h path. They were left for repair after the clock
tree, where the clock arrivals are known.

The flow of r01 repaired hold in func at the slow corner only, and sign-off failed one hold item, in shift at the fast
corner, short by 3e-06 ns at ``u_config.u_sync_request.first``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed

Sessions of one mode and corner each found 43 hold misses in func at the fast corner and 126 and 198 in shift at the
slow and fast corners on the tree's placement. The tree builder had also copied the root mux and fed the copies from
a small buffer on ``scan_clk``, so in shift the clk_h registers were clocked 1.2 ns after the clk_ck registers. A
session with both corners and both modes loaded reported hold misses of up to 1.5 ns that no single-corner session
showed, and its repair added 2,597 hold buffers and took setup to 0.01 ns. That approach was dropped.

Since r02 the stages ``hold_func_fast``, ``hold_shift_slow`` and ``hold_shift_fast`` (``flow/hold.tcl``) each repair
one mode and corner in a session of their own, and there is one ECO round for each mode and corner. Hold is repaired
to ``hold_margin`` (0.1 ns) at the slow corner and ``hold_margin_fast`` (0.05 ns) at the fast corner
(``flow/settings.tcl``). The slow corner's margin covers the SRAM inputs, whose repaired slack moved by up to 0.5 ns
between the estimated and the routed wires (Clock tree, routing and hand-off, Hold margins). The tree is built
without copies of gates, set in ``cts_options`` in ``tools/hooks.tcl`` (6cf9aae), so the root group keeps one
``u_clocks.u_mux_ck``.

The ECO rounds of r02 on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst hold before the round
     - After
   * - func, fast
     - 0.003
     - 0.003
   * - shift, slow
     - 0.15
     - 0.15
   * - shift, fast
     - -0.014
     - 0.095

.. list-table::
   :header-rows: 1

   * - Run
     - Worst hold, flow, func at the slow corner
     - Hold, sign-off
   * - r00
     - -0.64 (placement, ideal clocks)
     - not signed off
   * - r01
     - 0.10
     - -3e-06 (shift, fast)
   * - r02
     - 0.19
     - +0.083
   * - r03
     - 0.23
     - +0.079
   * - r04 (r06 the same layout)
     - 0.23
     - +0.079
   * - r05
     - 0.22
     - +0.081
   * - r07 (r08 the same layout)
     - not recorded
     - +0.085
   * - r09 (r10 the same layout)
     - 0.220
     - +0.050 (func and shift, fast)

Nothing of this class fails at r08 or r10. Since r09 an ECO round also starts on hold below ``eco_hold_floor`` (0.03
ns), because the flow reads hold up to 19 ps better than sign-off. In r09 the func round at the fast corner started on
0.029 ns and left 0.095 ns in the flow, 0.050 ns at sign-off after the later rounds. Two things from those runs were
left open then. Once a round starts it repairs every endpoint up to its margin, so in r02 the shift round at the fast
corner added 1,476 hold buffers at 217 endpoints for a worst miss of 14 ps. With the reset trees (r05) the routed
layout showed hold of 0.00 ns in func at the fast corner and -0.12 ns in shift at the slow corner before the rounds,
where r04 had 0.05 and 0.01 ns (clk_h and clk_q) and +0.12 ns, and the rounds added 882 and 250 hold buffers. These
paths do not go through the reset trees. The records of r07 and r08 do not give the rounds' hold figures.

The causes were traced in r13 on the stage databases of r12, whose stages and rounds added 1,143 hold buffers in all.
The repair padded ends that already met the margin on paths between different trees or from ports, which gave 673 of
the rounds' buffers, and under ``scan_clk`` the pclk registers were clocked about 0.8 ns before the clk_ck family at
the slow corner, so shift repaired the APB to configuration paths that func does not time for hold. The scan flops'
SCD pins are timed for hold in func too, and 296 buffers sat on such paths without any of their ends being short.
Since 854244a hold repair takes only the ends below the margin, and the stage ``scan_balance`` puts a delay cell on
the ``scan_clk`` leg of the APB root mux. The flow of r14 added 266 hold buffers, 236 of them in the tree stage, which
serves the SRAM inputs (run r13, Hold buffers, and Clock tree, routing and hand-off, Hold margins).

Recovery and removal
--------------------

No recovery or removal check failed in any run. The class is here because the recovery check of the ``clk_ck``
domain reset was the worst setup check at sign-off of r04 and r06 (+0.040 ns), and it was already the worst endpoint
in the placement of the later RTL (r00).

The reset hold gate ``_18423_`` (``sg13g2_or2``) drives the reset pins of 1,759 flip-flops. The placement's first
repair met the fanout limit of eight by buffering that net as a chain of slew buffers along its wire, so the far
flip-flops sat 13 buffers behind the gate (r05, on r04's flow):

.. code-block:: text

   Endpoint: u_config.config_ck[60]$_DFFE_PP0P_ (recovery check against rising-edge clock clk_ck)
        4    0.029    0.107    0.215    0.762 ^ _18423_/X (sg13g2_or2_2)
        6    0.036    0.128    0.229    0.991 ^ load_slew6666/X (sg13g2_buf_2)
        ...
        8    0.048    0.163    0.271    3.800 ^ load_slew6694/X (sg13g2_buf_2)
                                        1.479   slack (MET)

The detail_place stage in ``flow/place.tcl`` now builds a buffer tree on every reset net with more than 64 reset pins
(``max_fanout`` squared), tie nets excluded, before the first repair. ``buffer_reset_tree`` halves the loads along
the longer side of their spread into clusters of at most ``max_fanout`` (8) and puts a ``reset_buffer``
(``sg13g2_buf_4``) at the centre of each, level by level until the reset gate drives eight loads or fewer. The tree
of the clk_ck reset took 292 buffers, and those of the four other large reset nets 96 together (r05).

.. list-table::
   :header-rows: 1

   * - Stage
     - Recovery, r04
     - Recovery, r05
   * - detail_place
     - 1.48
     - 2.02
   * - cts
     - 1.41
     - 2.29
   * - global_route, repaired
     - 1.29
     - 1.95
   * - eco_func_slow
     - 1.04
     - 1.66
   * - final
     - 1.04
     - 1.64
   * - sign-off
     - +0.040
     - not recorded

The r04 column is a rebuild of r04's flow. At r08 the recovery checks of the clk_ck reset have about 1.6 ns at
sign-off. Removal was +0.92 ns at placement (r00) and 0.75 ns at the final stage of r05, and no sign-off figure for
removal was recorded. Repair still puts slew and fanout buffers between the levels of a tree and sizes tree buffers
down where slack is ample. The worst recovery path on r05's global routes passes three tree buffers and seven repair
buffers, 2.45 ns from the reset gate to the pin, and meets by 1.95 ns.

In release 1.1 the recovery checks of the ``clk_ck`` reset lost about 0.6 ns: 1.41 ns on r12's database timed on
sign-off's SPEF, and 0.820 ns at sign-off of r14, at ``u_config.config_ck[43]``, now the worst check in func at the
slow corner after one test-port path. From the reset gate the path passes 17 buffers to the pin against 15 in r12,
among them two strong buffers of the long-net step (``long_net543`` and ``long_net649``), since that step also took
the tree's long nets. A trial that ran the long-net step ahead of the reset trees, so that only the gate's own net got
a strong buffer (r14a), read 0.86 ns on the same checks in the flow, where r14's own flow read 0.80 ns. The two strong
buffers on the tree itself therefore account for about 0.06 ns of the loss, and the trial, whose flow also read a
worse setup of 0.33 ns before the first ECO round, was not kept. Three more trials (r14b to r14d) read the same checks
at 0.78 ns without the transition limit, 1.71 ns without the long-net step, and 1.07 ns with the step ahead of the
trees and the reset nets left out of it. The loss therefore comes with the long-net step, which gains about 0.2 ns of
setup, by a path that was not traced beyond the reset nets. Nothing of this class fails, and release 1.1 keeps r14's
layout.

Capacitance
-----------

Capacitance failed at sign-off twice, both times on one pin whose net the flow's nominal extraction put under the
limit. In r02:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input9535/X 316.1 fF (at most 300)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input9535/X 316.1 fF (at most 300)

``input9535`` is the port buffer of ``scan_in[1]`` on the east edge, and it drove a single wire of about 1.7 mm to
the head of scan chain 1 near the west column. Routed nets are not cut for length, so since r03 the design repair
after the tree in ``flow/cts.tcl`` cuts every wire longer than ``max_wire_length`` (1,000 um, ``flow/settings.tcl``).

In r05, with the reset trees:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap5225/X 301 fF (at most 300)

Sign-off extracts the slow corner with 12% more capacitance than the nominal rules of the ECO rounds, so a net that
the ECO left at 269 fF reached 301 fF. The placement's 10% margin (``cap_margin``) was not enough, and the hold-only
rounds did not repair capacitance at all. Every ECO round in ``flow/eco.tcl`` now repairs capacitance with
``eco_cap_margin`` (15%, ``flow/settings.tcl``) before it repairs timing, and a capacitance or slew miss alone starts
a round (6f4de99). In r07 the func round at the slow corner repaired the 15 nets that it found over their limit, and
the other rounds found none.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst pin at sign-off
     - Electrical items passed
   * - r02
     - ``input9535/X``, 316.1 fF
     - 17 of 19
   * - r03, r04, r06
     - under 300 fF
     - 19 of 19
   * - r05
     - ``max_cap5225/X``, 301 fF
     - 17 of 19
   * - r07, r08
     - under 300 fF
     - 19 of 19

The worst capacitance at sign-off of r07 and r08 was not recorded. In r09 the flow took over sign-off's scaling of
the capacitance at each corner, and per net its extraction reads 0.94 to 1.12 times sign-off's wire capacitance.
``eco_cap_margin`` and the new ``eco_slew_margin`` are 10% each, and a round starts when a pin is over 90% of its
limit. In r09 the func round at the slow corner started on 45 such pins. The worst pin at sign-off of r09 is an SRAM
read data output, ``u_core1_write_sram_low.u_macro/B_DOUT[17]``, at 57.14 fF of its 64 fF at the slow corner, where
the flow reads 0.7% more. Nothing of this class fails.

Slew
----

No slew item failed at sign-off in any run. The electrical check failed only on port buffers (r01) and capacitance
(r02, r05), and the flow's counts of slew misses were not recorded, so this class has no before-and-after figures.

Slew still shaped two other classes. The placement's slew repair built the reset chain of Recovery and removal, and
the worst setup path of r03 carried a 2.16 ns slew at a ``sg13g2_nand3_1`` driving 0.16 pF, against a limit that the
record does not give. Since 6f4de99 every ECO round, the hold-only rounds included, repairs slew with
``slew_margin`` (10%) together with capacitance. Before it the hold-only rounds repaired neither. Since r09 the
rounds use ``eco_slew_margin`` (10%) and start at 90% of a slew limit, and in r09 the shift round at the slow corner
started on one such pin. That ``nand3_1`` of r03 still drives the worst setup path of r09, 162 fF at a 2.2 ns slew,
which is within its Liberty limit.

Antenna
-------

The antenna item passed in r01 and failed once, in the whole sign-off of r03:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net6418 on Metal3 at u_core3_write_sram_high.u_macro/B_ADDR[2]
           (ratio 212.30, at most 200.00)

Antennas were repaired only on the global routes, before detailed routing. The ECO round at the slow corner routed
18 nets again for their capacitance misses, and one new route into an SRAM address pin broke the rule. Every round
that routes in ``flow/eco.tcl`` now repairs antennas on its new routes with ``antenna_diode``
(``sg13g2_antennanp``) at ``antenna_margin`` (30%) and routes again. In r04 the round found 3 violations and added 3
diodes, and the final stage's antenna check found none.

.. list-table::
   :header-rows: 1

   * - Run
     - Antenna nets, sign-off
     - Antenna item
   * - r01
     - 0
     - 1 of 1
   * - r03
     - 1 (ratio 212.30 against 200.00)
     - 0 of 1
   * - r04
     - 0
     - 1 of 1

The antenna item passed in every later whole sign-off (r05, r06, r07, r08). r05's antennas were not compared item by
item with r04's.

Router DRC
----------

The router left no marker on the final database of any run, and global routing never left a gcell edge without free
tracks. The capacity kept back per layer for the detailed router is ``route_adjustments`` in ``flow/settings.tcl``.
Decap cells are left out of the fill because they break the Metal1 spacing rule M1.b beside some cells (Clock tree,
routing and hand-off, Routing). No run record gives the markers that led to this.

.. list-table::
   :header-rows: 1

   * - Run
     - gcell edges over the adjusted capacity, all with free tracks
     - Router markers
     - Sign-off DRC
   * - r01
     - 3
     - 0
     - no verdict, extra rules stopped after 70 minutes
   * - r02
     - 14
     - 0
     - not run (``--only``)
   * - r03
     - 56
     - 0
     - 3 of 3
   * - r04 (r06 the same layout)
     - not recorded
     - 0
     - 3 of 3
   * - r08
     - not recorded
     - 0
     - passed

The kit's extra DRC rules have not been run to the end on any layout. The run of r01 with them was stopped with three
of their six parts unfinished, and the finished parts left no marker. Since 5b4ac18 the sign-off configuration runs the
decks without them (``extra_rules = false`` under ``[decks]`` in ``signoff/barataria_dmc.toml``), as for a block of
over 10,000 cells.

Clock-domain crossings
----------------------

The crossings item failed in r01 and r03 on the sign-off configuration, not on the layout:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed

98 crossings had no ``[[crossing]]`` entry, among them the end of scan chain 15 at ``u_apb.apb_prdata[28]`` in
pclk, which reaches ``scan_out[15]`` and was timed against clk_ck. Commit 5b4ac18 added three entries to
``signoff/barataria_dmc.toml`` beside the ``presetn`` reset entry of 7d67cd8.

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - To
   * - synchroniser
     - ``u_apb.commit_request``, ``u_config.commit_acknowledge``, ``u_init.init_done``, ``u_clocks.phase_error``
     - their two-stage synchronisers
   * - qualified
     - ``u_apb.commit_holding``
     - ``u_config.config_ck``
   * - other, func only
     - ``u_apb.apb_prdata*``
     - ``scan_out*``

The constraints of the pclk crossings are unchanged since 7d67cd8. Each direction between pclk and clk_ck has a
maximum delay of one clk_ck period without clock latency and no hold check. The crossings item passed in every
whole sign-off from r04 on. Between clk_ck, clk_h and clk_q every path is timed as a single-cycle path, and on r08's
database the worst of the six directions is setup 1.410 ns (clk_h to clk_ck, slow) and hold 0.095 ns (clk_h to
clk_q, fast), on the flow's nominal extraction (Sign-off table). Nothing of this class fails at r08.

Other items
-----------

The remaining failures of r01 to r07 were items of the configuration, the bench or the record. In r01 the bench
also failed on the RTL of that time, and mutants, coverage, power, ir and gatesim failed with it. Those are outside
this record.

.. list-table::
   :header-rows: 1

   * - Item
     - Runs
     - Cause
     - Fix
     - Commit
   * - electrical, ``port_buffers``
     - r01
     - 858 ports met logic with no buffer between
     - every port buffered in ``flow/cts.tcl`` with ``port_buffer`` (``sg13g2_buf_4``), clock and case-analysis
       inputs included
     - 5b4ac18
   * - structure
     - r01, r03
     - 28 unread inputs without an ``[[allow]]`` entry
     - ``[[allow]]`` of ``unread_input`` with its reason
     - 5b4ac18
   * - bench
     - r04
     - ``scan_clk`` had no period in the design description
     - ``period_ns`` 40.0 for ``scan_clk``
     - 19fcc49
   * - record
     - r03, r05, r07
     - no row in runs/signoff.csv (r03), then the main figures moved (r05, r07)
     - r08 wrote its figures to runs/signoff.csv
     - cb680f5

What is left
------------

At r10 no violation of any class above remains. These points were not closed or not checked:

- The kit's extra DRC rules were not run to the end on any layout.
- The flow's extraction still differs from sign-off's by up to 52 ps in setup on the worst func path and 43 ps on the
  worst shift path of r09, both on the pessimistic side, because the two extraction engines differ by a few percent
  per net. ``flow/eco.tcl`` can read sign-off's SPEF through ``ECO_SPEF_DIR``, and no run record shows a build with it.
- The recovery check's 1.0 ns gap of r04 was not measured again with the correlated flow.
- The loss of hold slack with the routes after the reset trees (r05) was not traced.
- An ECO round that starts repairs every endpoint up to its margin, which cost 1,476 buffers for 14 ps in r02.
- Sign-off figures for removal, for the worst capacitance after the fix and for the recovery checks of r05 were not
  recorded, and the flow's figures of r07 and r08 are not in their records.

Worst endpoints at sign-off
---------------------------

The three worst setup endpoints at the slow corner and the three worst hold endpoints at the fast corner of each
path group, from sign-off's timing reports of r14, whose layout r15 rebuilt byte for byte. Slacks are in ns. Shift
and capture give the same endpoints and slacks.

.. list-table::
   :header-rows: 1

   * - Group, check
     - Slack
     - Start
     - End
   * - test ports (func), setup
     - 0.818, 1.689, 3.119
     - ``scan_in[15]``, ``u_apb.apb_prdata[28]``, ``u_apb.commit_holding[48]``
     - ``u_apb.commit_holding[85]`` (SCD), ``scan_out[15]``, ``u_config.config_ck[48]``
   * - clk_ck reset, recovery
     - 0.820, 0.821, 0.821
     - ``u_clocks.block_ck_n``
     - ``u_config.config_ck[43]``, ``[51]``, ``[39]``
   * - clk_ck setup
     - 0.958, 0.965, 0.971
     - ``u_config.config_ck[49]``
     - ``wr_count[3]`` of bank machines 4, 2 and 1
   * - clk_h setup
     - 1.424, 1.439, 1.454
     - ``u_bank_heads.next_valid[2]``
     - ``u_bank_heads.sram_read_address[4]``, ``[2]``, ``[3]``
   * - clk_q setup
     - 2.201, 2.457, 2.476
     - read buffer entries (clk_ck)
     - ``u_port1.core_rd_data[6]``, ``u_port0.core_rd_data[33]``, ``u_port2.core_rd_data[32]``
   * - pclk setup
     - 5.566, 5.586, 5.591
     - ``apb_paddr[8]``
     - ``u_apb.commit_holding[80]``, ``[22]``, ``[56]``
   * - scan_clk setup (shift, capture)
     - 12.437, 12.441, 12.449
     - ``core1_rd_ready``
     - ``u_port1.core_rd_data[39]``, ``[34]``, ``[43]``
   * - clk_ck hold
     - 0.076, 0.105, 0.105
     - ``rst_n``, ``dfi_rddata[25]``, ``dfi_rddata[26]``
     - ``u_clocks.reset_sample``, ``u_read_path.word_data[25]``, ``[26]``
   * - clk_h hold
     - 0.055, 0.058, 0.059
     - ``u_port1.data_sram_write_data[5]``, ``[32]``, ``u_enqueue.descriptor_write_bank[0]``
     - ``A_DIN`` of ``u_core1_write_sram_low`` and ``_high``, an input of ``u_descriptor_sram_high``
   * - clk_q hold
     - 0.073, 0.091, 0.093
     - ``u_read_buffer3.entries[2].tag[2]``, ``u_bank_heads.sram_read_address[2]``,
       ``u_read_buffer2.entries[4].data[56]``
     - ``u_port3.drain_take``, ``u_port2.beat_data[59]``, ``u_port2.core_rd_data[47]``
   * - pclk hold
     - 0.161, 0.163, 0.163
     - ``u_apb.u_sync_acknowledge.first``, ``u_apb.registers[25]``
     - ``u_apb.u_sync_acknowledge.q``, ``u_apb.registers[27]``
   * - resets, removal
     - 0.236, 0.321, 0.322
     - ``u_clocks.u_sync_p.second``, ``u_clocks.drain_delay[15]``
     - ``u_apb.registers[81]``, ``u_write_path.dfi_wrdata_mask[3]``, ``u_write_path.write_age[5]``
   * - scan_clk hold (shift, capture)
     - 0.052, 0.053, 0.055
     - ``core2_req_addr[19]``, ``core2_req_addr[11]``, ``u_port1.data_sram_write_data[5]``
     - ``u_port2.queue_second[18]``, ``[25]``, ``A_DIN`` of ``u_core1_write_sram_low``

What limits each:

- Test ports in func: ``scan_in`` carries the ``rst_n`` budget against clk_ck (2.0 ns), and the chain head it feeds
  is a pclk register, so the path is held to the clk_ck to pclk crossing's maximum delay of one clk_ck period.
- clk_ck reset, recovery: the reset tree of the clk_ck domain (Recovery and removal).
- clk_ck setup: a configuration field of ``u_config`` fans out to the write counters of the bank machines. Its
  register drives 161 fF and a slew buffer 104 fF, and about seven gates of comparison follow. The ``fill_entry``
  decode of release 1.0, whose strong buffer now drives the read buffers' entry gates, is no longer among the worst.
- clk_h setup: from a clk_ck register of the bank heads through about 20 gates of selection to the bank heads' SRAM
  read address in clk_h.
- clk_q setup: the read-out of a read buffer entry into the port's data register, launched on the clk_ck edge one
  period before the clk_q capture.
- pclk setup: 10 ns of input budget, then the address decode into the holding register's enable.
- scan_clk setup: 20 ns of input budget, then the logic from ``core1_rd_ready`` into the port's read data
  registers.
- clk_h and scan_clk hold into SRAMs: the SRAM's input hold, against an SRAM clock pin that is the earliest sink of
  its tree. These are the endpoints that ``hold_margin_fast`` and ``eco_hold_floor`` repair.
- The other holds: inputs whose minimum budget is 0 (``rst_n``, ``dfi_rddata``, the core ports in shift and
  capture) and short connections between neighbours, each repaired to the margin and no further.

Parasitics correlation
----------------------

Run r09 measured the flow's timing against sign-off's on two databases (r09_correlation). The flow had read the
kit's cell Liberty (revision 0.1.4) where sign-off reads the flow platform's copy (0.1.3), had used the nominal
capacitance where sign-off scales it by 1.12 and 0.88 at the slow and fast corners, and had read the constraints
before its extraction, so the port budgets' reference register was chosen on other arrivals. Via resistance and the
SRAM views were already the same. With the three causes removed, the flow reads hold within 18 ps and capacitance
within 1.4% of sign-off, and setup from 10 ps better to 52 ps worse. The rest comes from the two extraction engines,
whose per-net wire capacitance differs by up to 6% down and 12% up. The ECO margins were then set from those figures.

.. list-table::
   :header-rows: 1

   * - Figure, func, slow corner
     - Former flow on r08
     - Flow on r09
   * - Setup, flow against sign-off
     - +289 ps
     - -52 ps
   * - Hold, flow against sign-off
     - -33 ps
     - +18 ps
   * - ECO setup margin
     - 0.3 ns
     - 0.05 ns
   * - ECO capacitance margin
     - 15%
     - 10%, slew 10%
