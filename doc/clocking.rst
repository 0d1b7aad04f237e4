Clocks, resets and configuration
================================

The block runs on one command clock, ``clk_ck``, and makes its two slower clocks from it with clock gates at the root of
the tree. The APB register file has its own clock, and every flip-flop takes ``scan_clk`` in scan shift. All clock and
reset generation is in ``dmc_clocks``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Made by
     - Period
     - Rising edges
     - Logic
   * - clk_ck
     - ``clk_ck`` port, root mux, always-enabled clock gate
     - 5.714 ns (175 MHz) or 5.0 ns (200 MHz)
     - every ``clk_ck`` edge
     - DFI, scheduler, bank machines, bank heads, init, configuration copy, read path, read buffer entries,
       write path output
   * - clk_h
     - clock gate on the ``clk_ck`` root, enable ``phase[0]``
     - 11.428 ns (87.5 MHz) or 10.0 ns (100 MHz)
     - the ``clk_ck`` edges that end a cycle with ``phase`` 1 or 3
     - SRAM ports, enqueue, port intake, write path capture, descriptor capture
   * - clk_q
     - clock gate on the ``clk_ck`` root, enable ``phase == 3``
     - 22.856 ns (43.75 MHz) or 20.0 ns (50 MHz)
     - the ``clk_ck`` edges that end a cycle with ``phase`` 3
     - core ports, read buffer output side
   * - pclk
     - ``pclk`` port, root mux
     - 20.0 ns (50 MHz)
     - asynchronous to the others
     - APB register file, commit request, status synchronisers
   * - scan_clk
     - ``scan_clk`` port, through both root muxes
     - 40.0 ns (25 MHz)
     - scan shift and capture only
     - every flip-flop in scan shift and capture

The three related clocks leave cells of one type (``sg13g2_slgcp_1``) that sit side by side after the root mux, so they
share one source and one cell delay. A gated clock is high only in the first half of each ``clk_ck`` cycle that it
passes, so ``clk_h`` and ``clk_q`` have the high time of ``clk_ck`` (half its period) and not a 50% duty cycle. Every
related clock rises only on rising edges of ``clk_ck``, so each path between them is a single-cycle path at the closest
pair of edges and needs no multicycle exception.

The clock cells are found by these instance paths:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell output
     - Net
   * - ``u_clocks.u_mux_ck.u_cell``
     - ``X``
     - ``clk_ck`` or ``scan_clk``, the root of the related clocks
   * - ``u_clocks.u_mux_p.u_cell``
     - ``X``
     - ``pclk`` or ``scan_clk``
   * - ``u_clocks.u_gate_ck.u_cell``
     - ``GCLK``
     - clk_ck tree
   * - ``u_clocks.u_gate_h.u_cell``
     - ``GCLK``
     - clk_h, the generated clock
   * - ``u_clocks.u_gate_q.u_cell``
     - ``GCLK``
     - clk_q, the generated clock

The gate on ``clk_ck`` has its enable tied high and must be kept through synthesis, because it gives clk_ck the same
root delay as the divided clocks.

Constraints
~~~~~~~~~~~

The constraints are those of the 200 MHz grade, with clk_ck at 5.0 ns. Every mode reads the period from one variable,
``clk_ck_period``, which ``constraints/clock_period.tcl`` sets to 5.0 unless a configuration has set it before the
mode's constraints are read. The clk_ck clock, its generated clocks, the crossing bounds and the data transition limit
all follow from it. A configuration for the 175 MHz grade sets ``clk_ck_period`` to 5.714 ahead of the constraints and
gets that grade's figures in the table below, with nothing else to change in the constraints. The block's sign-off
configuration repeats the transition limit as ``max_slew_ns`` (1.0 ns) and holds a goal that the reported clk_ck period
is at most 5.0 ns, so a sign-off configuration for the 175 MHz grade changes both with the period. ``pclk`` (20 ns) and
``scan_clk`` (40 ns) do not depend on the variable.

