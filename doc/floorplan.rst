Floorplan
=========

The floorplan follows the block's data flow. The core ports are on the north edge and the DFI to the PHY is on the
south edge, so requests and write data enter from the north and commands and data leave to the south. The ten SRAMs
stand in two columns against the west and east core edges, each macro with its pins facing a channel that opens
towards the centre. The centre between the columns holds the command path, whose one-cycle loop ends in the DFI
registers at the south edge, and a band along the north edge holds the ports with their read buffers.

``flow/floorplan.tcl`` builds the floorplan from the synthesized netlist, and ``flow/pdn.tcl`` adds the power grid.
The figures in this chapter are for 0.70 mm\ :sup:`2` of standard cells, the estimate at READ_BUFFER_DEPTH 8. Up to
release 1.2 the script sized the die from the netlist on every run, which gave 2,172.96 x 1,451.52 um at 52.9%
starting utilisation (r00 to r15), close to the first row of the table below. From release 1.3 the die is fixed at
that outline (``die_size`` in ``flow/settings.tcl``), because the top has placed the block and its pins, and the core
takes the whole sites and rows inside the margins. Release 1.3's netlist starts at 52.9% in it, and release 2.0 keeps
the outline. The sizing rule below is how the outline was found.

Outline and core
----------------

The core holds the synthesized cells and the SRAMs at a starting utilisation of 53%. The outline is 3:2 with the long
side east to west, and the core lies 40 um inside the die. Placement rows start on the site grid counted from the die
origin, so the margins are rounded up to whole sites (0.48 um) and rows (3.78 um), which gives 40.32 um on the west
and east sides and 41.58 um on the south and north sides. With *A* the area of the cells and SRAMs, *h* the die height
and *m*\ :sub:`x` and *m*\ :sub:`y` the margins, the die height solves

.. math::

   (1.5\,h - 2\,m_x)\,(h - 2\,m_y) = A / 0.53

and the core is then rounded up to whole sites and rows. The ten SRAMs of 702.83 x 136.97 um add 962,666 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Cell area
     - Core
     - Die
     - Utilisation
     - Core above the columns
     - Centre width
   * - 0.55 mm\ :sup:`2`
     - 2,091.36 x 1,368.36 um
     - 2,172.00 x 1,451.52 um
     - 52.9%
     - 484 um
     - 686 um
   * - 0.60 mm\ :sup:`2`
     - 2,125.44 x 1,391.04 um
     - 2,206.08 x 1,474.20 um
     - 52.9%
     - 506 um
     - 720 um
   * - 0.70 mm\ :sup:`2`
     - 2,191.68 x 1,432.62 um
     - 2,272.32 x 1,515.78 um
     - 53.0%
     - 548 um
     - 786 um
   * - 0.80 mm\ :sup:`2`
     - 2,256.00 x 1,477.98 um
     - 2,336.64 x 1,561.14 um
     - 52.9%
     - 593 um
     - 850 um
   * - 0.90 mm\ :sup:`2`
     - 2,318.40 x 1,519.56 um
     - 2,399.04 x 1,602.72 um
     - 52.9%
     - 635 um
     - 913 um

The script stops when the core leaves less than 400 um above the SRAM columns or less than 600 um between them. The
four read buffers alone are about 0.27 mm\ :sup:`2` of scan flip-flops at depth 8 (4 x 8 entries of 133 bits at
64 um\ :sup:`2`), which fill the 2,190 um width of the north band to a height of about 200 um at 60% density. The
ports, the enqueue unit and the APB register file need about another 100 um, and the descriptor channel below the band
about 100 um. The centre holds the DFI registers, the scheduler, the bank machines, the bank heads, the write path,
the read path and the clock root, about 0.2 mm\ :sup:`2` of cells over the 885 um height of the columns.

