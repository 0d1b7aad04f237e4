r31: floorplan trials of the compact derivative
===============================================

State: commit 0b2e53b with the variant build of 2b60aa3 in the working tree, ``make place``, ``make cts`` and ``make
final`` with ``VARIANT=compact``, and trials 2 to 5 each in a folder of its own (``BUILD=build/compact_tN``) with the
derivative's settings file extended by the trial's lines. Every trial reads release 2.1's RTL, constraints and
synthesized netlist (20,722 cells). Release 2.1's figures are those of r30's databases. The density tables come from
``make region-density``, the cells by origin from ``make census-layout CENSUS_LAST=cts``, and the path classes from
``flow/report_path_classes.tcl`` on each clock tree database.

Floorplan
---------

The outline is 2,067.84 x 1,372.14 um (2,837,338 um2), the core 1,987.20 x 1,288.98 um. The columns leave a north band
of 404.1 um and a centre of 581.5 um, and the DFI row at 4.32 um runs from x 778.9 to 1,206.8 um inside the centre's
743.1 to 1,324.7 um. The synthesized cells and SRAMs fill 57.9% of the core at the start. The placement rows outside
the SRAMs, back gaps and halos come to 1.491 mm2 (1.793 mm2 in release 2.1). Both floorplan checks and the flow check
passed on the first placement.

The first placement used release 2.1's spare grid of 8 x 6 and gave 47 groups (42 in release 2.1), because fewer grid
points fall within the clearance of the smaller die's SRAMs. Seven grid columns put the grid pitch at 284 x 215 um
against 262 x 228 um and give 40 groups, 520 cells with their ties (1.9% of the 27,000 placed cells), which every
trial below uses.

Density per region
------------------

Cell area over the free rows of each region, in percent, at detailed placement and global route:

.. list-table::
   :header-rows: 1

   * - Region
     - 2.1, placed
     - 2.1, routed
     - Trial 1, placed
     - Trial 1, routed
     - Trial 4, routed
   * - North band
     - 46.2
     - 48.9
     - 50.7
     - 54.2
     - 54.1
   * - Descriptor channels, west and east
     - 42.0, 42.4
     - 44.4, 43.5
     - 56.4, 54.7
     - 59.3, 56.6
     - 58.9, 56.5
   * - Centre
     - 32.4
     - 33.6
     - 43.7
     - 45.5
     - 45.0
   * - Pair channels, west 0 and 1
     - 5.8, 33.5
     - 7.3, 36.8
     - 26.8, 39.2
     - 30.9, 44.7
     - 30.3, 44.3
   * - Pair channels, east 0 and 1
     - 6.5, 31.0
     - 8.4, 35.9
     - 11.9, 38.7
     - 14.5, 45.6
     - 14.4, 45.3
   * - Core
     - 38.4
     - 40.5
     - 46.0
     - 49.0
     - 48.7

The core's rows end at 49% as the plan's budget counted (CD-1), the band at 54% (56% by the plan's estimate of its
logic, CD-2) and the centre at 45%. Global routing of trial 1 left 3 overflowing grid cells on Metal2 in the centre
and one on Metal5 over an SRAM, against 2 in the centre in release 2.1, and the mean use of the centre's Metal2 and
Metal3 was 87% and 71% (83% and 67%), counting the tracks that the layer adjustments keep back. Detailed routing was
clean in every trial.

Congestion
----------

The maps colour each global-routing grid cell (7.2 um) by its worst use of Metal2 to Metal5 over capacity, from
``make congestion-map`` on release 2.1's global route (first, the database of r30) and on trial 4's (second, the
database of r32): dark blue below 50%, green at 70%, yellow at 85%, red at 100% and magenta above. The tracks that
the layer adjustments keep back count as used, so no free cell reads below about 60%. SRAM interiors are grey.

.. image:: r31_congestion_full.png
   :width: 49%
   :alt: global-route congestion of release 2.1

.. image:: r31_congestion_compact.png
   :width: 49%
   :alt: global-route congestion of the compact derivative

Both layouts are hottest along the centre's west edge beside the west column, where the write data and read fill of
cores 0 and 1 turn into the pair channels, and across the top of the west descriptor SRAM. On the derivative that
strip widens into most of the centre and the east side of the centre fills too. Of the grid cells off the SRAMs,
35.4% are at 90% or more on some layer (27.1% in release 2.1) and 14.3% are full (10.4%). Eleven cells are over
capacity (2 in release 2.1), nine of them at the north-east corner of the west descriptor SRAM (x 742 to 799 um,
y 914 to 936 um), the worst Metal2 at 18 of 15 tracks, and two at the south-west corner of core 2's upper SRAM.
Detailed routing cleared them in every trial.

First clock tree
----------------