.. list-table::
   :header-rows: 1

   * - Figure
     - 200 MHz grade, built
     - 175 MHz grade
   * - clk_ck period
     - 5.0 ns
     - 5.714 ns
   * - clk_h and clk_q periods
     - 10.0 and 20.0 ns
     - 11.428 and 22.856 ns
   * - Bound of each crossing with pclk, one clk_ck period
     - 5.0 ns
     - 5.714 ns
   * - Data transition limit, a fifth of the clk_ck period rounded down to 0.1 ns
     - 1.0 ns
     - 1.1 ns

clk_h and clk_q are generated clocks of clk_ck, defined on the ``GCLK`` pins above. Counting the edges of clk_ck from 1
at a rising edge, clk_h has the edges 1, 2 and 5, and clk_q has the edges 1, 2 and 9. Mode ``func`` sets ``scan_mode``
to 0. Modes ``shift`` and ``capture`` set it to 1, where ``scan_clk`` is the only clock, and differ in ``scan_en``,
which is 1 in shift and 0 in capture.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Uncertainty, hold and setup
     - Timed with
   * - clk_ck
     - func
     - 0.050, 0.172 ns
     - clk_h, clk_q
   * - clk_h
     - func
     - 0.050, 0.343 ns
     - clk_ck, clk_q
   * - clk_q
     - func
     - 0.050, 0.686 ns
     - clk_ck, clk_h
   * - pclk
     - func
     - 0.050, 0.600 ns
     - none, asynchronous
   * - scan_clk
     - shift, capture
     - 0.050, 1.200 ns
     - none

The setup uncertainties of the related clocks are those of the 175 MHz grade, which the locked limits hold. At 5.0 ns
they are 3.4% of each period, above the 3% that the requirements ask. Cell delays are derated by 5% early and late in
every mode.

Every path between pclk and the clk_ck family passes a two-stage synchroniser or is qualified by one, and has a
maximum delay of one clk_ck period (5.0 ns) in place of a single-cycle check. The ADDRESS_ERROR bits cross from
clk_q to pclk with the same bound and no hold check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``commit_request`` (pclk)
     - ``u_config.u_sync_request`` (clk_ck)
     - synchroniser
   * - ``commit_holding`` (pclk)
     - ``config_ck`` (clk_ck)
     - held data, loaded only while the synchronised request is high and the acknowledge is low
   * - ``commit_acknowledge`` (clk_ck)
     - ``u_apb.u_sync_acknowledge`` (pclk)
     - synchroniser
   * - ``init_done``, ``phase_error`` (clk_ck)
     - ``u_apb.u_sync_init_done``, ``u_apb.u_sync_phase_error`` (pclk)
     - synchroniser
   * - ``u_portN.address_error`` (clk_q)
     - ``u_apb.g_sync_address_error[N].u_sync`` (pclk)
     - synchroniser
   * - ``presetn`` (port)
     - ``u_clocks.u_sync_p`` (pclk)
     - reset synchroniser

The holding register is stable for at least two clk_ck cycles before the edge that loads it, so the maximum delay
leaves a full cycle of margin.

Phase counter
-------------

``phase`` is a two-bit counter in clk_ck that never stops and has no reset. The value in a ``clk_ck`` cycle tells which
related clocks rise at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - ``phase``
     - The ``clk_ck`` edge that ends the cycle is also
   * - 0
     - a clk_ck edge only
   * - 1
     - a clk_h edge
   * - 2
     - a clk_ck edge only
   * - 3
     - a clk_h and a clk_q edge

The gate enables are taken straight from the counter and latched in the gate cells while ``clk_ck`` is low, so a gate
opens for the edge that ends the cycle in which its enable is high.

``fabric_phase`` is an input timed to ``clk_ck``. The fabric drives it high for exactly the one ``clk_ck`` cycle that
ends on a rising edge of its own ``clk_q``, so a correct counter has ``phase`` 3 in every cycle in which
``fabric_phase`` is high and in no other. From the end of the drain (``rst_drain_ck_n`` low, Resets) until the block
leaves reset, the counter loads 0 on every edge at which it samples ``fabric_phase`` high, and the next clk_q edge is
then four ``clk_ck`` edges later, as in the fabric. A load can only lengthen a clk_h or clk_q period, never shorten it.
During the drain the counter does not load, because a moved clk_h edge would shift the beats of a write burst that the
drain still carries. Out of reset the counter counts freely, and the sticky status bit PHASE_ERROR is set on any edge at
which ``fabric_phase`` differs from ``phase == 3``. PHASE_ERROR is cleared only by ``rst_n``.