Tracks on Metal1 to Metal5 are 0.48 um apart in x and 0.42 um apart in y from the die origin. Both margins are
multiples of both pitches, so every standard cell pin lies on a track. TopMetal1 and TopMetal2 keep the kit's tracks.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Extent on the 0.70 mm\ :sup:`2` die
     - Contents
   * - West SRAM column
     - x 40.32 to 743.15, y 41.58 to 926.43
     - Write-data pairs of cores 0 and 1, low descriptor SRAM, the interface registers of each pair in its channel
   * - East SRAM column
     - x 1,529.17 to 2,232.00, y 41.58 to 926.43
     - Write-data pairs of cores 3 and 2, high descriptor SRAM, the interface registers of each pair in its channel
   * - Centre
     - x 743.15 to 1,529.17, y 41.58 to 926.43
     - DFI registers along the south edge, the scheduler and bank machines north of them, the clock root, then the
       bank heads, the write path and the read path
   * - Descriptor channels
     - about 100 um above each column
     - The ``clk_h`` capture and address registers of the descriptor SRAMs
   * - North band
     - the rest of the core to y 1,474.20, about 450 um high
     - The four ports with their read buffers in core order, core 0 westmost, the enqueue unit in the middle and the
       APB register file at the west end

The DFI paths are the block's tightest port paths, with 2.0 ns of each 5.0 ns cycle outside the block on the way in and
2.3 ns on the way out, and the command register ends the scheduler's one-cycle loop. Every DFI register therefore sits
at its pin along the south edge, next to the scheduler. The core-port budgets of 11.4 ns leave the block 8.6 ns of the
20 ns ``clk_q`` period, so the ports can sit at the north edge with their large read buffers beside them, and each write
beat crosses from its port to its core's SRAM pair on a ``clk_h`` path. The SRAM read data never has to reach the centre
within one ``clk_ck`` cycle, because every macro's read port is captured by a ``clk_h`` register in the macro's own
channel.

SRAM columns
------------

Each column holds, from the south, the write-data pair of one core, the pair of a second core and one descriptor SRAM.
The macro's signal pins are all on one long edge, on Metal2 at the lower edge in orientation R0, and its supply pins
run across it on Metal4. The lower SRAM of each pair is flipped (MX) so that the two macros' pins face each other
across the pair's channel, and the descriptor SRAM is flipped so that its pins face north.

.. list-table::
   :header-rows: 1

   * - Place, from the south
     - West column
     - East column
     - Lower edge on the 0.70 mm\ :sup:`2` die
     - Orientation
     - Pins face
   * - 1
     - core 0 write data, low half
     - core 3 write data, low half
     - 41.58 um
     - MX
     - north
   * - 2
     - core 0 write data, high half
     - core 3 write data, high half
     - 258.55 um
     - R0
     - south
   * - 3
     - core 1 write data, low half
     - core 2 write data, low half
     - 415.52 um
     - MX
     - north
   * - 4
     - core 1 write data, high half
     - core 2 write data, high half
     - 632.49 um
     - R0
     - south
   * - 5
     - descriptor, low half
     - descriptor, high half
     - 789.46 um
     - MX
     - north

The west column is flush with the west core edge and the east column with the east core edge, and both with the south
core edge. The script finds the ten macros by their master, ``RM_IHPSG13_2P_256x32_c2_bm_bist``, and reads each one's
place from its instance name. A name part that begins with ``desc`` marks a descriptor SRAM, ``core0`` to ``core3``
(or ``c0`` to ``c3``) gives the core, and ``low`` or ``high`` (or ``lo`` and ``hi``) gives the half. Bare indexes stand
in for the core and the half where a name has neither. The script stops unless each of the ten places is taken by
exactly one macro.

Pair channels
^^^^^^^^^^^^^

The 80 um channel between the two macros of a pair holds the pair's interface registers and carries every wire to the
pair's 600 signal pins.

