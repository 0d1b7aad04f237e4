Protocol models
===============

The ordering rules of the request path are model-checked with two Murphi models in ``model/``. The request ordering
model follows every request from a core port through the bank queues, the phases and the read buffer as messages
between units, and a message that a unit's state does not expect is an error. The queue pipeline model steps through
the enqueue, the descriptor SRAM and the bank heads one ``clk_ck`` edge at a time, with the ``clk_h`` and ``clk_q``
edges given by the phase counter. The request ordering model is kept at the smallest size at which requests
collide, and the queue pipeline model is run at 5 and 6 slots per bank, for the reasons given under its heading.

The models are checked with Rumur (Debian package ``rumur``, installed by ``make model-install``). ``make model``
runs the request ordering model once and the queue pipeline model at 5 and 6 slots per bank (its constant
``DEPTH``). For each run it generates the verifier, compiles it with ``cc -O2 -mcx16``, runs it with 4 threads
(``MODEL_THREADS``) and fails on an error, on a run without the verifier's final "No error found" and on a time-out.
The request ordering model is allowed 300 s, and each queue pipeline run 900 s. Each model has a constant ``FAULT``
that selects a broken variant, 0 being the design. ``make model-faults`` runs every variant at the size given with it
and fails unless each one is caught, and caught by its own check. Neither target is part of CI.

Request ordering model
----------------------

``model/request_order.m`` contains these units, each as a set of rules that fire in any order:

- Port. A two-entry request queue that passes requests to the enqueue in acceptance order. A write at the head gets a
  slot, the core then sends its data into the slot, and the descriptor is written after the data.
- Enqueue. Per-bank count of reserved slots and tail index. A read reserves its slot and writes its descriptor in one
  step, a write reserves its slot first and writes its descriptor when the port reports the data done.
- Bank heads. Descriptor writes are taken in slot order and go into the head or next register when the bank has
  nothing older in the SRAM, otherwise they are refilled from the SRAM in slot order.
- Scheduler. Read and write phases alternate and a type without an eligible request is skipped. Each phase type has
  its own rotation pointer, advanced at the start of each phase of its type. Every core has a quota per phase, and a
  core with a ready CAS in both banks takes the bank that its previous CAS did not use. A READ is eligible only with a
  free read buffer entry, which it reserves.
- Write path. After a WRITE it reads the write's data from its slot, and the slot is released after that.
- Read path and read buffer. Reads in flight in issue order, the fill of the reserved entry, and the core taking its
  bursts in fill order.

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Cores
     - 2
     - 4
   * - Banks per core
     - 2 (core 1 uses one)
     - 2
   * - Slots per bank, head and next included
     - 2
     - 32
   * - Port request queue
     - 2
     - 2
   * - Read buffer entries per core
     - 2
     - ``READ_BUFFER_DEPTH``
   * - Quota per core and phase
     - 2
     - READ_QUOTA, WRITE_QUOTA
   * - CAS commands per phase
     - 2
     - set by the phase timer
   * - Requests accepted and not complete
     - 3, at most one of core 1
     - unbounded
   * - Data
     - two values, at core 0 bank 0
     - 128 bits at every address

