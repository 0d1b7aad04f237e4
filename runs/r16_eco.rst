r16: the release 1.2 ECO stage and its first sign-off runs
==========================================================

State: the working tree between commits da92ecb and b1ec30c, on release 1.1's layout in ``build/barataria_dmc/``.
The ECO stage (``make eco-gds``, 8 threads) ran four times as the patch grew, and the sign-off command ran on the ECO
configuration with ``--only`` after each, in folders of their own (``eco_dev1`` to ``eco_dev4``). The patched bench
was not yet in place, so these runs left out the bench, gate simulation, coverage and mutants.

Start
-----

The start's identity is checked by make before the stage:

.. code-block:: text

   build/barataria_dmc/final.odb: OK
   build/barataria_dmc/final.def: OK

against ``eco/release_1.1.sha256``, which holds the full sha256 of release run r15's databases:

.. code-block:: text

   03d92377ec8afc0d227335133942184fefec9a145600ecc1a636aed87b1ae769  final.odb
   f1bf2565313380a07cce7d1b45a5afcbd34dd40a0e617ab6ce7589d79f789572  final.def

Stage log
---------

The last of the four stages (the one that r17 and r18 rebuild) joined the new cells to these nets of release 1.1,
found by query. ``eco/net_search.py`` found ``push`` of the four ports (``_05233_``, ``_03002_``, ``_05363_`` and
``_01064_``) and the decode of offset 0x008 (``_01092_``) by simulating release 1.1's netlist over every address.

.. code-block:: text

   spare_g34_sdfrbpq_1_0        joins clknet_leaf_12__00732_              5 loads, nearest pin 148 um away
   spare_g36_sdfrbpq_1_0        joins clknet_leaf_32__00732_              7 loads, nearest pin 59 um away
   spare_g38_sdfrbpq_1_0        joins clknet_leaf_74__00732_              5 loads, nearest pin 25 um away
   spare_g32_sdfrbpq_1_0        joins clknet_leaf_112__00732_             7 loads, nearest pin 137 um away
   spare_g35_buf_4_0            joins reset_net375                        6 loads, nearest pin 463 um away
   spare_g38_sdfrbpq_1_0        joins net11718                            3 loads, nearest pin 160 um away
   spare_g32_sdfrbpq_1_0        joins net6924                             7 loads, nearest pin 137 um away
   spare_g27_buf_4_0            joins clknet_leaf_31__00729_              6 loads, nearest pin 182 um away
   spare_g27_buf_2_0            joins reset_net8                          7 loads, nearest pin 236 um away
   spare_g26_sdfrbpq_1_0        joins clknet_leaf_17__00729_              6 loads, nearest pin 18 um away
   spare_g26_sdfrbpq_1_0        joins net11703                            3 loads, nearest pin 21 um away
   spare_g01_sdfrbpq_1_0        joins clknet_leaf_28__00729_              6 loads, nearest pin 16 um away
   spare_g01_sdfrbpq_1_0        joins net11703                            4 loads, nearest pin 29 um away
   spare cells used: 44
   nets changed: 105
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.

The incremental global and detailed routes took under 4 s together. The detailed router's first pass left 28
violations and its second none. The first stage of the four had one antenna violation on the global routes, which the
global router mended by a layer change (``GRT-0302 Inserted 1 jumpers for 1 nets``), with no cell added. The last
stage had none. The detailed router moved 16 nets beyond the 105 of the patch, found by comparing each net's wiring in
the two DEFs: ``clknet_0__00729_`` (pclk), ``clknet_leaf_421__00730_`` (clk_h), ``u_read_path.fill_data[100]``,
``u_read_buffer0.entries[5].data[116]`` and twelve logic nets near the new wires.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Finding
     - Fix
   * - eco_dev1 (logic, timing)
     - ``frozen`` stopped: the sign-off reader refused the flow's ``final.odb`` (``incompatible database schema
       revision 0.139 > 0.129``).
     - The frozen table starts from release 1.1's ``final.def``, whose sha256 is checked with the database's.
   * - eco_dev1
     - Hold missed in shift and capture at every corner, worst -0.023 ns at the fast corner, from core 1's sticky bit
       (g36) to its first stage (g35): the stage is clocked late behind the far clock buffer, and in those modes one
       clock reaches both ends.
     - A spare buf_2 (g35) on that wire.
   * - eco_dev2 (logic, timing)
     - All passed. The same path met hold by 0.040 ns.
     - A second spare buffer (g11) on it.
   * - eco_dev3 (logic, timing, layout, decks)
     - All 23 checks passed, DRC and LVS among them. Core 2's wire to its late first stage (g11) met hold by only
       0.039 ns at the fast corner.
     - A second spare buffer (g37) on it.
   * - eco_dev4 (slack)
     - Passed. Worst hold +0.052 ns, the same release 1.1 path as in r15 (``core2_req_addr[19]`` into the port
       queue), and no ECO path among the five worst, which end at 0.059 ns.
     - none

Figures of eco_dev3, whose layout differs from the last stage's only by the g37 buffer: frozen 9 of 9 with 0 cells
added, removed, resized or moved and 120 nets rerouted; 0 router violations and 0 DRC markers; LVS clean; power
30.36 mW; IR drop 0.109%; wire length 3,017,745 um; setup +0.818 ns.

Own checks
----------

``make eco-own-checks`` on the last stage's database, with the flow's own extraction because no sign-off SPEF of it
existed yet, passed every check: the clock tree check counted the 12 used spare flip-flops and left out the 30 tied
ones (pclk skew 0.376 ns against 0.6, the latest sink being ``spare_g07_sdfrbpq_1_0`` behind the far clock buffer),
the scan check, the reset check on the patched RTL, the grid check, the Liberty views against flat timing, the
abstract, the clock arrival, the data transition (0.991 ns slow) and the sign-off table.

Not done in this run: the bench, gate simulation, coverage and mutants of the patched copy, which the bench's own
runs covered (verification chapter), and the record.
