r26: census of release 2.0's layout
===================================

State: commit 1e3f70c, on release 2.0's build and sign-off output in the working tree, which are r25's layout
(``final.odb`` ba275ff8fdb2, ``final.def`` 8e7275242de4). First ``make census CENSUS_BUILD=... CENSUS_SIGNOFF=...
CENSUS_OUT=build/census/release13``, with the two folders of release 1.3's build and sign-off output (``final.odb``
6598933ffdc8), then ``make census CENSUS_RUN=r26 CENSUS_BASE=build/census/release13``. Each took about a minute and a
half on four threads. It is the measurement from which release 2.1's power and area cut, whose goals are 31.0 mW and
730,000 um2 of standard cells, took its fixes (r27 says which figure chose each).

The census dumps the cells and connections of every stage's database and names each cell of the final one by the first
stage that holds it and by its name rule (``load_slew``, ``hold``, ``clkbuf_leaf`` and so on). Power is sign-off's own
per-cell table, grouped by the census. Each flip-flop's clock pin is split from the rest of its internal power by
computing the power twice, the second time with every other pin of the flip-flops held still at its own duty. This is
done in OpenROAD's timer on ``final.def``, which sign-off's power step runs and whose figures match sign-off's to
0.2%, and in the layout tool on ``final.odb``. The enable of an enabled flip-flop is the net in its D cone whose truth
table equals the condition under which D equals Q. The cone is widened a gate level at a time up to 16 inputs, and the
enable's duty comes from sign-off's activity file. A cell that synthesis named belongs to the unit its name begins
with. Every other cell belongs to the unit that holds most of the cells it drives.

Area
----

.. list-table:: Standard cells of the final database by origin
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Share
   * - Synthesis: flip-flops
     - 8,161
     - 518,483
     - 67.5%
   * - Synthesis: other logic
     - 8,968
     - 86,538
     - 11.3%
   * - Synthesis: logic that holds an enabled flip-flop
     - 5,908
     - 51,222
     - 6.7%
   * - Tie cells
     - 3,448
     - 25,024
     - 3.3%
   * - Clock tree
     - 1,562
     - 23,184
     - 3.0%
   * - Timing repair (``rebuffer``, ``remap``)
     - 2,422
     - 16,123
     - 2.1%
   * - Design repair (``load_slew``, ``fanout``, ``max_cap``)
     - 1,907
     - 15,359
     - 2.0%
   * - Port buffers
     - 900
     - 6,926
     - 0.9%
   * - Buffers of the scan pins
     - 929
     - 6,819
     - 0.9%
   * - Spares (their 126 tie cells among the tie cells)
     - 420
     - 6,706
     - 0.9%
   * - Hold buffers, reset trees, long-wire buffers, ECO cells, antenna diodes, clock gates and root muxes
     - 1,131
     - 11,479
     - 1.5%
   * - Total
     - 35,756
     - 767,863
     - 100%

The logic that holds an enabled flip-flop is counted as the cells of its D cone that serve it alone and read its own
Q. For a data register that is the hold mux (a ``sg13g2_a22oi_1`` and an inverter per bit); for a counter it also
takes the bit's own part of the next-state logic, so 51,222 um2 is an upper bound of what clock gates remove. The
3,174 enabled flip-flops hold 6,016 such cells in all (52,128 um2), 88 of them rebuilt by timing repair and 20 hold
buffers.

Synthesis ties every constant pin to one of two cells (a ``sg13g2_tielo`` with 2,243 pins and a ``sg13g2_tiehi`` with
6,150). Design repair at detail_place splits them into 3,320 tie cells named after their loads. Each of 2,578 serves
one SRAM pin (the BIST, mask and unused data pins of the ten SRAMs), 18,710 um2 in all, and about 740 serve up to
eight flip-flop resets each. Tie cells shared along each SRAM edge would recover most of the 18,710 um2, half of the
area cut. The scan_en tree takes 6,570 um2 (below).

