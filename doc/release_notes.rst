Release notes
=============

Release 4.2
-----------

Release 4.2 mends one defect of release 4.1's RTL, which both layouts carried. Both layouts are new layout runs of
release 4.1's floorplans, with its pins, pin order, goals and settings, and with one change to the ECO rounds (Layout,
ECO rounds). ``make signoff`` builds the default layout and ``make signoff VARIANT=deep`` the deep one.

For software
~~~~~~~~~~~~

- An APB transfer that the master starts on the first pclk edge after ``presetn`` rises takes effect. It meets one
  wait state, because ``apb_pready`` rises one pclk cycle after ``rst_p_n`` releases. In release 4.1 a write set up
  there completed with ``apb_pslverr`` low and changed nothing, and a COMMIT write set up there started no commit
  while COMMIT.REQUEST read 0 at once. A transfer that is on the bus when ``presetn`` falls still completes without
  effect (Clocks, resets and configuration, Configuration and the commit handshake).
- The register map, its fields and reset values, and STATUS are release 4.1's.

For the test team
~~~~~~~~~~~~~~~~~

- Both layouts have 16 chains with release 4.1's structure. Chain 15 holds 239 ``pclk`` flip-flops, one more than
  release 4.1 for the APB's sample of the setup phase, which has no reset. The default layout has 8,163 scan
  flip-flops and the deep layout 8,234. Patterns come from each layout's own netlist, since both are new layouts.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- Both layouts replace release 4.1's views with the same LEF pins and pin order (the abstract check holds them
  against release 2.1's), new obstructions, timing, netlist and spare list. The clock arrivals are in Integration,
  Release 4.2. The SRAM instance paths are release 4.1's.

Release 4.1
-----------

Release 4.1 mends four defects of release 4.0's RTL, which both layouts carried. Both layouts are new layout runs of
release 4.0's floorplans, with its pins, pin order, goals and settings. ``make signoff`` builds the default layout and
``make signoff VARIANT=deep`` the deep one.

For software
~~~~~~~~~~~~

- An APB write whose access phase is cut by ``presetn``, and which is held on the bus through it, completes after the
  release without effect. In release 4.0 such a write took effect against the register file that ``presetn`` had just
  reset, so a COMMIT write cut that way committed the reset values under traffic (ENABLE clear, CAS_LATENCY 3,
  T_RDDATA_EN 2), which could give a read another read's data or leave it waiting. Software writes again after
  ``presetn`` to change a register.
- A WRITE issued just before ``rst_n`` now leaves the DFI with its four words and masks also when the fabric's divider
  restarts on the release edge. In release 4.0 its third word could repeat the first. The phase counter aligns to
  ``fabric_phase`` only once the 16-cycle drain is over, and the release still comes 8 to 11 cycles after the drain
  (Clocks, resets and configuration, Phase counter).
- ``dfi_odt`` follows the WRITEs that were registered with ODT_ENABLE set. The reset drain no longer raises it for a
  WRITE registered with ODT_ENABLE clear, a commit that sets ODT_ENABLE under write traffic holds the next WRITE until
  ``dfi_odt`` has been high for two cycles, and a commit that clears it leaves the termination of the WRITEs already
  registered on until WL + 2 cycles after them. A READ always follows two cycles of low ``dfi_odt`` (Command
  scheduling, On-die termination).
- The register map, its fields and reset values, and STATUS (5 or 6 in bits 15:12) are release 4.0's.

For the test team
~~~~~~~~~~~~~~~~~

- Both layouts have 16 chains with release 4.0's structure. Chain 15 holds 238 ``pclk`` flip-flops, one more than
  release 4.0 for the APB's record of a setup phase. The default layout has 8,162 scan flip-flops and the deep layout
  8,233. Patterns come from each layout's own netlist, since both are new layouts.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- Both layouts replace release 4.0's views with the same LEF pins and pin order (the abstract check holds them
  against release 2.1's), new obstructions, timing, netlist and spare list. The SRAM instance paths are release
  4.0's.
- The ports are timed as before. Every port keeps a buffer of its own between the pin and the logic, which the
  layout no longer lets repair remove.

Release 4.0
-----------

Release 4.0 adds the deep-queue derivative and folds release 3.1 into the sources. One package parameter,
``QUEUE_DEPTH``, sets how many requests each bank of a core keeps: 32 in the default layout, 64 in the deep layout.
Both layouts are the level ``barataria_dmc`` at 200 MHz, also timed at 175 MHz, with release 2.1's die, pins and pin
order. The default layout is release 3.1's function in all layers on release 2.1's floorplan. The deep layout takes the
kit's 512x32 SRAM for the two descriptor SRAMs and fits release 2.1's slot pin for pin. ``make signoff`` builds the
default layout and ``make signoff VARIANT=deep`` the deep one. Release 3.1 and the compact derivative build from
release 3.1's commit (c7d1545).

For software
~~~~~~~~~~~~

- STATUS bits 15:12 (QUEUE_DEPTH_LOG2) read 5 on the default layout and 6 on the deep layout, so software can tell the
  products apart. Release 3.1 read 0 there. Every other register, field and reset value is release 3.1's.
- On the deep layout a bank accepts 64 requests before its port stops accepting requests to it, against 32. Nothing
  else at the ports or on the DFI changes, and the default layout's cycles are release 3.1's.
- The latency bound has no term that depends on the depth, so only a request deep in a full queue waits longer. A
  read behind 63 reads of its bank is bounded by 115,863 cycles at the reset values (662 us at 5.714 ns, 579 us at
  5.0 ns), and by 45,658 and 43,017 cycles at the 175 and 200 MHz grades' values (110,426 and 84,057 above 85 C),
  against 59,236, 23,104 and 21,787 behind 31 reads (Command scheduling, Latency bound).
- T_REFI resets to 682 in the RTL and in both layouts, as in release 3.1.

For the test team
~~~~~~~~~~~~~~~~~

- Both layouts have 16 chains with release 2.1's structure: chains 0 to 14 hold the ``clk_ck`` family and chain 15
  the 237 ``pclk`` flip-flops. The default layout has 8,161 scan flip-flops and the deep layout 8,232, whose chains
  hold 532 to 534 flip-flops each (at most 650). Patterns come from each layout's own netlist, since both are new
  layouts.
- The 22 T_REFI flip-flops of release 3.1's ECO are ordinary synthesized registers again, named by their reset value
  of 682.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- The deep layout swaps pin for pin into release 2.1's slot: its LEF has release 2.1's outline and pins in name,
  direction, layer, shape, position and order, which the abstract check holds against release 2.1's pin shapes, with
  obstructions of its own. Its GDS, netlist, SPEF, Liberty views with their resolved SDC, and spare list are its own,
  and its mode SDC files and pin order equal the default layout's.
- The default layout is a new layout of release 2.1's floorplan. Its views replace release 3.1's, with the same LEF
  pins and pin order and new obstructions, timing and netlist.
- Each SRAM macro's instance path gains a generate block between the wrapper and the macro:
  ``u_descriptor_sram_low.g_words256.u_macro`` on the default layout and ``u_descriptor_sram_low.g_words512.u_macro``
  on the deep layout. Scripts that name the macros by path, such as memory test or SRAM power hook-ups, change with
  it.
- The deep layout's clocks arrive and its ports are timed as the Integration chapter gives for it (Integration,
  Release 4.0).

Release 3.1
-----------

Release 3.1 changes one reset value: T_REFI resets to 682 instead of 1,365, in the APB register file and in its
``clk_ck`` copy of the configuration, so that the reset values meet the device's rules at both grades above 85 C as
well. The change is a metal-only ECO of both released layouts, release 2.1's and the compact derivative's, made from
their spare cells. Release 3.0's RTL stays in ``rtl/``, and the ECO applies the change as a patch to a copy of it.

For software
~~~~~~~~~~~~

- The reset value of T_REFI (REFRESH, bits 26:16) is 682, the 175 MHz grade's count of the 3.9 us refresh interval
  above 85 C: 3.897 us at 5.714 ns and 3.41 us at 5.0 ns. 1,365 was 7.80 us and 6.83 us, too long above 85 C at both
  grades. The values that the block takes without software, the ``clk_ck`` copy after ``rst_n`` and what a COMMIT
  cut short by ``presetn`` commits, now meet the device's rules above 85 C too (Interface, Registers).
- The range of T_REFI (256 to 1,560), the register map, every other reset value, and every cycle at the ports and on
  the DFI once software has committed its own values are release 3.0's. The copy's reset T_REFI never paces refresh,
  because the initialisation waits for a commit.
- Software still programs its grade's values: T_REFI 1,365 at 175 MHz and 1,560 at 200 MHz up to 85 C, 682 and 780
  above. The sustained workload programs them, so its throughput does not change.
- At the reset values refresh costs about 50 cycles in every 682 instead of every 1,365, 7.3% of the bus time
  against 3.7%. The derived rate there falls from 211 to 203 bursts per 1,000 cycles, and from 206 to 198 with every
  row change lost (Specification, Throughput).
- The latency bound at the reset values is now the bound above 85 C. For a read with no request ahead of it in its
  bank it is 4,074 cycles (23.3 us at 5.714 ns, 20.4 us at 5.0 ns) instead of 2,022, with the first beat within
  4,090. For a write it is 2,019 cycles (11.5 us, 10.1 us) instead of 1,193, and for a read behind 31 reads 59,236
  cycles (338 us, 296 us) instead of 23,839 (Command scheduling, Latency bound). The bounds at the grades' values are
  unchanged.

For the test team
~~~~~~~~~~~~~~~~~

- The scan chains of both layouts keep release 3.0's order, length and polarity bit for bit, because scan data is
  taken from each flip-flop's raw output.
- The 22 flip-flops of T_REFI, 11 in the register file and 11 in the ``clk_ck`` copy, hold the other polarity of
  their field bit after reset in the new netlist, since every bit differs between 1,365 and 682. In each register
  the six bits set in 1,365 go from holding their complement to holding their true value, and the five bits set in
  682 go the other way. Patterns are therefore generated from the new netlist of each layout.
- The 22 flip-flops keep their release 3.0 instance names, whose suffix (``$_DFFE_PP1P_`` or ``$_DFFE_PP0P_``) gives
  release 3.0's reset value, not release 3.1's.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- Each ECO'd layout keeps its released outline, pins, pin order, base layers and supply grid above Metal5
  (sign-off's frozen check, r36). Release 2.1's layout stays 2,172.96 x 1,451.52 um and the derivative's
  2,067.84 x 1,372.14 um.
- New views replace release 3.0's for the same layout: GDS, netlist, SPEF, the Liberty views with their resolved SDC,
  the spare list, and the LEF, whose obstructions changed around the new wires and whose pins did not. The pin order
  and the mode SDC files are unchanged (Integration, Release 3.1).
- Timing at the ports moves by a few picoseconds. The trial top on the ECO's views passes every mode at both corners
  on each layout (r36).

Release 3.0
-----------

Release 3.0 adds a compact derivative for a second SoC whose slot is smaller: release 2.1's RTL, function, bench,
constraints, modes and 200 MHz grade in a 3:2 outline of 2,067.84 x 1,372.14 um (2,837,338 um\ :sup:`2`, 10% below
release 2.1). It is built from the same sources with ``VARIANT=compact`` into ``build/barataria_dmc_compact`` and
signed off with ``signoff/barataria_dmc_compact.toml``, whose goals are the die area (at most 2,838,000
um\ :sup:`2`), the clk_ck period (at most 5.0 ns), power (at most 31.0 mW) and standard cells (at most 730,000
um\ :sup:`2`). Release 2.1's layout is unchanged and stays the default build: ``make signoff`` rebuilds it byte for
byte. Both layouts were built and signed off by the release runs r33 and r34 from commit 878e5ed, whose layouts are
those of the recording runs r28 and r32.

For software
~~~~~~~~~~~~

- Nothing changed in either layout. Registers, fields, reset values, the latency bound and every cycle at the ports
  and on the DFI are release 2.1's, and the workload gives 215 bursts per 1,000 ``clk_ck`` cycles on both (r32).

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- Release 2.1's views, outline, pins and pin order are unchanged.
- ``make views VARIANT=compact`` writes the derivative's own views into ``build/barataria_dmc_compact/views``, under
  the same file names as release 2.1's: GDS, LEF, Liberty of ``func``, ``shift`` and ``capture`` at both corners with
  their resolved SDC, netlist, SPEF, mode SDC, pin order and spare list. The macro is still ``barataria_dmc``.
- The derivative's pins have release 2.1's names, directions, layers, edges and order, at positions of its own
  (Floorplan, Compact derivative). The core ports span x 43.68 to 2,024.16 um on the north edge, the DFI row x 779.04
  to 1,206.72 um on the south edge at a pitch of 4.32 um with ``clk_ck`` at 1,033.92 um, the APB pins y 1,025.22 to
  1,231.86 um on the west edge and the test pins y 1,085.70 to 1,171.38 um on the east edge.
- The derivative's clocks arrive later: the mean over the port registers at the slow corner is 2.351 ns on clk_ck
  (2.065 ns in release 2.1), 2.350 ns on clk_q, 1.218 ns on pclk and 3.321 ns on ``scan_clk`` in shift (2.621 ns), so
  a top balances its PHY, fabric and tester paths to these figures (Integration, Compact derivative).
- The derivative takes 21.63 mW on the workload (21.21 mW), and sign-off's static IR drop is 0.139% (0.091%).
- The trial top passes on the derivative's views in every mode at both corners (r32).

For the test team
~~~~~~~~~~~~~~~~~

- Both layouts have 8,161 scan flip-flops in 16 chains of 530, 529 (thirteen of them), 517 and 237 flip-flops, the
  last of them the ``pclk`` chain. The chains are stitched by location, so their order differs between the layouts
  and is given by each layout's netlist.
- The 101 enable gates and the three divider gates take ``scan_mode`` as their test enable, so in shift and capture
  every gate is open and every flip-flop loads on each ``scan_clk`` edge. Capture therefore tests nothing behind an
  enable: no fault in the logic that only computes the 101 enables can reach a flip-flop, and whether a gated register
  holds its value while its enable is low, which the gate alone now ensures, is never exercised. On release 2.1's
  layout 97 of the enables come through logic and 4 straight from a flip-flop, and 57 cells (537 um\ :sup:`2`) feed
  only enables; on the derivative's layout the enables are the same and 55 cells (515 um\ :sup:`2`) feed only
  enables. A further 367 cells on each layout feed an enable and other logic, and their faults are seen only through
  that other logic (``make enable-cones``). These faults need a functional test.
- Shift and capture run at ``scan_clk`` 40 ns. On the derivative their setup slack is +14.01 ns at the slow corner
  and their hold slack +0.039 ns at the fast corner (r32).

Still open
~~~~~~~~~~

- ``make correlation`` is outside its 20 ps aim on two setup items of the derivative (func slow 83 ps, shift slow
  45 ps) and on three of release 2.1, all with the flow pessimistic.
- The derivative's setup slack at the slow corner is +0.186 ns and its slow-corner hold +0.060 ns, against +0.409 and
  +0.202 ns in release 2.1.
- Release 2.1's open items stand for both layouts: the three surviving mutants on the locked bench, the kit's extra
  DRC rules and the trial top's LVS not run, and the reset T_REFI above 85 C.

Release 2.1
-----------

Release 2.1 is release 2.0 with less power and less cell area at the same grade, ``clk_ck`` at 200 MHz (5.0 ns). The
function, the bench, the outline, the pins and pin order, the modes, clocks, port budgets and limits are release 2.0's.
The registers that load only on a condition sit behind 69 more clock gates (Clocks, resets and configuration, Enable
gates), neighbouring tied SRAM pins share their tie cells, and ``scan_mode`` reaches its loads through a placed tree.
Sign-off's power on the workload falls from 34.38 to 21.21 mW and the standard cells from 767,863 to
727,680 um\ :sup:`2`, within the release's goals of 31.0 mW and 730,000 um\ :sup:`2`. It was built and signed off by the
release run r30 from commit 60db7fd, whose layout is that of the recording run r28. The same layout also meets timing
at 175 MHz, with +1.123 ns of setup and +0.035 ns of hold (r28). Release 2.0 stays buildable from commit 1633870.

For software
~~~~~~~~~~~~

- Nothing changed. Registers, fields, ranges, reset values, the latency bound and every cycle at the ports and on the
  DFI are release 2.0's, and the sustained workload still gives 215 bursts per 1,000 ``clk_ck`` cycles (r28).

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- The block takes 21.21 mW at 200 MHz on the sustained workload, sign-off's figure at the typical corner over the
  whole workload run, initialisation included (r28). Sign-off's static IR drop is 1.09 mV (0.091%) at that power.
- The outline (2172.96 x 1451.52 um), the pins and the pin order are release 2.0's, which are release 1.2's:
  ``make check-abstract`` found every pin, outline and pin order line equal to ``checks/release_1.2`` (r28, r29).
- ``make views`` writes the views of the 2.1 layout. The Liberty views of ``func``, ``shift`` and ``capture`` at both
  corners and their resolved SDC are timed at 200 MHz, as in release 2.0.
- In ``func`` each scan port is now timed against the clock of the flip-flop at its end of the chain, with the same
  budget as before (0, 2.0 ns in and out): 11 ports against clk_ck, 5 against clk_h, 14 against clk_q and 2 against
  pclk. The list follows the chain stitching of this layout, and the top times each port against its own register of
  that clock (Integration, Scan ports in func).
- The block's clock arrival has moved with the new tree. The ``pclk`` mean rose from 0.875 to 1.259 ns at the slow
  corner, so the top balances its APB master again (Integration, Clock insertion and balancing).
- The LEF's largest cumulative antenna area ratio on a pin without diffusion is 131 (``scan_mode``). One pin,
  ``apb_pwdata[2]``, carries an antenna diode's diffusion of 2.0 um\ :sup:`2` at a ratio of 62.
- The spare list names the same 546 spare cells in 42 groups.

For the test team
~~~~~~~~~~~~~~~~~

- 8,161 scan flip-flops in 16 chains, as in release 2.0: chains 0 to 13 hold 529 or 530 flip-flops, chain 14 holds
  517 and the pclk chain 237 (r28).
- The 101 enable gates, 69 of them new, are held open by ``scan_mode`` in shift and capture, like the read buffer
  entry gates and the dividers before them, so every flip-flop takes every ``scan_clk`` edge. ``scan_mode`` must
  still change only while the clocks are held low.
- Shift and capture run at ``scan_clk`` 40 ns as before. Their setup slack is +14.78 ns at the slow corner and their
  hold slack +0.035 ns at the fast corner (r28).

Still open
~~~~~~~~~~

- ``make correlation`` on r28's layout is outside its 20 ps aim on three setup items, func at both corners (66 and
  28 ps) and shift at the slow corner (22 ps), all with the flow pessimistic.
- Three mutants of the sign-off draw survive the locked bench: a flight entry gate clocked on the inverted
  ``clk_ck``, a read path tap that only T_RDDATA_EN 4 selects, and core 3's ``drain_take`` without its reset
  (:doc:`verification`, Mutants).
- The kit's extra DRC rules and the trial top's LVS are not run, and the reset T_REFI breaks the device's rule above
  85 C, as in release 2.0.

Release 2.0
-----------

Release 2.0 is the DDR2-400 speed grade: release 1.3's function, RTL and bench, built and signed off with ``clk_ck``
at 200 MHz (5.0 ns), with ``clk_h`` at 10 ns and ``clk_q`` at 20 ns from the dividers. The layout is new, made by the
same flow, floorplan and spare provision from constraints at 5.0 ns, with release 1.3's outline, SRAM placement, pins
and pin order. It was built and signed off by the release run r25 from commit 1633870 (run record r25). The same
layout also meets timing at 175 MHz. Release 1.3 stays buildable from commit 6250f94.

For software
~~~~~~~~~~~~

- Registers, fields, ranges and reset values are release 1.3's. The reset values are the 200 MHz grade's values in
  every timing field except T_REFI (1,365), which software raises to 1,560 for the full 7.8 us refresh interval.
- At 200 MHz software programs T_RCD 3, T_RP 3, T_RAS 9, T_RC 12, T_RRD 2, T_FAW 10, T_WR 3, T_WTR 2, T_RTP 2,
  T_RFC 40, T_REFI 1,560 and CAS_LATENCY 3 (Interface, Registers). Above 85 C T_REFI is at most 780. T_RAS 8,
  T_RC 11, T_FAW 9 and T_RFC 35 to 39 lie inside the ranges but break the device's rules at 200 MHz.
- Initialisation takes 40,001 cycles with CKE low (200 us) and 81 after CKE rises (405 ns).
- The latency bound is unchanged in ``clk_ck`` cycles. At the 200 MHz grade's values the first beat of a read with
  no request ahead of it in its bank comes within 1,509 cycles (7.5 us), a write within 1,193 cycles (6.0 us), and a
  read behind 31 reads within 21,787 cycles (109 us). With T_REFI at 780 the first of these is 3,048 cycles
  (15.2 us) (Command scheduling, Latency bound).
- The sustained workload gives 215 bursts per 1,000 ``clk_ck`` cycles, 43.0 million bursts per second at 200 MHz.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- The outline (2172.96 x 1451.52 um), the pins and the pin order are release 1.3's, which are release 1.2's:
  ``make check-abstract`` compares the LEF and the pin order view with ``checks/release_1.2`` and found every pin,
  outline and pin order line equal.
- ``make views`` writes the views of the 2.0 layout into ``build/barataria_dmc/views``. The Liberty views of
  ``func``, ``shift`` and ``capture`` at both corners and their resolved SDC are timed at 200 MHz. Each mode's SDC in
  the views has the ``clk_ck`` period written in, so it stands alone; in the sources all three modes take it from
  ``constraints/clock_period.tcl``.
- The crossing bounds and the data transition limit follow the period: 5.0 ns and 1.0 ns. The port budgets are
  unchanged in ns at the block's mean clock arrival, so the top keeps 2.0 ns of each DFI input, 2.3 ns of each DFI
  output and 11.4 ns of each core port path, and the block's own share is smaller (Integration).
- The block's clock arrival has changed with the new tree: ``make clock-arrival`` gives the means that the top
  balances to, from the release run's database.
- The spare list names the same kinds of spare cells in 42 groups, and none is used.
- The LEF's largest cumulative antenna area ratio on a pin without diffusion is 100 (``scan_en``). ``clk_ck`` and
  ``apb_pwdata[19]`` carry an antenna diode's diffusion of 2.0 um\ :sup:`2` in the LEF, at ratios of 269 and 180,
  which the rule allows for that diffusion (Integration).

For the test team
~~~~~~~~~~~~~~~~~

- 8,161 scan flip-flops in 16 chains, the longest 530, as in release 1.3. The pclk chain has 237 flip-flops.
- Shift and capture run at ``scan_clk`` 40 ns as before. Their setup slack is +12.5 ns at the slow corner.

Still open
~~~~~~~~~~

- The open items of release 1.3 stand: ``make correlation`` outside its 20 ps aim (run record r25), the two control
  mutants, the kit's extra DRC rules and the trial top's LVS not run, the reset T_REFI above 85 C.
- The routing ECO stage names one cell that sign-off's routing check needed moved, and a change of the netlist or
  placement needs a new reading of that check.

Release 1.3
-----------

Release 1.3 carries release 1.2's function in all layers and serves both speed grades with one RTL and one bench: the
175 MHz grade (5.714 ns), at which it is signed off, and the 200 MHz grade (DDR2-400, 5.0 ns), whose timing is a later
release. The ADDRESS_ERROR logic of release 1.2 is now part of the RTL and the synthesized netlist. The layout is new,
made by release 1.1's flow, floorplan and spare provision, with release 1.2's outline, pins and pin order. It was built
and signed off by the release run r22 from commit 6250f94 (run record r22). Release 1.2 stays buildable from commit
2f173c1 (``make signoff`` there rebuilds release 1.1's layout and applies its metal-only stage), release 1.1 from
691f833 and release 1.0 from ff8946f.

For software
~~~~~~~~~~~~

- The reset values of four timing fields change: T_RAS 9 (was 8), T_RC 12 (11), T_FAW 10 (9) and T_RFC 40 (35). They
  are the 200 MHz counts, and T_REFI keeps the 175 MHz count of 1,365, so the reset values meet the device's rules at
  both grades, including what a COMMIT cut short by ``presetn`` loads (Interface, Registers).
- T_REFI's range now reaches 1,560, the 200 MHz count of 7.8 us. The other ranges are unchanged.
- Software programs its grade's values (Interface, Registers). At 175 MHz: T_RCD 3, T_RP 3, T_RAS 8, T_RC 11,
  T_RRD 2, T_FAW 9, T_WR 3, T_WTR 2, T_RTP 2, T_RFC 35, T_REFI 1,365. At 200 MHz: T_RCD 3, T_RP 3, T_RAS 9, T_RC 12,
  T_RRD 2, T_FAW 10, T_WR 3, T_WTR 2, T_RTP 2, T_RFC 40, T_REFI 1,560. CAS_LATENCY 3 serves both. Above 85 C T_REFI
  is at most 682 at 175 MHz and 780 at 200 MHz.
- Values inside the ranges that break a DDR2 rule: at 200 MHz T_RAS 8, T_RC 11, T_FAW 9 and T_RFC 35 to 39; at
  175 MHz T_REFI 1,366 to 1,560. The block does not know its period and does not check them.
- Initialisation waits 40,001 cycles with CKE low and 81 after CKE rises, counted for 5.0 ns, which is 228.6 us and
  463 ns at 5.714 ns. From an ENABLE commit to INIT_DONE therefore takes about 29 us longer than in release 1.2 at
  175 MHz.
- The latency bound stays in ``clk_ck`` cycles. Its worked example now uses the new reset values, and the
  specification gives it in microseconds at both grades (Command scheduling, Latency bound).

For the test team
~~~~~~~~~~~~~~~~~

- The ADDRESS_ERROR logic (four sticky bits in clk_q and their two-stage synchronisers in pclk, twelve flip-flops) is
  on the scan chains like every other flip-flop, so scan patterns now cover it. The chains are still 16, within the
  same length limit of 650 flip-flops, and no chain ends on a synchroniser's first stage.
- Every spare cell is unused again, and the spare flip-flops stay outside every chain.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- The outline, the pins and the pin order are release 1.2's: ``make check-abstract`` compares the LEF and the pin
  order view with release 1.2's, kept in ``checks/release_1.2``.
- The views are new, written by ``make views`` from release 1.3's layout into ``build/barataria_dmc/views`` (GDS, LEF,
  Liberty of the three modes at both corners with their resolved SDC, netlist, pin order, spare list, SPEF). The mode
  SDC files have no separate file for the clk_q to pclk bound any more: it is part of ``func.sdc``.
- The ``coreN_req_addr[27:26]`` pins keep their setup and hold arcs against clk_q. They meet the input buffers beside
  their pins again, so the antenna diodes that release 1.2 asked for beside them are no longer needed. The LEF's
  largest cumulative antenna area ratio is 92 (``pclk``).

Still open
~~~~~~~~~~

- ``make correlation`` fails on two setup items against its 20 ps aim (func and shift at the slow corner, 49 and 47 ps
  with the flow pessimistic), from the two extraction engines.
- Two control mutants of the sign-off draw survive (:doc:`verification`, Mutants).
- The kit's extra DRC rules are not run, and the trial top's LVS was not run.
- The 5.0 ns runs are outside sign-off's coverage, mutants and gate-level simulation, and the block's timing at
  5.0 ns is the speed-grade release's job.
- The reset value of T_REFI breaks the device's 3.9 us rule above 85 C at both grades.

Release 1.2
-----------

Release 1.2 adds a sticky ADDRESS_ERROR bit per core to STATUS, as a metal-only change of release 1.1's layout made
from its spare cells. No cell is added, removed, moved or resized, and the ports, pins, outline and power grid are
release 1.1's. It was built and signed off by the release run r18 from commit 2f173c1 (run record r18). Releases 1.1
and 1.0 stay buildable from their commits 691f833 and ff8946f.

For software
~~~~~~~~~~~~

- STATUS (0x008) bits 19 to 16 are ADDRESS_ERROR, bit 16 + N for core N, read-only. A bit is set when core N's
  request is taken with address bits 27 and 26 other than N, and it stays set until ``rst_n``. A read, a write and
  ``presetn`` leave it alone. The request itself is still served in the core's own bank at the aliased address, as
  in release 1.1 (:doc:`interface`, Address mapping and Registers).
- A STATUS read set up on the third pclk edge after the request was taken, or later, shows the bit. Right after
  ``presetn`` alone, reads stalled by ``apb_pready`` and the read set up on the first pclk edge after ``rst_p_n``
  releases return 0 in every status bit, and later reads return the held bits.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- ``coreN_req_addr[27:26]`` now have loads, so the Liberty views give them setup and hold arcs against clk_q. The 20
  input bits without load are ``apb_pwdata[31:28]`` and ``coreN_req_addr[3:0]``.
- Every mode's SDC gains ``eco/address_error.sdc``, which bounds clk_q to pclk to 5.714 ns without a hold check in
  func and does nothing in shift and capture. The views' SDC and the sign-off table carry it.
- The pin order and the outline are release 1.1's. The LEF differs only in a few obstruction rectangles and in the
  antenna figures of the eight ``coreN_req_addr[27:26]`` pins, which now reach gates. One of them reaches a
  cumulative ratio of 190 of the rule's 200 inside the block, so the top puts an antenna diode beside each of them.
- The GDS differs from release 1.1's on Metal1 to Metal5 and Via1 to Via4 only, so the fix needs those nine masks
  (:doc:`eco`).
- ``barataria_dmc.spares`` marks each spare cell as used, spare or tie: 44 are used and 376 remain, among them 30
  flip-flops.

For the test team
~~~~~~~~~~~~~~~~~

- The 12 new flip-flops (the sticky bits and their synchronisers) are spare scan flip-flops outside every chain, with
  their scan inputs tied low. The chains are release 1.1's. Scan capture cannot set or observe these flip-flops, so
  stuck-at faults in the new logic are not covered by the scan patterns and need a functional test: a request with
  wrong address bits and a STATUS read, as ``+test=address_error`` does.

Still open
~~~~~~~~~~

- The open items of release 1.1 below stand.
- The detailed router moved 16 nets beyond the patch, among them a pclk and a clk_h net, to clear spacing; sign-off
  counts 121 nets rerouted (:doc:`eco`, Routing).
- ``make correlation`` on release 1.2's layout fails on the shift item of release 1.1 (48 ps, the flow pessimistic)
  and passes the other 15 items (run record r19).
- The kit's DRC deck found no marker on the trial top with release 1.2's views (run record r19). Its LVS was not
  run.

Release 1.1
-----------

Release 1.1 is the first revision of the block after release 1.0, with the RTL unchanged since commit 7bfb969. It
adds a timed capture mode, a data transition limit of the design's own, spare cells and an abstract whose pins are
clear of its obstructions, and it traces and removes most of the hold buffers of 1.0. It was built and signed off by
the release run r15 from commit 691f833 (run record r15). Release 1.0 stays buildable from its commit
ff8946f.

For the top-level team
~~~~~~~~~~~~~~~~~~~~~~

- The LEF's obstructions are cut back to each layer's minimum spacing around every pin shape, on TopMetal1 around
  the supply stripes and on Metal3 and Metal4 around the signal pins. ``make check-abstract`` compares the LEF with
  the GDS view. ``make trial-top`` places the block from its LEF at a trial top, joins its supply pins from
  TopMetal2, routes every signal pin to a top port and times the block from its Liberty views in every mode
  (:doc:`integration`, Trial top).
- The views gain ``capture.sdc`` and the Liberty views of mode ``capture`` at both corners.
- ``barataria_dmc.spares`` lists the 546 spare cells with their places and tie nets.
- Data nets are held to a transition of 1.1 ns in every mode, and the worst ``fill_entry`` path of 1.0 is gone.
- Under ``scan_clk`` the pclk registers are clocked later by one delay cell on the scan clock's leg of the APB root
  mux, near the clk_ck family's arrival. The delay cell is not on the pclk path of func. :doc:`integration` (Clock
  insertion and balancing) gives the arrival per clock and mode of the release run.

