r13: capture, the transition limit and the hold buffers, on the way to release 1.1
==================================================================================

State: the working tree after commit f848b5c, with the changes that later went into dd93ea9 and 854244a, built
with ``make final THREADS=8`` three times (r13a to r13c) and each layout timed by
``signoff run signoff/barataria_dmc.toml --only timing`` in a folder of its own. Before that, the same timing check
with the new constraints ran on the final database of the release 1.0 run r12.

Release 1.0 against the new constraints
---------------------------------------

The layout of r12 meets every slack item of the three modes at all three corners, ``capture`` included, but not the
new data transition limit of 1.1 ns:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 214 s
   FAIL  electrical   22 of 28 items passed, 210 s
           fail slew/func/slow_1p08V_125C: 659 pins over; worst _17419_/B 2.198 ns (at most 1.1), _17400_/A 2.198 ns
           fail slew/func/typ_1p20V_25C: 11 pins over; worst _17419_/B 1.21 ns (at most 1.1), _17400_/A 1.21 ns

``_17419_`` and ``_17400_`` are two of the four ``nor2`` gates that the ``fill_entry`` decode ``_17385_``
(``sg13g2_nand3_1``) drives at the read path. Their loads, the entry gates of read buffers 0 to 3, lie 870 um apart
across the north band. Shift and capture fail on the same pins.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off setup, hold
     - Electrical
   * - r13a
     - capture stages and ECO rounds, the 1.1 ns limit, strong buffers on 132 long logic nets
     - +0.669, +0.024
     - 28 of 28
   * - r13b
     - r13a, hold repair of missed ends only, the scan clock balance stage
     - +0.510, +0.052
     - 28 of 28
   * - r13c
     - r13b, 546 spare cells, the balance picking the best delay cell each time
     - all 51 slack items passed, in the stopped run below, which printed no figures
     - 28 of 28

In r13a the flow's worst setup in func at the slow corner before the first ECO round was 0.645 ns. Its sign-off hold of +0.024 ns came from the last rounds: the capture round at the slow
corner started on a slew share of 0.902 and moved cells, after which the fast rounds did not run again. The capture
round at the fast corner found 0.030 ns and did not start.

Hold buffers
------------

The hold repairs of the three runs, from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage or round
     - r13a
     - r13b
     - r13c
   * - cts
     - not recorded
     - 254
     - 236
   * - hold_func_fast
     - 41
     - 30
     - 14
   * - hold_shift_slow
     - 84
     - 0
     - 0
   * - hold_shift_fast
     - 117
     - 14
     - 13
   * - hold_capture_slow, hold_capture_fast
     - 0, 0
     - 0, 0
     - 0, 0
   * - global_route
     - not recorded
     - 1
     - 0
   * - eco_func_slow
     - 59
     - 1
     - 1
   * - eco_func_fast
     - 312
     - 1
     - 1
   * - eco_shift_slow
     - 143
     - 0
     - 1
   * - eco_shift_fast
     - 352
     - 0
     - 0
   * - eco_capture_slow, eco_capture_fast
     - 0, did not start
     - did not start
     - did not start

The causes were traced on the stage databases of r12, each stage's hold repair run again alone on its own input:

- The repair also padded ends that already met the margin. All 257 buffers of r12's ``eco_func_fast`` went to ends at
  0.074 ns or more against a margin of 0.05 ns, and all 361 of ``eco_shift_slow`` to ends at 0.112 ns or more against
  0.1 ns. Only paths between different trees or from ports were padded: 178 of 505 cross-tree scan hops between 0.1
  and 0.2 ns, and none of 5,720 such hops within one tree. With only the missed ends repaired, the rounds would have
  added none of their 673 buffers.
- Under ``scan_clk`` the pclk registers were clocked 0.84 ns (slow) and 0.33 ns (fast) before the clk_ck family in
  the routed layout. In shift the paths from the APB unit to the configuration registers, false for hold in func,
  missed by 0.07 to 0.34 ns at 86 ends. Capture has the same paths.
- The scan flops' SCD hold checks carry no condition on ``scan_en``, so func times all 8,149 of them. 296 of r12's
  hold buffers sat on such paths, none of whose ends was short of hold. With the missed ends alone repaired, this
  costs nothing, and the constraints keep the checks.

The first ``--record`` run of the whole sign-off, on r13c at commit 0a3b1f2, was stopped after these items:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 205 s
           fail slow_1p08V_125C: 126 of 35933 loaded nets have no or partial parasitics (unrouted or open?):
           spare_g00_tielo_0, spare_g00_tielo_1, spare_g00_tielo_2, spare_g01_tielo_0, spare_g01_tielo_1 and 121 more
   ERROR gatesim      11 of 12 items passed, 223 s
           error final/build: ... final.v:112046: ERROR: Cannot add cell `\spare_g00_tielo_0' because a signal with the
           same name was already created at ... final.v:28137.7-28137.24!

Each tie net of the spares had the name of its tie cell, which Verilog does not allow. The nets are named
``spare_gNN_low_N`` since d58130b, and r14 is that layout.

In r13b the stage ``scan_balance`` took the gap at the slow corner from 0.434 ns to -0.168 ns with one
``sg13g2_dlygate4sd3_1``, and in r13c from 0.444 ns to -0.157 ns. The chains were left as they are: no chain mixes
pclk with the clk_ck family, and the scan hops between clk_ck, clk_h and clk_q had hold of 0.101 to 0.206 ns in shift
at the fast corner.
