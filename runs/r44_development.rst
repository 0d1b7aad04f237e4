r44: release 4.1's two layouts brought up
=========================================

State: the working tree of commit 9685d1e (the mended RTL) and then of 2a47e43, with ``make gds views THREADS=4``
and ``make gds views VARIANT=deep THREADS=4`` in the working tree, and after each layout ``signoff run`` with
``--only`` every layout check (size, equivalence, RTL, structure, crossings, placement, macros, grid, routing,
antenna, power, IR, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions) on an
output folder of its own. The bench was run on its own (``--only lock,design,bench``).

First layouts
-------------

Synthesis of the mended RTL gave 20,824 cells at depth 32 and 21,018 at 64. The deep layout passed every layout
check. The default layout failed one electrical item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 194 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[19]

After placement ``apb_pwdata[19]`` drove one ``sg13g2_buf_1`` that placement's repair had made. The clock tree
stage's port buffering counts a net whose loads are all buffers as buffered, so it added none, and the setup repair
that followed hung a ``sg13g2_nand2_1`` on the port beside that buffer. From the port buffers on, the clock tree
stage now sets every port net dont_touch, so that repair can still size a port buffer but can no longer move loads
on or off a port net.

Second layouts
--------------

The deep layout came out with the same timing and 10 um\ :sup:`2` less cell area, and every layout check passed again.
The default layout passed the electrical check and failed one DRC item:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 604 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (417.88, 258.84) in barataria_dmc

It is the marker of the compact derivative's first recording run (r32), in the same place and of the same cause. Its
edges, at x 417.775 and 417.98 um, belong to one net, ``net2888``, the tie net of ``A_BIST_ADDR[2]``, ``[6]``,
``[7]`` and ``A_ADDR[7]`` of ``u_core0_write_sram_high``: the SRAM's pin on ``[2]`` reaches 258.866 um in its
layout, and the router's wire into ``[7]`` ends 0.205 um beside it with its top edge 10 nm higher. The router's own
check does not count a notch within one net. The default layout's routing ECO list now moves the tie cell
(``u_core0_write_sram_high.g_words256.u_macro_2887``, at 417.6, 249.48 um) seven sites east into the place of
``load_slew12155``, which moves seven sites east into fill, and both cells' nets are routed again. The deep layout
keeps its empty list.

Third layout
------------

The routing ECO stage moved the two cells, and DRC, routing, LVS, electrical and slack passed (``--only
drc,routing,lvs,electrical,slack``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Default, first
     - Default, second
     - Deep, first and second
   * - Standard cells, um\ :sup:`2` (goal)
     - 726,470 (730,000)
     - 726,580
     - 737,770 and 737,760 (742,000)
   * - Setup, func, slow
     - +0.084 ns
     - +0.067 ns
     - +0.023 ns
   * - Hold, worst of the modes
     - +0.030 ns
     - +0.051 ns
     - +0.047 ns
   * - Failed checks
     - electrical (port buffer)
     - DRC (M2.b)
     - none

Not run in these trials: the bench on the netlists, coverage, mutants, the goals and the record, which the recording
runs r45 and r46 ran.
