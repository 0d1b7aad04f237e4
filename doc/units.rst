Units and their connections
===========================

The RTL is one module per file in ``rtl/``. Shared types and constants are in ``dmc_pkg``, among them the register
reset values (``CONFIG_RESET``), which the APB register file and the ``clk_ck`` copy of the configuration both take.
This chapter fixes the module names, the signals between units and the timing rules that every unit keeps.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``barataria_dmc``
     - all
     - Top level: units, the ten SRAM wrappers, scan ports (``scan_out`` tied low)
   * - ``dmc_clocks``
     - clk_ck
     - Root clock muxes, divider clock gates, phase counter, reset sequencing of every domain
   * - ``dmc_port``
     - clk_q
     - One core port (four instances): request queue, write-data intake, read-data output, nine clock gates on their
       registers
   * - ``dmc_read_buffer``
     - clk_ck, clk_q
     - One core's read buffer (four instances), ``READ_BUFFER_DEPTH`` entries with a clock gate each
   * - ``dmc_enqueue``
     - clk_h
     - Round-robin of the four ports into the descriptor SRAMs, per-bank slot counts and tail indexes
   * - ``dmc_bank_heads``
     - clk_ck, clk_h
     - Head and next descriptor of each bank in flip-flops behind a clock gate each, refill from the descriptor
       SRAMs, slot release
   * - ``dmc_bank_machine``
     - clk_ck
     - One bank (eight instances): open row, bank timing counters, the command its head needs next
   * - ``dmc_scheduler``
     - clk_ck
     - Phases, rotating priority, quotas, bus timing, turnarounds, refresh, the DFI command register
   * - ``dmc_init``
     - clk_ck
     - DDR2 power-up and mode register sequence
   * - ``dmc_write_path``
     - clk_h, clk_ck
     - Write-data SRAM reads, capture register, serialiser onto the DFI write data, clock gates on the first-beat,
       second-beat and capture registers
   * - ``dmc_read_path``
     - clk_ck
     - ``dfi_rddata_en``, read capture, burst assembly with a clock gate per word, in-order FIFO of reads in flight
       with a clock gate per entry
   * - ``dmc_apb``
     - pclk
     - APB register file, commit request, holding register and read data register behind a clock gate each, status
       synchronisers
   * - ``dmc_config``
     - clk_ck
     - Commit acknowledge and the ``clk_ck`` copy of the configuration
   * - ``dmc_sram``
     - clk_h
     - Wrapper of one two-port SRAM macro, ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for 8 address bits or
       ``RM_IHPSG13_2P_512x32_c2_bm_bist`` for 9 (the descriptor pair at ``QUEUE_DEPTH`` 64): port A writes with a
       bit mask, port B reads, BIST inactive, DLY pins high
   * - ``dmc_clock_gate``
     - any
     - Wrapper of one latch-based clock gate cell (``sg13g2_slgcp_1``) with a test enable, for every gate of the
       block
   * - ``dmc_clock_mux``
     - any
     - Wrapper of one clock multiplexer cell
   * - ``dmc_sync``
     - any
     - Two-stage synchroniser
   * - ``dmc_reset_sync``
     - any
     - Two-stage reset synchroniser, asynchronous assertion; its output is held inactive while ``scan_mode`` is high
   * - ``dmc_reset_hold``
     - any
     - Reset wrapper: passes a domain reset register's output, held inactive while ``scan_mode`` is high

Phase counter
-------------

``dmc_clocks`` keeps a two-bit counter ``phase`` in ``clk_ck``. A rising edge of ``clk_q`` ends every cycle in which
``phase`` is 3, and a rising edge of ``clk_h`` ends every cycle in which ``phase`` is 1 or 3. So:

- ``phase[0]`` high: the present ``clk_ck`` cycle ends on a ``clk_h`` edge.
- ``phase == 3``: the present ``clk_ck`` cycle ends on a ``clk_q`` edge.
- ``phase[1]`` is constant over each ``clk_h`` cycle. High: the present ``clk_h`` cycle ends on a ``clk_q`` edge.

The enables of the divider gates are ``phase[0]`` for ``clk_h`` and ``phase == 3`` for ``clk_q``, latched in the gate
cells while ``clk_ck`` is low. The counter never stops. From the end of the drain until the block leaves reset it loads
0 on every edge at which it samples ``fabric_phase`` high, so the first ``clk_q`` edge after that is four cycles later,
like the fabric's. Out of reset it counts freely, and a ``fabric_phase`` sample that disagrees with it sets the sticky status ``phase_error``.

Crossings between the related clocks
------------------------------------

All three clocks rise together on every fourth ``clk_ck`` edge and every path between them is timed as single cycle at
the worst alignment. Two rules hold for every signal between them.

