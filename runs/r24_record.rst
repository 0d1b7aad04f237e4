r24: recording run at 5.0 ns
============================

State: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working tree, first on the sources of commit cc6f0ae
and then, after the fix below, at commit 781ee46. The run builds the layout and views, runs the sign-off command on
``signoff/barataria_dmc.toml`` and then the project's own checks. Its figures replaced release 1.3's in
``runs/signoff.csv`` (commit 1633870), because every main figure moved with the new period.

Routing fault
-------------

The first attempt passed every check of the sign-off command but one:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 419 s
         fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: net8809 at 1068.787 1313.463 um
   SIGNOFF FAIL barataria_dmc (not signed off): 28 passed; failed: routing

Sign-off's routing check runs OpenROAD's checker on the DEF in tiles of three sizes and keeps the markers found in
all three. The fault lies inside the wiring of ``net8809`` where it reaches pin B1 of ``_24557_``
(``sg13g2_a22oi_1``): a via, a short jog and two stubs on Metal2 within 0.5 um. The router had reported no marker in
detailed routing, in any ECO round or in its check-only run on the final database, and the place-and-route tool's
``drt::check_drc`` found none in that window either. OpenROAD's checker on the whole die with its default tiles found
14 markers on tile edges, all on other nets, and not this one.

Routing ``net8809`` again alone, in a new stage after the ECO rounds, remade the same shapes, and sign-off failed
on the same marker. The stage now moves the cell instead (``route_eco``, commit 781ee46): ``_24557_`` moves four
sites west into the fill beside it, the wiring of its five signal nets is destroyed and routed incrementally, and
the fill is placed again. Sign-off's routing check then passed 6 of 6 items, and the timing checks gave the same
setup and hold slack as before to 0.1 ps (+0.077 and +0.050 ns).

The fault is only found by sign-off, so the stage lists the cell by name, with its reason, in ``flow/settings.tcl``.
It stops if the layout has no cell of that name, since a changed netlist or placement needs a new reading of
sign-off's routing check.

Result
------

.. code-block:: text

   PASS  routing      6 of 6 items passed, 429 s
   PASS  lvs          10 of 10 items passed, 667 s
   PASS  drc          3 of 3 items passed, 681 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS barataria_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: the clock tree at both corners, the four-state reset check (0 of 28 control outputs
unknown), the scan check (0 of 16 chains failed), the grid, the Liberty views (0 arcs failed), the abstract check
against release 1.2's pins and pin order (0 failed), the clock arrival, the data transition and the sign-off table.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r21)
     - 2.0 (this run)
   * - clk_ck period
     - 5.714 ns
     - 5.0 ns
   * - Setup, slow, func; shift and capture
     - +0.555; +11.608
     - +0.077; +12.515
   * - Hold, fast, every mode
     - +0.030
     - +0.050
   * - Worst data transition, slow and fast, against the limit
     - 1.016 and 0.397 ns, 1.1
     - 0.931 and 0.405 ns, 1.0
   * - Insertion delay, slow
     - 2.01 to 2.45 ns
     - 1.84 to 2.23 ns
   * - Skew, worst domain; across related clocks, slow
     - 0.44 ns (clk_h); 0.36 ns
     - 0.39 ns (clk_h); 0.31 ns
   * - Cells at synthesis; after placement; final
     - 24,670; 32,354; 35,655
     - 24,774; 32,654; 35,756
   * - Hold buffers
     - 290
     - 379
   * - Power on the workload; IR drop
     - 30.52 mW at 175 MHz; 0.096%
     - 34.38 mW at 200 MHz; 0.102%
   * - Wire length
     - 3,037,565 um
     - 3,090,753 um

The worst data transition is 0.931 ns at the slow corner, 7% under the 1.0 ns limit, where the flow repairs to
0.9 ns (SG-6). The worst setup path is the test input ``scan_in[15]`` into the scan data pin of the pclk chain's
first flip-flop, under the bound of one clk_ck period in func (run r23).

Not run here: the trial top, its DRC, ``make correlation`` and the 175 MHz timing run, which follow the release run.