The stage that adds each name rule, from the stage databases (``stage_changes.tsv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
   * - detail_place
     - reset trees (368 kept), long-wire buffers (``long_net``), spares, tie cells named after their load, design
       repair, timing repair, and 14 hold buffers from the hold pass of setup repair (9 kept)
   * - cts
     - the clock tree (``clkbuf``, ``clkbuf_leaf``), port buffers (``input``, ``output``, ``port_buffer``),
       long-wire cuts (``max_length``), more design and timing repair, 254 hold buffers (6 of them from setup repair)
   * - scan_balance
     - one delay cell (``scan_balance``)
   * - hold_func_fast, hold_shift_fast
     - 70 and 32 hold buffers
   * - global_route
     - 58 design repair buffers, 11 hold buffers, 2 antenna diodes
   * - eco_func_slow, eco_func_fast, eco_shift_slow
     - 185 design repair buffers, 3 hold buffers, 3 antenna diodes

Power
-----

.. code-block:: text

   power on sign-off's workload, typical corner: sign-off 34.379 mW; OpenROAD's timer on final.def 34.311 mW; the
   layout tool on final.odb 24.259 mW
     flip-flop internal power: sign-off 22.585 mW, layout tool 12.492 mW

.. list-table:: Sign-off's power by group
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
   * - Flip-flops, clock pin internal power
     - 8,203
     - 21.182
     - 61.6%
   * - Flip-flops, other pins, Q nets and leakage
     - 8,203
     - 1.657
     - 4.8%
   * - Clock network, tree buffers and inverters
     - 1,567
     - 9.618
     - 28.0%
   * - Clock network, gates and root muxes
     - 37
     - 0.143
     - 0.4%
   * - SRAMs
     - 10
     - 0.501
     - 1.5%
   * - Logic, all origins
     - 25,949
     - 1.278
     - 3.7%
   * - Total (leakage 0.011 mW)
     - 189,072
     - 34.379
     - 100%

.. list-table:: Flip-flops by clock, sign-off's timer
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Enabled
     - Clock pins (mW)
     - Clock pins of the enabled (mW)
   * - clk_ck, every edge
     - 2,075
     - 1,576
     - 16.315
     - 12.283
   * - clk_ck, behind the read-buffer entry gates
     - 4,224
     - 0
     - 0.039
     - 0
   * - clk_h, every edge
     - 696
     - 506
     - 2.579
     - 1.860
   * - clk_q, every edge
     - 929
     - 872
     - 1.742
     - 1.630
   * - pclk, every edge
     - 237
     - 220
     - 0.508
     - 0.472
   * - Spares, clock tied
     - 42
     - 0
     - 0
     - 0

No flip-flop is clocked by scan_clk alone: every scan flip-flop reaches scan_clk through a root mux.

The plan's estimate of 14 mW for the clock pins of flip-flops that take every edge matches release 1.3's layout, where
the same census gives 14.289 mW for the 2,075 clk_ck flip-flops at 175 MHz. Release 2.0 gives 16.315 mW at 200 MHz,
and 21.144 mW with clk_h, clk_q and pclk. The clock pins of the 3,174 enabled flip-flops take 16.245 mW, and much of
the tree's 9.618 mW drives them, so gating them is the cut that can reach 31.0 mW. Their enables are active on 1% to
8% of the edges for most of the registers (below). The 4,224 read-buffer flip-flops behind their entry gates (GATE
duty 0.125%) take 0.039 mW at their clock pins, which shows what a gate leaves.

The two timers differ in the flip-flops alone: their internal power is 22.585 mW in sign-off's figure and 12.492 mW in
the layout tool's, and the other cells agree within 0.05 mW in all. For each flip-flop the layout tool's clock pin
figure is what the typical Liberty's CLK tables give per edge, about 0.011 pJ, or 4.2 uW at 200 MHz. OpenROAD's timer
adds CLK's unconditional internal power group to the state-dependent groups, which already cover every state, and
gives 8.5 uW. Computed by hand from the tables and the duties of ``g_bank[0].u_bank_machine.open_row[10]``, the two
readings give 8.39 and 4.16 uW against the timers' 8.54 and 4.23 uW. The goal is set in sign-off's figure, so a cut is
judged in it. A cut of the flip-flops' clock pins moves sign-off's figure about twice as much as the layout tool's.

By unit, ``u_bank_heads`` takes 10.581 mW (7.157 mW at flip-flop clock pins) and 96,677 um2, then ``u_read_path``
3.175 mW and ``u_scheduler`` 2.526 mW. Flow-added cells are counted with the unit of most of the cells they drive, so
clock tree buffers follow their flip-flops and output buffers go to ``top``.

Enables and clock gates
-----------------------

Of the 3,174 enabled flip-flops, the enable net was found for 2,638. 451 have D cones wider than 16 inputs, 46 have an
enable spread over several nets, and for 39 no values of the cone keep D equal to Q. 55 groups of 16 bits or more
share one enable (2,007 bits), and 9 groups (278 bits) have none found. Those with the most clock pin power:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Enable duty
     - Share of own edges
     - Clock pins (mW)
   * - ``u_config.config_ck``
     - 93
     - clk_ck
     - 0.0015%
     - 0.0015%
     - 0.797
   * - ``u_bank_heads.head``, 9 groups
     - 332 (303 found)
     - clk_ck
     - 1.5%
     - 0.8 to 1.5%
     - 2.573
   * - ``u_bank_heads.next``, 12 groups
     - 314
     - clk_ck
     - 1.0%
     - 0.8 to 1.0%
     - 2.417
   * - ``u_read_path.fill_data``, one group per word
     - 4 x 32
     - clk_ck
     - 4.0%
     - 2.1 to 4.0%
     - 0.93
   * - ``u_write_path.dfi_wrdata``
     - 32
     - clk_ck
     - 16.0%
     - 8.2 to 16.0%
     - 0.233
   * - ``u_portN.data_sram_write_data``
     - 4 x 64
     - clk_h
     - 4.0%
     - 2.1 to 8.0%
     - 0.93
   * - ``u_portN.beat_data``
     - 4 x 64
     - clk_q
     - 8.0%
     - 4.2 to 32%
     - 0.466
   * - ``u_portN.core_rd_data``
     - 241 (65 found)
     - clk_q
     - 100% where found
     - from 5.2%
     - 0.440

The share of a register's own edges lies between two bounds: the toggles of its busiest bit per edge, and the enable's
duty scaled by the ratio of clk_ck to the register's clock, since an enable of clk_ck may be high for one clk_ck cycle
in four around each clk_q edge. For the clk_ck registers the two are close and the duty is the share. ``core_rd_data``
loads on every edge where its enable was found, because ``rd_ready`` is held high in the workload, though its value
changes on about 5% of its edges, so a gate on that enable saves nothing on this workload. A bank's ``head`` or
``next`` can show as two groups where the layout holds two nets that agree only on reachable states.

``clock_gates.tsv`` lists every ``sg13g2_slgcp_1``: the root gate ``u_clocks.u_gate_ck`` (GATE tied high, 2,075
flip-flops), the two dividers (696 and 929 flip-flops) and the 32 read-buffer entry gates, each with 132 flip-flops
and a GATE duty of 0.125% to 0.126%. After the RTL change each new gate appears there with its GATE net.

Hold buffers
------------

Release 2.0 has 379 cells named ``hold*``, release 1.3 326. The 290 quoted for 1.3 is the sum of the flow's ``hold
buffers added`` lines, which count only hold repair's own calls and leave out the buffers that setup repair's hold
pass adds at detail_place and cts (12 and 24 in 1.3). On that count 2.0 has 364. On the same count by name the rise is
53:

.. list-table:: Hold buffers by stage and endpoint
   :header-rows: 1

   * - Stage
     - Endpoint
     - 1.3
     - 2.0
   * - detail_place, cts
     - SRAM inputs (A_DIN, A_ADDR, B_ADDR)
     - 261
     - 263
   * - hold_func_fast
     - SRAM inputs
     - 37
     - 63
   * - hold_func_fast
     - flip-flop D and logic inputs
     - 28
     - 7
   * - hold_shift_fast
     - flip-flop D and logic inputs
     - 0
     - 32
   * - global_route, ECO rounds
     - SRAM inputs
     - 0
     - 14
   * - Total
     -
     - 326
     - 379

340 of the 379 end on SRAM input pins, mostly the write data (A_DIN) at the hold margin of 0.1 ns. The rise lies in
two places. Hold repair at the fast corner in func and after global routing added 40 more buffers on SRAM inputs than
in 1.3. In shift at the fast corner, where 1.3 repaired nothing, 2.0 adds 32 on port inputs: ``apb_pwdata`` into
``u_apb.registers`` and ``core2_req_addr`` into ``u_port2.queue_second``. That stage starts at +0.016 ns, under its
0.05 ns margin:

.. code-block:: text

   [INFO RSZ-0046] Found 37 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.016 |   0.000 | u_apb.registers\[10\]$_DFFE_PP1P_/D
       final |       1 |      32 |            0 |    +0.0% |   0.050 |   0.000 | u_port2.queue_second\[5\]$_DFFE_PP_/D

The scan_clk leg of the APB tree may add to the APB paths: in 2.0 scan_balance left it 0.128 ns after the clk_ck
family with one delay cell, where 1.3 ended 0.040 ns after it with three. That was not checked.

Buffers of the scan pins
------------------------

The 929 buffers that drive nothing but scan pins are the scan_en tree, not hold buffers. The Sign-off table counts
them in its section Scan-data pins in mode func, which takes SCD and SCE pins alike, and 905 of the 929 serve only
SCE pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Name rule
     - Master
     - First stage
     - Buffers
   * - SCE
     - ``load_slew``
     - sg13g2_buf_1
     - detail_place
     - 883
   * - SCE
     - ``rebuffer``, ``max_length``, ``port_buffer``
     - sg13g2_buf_1
     - cts
     - 21
   * - SCE
     - ``fanout``
     - sg13g2_buf_2
     - global_route
     - 1
   * - SCD
     - ``input`` (scan_in port buffers), ``max_length``
     - sg13g2_buf_1 to 4
     - cts
     - 21
   * - SCD
     - ``load_slew``
     - sg13g2_buf_1 and 2
     - detail_place
     - 3

No database up to scan_stitch holds any. At detail_place, design repair also buffers the nets of ports under case
analysis, as the flow asks it to so that scan_mode reaches its gates, and with the maximum fanout of 8 that the stage
sets it splits scan_en's 8,203 SCE pins into a tree of ``sg13g2_buf_1``, 498 of whose buffers drive 8 loads. The 24
SCD buffers are the scan_in port buffers and the long-wire cuts of the scan_in nets at cts. Release 1.3 has the same
tree (921 and 27). The tree costs 6,570 um2 and no power in func, where scan_en is held at 0. A tree built for scan_en
alone, as the reset trees are, with stronger buffers and more loads each would cost less area. That was not tried,
and the flow was not changed.

Not measured
------------

- The enable of 536 enabled flip-flops was not found, and for those registers only the lower bound from their bits'
  toggles is given.
- The share of own edges for clk_h and clk_q registers is a range, since the activity file gives a duty, not the
  enable's value at each edge.
- Power in shift and capture, and the power of the SRAMs' clock pins apart, were not measured.
- Which of the two timers' readings of the flip-flops' internal power is right was not decided. The census gives
  both.
- The census times nothing. The cause of the SRAM hold buffers' rise at hold_func_fast and global_route was not
  traced to paths.