- Into a faster clock: the slower side holds the level for its whole period, and the faster side acts on it once, in
  the cycle that ends on the slower clock's edge (``phase`` tells which), or in a stated other cycle.
- Into a slower clock: the faster side holds the level until the slower clock has sampled it, which is the first edge
  of the slower clock after the level was set. A ``clk_ck`` source therefore changes such a signal only on an edge at
  which ``phase[0]`` (into ``clk_h``) or ``phase == 3`` (into ``clk_q``) was high in the cycle before.

Gated registers
---------------

A register group that loads only on a condition takes its clock from a ``dmc_clock_gate`` whose enable is that
condition, instead of holding its value through a multiplexer. The edges on which this chapter says a register loads are
the edges that its gate passes, and the cycle behaviour is that of a register with a load enable. An enable is a signal
like any other between the related clocks and keeps the two rules above. ``write_issue_valid`` of ``clk_ck``, for
example, opens the write path's first-beat gate on ``clk_h`` and is held until the ``clk_h`` edge has sampled it. The
gated groups, their enables and the timing rule of an enable are given in :doc:`clocking` (Enable gates).

Resets
------

``dmc_clocks`` makes every reset of the block. All are low active. Each reset of the related clocks is the output of
a register clocked by its own domain's clock, so it asserts and releases only on that clock's edges, and passes a
``dmc_reset_hold`` wrapper (``rst_out_n = rst_in_n | scan_mode``). Registers use it as an asynchronous reset, except
the core-port outputs, which are registers with a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Used by
     - Asserts
     - Releases
   * - ``rst_ck_n``
     - clk_ck
     - scheduler, bank machines, bank heads (``clk_ck`` part), init, config, read path, read buffer write side
     - on the ``clk_ck`` edge after the first edge that samples ``rst_n`` low
     - on the release edge *R*
   * - ``rst_drain_ck_n``
     - clk_ck
     - ``dfi_cke``, ``dfi_odt``, write path (``clk_ck`` part)
     - 16 ``clk_ck`` cycles after ``rst_ck_n``, so issued bursts finish
     - on *R*
   * - ``rst_drain_h_n``
     - clk_h
     - write path (``clk_h`` part)
     - at the first ``clk_h`` edge after ``rst_drain_ck_n`` asserts
     - on *R* + 1
   * - ``rst_h_n``
     - clk_h
     - enqueue, bank heads (refill address and capture)
     - at the first ``clk_h`` edge after ``rst_ck_n`` asserts
     - on *R* + 1
   * - ``rst_q_n``
     - clk_q
     - ports, read buffer read side
     - at the first ``clk_q`` edge after ``rst_ck_n`` asserts
     - on *R* + 1
   * - ``rst_p_n``
     - pclk
     - APB register file
     - at once, asynchronously, when ``presetn`` falls (``dmc_reset_sync``)
     - on the second ``pclk`` edge after ``presetn`` rises

The release edge *R* follows from a hold counter. It starts at the first edge at which ``rst_n`` is sampled high and
the drain is over, counts 8 ``clk_ck`` cycles (two ``clk_q`` periods), and *R* is then the next edge that ends a cycle
in which ``phase`` is 2, 8 to 11 edges after that start. *R* + 1 is a ``clk_q`` edge, so the ``clk_h`` and ``clk_q``
resets release together on it, one edge after the ``clk_ck`` resets, and the first cycle of ``clk_ck`` logic out of
reset always has ``phase`` 3. A new low sample of ``rst_n`` during the hold restarts it. The drain is never cut short,
so a short ``rst_n`` pulse still gives the full 16 cycles. While the block is in reset the core ports' ``ready`` and
``valid`` outputs are low, and they stay low until ``init_done``.

The reset registers take ``rst_n`` on clock edges, and the divided clocks follow the phase counter, which has no reset.
After power-up each domain reset is therefore unknown for the first few edges, and the drain resets for about 20, until
``rst_n`` and ``fabric_phase`` have passed the registers. The assertions in the RTL are disabled while their domain's
reset is low or unknown (``rst_ck_n !== 1'b1``), so a four-state simulation does not check state that no reset has set
yet.

Descriptor queues
-----------------

Each bank has a circular queue of ``QUEUE_DEPTH`` slots, 32 or 64 (``dmc_pkg``). Slot *i* of bank *b* is word
``{b, i}`` of the descriptor SRAM pair (low 32 bits in the west SRAM, high 32 bits in the east one) and, for a write,
words ``{b[0], i, beat}`` of core ``b[2:1]``'s write-data SRAM pair (low 32 data bits in the first SRAM of the pair,
high 32 in the second). A slot index has ``INDEX_BITS`` = ``$clog2(QUEUE_DEPTH)`` bits, and so has every tail, head and
read index. The enqueue's count of reserved slots and the bank heads' count of stored descriptors of a bank run from
0 to ``QUEUE_DEPTH`` and have ``$clog2(QUEUE_DEPTH + 1)`` bits.

