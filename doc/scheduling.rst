Command scheduling
==================

The scheduler drives one DDR2 x16 device (2 Gb, eight banks, 16K rows, 1K columns) with BL8, additive latency 0 and
write latency WL = CL - 1. Pages stay open after a burst. A request whose row is not the open row of its bank gets an
explicit PRECHARGE and then an ACTIVATE. Refresh closes every bank with PRECHARGE ALL.

At most one command is issued per ``clk_ck`` cycle. The command, address, bank, ``dfi_cke``, ``dfi_odt``,
``dfi_init_start`` and ``dfi_dram_clk_disable`` come from registers in ``dmc_scheduler``. A command registered on edge
*t* is on the DFI in cycle *t*. Every rule below counts ``clk_ck`` cycles between the edges that register two commands.

Device rules
------------

The spacings below are kept between commands. Register fields are those of the register map in the Interface
chapter. CL is CAS_LATENCY and WL = CL - 1.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Minimum spacing
     - Scope
   * - ACTIVATE
     - READ or WRITE
     - T_RCD
     - bank
   * - ACTIVATE
     - PRECHARGE
     - T_RAS
     - bank
   * - ACTIVATE
     - ACTIVATE
     - T_RC
     - bank
   * - ACTIVATE
     - ACTIVATE
     - T_RRD
     - device
   * - four ACTIVATEs
     - fifth ACTIVATE
     - T_FAW after the first of the four
     - device
   * - PRECHARGE
     - ACTIVATE
     - T_RP
     - bank
   * - PRECHARGE ALL
     - ACTIVATE or REFRESH
     - tRPA = T_RP + 1
     - device
   * - READ
     - PRECHARGE
     - BL/2 + max(T_RTP, 2) - 2 = max(T_RTP, 2) + 2
     - bank
   * - WRITE
     - PRECHARGE
     - WL + BL/2 + T_WR = CL + 3 + T_WR
     - bank
   * - READ or WRITE
     - READ or WRITE
     - 4 (BL/2 on the data bus)
     - device
   * - WRITE
     - READ
     - T_WTRB = WL + BL/2 + T_WTR = CL + 3 + T_WTR
     - device
   * - READ
     - WRITE
     - T_RTWB = BL/2 + 2 = 6, or CL + 5 with ODT_ENABLE set
     - device
   * - REFRESH
     - ACTIVATE
     - T_RFC
     - device
   * - mode register set
     - any command
     - tMRD = 2
     - device

The read-to-write spacing with ODT_ENABLE set leaves room for the termination to turn off after the read burst and on
again before the write preamble (see On-die termination).

Each spacing is kept by a counter that loads the spacing minus one when its first command is registered and counts down
to zero. The legality flag that the select reads is a register. On the edge that registers the first command it is
cleared (or set, for a spacing of 1), and on any other edge it is set when the counter was at most 1 in the cycle before.
A second command is therefore registered exactly the spacing after the first at the earliest.

Phases
------

CAS commands are issued in read phases and write phases. A phase of one type contains READs only or WRITEs only.

Eligibility
   A core is eligible for a read phase when the head of either of its banks is a read and its read buffer offers a
   free entry (``entry_free``). A core is eligible for a write phase when the head of either of its banks is a write.
   Eligibility does not depend on the row or the timing counters.

Ready CAS
   A bank has a ready READ (WRITE) when its head is a read (write) to the open row and T_RCD has passed since the
   ACTIVATE. A READ of a core also needs ``entry_free``.

Phase order
   When a phase ends, the next phase has the other type if some core is eligible for it, else the same type if some core
   is eligible for that. With no eligible core the scheduler waits, and the first phase after a wait has the type
   opposite to the last phase if both are eligible. After reset the last phase counts as a write phase. A pending
   refresh runs between two phases. A phase type with no eligible core is skipped.

Rotation
   Each phase type has its own rotation pointer (two bits, reset value 3). It is advanced by one at the start of every
   phase of its type, and the core it names leads that phase. The priority order of the phase is the pointer's core,
   then the next core upwards, modulo 4. Every core therefore leads one of every four consecutive phases of each type.

Quota
   At the start of a phase each core gets READ_QUOTA (read phase) or WRITE_QUOTA (write phase) CAS commands, 2 each
   after reset.

