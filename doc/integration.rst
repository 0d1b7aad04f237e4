Integration notes
=================

Barataria-DMC is delivered as one hardened block, ``barataria_dmc``, to be placed beside the DFI PHY with its south
edge towards the PHY and its north edge towards the fabric of the four cores. The block makes its own ``clk_h`` and
``clk_q`` from ``clk_ck``, and every port is timed against the mean clock arrival inside the block, so the top must
balance the PHY and the fabric to the block's insertion delay.

Hand-off views
--------------

Every view is made from the final database of one run. ``make gds`` writes the layout ``build/barataria_dmc/final.gds``,
and ``make views`` writes the files below into ``build/barataria_dmc/views``. The views of a release are made by its
release run from the commit that the README names. Releases 2.0 and 2.1 are new layouts at 5.0 ns, and their outline,
pins and pin order are still those of release 1.2, which ``make check-abstract`` compares with the LEF and pin order
kept in ``checks/release_1.2``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``barataria_dmc.gds``
     - Copy of ``final.gds``, the routed block merged with the kit's cell and SRAM layouts
   * - LEF
     - ``barataria_dmc.lef``
     - Abstract of the block with its outline, the signal pins on their edges, the supply pins on TopMetal1 and
       obstructions over the layers that the block uses, cut back from every pin shape
   * - Liberty
     - ``barataria_dmc_MODE_CORNER.lib`` for the modes ``func``, ``shift`` and ``capture`` and the corners
       ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, six files
     - Timing model of one mode at one corner
   * - Resolved SDC
     - ``barataria_dmc_MODE_CORNER.sdc``, one beside each Liberty view
     - The mode's constraints as the timer resolved them in that view's session, with the reference register of
       every port budget
   * - Mode SDC
     - ``func.sdc``, ``shift.sdc`` and ``capture.sdc``
     - Each mode's constraints without their ``set_driving_cell`` lines, as the Liberty sessions read them, with the
       clock period file written in, so that each file stands alone at 5.0 ns
   * - Netlist
     - ``barataria_dmc.v``
     - Routed Verilog netlist with the scan chains stitched, equal to ``final.v``
   * - Pin order
     - ``barataria_dmc.pins``
     - One line per signal pin with its edge, layer and position (Pin order)
   * - Spare cells
     - ``barataria_dmc.spares``
     - One line per spare cell with its master, group, position, state (used, spare, or tie) and nets
   * - SPEF
     - ``barataria_dmc_slow.spef`` and ``barataria_dmc_fast.spef``
     - Parasitics of the routed block extracted with the kit's rules, with the capacitance scaled by 1.12 for the slow
       RC corner and by 0.88 for the fast one, as sign-off scales it

Each Liberty view is written in a session with one corner loaded, on the SPEF of its corner and from the mode's SDC
without ``set_driving_cell``, because the top's own cells drive the block's inputs. The reference registers of the
port budgets are chosen at each corner's mean clock arrival and differ between the corners, so a top uses each view
with the resolved SDC of the same mode and corner. The mode files in ``constraints/`` give the reason for every
exception. Among them, clk_q to pclk is bounded to one ``clk_ck`` period without a hold check in func, because the
ADDRESS_ERROR bits cross through synchronisers; release 1.2 had that bound in a file of its own.

The Liberty views leave the clock-to-output delays without on-chip derate, while their setup and hold constraints
already hold the derated paths inside the block. A top that times the block from the views must therefore apply the
constraints' cell derates to the block's arcs, 1.05 late and 0.95 early. ``make check-liberty`` compares each view,
derated so, with the flat timing of the final database on the same SPEF and SDC.

The writer of the abstract draws each layer's obstruction over the pins on that layer too. The rule of the LEF view
therefore cuts every obstruction back to the layer's minimum spacing around each pin shape (``flow/abstract_pins.py``),
1.64 um on TopMetal1 and 0.21 um on Metal3 and Metal4, so that every supply stripe and signal pin can be reached
without entering an obstruction. ``make check-abstract`` compares the LEF's outline, pins and labels with the GDS view
and fails on any pin under an obstruction.

Trial top
~~~~~~~~~

