Specification
=============

Barataria-DMC is a predictable DDR2 controller for four processor cores. It drives one DDR2 x16 device (2 Gb, eight
banks, 16K rows, 1K columns) through the DFI PHY beside it, in one of two speed grades, the 175 MHz grade (5.714 ns)
and the 200 MHz grade (DDR2-400, 5.0 ns). The RTL is the same for both, and software programs the timing registers
for the grade. The registers' reset values meet the device's rules at both grades, above 85 C as well, because the
block can take them without software (:doc:`interface`, Registers). Every request is one BL8 burst of 16 bytes, and
the DDR2 bus carries at most one burst every 4 ``clk_ck`` cycles, which is 250 bursts per 1,000 cycles, or 700 MB/s
at 175 MHz and 800 MB/s at 200 MHz.

Each core owns two banks, so no two cores share a bank, a row or an address. Cores interfere only in the scheduler,
which alternates read and write phases of bounded length and rotates the cores' priority from phase to phase. This is
what makes the worst-case latency of every core finite and small enough to be stated. The bound and the rules it rests
on are given in :doc:`scheduling`.

The block is one hardened level, ``barataria_dmc``, whose top module has the same name. It is synthesized, placed and
routed flat in IHP SG13G2 and signed off in the modes ``func``, ``shift`` and ``capture``. From release 2.0 it is built
and signed off with ``clk_ck`` at the period of the 200 MHz grade, 5.0 ns, where releases up to 1.3 used the 5.714 ns
of the 175 MHz grade. Every bound of the constraints either follows the ``clk_ck`` period or is fixed in ns, so none is
shorter at 5.714 ns (Clocks, resets and configuration, Constraints). Release 2.1 keeps the function, the period, the
pins and the limits, and puts the registers that load only on a condition behind clock gates (Clocks, resets and
configuration, Enable gates). Its goals are at most 31.0 mW on the sustained workload at 200 MHz and at most
730,000 um\ :sup:`2` of standard cells, 10% and 5% below release 2.0.

Release 4.0 makes the number of descriptor slots of each bank queue a parameter, ``QUEUE_DEPTH``, and has two products,
both of them the level ``barataria_dmc``, built at 5.0 ns and also timed at 5.714 ns. The default layout has a depth of
32 and is release 2.1's layout rebuilt with release 3.1's function. The deep layout has a depth of 64 and replaces
release 2.1's layout pin for pin, with the same die, pins and pin order. In the deep layout a bank accepts 64 requests
instead of 32 before further requests to it wait in the port, so a read can wait behind twice as many requests (Command
scheduling, Latency bound). Clocks, modes, units, pipeline, port protocol, DFI, the scheduler's rules, the 200 MHz grade
and the limits are the same in both, and STATUS tells them apart (Sizing parameters).

Data flow
---------

A request enters at its core port on ``clk_q``, the fabric rate. The port keeps requests in acceptance order in a
two-entry request queue. The enqueue unit takes the head of each port's queue in turn on ``clk_h``, reserves a slot
in the bank's descriptor queue and writes the descriptor into the descriptor SRAMs. A write's two data beats go from
the port straight into the core's own pair of write-data SRAMs, at the address of the reserved slot, and the write's
descriptor follows the second beat.

The bank heads hold the two oldest descriptors of every bank in flip-flops and refill them from the descriptor SRAMs.
Each of the eight bank machines looks at its head, tracks the open row and the bank's DDR2 timing counters and offers
the command that the head needs next. Every ``clk_ck`` cycle the scheduler picks at most one command among these and its
own refresh commands, and registers it onto the DFI.

A WRITE command starts the write path, which reads the two beats from the write-data SRAMs on ``clk_h`` and
serialises them into four 32-bit DFI words. A READ command reserves an entry in the core's read buffer. The read path
assembles the four returning DFI words into one 128-bit burst and writes it into that entry, and the port sends the
burst to the core as two tagged 64-bit beats.

The APB register file on ``pclk`` holds the DDR2 timing parameters, the phase quotas and timers. A commit copies them
all at once into the ``clk_ck`` configuration that the scheduler and bank machines use.

Units
-----