The fabric's dividers are held in reset with ``rst_n``, so ``fabric_phase`` may be low throughout the time ``rst_n`` is
low. The release hold (Resets) is long enough for at least one ``fabric_phase`` pulse once the fabric runs, so the
counter is aligned before any divided domain leaves reset.

Signals between the related clocks
----------------------------------

Every signal between clk_ck, clk_h and clk_q is timed as a single-cycle path and follows the two crossing rules of
:doc:`units` (Crossings between the related clocks).

A one-cycle ``clk_ck`` pulse is seen by clk_h only if it lies in a cycle with ``phase[0]`` high. No path between these
clocks has a multicycle or false-path exception.

Enable gates
------------

A register group that loads only on a condition takes its clock through a clock gate whose enable is that
condition, instead of holding its value through a multiplexer on every D input. Each gate is a ``dmc_clock_gate``,
the kit's latch-based gate ``sg13g2_slgcp_1``, in the tree of the group's clock. The latch takes the enable while the
gate's clock is low, and the gate passes the next rising edge only when the enable was high. The registers load on
the same edges as they would through a multiplexer, so every cycle at the ports and on the DFI is as in release 2.0.

The block has 101 enable gates. The 32 read buffer entry gates date from release 1.0, and release 2.1 adds 69 in the
bank heads, the read path, the write path, the core ports and the APB unit. With the always-enabled gate of clk_ck
and the two divider gates the clock trees hold 104 gates, and 6,556 of the 8,161 flip-flops sit behind an enable
gate (r28). Instances are found by the patterns below, with *N* the core, *b* the bank and *i* or *w* the entry or
word.