Turnaround and phase timer
   The phase timer loads READ_TIMER or WRITE_TIMER at the start of the phase. It counts down only in cycles in which a
   CAS of the phase's type would meet the bus rules, that is after the turnaround from the other type has passed (T_WTRB
   after the last WRITE and two cycles of low ``dfi_odt`` for a read phase, T_RTWB after the last READ and two cycles of
   high ``dfi_odt`` for a write phase).
   The phase therefore offers CAS commands in exactly READ_TIMER or WRITE_TIMER cycles (its window), however long the
   turnaround is.

CAS slots
   In every cycle of the window in which a CAS meets the spacing rules, the CAS goes to the first core in the
   phase's priority order that has a ready CAS of the phase's type and quota left. Each CAS uses one unit of the
   core's quota. When both banks of the core have a ready CAS, the core takes the bank that its previous CAS (of
   either type) did not use. Otherwise it takes the bank that is ready.

Phase end
   A phase ends when its timer has run out, or when every core has either used its quota or is no longer eligible.

The phase control is registered, so a phase ends on the edge after its end condition holds, and the next phase starts
one edge later.

With every core saturated and every CAS a row hit, a round of one read phase and one write phase carries 4 READ_QUOTA
READs and 4 WRITE_QUOTA WRITEs, 4 cycles apart, with one turnaround each way between them. At the reset values a round
is 28 + T_RTWB + 28 + T_WTRB = 72 cycles for 16 bursts, 222 bursts per 1,000 cycles before refresh and write alignment,
against the peak of 250. Smaller quotas or phase timers lower the share of CAS cycles in a round.

Commands between CAS commands
-----------------------------

In each cycle after initialisation the scheduler registers the first of the following that is legal:

#. the refresh sequence (PRECHARGE ALL, then REFRESH), while a refresh runs;
#. a READ or WRITE of the current phase (CAS slots above);
#. a PRECHARGE of a bank whose head is a row miss;
#. an ACTIVATE of a closed bank whose head is valid;
#. NOP.

A CAS occupies at most one cycle in four, so PRECHARGE and ACTIVATE get at least three cycles in every four.
PRECHARGE and ACTIVATE have their own round-robin pointer over the eight banks. After a grant the pointer moves to the
bank after the granted one, so a bank that keeps requesting sees at most one grant of the same kind to each other bank
before its own. A PRECHARGE is requested once T_RAS, the READ-to-PRECHARGE and the WRITE-to-PRECHARGE spacings have
passed. An ACTIVATE is requested once T_RP and T_RC have passed, and it is granted only when T_RRD and T_FAW allow it.
No PRECHARGE or ACTIVATE is issued from the cycle in which a refresh falls due until T_RFC after its REFRESH.

PRECHARGE and ACTIVATE serve the heads of both types in every phase, so a head's row is usually open by the time its
phase comes. A bank is precharged only when its head needs another row, and its open row stays open for the head until
the head's CAS or the next refresh.

Refresh
-------

A refresh falls due every T_REFI cycles, counted by a free-running counter, so a late refresh does not move the next
one. A new T_REFI applies from the end of the interval in progress. The scheduler counts the refreshes that are due and
not yet issued. When one is due, the current phase runs to its end and no new phase starts. The scheduler then registers
PRECHARGE ALL as soon as every open bank meets T_RAS and its READ-to-PRECHARGE and WRITE-to-PRECHARGE spacings, REFRESH
tRPA later, a further REFRESH T_RFC after each REFRESH while the count is not zero, and returns to phases T_RFC after
the last REFRESH. The first REFRESH of a sequence follows the time its refresh fell due by at most the longest phase,
the wait for PRECHARGE ALL and tRPA (under 330 cycles at the longest settings), and the next ones follow T_RFC (at most
255) apart. With T_REFI at least 256, at most two refreshes are therefore owed at once, far from the eight by which DDR2
allows refresh to be postponed.

Write alignment
---------------

A WRITE is registered only on an edge after which ``phase[0]`` is high (Units and their connections, Phase counter),
so the write path can read the write-data SRAMs on the following ``clk_h`` edge. The select allows a WRITE only in a
cycle in which ``phase[0]`` is low. CAS commands are at least 4 cycles apart, so the alignment holds for every WRITE of
a phase once it holds for the first, and it costs at most one cycle per write phase.

On-die termination
------------------

