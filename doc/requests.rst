Requests and read data
======================

A core request travels from its port through the enqueue into a bank queue, and a read's data comes back from the DFI
through the read path and the core's read buffer to the same port. The units on this path are ``dmc_port`` (one per
core), ``dmc_enqueue``, ``dmc_read_buffer`` (one per core) and ``dmc_read_path``. Their signals to the other units
are given in Units and their connections.

Cycles are counted on ``clk_ck``. Edge *E* is the ``clk_q`` edge on which a request is accepted, so ``clk_h`` edges
fall on *E* + 2, *E* + 4 and so on, and ``clk_q`` edges on *E* + 4, *E* + 8 and so on. A ``clk_q`` cycle consists of
two ``clk_h`` cycles, the first with ``phase[1]`` low and the second with ``phase[1]`` high.

Address mapping
---------------

Every request covers one 16-byte burst, and the port splits its address as given in Interface, Address mapping.

Core-port handshakes
--------------------

Each channel transfers on a ``clk_q`` edge at which its ``valid`` and ``ready`` are both high. Every output of a port
is a ``clk_q`` register, so it changes only on ``clk_q`` edges.

A read request is one transfer on the request channel. Its data comes back later as two beats on the read-data
channel. A write request is one transfer on the request channel followed by two beats on the write-data channel. The
first beat carries bytes 0 to 7 of the burst and the second bytes 8 to 15. The byte enables of both beats go into the
write's descriptor (``strobe`` bits 7 to 0 from the first beat, 15 to 8 from the second), and a byte whose enable is
low is masked on the DFI.

``coreN_req_ready`` is high in a ``clk_q`` cycle when ``init_done`` was high at the edge that began it and the port's
request queue held fewer than two requests after that edge. ``coreN_wr_ready`` is high in a ``clk_q`` cycle when
``init_done`` was high at the edge that began it, the request at the head of the queue is a write, a queue slot has
been reserved for it and fewer than two of its beats have been taken. Beats offered while ``coreN_wr_ready`` is low wait on the core's side, so write data never runs ahead of its
request. ``coreN_rd_valid`` is high while a beat is offered. A beat stays on the outputs, unchanged, until it is taken.
The second beat of a burst has ``coreN_rd_last`` high, and both beats carry the request's tag.

A single read, with every ``ready`` of the core high:

.. list-table::
   :header-rows: 1

   * - ``clk_q`` edge
     - At the port
   * - *E*
     - Request taken into the request queue
   * - *E* + 4
     - Request leaves the queue (its descriptor is in the bank queue)
   * - *R*
     - ``coreN_rd_valid`` rises with the first beat (see Latencies)
   * - *R* + 4
     - First beat taken, second beat with ``coreN_rd_last`` offered
   * - *R* + 8
     - Second beat taken, the next burst's first beat offered if one is filled

A single write, with the core offering each beat as early as allowed:

.. list-table::
   :header-rows: 1

   * - ``clk_q`` edge
     - At the port
   * - *E*
     - Request taken into the request queue
   * - *E* + 4
     - Slot reserved, ``coreN_wr_ready`` rises
   * - *E* + 8
     - First beat taken
   * - *E* + 12
     - Second beat taken, ``coreN_wr_ready`` falls
   * - *E* + 16
     - Both beats are in the write-data SRAM pair
   * - *E* + 20
     - Request leaves the queue (its descriptor is in the bank queue)

A port accepts one read per ``clk_q`` cycle while its bank queues have room and at most one other port asks. Enqueue
grants two descriptor writes per ``clk_q`` period in all. A write holds the head of the queue for five ``clk_q`` cycles
at least, so a port takes at most one write in five ``clk_q`` cycles.

Request queue
-------------

Each port holds accepted requests in a queue of two entries and passes them to the enqueue strictly in the order of
acceptance. Only the head of the queue is seen by the enqueue. A read at the head is enqueued in one step, which
reserves its slot and writes its descriptor. A write at the head first gets a slot, then takes its two beats into the
write-data SRAM pair at that slot, and is enqueued after the second beat is in the SRAM. A request accepted behind a
write therefore waits in the second entry until the write is enqueued, whatever its bank, and the queue is full in the
meantime, so ``coreN_req_ready`` is low.