.. list-table::
   :header-rows: 1

   * - Gate instances
     - Gates
     - Registers behind each gate
     - Flip-flops per gate
     - Clock
     - Enable
     - Enable high on the workload
   * - ``u_read_bufferN.entries[i].gate``
     - 32
     - ``data`` and ``tag`` of entry *i*
     - 132
     - clk_ck
     - ``fill_valid`` for this core and entry
     - 0.125 to 0.126%
   * - ``u_bank_heads.g_bank[b].head_gate``
     - 8
     - ``head[b]``, ``head_index[b]``
     - 47
     - clk_ck
     - ``pop[b]``, or a push while the head is empty
     - 1.49 to 1.50%
   * - ``u_bank_heads.g_bank[b].next_gate``
     - 8
     - ``next[b]``, ``next_index[b]``
     - 47
     - clk_ck
     - ``pop[b]`` while next is valid, or a push while the head is valid and no pop
     - 1.00 to 1.03%
   * - ``u_read_path.g_word[w].word_gate``
     - 4
     - word *w* of ``fill_data``, and with word 3 ``fill_core``, ``fill_entry`` and ``fill_tag``
     - 32, or 41 for word 3
     - clk_ck
     - ``capture`` of word *w*
     - 4.00%
   * - ``u_read_path.g_flight[i].entry_gate``
     - 8
     - ``flight[i]`` (core, entry and tag of a read in flight)
     - 9
     - clk_ck
     - ``read_issue_valid`` with ``flight_write`` at *i*
     - 0.50%
   * - ``u_write_path.first_gate``
     - 1
     - ``first_core``, ``first_slot``, ``first_strobe``
     - 24
     - clk_h
     - ``write_issue_valid``
     - 4.01%
   * - ``u_write_path.second_gate``
     - 1
     - ``second_core``, ``second_strobe``
     - 10
     - clk_h
     - ``first_valid``
     - 8.02%
   * - ``u_write_path.capture_gate``
     - 1
     - ``capture_data``, ``capture_strobe``
     - 72
     - clk_h
     - ``first_valid`` or ``second_valid``
     - 16.03%
   * - ``u_portN.head_gate``
     - 4
     - ``queue_head``
     - 27
     - clk_q
     - a push into an empty queue or into a queue of one that pops, or a pop of a full queue
     - 4.00 to 4.01%
   * - ``u_portN.second_gate``
     - 4
     - ``queue_second``
     - 27
     - clk_q
     - a push into a queue of one that does not pop
     - 6.40 to 6.41%
   * - ``u_portN.strobe_low_gate``, ``u_portN.strobe_high_gate``
     - 8
     - ``strobe_low`` or ``strobe_high``
     - 8
     - clk_q
     - a pop, or the first (low) or second (high) write beat taken
     - 8.01 to 8.02%
   * - ``u_portN.slot_gate``
     - 4
     - ``slot``
     - 5
     - clk_q
     - ``slot_granted``
     - 2.00 to 2.01%
   * - ``u_portN.beat_gate``
     - 4
     - ``beat_data``, ``beat_word``
     - 71
     - clk_q
     - a write beat taken
     - 8.01 to 8.02%
   * - ``u_portN.intake_gate``
     - 4
     - ``data_sram_write_data``, ``intake_word``
     - 71
     - clk_h
     - ``intake_load``, a beat pending in the ``clk_h`` cycle with ``phase[1]`` low
     - 4.00 to 4.01%
   * - ``u_portN.read_data_gate``
     - 4
     - ``core_rd_data``
     - 64
     - clk_q
     - ``coreN_rd_valid`` low or ``coreN_rd_ready`` high
     - 100%
   * - ``u_portN.read_tag_gate``
     - 4
     - ``core_rd_tag``
     - 4
     - clk_q
     - the output free: ``coreN_rd_valid`` low, or the second beat taken
     - 96.0%
   * - ``u_apb.read_gate``
     - 1
     - ``apb_prdata``
     - 32
     - pclk
     - ``apb_psel``
     - 0.39%
   * - ``u_apb.holding_gate``
     - 1
     - ``commit_holding``
     - 93
     - pclk
     - a COMMIT write that starts a commit
     - 0.0058%
   * - Total
     - 101
     -
     - 6,556
     -
     -
     -

The last column is the share of time in which the gate's enable is high over sign-off's whole workload run (65,019
``clk_ck`` cycles, about 40,600 of them initialisation), from the activity with which sign-off computes the power in
r28. For a gate of clk_h or clk_q whose enable comes from clk_ck, that share is smaller than the share of the gate's
own edges that it passes. The read data gates stay open through the run because the workload's cores hold
``rd_ready`` high, so on this workload they remove the hold multiplexers but save no power. Over the whole block the
clock pins of the flip-flops take 11.39 mW on the workload in r28 against 21.18 mW in release 2.0 (r26), and the
tree's buffers 5.89 mW against 9.62 mW.

Test enable
~~~~~~~~~~~

The test enable of every gate is ``scan_mode``, as for the divider gates. In shift and capture every gate is
therefore open and every flip-flop behind it takes each ``scan_clk`` edge, so the chains shift and capture as if no
gate were there. In func ``scan_mode`` is 0, and only the enable opens a gate.

Enable timing
~~~~~~~~~~~~~

An enable is due at the gate's clock pin, not at the flip-flops behind the gate. The tree reaches the gate before
those flip-flops, by the delay of the gate and of the leaf buffers under it, so an enable has that much less of its
period than a D input of the same registers. Every enable is therefore taken from registers or from shallow logic on
them. A port reaches an enable through a single gate at most, as ``coreN_rd_ready`` does at the read data and tag
gates. An enable that crosses between the related clocks keeps the crossing rules of :doc:`units` like any other
signal, for example ``write_issue_valid`` of clk_ck at the write path's first-beat gate on clk_h.