``make trial-top`` tries the views at a top of the project's own, outside the block's sign-off. It places the block from
its LEF in a die 60 um larger each way, joins its TopMetal1 supply pins from TopMetal2 straps, routes every signal pin
to a top-level port on the nearest die edge, and times the block from its Liberty views in each mode at both corners, on
the top's extracted wires and with the registers of the top clocked at the block's mean clock arrival. The trial top's
constraints take the ``clk_ck`` period from the block's own period file. Its first step reads the block's database
and func constraints and writes the clock of each scan port in func to ``build/trial_top/scan_clocks.tsv``, and the
top times each scan port against its own register of that clock (Scan ports in func), with a window of two
``clk_ck`` periods for clk_h and four for clk_q. ``make trial-top-drc`` runs the kit's DRC deck on the trial's merged
layout. The results on each release's views are in the record of its release run. On release 2.1's views (r28) every
mode is positive, with func at +0.914 ns of setup at the slow corner and +0.081 ns of hold at the fast corner. Twenty
input bits of the block have no load in any mode and the views give them no timing arcs: ``apb_pwdata[31:28]``, which
no register field uses, and ``coreN_req_addr[3:0]``, the byte within a burst. ``coreN_req_addr[27:26]`` have setup and
hold arcs against clk_q, since they set ADDRESS_ERROR. Every input meets a buffer beside its pin. On release 2.1's
views (r28, and the same layout in r29) the LEF's largest cumulative antenna area ratio on a pin without diffusion is
131 (``scan_mode``) against the rule's 200, and the next is 125 (``pclk``). One pin carries 2.0 um\ :sup:`2` of
diffusion from an antenna diode of the flow, ``apb_pwdata[2]`` at a ratio of 62, where the rule allows 3,200 and more
for that diffusion. On release 2.0's views (r25) the largest was 100 (``scan_en``), with diodes on ``clk_ck`` (269) and
``apb_pwdata[19]`` (180). Release 1.3's largest was 92 (``pclk``), and release 1.2's ECO wiring gave an address pin
190. The trial leaves LVS of the top, a clock tree at the top, the top's cells on the ports, voltage drop, the typical
corner and the mirrored orientations of the block untried.

Corners and library views
~~~~~~~~~~~~~~~~~~~~~~~~~

The cells are timed with the flow platform's copy of the kit's Liberty, which sign-off reads too. At the slow corner
the cell and SRAM views are both at 1.08 V and 125 C. The kit has no SRAM view at -40 C, so the fast corner pairs the
cells' view at 1.32 V and -40 C with the SRAM's at 1.32 V and -55 C. These figures rest on that pairing:

- the fast Liberty views of both modes and their Liberty check
- hold repair and the ECO rounds at the fast corner, and sign-off's slack at the fast corner
- the fast corner's insertion delays in the clock tree check and in the clock arrival table below

A top that times the fast corner with other SRAM views can see small differences on paths into and out of the
macros. The flow itself has no typical corner. Sign-off's typical corner, at which the power of the workload is
reported, reads the typical cell views and the kit's typical SRAM view, both at 1.20 V and 25 C.

Clock insertion and balancing
-----------------------------

``clk_ck`` enters at the middle of the south edge. A trunk leads to the root multiplexer and an always-enabled clock
gate for ``clk_ck`` in the north band, and the two divider gates of ``clk_h`` and ``clk_q`` take their clock from the
same multiplexer, so all three related clocks share one source (:doc:`layout`, Clock tree). ``pclk`` enters on the west
edge and ``scan_clk`` on the east edge, and neither is related to ``clk_ck``. The clock tree check
(``make check-clock-tree``) holds the insertion delay of the related clocks to the specification's limit on every
layout.

Every port budget is written against the mean arrival of its clock at the block's own sinks. The constraints take
that mean from the routed tree and count each budget from the register whose arrival is nearest to it.
``make clock-arrival`` measures the arrival on the final database in a session per mode and corner, on the routed
wires extracted at the corner's RC (or on sign-off's SPEF of the corner, for the final database when the SPEF is
newer than it), and writes ``build/checks/clock_arrival/arrival_slow.tsv`` and ``arrival_fast.tsv``. A sink's arrival is
counted from the clock's source port, which is the ``clk_ck`` pin for ``clk_h`` and ``clk_q``, and taken midway
between its early and late arrival with the constraints' derates, as the constraints take it. The target fails
unless its mean over all sinks agrees with the constraints' mean to 1 ps. The registers on port paths are those that
an input reaches through combinational logic or that reach an output, as the mode times them.

