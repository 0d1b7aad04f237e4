r39: release 4.0's two layouts brought up
=========================================

State: commits 5bcfb0b to 22581c7 and the working trees between them. The default build ran in a clean clone of
5bcfb0b (release 3.1 folded in, ``QUEUE_DEPTH`` in the RTL) with ``make gds THREADS=4`` and ``make signoff
THREADS=4``, three times, with the changes named below. The deep layout was built in the working tree with ``make
... VARIANT=deep THREADS=4`` through the views, with ``signoff run signoff/barataria_dmc_deep.toml --only
slack,electrical`` and ``--only drc,lvs,antenna`` on their own output folders.

Default build
-------------

The new synthesis differs from release 3.0's in the 22 T_REFI flip-flops, whose reset value is now 682, and in the
STATUS field. It gave 20,736 cells against 20,722. The layout is a new one, and its figures moved by more than that
difference.

Trial 1 is release 2.1's settings unchanged. Sign-off failed the electrical check on one net at the slow corner:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_port0.intake_gate.u_cell/SCE 1.136 ns (at most 1),
           max_length10688/X 1.13 ns (at most 1)

The net is a leg of the ``scan_mode`` tree: an ``sg13g2_buf_1`` that repair had cut into the tree for wire length
drove 900 um from (813, 1024) to the test enable of core 0's intake gate at (348, 620). ``scan_mode`` is constant in
every mode, so repair sees no slew on it and sizes such buffers for nothing. The ECO rounds read the flow's slew share
as 0.900 and did not see it either. The clock tree stage now gives every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` in the
``scan_mode`` tree the tree's own buffer (``sg13g2_buf_4``), which resized seven in trial 2 (ff63d19).

Trial 2 passed every check but the cell-area goal: 731,047 um\ :sup:`2` against 730,000. Trial 1 had ended at
729,520. The census of trial 2 set beside release 2.1's (r28) puts the growth in the clock tree:

.. list-table::
   :header-rows: 1

   * - Standard cells by origin, um\ :sup:`2`
     - Release 2.1 (r28)
     - Trial 2
   * - Synthesis
     - 628,240
     - 628,336
   * - Clock tree
     - 24,376
     - 26,929
   * - Tie cells
     - 14,123
     - 14,152
   * - Design and timing repair
     - 28,615
     - 29,061
   * - Port and scan-data buffers
     - 13,592
     - 13,530
   * - Spares
     - 6,706
     - 6,706
   * - Reset trees and long-wire buffers
     - 5,187
     - 5,416
   * - ECO cells
     - 891
     - 963
   * - Total
     - 727,680
     - 731,047

The tree builder took 253 leaf buffers of ``sg13g2_buf_8`` against 120 in release 2.1 and 244 other ``sg13g2_buf_8``
against 182, with fewer small ones. It sizes a leaf by its cluster's wire, and the clusters follow placement, which
the new netlist moved. The same effect had taken the compact derivative's tree from 24,362 to 26,541 um\ :sup:`2`
(r31). Release 2.1 met the goal by 2,320 um\ :sup:`2`, less than this one effect.

Trial 3 takes the compact derivative's two area settings, which r31 chose for the same goal: the SRAM inputs' hold
padded to 0.05 ns at the slow corner instead of 0.1 ns, and paths with more than 0.9 ns of setup slack on the built
tree sized down. The settings are in ``flow/settings.tcl`` for the default build, and the deep settings set release
2.1's values again.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Trial 1
     - Trial 2
     - Trial 3
   * - Standard cells, um\ :sup:`2` (goal 730,000)
     - 729,520
     - 731,047
     - 727,478
   * - Worst data transition, slow
     - 1.136 ns, failed
     - under 1.0 ns
     - under 1.0 ns
   * - Setup, func, slow
     - not kept
     - +0.214 ns
     - +0.054 ns
   * - Hold, fast (func, shift and capture)
     - not kept
     - not kept
     - +0.063, +0.039, +0.039 ns
   * - Power on the workload
     - 21.588 mW
     - 21.596 mW
     - 21.577 mW
   * - Wire (trials 1 and 2 as the log rounds it)
     - 2.9004 m
     - 2.9003 m
     - 2,900,486 um

The area settings cost setup margin: func at the slow corner falls from +0.214 to +0.054 ns, against +0.409 ns in
release 2.1, because the sized-down paths lose about 0.8 ns between the built tree and the routed layout, as on the
compact derivative. They gain 3,569 um\ :sup:`2` of cells. The record run r40 is trial 3's layout, byte for byte.

Deep layout
-----------

The deep settings (``flow/settings_deep.tcl``) hold the side pin groups at release 2.1's centre and start the core at
56%. The floorplan check passed on the first floorplan: 938 of 938 pins at release 2.1's places, band 400.7 um,
centre 686.7 um, 55.8% against 56%. The cells at the first clock tree held the goal, so the trial went on with
release 2.1's hold margin and without area recovery:

.. list-table::
   :header-rows: 1

   * - Standard cells at the first clock tree, um\ :sup:`2`
     - Release 2.1
     - Deep
   * - Synthesis
     - 628,169
     - 636,259
   * - Clock tree
     - 24,362
     - 25,534
   * - Tie cells
     - 14,123
     - 14,203
   * - Timing and design repair
     - 27,943
     - 25,155
   * - Port and scan-data buffers
     - 13,621
     - 13,675
   * - Spares
     - 6,706
     - 6,706
   * - Hold buffers (count)
     - 3,718 (295)
     - 4,418 (358)
   * - Reset trees, long-wire buffers, others
     - 5,274
     - 7,393
   * - Total
     - 723,917
     - 733,344

Global routing left 5 gcell edges over their adjusted capacity (2 in release 2.1), all with free tracks, at the
north-east corner of the west descriptor SRAM, where release 2.1 is also most crowded. The first detailed route had
22 markers, TopVia1 cut and spacing faults on VSS beside the west descriptor SRAM: the rows in the 17.34 um strip
between the narrower SRAM and the column's inner edge ran under a TopMetal1 stripe that the SRAM grid's Metal5
stripes also reach, and the two via stacks overlapped. The floorplan script now cuts those rows back to the column's
inner edge, and the route had no marker. The layout was then rebuilt from the clock tree on with the ``scan_mode``
tree change above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slack and electrical)
     - Deep layout
     - Release 2.1 (r30)
   * - Setup, func, slow and fast
     - +0.209, +2.090 ns
     - +0.409, +2.056 ns
   * - Setup, shift and capture, slow and fast
     - +15.017, +17.361 ns
     - +14.780, +17.254 ns
   * - Hold, func, slow and fast
     - +0.135, +0.045 ns
     - +0.202, +0.035 ns
   * - Hold, shift and capture, slow and fast
     - +0.108, +0.035 ns
     - +0.164, +0.035 ns
   * - Worst data transition, slow and fast
     - 0.919, 0.376 ns
     - 0.921, 0.328 ns
   * - Standard cells (goal 742,000 um\ :sup:`2`)
     - 736,821 um\ :sup:`2`
     - 727,680 um\ :sup:`2`

The descriptor read of the 512x32 took 6.98 ns with the late derate and kept +1.50 ns (west) and +2.15 ns (east) of
its 10 ns ``clk_h``. The new address bits met hold at the fast corner by +0.069 to +0.256 ns (write-data bit 7) and
+0.15 to +0.39 ns (descriptor bit 8), as the other bits do. The record run r41 is this layout, byte for byte.

Not run here: power, IR drop, the goals and the bench on the deep layout (r41 runs them), and the kit's extra DRC rules.