Sign-off times each enable for setup and hold at the gate's ``GATE`` pin against its ``CLK`` pin, at both corners.
``make path-classes`` gives the worst of these paths in the classes ``clock_gate_enable`` and
``clock_gate_enable_hold``. On the final layout of r28, with sign-off's slow SPEF, they are +0.69 ns of setup
(``u_enqueue.descriptor_write_valid`` of clk_h into the next gate of bank 5) and +0.61 ns of hold
(``core0_rd_ready`` into ``u_port0.read_tag_gate``).

Registers left ungated
~~~~~~~~~~~~~~~~~~~~~~

- The clk_ck copy of the configuration (``u_config.config_ck``) loads only on a commit but takes every edge. It resets
  asynchronously to the nonzero values of ``CONFIG_RESET``. In a two-state simulation the reset can be low from the
  start, without an edge, and the copy then takes those values only on a clock edge, which a closed gate never gives.
  Opening its gate during reset would put the clk_ck reset tree on the gate's enable.
- The APB register file (``u_apb.registers``) takes every edge because the testbench writes and reads it in scan
  mode, where ``scan_mode`` holds every gate open. A register behind an open gate loads on every ``scan_clk`` edge
  and would not keep the value written.
- The enqueue's tail indexes are incrementers without a hold multiplexer, so a gate there would add area and remove
  nothing.
- The scheduler with its one-cycle command loop, the bank machines' timing counters, the DFI command and write-data
  registers and the phase counter take every edge as in release 2.0, so the command loop and the registers at the
  DFI pins keep their clocking. The command loop has the block's least setup slack (+0.41 ns in r28), and enables in
  it would have less time still, being due at a gate's earlier clock pin. The phase counter changes on every edge.

848 flip-flops still hold their value through logic, with 13,398 um\ :sup:`2` of hold logic from synthesis (r28),
against 3,174 flip-flops and 51,222 um\ :sup:`2` in release 2.0 (r26).

Resets
------

Every reset, with the edges on which it asserts and releases, is listed in :doc:`units` (Resets).

``rst_n`` is sampled by one clk_ck register on every edge and is not synchronised, because it is a timed input that the
SoC releases on the same edge as the fabric's dividers. The release hold keeps every domain in reset until the phase
counter has aligned to ``fabric_phase`` and makes the first cycle of clk_ck logic out of reset a cycle with ``phase``
3.

The drain covers every write burst that was issued before the command register was cleared, and ``dfi_rddata_en`` falls
when ``rst_ck_n`` asserts. The last WRITE can be registered on the edge before ``rst_ck_n`` asserts, and its data leaves
the DFI write-data register 7 edges later, well inside the 16. ``dfi_cke`` and the write path run on the drain resets,
so CKE stays high until every issued burst is over.

``rst_n`` alone
~~~~~~~~~~~~~~~

The DFI command turns to NOP when ``rst_ck_n`` asserts. Queued requests, write data and buffered read data are
discarded, and so is every transfer in progress on the core ports, on both sides, because ``rst_n`` also resets the
fabric's side of each port. The core ports' ``ready`` and ``valid`` outputs are low from the first clk_q edge of reset
until initialisation completes. Write bursts already issued finish on the DFI, and CKE falls only when
``rst_drain_ck_n`` asserts. Read capture ignores ``dfi_rddata_valid`` until initialisation completes. DRAM contents are
lost.

The clk_ck copy of the configuration returns to the register reset values, ENABLE included, and PHASE_ERROR is
cleared. The copy's T_REFI does not pace refresh, because the refresh counter starts only when an initialisation ends,
and an initialisation waits for a commit.
The ADDRESS_ERROR bits are cleared when ``rst_q_n`` asserts and read 0 from the third pclk edge after that.
The APB registers keep their values. After release the controller waits for ``dfi_init_complete`` and for a commit
with ENABLE set, and then runs the DDR2 initialisation sequence again. A commit whose load falls into the reset has no
effect, and one that loaded before it is undone, so software commits again after every ``rst_n``.

``presetn`` alone
~~~~~~~~~~~~~~~~~