The table gives the mean and, in parentheses, the range in ns on the final database of release 2.1's recording run
r28, timed on sign-off's SPEF of each corner. The release run r29 measured the same figures on the same layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Registers on port paths
     - Slow, port registers
     - Slow, all sinks
     - Fast, port registers
     - Fast, all sinks
   * - clk_ck
     - func
     - 124 of 6,299
     - 2.080 (2.032 to 2.121)
     - 2.062 (1.989 to 2.147)
     - 0.860 (0.835 to 0.877)
     - 0.853 (0.823 to 0.883)
   * - clk_h
     - func
     - 5 of 716
     - 2.080 (2.052 to 2.163)
     - 2.089 (1.816 to 2.163)
     - 0.868 (0.856 to 0.913)
     - 0.861 (0.744 to 0.914)
   * - clk_q
     - func
     - 852 of 929
     - 2.093 (2.037 to 2.162)
     - 2.093 (2.037 to 2.162)
     - 0.856 (0.817 to 0.875)
     - 0.855 (0.817 to 0.875)
   * - pclk
     - func
     - 131 of 237
     - 1.269 (1.230 to 1.318)
     - 1.259 (1.230 to 1.318)
     - 0.504 (0.492 to 0.528)
     - 0.507 (0.492 to 0.531)
   * - scan_clk
     - shift
     - 1,110 of 8,181
     - 2.650 (2.586 to 2.736)
     - 2.624 (2.370 to 2.736)
     - 1.017 (0.980 to 1.076)
     - 1.017 (0.908 to 1.077)
   * - scan_clk
     - capture
     - 1,110 of 8,181
     - 2.650 (2.586 to 2.736)
     - 2.624 (2.370 to 2.736)
     - 1.017 (0.980 to 1.076)
     - 1.017 (0.908 to 1.077)

The sinks of ``clk_h`` include the 20 SRAM clock pins, which are its earliest. No functional port is timed against
``clk_h``, and its five registers on port paths are the heads of the chains whose ``scan_in`` is timed against clk_h in
``func`` (Scan ports in func). In ``shift`` and ``capture`` ``scan_clk`` reaches the ``pclk`` flip-flops through the
shorter ``pclk`` tree behind a delay cell of its own, which brings them near the clk_ck family's arrival (Clock tree,
routing and hand-off, Scan clock balance). The APB registers are a large share of the port registers, so the mean at
the port registers lies above the mean over all sinks.

Against release 2.0 (r25) the means over all sinks rose at the slow corner by 32 to 44 ps for the clk_ck family and
by 58 ps for ``scan_clk``. The ``pclk`` mean rose from 0.875 to 1.259 ns at the slow corner and from 0.356 to 0.507 ns
at the fast corner, so a top that balanced its APB master to release 2.0 must balance it again.

The top clocks the PHY's DFI registers with ``clk_ck`` and the fabric's core-port registers with its ``clk_q`` at the
block's mean over all sinks of the same clock (the columns for all sinks above), as measured on the run that made the
delivered views. The means at the block's own port registers of ``clk_ck``, ``clk_q`` and ``pclk`` lie within 20 ps of
those means, and the block's timing already holds that spread. The budgets hold no allowance for a difference. A PHY
register clocked later than the block's mean arrival by some amount takes that amount from the block's input paths and
gives it to its output paths, and the reverse for an earlier one, so the top's balancing error must come out of its own
share of the port budgets.

The fabric's ``clk_q`` is made by the fabric's own divider from the same ``clk_ck`` root. The block's core ports are
timed against its own ``clk_q``, which has the fabric's phase through ``fabric_phase``, so the two dividers must stay
on the same ``clk_ck`` edges, and the fabric's ``clk_q`` sinks at the ports must be balanced to the block's ``clk_q``
insertion like the PHY's sinks to ``clk_ck``. The APB and scan budgets are written against the mean arrival of
``pclk`` and ``scan_clk`` in the same way, and the top balances the APB master and the test controller to them.

Reset and phase inputs
----------------------

``rst_n`` comes from the SoC reset controller as a ``clk_ck`` register and is timed as a ``clk_ck`` input. It is not
synchronised inside the block. It must be released on the same ``clk_ck`` edge that releases the fabric's dividers,
and it must also reset the fabric's side of each core port, because a transfer in progress is abandoned on both sides.

.. list-table::
   :header-rows: 1

   * - Event
     - Block behaviour
   * - ``rst_n`` sampled low
     - The ``clk_ck`` logic enters reset on the edge after the first edge that samples ``rst_n`` low, and the DFI
       commands turn to NOP. The ``clk_h`` and ``clk_q`` logic follow on their next edge, and every core-port
       ``ready`` and ``valid`` is low from that ``clk_q`` edge on.
   * - Drain
     - CKE and the write-data registers finish the bursts already issued, 16 ``clk_ck`` cycles, before CKE falls.
   * - ``rst_n`` sampled high
     - Once the drain is over, the block stays in reset for 8 to 11 more ``clk_ck`` cycles, so that the ``clk_ck``
       logic is released one edge before a ``clk_q`` edge and the ``clk_h`` and ``clk_q`` logic on that edge.
   * - After release
     - The block waits for ``dfi_init_complete`` and a commit with CONTROL.ENABLE set, then runs the DDR2
       initialisation. The core ports accept requests once it is complete (STATUS.INIT_DONE).