The module of each unit and the signals between them are in :doc:`units`.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Clock
     - Function
   * - Clocks and resets
     - ``dmc_clocks``
     - 1
     - clk_ck
     - Root clock multiplexers, divider clock gates, phase counter, reset sequencing
   * - Core port
     - ``dmc_port``
     - 4
     - clk_q
     - Request queue, write-data intake, read-data output
   * - Read buffer
     - ``dmc_read_buffer``
     - 4
     - clk_ck, clk_q
     - ``READ_BUFFER_DEPTH`` bursts with their tags
   * - Enqueue
     - ``dmc_enqueue``
     - 1
     - clk_h
     - Round-robin over the ports, slot reservation, descriptor writes
   * - Bank heads
     - ``dmc_bank_heads``
     - 1
     - clk_ck, clk_h
     - Head and next descriptor of each bank, refill, slot release
   * - Bank machine
     - ``dmc_bank_machine``
     - 8
     - clk_ck
     - Open row, bank timing counters, next command of the head
   * - Scheduler
     - ``dmc_scheduler``
     - 1
     - clk_ck
     - Phases, rotating priority, quotas, bus timing, turnarounds, refresh, DFI command register
   * - Initialisation
     - ``dmc_init``
     - 1
     - clk_ck
     - DDR2 power-up and mode register sequence
   * - Write path
     - ``dmc_write_path``
     - 1
     - clk_h, clk_ck
     - Write-data SRAM reads, capture register, serialiser
   * - Read path
     - ``dmc_read_path``
     - 1
     - clk_ck
     - Read capture, burst assembly, in-order FIFO of reads in flight
   * - APB and configuration
     - ``dmc_apb``, ``dmc_config``
     - 1 each
     - pclk, clk_ck
     - Register file, commit, ``clk_ck`` copy of the configuration, status

Nothing from the SRAMs, the ports or the APB side reaches the scheduler's one-cycle command loop except through
registers.

Memories
--------

All ten memories are two-port SRAM macros of the kit, each behind a ``dmc_sram`` wrapper, which picks the macro from
its address width. The eight write-data macros are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (256 words of 32 bits,
702.83 x 136.97 um) at either depth. The two descriptor macros are the same macro at a ``QUEUE_DEPTH`` of 32 and
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (512 words of 32 bits, 685.49 x 219.77 um) at 64. Port A writes and port B
reads, both on ``clk_h``. The BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied high, as the macro's
datasheet requires. The macro has no handling of a read and a write to one word in the same cycle, so no unit ever
reads a word in the ``clk_h`` cycle in which another writes it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Word address
     - Contents
   * - Descriptor pair
     - 2 (low 32 bits west, high 32 bits east)
     - ``{bank[2:0], index}``, 8 bits at depth 32 and 9 at depth 64
     - One circular queue of ``QUEUE_DEPTH`` slots for each of the eight banks, one descriptor a word
   * - Write-data pair of core *c*
     - 2 for each core (low 32 data bits in the first macro, high 32 in the second)
     - ``{bank[0], index, beat}``, in the low 7 of the 8 address bits at depth 32 and in all 8 at depth 64
     - One 64-bit beat a word, at the slot of the write's descriptor

``index`` is a slot index of ``INDEX_BITS`` bits. The write-data address follows from the descriptor's slot, so write
data needs no allocator. A core has two bank queues and each slot takes two beats. At depth 32 the core's 64 slots
use 128 of the 256 words of its pair, and the upper half is never addressed. At depth 64 its 128 slots use all 256
words, so the write-data macros are the same at both depths.

A descriptor is ``descriptor_t`` of ``dmc_pkg``, 42 bits, stored in the low bits of its 64-bit word.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
     - Width
   * - 13:0
     - ``row``
     - 14
   * - 20:14
     - ``column`` (column bits 9 to 3)
     - 7
   * - 21
     - ``write``
     - 1
   * - 25:22
     - ``tag``
     - 4
   * - 41:26
     - ``strobe`` (byte enables of both beats, byte 0 in bit 26)
     - 16
   * - 63:42
     - zero
     - 22

The byte enables of a write travel in its descriptor and not in the write-data SRAMs.

Address mapping
---------------