With ODT_ENABLE set, the device's termination (tAOND 2 cycles, tAOFD 2.5 cycles) is on during every write burst and off
during every read burst:

- ``dfi_odt`` rises during a write phase, at the earliest CL + 3 cycles after the last READ, so that the termination
  turns on after that READ's data and postamble.
- A WRITE is registered only when ``dfi_odt`` has been high in the two cycles before it, so the termination is on
  before the write preamble. This holds for the first WRITE after a commit that sets ODT_ENABLE too.
- ``dfi_odt`` stays high while the write phase lasts and until WL + 2 cycles after its last WRITE, so the termination
  stays on to the end of the write data.
- A READ is registered only when ``dfi_odt`` has been low in the two cycles before it, so the termination is off before
  the read preamble. After a WRITE, T_WTRB is the longer of the two waits.

With ODT_ENABLE clear, ``dfi_odt`` stays low, in the reset drain too, and the READ rule above still holds. The
termination belongs to the WRITE that was registered with it. A commit that clears ODT_ENABLE lowers ``dfi_odt`` on the
next edge, except that a WRITE registered before the commit keeps it high until WL + 2 cycles after that WRITE, so no
burst loses its termination part way.

Issue signals
-------------

The scheduler registers the signals of Units and their connections, Signals between units, on the edge of their CAS
command: ``pop[b]`` with every READ or WRITE of bank *b*, ``entry_reserve[c]``, ``read_issue_valid``,
``read_issue_core``, ``read_issue_entry`` and ``read_issue_tag`` with every READ, and ``write_issue_valid``,
``write_issue_core``, ``write_issue_slot`` and ``write_issue_strobe`` with every WRITE. The column address is
``{column, 3'b000}`` on A9 to A0 with A10 low.

The latency bound uses the following timing of other units, which they must keep:

.. list-table::
   :header-rows: 1

   * - Name
     - Rule
     - Value
   * - D_ENQ
     - From the start event of a request (see Latency bound) to the edge on which the bank heads take its descriptor,
       when its bank has a free slot
     - at most 28 clk_ck
   * - read buffer offer
     - After ``entry_reserve[c]`` is registered on edge *x*, ``entry_free[c]`` and ``entry_index[c]`` describe another
       entry, or ``entry_free[c]`` is low, from edge *x* + 2 on
     -
   * - T_PHY
     - The PHY's largest delay from ``dfi_rddata_en`` to ``dfi_rddata_valid`` (tphy_rdlat)
     - stated by the PHY
   * - fill
     - ``fill_valid`` is registered at most 2 edges after the edge that samples the fourth data word of the burst
     -
   * - port drain
     - With ``coreN_rd_ready`` held high, the first beat of a burst filled on edge *f* is transferred no later than
       the later of *f* + 16 and 4 cycles after the transfer of the core's previous burst's second beat, and its entry
       is offered free no later than 8 cycles after its second beat is transferred
     -

Descriptor heads
----------------

``dmc_bank_heads`` keeps the two oldest descriptors of each bank, head and next, in flip-flops. A descriptor taken from
the enqueue goes straight into the bank's first empty register when the bank has no older descriptor in the SRAM or on
its way out of it. Otherwise it stays in the SRAM and the bank's count of stored descriptors goes up.

One SRAM read is started per ``clk_h`` cycle, for a bank whose head and next registers have room for a descriptor that
is not already on its way, chosen round-robin over the banks. The address register (``clk_h``) loads ``{bank,
read index}`` on a ``clk_h`` edge, the SRAM latches it on the next ``clk_h`` edge, the 64-bit word is captured in a
``clk_h`` register on the ``clk_h`` edge after that, and the head or next register takes it one ``clk_ck`` edge later.
A refill therefore takes 5 cycles from the edge that starts it. A slot is read only after the enqueue's write to it
was taken, at least two ``clk_h`` edges after the SRAM latched that write, so a word is never read in the ``clk_h``
cycle in which it is written.

On the edge after ``pop[b]``, next moves into head. A new head is valid in the cycle after its predecessor's CAS when it
was in the next register, and at most D_HEAD = 24 cycles after that CAS when it was still in the SRAM (seven other
banks ahead in the round-robin, two cycles each, and the 5-cycle refill with its alignment).

The slot of a CAS command is released to the enqueue (``slot_release_valid``) on the first edge at least 4 cycles after
the CAS that ends a cycle with ``phase[0]`` high: 4 cycles after a CAS whose own cycle has ``phase[0]`` low, and 5 after
one whose cycle has it high, which is every WRITE. The write's second beat has then been read.

Latency bound
-------------

The bound is given per request, in ``clk_ck`` cycles between two events.

.. list-table::
   :header-rows: 1

   * - Request
     - Start event
     - End event
   * - write
     - the ``clk_q`` edge that accepts its second beat
     - the edge that registers its WRITE command
   * - read, scheduler part
     - the ``clk_q`` edge that accepts the request, or, if later, the ``clk_q`` edge that accepts the second beat of
       every write of the same core accepted before it
     - the edge that registers its ``fill_valid``
   * - read, port part
     - the edge that registers its ``fill_valid``
     - the ``clk_q`` edge that transfers its first beat

The bound holds while ENABLE stays set, while the core holds ``coreN_rd_ready`` high, and with one configuration in
force during the interval (after a commit in the interval, the larger of the two bounds applies). The queue position
*s* of a request is the number of requests of the same core to the same bank that were accepted before it and whose
CAS had not been registered at its start event. The requests of the core's other bank do not enter the bound, because
alternation gives the other bank at most one CAS before each CAS of this bank whenever both are ready.

Terms
~~~~~

R is READ_BUFFER_DEPTH. All terms are cycles of ``clk_ck``.

.. list-table::
   :header-rows: 1

   * - Term
     - Formula
     - Meaning
   * - T_PRE
     - max(T_RAS, max(T_RTP, 2) + 2, CL + 3 + T_WR)
     - PRECHARGE of a bank after its last ACTIVATE or CAS
   * - W_ACT
     - 2 T_FAW + 7 T_RRD + 22
     - ACTIVATE after the bank allows it: seven other ACTIVATEs ahead, each at most one cycle late behind a CAS,
       and at most 14 PRECHARGEs of other banks in between
   * - L_OPEN
     - T_PRE + 13 + max(T_RP, T_RC) + W_ACT + T_RCD
     - From a new head to its ready CAS on a row miss (2 cycles of flag pipeline, 11 cycles of PRECHARGE round-robin)
   * - T_RTWB, T_WTRB
     - see Device rules
     - Turnarounds
   * - M_R
     - READ_TIMER + T_WTRB + 2
     - Longest read phase, from its start to the next phase's start
   * - M_W
     - WRITE_TIMER + T_RTWB + 2
     - Longest write phase
   * - M
     - max(M_R, M_W)
     -
   * - T_RET
     - T_RDDATA_EN + T_PHY + 6
     - From a READ to its ``fill_valid``
   * - T_FREE
     - T_RET + 8 R + 20
     - After this time, every read buffer entry reserved by a READ before it is free again
   * - p_X, K_X
     - see Service in a phase
     - Phases needed for one CAS
   * - S_R, S_W
     - D_HEAD + L_OPEN + T_FREE + M + K_R (M_R + M_W) for a read, the same without T_FREE and with K_W for a write
     - From a new head to its CAS
   * - T_REF
     - T_PRE + T_RP + T_RFC + 6
     - A refresh from the end of the phase to the first ACTIVATE after it
   * - C_R, C_W
     - 2 M + T_REF + W_ACT + T_RCD + T_FREE + K_R (M_R + M_W) for a read, the same without T_FREE and with K_W for a
       write
     - What one refresh can add to the bound

Service in a phase
~~~~~~~~~~~~~~~~~~

Consider a phase of type X in which core *c* has priority position *p* (0 for the leading core) and whose window
starts while *c* has a ready CAS of type X in bank B and, for a read, a free entry. The CAS slots of the window then
come every 4 cycles without a gap, because *c* is ready in each. The *p* cores ahead of *c* take at most Q_X slots
each, so *c* issues its first CAS by slot *p* Q_X and its second by slot *p* Q_X + 1. One of the two goes to bank B.
With T_X the phase's timer value, the head of B is served in this phase when

- Q_X >= 2 and T_X >= 4 (*p* Q_X + 1) + 2, or
- Q_X = 1, T_X >= 4 *p* + 2 (always true), and the core's previous CAS went to B.

p_X is the largest *p* from 0 to 3 that meets the condition. The rotation lowers *c*'s position by one in each phase
of type X. K_X is the number of consecutive phases of type X that always contain the serving phase (two serving phases
when Q_X = 1): K_X = 4 - p_X for Q_X >= 2, and K_X = 2 for Q_X = 1.

A head's row is open and its T_RCD has passed at most L_OPEN after it becomes head. For a read, every read buffer entry
that was reserved before that moment is free T_FREE later, so from then on the core either has a free entry or has
issued two READs since, the second of which went to B by alternation. The head is then served within the next K_X
phases of type X, which end within M + K_X (M_R + M_W) cycles. This gives S_R and S_W. A refresh closes the row, so
the argument restarts after it: the refresh waits at most M for the phase to end and takes T_REF, the row is open
again W_ACT + T_RCD later, and the rest repeats. This gives C_R and C_W.

The bound
~~~~~~~~~

For a request with queue position *s*, let S_i be S_R or S_W for the type of the *i*-th request ahead of it in its
bank (*i* = 1 to *s*) and S_0 that of the request itself. With L_0 the sum below without refresh, the bound is the
smallest L that satisfies

.. code-block:: text

   write:   L = D_ENQ + S_0 + S_1 + ... + S_s + N C_W
   read:    L = D_ENQ + S_0 + S_1 + ... + S_s + T_RET + N C_R
   N = floor(L / T_REFI) + 2

N counts the refreshes that fall due in the interval and one that may be owed at its start. L is found by starting
with N = 2 and recomputing N from L until N no longer grows. The bound exists when C_R (C_W) is less than T_REFI. With
the longest phase timers and the shortest T_REFI it does not exist, and a configuration that certification relies on
must keep C_R and C_W below T_REFI. For the port part of a read, the first beat is transferred no later than the later of the
scheduler part's end plus 16 and 4 cycles after the transfer of the core's previous burst's second beat (port drain
above).