DRAM contents are lost. The APB registers keep their values through ``rst_n``, but the block's ``clk_ck`` copy of the
configuration returns to its defaults, so software must commit again after every ``rst_n``. ``presetn`` resets the APB
register file alone and leaves traffic running. It is synchronised inside the block, so it can come from any reset
source of the peripheral bus.

``fabric_phase`` is high for the one ``clk_ck`` cycle that ends on each rising edge of the fabric's ``clk_q``. It comes
from a ``clk_ck`` register of the fabric's divider and is timed like ``rst_n``. From the end of the 16-cycle drain until
the release, the block's phase counter loads 0 whenever it samples ``fabric_phase`` high, so the block's ``clk_q`` rises
on the same ``clk_ck`` edges as the fabric's. The 8-cycle hold that follows the drain and the release contains two
``clk_q`` periods, so the block aligns even when the fabric's divider starts only on the release edge. Out of reset the
counter runs freely, and a ``fabric_phase`` sample that disagrees with it sets STATUS.PHASE_ERROR, which stays set until
the next ``rst_n``. The core ports are not usable while it is set, and software should read it after initialisation.

Port budgets
------------

The budgets are the specification's, and ``fabric_phase`` takes the budget of ``rst_n``. Delays are in ns from the
mean arrival of the named clock at the block's sinks, and they stay the same at both speed grades, so the block's
share of each port path is the period less the budget. Every input is driven by ``sg13g2_buf_4`` and every output
loads 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``dfi_*``
     - south
     - clk_ck
     - 0, 2.0
     - 0, 2.3
   * - ``rst_n``, ``fabric_phase``
     - south, centre
     - clk_ck
     - 0, 2.0
     -
   * - ``core0_*`` to ``core3_*``
     - north
     - clk_q
     - 0, 11.4
     - 0, 11.4
   * - ``apb_*``
     - west
     - pclk
     - 0, 10.0
     - 0, 10.0
   * - ``presetn``
     - west
     - asynchronous
     - 10.0 at most to the synchroniser, no hold check
     -
   * - ``scan_in*``, ``scan_out*`` (modes ``shift`` and ``capture``)
     - east
     - scan_clk
     - 0, 20.0
     - 0, 20.0

At 5.0 ns the DFI inputs leave the block 3.0 ns of the ``clk_ck`` cycle and the outputs 2.7 ns, and the core ports
leave it 8.6 ns of the 20 ns ``clk_q`` period, against 11.456 ns of 22.856 ns at 5.714 ns. The share outside the
block is the same in ns at both grades.

``scan_mode`` and ``scan_en`` are held constant in each mode and have no budget. In ``shift`` and ``capture`` the
tester drives and observes every functional port and ``fabric_phase`` at the scan ports' budget against ``scan_clk``
(0, 20.0 in and out).

Scan ports in func
~~~~~~~~~~~~~~~~~~

In ``func`` the scan ports are idle, and each takes the budget of ``rst_n`` (0, 2.0 in and out) against the clock of
the flip-flop at its end of the chain, the head for ``scan_in[i]`` and the tail for ``scan_out[i]``. Every endpoint
is then timed, and no idle chain end falls under a crossing bound. The constraints trace that flip-flop in the netlist
through buffers and inverters. Chains are stitched by location after the first global placement, so the clocks below
follow the chain stitching of this layout, release 2.1's (r28 and r29), and can differ on another layout, whose
resolved SDC gives its own. The top times each port against its own register of the listed clock, at the block's
mean arrival of that clock, as the trial top does.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Clock in func
   * - ``scan_in[1]`` to ``scan_in[10]``
     - 10
     - clk_ck
   * - ``scan_out[12]``
     - 1
     - clk_ck
   * - ``scan_in[0]``, ``scan_in[11]`` to ``scan_in[14]``
     - 5
     - clk_h
   * - ``scan_out[0]`` to ``scan_out[11]``, ``scan_out[13]``, ``scan_out[14]``
     - 14
     - clk_q
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2
     - pclk

Before release 2.1 every scan port was timed in ``func`` against ``clk_ck``. ``scan_in[15]`` heads the ``pclk``
chain, so its path then fell under the one-period bound of the crossing from clk_ck to pclk and was release 2.0's
worst setup path in ``func`` (+0.077 ns in r25), with no function in that mode.

Power
-----