- The enqueue reserves a slot when a request reaches the head of its port's request queue. A bank with
  ``QUEUE_DEPTH`` reserved slots takes no more. A read's descriptor is written in the same step. A write's slot index
  goes back to the port, which then accepts the two beats into that slot; the descriptor is written after the second
  beat.
- A slot counts as reserved from then until the bank heads release it, on the first edge that ends a ``phase[0]``
  cycle at least 4 ``clk_ck`` cycles after its CAS command (5 after a WRITE), when a write's second beat has been read.
  Head and next count among the ``QUEUE_DEPTH`` slots.
- The bank heads keep their own read index for each bank. Descriptors are written and read in slot order, so that index
  always names the oldest descriptor that is not yet in the head or next registers.

Signals between units
---------------------

Widths use ``dmc_pkg``. *R* is the number of read buffer entries (``READ_BUFFER_DEPTH``), *E* is ``$clog2(R)``, and
*I* is ``INDEX_BITS``, 5 at a ``QUEUE_DEPTH`` of 32 and 6 at 64.

Enqueue to bank heads (``clk_h`` to ``clk_ck``). Registered in ``clk_h``, valid for one ``clk_h`` cycle; the heads take
it once, on the ``clk_ck`` edge that ends a ``phase[0]`` cycle. The descriptor is in the SRAM after the next ``clk_h``
edge. The heads bypass it into the bank's first empty head or next register only when the bank has no older
descriptor in the SRAM or on its way out of it, so descriptors reach the head in slot order.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``descriptor_write_valid``
     - 1
     - One descriptor was enqueued
   * - ``descriptor_write_bank``
     - 3
     - Its bank
   * - ``descriptor_write_index``
     - I
     - Its slot
   * - ``descriptor_write_data``
     - ``descriptor_t``
     - The descriptor

Bank heads to enqueue (``clk_ck`` to ``clk_h``). Registered in ``clk_ck``, changed only on edges that end a ``phase[0]``
cycle, so each value lasts one ``clk_h`` period. At most one slot is released per ``clk_h`` period.

Refill (``clk_h`` to ``clk_ck``, inside the bank heads). The head or next register takes the refill capture register
one ``clk_ck`` edge after the ``clk_h`` edge that loaded it, an exception to the crossing rule above that the SRAM's
timing allows, so a refill takes 5 ``clk_ck`` cycles from the edge that starts it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_release_valid``
     - 1
     - One slot is released
   * - ``slot_release_bank``
     - 3
     - Its bank

Bank heads to bank machines and scheduler (``clk_ck``, registered). For each bank *b*:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``head_valid[b]``
     - 1
     - The head register holds a descriptor
   * - ``head[b]``
     - ``descriptor_t``
     - The oldest descriptor of the bank
   * - ``head_index[b]``
     - I
     - Its slot

Scheduler to bank heads (``clk_ck``). ``pop[b]`` is registered on the same edge as a READ or WRITE of bank *b*, so
it is high in the cycle in which that command is on the DFI. The head register takes the next descriptor on the
following edge, so a new head is valid two edges after the CAS command's edge at the earliest.

Scheduler and read buffers (``clk_ck``). Each read buffer offers one free entry, registered.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``entry_free[c]``
     - 1
     - buffer to scheduler
     - An entry is free and not reserved
   * - ``entry_index[c]``
     - E
     - buffer to scheduler
     - That entry
   * - ``entry_reserve[c]``
     - 1
     - scheduler to buffer
     - Registered with a READ of core *c*; the offered entry is reserved on the next edge

Scheduler to read path (``clk_ck``), registered on the same edge as a READ command:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``read_issue_valid``
     - 1
     - A READ was issued
   * - ``read_issue_core``
     - 2
     - Its core
   * - ``read_issue_entry``
     - E
     - The read buffer entry reserved for it
   * - ``read_issue_tag``
     - 4
     - The request's tag

Read path to read buffers (``clk_ck``), one burst per pulse:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fill_valid``
     - 1
     - A burst is complete
   * - ``fill_core``
     - 2
     - Its core
   * - ``fill_entry``
     - E
     - Its entry
   * - ``fill_data``
     - 128
     - The burst, byte 0 in bits 7 to 0
   * - ``fill_tag``
     - 4
     - Its tag

Read buffer to port (``clk_q`` side of the buffer). The buffer presents the oldest filled entry in fill order and the
port sends it as two beats. ``drain_valid``, ``drain_data`` (128), ``drain_tag`` (4) from the buffer, ``drain_take``
from the port (held for one ``clk_q`` period when the port takes the burst). The buffer frees the entry and the
``clk_ck`` side sees it free on the next ``phase == 3`` edge.

