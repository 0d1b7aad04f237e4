r49: release 4.2's two layouts brought up
=========================================

State: the working tree of commit ce0dc96 (the mended APB register file) before its commit, and then of 107df28,
with ``make gds views THREADS=4`` and ``make gds views VARIANT=deep THREADS=4`` in the working tree, and after each
layout a whole ``signoff run`` on an output folder of its own (``build/signoff/try42`` and ``try42_deep``). The first
two sign-off runs read the bench while it was being written, the last two read the bench of e5c11a8.

First layouts
-------------

Synthesis gave 20,759 cells at depth 32 and 21,034 at 64. The default layout stopped in its routing ECO stage:

.. code-block:: text

   route ECO: load_slew12155: the layout has no such cell
   route ECO: u_core0_write_sram_high.g_words256.u_macro_2887: the layout has no such cell
   Error: route_eco.tcl, 101 route ECO: route_eco_moves does not match this layout, 2 faults above

The list named release 4.1's two cells around the M2.b notch of r44, and the new netlist has neither. The list is
now empty. Without it the default layout passed every check of sign-off except the record, whose setup figure had
moved from release 4.1's +0.067 ns to +0.301 ns, more than the 0.1 ns that a record allows. DRC found no marker, so
the router left no notch at that SRAM this time.

The deep layout failed one check:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 677 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst max_length10447/A 1.021 ns (at most 1), load_slew5834/X 1.012 ns (at most 1)

Both pins are on one net, ``net5841``, 920 um from ``load_slew5834`` in port 1's write data at (332.2, 1202.0) um
to ``max_length10447`` at (40.3, 570.8) um, which feeds ``A_DIN[6]`` of ``u_core1_write_sram_low``. The masters of
the two cells, read from the database of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``load_slew5834``
     - ``max_length10447``
   * - ``detail_route``
     - ``sg13g2_buf_1``
     - ``sg13g2_dlygate4sd1_1``
   * - ``eco_func_slow``
     - ``sg13g2_buf_2``
     - the same
   * - ``eco_func_fast`` to ``final``
     - ``sg13g2_buf_1``
     - the same

The slow func round sized the driver up for slew, and the fast func round's hold repair sized it down again for
delay on the SRAM's input, at a corner whose slews it cannot compare with the slow limit. That round resized 58
cells (36 ``sg13g2_buf_1`` to ``sg13g2_dlygate4sd2_1``, 4 ``sg13g2_buf_2`` to ``sg13g2_buf_1``, 4
``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1`` and 14 others) and added 47 hold buffers. On ``final.odb`` the flow's
own extraction read eight pins on four such nets over 0.9 ns at the slow corner, the worst 1.00 ns.

Two changes that left the cell at ``sg13g2_buf_1`` in the fast round were tried and dropped: hold repair with the
option that forbids sizing down, and ``repair_design`` only where a limit misses. The flow now sets ``dont_touch``
during hold repair, in every round that loads the fast corner or another mode, on each cell whose output reads over
0.45 ns at the slow corner or 0.16 ns at the fast one, and lifts it after (Layout, ECO rounds). That held 1,698 cells
in the fast func round of the deep layout, which added 49 hold buffers instead of 47.

Second layouts
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Default (guard in place)
     - Deep, first
     - Deep, guard in place
   * - Standard cells, um\ :sup:`2` (goal)
     - 726,720 (730,000)
     - 736,390 (742,000)
     - 736,440
   * - Setup, func, slow
     - +0.301 ns
     - +0.085 ns
     - +0.085 ns
   * - Hold, worst of the modes
     - +0.029 ns
     - +0.045 ns
     - +0.046 ns
   * - Worst slew at the slow corner, flow's extraction
     - under 0.9 ns
     - 1.00 ns
     - 0.91 ns
   * - Failed checks
     - record (setup moved by 0.234 ns)
     - electrical (slew)
     - none, SIGNOFF PASS with 30 passed

The guard did not change the default layout: its figures are those of the run without it. The deep layout with the
guard passed every check, the record included, since its setup moved by 0.062 ns.

Not run in these trials: the project's own checks, which the recording runs r50 and r51 ran.