A core's byte address is mapped onto the core's own two banks only, as given in :doc:`interface` (Address mapping),
so a core can never reach another core's banks.

A bank row holds 1K columns of 16 bits, which is 128 bursts, so a core that walks through consecutive addresses
changes row in each of its banks once every 128 bursts to that bank.

Clocks
------

``clk_ck`` (175 or 200 MHz) comes from the SoC clock generator. ``clk_h`` (half its rate, 87.5 or 100 MHz) and ``clk_q``
(a quarter, 43.75 or 50 MHz) are made inside the block by clock gates at the root of the ``clk_ck`` tree, enabled by a
two-bit phase counter, so the three related clocks rise together on every fourth ``clk_ck`` edge and all paths among
them are ordinary single-cycle paths. The phase counter, the crossing rules and the resets are in :doc:`units`, and the
clocks with their periods, domains and constraints in :doc:`clocking` (Clocks).

``pclk`` (50 MHz) clocks the APB register file and is asynchronous to the others, and ``scan_clk`` (25 MHz) clocks
every flip-flop in mode ``shift``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk_ck``, ``clk_h``, ``clk_q``, ``pclk``
     - Operation
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every flip-flop, dividers bypassed
     - Scan shift through 16 chains

In ``shift`` the root multiplexers select ``scan_clk``, the test enable of every clock gate holds it open (the divider
gates, the read buffer entry gates and the enable gates of the other units alike), and the reset wrappers hold every
reset inactive, so shifting through the reset registers and synchronisers clears nothing. Both modes are timed at the
slow corner (1.08 V, 125 C) and at the fast corner (1.32 V).

Sizing parameters
-----------------

Two parameters of ``dmc_pkg`` size the block, ``READ_BUFFER_DEPTH`` and ``QUEUE_DEPTH``. Both change the cell count,
and ``QUEUE_DEPTH`` also changes the descriptor macros. Software reads both from STATUS (:doc:`interface`, Registers).

Read buffer entries
^^^^^^^^^^^^^^^^^^^

``READ_BUFFER_DEPTH`` sets the number of bursts that each core's read buffer holds. It is 8 by default and may be set
from 4 to 12. Each entry holds 128 data bits and a 4-bit tag in ``clk_ck`` flip-flops behind the entry's own clock gate,
and the port reads it through a ``READ_BUFFER_DEPTH`` to one multiplexer. The bench is simulated at 8 in sign-off and at
4 and 12 by ``make bench-depths`` (:doc:`verification`).

One unit of depth therefore adds about 530 flip-flops over the four buffers and about as many multiplexer cells. At
the kit's cell areas (a scan flip-flop with reset is 63.5 um\ :sup:`2`, a two-input multiplexer 18.1 um\ :sup:`2`)
this is about 1,000 cells and 0.043 mm\ :sup:`2` per unit. The rest of the design is estimated at about 2,700
flip-flops. The table starts from the planned 31,000 placed cells and 0.70 mm\ :sup:`2` of cell area at depth 8 and
scales them with the depth. These are estimates. The first synthesis of the complete RTL at depth 8 gave 24,660 cells
with 8,149 registers, and placement 31,517 standard cells, against 30,279 at depth 7 (r00). Release 2.1 at depth 8
synthesizes to 20,722 cells with 8,161 registers, and its layout holds 30,551 standard cells of 727,680 um\ :sup:`2`
(r28), against 24,774 cells and 767,863 um\ :sup:`2` in release 2.0 (r25). The clock gates take the hold
multiplexers off most registers that load on a condition.

.. list-table::
   :header-rows: 1

   * - ``READ_BUFFER_DEPTH``
     - Flip-flops
     - Cells
     - Cell area
     - Flip-flops per scan chain
   * - 4
     - 4,800
     - 27,000
     - 0.53 mm\ :sup:`2`
     - 300
   * - 8
     - 6,900
     - 31,000
     - 0.70 mm\ :sup:`2`
     - 430
   * - 12
     - 9,000
     - 35,000
     - 0.87 mm\ :sup:`2`
     - 563

The 16 scan chains of at most 650 flip-flops hold every read buffer depth at either queue depth. The die is sized
for a utilisation of 53% from the synthesized cell area (:doc:`floorplan`), so the read buffer depth moves the outline
and not the utilisation.