- Cells. The registers of both A ports (address, 32 data bits and 32 byte-mask bits for each macro), the B port address
  and control registers, the 64 ``clk_h`` capture registers of the read data, the tie cells of the BIST and unused
  inputs, and the hold buffers that the SRAMs' 1 ns input hold at the slow corner asks for come to about
  0.018 mm\ :sup:`2`. The channel keeps 18 rows over the 663 um behind its mouth, 0.045 mm\ :sup:`2`, so it is filled
  to about 40%. From release 2.1 neighbouring tied pins of a macro share one tie cell, up to six within 6 um, which
  leaves about a hundred tie cells in front of each macro instead of some 260 (Clock tree, routing and hand-off, SRAM
  tie cells).
- Wires. About 160 wires leave a channel through its mouth: the write data, byte masks, address and controls from the
  port (about 80), the read address and controls from the write path (about 12) and the 64 captured read data bits to
  the write path's serialiser. The mouth offers 190 horizontal tracks on each of Metal3 and Metal5 (80 / 0.42), so
  these wires take 42% of them and leave the rest to the channel's own wiring. A 40 um channel would need 84% of its
  mouth's tracks before any local wire.

The last 40 um of each pair channel towards the centre carry all of these wires. A soft placement blockage over them
keeps the placer from packing the mouth with logic, while buffers can still be put there later. The descriptor SRAMs
need none, because their channel is open to the north band along its whole length.

Backs and keep-outs
^^^^^^^^^^^^^^^^^^^

The backs of neighbouring SRAMs, which carry no pins, are 20 um apart under a hard placement blockage. Cells placed in
the gap could be reached only along a 20 um corridor between two macros and would draw their wires across the macros'
backs, so the gap is left to routing.

Rows are cut 4.8 um beside every SRAM and one row (3.78 um) above and below it. On the pin side this leaves at least
3.78 um free of cells in front of the Metal2 pins, so that each pin is reached straight from the channel without
crossing the pins of a cell.

Pins
----

Every port has a fixed place set by the floorplan script, and the script stops if a port of the netlist has none. Pins
on the north and south edges are on Metal4 and pins on the west and east edges on Metal3. Each pin is 0.2 x 0.72 um and
centred on a track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
     - Place
   * - North
     - ``core0`` to ``core3``
     - Metal4
     - 2.4 um
     - Four groups of 180 pins, core 0 westmost, each centred at 1/8, 3/8, 5/8 and 7/8 of the die width
   * - South
     - ``dfi_*``, ``clk_ck``, ``rst_n``, ``fabric_phase``
     - Metal4
     - 4.8 um
     - ``clk_ck`` at the middle of the die width, write data and command to the west, read data and initialisation
       to the east
   * - West
     - ``apb_*``, ``pclk``, ``presetn``
     - Metal3
     - 2.52 um
     - Centred between the top of the SRAM columns and the top of the core, beside the APB register file
   * - East
     - ``scan_*``
     - Metal3
     - 2.52 um
     - Centred like the west group

A group of 180 core-port pins at 2.4 um spans 430 um of the 568 um that each core has on the north edge, which leaves a
gap of about 140 um between neighbouring cores. The DFI pins take 4.8 um each so that the 97 DFI pins and the three
clock, reset and phase pins spread over 480 um of the 786 um centre, and each DFI register can sit at its own pin.

``scan_mode`` enters on the east edge with the other test pins and reaches the test enable of every clock gate, the
reset wrappers and the root muxes across the core. Placement builds a tree of buffers for it like the reset trees
(Clock tree, routing and hand-off, Reset trees).

North edge
^^^^^^^^^^

Each core's pins follow the port list of :doc:`interface`, bit 0 first, from west to east. The first pin of core *c*
is at (2\ *c* + 1) *W* / 8 - 214.8 um, with *W* the die width, rounded to the 0.48 um track grid. On the
0.70 mm\ :sup:`2` die the first pins of cores 0 to 3 are at x = 69.12, 637.44, 1,205.28 and 1,773.60 um.