For the test team
~~~~~~~~~~~~~~~~~

- Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is the constraints' mode ``capture`` and is signed off with
  ``func`` and ``shift`` at both corners (:doc:`integration`, Scan).
- The spare flip-flops are scan flip-flops outside every chain, with their clocks tied low and held in reset. The 16
  chains are unchanged in number and limit.

Still open
~~~~~~~~~~

- ``make correlation`` fails on one setup item against its 20 ps aim (shift at the slow corner, 48 ps with the flow
  pessimistic, on the layout of run r15; two items in run r09), from the two extraction engines.
- Two control mutants of the sign-off draw survive (:doc:`verification`, Mutants).
- The kit's extra DRC rules are not run, and every fast-corner figure rests on the SRAM's view at -55 C.
- The trial top has no clock tree and no cells of its own, and its LVS was not run. The kit's DRC deck found no
  marker on its merged layout.
- The scan flops' SCD pins are timed for hold in func, where the scan mux passes D. This is harmless pessimism since
  hold repair takes only missed ends, and it is kept so that a constraint does not hide a real path.
- The recovery checks of the ``clk_ck`` reset have 0.820 ns, about 0.6 ns less than in release 1.0. Trial layouts
  tie the loss to the placement's strong buffers on long logic nets, but not to one net (Timing and layout closure,
  Recovery and removal).