Scheduler to write path (``clk_ck``), registered on the same edge *t* as a WRITE command. The scheduler registers a
WRITE only on an edge after which ``phase[0]`` is high, so cycle *t* ends on the ``clk_h`` edge *t* + 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``write_issue_valid``
     - 1
     - A WRITE is on the DFI in this cycle
   * - ``write_issue_core``
     - 2
     - Its core
   * - ``write_issue_slot``
     - I + 1
     - ``{bank[0], index}``
   * - ``write_issue_strobe``
     - 16
     - Byte enables of both beats

The PHY takes write data exactly 4 ``clk_ck`` cycles after the WRITE command. The B ports of the core's write-data
SRAM pair are driven from the issue registers for the first beat and from ``clk_h`` registers for the second. The
address ``{slot, beat}`` has *I* + 2 bits and fills the SRAM's 8 address bits at a ``QUEUE_DEPTH`` of 64. At 32 the
SRAM's top address bit is 0. Each beat is captured in a 64-bit ``clk_h`` register, and the serialiser sends its low
half first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Clock
     - Event
   * - *t*
     - clk_ck
     - WRITE and ``write_issue_*`` registered
   * - *t* + 1
     - clk_h
     - SRAMs latch the first beat's address ``{slot, 0}``, the issue is copied into ``clk_h`` registers
   * - *t* + 3
     - clk_h
     - Capture register takes the first beat, SRAMs latch the second beat's address ``{slot, 1}``
   * - *t* + 4
     - clk_ck
     - ``dfi_wrdata`` takes bytes 0 to 3, ``dfi_wrdata_en`` rises
   * - *t* + 5
     - clk_h, clk_ck
     - Capture register takes the second beat, ``dfi_wrdata`` takes bytes 4 to 7 from the first beat
   * - *t* + 6
     - clk_ck
     - ``dfi_wrdata`` takes bytes 8 to 11
   * - *t* + 7
     - clk_ck
     - ``dfi_wrdata`` takes bytes 12 to 15
   * - *t* + 8
     - clk_ck
     - ``dfi_wrdata_en`` falls unless another WRITE was registered on *t* + 4

``dfi_wrdata_mask`` is the inverse of the byte enables of the four bytes in ``dfi_wrdata``. The capture register is
loaded on *t* + 5, and on *t* + 7 when another WRITE was registered on *t* + 4, while the DFI register samples it on
the same edges, which is a hold check and not a setup check. WRITEs are at least 4 cycles apart and keep the same
parity, so at most one beat is captured per ``clk_h`` edge, no beat is overwritten before the DFI register has taken
it, and a WRITE on *t* + 4 follows without a gap. The setup margins of these paths are derived in :doc:`specification`
(Write data in four cycles).

Port to enqueue (``clk_q`` to ``clk_h``), one set per port. The port holds its request queue's head as a level; the
enqueue acts on it at most once per ``clk_q`` period, in the ``clk_h`` cycle in which ``phase[1]`` is low, and answers
with a level that the port samples on the next ``clk_q`` edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``request_valid``
     - 1
     - port to enqueue
     - The head of the port's request queue waits to be enqueued
   * - ``request_bank``
     - 1
     - port to enqueue
     - Low bank bit (``addr[11]``)
   * - ``request_descriptor``
     - ``descriptor_t``
     - port to enqueue
     - Row, column, write flag and tag; for a write, the strobes once both beats are in
   * - ``request_data_done``
     - 1
     - port to enqueue
     - Both beats of the reserved write are in the SRAM pair
   * - ``request_taken``
     - 1
     - enqueue to port
     - A read was enqueued, or a write's descriptor was written
   * - ``slot_granted``
     - 1
     - enqueue to port
     - A slot is reserved for the write at the head
   * - ``slot_index``
     - I
     - enqueue to port
     - That slot

Port to write-data SRAMs (A port, ``clk_h`` registers inside the port's intake): each beat is written once, in the
``clk_h`` cycle in which ``phase[1]`` is low.

Configuration (``clk_ck``). ``dmc_config`` gives ``config_t`` to every ``clk_ck`` unit. A commit loads every field on
one edge.

Status (``clk_ck``, to the APB synchronisers). ``init_done`` from ``dmc_init``, ``phase_error`` from ``dmc_clocks``.

Init to scheduler (``clk_ck``). ``init_done`` high hands the command bus to the scheduler. Until then ``dmc_init``
drives the command, address, bank, ``dfi_cke``, ``dfi_odt`` and ``dfi_init_start`` through the scheduler's command
register (``init_command``, ``init_address``, ``init_bank``, ``init_cke``).
