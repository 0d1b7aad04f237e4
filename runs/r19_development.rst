r19: release 1.2 rebuilt after its release commit
================================================

State: the working tree at commit f6fbba6 with the tied-clock procedure of the own checks moved into
checks/spare_flops.tcl (committed unchanged as a2a5810), from an empty build folder, run as ``make signoff
THREADS=8``. Then, on the same folder, ``make eco-trial-top THREADS=8``, ``make trial-top-gds trial-top-drc`` on the
ECO's views, ``make correlation`` on the ECO's database with the ECO's constraints and sign-off's report of it, and
the three spare-flop bad cases. The run decided whether the commits after the release commit 2f173c1, which touched
only make rules, own checks and documents, still rebuild release 1.2 as r18 made it.

Rebuild
-------

The rebuilt release 1.1 database has the sha256 of r15's (``final.odb`` 03d92377ec8a...), and the ECO's
``final.odb`` (bd7f39bb00cd...) and ``final.def`` (32ec836b308a...) are those of r17 and r18. The stream comparison
found all 188,928 cell placements equal and Metal1 to Metal5 and Via1 to Via4 changed, as in r18.

.. code-block:: text

   SIGNOFF PASS barataria_dmc_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on the ECO's database with the counts of r18 (30 spare flip-flops with a tied clock left out,
12 counted, in the clock tree check and the sign-off table). The clock tree, sign-off table and flow check cases
each failed on their spare flip-flop in use, as they should. The sign-off table that this run wrote differed from
the committed one only in the line that names the run, so the committed table of r18 stands.

Trial top and its DRC
---------------------

``make eco-trial-top`` gave r18's summary line for line (func setup +0.833 ns slow, hold +0.092 ns fast, 23
unconstrained ports in func). The first ``make trial-top-gds`` on the ECO's views stopped:

.. code-block:: text

   error: build/trial_top_eco/trial_top.def: via Via4_XY has no definition on a cut layer

The trial top's router had used two ``Via4_XY`` vias of the technology LEF, where release 1.1's trial top used only
the DEF's own vias. The stream script's via check looked for the keyword ``VIA``, and the kit's technology LEF writes
``Via``. Commit ac60e1a reads the keyword in either case. The stream then passed, and the case without the DEF's vias
still failed:

.. code-block:: text

   trial top gds: ... 256 cells, die 2233.44 x 1512.00 um, top vias Via4 2 cuts for 2 vias, TopVia2 21925 cuts for 877 vias
   error: top vias missing from build/trial_top_eco/case/no_vias.gds: Via4 2 cuts for 2 vias, TopVia2 0 cuts for 877 vias

``make trial-top-drc`` then ran the kit's main deck on the merged stream, the block as its own layout, in the three
sessions side by side:

.. code-block:: text

   trial top drc: 0 markers (0 inside the block's outline, 0 at its edge, 0 in the top's wiring), wall time 1151 s
   (sessions back 1038 s, front 1143 s, wells 288 s)

So release 1.2's block and its views join a top without a marker of the main deck, as release 1.1's did in r14.

Correlation
-----------

``make correlation`` compared the flow's timing of the ECO's database with sign-off's report of it in func and shift,
and found the miss of release 1.1 (r15) unchanged:

.. code-block:: text

   PASS func slow setup: flow 0.801 ns, sign-off 0.818 ns, -17 ps
   PASS func fast hold: flow 0.056 ns, sign-off 0.055 ns, +1 ps
   PASS func slow slew: flow 0.9910 ns, sign-off 1.0380 ns, -4.5%
   FAIL shift slow setup: flow 12.388 ns, sign-off 12.436 ns, -48 ps core1_rd_ready to u_port1.core_rd_data[34]
   correlation: 1 of 16 items outside 20 ps, 2% of capacitance or 5% of slew

The miss is the port path with 12.4 ns to spare on which the flow is pessimistic, and it stays listed.

Not run: ``--record`` and ``--release`` (the figures were not compared with runs/signoff.csv), the kit's extra DRC
rules, and the trial top's LVS.
