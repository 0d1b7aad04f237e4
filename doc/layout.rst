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
   * - scan_balance
     - ``flow/scan_balance.tcl``
     - ``scan_balance.odb``
     - delay cells on the ``scan_clk`` input of the APB root mux, in shift at the slow corner
   * - hold_func_fast, hold_shift_slow, hold_shift_fast, hold_capture_slow, hold_capture_fast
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
   * - eco_func_slow, eco_func_fast, eco_shift_slow, eco_shift_fast, eco_capture_slow, eco_capture_fast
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

Port buffers
------------

The cts stage puts a buffer between every port and its logic, clock and case-analysis inputs included, and from then on
holds every port net to its loads, so that repair can size a port buffer but not remove it. Setup repair can
otherwise take a port's buffer out and hang a gate on the port, which the electrical check fails (``apb_pwdata[19]``
in r44).

Reset trees
-----------

Before the first repair of the placement, every reset net with more than 64 reset pins is buffered as a tree. Its
loads are halved along the longer side of their spread until each group has at most 8, a buffer is placed at the
centre of each group, and the same is done on the new buffers until the reset gate drives 8 loads or fewer. The
placement's repair had driven the ``clk_ck`` reset (1,759 pins) through a chain of 16 slew buffers across the die,
which left +0.040 ns of recovery slack at sign-off; with the trees those checks have about 1.6 ns (r05, r08).

``scan_mode`` gets a tree of the same kind at the same step, with at most 8 loads a buffer. It drives the test enable of
every clock gate, the reset wrappers and the root muxes, and it is constant in every mode, so repair saw no slew on its
net. In the first sign-off of release 2.1's gated layout (r27) 18 of its pins had a transition of 1.245 ns against the
1.0 ns limit. The tree has 18 buffers in r28, and the electrical check passes.

Long logic nets
---------------

Before the first repair, a gate whose loads and ports spread over more than 600 um (half-perimeter) gets an
``sg13g2_buf_8`` beside it that drives all its loads. Repair looks only at slew and capacitance limits, and the
library's slew limits are wide. In release 1.0 one ``fill_entry`` decode of the read path, an ``sg13g2_nand3_1`` at
the read path in the centre of the north band, drove the entry gates of all four read buffers 870 um apart at a 2.2 ns
slew, which was the worst setup path (Timing and layout closure, Worst endpoints at sign-off). Flip-flops, clock
gates, tie cells and the SRAMs keep their nets. The step buffered 132 nets in run r14.

The constraints of every mode also hold data nets to a transition of 1.1 ns, a fifth of the clk_ck period rounded
down, which the repair of the placement, of the tree stage and of every ECO round meets with a 10% margin.

SRAM tie cells
--------------

Repair at placement gives every tied SRAM input (the BIST, mask and unused data pins) a tie cell of its own, about 260
for each macro. After that repair, the tied pins of each SRAM are taken in order along its pin edge, and a pin joins the
tie cell of the pin before it when both take the same tie cell type, it lies within 6 um of the first pin of that cell
and the cell has fewer than six pins (``sram_tie_span`` and ``sram_tie_loads`` in ``flow/settings.tcl``). The shared
nets are marked do-not-touch, because later repair would split them again. In r28 1,080 tie cells serve the SRAM pins,
against 2,578 (18,710 um\ :sup:`2`) in release 2.0 (r26).

Spare cells
-----------

The layout carries 546 spare cells in 42 groups for fixes in metal alone (``flow/spares.tcl``). Each group holds one
``sg13g2_sdfrbpq_1``, the scan flip-flop with reset that the design uses, two ``sg13g2_nand2_1``, one each of
``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21o_1``, ``sg13g2_buf_2`` and
``sg13g2_buf_4``, and three ``sg13g2_tielo`` cells that hold every input of the group low, at most eight inputs
each. Outputs are left open. 18 groups stand at the register centroid of each top-level unit, and 24 on a grid over
the core clear of the SRAMs and their blockages by 20 um. In run r14 the spares are 1.7% of the 32,162 cells placed
after the first repair.

The groups are created after global placement and before the first legalisation, which moved them by at most 12 um.
The gates, ties and tie nets are marked do-not-touch, so that repair and the router's clean-up leave them alone. The
flip-flops are not, because the tree builder stops on a do-not-touch flip-flop, and their tied clock pins keep them
out of the tree. A spare flip-flop is also held in reset, so a netlist simulation sees no unknown from it. Every
spare instance and tie net is named ``spare_gNN_*``. The views list them with their group, place and tie net in
``barataria_dmc.spares``, and the README's picture marks each group.