Release 1.0
-----------

Release 1.0 of Barataria-DMC is the block ``barataria_dmc`` at READ_BUFFER_DEPTH 8, hardened in IHP SG13G2 and signed
off in the modes ``func`` and ``shift`` at the corners ``slow_1p08V_125C`` and ``fast_1p32V_m40C``. It was built and
signed off by the release run r12 from commit ff8946f (runs/r12_release.rst).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Contents
   * - RTL
     - ``rtl/``
     - The SystemVerilog of ``barataria_dmc`` and its units, with READ_BUFFER_DEPTH at its default of 8
   * - Specification
     - ``doc/``
     - This manual, from :doc:`specification` and :doc:`interface` to the layout, the sign-off table and
       :doc:`integration`
   * - Testbench
     - ``tb/``
     - The self-checking bench ``barataria_dmc_tb`` with its fabric, core, APB, PHY and DDR2 models (:doc:`verification`)
   * - Protocol models
     - ``model/``
     - The Murphi models of the request ordering and the queue pipeline (:doc:`models`)
   * - Constraints
     - ``constraints/``
     - ``func.sdc`` and ``shift.sdc``, with the reason for every exception
   * - Layout flow
     - ``Makefile``, ``flow/``, ``tools/``
     - Synthesis, floorplan, scan, power grid, placement, clock trees, routing, ECO rounds, GDS and the hand-off views
   * - Checks
     - ``checks/``, ``tests/cases/``
     - The project's own checks, each with the bad input on which it is seen to fail
   * - Sign-off configuration
     - ``signoff/``
     - The configuration of the sign-off command and its locked limits
   * - Hand-off views
     - ``build/barataria_dmc/views/``
     - The views of :doc:`integration` (Hand-off views), built from the release run's final database and not kept in
       the repository