.. list-table::
   :header-rows: 1

   * - Ports of core N, west to east
     - Pins
     - Offset from the core's first pin
   * - ``coreN_req_valid``
     - 1
     - 0
   * - ``coreN_req_ready``
     - 1
     - 2.4 um
   * - ``coreN_req_addr[0]`` to ``[27]``
     - 28
     - 4.8 to 69.6 um
   * - ``coreN_req_write``
     - 1
     - 72.0 um
   * - ``coreN_req_tag[0]`` to ``[3]``
     - 4
     - 74.4 to 81.6 um
   * - ``coreN_wr_valid``
     - 1
     - 84.0 um
   * - ``coreN_wr_ready``
     - 1
     - 86.4 um
   * - ``coreN_wr_data[0]`` to ``[63]``
     - 64
     - 88.8 to 240.0 um
   * - ``coreN_wr_strb[0]`` to ``[7]``
     - 8
     - 242.4 to 259.2 um
   * - ``coreN_rd_valid``
     - 1
     - 261.6 um
   * - ``coreN_rd_ready``
     - 1
     - 264.0 um
   * - ``coreN_rd_data[0]`` to ``[63]``
     - 64
     - 266.4 to 417.6 um
   * - ``coreN_rd_tag[0]`` to ``[3]``
     - 4
     - 420.0 to 427.2 um
   * - ``coreN_rd_last``
     - 1
     - 429.6 um

South edge
^^^^^^^^^^

``clk_ck`` is at the middle of the die width, x = 1,136.16 um on the 0.70 mm\ :sup:`2` die.

.. list-table::
   :header-rows: 1

   * - Ports, west to east
     - Offset from ``clk_ck``
   * - ``dfi_wrdata[0]`` to ``[31]``
     - -283.2 to -134.4 um
   * - ``dfi_wrdata_mask[0]`` to ``[3]``
     - -129.6 to -115.2 um
   * - ``dfi_wrdata_en``
     - -110.4 um
   * - ``dfi_address[0]`` to ``[13]``
     - -105.6 to -43.2 um
   * - ``dfi_bank[0]`` to ``[2]``
     - -38.4 to -28.8 um
   * - ``dfi_cs_n``, ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``
     - -24.0 to -9.6 um
   * - ``rst_n``, ``clk_ck``, ``fabric_phase``
     - -4.8, 0 and 4.8 um
   * - ``dfi_cke``, ``dfi_odt``, ``dfi_dram_clk_disable``, ``dfi_init_start``, ``dfi_init_complete``
     - 9.6 to 28.8 um
   * - ``dfi_rddata_en``, ``dfi_rddata_valid``
     - 33.6 and 38.4 um
   * - ``dfi_rddata[0]`` to ``[31]``
     - 43.2 to 192.0 um

West and east edges
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, south to north
     - Span on the 0.70 mm\ :sup:`2` die
   * - West
     - ``presetn``, ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``,
       ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
     - y 1,097.04 to 1,303.68 um
   * - East
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - y 1,157.52 to 1,243.20 um

Clock root
----------

``clk_ck`` enters at the middle of the south edge. A trunk runs north along the centre line to the root cell group of
``dmc_clocks``, the root multiplexers and the three clock gates of ``clk_ck``, ``clk_h`` and ``clk_q``, from which
balanced trees reach the sinks. The farthest sinks lie at the far ends of the north band (y about 1,450 um) and of the
lowest pair channels (y about 218 um), so the root group is placed on the centre line halfway between them, at about
y = 830 um on the 0.70 mm\ :sup:`2` die, where the paths to both are equally long. Each port's read-buffer entry gates
sit on one short branch near the port. The flow places the group at the centre of the related clocks' registers, and
the clock tree stage then moves each gate towards its own sinks (:doc:`layout`, Clock tree).