The enqueue reserves a slot when the bank has fewer than ``QUEUE_DEPTH`` reserved slots (32 in the default layout, 64
in the deep layout). A slot stays reserved until the bank heads release it, on the first ``clk_h`` edge at least 4
``clk_ck`` cycles after the slot's READ or WRITE command (5 after a WRITE), which is after a write's second beat has
been read from the SRAM. The head and next registers of a bank count among its ``QUEUE_DEPTH`` slots. A write's beats
are written at word ``{addr[11], slot, beat}`` of the core's write-data SRAM pair (low 32 data bits in the first SRAM,
high 32 in the second), each beat exactly once. The word address has ``INDEX_BITS`` + 2 bits, so at depth 32 it takes
the low 7 of the SRAM's 8 address bits and the top bit is 0. A slot that is reserved and not yet released is never
reserved again, so a write's data can never be overwritten by a later write to a full bank.

Beat intake
~~~~~~~~~~~

A beat taken on ``clk_q`` edge *B* is held in a ``clk_q`` register. The port's ``clk_h`` intake registers load it on
edge *B* + 2, at the end of the ``clk_h`` cycle in which ``phase[1]`` is low, and the SRAM pair writes it on edge
*B* + 4. The port reports both beats done to the enqueue from the ``clk_q`` edge on which the second beat is written.

Enqueue
-------

The enqueue runs on ``clk_h`` and acts on the ports in the ``clk_h`` cycle in which ``phase[1]`` is low. Its answers are
registered at the end of that cycle and held through the second ``clk_h`` cycle, so each port samples them once, on the
next ``clk_q`` edge, and a request is never acted on twice.

In each such cycle every port's head is handled at once:

- A write without a slot gets one if its bank has room. The slot is the bank's tail index, and the tail and the count
  of reserved slots both advance.
- A read, or a write whose two beats are done, asks for one of the two descriptor writes of the ``clk_q`` period. A
  read also needs a free slot in its bank.

The two descriptor writes go to the first two asking ports in round-robin order, starting from the port after the last
one granted (port 0 first after reset). In a ``clk_q`` period that starts on edge *Q*, both are granted on edge *Q* + 2.
The first is written into the descriptor SRAM pair on edge *Q* + 4 and the second, held for one ``clk_h`` cycle, on edge
*Q* + 6, so the SRAM's A port writes at most one descriptor per ``clk_h`` cycle. Each write goes to word
``{bank, slot}`` with the ``descriptor_t`` in bits 41 to 0 and zeros above, and is announced to the bank heads by
``descriptor_write_valid`` in the same ``clk_h`` cycle. A port that is not granted in one ``clk_q`` period is among the
first two in the next one, so a read or a completed write at the head of a queue whose bank has room is enqueued within
two ``clk_q`` periods.

Slot releases arrive from the bank heads at most one per ``clk_h`` cycle and lower the bank's count at the next
``clk_h`` edge. A release and a reservation of one bank on the same edge leave the count unchanged.

Read buffer
-----------

Each core has a read buffer of ``READ_BUFFER_DEPTH`` entries (8 by default, 4 to 12). An entry holds one burst of 128
data bits and its tag in ``clk_ck`` flip-flops behind the entry's own clock gate, so they load only when the entry is
filled. Entries are used in circular order.

The buffer offers the next entry to the scheduler (``entry_free``, ``entry_index``) while fewer than
``READ_BUFFER_DEPTH`` entries are in use. The scheduler issues a READ of the core only when an entry is offered, and
reserves that entry with the READ. The read path fills the entry when the burst arrives. The port takes filled entries
in fill order, which is the order in which the core's READs were issued. When the first beat has been taken and the
port has copied the second to its outputs, it holds ``drain_take`` for one ``clk_q`` period, the buffer presents the
following entry, and the taken entry is released on the ``clk_q`` edge that ends that period. The offer to the
scheduler includes it from that edge on.

Read path
---------

The read path raises ``dfi_rddata_en`` for four ``clk_ck`` cycles starting ``T_RDDATA_EN`` cycles after the READ
command's cycle, and records the READ's core, entry and tag in an in-order FIFO of reads in flight. A read stays in the
FIFO from the edge after its READ until its burst is complete, which is ``T_RDDATA_EN`` + *L* + 4 cycles, where *L* is
the PHY's latency from the first ``dfi_rddata_en`` cycle to the first ``dfi_rddata_valid`` cycle. READs are at least
four cycles apart, so the FIFO's 8 places hold every read in flight while ``T_RDDATA_EN`` + *L* is 28 or less, which
allows *L* up to 13 at the largest ``T_RDDATA_EN``.

``dfi_rddata`` and ``dfi_rddata_valid`` are registered on every ``clk_ck`` edge beside the DFI. Each valid word is then
placed, one edge later, into bytes 0 to 3, 4 to 7, 8 to 11 and 12 to 15 of the burst in turn. The fourth word completes
the burst, which is written into the entry named by the oldest read in flight, with that read's tag, and the read
leaves the FIFO. Read capture ignores
``dfi_rddata_valid`` while ``init_done`` is low and while no read is in flight, so words left over from before a reset
never reach a core. ``T_RDDATA_EN`` must be changed only while no read is in flight.