Bank queue depth
^^^^^^^^^^^^^^^^

``QUEUE_DEPTH`` sets the number of descriptor slots in each bank queue, and so the number of requests that a bank
accepts. It is 32 by default or 64, and no other value is supported. The RTL takes it from the define
``DMC_QUEUE_DEPTH`` and uses 32 when the define is absent. The default build sets 32, and the deep layout is built with
``VARIANT=deep``, which sets 64. ``INDEX_BITS`` is ``$clog2(QUEUE_DEPTH)``, and every slot index, tail and head index is
that wide. The counts of a bank's reserved and stored descriptors run from 0 to ``QUEUE_DEPTH`` and have
``$clog2(QUEUE_DEPTH + 1)`` bits.

.. list-table::
   :header-rows: 1

   * - Item
     - ``QUEUE_DEPTH`` 32
     - ``QUEUE_DEPTH`` 64
   * - ``INDEX_BITS``
     - 5
     - 6
   * - Counts of reserved and stored descriptors
     - 6 bits
     - 7 bits
   * - Descriptor macros
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Descriptor word address
     - 8 bits
     - 9 bits
   * - Write-data words used by a core
     - 128 of 256
     - 256 of 256
   * - STATUS.QUEUE_DEPTH_LOG2
     - 5
     - 6
   * - SRAM area of the ten macros
     - 962,670 um\ :sup:`2`
     - 1,071,436 um\ :sup:`2`
   * - Product
     - default layout
     - deep layout