The budget of the design review (DR-9, in :doc:`design_review`) holds the insertion delay of all three related clocks
under the 3.0 ns limit. A buffered clock wire takes about 0.5 ns per mm at the slow corner, since an ``sg13g2_buf_8``
every 400 um drives about 80 fF in about 0.2 ns according to the kit's slow Liberty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Length on the 0.70 mm\ :sup:`2` die
     - Budget
   * - Trunk, ``clk_ck`` pin to the root group
     - 0.83 mm
     - 0.50 ns
   * - Root multiplexer and clock gate
     -
     - 0.55 ns
   * - Tree, root group to the entry gates of core 0 or core 3 at the north edge
     - 1.3 mm
     - 1.00 ns
   * - Entry gate to its read-buffer flip-flops
     - one short branch
     - 0.60 ns
   * - Insertion delay at the slow corner
     -
     - 2.65 ns
   * - With the 5% late derate
     -
     - 2.78 ns

The trunk's wire needs about 0.42 ns and the tree's about 0.65 ns, which leaves 0.35 ns of the tree's budget to the
fanout levels near the sinks. All of this is an estimate, and the insertion delay is measured on every clock tree run.
The release run r08 measured 1.68 to 1.99 ns at the slow corner and 0.77 to 0.95 ns at the fast corner.

Power grid
----------

The block has one supply, VDD, and one ground, VSS. VDD joins the cells' ``VDD`` pins and the SRAMs' ``VDD!`` and
``VDDARRAY!`` pins, and VSS the cells' ``VSS`` and the SRAMs' ``VSS!`` pins. Signals stay on Metal1 to Metal5, so
TopMetal1 carries only the grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Role
   * - Metal1
     - horizontal
     - 0.44 um
     - every row boundary
     - Rails along the rows, VDD and VSS alternating
   * - Metal5, over the logic
     - horizontal
     - 2.0 um
     - VDD and VSS pairs every 151.2 um
     - Join the TopMetal1 stripes, each midway between two rails
   * - Metal5, over every SRAM
     - horizontal
     - 4.0 um
     - VDD and VSS pairs every 20 um, the first centred 4 um above the macro's lower edge
     - Cross the macro's Metal4 supply pins
   * - TopMetal1
     - vertical
     - 10.0 um
     - VDD and VSS pairs every 64 um
     - Block supply pins, which the top joins from TopMetal2

The rails reach TopMetal1 through stacks of Via1 to TopVia1 wherever a stripe of their net crosses them. Each stack is
held to three cuts across, so that it blocks about 1.1 um of Metal2 to Metal4. The Metal5 stripes join TopMetal1
wherever they cross a stripe of their net, and each crossing of an SRAM supply pin and a Metal5 stripe of its net
carries a Via4 array. The ``VDD!`` pins of a macro run only 47 um in from its pin edge and the ``VDDARRAY!`` pins cover
the rest, so a Metal5 pair every 20 um puts at least two VDD stripes across each in either orientation.

Power estimate
^^^^^^^^^^^^^^

The grid is sized for the following estimate at the typical corner (1.2 V, 25 C) with ``clk_ck`` at 175 MHz, the
clock of the releases up to 1.3. Every part is taken at the high end.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - Flip-flop clock pins
     - 9,000 flip-flops (READ_BUFFER_DEPTH 12), each clocked every ``clk_ck`` cycle at 26 fJ (22 fJ of internal
       energy of ``sg13g2_dfrbp_1`` and its 2.8 fF pin)
     - 41 mW
   * - Clock tree
     - About 80 pF of buffer inputs and wire switched at 175 MHz
     - 20 mW
   * - Logic
     - 22,000 cells, a quarter of them toggling every ``clk_ck`` cycle at 10 fJ
     - 10 mW
   * - SRAMs
     - Every B port reading every ``clk_h`` cycle (26 pJ), and six writes (33 pJ) per burst at the peak rate of one
       burst every 4 ``clk_ck`` cycles
     - 32 mW
   * - Leakage
     - 31,000 cells and ten SRAMs
     - under 0.1 mW
   * - Total
     -
     - 103 mW, 86 mA

IR drop
^^^^^^^