Latencies
---------

The minimum latency through each stage is given below. Waits for the round-robin, a full bank queue, the scheduler, a
full read buffer or a core that holds ``coreN_rd_ready`` low come on top.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - ``clk_ck`` cycles
   * - Enqueue of a read
     - Request taken (``clk_q`` edge)
     - Descriptor registered, ``descriptor_write_valid`` high
     - 2
   * -
     - Request taken
     - Descriptor in the SRAM, taken by the bank heads, request leaves the port queue
     - 4
   * - Slot of a write
     - Request taken
     - ``coreN_wr_ready`` high
     - 4
   * - Write data
     - Second beat taken
     - Beat in the SRAM pair
     - 4
   * - Enqueue of a write
     - Second beat taken
     - Descriptor registered, ``descriptor_write_valid`` high
     - 6
   * -
     - Request taken
     - Descriptor in the SRAM, request leaves the port queue
     - 20
   * - Read data enable
     - READ command's cycle
     - First ``dfi_rddata_en`` cycle
     - ``T_RDDATA_EN``
   * - Burst assembly
     - Fourth word sampled with ``dfi_rddata_valid``
     - ``fill_valid`` high
     - 1
   * - Buffer fill
     - ``fill_valid`` high
     - Entry loaded
     - 1
   * - Buffer to port
     - Entry loaded
     - ``coreN_rd_valid`` high, on the first ``clk_q`` edge after the entry is loaded
     - 1 to 4
   * - Read-data beats
     - ``coreN_rd_valid`` high
     - First beat taken, second beat taken
     - 4, 8
   * - Entry release
     - First beat taken
     - Entry offered again (``entry_free``)
     - 4
   * - Entry reservation
     - ``entry_reserve`` high
     - Next entry offered
     - 1

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests of one core to one address
     - Both go to one bank queue and complete in the order accepted. A read after a write returns the written bytes
       and the old value of bytes whose enable was low. Of two writes, the later one's enabled bytes remain.
   * - A write and then a read of one core to one address in consecutive ``clk_q`` cycles
     - The read waits in the port's request queue until the write is enqueued, so it returns the written data.
   * - A read of one core accepted between a write request and its second beat, to either bank
     - The read waits behind the write as above. Requests are enqueued in acceptance order whatever their bank.
   * - Reads of one core to its two banks
     - Order is free between the banks. Bursts return in the order of their READ commands, which may differ from the
       order of the requests. Tags tell them apart. Reads to one bank return in the order accepted.
   * - Two outstanding reads with the same tag
     - Tags are not checked. Both bursts return with that tag, in the order stated above.
   * - Requests of different cores
     - They never share a bank or an address. Their order is free, bounded by the scheduler's latency bound.
   * - A request whose bank has ``QUEUE_DEPTH`` reserved slots
     - It waits at the head of the port queue until a slot is released. Requests behind it wait too, including those
       to the core's other bank, and ``coreN_req_ready`` is low while the queue holds two.
   * - A full read buffer
     - The scheduler issues no READ of the core. Reads wait in their bank queue, and the other cores are not held up.
   * - ``coreN_rd_ready`` held low
     - The offered beat stays on the outputs unchanged. The buffer fills, then the core's reads wait in its bank
       queues, then its port queue fills and ``coreN_req_ready`` falls. No data is lost, and other cores continue.
   * - ``coreN_wr_valid`` without a write waiting for data
     - ``coreN_wr_ready`` is low and the beat waits on the core's side.
   * - Four ports asking for descriptor writes in one ``clk_q`` period
     - Two are written in this period and the other two in the next.

Reset
-----

The ports and the read side of the read buffers are reset with ``rst_q_n``, the enqueue with ``rst_h_n``, and the read
path and the write side of the read buffers with ``rst_ck_n``, each asynchronously. The port outputs are registers reset through their data
input from ``init_done``, which ``rst_ck_n`` clears. Every ``coreN_*_ready`` and ``coreN_rd_valid`` is therefore low
from the first ``clk_q`` edge after ``rst_ck_n`` asserts, which is the edge on which ``rst_q_n`` asserts, until the first
``clk_q`` edge at which ``init_done`` is sampled high. A transfer on the edge on which ``rst_q_n`` asserts is discarded
with all queued requests, write data and buffered read data, and no transfer can complete after it until
initialisation is complete. A request in the first ``clk_q`` cycle with the readies high is handled like any other.
