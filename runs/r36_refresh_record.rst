r36: recording runs of release 3.1's ECO on both layouts
========================================================

State: the working tree with the content of commit d2da517 and the goals on ``nets_rerouted``, run as ``make eco-signoff
SIGNOFF_FLAGS=--record`` and ``make eco-signoff VARIANT=compact SIGNOFF_FLAGS=--record``, each on the ECO of r35 and the
released database below it. The sign-off command wrote 16 figures of each ECO configuration to runs/signoff.csv beside
release 2.1's and the derivative's, and the own checks ran after each. On the same databases, with and without
``VARIANT=compact``: ``make eco-path-classes``, ``make eco-correlation``, ``make eco-trial-top``, ``make
eco-signoff-175``, ``make eco-gatesim-175``, ``make eco-paths``, ``make eco-picture``, ``make eco-trial-top-drc`` and
``make eco-extra-drc``. The start figures are those of the release runs r33 and r34 of the same released databases.

Sign-off
--------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 136 s
   PASS  rtl          6 of 6 items passed, 162 s
   PASS  gatesim      24 of 24 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 236 s
   PASS  lvs          10 of 10 items passed, 413 s
   PASS  drc          3 of 3 items passed, 420 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barataria_dmc_refresh: 30 passed; not applicable: rebuilt, levels, faults, record
   ...
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barataria_dmc_compact_refresh: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures were 0 cells added, removed, resized and moved on both, with 123 and 132 nets rerouted. Equiv
and rtl proved each ECO'd netlist against the patched synthesis and the patched RTL. The mutant check caught 30 of 30
mutants and 19 of 20 control mutants with the patched bench, against 28 and 19 with the locked bench in r33 and r34.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1's layout (r33)
     - Its ECO (r36)
     - Derivative (r34)
     - Its ECO (r36)
   * - Setup, slow corner: func; shift and capture (ns)
     - +0.409; +14.780
     - +0.409; +14.749
     - +0.186; +14.012
     - +0.186; +14.026
   * - Setup, fast corner: func; shift and capture
     - +2.064; +17.254
     - +2.064; +17.245
     - +2.082; +16.966
     - +2.082; +16.970
   * - Hold, slow corner: func; shift and capture
     - +0.202; +0.164
     - +0.202; +0.154
     - +0.060; +0.060
     - +0.060; +0.060
   * - Hold, fast corner: func; shift and capture
     - +0.035; +0.035
     - +0.037; +0.037
     - +0.049; +0.039
     - +0.049; +0.039
   * - Worst data transition, slow; fast (own check)
     - 0.921; 0.328
     - 0.927; 0.328
     - 0.943; 0.375
     - 0.943; 0.375
   * - Power (mW); IR drop
     - 21.210; 0.091%
     - 21.211; 0.091%
     - 21.634; 0.139%
     - 21.637; 0.139%
   * - Wire length (um); vias
     - 2,865,361; 245,430
     - 2,874,116; 245,707
     - 2,892,329; 247,579
     - 2,904,534; 247,880
   * - Cells placed; standard-cell area (um2)
     - 30,551; 727,680
     - 30,551; 727,680
     - 30,260; 727,302
     - 30,260; 727,302
   * - Headroom (period at zero slack, ns)
     - 4.590
     - 4.590
     - 4.810
     - 4.810

Setup and the headroom stay on the scheduler loop, and the configuration fan-out class moved by at most 10 ps
(+0.57 ns and +0.36 ns). The worst transition on release 2.1's layout moved from 0.921 ns (``hold12006/A``) to
0.927 ns on ``load_slew5750/A``. Its net, ``net5755``, runs about 900 um from a hold delay cell at (419, 1136) um
in the north-west corner to (801, 592) um and is routed as in the released layout. Timed on each run's slow SPEF, its wire
capacitance is 142.9 fF against 139.2 fF in r33, the coupling to the wires that the ECO changed beside it, and the slew at its
driver's input rose from 0.082 to 0.087 ns.

The flipped registers
---------------------