Every spare cell is unused. Release 1.2 had built the ADDRESS_ERROR bits from 44 of them in metal alone, and release 1.3
has that logic in its RTL.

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
clock-tree-picture PICTURE=doc/clock_tree.png``. The layout is that of the release run r15. ``clkbuf_0_clk_ck``
beside the ``clk_ck`` pin drives a trunk of about 0.9 mm north to the root mux at (1,135, 945) um, and the clk_ck
gate and the clk_q gate stand about 100 um north of it at the south edge of the north band. The clk_ck tree spreads
from there over the four read buffers and south over the centre, and the clk_q tree feeds the ports in the north
band. The clk_h gate, about 340 um south of the root mux in the centre, feeds the enqueue unit, the write path and
the SRAM clock pins in the pair channels. The APB root mux stands at the west end beside the APB pins, with the delay
cell of the scan clock balance beside it.

Scan clock balance
~~~~~~~~~~~~~~~~~~

The pclk tree has 229 sinks and its registers are clocked about 0.8 ns before those of the clk_ck family at the
slow corner. The two are asynchronous in func, but under ``scan_clk`` in shift and capture the paths from the APB
unit to the configuration registers are timed in one clock, and hold repair paid for the gap with buffers. The stage
``scan_balance`` (``flow/scan_balance.tcl``) therefore puts delay cells on the ``scan_clk`` input of the APB root mux
alone, so func is unchanged. It reads the mean clock arrival at the sinks behind each root mux in shift at the slow
corner, and adds, one at a time, the delay cell that narrows the gap most, while one does. In run r14 one
``sg13g2_dlygate4sd3_1`` took the gap from 0.444 ns to -0.157 ns.

Hold margins
~~~~~~~~~~~~

Hold is repaired to a slack of 0.1 ns at the slow corner and 0.05 ns at the fast corner. The slow corner's margin
covers the SRAM inputs, whose library hold time is about 0.93 ns and whose repaired slack moved by up to 0.5 ns
between the estimated and the routed wires. Each mode and corner is repaired in a session of its own, because with
both corners loaded a divided clock takes the slow corner's latency up to its gate at the fast corner too, which
showed hold misses of up to 1.5 ns that no single-corner timing has.

Hold repair leaves alone the ends that already meet the margin (``hold_repair_options`` in ``tools/hooks.tcl``).
Without that it also padded ends above the margin on paths between different trees or from ports, which was most of
the 1,143 hold buffers of release 1.0. Each repair prints the buffers it adds.

.. list-table::
   :header-rows: 1

   * - Stage or round
     - Hold buffers, release 1.0 (r12)
     - Hold buffers, run r14
   * - cts
     - 263
     - 236
   * - hold_func_fast
     - 38
     - 14
   * - hold_shift_slow
     - 99
     - 0
   * - hold_shift_fast
     - 47
     - 13
   * - hold_capture_slow, hold_capture_fast
     - no such stage
     - 0, 0
   * - global_route
     - 23
     - 0
   * - eco_func_slow
     - 55
     - 1
   * - eco_func_fast
     - 257
     - 1
   * - eco_shift_slow
     - 361
     - 1
   * - eco_shift_fast
     - 0
     - 0
   * - eco_capture_slow, eco_capture_fast
     - no such round
     - 0, 0
   * - total
     - 1,143
     - 266

The buffers of the tree stage mostly serve the SRAM inputs, whose hold is real at every corner.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (:doc:`floorplan`, Compact derivative) runs the same stages with two settings of its own, which
trials on its outline chose to keep its standard cells within the goal of 730,000 um\ :sup:`2` (r31). Its slow-corner
hold margin is 0.05 ns: release 2.1's margin of 0.1 ns was read by sign-off as +0.202 ns on the SRAM inputs, and the
derivative's shorter wires from the ports to the pair channels already needed 480 hold buffers at the tree stage
against 263. After the setup repair of the tree stage, cells on paths with more than 0.9 ns of setup slack are sized
down or unbuffered for area (``recover_area_margin``, ``repair_timing -recover_power``), which took 2,104 um\ :sup:`2`
off the tree stage. The flow reads the scheduler loop about 0.8 ns worse once routed than on the built tree, so it
ends near +0.1 ns in the flow and +0.19 ns in sign-off. Release 2.1's settings leave both off, and its layout is
unchanged.

On the smaller die the tree stage moves the ``clk_h`` gate 476 um south of the root multiplexer, and the tree builder
drives the three divider gates through a small tree of its own, which puts the derivative's insertion delay about
0.3 ns above release 2.1's (2.20 to 2.59 ns at the slow corner, r32).

.. image:: clock_tree_compact.png
   :alt: clock nets of the compact derivative over its SRAM outlines, with the trunk and the three divider gates