The block has one supply, VDD, and one ground, VSS, for the cells and the SRAMs alike. Its supply pins are vertical
TopMetal1 stripes, 10 um wide in VDD and VSS pairs every 64 um across the whole block, which the top joins from
TopMetal2. Below them horizontal Metal5 stripes feed the standard-cell rails and cross the SRAMs' Metal4 supply pins.
Signals use Metal1 to Metal5 only, and TopMetal1 carries only the grid.

The specification limits the static IR drop to 2.5% of the supply on each rail, VDD and VSS, from the chip's supply to
any cell, which is 30 mV at 1.2 V. The drop inside the block and the drop of the top's grid up to the block's pins add,
so the limit is shared between the two levels. The block's worst drop is estimated at 1.4 mV, or 0.12%, at about
118 mW with ``clk_ck`` at 200 MHz (:doc:`floorplan`, IR drop). It is given 0.5%, about four times that estimate, to
cover an estimate that is far off and local hot spots, and the top keeps the rest for its own grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the static drop on each rail
     - Measured from
   * - Block
     - 0.5% (6 mV)
     - The block's TopMetal1 pins, at the power of the sustained workload
   * - Top
     - 2.0% (24 mV)
     - The chip's supply to the block's TopMetal1 pins, at the whole chip's power

The block's estimate assumes that the top feeds every TopMetal1 stripe along its length. Fed only at its north and
south ends, each stripe adds about 1.1 mV at 200 MHz, which still fits the block's share.

Sign-off measures the drop at the power of the workload with every TopMetal1 stripe fed along its length. For release
2.1 it gives 1.09 mV (0.091%) on VSS and 0.90 mV on VDD at 21.21 mW (r28), against 1.23 mV at 34.38 mW for release
2.0 (r25).

Scan
----

The test ports are on the east edge. In mode ``func`` the top holds ``scan_mode`` and ``scan_en`` at 0. For mode
``shift`` the tester sets both to 1 and clocks ``scan_clk`` at up to 25 MHz. ``scan_clk`` then reaches every
flip-flop through the two root multiplexers, every clock gate is held open, the dividers are bypassed and every reset
is held inactive, so shifting resets nothing. The tester loads and unloads the chains through ``scan_in[i]`` and
``scan_out[i]`` within the budgets given under Port budgets.

The block has 16 chains, chain *i* from ``scan_in[i]`` to ``scan_out[i]``. In release 2.1 (r28) chains 0 to 14 hold
517 to 530 flip-flops of the ``clk_ck`` family each, and chain 15 holds the 237 ``pclk`` flip-flops, against a limit
of 650 per chain. No chain mixes ``pclk`` flip-flops with the ``clk_ck`` family, so no chain needs a lockup latch. The
chains are stitched by location after the first global placement, so their order changes with the layout and is given
by the delivered netlist. ``make check-scan`` shifts through every chain of the routed netlist in simulation.

A capture cycle (``scan_mode`` at 1 and ``scan_en`` at 0) is the constraints' mode ``capture``, signed off with the
others. Every flip-flop then takes its functional input on ``scan_clk``, so the trees of ``clk_ck``, ``clk_h``,
``clk_q`` and ``pclk`` are joined under one clock, and the paths between them, which are crossings or related-clock
paths in ``func``, are single-cycle paths of ``scan_clk``. The top times capture with the block's capture views and
``capture.sdc``, with ``scan_clk`` at the tester's period, ``scan_mode`` held at 1 and ``scan_en`` at 0, and the
functional ports as in shift against ``scan_clk``. Its own paths into and out of the block are then timed against
the block's ``scan_clk`` arrival, as in shift (Clock insertion and balancing).

Every clock gate takes ``scan_mode`` as its test enable, so in shift and capture the 101 enable gates and the three
divider gates are open and every flip-flop loads on each ``scan_clk`` edge, whatever its enable. Capture therefore
observes no fault in the logic that only computes the enables, and never tests whether a gated register holds its
value while its enable is low, which the gate alone ensures since the gates replaced the registers' hold
multiplexers. On release 2.1's layout 97 of the 101 enables come through logic and 4 straight from a flip-flop
(``u_enqueue.slot_granted``), and 57 cells (537 um\ :sup:`2`) feed only enables; on the compact derivative's layout
the enables are the same and 55 cells (515 um\ :sup:`2`) feed only enables. Another 367 cells on each layout feed an
enable and other logic, and capture sees their faults only through that other logic. ``make enable-cones`` lists the
gates, their enables and these cells. A test of the enables must be functional, with ``scan_mode`` at 0.

The root multiplexers are plain multiplexer cells. ``scan_mode`` must therefore change only while ``clk_ck``,
``pclk`` and ``scan_clk`` are held low, to avoid a short clock pulse. The flip-flops hold the shifted values after
scan, so the top must assert ``rst_n`` and ``presetn`` after ``scan_mode`` returns to 0 and before any traffic.

