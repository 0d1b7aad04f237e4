Integration notes
=================

Barataria-DMC is delivered as one hardened block, ``barataria_dmc``, to be placed beside the DFI PHY with its south
edge towards the PHY and its north edge towards the fabric of the four cores. The block makes its own ``clk_h`` and
``clk_q`` from ``clk_ck``, and every port is timed against the mean clock arrival inside the block, so the top must
balance the PHY and the fabric to the block's insertion delay.

Hand-off views
--------------

Every view is made from the final database of one run. ``make gds`` writes ``build/barataria_dmc/final.gds`` and
``make views`` writes the rest into ``build/barataria_dmc/views``. The README names the run that made the delivered views and whether it is signed
off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``final.gds``
     - The routed block merged with the kit's cell and SRAM layouts
   * - LEF
     - ``barataria_dmc.lef``
     - Abstract of the block with its outline, the signal pins on their edges, the supply pins on TopMetal1 and
       obstructions over the layers that the block uses
   * - Liberty
     - ``barataria_dmc_MODE_CORNER.lib`` for the modes ``func`` and ``shift`` and the corners
       ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
     - Timing model of each mode at each corner, each written in a session of its own. The input driving cells are
       left out of the constraints for these views, because the top's own cells replace them.
   * - Netlist
     - ``barataria_dmc.v``
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - ``barataria_dmc.spef``
     - Parasitics of the routed block, for flat timing of the top
   * - SDC
     - ``barataria_dmc.sdc``, and ``constraints/func.sdc`` and ``constraints/shift.sdc`` of the repository
     - The constraints of mode ``func`` as the layout was timed with them, and the block's constraints of each mode
       with the reason for every exception

The slow corner is 1.08 V and 125 C. For the fast corner the kit ships cell views at 1.32 V and -40 C and SRAM views
at 1.32 V and -55 C, and the block's fast views pair these two, so a top that times hold with other SRAM views at the
fast corner can see small differences on paths into and out of the macros.

Clock insertion and balancing
-----------------------------

``clk_ck`` enters at the middle of the south edge. A trunk leads to the root cells near the centre of the sinks, where
an always-enabled clock gate for ``clk_ck`` and the two divider gates for ``clk_h`` and ``clk_q`` sit together, so all
three related clocks share one source and one cell delay. The specification limits the insertion delay from the
``clk_ck`` pin to any sink of the three clocks to 3.0 ns at the slow corner. The floorplan's estimate is 2.65 ns,
or 2.78 ns with the late derate (:doc:`floorplan`, Clock root), and the release run r08 measured 1.68 to 1.99 ns at
the slow corner.

Every port budget below is written against the mean arrival of its clock at the block's own sinks. The top must
therefore clock the PHY's DFI registers with ``clk_ck`` and the fabric's core-port registers with its ``clk_q`` at the
block's mean insertion delay, as measured on the run that made the delivered views. The budgets hold no allowance for
a difference. A PHY register clocked later than the block's mean arrival by some amount takes that amount from the
block's input paths and gives it to its output paths, and the reverse for an earlier one, so the top's balancing error
must come out of its own share of the port budgets.

The fabric's ``clk_q`` is made by the fabric's own divider from the same ``clk_ck`` root. The block's core ports are
timed against its own ``clk_q``, which has the fabric's phase through ``fabric_phase``, so the two dividers must stay
on the same ``clk_ck`` edges, and the fabric's ``clk_q`` sinks at the ports must be balanced to the block's ``clk_q``
insertion like the PHY's sinks to ``clk_ck``.

``pclk`` enters on the west edge and ``scan_clk`` on the east edge. Neither is related to ``clk_ck``. The APB and scan
budgets are written against their mean arrival in the same way, and the top balances the APB master and the test
controller to them.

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
from a ``clk_ck`` register of the fabric's divider and is timed like ``rst_n``. While the block is in reset its phase
counter loads 0 whenever it samples ``fabric_phase`` high, so the block's ``clk_q`` rises on the same ``clk_ck`` edges
as the fabric's. The 8-cycle hold after the release contains two ``clk_q`` periods, so the block aligns even when the
fabric's divider starts only on the release edge. Out of reset the counter runs freely, and a ``fabric_phase`` sample
that disagrees with it sets STATUS.PHASE_ERROR, which stays set until the next ``rst_n``. The core ports are not usable
while it is set, and software should read it after initialisation.

Port budgets
------------

The budgets are the specification's, and ``fabric_phase`` takes the budget of ``rst_n``. Delays are in ns from the mean arrival of the named clock at the block's sinks.
Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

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
   * - ``scan_in*``, ``scan_out*`` (mode ``shift``)
     - east
     - scan_clk
     - 0, 20.0
     - 0, 20.0

``scan_mode`` and ``scan_en`` are held constant in each mode and have no budget. The scan ports carry nothing in mode
``func`` and the functional ports nothing in mode ``shift``, but each is still held to a budget in the other mode.
In ``func`` the scan ports take the budget of ``rst_n`` against ``clk_ck`` (0, 2.0 in and out), and in ``shift`` every
functional port and ``fabric_phase`` take the scan ports' budget against ``scan_clk`` (0, 20.0 in and out).

Power
-----

The block has one supply, VDD, and one ground, VSS, for the cells and the SRAMs alike. Its supply pins are vertical
TopMetal1 stripes, 10 um wide in VDD and VSS pairs every 64 um across the whole block, which the top joins from
TopMetal2. Below them horizontal Metal5 stripes feed the standard-cell rails and cross the SRAMs' Metal4 supply pins.
Signals use Metal1 to Metal5 only, and TopMetal1 carries only the grid.

The specification limits the static IR drop to 2.5% of the supply on each rail, VDD and VSS, from the chip's supply to
any cell, which is 30 mV at 1.2 V. The drop inside the block and the drop of the top's grid up to the block's pins add,
so the limit is shared between the two levels. The block's worst drop is estimated at 1.2 mV, or 0.1%, at about
100 mW (:doc:`floorplan`, IR drop). It is given 0.5%, five times that estimate, to cover an estimate that is far off
and local hot spots, and the top keeps the rest for its own grid.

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
south ends, each stripe adds about 0.9 mV, which still fits the block's share.

Scan
----

The test ports are on the east edge. In mode ``func`` the top must hold ``scan_mode`` and ``scan_en`` at 0. In mode
``shift`` both are 1, ``scan_clk`` at up to 25 MHz reaches every flip-flop through the root multiplexers, every clock
gate is held open and every reset is held inactive. The block has 16 chains of at most 650 flip-flops each, from
``scan_in[i]`` to ``scan_out[i]``. No chain mixes ``pclk`` flip-flops with the ``clk_ck`` family, so no chain needs a
lockup latch. The chains are stitched by location after the first global placement, and their order is in the
delivered netlist.

The root multiplexers are plain multiplexer cells. ``scan_mode`` must therefore change only while ``clk_ck``,
``pclk`` and ``scan_clk`` are held low, to avoid a short clock pulse. The flip-flops hold the shifted values after
scan, so the top must assert ``rst_n`` and ``presetn`` after ``scan_mode`` returns to 0 and before any traffic.

Pin order
---------

The core ports stand on the north edge in core order, ``core0_*`` westmost and ``core3_*`` eastmost, each core's group
of 180 pins centred above its own port and read buffer. Within a group the pins follow the port list of
:doc:`interface`, bit 0 first, from west to east. The south edge holds ``clk_ck`` at the middle of the die width, the
west edge the APB pins and the east edge the scan pins. :doc:`floorplan` (Pins) gives the layers, pitches and offsets,
and the LEF the exact coordinates, which move with the die size.
