Clock tree, routing and hand-off
================================

The layout after placement is built in stages that each read the previous stage's database and write their own
under ``build/barataria_dmc/``. Timing repair runs in mode ``func`` at the slow corner, where setup binds, and hold is
then repaired in each other mode and corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Work
   * - cts
     - ``flow/cts.tcl``
     - ``cts.odb``
     - port buffers, root cell group, clock trees, repair in func at the slow corner
   * - hold_func_fast, hold_shift_slow, hold_shift_fast
     - ``flow/hold.tcl``
     - ``hold_*.odb``
     - hold repair of one mode and corner
   * - global_route
     - ``flow/global_route.tcl``
     - ``global_route.odb``
     - global routes, repair on them, antenna diodes
   * - detail_route
     - ``flow/detail_route.tcl``
     - ``detail_route.odb``
     - fill cells, detailed routes on Metal1 to Metal5
   * - eco_func_slow, eco_func_fast, eco_shift_slow, eco_shift_fast
     - ``flow/eco.tcl``
     - ``eco_*.odb``
     - one round of repair on extracted parasitics, incremental routing, fill
   * - final
     - ``flow/final.tcl``
     - ``final.odb``
     - checks, extracted timing, ``final.def`` and ``final.v``

``make gds`` then merges ``final.def`` with the kit's cell and SRAM layouts into ``final.gds`` (``flow/gds.py``),
and ``make views`` writes the hand-off views. ``make signoff`` builds all of this and runs the sign-off command on
it.

Reset trees
-----------

Before the first repair of the placement, every reset net with more than 64 reset pins is buffered as a tree. Its
loads are halved along the longer side of their spread until each group has at most 8, a buffer is placed at the
centre of each group, and the same is done on the new buffers until the reset gate drives 8 loads or fewer. The
placement's repair had driven the ``clk_ck`` reset (1,759 pins) through a chain of 16 slew buffers across the die,
which left +0.040 ns of recovery slack at sign-off; with the trees those checks have about 1.6 ns (r05, r08).

Clock tree
----------

Every input port gets a buffer next to its pin, the clock inputs and the case-analysis inputs (``scan_en``,
``scan_mode``) included, and every output port gets one before its pin. The two root muxes and the three root clock
gates (Clocks, resets and configuration, Clocks) are then placed side by side at the centre of the clk_ck, clk_h and
clk_q registers, (1,141, 974) um in r09. The clock tree stage moves them on towards their own sinks. In r09 the
``clk_ck`` mux and gate end at about (1,170, 1,090) um in the north band, the clk_q gate about 110 um south-west of
them, the clk_h gate at (1,167, 612) um in the centre and the ``pclk`` mux at the west end beside the APB pins, so
the trunk from the ``clk_ck`` pin at the south centre is about 1 mm long.
The trees have at most 8 sinks in each leaf cluster, which is the Liberty fanout limit of the cells, and the skew
bound passed to the tree is 0.3 ns, half of the 0.6 ns per-domain limit of the specification.

The root mux must not be copied by the tree. A copy takes ``scan_clk`` from its own branch, and in shift mode its
registers are then clocked apart from those of the original mux, although the tree is balanced in func. The
read-buffer entry gates of each port stand together near their port's entries after placement, so each port's gates
form one short branch of the clk_ck tree.

After the tree, design repair also cuts every wire longer than 1,000 um, because routed nets are not cut for length
later and a scan input that ran 1.7 mm to the head of its chain was over its capacitance limit at the slow corner's
maximum RC.

The SRAM clock pins are sinks of the clk_h tree. They are the earliest sinks of that tree, so the clk_h skew is the
largest of the three related clocks.

.. image:: clock_tree.png
   :alt: clock nets of clk_ck over the SRAM outlines, with the trunk from the south edge and the three root gates