The SRAM areas take 96,267 um\ :sup:`2` for a 256x32 macro and 150,650 um\ :sup:`2` for a 512x32 one, so the deep
layout has 108,766 um\ :sup:`2` (11.3%) more SRAM. Each index and count of the enqueue, the bank heads, the ports, the
write path and the scheduler gains one bit, 71 flip-flops in all with their incrementers and comparators (8,232
against 8,161 in the deep layout's synthesis, r41). The flip-flops take about 4,500 um\ :sup:`2` at 63.5 um\ :sup:`2`
each, under 1% of the cell area, and add about 4 to each scan chain.

At depth 32 every cycle at the ports and on the DFI is that of release 3.1, and STATUS differs only by its new
field. At depth 64 a bank takes 64 requests before its requests wait in the port, and nothing else at the ports or
on the DFI changes. The longer queue lengthens only the wait of a request at its end, because no term of the latency
bound depends on the depth (Command scheduling, Latency bound).

Throughput
----------

The bench's sustained workload (``+test=workload``) lets every core alternate reads of one of its banks with writes of
the other at its port's full rate, each stream walking through consecutive bursts from the start of a row. The bench
prints ``FIGURE bursts_per_kcycle N``, the bursts that reach the DDR2 bus per 1,000 ``clk_ck`` cycles over a window of
20,000 cycles. The requirement is at least 200, which is 80% of the peak of 250.

The workload keeps the DDR2 bus saturated. A write holds its port's request queue for five ``clk_q`` cycles and a
read for one, so a core that alternates them offers two bursts every 24 ``clk_ck`` cycles, and the four cores together
offer a third more than the bus can carry. Each core is served 2 reads and 2 writes per interval of the table below,
fewer than it offers of either kind, so its bank queues stay full and every phase runs to its quotas. The rate is then
set by the phase and turnaround rules of :doc:`scheduling`, at the reset values of the registers (quotas of 2, CL 3,
ODT_ENABLE set, T_WTR 2).

.. list-table::
   :header-rows: 1

   * - Interval of one read and one write phase
     - ``clk_ck`` cycles
   * - 8 READs, 4 cycles apart
     - 32
   * - Read to write turnaround, T_RTWB = CL + 5 = 8 cycles from the last READ instead of 4
     - 4
   * - First WRITE moved to a cycle that ends on a ``clk_h`` edge, at most
     - 1
   * - 8 WRITEs, 4 cycles apart
     - 32
   * - Write to read turnaround, T_WTRB = CL + 3 + T_WTR = 8 cycles from the last WRITE instead of 4
     - 4
   * - Total for 16 bursts
     - 73

16 bursts in 73 cycles is 219 bursts per 1,000 cycles. Two losses come on top.

- Refresh. A REFRESH falls due every T_REFI cycles and waits for the end of a phase. After a write phase the
  PRECHARGE ALL follows the last WRITE by CL + 3 + T_WR = 9 cycles, the REFRESH comes tRPA = 4 cycles later, phases
  resume T_RFC cycles after it, and the first READ needs its ACTIVATE and T_RCD = 3. This replaces the 8-cycle
  turnaround by about T_RFC + 18 cycles, so a refresh costs about T_RFC + 10 cycles (table below).
- Row changes. A row holds 128 bursts and each stream takes its bursts in pairs, one pair per phase, so a row change
  normally falls between two phases of its type. The PRECHARGE and ACTIVATE of the new row then run during the phase
  of the other type and cost nothing. A change that falls between the two CAS commands of a core in one phase delays
  that core's second CAS by at most 14 cycles, which is lost only when that CAS is the last of the phase. Each of the
  eight banks changes row every 64 intervals, so even if every change were lost in full the cost would be 2.4%.

.. list-table::
   :header-rows: 1

   * - Register values
     - T_RFC
     - T_REFI
     - Refresh cost
     - Bursts per 1,000 cycles
     - Worst case for row changes
   * - Reset values
     - 40
     - 682
     - 50 cycles, 7.3%
     - 203
     - 198
   * - 175 MHz grade
     - 35
     - 1,365
     - 45 cycles, 3.3%
     - 212
     - 207
   * - 200 MHz grade
     - 40
     - 1,560
     - 50 cycles, 3.2%
     - 212
     - 207

The derived rate is the 219 bursts per 1,000 cycles reduced by the refresh cost, and the worst case is a further 2.4%
lower for row changes. The workload programs its grade's values, which give 212 and 207 bursts per 1,000 cycles at
either grade, 3.5 to 6% above the requirement, so a change that lengthens a turnaround or the phase change by a single
cycle (1.4%) must be checked against this figure. At the reset values, whose T_REFI of 682 is the count above 85 C,
refresh costs twice as much and the figures are 203 and 198 (211 and 206 with release 3.0's 1,365). The worst case
there is below 200, and the requirement holds at the grades' values, which the workload programs. The bench measures
215 bursts per 1,000 cycles at both periods (:doc:`verification`).

Sizes and margins
-----------------

The figures in this section are derived from the kit's Liberty and LEF views and the floorplan. They are estimates, and
the timing of each routed layout, recorded in ``runs/``, checks them. The budgets are those of the 200 MHz grade, at
which releases 2.0 and 2.1 are built. With the same uncertainties, a path has 0.714 ns more at 5.714 ns for every
``clk_ck`` period of its window: 0.714 ns within ``clk_ck`` and between ``clk_ck`` and ``clk_h`` or ``clk_q``, 1.428 ns
within ``clk_h`` and between ``clk_h`` and ``clk_q``, and 2.856 ns within ``clk_q``. The smallest margin below, issue
register to SRAM address, is about 2.0 ns at 5.0 ns and 2.7 ns at 5.714 ns.

SRAM access against the clk_h period
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slow-corner clock to output time of the SRAM's B port is 5.32 ns at a clock slew of 0.1 ns and a load of 10 fF,
and 5.57 ns at the largest slew and load of its Liberty table. A ``clk_ck`` register at the centre of the die would
have about 4.3 ns after setup and uncertainty (5.0 ns in the 175 MHz grade), before some 0.5 ns of wire from the
column, so the read data of every SRAM is captured in a ``clk_h`` register beside the macro.

.. list-table::
   :header-rows: 1

   * - Path from B_CLK to the capture register, slow corner
     - ns
   * - ``clk_h`` period
     - 10.0
   * - Setup uncertainty of ``clk_h``
     - -0.343
   * - Clock to output with the 5% late derate, 5.32 x 1.05
     - -5.59
   * - Capture register setup and local wire, estimate
     - -0.40
   * - Margin
     - 3.67

At the table's largest slew and load the margin is still 3.4 ns. At 5.714 ns the ``clk_h`` period is 11.428 ns and the
margins are 5.10 and 4.8 ns.

The 512x32 descriptor macros of the deep layout are slower. Their B port takes 6.62 ns at the same slew and load, from
6.56 ns at the table's smallest to 6.86 ns at its largest. With 6.62 x 1.05 = 6.95 ns in place of 5.59 ns the margin is
2.31 ns, and 2.05 ns at the largest slew and load, or 3.73 and 3.48 ns at 5.714 ns. At the fast corner the access starts
at 2.39 ns against 1.91 ns, which only adds to the hold margin of the capture registers. The read data are still
captured beside the macro on the ``clk_h`` edge after the access, so the refill keeps its 5 cycles. The setup and hold
times of the 512x32 inputs are those of the 256x32.

Paths into the macros are the other side. The setup times of the address and enable inputs are at most 0.85 ns, but
the slow corner asks about 0.85 ns of hold on the address and 1.03 ns on the data inputs at sharp slews, and up to
1.38 ns at the table's largest. Every register that drives a macro input therefore gets hold padding, and hold at these
inputs is checked at both corners.

Write data in four cycles
^^^^^^^^^^^^^^^^^^^^^^^^^

The PHY takes write data exactly 4 ``clk_ck`` cycles after the WRITE command. The scheduler registers a WRITE only on
an edge *t* after which ``phase[0]`` is high, so cycle *t* ends on a ``clk_h`` edge, and the two beats then follow the
schedule of :doc:`units` (Signals between units).

Every path in the schedule is a single-cycle path at the worst alignment. The first beat's address comes from the
issue registers beside the scheduler, the access fits the ``clk_h`` period as derived above, and each pair's capture
register feeds the DFI write-data register at the south edge through an eight-to-one selection of core and half. The
estimates below take the slow corner, a scan flip-flop's clock to output time of 0.6 ns with its derate, and 0.5 ns
per mm of buffered wire (:doc:`floorplan`, Clock root) over about 1.5 mm from the centre to the far end of a pair
channel.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget, ns
     - Margin, ns
   * - Issue register to SRAM address (``clk_ck`` to ``clk_h``)
     - 5.0 - 0.343 uncertainty - 0.6 clock to output - 0.75 wire - 0.5 hold padding - 0.85 setup
     - 2.0
   * - SRAM access to capture register (``clk_h``)
     - as above
     - 3.7
   * - Capture register to DFI write-data register (``clk_h`` to ``clk_ck``)
     - 5.0 - 0.172 uncertainty - 0.6 clock to output - 0.75 wire - 0.5 selection - 0.15 setup
     - 2.8

The restriction to every second cycle costs at most one cycle at the start of a write phase.

Descriptor refill
^^^^^^^^^^^^^^^^^

The bank heads start one descriptor SRAM read per ``clk_h`` cycle, round-robin over the banks that have room in their
head and next registers (:doc:`scheduling`, Descriptor heads). The read address is loaded into a ``clk_h`` register on
edge *s*, the SRAM latches it on *s* + 2, the word is captured beside the macro on *s* + 4 and the head or next
register takes it on *s* + 5.

.. list-table::
   :header-rows: 1

   * - Part of a refill after a pop
     - ``clk_ck`` cycles
   * - Pop to the first ``clk_h`` edge that can start the read
     - 2 to 3
   * - Up to seven other banks ahead in the round-robin, one ``clk_h`` cycle each
     - 0 to 14
   * - Address register to head or next register
     - 5
   * - Refill time after the CAS that made room
     - 7 to 22

The scheduling chapter bounds a new head at D_HEAD = 24 cycles after the CAS of its predecessor when it is still in
the SRAM, which covers the longest refill above with the flag pipeline. At the sustained rate the two registers cover
it. A core takes two CAS commands per phase from one bank, the second 4 cycles after the first, and both come from
head and next. The refills then have a whole phase of the other type, more than 36 cycles, before the bank's next
phase. Only a core with a quota above 2 that takes three or more CAS commands of one bank in a row can wait for a
refill, and the latency bound already allows for that wait. A descriptor whose bank has nothing older in the SRAM
goes straight into the head or next register and needs no refill.

Read buffer depth
^^^^^^^^^^^^^^^^^

An entry is reserved when the READ is issued and is offered again only after the burst has returned and the port has
sent its first beat. A READ is eligible only when its core has an entry offered. With the core taking every beat, an
entry is held as follows (stage latencies from :doc:`requests`).

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_ck`` cycles
   * - READ to the first data word, T_RDDATA_EN plus the PHY's read latency
     - *L*
   * - Three more words and the entry load
     - 4
   * - Entry loaded to ``coreN_rd_valid``, at most
     - 4
   * - First beat taken
     - 4
   * - Entry offered again
     - 4
   * - Total, at most
     - *L* + 16

The read path covers a PHY read latency of up to 13 cycles, so with T_RDDATA_EN at its reset value of 2, *L* is at
most 15 and an entry is held at most 31 cycles, just under 8 READ slots of 4 cycles. A core that leads a read phase
can issue one READ every 4 cycles, and at most READ_QUOTA (1 to 8) of them in the phase. A depth of 8, the largest
quota, therefore lets a core issue a whole phase's quota at the peak rate from an empty buffer, whatever the PHY's read
latency. Over a longer time the port limits a core to one burst every 8 cycles, and at that rate 4 entries are
enough, because an entry is free again within 32 cycles. A depth of 4 is therefore enough for the sustained workload, where each core has 2 READs a phase, and only
slows a lone core with a quota above 4. A depth of 12 gives the same throughput as 8 and costs 0.17 mm\ :sup:`2`.

Area and utilisation
^^^^^^^^^^^^^^^^^^^^

The outline is 3:2 with the long side east to west, and the core lies about 40 um inside the die. The die is sized
for a starting utilisation of 53%, first with the estimated cell area and then again with the area of the trial
synthesis. The first die below is the floorplan's for 0.70 mm\ :sup:`2` of cells, whose margins are rounded to whole
sites and rows (:doc:`floorplan`). The synthesized netlist gave a smaller die, 2,172.96 x 1,451.52 um at 52.9% (r00),
which is also the die of the release run r08.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - First die
     - 2,272.32 x 1,515.78 um
   * - Core
     - 2,191.68 x 1,432.62 um, 3.140 mm\ :sup:`2`
   * - Ten SRAMs, 702.83 x 136.97 um each
     - 0.963 mm\ :sup:`2`
   * - Standard cells at depth 8, estimate
     - 0.70 mm\ :sup:`2`
   * - Utilisation, (0.70 + 0.963) / 3.140
     - 53.0%

The SRAM columns take 2 x 702.83 = 1,406 um of the core's width and leave 786 um for the centre. A column of five
macros with two 80 um pair channels and two 20 um gaps between backs is 885 um high, which leaves 548 um of core above
it for the descriptor channels (about 100 um) and the north band (about 450 um). On the die of r08 the centre is
687 um wide and 483 um of core lie above the columns.

From release 1.3 the die stays at the outline of r00, whose core is 2,092.32 x 1,368.36 um (2.863 mm\ :sup:`2`). With
the SRAMs, the routed standard cells fill it to 59.0% in release 2.1 (727,680 um\ :sup:`2`, r28), against 60.4% in
release 2.0 (767,863 um\ :sup:`2`, r25).

The compact derivative of release 3.0 fits a smaller slot of at most 2,838,000 um\ :sup:`2`, so its outline is fixed
by the slot and not by the 53% rule: 2,067.84 x 1,372.14 um, whose core of 1,987.20 x 1,288.98 um (2.561
mm\ :sup:`2`) starts at 57.9%. That starting utilisation of 58% is the derivative's own target, set for its layout only
(:doc:`floorplan`, Compact derivative), and its routed cells fill the core to 66.0% with the SRAMs (727,302
um\ :sup:`2`, r32).

The deep layout keeps the die of release 2.1 with its core of 2.863 mm\ :sup:`2`. Its two 512x32 descriptor macros
are 82.80 um taller and 17.34 um narrower than the 256x32 macros that they replace. With release 2.1's cell area,
the estimated 4,800 um\ :sup:`2` of added flip-flops and 1,071,436 um\ :sup:`2` of SRAM, the core is about 63.0% full,
against 59.0% in release 2.1. These are estimates, and the deep layout's run records its own figures.