Spare cells
-----------

The block carries 546 spare cells in 42 groups for a fix in metal alone: per group one scan flip-flop with reset
(``sg13g2_sdfrbpq_1``), two ``nand2_1``, one each of ``nor2_1``, ``inv_1``, ``xor2_1``, ``mux2_1``, ``a21o_1``,
``buf_2`` and ``buf_4``, and three ``tielo`` cells that hold every input low. Outputs are open, and a spare
flip-flop is held in reset with its clock tied low. One group stands at each top-level unit and the others on a grid
over the core (Clock tree, routing and hand-off, Spare cells). ``barataria_dmc.spares`` lists each cell with its
master, group, position, orientation and tie net. A fix disconnects the inputs it needs from their tie net and
routes them, and a spare flip-flop must also be joined to its domain's clock leaf and reset.

Pin order
---------

The signal pins lie on all four edges. The core ports take the north edge in core order, ``core0_*`` westmost and
``core3_*`` eastmost, and within each core's group the pins follow the port list of :doc:`interface`, bit 0 first, from
west to east. Each group is centred above the core's own port and read buffer. The DFI pins take the south edge on
both sides of ``clk_ck``, with ``rst_n`` and ``fabric_phase`` beside it, the APB pins the west edge and the test pins
the east edge.

``make views`` writes the pin order of the final database to ``barataria_dmc.pins`` in the views folder, one line per
signal pin with its name, edge, layer and centre in um, in order along each edge (west to east on the north and south
edges, south to north on the east and west edges). The table below gives the groups from that file for the database of
the release run r15, in which the die is 2172.96 um wide and 1451.52 um high. Positions are along the edge, x on the
north and south edges and y on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Pins
     - First pin
     - Last pin
     - Position (um)
   * - ``core0_*``
     - north
     - Metal4
     - 180
     - ``core0_req_valid``
     - ``core0_rd_last``
     - 56.64 to 486.24
   * - ``core1_*``
     - north
     - Metal4
     - 180
     - ``core1_req_valid``
     - ``core1_rd_last``
     - 600.00 to 1029.60
   * - ``core2_*``
     - north
     - Metal4
     - 180
     - ``core2_req_valid``
     - ``core2_rd_last``
     - 1143.36 to 1572.96
   * - ``core3_*``
     - north
     - Metal4
     - 180
     - ``core3_req_valid``
     - ``core3_rd_last``
     - 1686.72 to 2116.32
   * - ``dfi_*``, write data and command
     - south
     - Metal4
     - 58
     - ``dfi_wrdata[0]``
     - ``dfi_we_n``
     - 803.04 to 1076.64
   * - ``rst_n``
     - south
     - Metal4
     - 1
     -
     -
     - 1081.44
   * - ``clk_ck``
     - south
     - Metal4
     - 1
     -
     -
     - 1086.24
   * - ``fabric_phase``
     - south
     - Metal4
     - 1
     -
     -
     - 1091.04
   * - ``dfi_*``, CKE, initialisation and read data
     - south
     - Metal4
     - 39
     - ``dfi_cke``
     - ``dfi_rddata[31]``
     - 1095.84 to 1278.24
   * - ``presetn``
     - west
     - Metal3
     - 1
     -
     -
     - 1064.70
   * - ``pclk``
     - west
     - Metal3
     - 1
     -
     -
     - 1067.22
   * - ``apb_*``
     - west
     - Metal3
     - 81
     - ``apb_psel``
     - ``apb_pslverr``
     - 1069.74 to 1271.34
   * - ``scan_clk``
     - east
     - Metal3
     - 1
     -
     -
     - 1125.18
   * - ``scan_mode``
     - east
     - Metal3
     - 1
     -
     -
     - 1127.70
   * - ``scan_en``
     - east
     - Metal3
     - 1
     -
     -
     - 1130.22
   * - ``scan_in[0]`` to ``scan_in[15]``
     - east
     - Metal3
     - 16
     - ``scan_in[0]``
     - ``scan_in[15]``
     - 1132.74 to 1170.54
   * - ``scan_out[0]`` to ``scan_out[15]``
     - east
     - Metal3
     - 16
     - ``scan_out[0]``
     - ``scan_out[15]``
     - 1173.06 to 1210.86

:doc:`floorplan` (Pins) gives the rules that place the pins and their pitches. The positions move with the die size,
so a top built on the views of another run reads them from that run's pin-order file or LEF.

Compact derivative
------------------

