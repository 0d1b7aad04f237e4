r27: first runs of release 2.1
==============================

State: the working tree, from the merge of the clock-gated RTL and the constraint and flow changes (b81748c) to the
shared tie cells (ddb4444), with ``make signoff THREADS=8`` for each full run and single stages in scratch folders
for the trials. The fixes were chosen from the census of release 2.0's layout (r26): the logic that holds the 3,174
enabled flip-flops (51,222 um2) and their clock pins (16.25 mW of sign-off's 34.38 mW) for the clock gates, and the
2,578 tie cells that each serve one SRAM pin (18,710 um2) for the tie cells.

Clock gates alone
-----------------

The RTL with 69 new clock gates (ports and write path 39, bank heads, read path and APB 30) synthesized to 20,722
cells (24,774 in release 2.0). The first full run gave:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 73 s
           fail other/u_apb.*: u_apb.*, scan_out*: matches no crossing that an earlier entry has not taken
   FAIL  electrical   25 of 28 items passed, 106 s
           fail slew/func/slow_1p08V_125C: 18 pins over; worst u_write_path.capture_gate.u_cell/SCE 1.245 ns (at most 1)
   PASS  slack        51 of 51 items passed, 111 s
   PASS  power        4 of 4 items passed, 218 s
   figures: synth_cells=20722 cell_area_um2=7.421e+05 wire_length_um=2.8796e+06 power_mw=21.341
            setup_slack_ns=0.43082 hold_slack_ns=0.047645

Power fell from 34.38 to 21.34 mW, far below the 31.0 mW goal, but the standard cells came to 742,100 um2 against
730,000. Against release 2.0's final DEF, by name rule: synthesis logic -31,583 um2 and timing repair -2,520 um2,
but the clock tree +3,487 um2 (506 ``sg13g2_buf_8`` against 251), the gates +2,128 um2, long-wire cuts +1,553 um2
(64 of them on ``core3_wr_data``) and hold buffers +1,136 um2.

The crossing entry for the pclk chain's scan output matched nothing, because the func constraints now time
``scan_out[15]`` against pclk (R-12); the entry was removed. The slew fault is the scan_mode net: it is constant in
every mode, so the flow's repair sees no slew on it, and with the test enables of 104 gates its fanout-built tree
left ``fanout5463`` (a ``sg13g2_buf_1``) driving five loads across the die at 1.245 ns. scan_mode now gets a tree by
place like the reset nets (18 buffers).

Trials
------

Each trial was judged at the stage it changes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage and measure
     - Result
     - Taken
   * - Tied SRAM pins within 2 um share a tie cell, at most 4
     - cts, standard cells
     - 818 tie cells fewer, 729,425 um2 at cts, so about 733,000 final
     - no, too small
   * - Clusters of the tree driven by ``sg13g2_buf_4`` (``-sink_clustering_buffer``)
     - cts, standard cells
     - +1,290 um2 against the line above, hold buffers 227 against 224
     - no
   * - Long logic nets left to design repair (``long_net_span`` 100,000 um), on release 2.0's placement
     - detail_place, design area
     - -129 um2, setup +0.03 ns
     - no, the strong buffers cost nothing
   * - Tied SRAM pins within 6 um share a tie cell, at most 6
     - full run
     - 1,498 tie cells fewer, 727,680 um2
     - yes

The 6 um span was set from the SRAM's pin positions: the tied pins of one bit (``A_BIST_BM``, ``B_DIN``,
``B_BIST_DIN``, ``A_BIST_DIN``, ``B_BIST_BM``, ``B_BM``) lie within 13.3 um of a 17.68 um bit pitch, and a 6 um span
takes about 146 of each SRAM's 254 tied pins off their own tie cells while no tie net spans more than a third of a
bit. Design repair gives every tied block pin a tie cell of its own and splits shared ones again, so the shared nets
are kept under dont_touch (tools/README.rst has the log lines).

Both fixes together
-------------------

.. code-block:: text

   scan_mode net: 18 tree buffers
   SRAM tie cells: 1498 removed, 730 shared
   PASS  crossings    8 of 8 items passed, 80 s
   PASS  electrical   28 of 28 items passed, 148 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       12 of 18 items passed, 0 s
   figures: synth_cells=20722 cell_area_um2=7.2768e+05 wire_length_um=2.8654e+06 power_mw=21.21
            setup_slack_ns=0.40866 hold_slack_ns=0.034907
   SIGNOFF FAIL barataria_dmc (not signed off): 29 passed; failed: record

Every check passed but the record, whose figures were still release 2.0's. The routing check passed with the routing
ECO list empty, so release 2.1 has no entry. The recording run r28 followed at the next commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r25)
     - Gates alone
     - Gates, shared ties, scan_mode tree
   * - Standard cells (um2)
     - 767,863
     - 742,100
     - 727,680
   * - Power on the workload (mW)
     - 34.38
     - 21.34
     - 21.21
   * - Setup, func slow (ns)
     - +0.077
     - +0.431
     - +0.409
   * - Hold (ns)
     - +0.050
     - +0.048
     - +0.035

Not run here: the own checks, which a failing sign-off stops, and the trial top.