The APB registers return to their reset values and ``apb_pready`` is low from the moment ``presetn`` falls until one
pclk cycle after ``rst_p_n`` releases. The clk_ck copy of the configuration is not touched, so traffic continues
unchanged. A commit in progress ends in one of two ways, as described under the commit handshake, and the
configuration copy never holds a mix of old and new fields. STATUS reads 0 in INIT_DONE, PHASE_ERROR and ADDRESS_ERROR
until the synchronisers have refilled, two pclk cycles after release. The ADDRESS_ERROR bits themselves are held in
clk_q and are not cleared (Interface, Registers).

Scan mode
~~~~~~~~~

With ``scan_mode`` high, both root muxes select ``scan_clk`` and the test enable of every clock gate is high, so clk_ck,
clk_h, clk_q, the clocks behind the 101 enable gates and the APB clock all become ``scan_clk`` and the dividers are
bypassed.
Every reset is held inactive, and the raw ``presetn`` input of the reset synchroniser is masked too, so
shifting through the reset registers, the phase counter and the synchronisers resets nothing. ``scan_mode`` is static
in each mode and is not timed as a data signal. With ``scan_en`` low in that state (capture), every flip-flop takes
its functional input on ``scan_clk``, so paths between the clk_ck family and pclk are timed in one clock. The scan
clock reaches the APB root mux through a delay cell of its own, which the layout adds to bring the pclk registers to
the clk_ck family's clock arrival in shift and capture (Clock tree, routing and hand-off, Scan clock balance).

Configuration and the commit handshake
--------------------------------------

The timing fields of the register map (Interface, Registers) reach the clk_ck logic only through a commit. The register
file in pclk holds every field clamped to its range. A commit copies the whole register file into a pclk holding
register, and the clk_ck side copies the holding register into ``config_t`` on one edge. The holding register has no
reset, and it changes only when a commit starts, which needs the handshake to be idle.

A commit starts when COMMIT is written with bit 0 set while the handshake is idle. A write of 1 while a commit is in
progress is ignored. COMMIT.REQUEST reads 1 from the start of a commit until the handshake is idle again, so software
polls it for 0 before it relies on the new values or starts another commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Event
   * - 1
     - pclk
     - The COMMIT write completes. ``commit_request`` rises and the holding register loads, on the same edge.
   * - 2
     - clk_ck
     - ``commit_request`` passes a two-stage synchroniser. On the first edge at which the synchronised request is
       high and ``commit_acknowledge`` is low, the configuration copy loads and ``commit_acknowledge`` rises.
   * - 3
     - pclk
     - ``commit_acknowledge`` passes a two-stage synchroniser, and ``commit_request`` falls on the next edge.
   * - 4
     - clk_ck
     - The synchronised request falls, and ``commit_acknowledge`` falls on the next edge.
   * - 5
     - pclk
     - The synchronised acknowledge falls, and the handshake is idle.

A commit takes about five pclk cycles and six ``clk_ck`` cycles, about 130 ns at 200 MHz and 135 ns at 175 MHz. The
clk_ck side of the handshake has no reset, and neither has the pclk synchroniser of the acknowledge, so neither reset
can make the handshake look idle while the other side is still busy.

If ``presetn`` falls during a commit, ``commit_request`` clears at once. When the clk_ck side had already seen the
request, it has loaded the holding register whole. When it had not, it may still see a short request and load the
holding register whole, or it sees nothing and the configuration stays as it was. The holding register is stable in all
these cases, and no new commit can start until the synchronised acknowledge is low, so the clk_ck side is idle before
the holding register can change.

An APB transfer that is on the bus when ``presetn`` falls, and is held on the bus through the reset, completes when
``apb_pready`` rises one pclk cycle after ``rst_p_n`` releases. It has no effect, so a write changes no register and a
COMMIT write starts no commit. The configuration copy keeps its values and traffic continues. A transfer whose setup
phase begins on the first pclk edge after ``presetn`` rises, or later, takes effect whatever wait states it meets. The
setup phase of such a transfer can be sampled on the edge that releases ``rst_p_n``, so a flip-flop without reset holds
that sample for the register file. A transfer that a master not reset by ``presetn`` begins while ``presetn`` is low
completes without effect too.