The ``clk_ck`` tree reached its registers in 1.85 to 2.15 ns (skew 0.30 ns) by the tree builder's estimate, against
1.65 to 1.92 ns (0.27 ns) in release 2.1. The clock tree stage moves each divider gate towards its sinks, and on the
smaller die the ``clk_h`` gate lands 476 um south of the root multiplexer (284 um in 2.1), which adds a buffer level
ahead of the whole ``clk_h`` and ``clk_q`` trees. The tree took 26,541 um2 (24,362 um2): fewer cells, but 263 leaf
buffers of ``sg13g2_buf_8`` against 120, since the leaves drive their clusters in the denser band.

Standard cells by origin at the first clock tree, um2:

.. list-table::
   :header-rows: 1

   * - Origin
     - 2.1
     - Trial 1
     - Trial 4
   * - Synthesis
     - 628,169
     - 629,183
     - 628,650
   * - Clock tree
     - 24,362
     - 26,541
     - 26,541
   * - Tie cells
     - 14,123
     - 14,160
     - 14,160
   * - Timing and design repair
     - 27,943
     - 25,668
     - 24,119
   * - Port and scan-data buffers
     - 13,621
     - 13,960
     - 13,912
   * - Spares
     - 6,706
     - 6,387
     - 6,387
   * - Hold buffers (count)
     - 3,718 (295)
     - 5,802 (489)
     - 5,055 (386)
   * - Reset trees, long-wire buffers, scan_mode tree
     - 5,274
     - 5,154
     - 5,105
   * - Total
     - 723,917
     - 726,856
     - 723,929

The hold buffers on SRAM data inputs rose from 234 to 398 in trial 1: each core's write data leaves its port register
in the band and reaches its pair over a shorter wire, so less of the SRAM's 0.8 to 1.0 ns hold is met by the wire and
its repair buffers.

Worst path by class at the first clock tree, ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 2.1
     - Trial 1
     - Trial 4
   * - Scheduler loop
     - +1.01
     - +0.95
     - +1.03
   * - Configuration fan-out
     - +1.54
     - +1.29
     - +1.29
   * - DFI inputs, outputs
     - +1.34, +1.40
     - +1.10, +1.51
     - +1.13, +1.51
   * - SRAM read data, write data
     - +2.38, +2.43
     - +2.32, +2.52
     - +2.32, +2.24
   * - Clock gate enables, setup and hold
     - +1.34, +0.58
     - +1.43, +0.59
     - +1.26, +0.59
   * - Test ports
     - +1.31
     - +1.39
     - +1.21
   * - Recovery of ``rst_ck_n``
     - +1.14
     - +1.25
     - +1.22

Trials to the final layout
--------------------------

Trial 1 is release 2.1's settings on the derivative's outline. Its standard cells held the goal at the clock tree
(726,856 um2) and at global route (728,331 um2), so it went on to routing, and ended at 731,586 um2, 1,586 over the
goal. Its first ECO round added 3,107 um2 (49 slew and 17 capacitance faults on the routed wires, and 42 nets over
the SRAMs), against 1,878 um2 in release 2.1. Each later trial changes one cause that the census named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells at cts, routed, final (um2)
     - Hold buffers, final
     - Setup, routed, func slow, before and after the ECO rounds
   * - 1
     - none
     - 726,856; 728,331; 731,586
     - 726
     - +0.487; +0.48
   * - 2
     - area recovery after the tree on paths above 0.7 ns of setup
     - 724,185; 725,642; 727,219
     - 703
     - -0.031; +0.06
   * - 3
     - hold margin 0.05 ns in place of 0.1 ns
     - 726,034; 727,754; 729,204
     - 611
     - +0.178; +0.18
   * - 4
     - both, recovery above 0.9 ns
     - 723,930; 725,584; 727,302
     - 618
     - +0.104; +0.10
   * - 5
     - both, recovery above 0.8 ns
     - 724,851; 726,522; 727,979
     - 588
     - +0.089; +0.09

The hold margin of 0.1 ns was set for the SRAM inputs, whose hold binds at the slow corner, and sign-off read that
margin as +0.202 ns on release 2.1's layout (r30). On the derivative, sign-off read the margin of 0.05 ns as
+0.060 ns (r32): its shorter wires add less delay after the tree than release 2.1's did. Area recovery downsizes
cells on the paths that keep more setup slack than its margin on the built tree. Routed, the flow read the scheduler
loop about 0.6 to 0.8 ns worse than on the tree in every trial, so a path recovered down to 0.9 ns keeps about
0.1 ns. The fast-corner hold of every trial ended at +0.05 ns or more in the flow.

Trial 4 was taken: it ends 2,698 um2 under the goal, the largest reserve of the trials, with the scheduler loop at
+0.10 ns in the flow. Its settings are those of ``flow/settings_compact.tcl``, whose build gave trial 4's databases
byte for byte at eight threads (trial 4 ran at seven).

Not checked in these trials: sign-off, the own checks and the views, which the recording run r32 ran on trial 4's
layout.