``make eco-paths`` times the 22 registers' D and Q paths and the transition on every changed net, in each mode at
both corners on sign-off's SPEF. On release 2.1's layout:

.. code-block:: text

   func     slow  setup_into_d            3.333   u_apb.commit_holding[36]$_DFF_P_/Q    u_config.config_ck[36]$_DFFE_PP1P_/D
   func     slow  setup_from_q            2.306   u_config.config_ck[33]$_DFFE_PP0P_/Q  u_scheduler.refi_count[8]$_DFF_PP0_/D
   func     slow  transition_on_eco_nets  0.510   -                                     u_apb.commit_holding[29]$_DFF_P_/D
   func     fast  hold_into_d             0.297   u_config.config_ck[29]$_DFFE_PP0P_/Q  u_config.config_ck[29]$_DFFE_PP0P_/D
   func     fast  hold_from_q             0.186   u_config.config_ck[36]$_DFFE_PP1P_/Q  u_config.config_ck[32]$_DFFE_PP1P_/SCD
   shift    fast  hold_into_d             0.130   apb_pwdata[23]                        u_apb.registers[35]$_DFFE_PP0P_/D
   shift    fast  hold_from_q             0.129   u_config.config_ck[32]$_DFFE_PP1P_/Q  u_port0.data_sram_write_data[25]$_DFF_P_/SCD

On the derivative's, the worst setup from Q is +1.682 ns (func slow, ``u_config.config_ck[29]`` to
``u_scheduler.refi_count[10]``), the worst hold +0.114 ns (shift fast, ``apb_pwdata[17]`` to
``u_apb.registers[29]``) and the worst transition on a changed net 0.643 ns at the slow corner, on the input of
``spare_g07_inv_1_0``. The longest legs, the APB register file's Q sides of 440 to 500 um, end on ``commit_holding``
in pclk, which has 20 ns.

Own checks and reports
----------------------

Every own check passed on both ECO'd layouts: the clock tree (insertion 1.91 to 2.27 ns slow on release 2.1's, 2.20
to 2.59 ns on the derivative's, skew 0.36 and 0.39 ns per domain, 0.27 and 0.28 ns across related clocks), the reset
check (0 of 28 outputs unknown), the scan shift check against release 3.0's chain report (16 of 16 chains), the grid,
the Liberty views against flat timing, the abstract against release 1.2's pins and order, clock arrival, data
transition and the sign-off tables (doc/signoff_table_refresh.rst and doc/signoff_table_compact_refresh.rst).

``make eco-correlation`` put 2 of 16 items outside 20 ps on each layout, as on the released ones: func slow setup
-66 ps and func fast setup -28 ps on release 2.1's, func slow setup -83 ps and shift slow setup -44 ps on the
derivative's, the flow pessimistic in each. ``make eco-trial-top`` routed all 938 nets of the trial top with no
violation and passed every mode at both corners: func +0.914 ns setup at the slow corner and +0.081 ns hold at the
fast corner on release 2.1's ECO, +0.706 and +0.101 ns on the derivative's, and ``make eco-trial-top-drc`` found no
marker of the kit's deck on either merged trial top (613 and 577 s). ``make eco-signoff-175`` passed its seven
timing checks at 5.714 ns (setup +1.123 ns and hold +0.037 ns on release 2.1's ECO, +0.900 and +0.039 ns on the
derivative's). ``make eco-gatesim-175`` passed
apb_reset and workload on each ECO'd netlist from two two-state random starts, with the reset values in operation at
T_REFI 682 (527 bursts in the 3,000 cycles of traffic).

The kit's extra DRC rules
-------------------------

``make eco-extra-drc`` ran sign-off's DRC with the kit's extra rules in ``signoff/barataria_dmc_refresh_drc.toml``,
outside the release run. It found no marker on either ECO'd layout, in 32 minutes on release 2.1's and 31 on the
derivative's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1907 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   ...
   PASS  drc          3 of 3 items passed, 1846 s

Density is left out, as in every run of the block, and the SRAMs are checked as black boxes.