The sign-off IR check feeds each net over its block pins, which are the whole TopMetal1 stripes, so the drop inside the
block is in the rails, the stacks and the SRAMs' Metal5 stripes. The 71 mW of the cells are 84 mA per mm\ :sup:`2` of
cell area, or 0.068 uA per um\ :sup:`2` at the 80% density that placement allows at most. A rail feeds the two half
rows on either side of it, 7.56 um in all, so it carries 0.51 uA per um of its length.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
     - Drop
   * - Rail between two stripes of its net
     - 0.51 uA per um along 0.31 ohm per um (0.44 um at 0.135 ohm per square), stripes 64 um apart
     - 0.08 mV
   * - Rail end beyond the last stripe
     - up to 64 um of rail fed from one end
     - 0.32 mV
   * - Stack
     - 33 uA through three cuts of each of Via1 to Via4 (20 ohm a cut) and TopVia1 (4 ohm a cut), 28 ohm
     - 0.92 mV
   * - SRAM
     - 3.2 mW a macro over seven VDD stripes, each fed from TopMetal1 every 64 um
     - under 0.01 mV
   * - Worst cell in the block, at a rail end
     -
     - 1.2 mV, 0.10%
   * - TopMetal1, if the top feeds each stripe only at its north and south ends
     - 1.75 uA per um along 1,433 um of 10 um stripe at 0.021 ohm per square
     - 0.94 mV

The grid was also analysed with this estimate spread by area over 0.70 mm\ :sup:`2` of unconnected stand-in cells on
the 0.70 mm\ :sup:`2` die. The worst drop was 1.4 mV on VDD and 0.9 mV on VSS fed over the pins, and 2.2 mV and 1.6 mV
fed only at both ends of each TopMetal1 stripe. Both agree with the estimate above. The routed block's drop at its
workload's power is measured by the sign-off IR check.

Release 2.0 runs ``clk_ck`` at 200 MHz on the same grid. Every part of the estimate but leakage grows with the clock, by
200/175, to about 118 mW (98 mA), and every drop above grows in the same ratio. The worst cell in the block then sees
about 1.4 mV (0.12%), and a TopMetal1 stripe fed only at its ends adds about 1.1 mV.

The estimated drop is less than a tenth of the 2.5% limit (30 mV) at either clock, even where the top feeds the stripes
only at their ends. That leaves room for a power estimate that is far off, for local hot spots such as the clock root,
and for the top's own share of the chip's drop. The widths and pitches are therefore set by other needs. The TopMetal1
stripes give the top a wide landing for its TopMetal2 straps and cover 31% of that layer over the core, within its
density limits of 25 to 70%. The stacks take about 3.5% of the vertical tracks of Metal2 and Metal4, and the Metal5
stripes over the logic 2.6% of the Metal5 tracks. Current density stays far below the kit's limits at 200 MHz: a stack
carries 38 uA through cuts rated at 0.4 mA each, and a TopMetal1 stripe at most 2.9 mA against 150 mA.

Compact derivative
------------------

