r17: recording run of release 1.2
=================================

State: the working tree at commit 28be054, run as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record TABLE_RUN="recording
run r17"``, which built the patched copy and its synthesis, reused release 1.1's layout and the ECO stage of r16
(same inputs), wrote the ECO's views, ran the sign-off command on ``signoff/barataria_dmc_eco.toml`` and then the
project's own checks on the ECO's database. The run took 27 minutes. The record flag wrote the ``barataria_dmc_eco``
rows of runs/signoff.csv, which the release run compares with.

A first attempt at commit dff4a79 was stopped: ``make signoff`` did not yet build the patched copy, so the sign-off
read a copy patched with the RTL alone and ran release 1.1's bench, and gate simulation of the patched synthesis
failed from its third random start. The bench's ``clk_ck`` could start high there, so its assignment at time 0 was a
falling edge that advanced the cycle count and shrank the power-up window from 24 edges to 8. Commit 7846c3e fixed
both (``eco/tb.patch`` and the Makefile).

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  crossings    9 of 9 items passed, 245 s
   PASS  slack        51 of 51 items passed, 262 s
   PASS  frozen       9 of 9 items passed, 358 s
   PASS  rtl          6 of 6 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 428 s
   PASS  lvs          10 of 10 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1141 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_bursts_per_kcycle=215 bench_workload_start_ns=2.2052e+05 bench_workload_end_ns=3.348e+05
            synth_cells=24740 die_area_um2=3.1541e+06 core_area_um2=2.863e+06 cell_area_um2=7.6651e+05
            wire_length_um=3.0177e+06 power_mw=30.361 period_ns=5.714 setup_slack_ns=0.81785 hold_slack_ns=0.052446
            timed_endpoints=54014 exceptions=14 excepted_endpoints=210 max_delays_ns=15.714
   SIGNOFF PASS barataria_dmc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The 30 checks that apply passed, among them size, structure, antenna, placement, grid, macros, parasitics,
electrical, coverage, corners, power, exceptions, clocks, constrained, sdc, ir and routing, which the excerpt leaves
out. The lock check of this configuration has one item, the locked files; the item that a configuration of the locked
limits' own name includes them applies to ``signoff/barataria_dmc.toml``, and this configuration includes the same
file. The frozen figures are 0 cells added, removed, resized or moved and 121 nets rerouted. The mutants draw on the
patched RTL caught 30 of 30 and 18 of 20, the two misses being release 1.1's (verification chapter, Mutants).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.818
     - +0.199
     - +2.459
     - +0.055
   * - shift
     - +12.436
     - +0.182
     - +16.370
     - +0.052
   * - capture
     - +12.436
     - +0.182
     - +16.370
     - +0.052

Against release 1.1 in r15 the wire length rose by 0.46% (3,017,730 against 3,003,985 um), the power by 0.1% (30.36
against 30.32 mW), the timed ends by 48 and the exceptions by two, the bound of the new crossing and its hold
exception. Setup and hold are within 0.5 ps of r15, and the worst paths are release 1.1's.

Own checks
----------

Every own check passed on the ECO's database with sign-off's SPEF: the clock tree at both corners with the 12 used
spare flip-flops counted and the 30 tied ones left out, the reset check on the patched RTL (0 of 28 control outputs
unknown), the scan check (0 of 16 chains failed), the grid, the Liberty views against flat timing (0 failed of 104
func, 32 shift and 40 capture arcs a corner), the abstract (938 signal and 2 supply pins), the clock arrival in every
mode and corner, and the sign-off table. The worst data transition is 1.038 ns slow and 0.449 ns fast, the same pins
as in r15.

``make eco-clock-arrival`` gives each used spare flip-flop's clock against the other sinks of its net. The four
sticky bits and the two stages on pclk leaves sit within 3 ps of their neighbours. The six stages behind the spare
clock buffer are 0.33 ns later than the pclk leaf that feeds the buffer at the slow corner (1.236 against 0.905 ns)
and 0.13 ns at the fast corner, with a clock slew of 0.21 ns. That is within the pclk skew limit, and the hold of the
paths into the first stages is mended by the spare repeaters (r16).

``make eco-masks`` compared the ECO's stream with release 1.1's: all 188,928 cell placements are equal, and the
layers that changed are Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1 and TopMetal2 are unchanged.