The figure shows the derivative's clock nets in its routed layout, drawn from its ``final.def`` by ``make
clock-tree-picture VARIANT=compact PICTURE=doc/clock_tree_compact.png`` on the layout of r32. The ``clk_ck`` gate
stands at the south edge of the north band, the ``clk_q`` gate just below it at the top of the centre, and the
``clk_h`` gate in the centre between the pairs of cores 1 and 2.

Release 4.0 layouts
~~~~~~~~~~~~~~~~~~~

Release 4.0 builds two layouts from one RTL: the default build at a ``QUEUE_DEPTH`` of 32 on release 2.1's floorplan,
and the deep layout at 64 (:doc:`floorplan`, Deep-queue derivative). Both run the stages above, with two changes that
release 4.0's first builds asked for (r39).

``scan_mode`` is constant in every mode, so repair sees no slew on its tree and sizes the buffers that it cuts into
the tree's long wires for no load at all. On the default build's first layout one such ``sg13g2_buf_1`` drove 900 um
to the test enable of core 0's intake gate at 1.136 ns in sign-off, over the 1.0 ns limit, and the flow's own timing
did not see it. After its repair the tree stage gives every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` of the ``scan_mode``
tree the tree's own buffer, ``sg13g2_buf_4``.

Release 2.1's settings then ended the default build at 731,047 um\ :sup:`2` of standard cells, over the goal of
730,000. The tree builder took 253 leaf buffers of ``sg13g2_buf_8`` against 120 on release 2.1's placement, and the
clock tree grew by 2,553 um\ :sup:`2`, more than release 2.1's margin of 2,320. The default build therefore takes the
compact derivative's two area settings: a slow-corner hold margin of 0.05 ns and area recovery on paths with more than
0.9 ns of setup slack on the built tree. They gave 727,478 um\ :sup:`2` and cost setup margin, +0.054 ns in func at
the slow corner against +0.214 ns without them. The deep layout meets its own goal of 742,000 um\ :sup:`2` with
release 2.1's values (736,821 um\ :sup:`2`), which its settings restore.

Release 4.2 layouts
~~~~~~~~~~~~~~~~~~~

Release 4.2 builds both layouts again from the mended RTL with release 4.1's floorplans and settings. The port nets
are held to their loads from the clock tree stage on (Port buffers), and in the ECO rounds that cannot see the slow
corner the drivers of high-slew nets keep their size (ECO rounds). The routing ECO list is empty on both layouts.
Release 4.1's default layout moved the tie cell of ``u_core0_write_sram_high``'s BIST address pins seven sites east,
with the buffer beside it, after the router had left a notch of 0.205 um (M2.b) between two wires of that tie net at
the SRAM's pins (r44), as in the compact derivative (r32). Its entries name cells of release 4.1's netlist and are
kept here, for a rebuild of release 4.1 from its own commit:

.. code-block:: tcl

   set route_eco_moves {
     {load_slew12155 sg13g2_buf_1 net11702 X 419.52 249.48 7}
     {u_core0_write_sram_high.g_words256.u_macro_2887 sg13g2_tielo net2888 L_LO 417.6 249.48 7}
   }

On release 4.2's default layout the router left no marker there (r49). The default layout ends at 726,723
um\ :sup:`2` with +0.301 ns of setup in func at the slow corner, from ``head_valid`` of the bank heads to a bank
machine's ``read_ready``, and the deep layout at 736,443 um\ :sup:`2` with +0.085 ns, from the scheduler's ``pop``
to the enable of a bank's clock gate in the bank heads (r50, r51).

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
given to the first round alone. The capture rounds come last. In run r14 neither of them found anything to repair.

Hold repair adds delay by sizing cells down as well as by adding buffers. A round that loads the fast corner, or
shift or capture, cannot see the slow corner's slew in func that the first round sized the drivers of long nets for.
In those rounds a driver keeps its size while its net reads over 0.45 ns at the slow corner or 0.16 ns at the fast
one. One size step down about doubles a net's slew, which must stay under 90% of the 1.0 ns limit, and the worst nets
read 2.7 to 2.8 times faster at the fast corner (r45, r46). Without that guard the fast func round of the deep layout
took a buffer on a 920 um write-data net to an SRAM back from x2 to x1, and sign-off read 1.021 ns on it (r49).

Release 3.1 ECO
---------------

The ECO's stage, patches and configurations are at release 3.1's commit (c7d1545), where the targets below build it.
Release 4.0 has the same function in its RTL and makes new layouts from it.

Release 3.1 resets T_REFI to 682 instead of 1,365, in the APB register file and in its ``clk_ck`` copy, on both
released layouts in metal alone. 1,365 and 682 differ in every bit, so all 22 flip-flops of the two fields change
their reset value. A flip-flop of the kit resets only to 0, and synthesis gives a register that resets to 1 the form
of a flip-flop that holds its complement, with an inversion before D and after Q. The ECO turns each of the 22 into
the form of the other reset value.

``make eco-layout`` copies the RTL, applies ``eco/rtl.patch`` and synthesises the copy, which names the 22 registers
with the other reset value (``eco/reset_flips.py`` compares the two netlists and stops on any other difference). The
ECO stage, ``eco/refresh_default.tcl``, reads the released ``final.odb`` after checking its sha256 and that of
``final.def`` against release 3.0's runs (``eco/release_3.0.sha256``, ``eco/release_3.0_compact.sha256``). For each
register it moves the flip-flop's Q and the scan data input of the next flip-flop in its chain to a new net, so the
chains keep their order, length and polarity. Where synthesis had put an inverter on Q, its loads move to the new net,
and where an inverter drove D alone, D moves to that inverter's input. 22 of the 44 inversions are found that way on
both layouts. Each of the others takes a spare inverter, NAND2 or NOR2 with joined inputs. Every leg is estimated
before routing, at 0.19 fF per um and 4 fF per pin against the load at which its driver reaches about 0.9 ns of
transition at the slow corner. The D sides, whose drivers are weak gates, take the nearer spares first, and the
``clk_ck`` copy comes before the APB register file. A NOR2 drives at most half its limit (40 fF), a long output leg is
driven by a buffer of the spare's group, and a source that reaches no free inversion drives a buffer of a nearer group
first. The stage then routes the changed nets incrementally and writes the database, and ``flow/final.tcl`` writes
``final.def`` and ``final.v`` as for the released layout.

.. list-table::
   :header-rows: 1

   * - ECO
     - Release 2.1's layout
     - Compact derivative
   * - Inverters taken across, on Q and on D
     - 13 and 9
     - 13 and 9
   * - Spare inversions
     - 26 (7 inverters, 14 NAND2, 5 NOR2)
     - 26 (8 inverters, 15 NAND2, 3 NOR2)
   * - Spare buffers: on an output leg; repeating an input leg
     - 1; 0
     - 3; 3
   * - Nets whose pins changed; nets that sign-off counts as rerouted
     - 86; 123
     - 96; 132

The registers keep their released names, whose suffix gives the released reset value, because sign-off counts a
renamed cell as one removed and one added. Sign-off's equivalence check pairs them with the patched synthesis's
registers by function and proves every register's reset. The RTL's net name is put on the net that carries the
register's true value, as synthesis puts it. ``reports/eco_refresh_plan.rpt`` of each ECO's folder lists every
inversion with its cells and estimated legs, and the ECO's spare list view marks each spare that it used.

The ECO is signed off in ``signoff/barataria_dmc_refresh.toml`` and ``signoff/barataria_dmc_compact_refresh.toml``,
each with the locked limits, the goals of the layout that it starts from and a frozen table whose start is the
released ``final.def``. Base layers, ports, pins, pin order and outline are kept, the grid layers TopVia1 to TopMetal2
frozen, with no exceptions, and goals of zero cells added, removed, resized and moved, and of the nets rerouted.
``make eco-views`` writes the ECO's views in ``build/barataria_dmc_refresh/views/`` (and the derivative's folder), as
for the released layout, and ``make eco-picture`` draws its floorplan with the used spares, the 22 registers and the
changed nets marked.

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/barataria_dmc/views/``
     - Content
   * - ``barataria_dmc.gds``
     - copy of ``final.gds``
   * - ``barataria_dmc.lef``
     - abstract of the block, its obstructions cut back from every pin shape
   * - ``barataria_dmc_func_slow_1p08V_125C.lib`` and the other five of modes func, shift and capture at the slow
       and fast corners
     - timing model of one mode at one corner
   * - ``barataria_dmc_func_slow_1p08V_125C.sdc`` and the other five
     - the constraints as the timer resolved them in the session of the Liberty view of the same name
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - each mode's constraints without ``set_driving_cell``, as the Liberty sessions read them
   * - ``barataria_dmc.v``
     - final netlist
   * - ``barataria_dmc.pins``
     - pin order of the final database
   * - ``barataria_dmc.spares``
     - every spare cell with its master, group, place, orientation and tie net
   * - ``barataria_dmc_slow.spef``, ``barataria_dmc_fast.spef``
     - parasitics extracted with the kit's rules, scaled to the slow and fast RC corners

Each Liberty view is written from a session with one corner loaded and from a copy of the mode's SDC without its
``set_driving_cell`` line, because the model would otherwise count the input driver into every arc and the parent
supplies its own drivers.
