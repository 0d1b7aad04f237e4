Design review
=============

The plan was checked before design work by working concrete cases through it, and every case that failed changed the
plan as stated below. DR-1 to DR-10 are the failing cases found then, H-1 to H-4 the hazards raised without a worked
failure, DR-11 to DR-13 the cases found by a second reading of the revised plan, DR-14 to DR-19 the faults found in the
hand-off of release 1.0, DR-20 to DR-25 the faults of release 1.1 met by the release 1.2 change, SG-1 to SG-5 and SG-7
the faults of the speed-grade plan met by release 1.3 (SG-7 a hazard without a worked failure), SG-6 and SG-8 the faults
of the release 2.0 plan, which builds the block with ``clk_ck`` at 5.0 ns, R-8, R-12 and R-13 the faults of release 2.0
met by release 2.1, PR-1 to PR-3 the faults of the release 2.1 plan, which recovers power and area at 5.0 ns with
clock gates, R-14 the fault of release 2.1 met by release 3.0, CD-1 to CD-5 the faults of the plan of the compact
derivative, ECO-1 to ECO-5 the faults of the plan of release 3.1, which makes the reset value of T_REFI 682 in metal
on both released layouts, and DQ-1 to DQ-3 the faults of the deep-queue plan of release 4.0, which adds a layout with
64 requests per bank. DR-21 to DR-25 name release 1.2's metal-only stage, whose files stay at commit 2f173c1, and
ECO-1 to ECO-5 name release 3.1's, whose files stay at commit c7d1545. Bench runs are those of :doc:`verification`, and
results of runs and checks are recorded in ``runs/``. Every case has a covering test or run with a recorded result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A single rotation pointer, advanced every phase while read and write phases alternate, gives the read phases
       only two of the four orders. With a large quota and a short read timer, two cores never issue a READ.
     - high
     - One rotation pointer per phase type, advanced at the start of each phase of that type.
     - ``+test=rotation`` (quotas of 8, phase timers of 16, every core saturating, every request checked against the
       latency bound), and the request-order model with its single-pointer fault.
   * - DR-2
     - A read accepted right after a write to the same address is enqueued before the write, which waits for its
       beats, and returns old data. Beats placed at the tail seen at the first beat can also land in the wrong slot.
     - high
     - Each port enqueues in acceptance order, a request behind a write waits in the two-entry port queue until the
       write is enqueued, and ``coreN_wr_ready`` is low unless a write waits for data.
     - ``+test=ordering`` (a write then a read of one address in consecutive ``clk_q`` cycles, and reads of either
       bank between a write request and its second beat), and the request-order model.
   * - DR-3
     - A core that keeps one bank full of row hits wins every CAS slot for that bank by index order, and a read in its
       other bank waits without bound.
     - medium
     - A core whose two banks both have a ready CAS alternates between them.
     - ``+test=bank_starve`` (row-hit reads streaming into one bank while a read and a write wait in the other,
       checked against the bound), the alternation check of ``+test=spacing``, and the request-order model.
   * - DR-4
     - After ``rst_n`` in mid-write, a beat left on the core's side is taken as the first beat of the next write, and
       every later write is one beat off. A reset that starts inside a ``clk_q`` cycle also drops ``ready`` long after
       the ``clk_q`` edge, so a transfer can complete while the port is already in reset.
     - high
     - ``rst_n`` also resets the fabric's side of each port and transfers in progress are abandoned on both sides. The
       ``clk_q`` logic enters and leaves reset only on ``clk_q`` edges, and the core-port outputs are ``clk_q``
       registers reset through their data inputs.
     - ``+test=reset`` with ``+seed=1`` and ``+seed=2`` (``rst_n`` with a write half delivered and reads in flight at
       each of the four ``clk_q`` positions, then accesses from every core queued for the first cycle after
       initialisation). Sign-off timing of the core-port outputs from ``clk_q`` registers met their 11.4 ns
       budget at both corners in the sign-off of r08.
   * - DR-5
     - The reset registers are in the scan chains and drive every flip-flop's reset, so shifting a 0 through them
       clears all chains. The read buffer entry gates open only when shifted enables happen to be 1, and at depth 12
       the flip-flops do not fit 15 chains of 500.
     - high
     - Reset wrappers hold every reset inactive while ``scan_mode`` is 1, every clock gate's test enable holds it open
       in ``shift``, and 16 chains of at most 650 flip-flops are used.
     - Scan shift simulation through every chain of the routed netlist (``make check-scan``: 16 chains of 229 to 529
       flip-flops shift, on the final database of r08) and sign-off in mode ``shift`` (slack and hold met in the
       sign-off of r08). ``+test=spacing`` ends in scan mode on ``scan_clk`` with both resets pulsed and no effect.
       Chain count and length in the CI floorplan and scan check.
   * - DR-6
     - A WRITE followed by ``rst_n`` one cycle later drops CKE and the write-data enables inside the burst, against
       the DDR2 rule for CKE. A short reset during a read return leaves words that arrive with no read in flight and
       shift every later burst.
     - medium
     - DFI commands turn to NOP at once, CKE and the data registers finish issued bursts (16 ``clk_ck``) before CKE
       falls, read capture ignores ``dfi_rddata_valid`` until initialisation completes, and DRAM contents are stated
       to be lost.
     - ``+test=reset`` (``rst_n`` in the cycle after a WRITE, and for 2 cycles during a read return), with the DDR2
       model failing CKE low in a burst and the reference model failing any stale word at a core.
   * - DR-7
     - ``presetn`` shortly after a commit clears the APB registers while the ``clk_ck`` side loads them two
       synchroniser stages later, so the configuration takes defaults or a mix of old and new fields.
     - medium
     - The commit is a level request and acknowledge, idle after reset, and loads from a ``pclk`` holding register
       that ``presetn`` does not reset and that is stable until acknowledged. A commit cut short takes effect whole or
       not at all.
     - ``+test=apb_reset`` (``presetn`` at six offsets after a COMMIT write of new values, traffic showing that old
       and new values never mix, and ``presetn`` inside the COMMIT access, which must start no commit), and
       ``presetn_commit`` and ``presetn_setup`` at the end of it (six writes held through ``presetn``, and writes
       and COMMIT writes set up on the first pclk edge after ``presetn`` rises).
   * - DR-8
     - The descriptor SRAM's slow-corner access (5.3 ns, 5.6 ns derated) into a ``clk_ck`` head register, with about
       0.5 ns of wire to the centre, misses the 5.714 ns period by about 1.0 ns.
     - high
     - A ``clk_h`` capture register beside each descriptor SRAM. A refill then takes 5 ``clk_ck`` from its start,
       the head and next registers cover it at the sustained rate, and the latency bound includes its worst case.
     - Slow-corner timing of the routed layouts from run r01 on; in the sign-off of r08 every ``clk_h`` to
       ``clk_ck`` path met setup and hold at both corners with extracted parasitics (Sign-off table).
   * - DR-9
     - The root multiplexers and gates take 0.5 to 0.6 ns, not 0.3 ns, and the read buffer entry gates add about
       0.6 ns, so the latest sinks reach about 2.8 ns derated against the 3.0 ns limit.
     - low
     - Budget revised, each port's entry gates placed on one short branch near the port, and insertion measured from
       the first clock tree on.
     - Insertion and skew check at both corners on every clock tree (``make check-clock-tree``). The first routed
       layout (run r01) met the insertion and skew limits at the slow corner.
   * - DR-10
     - A first die of 2,250 x 1,500 um with a 40 um core inset gives 54% utilisation, not the starting 53%.
     - low
     - The die is sized for 53% from every synthesized netlist, which gave 2,172.96 x 1,451.52 um at 52.9% (r00, and
       the release r08).
     - The CI floorplan check of the starting utilisation on the placed design.
   * - H-1
     - The two-port SRAM has no handling of a read and a write to one word in one cycle, so a refill that reads a
       descriptor in the ``clk_h`` cycle of its write returns undefined data.
     - high
     - A slot is read only after the bank heads have taken the enqueue's write to it, at least two ``clk_h`` edges
       after the SRAM latched that write. A descriptor whose bank has nothing older in the SRAM goes straight into the
       head or next register.
     - The queue pipeline model (Protocol models), in which a read of a word in the ``clk_h`` cycle of its write is
       an error, and an assertion in the SRAM wrapper in every bench run, besides the reference model's data and
       order checks.
   * - H-2
     - A ``clk_q`` request seen at two ``clk_h`` edges could be enqueued twice, and a one-cycle ``clk_ck`` pulse
       could fall between two ``clk_h`` edges and be missed.
     - high
     - Every crossing between the related clocks follows the two rules of the phase counter. The enqueue acts on a
       port once per ``clk_q`` period, and ``clk_ck`` signals into ``clk_h`` change only on edges that end a
       ``phase[0]`` cycle.
     - The queue pipeline model (Protocol models), whose broken variants of both rules fail, and the reference
       model, which fails a CAS command with no request queued and a request never served.
   * - H-3
     - A timing register at zero or at its maximum, or a phase timer long enough to hold refresh past the device's
       limit, breaks a DDR2 rule.
     - medium
     - Every field has a legal range and a value outside it is stored as the nearest end. The ranges keep refresh
       within the device's limit.
     - ``+test=limits`` (every field at its maximum, every field written below and above its range and read back,
       then traffic at every lower end), with the DDR2 model checking every spacing and the refresh interval.
   * - H-4
     - The SRAM inputs need up to about 1 ns of hold at the slow corner, which a register beside the macro misses.
     - high
     - Hold padding on every register that drives a macro input, repaired with 0.1 ns of margin at the slow corner.
     - Hold repair after the tree in each mode and corner (run r02 on), and the sign-off of r08, in which hold was
       met in both modes at the slow and fast corners.
   * - DR-11
     - The fabric's ``clk_q`` phase does not reach the block, so the block's own divider can run on other ``clk_ck``
       edges than the fabric's and the core ports sample on the wrong edges.
     - high
     - The ``fabric_phase`` input, to which the phase counter aligns while the block is in reset after the drain,
       and the sticky STATUS.PHASE_ERROR after it.
     - Every bench run but ``random`` and ``ordering`` holds the fabric's divider through reset at one of the four
       counts, so every offset of ``fabric_phase`` against the release is run. ``+test=reset`` also makes a late phase
       change, which must set PHASE_ERROR until the next ``rst_n``.
   * - DR-12
     - ``rst_n`` stops the divider, so ``clk_h`` and ``clk_q`` have no edges while ``rst_n`` is low and their
       domains cannot enter reset.
     - high
     - The phase counter never stops. The block drains for 16 ``clk_ck`` after reset asserts and holds reset for 8
       to 11 ``clk_ck`` after the release, so every domain sees its own reset edges.
     - ``+test=reset`` and ``+test=apb_reset`` (each reset alone in mid-traffic), and the four-state simulation of
       the RTL in which no control output is unknown after reset (``make check-reset``).
   * - DR-13
     - A write to a bank whose 32 slots are all taken is given the slot of an older write that still waits, and its
       beats overwrite that write's data.
     - high
     - A slot is reserved before the first beat and released 4 ``clk_ck`` after its CAS command, and the head and
       next registers count among the 32.
     - ``+test=limits`` (one bank filled with row-missing writes until its queue holds 32, then read back), and the
       request-order model with its early-release faults.
   * - DR-14
     - Every hold row of the sign-off table ends at a scan-data pin in func, where the scan mux passes D, and three
       setup rows are port paths, so the table gives no functional crossing at all.
     - medium
     - The table takes register paths alone, from a register or SRAM of the launch clock to a register, clock-gate
       enable or SRAM pin of the capture clock. Port and scan-data paths go into a second table.
     - :doc:`signoff_table` of the release 1.1 run, and ``make check-signoff-table-case`` (a port path and a
       register path that miss, and an exception without a reason).
   * - DR-15
     - The design has no transition limit of its own, and the worst setup path runs through an
       ``sg13g2_nand3_1`` at a 2.2 ns slew across the north band.
     - medium
     - Every mode holds data nets to a fifth of the ``clk_ck`` period rounded down (1.1 ns at 5.714 ns), sign-off
       holds the same figure, and placement gives a gate whose loads spread over 600 um a strong buffer beside it.
     - The sign-off electrical check at 1.1 ns in every mode and corner, and ``make data-transition`` (worst data
       transition per mode and corner), in runs r14 and r15.
   * - DR-16
     - No spare cells, so a fault found after the masks needs every layer again.
     - medium
     - 546 spare cells in 42 groups, inputs tied and outputs open, listed with the views.
     - ``barataria_dmc.spares`` of runs r14 and r15, the floorplan and flow checks with spares present, and LVS, DRC
       and equivalence at sign-off.
   * - DR-17
     - Scan capture is not a mode of the constraints, and the three functional trees are joined under one clock only
       there.
     - high
     - Mode ``capture`` in the constraints and the sign-off configuration, with hold repair and ECO rounds of its own.
     - Sign-off in ``capture`` at both corners in runs r14 and r15.
   * - DR-18
     - The abstract's obstructions cover its supply and signal pins, and the views were never tried at a top.
     - medium
     - Obstructions cut back from every pin shape, and a trial top of the project's own.
     - ``make check-abstract`` and its case, and ``make trial-top`` on the views of run r14.
   * - DR-19
     - Hold repair added 1,143 buffers to release 1.0 without a traced cause.
     - low
     - Hold repair leaves ends above the margin alone, and a delay cell on the scan clock leg of the APB root mux
       balances the pclk registers against the clk_ck family in shift and capture.
     - The hold buffers per stage and round of run r14 (266 in all, :doc:`layout`, Hold margins).
   * - DR-20
     - A core that issues an address outside its own two banks (a stray pointer) is served in its own memory at the
       aliased address, so a write silently overwrites its own data and nothing records it.
     - high
     - A sticky ADDRESS_ERROR bit per core in STATUS (bits 19 to 16), set when bits 27 and 26 of a taken request
       differ from the port number and cleared only by ``rst_n``. The request is served as before.
     - ``+test=address_error``, the scoreboard on every run, the mutants of the patched RTL, and sign-off of the ECO's
       configuration in runs r16 to r18.
   * - DR-21
     - A functional fix after the masks, made as a new layout from changed RTL and scripts, leaves release 1.1
       unbuildable and its masks unused.
     - high
     - RTL and bench change as patches in ``eco/`` that make applies to a copy. The change is one scripted stage on
       release 1.1's routed database, with its own sign-off configuration, a frozen table and goals of no cell added,
       removed, resized or moved.
     - The frozen check and the four cell goals of sign-off in runs r16 to r18, and the layers changed by stream
       comparison (``make eco-masks``), all at commit 2f173c1.
   * - DR-22
     - A patch applied to a start database that differs from the released one signs off a base that was never made.
     - high
     - The ECO stage compares the full sha256 of the start's ``final.odb`` and ``final.def`` with those of release
       run r15 and stops on a difference.
     - ``eco/release_1.1.sha256`` at commit 2f173c1, checked at the start of every ECO run (runs r16 and r18).
   * - DR-23
     - The release 1.1 constraints bound only clk_ck against pclk, so the new clk_q to pclk crossing would be timed
       as a one-cycle path between unrelated periods, with hold.
     - medium
     - An ECO constraints file read in every mode bounds clk_q to pclk to one clk_ck period without hold, like the
       status crossings, and the synchronisers are listed as crossings.
     - The exceptions and crossings checks of the ECO's sign-off, and :doc:`signoff_table` of run r18.
   * - DR-24
     - The clock tree check, the sign-off table and the flow check leave out every spare flip-flop by name, so the
       ECO's new sinks and paths would never be judged.
     - medium
     - Only spare flip-flops whose clock is still tied are left out.
     - The spare cases of ``make own-check-cases``, each with one spare flip-flop in use that must be counted.
   * - DR-25
     - A new read-data bit made as a whole new cone would rebuild the existing read mux of ``apb_prdata`` from
       spares.
     - low
     - The D net of each existing read-data register is cut and one a21o adds only the new term, with the STATUS
       read select built once from release 1.1's own address decode.
     - Equivalence of the final netlist with the patched RTL's synthesis and with the patched RTL at sign-off.
   * - SG-1
     - The bench cannot pass a DDR2-legal design at 5.0 ns: it allows 40,000 cycles for the whole initialisation,
       where the 200 us wait alone is 40,000 cycles, judges the power-up wait as 35,002 cycles (175 us at 5.0 ns),
       and its watchdogs are sized for 175 MHz.
     - high
     - The bench derives its initialisation wait, its watchdogs and every device rule given in ns or us from
       ``+period_ns``, and the model judges the power-up and CKE waits in time.
     - Every run at 5.0 ns, in sign-off's bench check (also a step of CI) and in ``make bench-200``, and
       ``make bench-200-case-init`` (release 1.2's counts fail at 5.0 ns with ``needs 200 us``).
   * - SG-2
     - The bench programs the 175 MHz values (T_RAS 8, T_RC 11, T_FAW 9, T_RFC 35) at any period, and the DDR2 model
       checks only the configured values, so the workload would pass at 5.0 ns on settings the device cannot run.
     - high
     - The bench programs each device figure over the period, rounded up (T_REFI rounded down), and the model checks
       every spacing against the device figure in time as well as against the configured value.
     - ``make bench-200`` and ``make bench-200-case-rules`` (release 1.2's programming at 5.0 ns fails on tRAS, tRC,
       tFAW and tRFC, and the other figures and the refresh average fail at shorter and longer periods).
   * - SG-3
     - The RTL counts its initialisation waits for 175 MHz: 35,002 cycles for 200 us and 71 for 400 ns.
     - high
     - ``dmc_init`` counts 40,001 and 81 cycles, long enough at 5.0 ns and longer in time at 5.714 ns (Command
       scheduling, Initialisation).
     - Every run at both periods, whose model judges both waits in time, and ``make bench-200-case-init``.
   * - SG-4
     - The reset values are legal at 175 MHz only, and ``presetn`` alone can commit them into a running controller.
       The ranges' lower ends make every value legal at 175 MHz only, and T_REFI's upper end is below 7.8 us at
       200 MHz.
     - high
     - The reset values take the 200 MHz count of each minimum and the 175 MHz count of T_REFI, so they are legal at
       both grades. The ranges keep the 175 MHz lower ends, T_REFI reaches 1,560, and the specification lists the
       values that break a rule at each grade (Interface, Registers).
     - Every run reads the reset values back at power-up and fails if they break a rule at its period,
       ``+test=apb_reset`` runs traffic at the reset values after ``presetn``, once ENABLE alone is committed over
       them, at both periods, and
       ``make bench-200-case-reset`` (release 1.2's reset values fail at 5.0 ns).
   * - SG-5
     - Folding the metal-only change into the sources drops part of it unless it moves whole: the clk_q to pclk
       bound, the synchroniser entry and the unread-input allowance stood only in release 1.2's own files.
     - medium
     - The bound is in the functional constraints, written from the clk_ck period, and the entry and the allowance
       are in the block's sign-off configuration. The twelve flip-flops are ordinary flip-flops on the scan chains.
     - The crossings, exceptions and constrained checks of sign-off on release 1.3, the scan check of its chains,
       ``+test=address_error``, and the abstract check against release 1.2's pins.
   * - SG-7
     - At 5.0 ns pclk's 20 ns is four clk_ck periods, so every run sees one fixed phase between pclk and the related
       clocks.
     - medium
     - Most runs set pclk's period between 19.95 and 20.04 ns with a start offset, so the crossings are met at many
       phases, and each run prints the phases that its COMMIT writes and STATUS reads met.
     - ``make bench-200``, whose ``apb_reset`` and ``address_error`` runs meet 8 and 10 of the ten tenths of the
       clk_ck cycle (Verification, Speed grades).
   * - SG-6
     - The transition limit of the 200 MHz grade, 1.0 ns, falls inside the gap between the flow's and sign-off's
       reading of a net's transition. Release 1.1's worst data pin read 0.990 ns in the flow and 1.038 ns in sign-off,
       4.8% more, so against 1.0 ns the flow would repair nothing and sign-off's electrical check would fail.
     - medium
     - The flow repairs slew with a margin of 10%, above that gap (``slew_margin`` and ``eco_slew_margin`` in
       ``flow/settings.tcl``).
     - Sign-off's electrical check at 200 MHz in ``func``, ``shift`` and ``capture`` at both corners in the release
       run r25, with the worst data transition (``make data-transition``, 0.931 ns slow) recorded beside it.
   * - SG-8
     - A plan that counts a loss of 0.714 ns on every path misjudges the windows of two and four ``clk_ck`` periods.
       A path loses 0.714 ns per ``clk_ck`` period of its window: 0.714 ns within clk_ck and between clk_ck and clk_h
       or clk_q, 1.428 ns within clk_h and between clk_h and clk_q, and 2.856 ns within clk_q. Release 1.3's worst
       clk_q to clk_h path (+1.391 ns, ``u_port0.queue_head[25]`` into ``u_enqueue.count[11]``, a window of two
       periods) would come to about -0.04 ns, and the core ports' share of the fixed 11.4 ns budget falls from 11.456
       to 8.6 ns.
     - high
     - The first run at 5.0 ns reports the worst path of each class with its window (``make path-classes``): the
       scheduler loop, the configuration fan-out, the enqueue grant and its clk_h loop, SRAM read data, write data,
       the DFI and core ports, the crossings, and the recovery of the clk_ck, clk_h and clk_q resets. The headroom
       towards a faster grade is given as 5.0 - *s*/*k* ns over the worst path of each window, with *s* its slack and
       *k* its window in ``clk_ck`` periods.
     - Run r23 (the first run at 5.0 ns, with the classes recorded), and sign-off's setup and recovery checks at
       200 MHz in the release run r25.
   * - R-8
     - The path classes give recovery per capture clock. The drain resets of clk_ck and clk_h share a line with the
       block resets of their clocks, and no line names the reset net that it timed, which synthesis and repair name
       afresh on every layout.
     - not graded
     - One recovery class per reset net (``rst_ck_n``, ``rst_drain_ck_n``, ``rst_h_n``, ``rst_drain_h_n``,
       ``rst_q_n``), each net found behind the ``scan_mode`` gate of its source register and named in the report.
     - The recovery classes of ``make path-classes`` on the final layout of r28 with sign-off's slow SPEF (+0.97,
       +1.45, +6.45, +7.23 and +16.21 ns), and sign-off's recovery and removal checks in r28 and r29 (+0.964 ns of
       recovery at the slow corner).
   * - R-12
     - In func every scan port takes the budget of ``rst_n`` against clk_ck. ``scan_in[15]`` heads the pclk chain, so
       its path falls under the one-period bound from clk_ck to pclk and is release 2.0's worst setup path in func
       (+0.077 ns in r25), with no function in that mode, and the headroom of r25 was taken on it.
     - not graded
     - Each scan port keeps the ``rst_n`` budget in func against the clock of the flip-flop at its end of the chain,
       traced in the netlist through buffers and inverters, and against clk_ck before the stitch. The path classes
       give the scan ports' worst path on a line of its own beside the headroom over functional paths, and the trial
       top times each scan port against its own register of that clock.
     - The func constraints in sign-off's timing of r28 and r29 (worst setup +0.409 ns at the slow corner, on the
       scheduler loop, and no unlisted crossing), the ``test_ports`` line of ``make path-classes`` on the final
       layout of r28 (+0.89 ns, ``scan_in[1]`` into ``u_init.init_address[11]``), and the trial top on r28's views
       (func +0.914 ns of setup at the slow corner and +0.081 ns of hold at the fast corner).
   * - R-13
     - The routing ECO stage carries release 2.0's one entry, which moves ``_24557_`` four sites, into every later
       layout. A new netlist renumbers the cells, and on release 2.1's layout ``_24557_`` is an ``sg13g2_inv_1`` at
       (683.52, 601.02) um.
     - not graded
     - Each entry names the cell, its master, the net and pin of the fault, the cell's origin and the move, and the
       stage stops unless all of them match and the sites moved to hold only fill. Release 2.1's list is empty,
       because its own sign-off routing check passed.
     - ``make route-eco-case`` on release 2.1's database, where release 2.0's entry and its five copies with one field
       changed each stop on the master, the pin and the origin, and sign-off's routing check in r28 and r29 (no open
       of 31,306 signal nets, no short, no rule violation).
   * - PR-1
     - Gate groups chosen by how rarely they load miss the area goal. The rarely loaded groups leave out the ports'
       request and beat registers and the write capture register, and end near 742,500 um\ :sup:`2` by estimate
       against 730,000. A gate on an incrementer, such as the enqueue's tails, adds area and removes no multiplexer.
     - high
     - Groups are chosen for area by the hold multiplexers that they remove, since a group of two bits or more pays
       for its gate, and ranked for power by how rarely they load. The enqueue's tails stay ungated, and the ports'
       read data and tag, the in-flight FIFO, the first-beat registers and the strobe halves are gated too.
     - The goal on ``cell_area_um2`` in sign-off: 727,680 um\ :sup:`2` in r28 and r29 against at most 730,000. The
       census of hold logic by group: 51,222 um\ :sup:`2` of hold logic in release 2.0 (r26) and 13,398 um\ :sup:`2`
       left in release 2.1 (r28).
   * - PR-2
     - The plan's cut of hold buffers names causes that cannot remove them: chain order, interface registers nearer
       the SRAMs and a smaller margin. Release 2.0's hold buffers sit almost one for one on the register-driven SRAM
       inputs, whose library hold is about 0.93 ns at the slow corner, and a smaller margin sends the misses to the
       ECO rounds or to sign-off's hold.
     - medium
     - Hold buffers are counted by stage and endpoint before any cut, the SRAM inputs' padding is taken as a fixed
       cost, and the hold margins stay.
     - The census of hold buffers by stage and endpoint: 379 in release 2.0, 340 of them on SRAM inputs (r26), and
       558 in release 2.1, 355 on SRAM inputs and 203 on flip-flop D pins (r28). 174 of those 203 lie on core-port
       input paths into request queue and write beat registers that now sit behind gates, whose hold multiplexers
       the gates removed, 28 on the DFI read data into the read path's word registers and one on ``rst_n``.
       Sign-off's hold in r28 and r29: +0.202 ns at the slow corner and +0.035 ns at the fast corner.
   * - PR-3
     - The plan's guard on the routing ECO stage checks only that the named cell exists, which the stage already
       did. On a renumbered netlist the name exists on another cell, which the stage would move four sites without
       checking that the sites are free, before the new layout's routing check can be read.
     - medium
     - As for R-13: each entry records the master, the net and pin of the fault and the location, the stage stops
       unless all match and the target sites are free, and release 2.1 starts with an empty list that only its own
       sign-off routing check can fill.
     - ``make route-eco-case`` on release 2.1's database and sign-off's routing check in r28 and r29, as for R-13.
   * - R-14
     - Every enable gate's test enable is ``scan_mode``, so in capture every gated flip-flop loads on each
       ``scan_clk`` edge whatever its enable. Capture can then observe no fault in the logic that only computes the
       101 enables, nor whether a register without its hold multiplexer holds, and the release notes said only that
       the gates are open in shift and capture.
     - not graded
     - The release notes and the integration chapter state what capture leaves untested, with the count of enables
       and of the cells that feed only them on each layout. The RTL is unchanged.
     - ``make enable-cones`` on the final databases: 101 enables, 97 of them through logic, and 57 cells
       (537 um\ :sup:`2`) that feed only enables on release 2.1's layout (r30), 55 cells on the derivative's (r32).
   * - CD-1
     - The compact plan budgeted density on core area, not on placement rows. At 2,523,000 um\ :sup:`2` the padded
       cells at global placement came to 0.60 of the rows, the placer's density setting.
     - high
     - Budgets count rows. At 2,838,000 um\ :sup:`2` the cells take about 48% of the rows at global placement and 49%
       at the end.
     - The density per region of the derivative's trials (r31): its 1.491 mm\ :sup:`2` of rows filled to 46.0% after
       placement and 49.0% at global route, against 38.4% and 40.5% in release 2.1.
   * - CD-2
     - In a 20% smaller die the north band is 328.5 um, below the floorplan script's guard of 400 um, and core 0's
       quarter of it would be filled to 73%.
     - high
     - A 10% smaller die with a band of about 407 um, filled to about 56%, and the guard derived again for the
       derivative.
     - The derivative's band of 404.1 um against its guard of 400 um in the floorplan check, filled to 50.7% after
       placement and 54.2% at global route (r31), and the insertion and skew of the read buffers' branches in the
       clock tree check of r32.
   * - CD-3
     - In a 20% smaller die the centre is 458.7 um wide against the 600 um guard, its through wiring takes about 51%
       of its Metal2 and Metal4 tracks, and the DFI row reaches 283.2 um west of ``clk_ck``, beyond the centre's
       half-width of 229.3 um.
     - high
     - A centre of about 577 um (about 41% of its tracks) and a DFI pitch that keeps the row within the centre.
     - The derivative's centre of 581.5 um against its guard of 570 um and the DFI row at 4.32 um from x 779.0 to
       1,206.7 um inside the centre's 743.1 to 1,324.7 um, both in the floorplan check (CI and r32); the centre's
       global routing (3 overflowing grid cells on Metal2, r31); the DFI port paths in sign-off's timing of r32.
   * - CD-4
     - The plan dropped the starting utilization of 53% without saying so. The 20% smaller die starts at 65.6%, and
       the floorplan check holds the start within one point of 52%.
     - medium
     - The derivative's outline replaces the starting utilization for its layout only (about 58%), set in its own
       settings and stated in the README and the floorplan chapter, and release 2.1's check keeps 52%.
     - The floorplan check on both builds in CI: 51.8% against 52% and 57.9% against 58%.
   * - CD-5
     - The cell-area goal leaves release 2.1 only 2,320 um\ :sup:`2` (0.32%), while the smaller die's shorter and
       denser wiring moves the clock tree, the hold buffers and the long-wire cuts.
     - medium
     - Spare groups sized by reach within 1 to 2% of the placed cells, cells counted by origin at each trial's first
       clock tree beside release 2.1's, and routing only while the goal holds there.
     - The goal on ``cell_area_um2`` of the derivative's sign-off configuration (727,302 um\ :sup:`2` in r32), the
       census by origin at the first clock tree of each trial beside release 2.1's (r31), where release 2.1's settings
       held the goal at the clock tree and ended 1,586 um\ :sup:`2` over it, and the 40 spare groups (1.9%).
   * - ECO-1
     - With T_REFI 682 the bound's formula gives 4,074, 2,019 and 59,236 cycles for a read with nothing ahead, a write
       and a read behind 31 reads, against 2,022, 1,193 and 23,839. The bench's worked-example check, run before every
       test, then fails, and the chapters state the old figures.
     - high
     - The bound at the reset values is the bound above 85 C. The specification, the bench's expected values and the
       documents change with it at both grades.
     - The bench's worked-example check before every run: on release 3.1's patched sources in sign-off and CI (r36),
       and on the sources themselves since release 4.0, in sign-off's bench at both queue depths and in CI. ``make
       bench-case-reset`` in CI (``make eco-bench-case-reset`` at commit c7d1545), which fails on release 3.0's
       figures in the bench's package and on release 3.0's reset value in the RTL.
   * - ECO-2
     - A frozen exception list that names the changed cells matches no change when only spare connections change,
       and sign-off fails an exception that matches nothing. Sign-off cannot read the place-and-route tool's database
       as a start.
     - medium
     - Release 1.2's frozen table: the released ``final.def`` as start, its sha256 checked, base layers, ports, pins,
       pin order and outline kept, the grid layers frozen, no exceptions, and goals of zero cells added, removed,
       resized and moved.
     - The frozen check and goals of ``signoff/barataria_dmc_refresh.toml`` and
       ``signoff/barataria_dmc_compact_refresh.toml`` (r36), with the start's sha256 checked before the ECO stage,
       all at commit c7d1545. Release 4.0 builds new layouts from the sources, so no frozen check replaces them.
   * - ECO-3
     - Synthesis names each flip-flop by its reset value, so the patched synthesis renames the 22 T_REFI bits, and
       pairing by stem can take a complement bit's polarity the wrong way.
     - medium
     - The plan renamed the 22 instances. Sign-off counted the rename as 22 cells removed and 22 added, against the
       goals of zero (r35), while it proved all 8,161 registers' resets equal to the patched synthesis's without the
       rename. The registers keep their released names, and each RTL net name is put on the net that carries the
       register's true value.
     - Sign-off's equiv and rtl checks on both ECO'd netlists against the patched synthesis and the patched RTL (r35,
       r36), in the ECO's configurations at commit c7d1545.
   * - ECO-4
     - An inverter on the whole Q net inverts the chain's data, and the scan shift check compares ``scan_out`` bit for
       bit with the delayed ``scan_in``.
     - medium
     - Scan data stays on each flip-flop's raw Q, as for synthesis's own reset-1 bits, so every chain keeps its order,
       length and polarity. The test team takes patterns from the new netlist.
     - The scan shift check on both ECO'd netlists against release 3.0's chain report (r36), on the ECO's layouts,
       which build from commit c7d1545.
   * - ECO-5
     - The 44 inversions would come from about 11 groups, some 400 to 500 um away on the derivative. The NOR2 reaches
       the 1.0 ns limit near 78 fF at the slow corner, the derivative is at 0.943 ns, and an inversion after Q adds to
       the configuration fan-out class.
     - medium
     - Inverters that synthesis put beside the flip-flops are taken across where they serve (22 of the 44). Every leg
       is estimated for length and load before routing, D sides first, the NOR2 only under half its limit, long
       output legs driven by a group buffer and long input legs repeated by one (r35). Slack and electrical checks ran
       on each ECO'd layout before its whole run.
     - ``make eco-slack`` on both layouts (r35), sign-off's slack and electrical checks and the own data transition
       check (r36), and the spare list view, which marks every spare used, all at commit c7d1545. No target at
       release 4.0 replaces ``eco-slack``, because no layout of release 4.0 takes the ECO.
   * - DQ-1
     - The floorplan script centres the west APB group (83 pins) and the east scan group (35 pins) on the middle of
       the north band. The 512x32 raises the column top from 926.43 to 1,009.23 um and that middle from 1,168.19 to
       1,209.59 um, so 118 side pins would move by 41.4 um, and a top built on release 2.1's LEF would not connect.
     - medium
     - The deep settings hold the groups' centre at 1,168.19 um (``side_pin_centre``). The floorplan check compares
       every pin's position with release 2.1's (item release_pins), beside the abstract check with positions.
     - The floorplan check on both layouts in CI and in r41 (938 of 938 pins at release 2.1's places on the deep
       layout's first floorplan in r39), its bad input, which moves ``dfi_wrdata[0]`` (``make check-cases``), and the
       abstract check against release 2.1's pin shapes (r41).
   * - DQ-2
     - The cell-area goal had less reserve than one measured floorplan change: 727,680 + about 8,000 under 740,000
       left 4,320 um\ :sup:`2`, while release 2.1's settings alone added 3,906 um\ :sup:`2` on a changed floorplan
       in r31.
     - medium
     - A goal of 742,000 um\ :sup:`2` from a flip-flop count (about 6,700 um\ :sup:`2` of new function, where
       synthesis gave 71 more flip-flops and 6,005 um\ :sup:`2` more cells at depth 64), the measured floorplan
       effect and 0.5% reserve. A census at the first clock tree of each deep trial, and the compact derivative's two
       area settings as the named fallback.
     - The census at the deep layout's first clock tree (733,344 um\ :sup:`2` against 723,917 for release 2.1's at
       the same stage, r39), and the goal on ``cell_area_um2`` of the deep configuration (736,821 um\ :sup:`2` in
       r39's deep build).
   * - DQ-3
     - Sign-off's netlist runs carry no parameters, so a depth read from the package would follow the bench's
       compile, and a depth-32 netlist signed off as the deep layout would pass.
     - medium
     - The expected depth is the bench define ``BENCH_QUEUE_DEPTH``, set by each design description and checked after
       reset against STATUS bits 15 to 12 (QUEUE_DEPTH_LOG2). The new cases run inside the existing twelve runs.
     - ``make bench-queue-depth-case`` (CI), which fails with ``STATUS gives queue depth 32, the bench expects 64``,
       and ``make bench-queue-depth-case-64``, which fails with ``STATUS gives queue depth 64, the bench expects 32``
       (CI).