The compact derivative places release 2.1's netlist in a smaller slot of a second SoC, at most 2,838,000 um\ :sup:`2`
(10% below release 2.1's die), still 3:2 with the long side east to west. It is built from release 3.1's commit
(c7d1545), where ``make VARIANT=compact`` builds it into ``build/barataria_dmc_compact`` with
``flow/settings_compact.tcl`` read after the common settings, which the default build never reads. Release 4.0 does
not lay it out again. The floorplan script, the SRAM columns, the regions, the pin groups and their order, the clock root
and the power grid are those of the full-size layout; only the sizes below and the settings that follow from them
differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full size (release 2.1)
     - Compact derivative
   * - Die
     - 2,172.96 x 1,451.52 um, 3,154,095 um\ :sup:`2`
     - 2,067.84 x 1,372.14 um, 2,837,338 um\ :sup:`2`
   * - Core, in sites and rows
     - 2,092.32 x 1,368.36 um, 4,359 x 362
     - 1,987.20 x 1,288.98 um, 4,140 x 341
   * - Starting utilization of the core
     - 51.8% (setting 52%)
     - 57.9% (setting 58%)
   * - Placement rows outside the SRAMs, back gaps and halos
     - 1.793 mm\ :sup:`2`
     - 1.491 mm\ :sup:`2`
   * - North band above the columns
     - 483.5 um
     - 404.1 um
   * - Centre between the columns
     - 686.7 um
     - 581.5 um
   * - Guards of the floorplan script and check (band, centre)
     - 400 um, 600 um
     - 400 um, 570 um
   * - DFI pin pitch, and the DFI row's span
     - 4.8 um, x 803.04 to 1,278.24 um
     - 4.32 um, x 779.04 to 1,206.72 um

The die is the widest 3:2 outline of 341 rows within the slot. A 342nd row would take the die to 2,838,579 um\ :sup:`2`,
over the slot, and the width then follows from the area. The core starts at 57.9%, which replaces the full-size
layout's 53% rule for this layout only, since the rule would need about 3.09 mm\ :sup:`2`, only 2% below the full
size. The floorplan check holds each build to its own setting within one point.

Budgets count placement rows, not core area. The SRAMs, the back gaps, the halos and the cut rows in front of the
macros leave 1.491 mm\ :sup:`2` of rows, which release 2.1's cells fill to about 48% at global placement and 49% at
the end (40.6% in release 2.1). The north band of 404 um holds the four read buffers, the ports, the enqueue unit, the
APB register file and the ``clk_q`` logic, about 5,400 flip-flops and 0.45 mm\ :sup:`2` of cells in its 0.81
mm\ :sup:`2`, so the guard stays at 400 um, where the band would be filled to 57%. The centre carries every
north-south wire that the SRAMs block on Metal1 to Metal4, about 580 of them (the write data to the pair channels, the
read fill, the configuration and the reservations), which take about 41% of its Metal2 and Metal4 tracks at 581.5 um
(34% at full size). Its guard of 570 um keeps that under 42%. A 20% cut leaves a band of 330 um and a centre of
460 um, below what their logic and wiring need, and is not built.

The DFI row must lie within the centre, half of which is 290.8 um on each side of ``clk_ck``, so that every DFI register
can sit at its pin. At 4.8 um the write data row would end 283.2 um west of ``clk_ck``, only 7.6 um from the west column, and the
registers of its last bits would be pressed into the corner beside the column. At 4.32 um (nine sites) it ends
254.9 um west, 35.9 um inside the centre's edge, and the read data row 172.8 um east.
The floorplan check fails on any DFI pin outside the centre and on a band or centre below its guard.

The spare groups are sized by their reach. Release 2.1's grid of 8 x 6 would give the smaller die 47 groups, since
fewer grid points fall within the SRAMs' clearance, so the derivative uses 7 x 6, a pitch of 284 x 215 um against
262 x 228 um, and 40 groups of 13 cells (520 cells with their ties).

Pin positions follow from the same rules on the smaller die, and the abstract check holds each pin's name, direction,
layer, edge and place in the order against release 2.1's.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - First pin
     - Last pin
   * - ``core0`` to ``core3``
     - North, y 1,371.78 um
     - ``core0_req_valid`` at x 43.68, ``core1``, ``core2`` and ``core3`` at 560.64, 1,077.60 and 1,594.56 um
     - ``core3_rd_last`` at x 2,024.16 um
   * - DFI, ``rst_n``, ``clk_ck``, ``fabric_phase``
     - South, y 0.36 um
     - ``dfi_wrdata[0]`` at x 779.04 um
     - ``dfi_rddata[31]`` at x 1,206.72 um, ``clk_ck`` at 1,033.92 um
   * - APB, ``pclk``, ``presetn``
     - West, x 0.36 um
     - ``presetn`` at y 1,025.22 um
     - ``apb_pslverr`` at y 1,231.86 um
   * - Test
     - East, x 2,067.48 um
     - ``scan_clk`` at y 1,085.70 um
     - ``scan_out[15]`` at y 1,171.38 um

The Metal5 stripes over each SRAM keep their pitch and offset from the macro's lower edge, so they still cross the
supply pins of every SRAM in either orientation, and the grid needs no change. A rotated SRAM would need a grid of its
own, since the Metal5 stripes would then run along its supply pins.

Deep-queue derivative
---------------------

The deep layout is the block at a ``QUEUE_DEPTH`` of 64 in release 2.1's slot: its die, core, pins and pin order.
``make VARIANT=deep`` builds it into ``build/barataria_dmc_deep`` with ``flow/settings_deep.tcl`` read after the
common settings. The two descriptor SRAMs are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um), 82.80 um taller
and 17.34 um narrower than the 256x32 macros. Each stands at the top of its column as before, facing north and flush
with the column's outer core edge, so the columns rise from 885 to 967.65 um and the north band shrinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 and the default build
     - Deep layout
   * - Die and core
     - 2,172.96 x 1,451.52 um, core 2,092.32 x 1,368.36 um
     - the same
   * - SRAM area
     - 962,666 um\ :sup:`2`
     - 1,071,433 um\ :sup:`2`
   * - Column top
     - 926.43 um
     - 1,009.23 um
   * - North band above the columns
     - 483.5 um
     - 400.7 um, 105 rows
   * - Centre between the columns
     - 686.7 um
     - 686.7 um
   * - Starting utilization of the core
     - 51.8% (setting 52%)
     - 55.8% (setting 56%)
   * - Guards of the floorplan script and check (band, centre)
     - 400 um, 600 um
     - 400 um, 600 um
   * - Centre of the APB and scan pin groups
     - 1,168.19 um, the middle of the band
     - 1,168.19 um, set in the deep settings