No term depends on ``QUEUE_DEPTH``. The depth sets only how many requests can be ahead of one in its bank, at most
QUEUE_DEPTH - 1 in the bank's queue. Each request ahead adds its S_i to L_0, and with the refreshes that fall into
that time about S_i / (1 - C / T_REFI) to L, where C is the C_R or C_W of the request itself.

Worked example
~~~~~~~~~~~~~~

At the reset values (CL 3, T_RCD 3, T_RP 3, T_RAS 9, T_RC 12, T_RRD 2, T_FAW 10, T_WR 3, T_WTR 2, T_RTP 2, T_RFC 40,
T_REFI 682, quotas 2, timers 64, T_RDDATA_EN 2, ODT_ENABLE set), with R = 8, D_ENQ = 28 and a PHY read latency T_PHY
of 8:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - T_PRE
     - max(9, 4, 9) = 9
   * - W_ACT
     - 20 + 14 + 22 = 56
   * - L_OPEN
     - 9 + 13 + 12 + 56 + 3 = 93
   * - T_RTWB, T_WTRB
     - 8, 8
   * - M_R, M_W, M
     - 74, 74, 74
   * - T_RET
     - 2 + 8 + 6 = 16
   * - T_FREE
     - 16 + 64 + 20 = 100
   * - p_R, p_W, K_R, K_W
     - 3, 3, 1, 1 (64 >= 4 (3 x 2 + 1) + 2 = 30)
   * - S_R
     - 24 + 93 + 100 + 74 + 148 = 439
   * - S_W
     - 24 + 93 + 74 + 148 = 339
   * - T_REF
     - 9 + 3 + 40 + 6 = 58
   * - C_R
     - 148 + 58 + 56 + 3 + 100 + 148 = 513
   * - C_W
     - 148 + 58 + 56 + 3 + 148 = 413