The compact derivative is built from release 3.1's commit (c7d1545), and the targets named in this section are those
of that commit. It is delivered beside release 2.1 for a smaller slot. It is the same block, ``barataria_dmc``,
with the same ports, modes, constraints and port budgets, in an outline of 2,067.84 x 1,372.14 um. ``make views
VARIANT=compact`` writes its views into ``build/barataria_dmc_compact/views`` under the file names of the table in
Hand-off views, and a top uses them in place of release 2.1's, never mixed with them. Its pins keep release 2.1's
names, directions, layers, edges and order at positions of their own, which ``barataria_dmc.pins`` of its views lists
and the floorplan chapter tabulates (:doc:`floorplan`, Compact derivative). ``make check-abstract VARIANT=compact``
holds the LEF, the stream and the pin order to that, against ``checks/release_1.2``.

Its clocks arrive later than release 2.1's, because the tree stage on the smaller die drives the three divider gates
through a small tree of their own. The means at the slow corner on the derivative's recording run r32, on sign-off's
SPEF:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Slow, port registers
     - Slow, all sinks
     - Fast, port registers
     - Fast, all sinks
   * - clk_ck
     - func
     - 2.351 (2.312 to 2.450)
     - 2.339 (2.286 to 2.451)
     - 0.960 (0.947 to 0.995)
     - 0.960 (0.931 to 1.003)
   * - clk_h
     - func
     - 2.373 (2.356 to 2.385)
     - 2.378 (2.096 to 2.466)
     - 0.976 (0.971 to 0.980)
     - 0.973 (0.855 to 1.023)
   * - clk_q
     - func
     - 2.350 (2.295 to 2.419)
     - 2.351 (2.295 to 2.419)
     - 0.959 (0.927 to 0.983)
     - 0.959 (0.927 to 0.983)
   * - pclk
     - func
     - 1.218 (1.177 to 1.239)
     - 1.211 (1.177 to 1.239)
     - 0.486 (0.482 to 0.521)
     - 0.490 (0.482 to 0.524)
   * - scan_clk
     - shift and capture
     - 3.321 (3.179 to 3.434)
     - 3.324 (3.080 to 3.450)
     - 1.255 (1.224 to 1.294)
     - 1.259 (1.154 to 1.322)

The trial top on the derivative's views (r32) routed all 938 nets with no violation and passed every mode at both
corners, func with +0.705 ns of setup at the slow corner and +0.101 ns of hold at the fast corner, with the top's
registers at the block's mean arrival. Its scan ports are timed in func against the clocks of the derivative's own
chain ends, which the trial's first step reads from the derivative's database. The derivative's LEF has its largest
cumulative antenna area ratio on a pin without diffusion at 107 (``pclk``), and two pins carry 2.0 um\ :sup:`2` of
diffusion from an antenna diode of the flow, ``scan_mode`` at a ratio of 192 and ``apb_pwdata[2]`` at 170, where the
rule allows 3,200 and more for that diffusion. It carries 520 spare cells in 40 groups of the same mix, listed in its
``barataria_dmc.spares``. Its 16 chains have release 2.1's lengths and their own order, given by its netlist.

Release 3.1
-----------