Building
~~~~~~~~

Every target is run from the repository's root. The IHP SG13G2 kit is read from ``$PDK_ROOT``, and the tools that
the targets need are listed in the README (Building and testing).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make gds``
     - Synthesis and every layout stage up to ``build/barataria_dmc/final.odb``, ``final.def``, ``final.v`` and the
       merged layout ``final.gds``
   * - ``make views``
     - The hand-off views in ``build/barataria_dmc/views/`` from the final database: a copy of the GDS, the LEF
       abstract, the routed netlist, the pin-order file, the SPEF of the slow and fast RC corners, the SDC of each mode
       without its input drivers, and for each mode and corner a Liberty view with the SDC that its session resolved
   * - ``make signoff``
     - ``make gds views``, then the sign-off command on the layout and the project's own checks on the same database.
       The release run is ``make signoff SIGNOFF_FLAGS=--release``, which compares its figures with
       runs/signoff.csv as an earlier ``--record`` run wrote them.
   * - ``make check-liberty``, ``make clock-arrival``
     - The Liberty views against the flat timing of the final database, and the clock arrival that the top balances
       to (:doc:`integration`, Clock insertion and balancing)
   * - ``make ci``
     - The CI steps: the sign-off command's source checks (lock, design, bench, coverage, mutants), the bench at the
       other read buffer depths, the flow through placement with its checks and their bad inputs, the equivalence of
       the placed netlist with the RTL, and the early sign-off of the placed design
   * - ``make bench-depths``
     - Six bench runs each at READ_BUFFER_DEPTH 4 and 12, in ``build/bench/``
   * - ``make model``
     - Both protocol models checked with Rumur (``make model-install`` installs it)

