r20: release 1.3 brought up
===========================

State: the working tree from commit b0b5b6f (release 1.2 folded into the sources) to c45c3fd (the bench for both
grades), with the layout built in the working tree's build folder by ``make gds views THREADS=8`` after each change
of the RTL, floorplan or constraints, and the sign-off command run with ``--only`` on everything but the bench while
the bench was rewritten. The runs decided the floorplan of release 1.3 and whether the folded sources meet release
1.2's pins and sign-off without layout work.

Folded sources
--------------

With release 1.2's patches applied to ``rtl/``, ``tb/`` and ``design.json`` and nothing else changed, the lock,
design and bench checks passed at 5.714 ns (12 runs, 215 bursts per 1,000 cycles). The RTL for both grades
(commit 348a919) then synthesized to 24,670 cells, 23,184 with buffers and ties aside, against 24,578 and 23,088
for release 1.1.

Outline and pins
----------------

The first whole sign-off at commit 348a919 failed the locked die area and the crossings check:

.. code-block:: text

   fail die_area_um2: 3.1555e+06 (at most 3.155e+06)
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.apb_pready (pclk) to scan_out[15] (clk_ck)

The floorplan sized the die from the synthesized area, which grew by 0.4%, and the outline grew by two sites to
2173.92 um. The die is now release 1.2's 2172.96 x 1451.52 um, fixed in ``flow/settings.tcl`` (commit 8d5cf8a), and
the core starts at 52.9% utilization against the target of 53%. The stitching by location now ends the pclk chain on
``apb_pready`` instead of an ``apb_prdata`` bit, so the chain's scan-out entry names any APB flip-flop (commit
cc6434e).

The abstract check, which now compares the LEF and the pin order with release 1.2's, then failed on the new layout:

.. code-block:: text

   FAIL pin order line 757: dfi_wrdata[0]  south Metal4  803.520  0.360 against dfi_wrdata[0]  south Metal4  803.040  0.360
   FAIL release_pin_order 939 lines against 939 of checks/release_1.2/barataria_dmc.pins, 100 differ

Every DFI pin but ``dfi_rddata`` had moved one site east. The pins are rounded to the 0.48 um grid from half the die
width, and a start of exactly 2253.5 sites rounded up from the literal width 2172.96 but down from release 1.2's sum
of core and margins, 2172.9599999999996. With the width summed again as release 1.2 did (commit b27728f), all 939
pins and the outline equal release 1.2's.

Layout
------

The layout came out of the flow without closure work. Against release 1.2 (run r18) at the same outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r18)
     - 1.3 (this run)
   * - Setup, func, slow
     - +0.818
     - +0.555
   * - Hold, worst mode and corner
     - +0.052
     - +0.030
   * - Cells after placement; final
     - 32,162; 35,547
     - 32,354; 35,655
   * - Hold buffers
     - 266
     - 290
   * - Wire length
     - 3,017,730 um
     - 3,037,565 um
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst setup path in func runs from the clk_ck configuration copy into a bank machine's write counter, where
release 1.2's worst was the test port ``scan_in[15]``. Hold at the fast corner ends on a descriptor SRAM's write data
in every mode. Every layout check of the sign-off command passed on the second layout, and every own check passed,
with the 16 chains holding 8,161 scan flip-flops, the twelve of the address error logic among them.

Correlation and trial top
-------------------------

``make correlation THREADS=4`` on this layout found two of its 16 items outside 20 ps, both setup at the slow corner
with the flow pessimistic:

.. code-block:: text

   FAIL func slow setup: flow 0.506 ns, sign-off 0.555 ns, -49 ps u_config.config_ck[48]$_DFFE_PP1P_/Q to g_bank[3].u_bank_machine.wr_count[2]$_DFFE_PP0P_/D
   FAIL shift slow setup: flow 11.561 ns, sign-off 11.608 ns, -47 ps core0_rd_ready to u_port0.core_rd_data[43]$_DFFE_PP_/D

Release 1.2 had only the shift item outside (48 ps). Both stay listed misses. ``make trial-top THREADS=4`` on this
run's views routed all 938 signal nets without a violation, and every mode had positive slack at both corners (func
setup +1.215 ns slow, hold +0.073 ns fast).

Bench
-----

The bench for both grades was run apart from the layout, on the same RTL, at 5.714 ns in sign-off
(``--only lock,design,bench,coverage,mutants``: 12 of 12 runs, coverage 100% of lines and branches, mutants 30 of 30
and 18 of 20) and at 5.0 ns with ``make bench-200`` (12 of 12). A second mutant draw with ``--seed 2`` caught 28 of 30
and 19 of 20, the same three survivors as the second draws of releases 1.1 and 1.2. The workload gave 215 bursts per
1,000 cycles at both periods.