C_R and C_W are below T_REFI, so the bound exists. A read with no request ahead (*s* = 0): L_0 = 28 + 439 + 16 = 483,
N settles at 7, and L = 483 + 7 x 513 = 4,074 cycles. Its first beat is transferred within 4,074 + 16 = 4,090 cycles of
its start event, unless the core's previous burst is still on the port. A write with *s* = 0: L_0 = 367, N settles at
4, and L = 367 + 4 x 413 = 2,019 cycles. A read behind 31 reads of its bank, the last of a full queue at depth 32:
L_0 = 28 + 32 x 439 + 16 = 14,092, N settles at 88, and L = 14,092 + 88 x 513 = 59,236 cycles. A read behind 63
reads, the last of a full queue at depth 64: L_0 = 28 + 64 x 439 + 16 = 28,140, N settles at 171, and L = 28,140 +
171 x 513 = 115,863 cycles. One refresh can cost 513 cycles in every 682, so for a long queue the bound is about four
times L_0, and each read ahead adds about 439 / (1 - 513 / 682) = 1,772 cycles. The bound behind 63 reads is 1.96
times the bound behind 31.

The reset T_REFI is the 175 MHz grade's count above 85 C, so the bound at the reset values is the bound above 85 C,
and it is at least as long as the bound of either grade's values at any temperature. Release 3.0 and earlier reset
T_REFI to 1365, at which the first three cases above gave 2,022, 1,193 and 23,839 cycles.