Release 3.1's ECO and its targets are at commit c7d1545. Release 3.1 is a metal-only ECO of both released layouts,
which resets T_REFI to 682. Each ECO'd layout keeps the
released outline, pins, pin order and base layers, and its supply grid above Metal5 is unchanged. ``make eco-views``
writes its views into ``build/barataria_dmc_refresh/views`` (``make eco-views VARIANT=compact`` into
``build/barataria_dmc_compact_refresh/views``) under the file names of the table in Hand-off views, and a top takes
them in place of release 3.0's views of the same layout.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 3.0's view of the same layout
   * - ``barataria_dmc.pins``, ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - unchanged
   * - ``barataria_dmc.lef``
     - the same pins, outline and supply pins (``make check-abstract`` on the ECO's views), with obstructions redrawn
       around the new wires in the north-west corner
   * - ``barataria_dmc.gds``, ``barataria_dmc.v``, both SPEF files
     - the ECO's wires and connections
   * - Liberty views and their resolved SDC
     - new timing from the ECO's extraction; the reference register of a port budget can differ, because it is the
       register nearest the mean clock arrival
   * - ``barataria_dmc.spares``
     - each spare cell marked ``used``, ``spare`` or ``tie``, with the nets of a used one

The port timing moves by a few picoseconds. On release 2.1's ECO the trial top (r36) routed all 938 nets with no
violation and passed every mode at both corners, func with +0.914 ns of setup at the slow corner and +0.081 ns of hold
at the fast corner, and on the derivative's ECO with +0.706 and +0.101 ns. The scan chains keep their order, length
and polarity, and 22 flip-flops hold the other polarity after reset in the new netlist.

Release 4.2
-----------

Release 4.2 replaces both layouts of release 4.1 with new layouts of the mended RTL. Each set of views keeps the file
names, the LEF's outline and pins and the pin order of release 4.1 (the abstract check holds them against release
2.1's), and the mode SDC files are unchanged. The netlists, SPEF, Liberty views, obstructions and spare lists are new,
and chain 15 holds 239 ``pclk`` flip-flops on both layouts, one more than in release 4.1. The clocks arrive as below, as
means over all sinks on the recording runs r50 and r51 on sign-off's SPEF. On the default layout the clk_ck family
arrives 0.15 to 0.19 ns earlier at the slow corner than in release 4.1, and on the deep layout between 0.01 ns earlier
and 0.09 ns later, so a top balanced to release 4.1's views is balanced again.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Default, slow
     - Deep, slow
     - Default, fast
     - Deep, fast
   * - clk_ck
     - func
     - 2.175
     - 2.134
     - 0.909
     - 0.859
   * - clk_h
     - func
     - 2.169
     - 2.152
     - 0.898
     - 0.864
   * - clk_q
     - func
     - 2.183
     - 2.192
     - 0.898
     - 0.884
   * - pclk
     - func
     - 1.104
     - 1.206
     - 0.447
     - 0.481
   * - scan_clk
     - shift and capture
     - 3.160
     - 3.021
     - 1.209
     - 1.145

The trial top routed all 938 nets with no violation on each layout's views and passed every mode at both corners:
func +0.901 ns of setup at the slow corner and +0.084 ns of hold at the fast corner on the default layout (r50), and
+0.854 and +0.057 ns on the deep layout (r51).

Release 4.0
-----------

Release 4.0 delivers two layouts of the same block, both new: the default layout at a ``QUEUE_DEPTH`` of 32, which
replaces release 3.1's views of release 2.1's layout, and the deep layout at 64 for a slot that takes release 2.1's
block. ``make views`` writes the default layout's views into ``build/barataria_dmc/views`` and ``make views
VARIANT=deep`` the deep layout's into ``build/barataria_dmc_deep/views``, under the file names of the table in
Hand-off views. A top uses one set, never mixed with the other.

.. list-table::
   :header-rows: 1

   * - View
     - Deep layout against the default layout and release 2.1's layout
   * - ``barataria_dmc.pins``, ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - equal
   * - ``barataria_dmc.lef``
     - the same outline, signal pins (name, direction, layer, shape, position and order) and supply pins, which the
       abstract check holds against release 2.1's pin shapes; obstructions of its own
   * - ``barataria_dmc.gds``, ``barataria_dmc.v``, both SPEF files, ``barataria_dmc.spares``
     - its own, with two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros for the descriptor SRAMs
   * - Liberty views and their resolved SDC
     - its own timing

The deep layout is therefore a pin-for-pin swap into release 2.1's slot: a top built on release 2.1's LEF connects to
it unchanged, and only its timing views, netlist and layout change. Each SRAM macro's instance path now has a
generate block between the wrapper and the macro on both layouts (``u_descriptor_sram_low.g_words512.u_macro`` on the
deep layout, ``g_words256`` on the default layout and for every write-data SRAM), which scripts that name the macros
by path must follow.

The deep layout's clocks of the clk_ck family arrive 0.10 to 0.16 ns later than the default layout's at the slow
corner. The means on the recording runs r40 and r41, on sign-off's SPEF, over all sinks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Default, slow
     - Deep, slow
     - Default, fast
     - Deep, fast
   * - clk_ck
     - func
     - 2.144
     - 2.249
     - 0.867
     - 0.915
   * - clk_h
     - func
     - 2.145
     - 2.302
     - 0.874
     - 0.921
   * - clk_q
     - func
     - 2.128
     - 2.285
     - 0.876
     - 0.912
   * - pclk
     - func
     - 1.161
     - 1.207
     - 0.465
     - 0.483
   * - scan_clk
     - shift and capture
     - 3.009
     - 2.914
     - 1.152
     - 1.117

The trial top routed all 938 nets with no violation on each layout's views and passed every mode at both corners:
func +0.670 ns of setup at the slow corner and +0.051 ns of hold at the fast corner on the default layout (r40), and
+0.924 and +0.081 ns on the deep layout (r41). Its scan ports are timed against the clocks of each layout's own chain
ends. Both layouts have 16 chains, chain 15 with the 237 ``pclk`` flip-flops; the deep layout's other chains hold 532
to 534 flip-flops each, whose order its netlist gives.