The model is untimed and leaves out the following. Bank timing, rows, ACTIVATE and PRECHARGE, turnarounds, refresh,
tRRD and tFAW are left out, so a descriptor in the head register has a ready CAS at once. The phase timer is a budget of
two CAS commands, equal to the quota, which is the failing condition of DR-1 (a window no longer than the leading
core's quota). The 4-cycle delay of the slot release is not modelled. A READ's slot is released with the READ and a
WRITE's slot after its data have been read, and every CAS waits until the last WRITE's data have been read, because
that read is over within the 4-cycle CAS spacing. The port holds its request as a level that the enqueue consumes in
one step, the two beats of a write are one step, and tags are left out, so a request's identity travels with it as
checker state. Data are checked at one address, which covers every address because the design treats all data alike.
An empty queue restarts at slot 0 and an address without requests has its data reset, because the design is symmetric
under both. This keeps the state count small.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - Slot ownership
     - A slot is reserved only when free, written only while reserved, released only after its command and, for a
       write, after its data have been read, and released in slot order. The reserved count matches the slots in use.
   * - Entry ownership
     - A read buffer entry is reserved only when free and filled only when reserved.
   * - Data
     - A read returns the data of the last write to its address accepted before it. The data read for a WRITE are its
       own. An address without requests holds the last write's data.
   * - Order
     - Requests of one core to one address are issued in acceptance order. A core's reads return in issue order.
       Descriptors are written in slot order.
   * - Progress
     - No state is without a successor. From every state all accepted requests can complete (Rumur liveness). A
       request at the head of its bank that is eligible at every CAS of a phase of its type is passed over in at most
       2 such phases.
   * - Messages
     - A descriptor write, release, fill or WRITE that the receiving unit does not expect is an error.

A request is passed over only in a phase led by the other core, and one such phase lies between two phases led by its
own core. In the first of those the core's other bank can take the core's CAS by alternation and the read buffer can
then be full, which allows a second pass. With a bound of one phase the design fails, as described under
Counterexamples.

.. list-table:: Results of ``make model`` (Rumur 2025.02.02, 4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``request_order``
     - 3,804,614
     - 11,491,986
     - 109 s, liveness included
     - no error

.. list-table:: Broken variants, from ``make model-faults``
   :header-rows: 1

   * - FAULT
     - Variant
     - Caught by
   * - 1
     - One rotation pointer for both phase types (DR-1)
     - Eligible request passed over in too many phases
   * - 2
     - A read behind a write is enqueued before the write (DR-2)
     - Descriptor written out of slot order
   * - 3
     - Fixed bank order within a core (DR-3)
     - Eligible request passed over in too many phases
   * - 4
     - ``wr_ready`` before a slot is reserved, beats at the tail index (full-bank write)
     - Write data overwrites the data of a waiting write
   * - 5
     - A WRITE's slot released with the WRITE
     - Write data read from a slot the WRITE does not own
   * - 6
     - A slot released when its descriptor leaves the SRAM, so head and next are not counted
     - Issued slot is not in the head
   * - 7
     - A READ without a free read buffer entry
     - READ issued without a free read buffer entry
   * - 8
     - A read buffer entry not freed when the core takes the burst
     - Deadlock
   * - 9
     - A READ's slot never released
     - Slots released out of order

Counterexamples
~~~~~~~~~~~~~~~

With a bound of one phase the design fails after 3,052,675 states. Core 0 has a read waiting in bank 0 while one of
its two read buffer entries still holds a burst that the core has not taken. Core 1 leads a read phase and takes both
CAS commands, so the read is passed over. Core 0 leads the next read phase, but a read of its bank 1 has arrived, and
alternation serves bank 1 first because core 0's previous CAS went to bank 0. That READ takes the last free entry, so
the bank 0 read is no longer eligible in this phase. Core 1 leads the third read phase and takes both CAS commands
again. The read is served in the fourth. This is why the latency bound counts a phase of the core's own lead that goes
to its other bank.

The shortest traces of the broken variants are these. Fault 2: a write and then a read to the same bank are accepted,
the write gets slot 0, the read is enqueued at once with slot 1, and the heads receive slot 1 before slot 0. Fault 4:
two writes fill bank 0 through slots 0 and 1, and a third write to the same bank gets ``wr_ready`` with the tail index
0 while the first write still waits for its WRITE, so its beats overwrite the first write's data. Fault 5: the WRITE
releases its slot, and its data read finds the slot free. Fault 1 and fault 3 need 59 and 48 steps. In fault 1 core 1
adds one write between read phases so that read and write phases alternate, and every read phase is led by core 1
while core 0's reads wait. In fault 3 core 0 keeps bank 0 supplied with reads, and its waiting bank 1 read is passed
over in every phase.

Queue pipeline model
--------------------

``model/queue_pipeline.m`` has one rule, a rising edge of ``clk_ck``, whose nondeterministic inputs are the cores'
requests and beats at ``clk_q`` edges and the scheduler's CAS commands. Every register is computed from the values
before the edge. The edge that ends a cycle with ``phase`` 1 or 3 is a ``clk_h`` edge, and with ``phase`` 3 also a
``clk_q`` edge. The timing is that of :doc:`requests` (Enqueue) and :doc:`scheduling` (Descriptor heads). For a
``clk_q`` period that starts on edge *Q*:

.. list-table:: Edges of one ``clk_q`` period
   :header-rows: 1

   * - Edge
     - Enqueue
     - Descriptor SRAM
     - Bank heads
     - Ports
   * - *Q* + 2 (``clk_h``)
     - Samples a slot release. Grants a slot to every write without one, grants the two descriptor writes of the
       period round-robin, registers the answers.
     - Latches the second descriptor write of the last period and a refill address. Captures the word read on *Q*.
     - Take the descriptor write being latched. Start one refill.
     -
   * - *Q* + 3
     -
     -
     - Take the captured word.
     -
   * - *Q* + 4 (``clk_h``, ``clk_q``)
     - Samples a slot release. Moves the held descriptor write to the A port.
     - Latches the first descriptor write and a refill address. Captures the word read on *Q* + 2.
     - Take the descriptor write being latched. Start one refill.
     - Sample the answers, take requests and beats.
   * - *Q* + 5
     -
     -
     - Take the captured word.
     -

A descriptor write goes into the first empty head or next register when the bank has nothing older stored or in the
refill pipeline, and is otherwise counted as stored. A refill is started on a ``clk_h`` edge for a bank that has a
stored descriptor and more free registers than refills in flight, round-robin over the banks, from the registers'
values before the edge. Its address register is loaded on edge *s*, the SRAM latches it on *s* + 2, the word is
captured on *s* + 4 and head or next takes it on *s* + 5. A CAS registered on edge *t* moves next into head on *t* + 1,
and the slot is released on the first ``clk_h`` edge at or after *t* + 4, held for one ``clk_h`` period. A write's
data are reported done one ``clk_q`` period after its second beat.

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Ports, each with its own bank
     - 2
     - 4 ports, 8 banks
   * - Slots per bank
     - 5 and 6 (``DEPTH``)
     - ``QUEUE_DEPTH``, 32 or 64
   * - Requests per port
     - one request level at a time, any sequence
     - two-entry queue
   * - CAS commands
     - any bank with a valid head, at least 4 cycles apart, on any edge
     - READ on any edge, WRITE on an edge after which ``phase[0]`` is high

Four slots are the smallest size at which the bypass fault below is seen. With three, a refill always reaches the
registers on or before the edge on which the next descriptor could be taken, and the faulty variant explores the same
1,582,302 states as the design.

The model leaves out the write flag of a descriptor, so every CAS may come on any edge, which includes every edge
allowed to a WRITE. It leaves out the write-data SRAM, the write path, data values, the port's second queue entry and
the scheduler's choice, which is free within the CAS spacing. With two ports and two descriptor writes per period, a
port with room is never passed over, so the round-robin among four ports is not checked here. Rumur's liveness check
(every request reaches the head and is issued) was run on a copy with three slots per bank and a liveness property,
and passed with 1,582,302 states in 111 s. With four slots it was stopped after 14 minutes with 5.4 million of the
7.1 million states still open, so at the checked depths the bounded response checks below take its place.

Register widths are not modelled. The model's indexes and counts are integers over their whole range, so a field that
is too narrow at 64 slots (a count, the stored count, an index slice of the SRAM address) is seen only where a broken
variant expresses it, as fault 9 does for the read index. Checking the widths at each ``QUEUE_DEPTH`` is left to the
RTL assertions and the bench.

The model counts the indexes of a bank modulo ``DEPTH``. The design counts them modulo ``QUEUE_DEPTH``, because its
tails, read indexes and head indexes have INDEX_BITS = $clog2(QUEUE_DEPTH) bits and the depth is a power of two. An
index of the model therefore wraps from ``DEPTH`` - 1 to 0 where the design's wraps from 31 or 63 to 0, and the
reserved count runs from 0 to ``DEPTH``, its full value. ``make model`` sets ``DEPTH`` for each run from
``QUEUE_DEPTHS`` in the model makefile.

The design's depths cannot be checked directly. The state count grows about with the fourth power of the depth
(7,106,048 states at 4 slots, 35,356,296 at 6), which puts 32 slots beyond 10\ :sup:`10` states. The model is checked
at 5 and 6 slots instead, which show the same wrap and full conditions as 32 and 64 for these reasons:

- No check depends on where the wrap lies. Every check compares the indexes of one bank with each other or measures
  them from the tail, modulo ``DEPTH``, so a state whose bank indexes are all rotated has the same successors and the
  same check results. This is also why an empty queue may restart at slot 0.
- Apart from its stored descriptors, a bank's reserved slots are in stages of bounded size: slots waiting for their
  release (at most two), head, next and the refills in flight (at most two together), and the slot of the port's
  present request, either granted or with its descriptor on its way to the heads. The stored descriptors are one run
  of written words from the read index on, which the invariant below checks across the wrap. The design tests their
  count only for zero (bypass and refill start) and, through the reserved count, for a full bank.
- A larger depth therefore lengthens the stored run of a full bank without changing the result of either test. The
  two cover properties fail unless a full bank is reached with a request held back, and a full bank whose stored run
  crosses the wrap, so the full test and the wrap are exercised together at every checked depth.

The small depths couple the stages more tightly than the large ones, so they show more combinations, not fewer. At 5
slots a full bank was reached with a slot waiting for its release, head and next valid, a descriptor stored and a new
slot, all at once. A cover of that state was not hit at 6 slots (35,356,296 states), where the same state needs two
stored descriptors, so it is the smaller depth that shows this combination.

This is an argument, not a proof. It rests on the stage bounds above, which hold at the depths that were run, and no
depth above 6 has been run.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - Consume once
     - A port's request level is acted on once. A descriptor write and a captured word are each taken once. A slot
       release is sampled by exactly one ``clk_h`` edge.
   * - Memory
     - The A port writes only an empty word. The B port reads only a written word and never the word that the A port
       latches on the same edge. The written words are exactly the stored count of words from the read index on,
       modulo ``DEPTH``, and the word of a refill whose address waits for the B port.
   * - Order
     - Descriptors enter head and next in slot order, never behind a newer one and never into a full pair. Head and
       next hold reserved slots only.
   * - Response
     - A port asking for a descriptor write with room in its bank is passed over at most once. A needed refill starts
       within one ``clk_h`` cycle. At most two slot releases wait at a time.
   * - Messages
     - A grant or taken answer that the port does not expect is an error.
   * - Coverage
     - A full bank is reached with a read or write held back by the full test and a descriptor stored, and a full
       bank is reached whose stored run crosses from slot ``DEPTH`` - 1 to slot 0.

.. list-table:: Results of ``make model MODEL_THREADS=2`` (Rumur 2025.02.02, 2 threads on 2 cores)
   :header-rows: 1

   * - Slots per bank
     - States
     - Rules fired
     - Time
     - Result
   * - 5
     - 16,951,138
     - 37,881,710
     - 281 s
     - no error, covers hit 2,340,040 and 1,353,734 times
   * - 6
     - 35,356,296
     - 79,055,428
     - 635 s
     - no error, covers hit 3,873,756 and 3,573,796 times

The queue pipeline runs are allowed 900 s each, because the run at 6 slots takes longer than the 300 s of the other
runs. ``make model-faults`` took 4 minutes 17 seconds for both models with 2 threads.

.. list-table:: Broken variants, from ``make model-faults``
   :header-rows: 1

   * - FAULT
     - Variant
     - Caught by
   * - 1
     - The enqueue acts on the ports in both ``clk_h`` cycles of a ``clk_q`` period
     - Port request enqueued twice
   * - 2
     - The heads take a descriptor write at every ``clk_ck`` edge on which it is valid
     - Descriptor taken twice
   * - 3
     - Bypass into any empty head or next register
     - Descriptor enters the head out of slot order
   * - 4
     - The refill address is kept at the read index while no refill is needed
     - Descriptor memory read in the cycle it is written
   * - 5
     - The slot release is a one-cycle ``clk_ck`` pulse 4 cycles after the CAS
     - Slot release missed
   * - 6
     - One descriptor write per ``clk_q`` period with fixed port priority
     - Port request passed over by the round-robin twice
   * - 7
     - A refill only into an empty head
     - Refill not started within one ``clk_h`` cycle
   * - 8
     - The full test lets one more slot be reserved, so the tail wraps onto the oldest slot
     - Slot reserved while it holds a descriptor
   * - 9
     - The read index is one bit short and wraps at ``DEPTH``/2, as a read index left at 5 bits would at 64 slots
     - Stored descriptors follow the read index
   * - 10
     - The full test ends one slot early, so no bank fills (run twice, once for each cover)
     - Full bank with a request held back not hit, and full bank with its stored run across the wrap not hit

Faults 1 to 8 are run at 5 slots, fault 9 at 6, so that the short index wraps at exactly half the depth, and fault
10 at 4, where the design hits both covers, to keep the run short.

Findings
~~~~~~~~

The design passed every check. Writing the model settled these rules, on which the timing of the design depends:

- The bypass needs the bank to have nothing older in the SRAM or on its way out of it. An empty head or next register
  is not enough (fault 3). With a full head and next and one descriptor stored, a CAS frees next and the refill of the
  stored descriptor starts. A descriptor that reaches the heads while that refill is in flight would enter next ahead
  of it.
- A slot release is a level held for one ``clk_h`` period and set on a ``clk_h`` edge, the first at least 4 cycles after
  the CAS, so 5 cycles after every WRITE. A one-cycle pulse 4 cycles after a READ that is registered on a ``clk_h``
  edge falls between two ``clk_h`` edges and is never seen by the enqueue (fault 5).
- The captured word is taken on the ``clk_ck`` edge after its capture, a stated exception to the crossing rule. It must
  not be taken again on the next edge, when the capture register still holds it.
- The B port reads a word at the earliest two ``clk_h`` edges after the A port wrote it, because the heads count a
  descriptor as stored on the edge on which it is written and start its refill from that count. A refill address that
  follows the read index while idle latches the word being written (fault 4).
- One refill read per ``clk_h`` cycle is enough. With CAS commands at least 4 cycles apart, a bank that needs a refill
  starts one within one ``clk_h`` cycle.

Bench cases
-----------

Each counterexample is repeated as a bench case on the RTL, where the checks are the reference model's data and order
checks and the latency bound.

.. list-table::
   :header-rows: 1

   * - Source
     - Sequence
   * - Bound of one phase
     - Core 0 leaves one burst untaken in its read buffer and has a read waiting in bank 0, core 1 saturates reads.
       Just before core 0 leads a read phase, core 0 sends a read to bank 1. The bank 0 read must complete within its
       bound.
   * - Fault 1
     - Core 0 has a read waiting in each bank, core 1 sends two reads per read phase and one write between read
       phases, so the phases alternate. Every request is checked against its bound.
   * - Fault 2
     - A write and then a read to the same address on consecutive ``clk_q`` edges, and a read to the same bank
       between a write request and its second beat. The read returns the write's data.
   * - Fault 3
     - One core keeps bank 0 supplied with row-hit reads and sends one read to bank 1, which must meet its bound.
   * - Fault 4
     - Writes with distinct data to one bank until its 32 slots are reserved, while the other cores keep the
       scheduler busy, then one more write to that bank. Every write's data are read back.
   * - Faults 5 and 6
     - Back-to-back writes to one bank of a full queue, so that each new write takes the slot just released. Every
       write's data are read back.
   * - Pipeline fault 3
     - Reads to one bank on every ``clk_q`` edge until head and next are full and one descriptor is stored, a CAS of
       that bank, and a further read to it whose descriptor is written 3 cycles after the refill starts. The reads
       return in order.
   * - Pipeline faults 1, 2 and 5
     - A read and a write on each port on the same ``clk_q`` edge, and READs on all four alignments to
       ``clk_q``. No request is enqueued twice and no slot leaks.
