r10: hand-off views and the Liberty check
=========================================

State: the views that ``make signoff`` built with ``make views`` in the clean checkout of commit cbe07c0 (run r10),
from the final database that sign-off passed. Each view was written in a session of its own with one corner loaded.
The check of the views, ``make check-liberty``, ran among the project's own checks on the same database.

Views
-----

The views section moved from the Makefile into flow/views.mk. Each view has a target of its own that depends on the
files its session reads, so a new database, script or constraint file rebuilds only the views that read it. Every
Liberty view is written in a session with one corner loaded, from the mode's SDC without its ``set_driving_cell``
lines, on the SPEF of its corner.

.. list-table::
   :header-rows: 1

   * - File in ``build/barataria_dmc/views``
     - Bytes
     - Content
   * - ``barataria_dmc.gds``
     - 55,064,988
     - copy of ``final.gds``
   * - ``barataria_dmc.lef``
     - 895,024
     - abstract
   * - ``barataria_dmc.v``
     - 10,478,302
     - routed netlist with the scan chains
   * - ``barataria_dmc.pins``
     - 57,279
     - pin order
   * - ``barataria_dmc_slow.spef``
     - 60,790,847
     - parasitics at the slow RC corner (capacitance times 1.12)
   * - ``barataria_dmc_fast.spef``
     - 60,790,866
     - parasitics at the fast RC corner (capacitance times 0.88)
   * - ``barataria_dmc_func_slow_1p08V_125C.lib``
     - 2,993,403
     - Liberty, mode func, slow corner
   * - ``barataria_dmc_func_fast_1p32V_m40C.lib``
     - 2,956,135
     - Liberty, mode func, fast corner
   * - ``barataria_dmc_shift_slow_1p08V_125C.lib``
     - 3,007,177
     - Liberty, mode shift, slow corner
   * - ``barataria_dmc_shift_fast_1p32V_m40C.lib``
     - 2,981,045
     - Liberty, mode shift, fast corner
   * - ``func.sdc``, ``shift.sdc``
     - 4,414 and 1,039
     - each mode's constraints without ``set_driving_cell``, as the Liberty sessions read them
   * - ``barataria_dmc_MODE_CORNER.sdc``, four files
     - 331,984 to 355,243
     - the same constraints as the timer resolved them in each Liberty session

The abstract has the outline (2172.96 x 1451.52 um), 938 signal pins (118 on Metal3, 820 on Metal4), and VDD (34
stripes) and VSS (33 stripes) on TopMetal1, 10 um wide. ``write_abstract_lef`` writes the supply pins on TopMetal1 by
default, so no option was needed, and the make rule stops if either is missing. Its obstructions cover the shapes of
Metal1 to Metal5, grown to merge, and TopMetal1 as three rectangles that join the stripes, so the supply pins lie
inside the TopMetal1 obstruction.

The netlist is equal byte for byte to ``final.v`` and declares ``scan_in[15:0]`` and ``scan_out[15:0]``. The scan
check of r10 shifted all 16 chains of ``final.v``, 529 flip-flops in the longest.

The reference pins of the port budgets differ between the corners (in func, ``pclk`` counts from
``u_apb.commit_holding[67]`` at the slow corner and from ``u_apb.apb_prdata[30]`` at the fast one), so each Liberty
session writes its own resolved SDC, and a top times each mode and corner with the file of the same name.

Pin order
---------

``flow/pin_order.tcl`` lists 938 signal pins: 720 on the north edge and 100 on the south edge on Metal4, 83 on the west
edge and 35 on the east edge on Metal3. The groups and their positions are in Integration notes, Pin order.

Liberty check
-------------

``make check-liberty`` times the final database flat at each mode and corner, in a session of its own, on the view's
SPEF and the mode's SDC without ``set_driving_cell``, and compares 26 ports in func and 8 in shift with the view. For an
input it takes the setup and hold constraint at the port, relative to the clock edge at the clock pin and without the
clock uncertainty. For an output it takes the latest and earliest clock-to-output delay (``delay_max``,
``delay_min``). The view's table is read at a clock and input slew of 0 and at an output load of 20 fF plus the pin's
own capacitance, as in the flat run. Both transitions are compared, and the tables below give the one with the
larger difference. Times are in ns.

The writer leaves the clock-to-output delays without the on-chip derate, while its setup and hold constraints hold
the derated paths. The check therefore derates the view's delays as the SDC derates cells (1.05 late, 0.95 early),
which is what a top with the same derates does to the block's arcs. Without that, all 44 delay arcs of func miss, by
up to 154 ps at the slow corner and 61 ps at the fast one.

The largest difference on any arc in r10 is 4.8 ps (``apb_paddr[2]`` setup, slow corner). The tolerance is 10 ps,
which leaves room for rounding of the tables and for interpolation in load, and lies well below the misses of a real
fault. Each check writes every arc's line to ``build/checks/liberty/MODE_CORNER.txt``.

.. code-block:: text

   liberty check (func slow_1p08V_125C, view barataria_dmc_func_slow_1p08V_125C.lib): 0 of 104 arcs failed
   liberty check (func fast_1p32V_m40C, view barataria_dmc_func_fast_1p32V_m40C.lib): 0 of 104 arcs failed
   liberty check (shift slow_1p08V_125C, view barataria_dmc_shift_slow_1p08V_125C.lib): 0 of 32 arcs failed
   liberty check (shift fast_1p32V_m40C, view barataria_dmc_shift_fast_1p32V_m40C.lib): 0 of 32 arcs failed

.. list-table:: Largest difference of each mode and corner
   :header-rows: 1

   * - Mode, corner
     - Arcs
     - Arc
     - View
     - Flat
     - Difference
   * - func, slow
     - 104
     - ``apb_paddr[2]`` setup, rise
     - 3.0156
     - 3.0108
     - +0.0048
   * - func, fast
     - 104
     - ``apb_paddr[2]`` setup, rise
     - 1.1515
     - 1.1482
     - +0.0032
   * - shift, slow
     - 32
     - ``dfi_address[3]`` delay_min
     - 3.0259
     - 3.0287
     - -0.0028
   * - shift, fast
     - 32
     - ``scan_out[15]`` delay_min, rise
     - 1.2470
     - 1.2480
     - -0.0010

``make check-liberty-case``, run in the same checkout after r10, compares the fast func view with the slow flat timing. 102 of 104 arcs fail, by 12 ps
to 2.45 ns, and the target passes because the expected lines are there:

.. code-block:: text

   FAIL core0_req_valid setup rise clk_ck: view 0.3498 flat 1.1161 difference -0.7663 limit 0.0100 ns
   liberty check (func slow_1p08V_125C, view barataria_dmc_func_fast_1p32V_m40C.lib): 102 of 104 arcs failed

The two arcs that pass are holds of ``apb_psel`` and ``apb_pwdata[7]``, which are close to 0 at both corners. A
missing view, an unparsed line in the view or in the flat table, an arc missing from the view and a port without
flat timing each gave a FAIL line and exit 1 when tried on altered copies of the views of an earlier build of r09.

Not checked
-----------

The abstract was not checked against the GDS, and whether the top's grid accepts vias on supply pins inside the
TopMetal1 obstruction was not tried. The resolved SDC files were not read back in a session of their own. Ports
that have no timing arcs (address bits 0 to 3, 26 and 27 of each core, ``apb_pwdata[31:28]``) are not compared, nor
are the clock ports' own arcs (minimum period, pulse width and clock tree paths).