The core starts at 55.8%, which replaces the 53% rule for this layout only, because the die is fixed by the slot. The
floorplan check holds each build to its own setting within one point. The band of 400.7 um has as many rows as the
compact derivative's band and holds the same logic, about 0.45 mm\ :sup:`2` of cells in 0.83 mm\ :sup:`2` of rows,
so the guard stays at 400 um. The centre keeps release 2.1's width and through wiring, and its guard stays at 600 um.

The floorplan script centres the west APB group and the east scan group on the middle of the north band. With the
taller columns that middle would rise from 1,168.19 to 1,209.59 um and move all 118 side pins by 41.4 um, so the
deep settings fix the groups' centre at release 2.1's 1,168.19 um (``side_pin_centre``). The APB group then starts
55.5 um above the column top. The floorplan check compares the name, edge, layer and place of all 938 signal pins
with release 2.1's list, on both builds, and the abstract check holds the deep LEF's pins against release 2.1's pin
shapes, positions included. Release 2.1's pins are release 1.2's, which the check's list records.

The rows in the 17.34 um strip beside each descriptor SRAM are cut back to the column's inner edge, as beside the
write-data SRAMs. Left in place on a first route, their rails ran under a TopMetal1 stripe that the grid's Metal5
stripes over the SRAM also reach, and 22 TopVia1 markers appeared where the two via stacks overlapped. The Metal5
stripes keep their pitch and offset from each SRAM's lower edge, so they cross the 512x32's supply pins as they cross
the 256x32's, and the grid needs no other change.

Checks
------

Both scripts stop on a fault instead of writing their database.

.. list-table::
   :header-rows: 1

   * - Script
     - Stops when
   * - ``flow/floorplan.tcl``
     - The netlist does not hold exactly ten SRAMs of the master, two SRAMs read as the same place, the core leaves too
       little room beside or above the columns, or a port has no place on the edges
   * - ``flow/pdn.tcl``
     - A supply pin of any instance is on no net after the global connection, or the grid check of VDD or VSS finds a
       shape or an SRAM supply pin that the grid does not reach

Each of these stops was seen on a netlist or a script changed to break it. The macros' legality, inside the core, on
the manufacturing grid and clear of each other, is judged by the placement check after placement and by the sign-off
placement and macro checks.