The 200 MHz grade's values are the reset values except T_REFI (1560, or 780 above 85 C), so every term above holds for
them. The 175 MHz grade's values (T_RAS 8, T_RC 11, T_FAW 9, T_RFC 35, T_REFI 1365, or 682 above 85 C) give W_ACT 54,
L_OPEN 90, S_R 436, S_W 336, T_REF 53, C_R 506 and C_W 406. The bound is a number of ``clk_ck`` cycles, and its time
follows from the period. The reset values serve both grades and are given at both periods. The column behind 31
reads applies to both depths, and the column behind 63 reads to depth 64 only.

.. list-table::
   :header-rows: 1

   * - Values
     - Unit
     - Read, *s* = 0
     - Write, *s* = 0
     - Read behind 31 reads
     - Read behind 63 reads
   * - Reset (T_REFI 682)
     - cycles
     - 4,074
     - 2,019
     - 59,236
     - 115,863
   * -
     - us at 5.714 ns
     - 23.3
     - 11.5
     - 338
     - 662
   * -
     - us at 5.0 ns
     - 20.4
     - 10.1
     - 296
     - 579
   * - 175 MHz grade (T_REFI 1365)
     - cycles
     - 1,998
     - 1,176
     - 23,104
     - 45,658
   * -
     - us at 5.714 ns
     - 11.4
     - 6.7
     - 132
     - 261
   * - 175 MHz grade above 85 C (T_REFI 682)
     - cycles
     - 4,022
     - 1,988
     - 56,500
     - 110,426
   * -
     - us at 5.714 ns
     - 23.0
     - 11.4
     - 323
     - 631
   * - 200 MHz grade (T_REFI 1560)
     - cycles
     - 1,509
     - 1,193
     - 21,787
     - 43,017
   * -
     - us at 5.0 ns
     - 7.5
     - 6.0
     - 109
     - 215
   * - 200 MHz grade above 85 C (T_REFI 780)
     - cycles
     - 3,048
     - 2,019
     - 42,820
     - 84,057
   * -
     - us at 5.0 ns
     - 15.2
     - 10.1
     - 214
     - 420

In the four columns N settles at 7, 4, 88 and 171 at the reset values, at 3, 2, 18 and 35 at the 175 MHz grade's
values and at 7, 4, 84 and 163 above 85 C, and at 2, 2, 15 and 29 at the 200 MHz grade's values and at 5, 4, 56 and
109 above 85 C. The first beat of the read with *s* = 0 is transferred within 2,014 cycles (11.5 us) at the 175 MHz
grade's values and within 1,525 (7.6 us) at the 200 MHz grade's values, with the same proviso about the core's
previous burst.

The bound is not tight. It charges every request with a full row miss, a full wait for the read buffer and a whole
round of phases, which together occur far less often than each alone.

Initialisation
--------------