Known limits
~~~~~~~~~~~~

- Verification leaves out the DDR2 bus beyond the DFI, the latency bound for a core that stalls its read data and
  for configurations without a bound, and read buffer depths other than 4, 8 and 12. Scan shift is simulated only on
  the routed netlist. The SRAM read-write conflict and the crossings between the related clocks are checked only through their
  effect at the ports. :doc:`verification` (Not checked) gives the full list.
- Two control mutants of the sign-off draw survive, because no port shows them. One takes the reset from core 3's
  ``drain_take`` register and the other from bank 6's tRCD counter (:doc:`verification`, Mutants).
- The kit's extra DRC rules are not run on this block (``[decks] extra_rules = false``).
- The flow's own extraction differs from sign-off's. In run r09 it read setup from 10 ps better to 73 ps worse than
  sign-off, the larger differences on long paths and on heavy nets of weak drivers, so the flow's slack on such
  paths can be off by about 50 to 75 ps. The ECO rounds keep a setup margin for it, and the release figures are
  sign-off's.
- Every figure timed at the fast corner rests on the SRAM's view at -55 C with the cells' view at -40 C, because the
  kit has no SRAM view at -40 C (:doc:`integration`, Corners and library views).
- The Liberty views carry no on-chip derate on their clock-to-output delays, so the top applies the constraints'
  cell derates to the block's arcs. The LEF's TopMetal1 obstruction covers the supply pins, which has not been tried
  at a top, and the abstract was not compared with the GDS.
- Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is not a mode of the constraints and is not timed.
- The locked limits hold the die to at most 3,155,000 um\ :sup:`2` and the synthesized cells to at most 62,000.
  About 31,000 placed cells and the block's 0.5% share of the IR-drop limit are the project's own targets.

Pending rows
~~~~~~~~~~~~

A check that does not yet meet its bar can be listed as a row in the sign-off's pending list, ``signoff/pending``,
and is still run and printed. The list is empty in this release, so every check must pass at the release run.

Pending rows at the release run: none.