The figure shows the clock nets of ``clk_ck`` in the routed layout, drawn from ``final.def`` by ``make
clock-tree-picture PICTURE=doc/clock_tree.png``. The layout is that of the release run r12. ``clkbuf_0_clk_ck`` beside the
``clk_ck`` pin drives a trunk of about 1 mm north to the root mux and the clk_ck gate in the north band, from where the
clk_ck tree spreads over the four read buffers and south over the centre. The clk_q gate, about 110 um south of the
root, feeds the ports in the north band, and the clk_h gate, about 480 um south of the root in the centre, feeds the
enqueue unit, the write path and the SRAM clock pins in the pair channels.

Hold margins
~~~~~~~~~~~~

Hold is repaired to a slack of 0.1 ns at the slow corner and 0.05 ns at the fast corner. The slow corner's margin
covers the SRAM inputs, whose library hold time is about 0.93 ns and whose repaired slack moved by up to 0.5 ns
between the estimated and the routed wires. Each mode and corner is repaired in a session of its own, because with
both corners loaded a divided clock takes the slow corner's latency up to its gate at the fast corner too, which
showed hold misses of up to 1.5 ns that no single-corner timing has.

Routing
-------

Global routing keeps back part of each layer for the detailed router: 0.65 of Metal2, 0.5 of Metal3 and 0.15 of
Metal1, Metal4 and Metal5. Metal2 carries the cells' pin access and the SRAM pins, so it is kept the most free.
Antenna violations on the global routes are repaired with ``sg13g2_antennanp`` diodes at a ratio margin of 30%. Fill
cells (``sg13g2_fill_1``, ``_2`` and ``_4``) are placed before detailed routing. Decap cells are not used, because
they break the Metal1 spacing rule M1.b beside some cells.

Signals and clocks are routed on Metal1 to Metal5 on the floorplan's tracks. TopMetal1 and TopMetal2 carry only the
power grid.

ECO rounds
----------

Each ECO round reads the routed database and extracts its parasitics as sign-off does, with the kit's rules and
the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, or reads sign-off's SPEF of the same
corner when ``ECO_SPEF_DIR`` names its folder. The constraints are read again on those parasitics, and the cells are
timed with the Liberty that sign-off reads. A round starts when a pin is over 90% of its capacitance or slew limit,
when hold is under 0.03 ns, or, in the func round at the slow corner, when setup is under 0.05 ns. These margins rest on
the measured differences between the flow's timing and sign-off's (run r09), whose extraction engines differ by a few
percent per net. The func round at the slow corner repairs setup, and every round repairs slew, capacitance and hold.
The other rounds do not repair setup, because setup repair also trades spare slack for area, and in shift, where every
path has most of 40 ns to spare, it removed buffers that func hold needs. A round removes the fill cells, repairs, legalises
the new cells, routes the touched nets again, repairs the antenna violations that the new routes bring and routes
once more, and fills the rows. A sign-off SPEF only matches the database that sign-off was run on, so it is
given to the first round alone.

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/barataria_dmc/views/``
     - Content
   * - ``barataria_dmc.gds``
     - copy of ``final.gds``
   * - ``barataria_dmc.lef``
     - abstract of the block
   * - ``barataria_dmc_func_slow_1p08V_125C.lib`` and the other three of modes func and shift at the slow and fast
       corners
     - timing model of one mode at one corner
   * - ``barataria_dmc_func_slow_1p08V_125C.sdc`` and the other three
     - the constraints as the timer resolved them in the session of the Liberty view of the same name
   * - ``func.sdc``, ``shift.sdc``
     - each mode's constraints without ``set_driving_cell``, as the Liberty sessions read them
   * - ``barataria_dmc.v``
     - final netlist
   * - ``barataria_dmc.pins``
     - pin order of the final database
   * - ``barataria_dmc_slow.spef``, ``barataria_dmc_fast.spef``
     - parasitics extracted with the kit's rules, scaled to the slow and fast RC corners

Each Liberty view is written from a session with one corner loaded and from a copy of the mode's SDC without its
``set_driving_cell`` line, because the model would otherwise count the input driver into every arc and the parent
supplies its own drivers.