``dmc_init`` starts after reset when CONTROL.ENABLE is set by a commit. Once started, it runs to the end even if ENABLE
is cleared, and no phase then starts until ENABLE is set again. Until it finishes it drives the command register through
``init_command``, ``init_address``, ``init_bank``, ``init_cke`` and ``init_start``, and the scheduler issues nothing of
its own. ``dfi_odt`` is low throughout. Each wait below is a minimum, and the sequence keeps one more cycle between two
commands.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Then wait
   * - 1
     - ``dfi_init_start`` high. It falls on the edge after the first edge, counting from the one on which it rises,
       that samples ``dfi_init_complete`` high, so it is high for at least one cycle.
     -
   * - 2
     - NOP with CKE low
     - 40,001 cycles (200 us at 5.0 ns)
   * - 3
     - NOP with CKE high
     - 81 cycles (400 ns at 5.0 ns)
   * - 4
     - PRECHARGE ALL
     - tRPA
   * - 5
     - EMRS2
     - tMRD
   * - 6
     - EMRS3
     - tMRD
   * - 7
     - EMRS1, DLL enabled
     - tMRD
   * - 8
     - MRS with DLL reset
     - tMRD
   * - 9
     - PRECHARGE ALL
     - tRPA
   * - 10
     - REFRESH
     - T_RFC
   * - 11
     - REFRESH
     - T_RFC
   * - 12
     - MRS without DLL reset
     - tMRD, and at least 200 cycles after step 8 (DLL wait)
   * - 13
     - EMRS1 with OCD default
     - tMRD
   * - 14
     - EMRS1 with OCD exit
     - None before step 15. The scheduler's first command keeps tMRD after it.
   * - 15
     - ``init_done`` high one cycle after the EMRS1 of step 14, scheduler in charge
     -

The device gives the waits of steps 2 and 3 in time, 200 us with CKE low and 400 ns after CKE rises, and ``dmc_init``
counts them in ``clk_ck`` cycles (``POWER_UP_CYCLES``, ``CKE_CYCLES``). The counts are those of the 200 MHz grade
with one cycle to spare, because a count that is long enough at 5.0 ns only lasts longer at 5.714 ns (228.6 us and
463 ns). The DLL wait of 200 cycles before the OCD steps and tMRD of 2 cycles are given by the device in tCK and are
the same at both grades (``DLL_CYCLES``, ``MODE_CYCLES``). The waits after PRECHARGE ALL and REFRESH follow the
committed T_RP and T_RFC, so they meet the device's rules whenever the committed values do.

The mode register values are:

.. list-table::
   :header-rows: 1

   * - Register
     - Bank
     - Address bits
   * - MR
     - 0
     - A2:A0 = 3 (BL8), A3 = 0 (sequential), A6:A4 = CL, A8 = DLL reset (steps 8 and 12 differ only here), A11:A9 =
       min(T_WR, 8) - 1 (write recovery), A12 = 0, other bits 0
   * - EMR1
     - 1
     - A0 = 0 (DLL enabled), A1 = 0 (full drive), A6, A2 = 0, 1 (75 ohm) with ODT_ENABLE set, else 0, 0
       (termination off), A5:A3 = 0 (AL 0), A9:A7 = 7 in step 13 and 0 otherwise, A10 = 0 (DQS# enabled),
       A11 = 0, A12 = 0
   * - EMR2
     - 2
     - 0
   * - EMR3
     - 3
     - 0

The write recovery field serves only auto-precharge, which the controller does not use, so its clamp to 8 cycles has
no effect on the spacings. A commit that changes CAS_LATENCY or ODT_ENABLE after initialisation does not rewrite the
mode registers. It takes effect in the device at the next initialisation, after the next ``rst_n``.

``dfi_dram_clk_disable`` is high only while ``dfi_cke`` is low and the initialisation has not started, so the DRAM clock
runs during the wait of step 2. It is registered from ``dfi_cke`` and rises no earlier than the cycle after ``dfi_cke``
falls, because the device must register CKE low on a running clock. When CONTROL.ENABLE is cleared after initialisation,
no new phase starts, the phase in progress runs to its own end (timer, quota or eligibility), and refresh continues.

Reset
-----

``rst_ck_n`` resets the scheduler, the bank machines, the bank heads and ``dmc_init``. The command register then holds
NOP from the edge on which ``rst_ck_n`` asserts, and no ``pop``, issue or reserve signal is high. ``dfi_cke`` and
``dfi_odt`` are reset by ``rst_drain_ck_n`` instead, 16 cycles later (Units and their connections, Resets). Until then
``dfi_cke`` keeps its value, ``dfi_odt`` stays high until WL + 2 cycles after the last WRITE registered with ODT_ENABLE
set, and the write bursts already issued finish. At ``rst_drain_ck_n`` ``dfi_cke`` and ``dfi_odt`` fall, and
``dfi_dram_clk_disable`` rises one cycle later. That register has no reset, so it follows ``dfi_cke`` and the reset
value of the clock stop request in ``dmc_init``. It stays high after release until the initialisation starts. The
initialisation then runs again from step 1 once a commit sets ENABLE.
