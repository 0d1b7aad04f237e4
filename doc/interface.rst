Interface
=========

Barataria-DMC is seen from outside through four core ports on the fabric clock, one DFI interface to the PHY, an APB
register file and the clock, reset and test pins. This chapter gives every port and register with the behaviour that a
testbench can check. The default layout and the deep layout have the same ports in the same order. They differ only
in the number of requests that a bank accepts, ``QUEUE_DEPTH``, which is 32 in the default layout and 64 in the deep
layout, and in the STATUS field that reports it.

Cycle numbering
---------------

Cycle *n* of a clock is the interval between its rising edges *n* and *n* + 1. An output that is registered on edge *n*
is valid in cycle *n* and is sampled by the receiver on edge *n* + 1. Every output of the block comes from a register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_ck``
     - in
     - Command clock, 175 MHz (5.714 ns) or 200 MHz (5.0 ns) by speed grade. The block divides it by two into ``clk_h``
       and by four into ``clk_q`` with clock gates at the root.
   * - ``rst_n``
     - in
     - Reset of the ``clk_ck`` family, low active, synchronous to ``clk_ck`` (timed as an input, not synchronised).
       It also resets the fabric's side of the core ports.
   * - ``fabric_phase``
     - in
     - High for the one ``clk_ck`` cycle that ends on each rising edge of the fabric's ``clk_q``. The phase counter
       aligns to it while the block is in reset after the drain, so the core ports use the fabric's ``clk_q``
       edges.
   * - ``pclk``
     - in
     - 50 MHz APB clock, asynchronous to ``clk_ck``.
   * - ``presetn``
     - in
     - APB reset, low active, asynchronous. It resets only the APB register file.

Core ports
----------

There are four core ports, ``core0`` to ``core3``. Every signal of a core port is sampled and driven on the rising edges
of ``clk_q``. A transfer takes place on a ``clk_q`` edge at which both ``valid`` and ``ready`` of its channel are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``coreN_req_valid``
     - in
     - 1
     - Request valid
   * - ``coreN_req_ready``
     - out
     - 1
     - Request accepted on this edge if ``coreN_req_valid`` is high
   * - ``coreN_req_addr``
     - in
     - 28
     - Byte address of the burst (Address mapping)
   * - ``coreN_req_write``
     - in
     - 1
     - 1 for a write of one 16-byte burst, 0 for a read
   * - ``coreN_req_tag``
     - in
     - 4
     - Returned with the read data of this request
   * - ``coreN_wr_valid``
     - in
     - 1
     - Write data beat valid
   * - ``coreN_wr_ready``
     - out
     - 1
     - High only while an accepted write request waits for data and a queue slot is reserved for it
   * - ``coreN_wr_data``
     - in
     - 64
     - Write data beat. The first beat holds bytes 0 to 7 of the burst.
   * - ``coreN_wr_strb``
     - in
     - 8
     - Byte enables of the beat
   * - ``coreN_rd_valid``
     - out
     - 1
     - Read data beat valid
   * - ``coreN_rd_ready``
     - in
     - 1
     - The core takes the beat on this edge
   * - ``coreN_rd_data``
     - out
     - 64
     - Read data beat. The first beat holds bytes 0 to 7 of the burst.
   * - ``coreN_rd_tag``
     - out
     - 4
     - Tag of the request
   * - ``coreN_rd_last``
     - out
     - 1
     - High on the second beat of a burst

Each bank accepts ``QUEUE_DEPTH`` requests. A request holds a slot of its bank from the time it reaches the head of the
port's two-entry request queue until 4 or 5 ``clk_ck`` cycles after its READ or WRITE command, and a request whose bank
has no free slot waits at that head. The requests behind it wait too, whatever their bank, and ``coreN_req_ready`` is
low while the queue holds two. With no command issued, a core can therefore have ``QUEUE_DEPTH`` + 2 requests to one
bank accepted before its port stops accepting. The cycles are given in Requests and read data (Request queue).

Address mapping
---------------

Every request covers one 16-byte burst. The port splits the 28-bit byte address as follows, and the bank of a request
of core N is ``{N, addr[11]}``.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Use
   * - 3 to 0
     - Ignored (byte within the burst)
   * - 10 to 4
     - Column bits 9 to 3 (``column``), column bits 2 to 0 are zero
   * - 11
     - Low bank bit
   * - 25 to 12
     - Row (``row``)
   * - 27 and 26
     - Replaced by the port number. A value other than the port number sets the core's ADDRESS_ERROR bit
       (release 1.2).

A core can therefore reach only its own two banks, and two cores never share a bank, a row or an address.

A request whose bits 27 and 26 differ from its port number points outside the core's own memory, for example through a
stray pointer. From release 1.2 it is served exactly as before, in the core's own bank at the aliased row and column,
with the same order and latency bound, and it also sets the sticky bit ADDRESS_ERROR[N] of core N in STATUS, so that
software can see the fault instead of finding its own data overwritten. The bit is set on the clk_q edge that takes the
request (``valid`` and ``ready`` both high) and is cleared only by ``rst_n``. It is not cleared by a read, a write or
``presetn``.

DFI
---

All DFI signals are sampled and driven on the rising edges of ``clk_ck``. One ``clk_ck`` cycle carries 32 bits of data,
which is two 16-bit transfers on the DDR2 bus. A burst of 16 bytes takes four cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dfi_address``
     - out
     - 14
     - Row for ACTIVATE, column for READ and WRITE (A10 low), A10 high for PRECHARGE of all banks, mode register value
   * - ``dfi_bank``
     - out
     - 3
     - Bank, ``{core, addr[11]}``
   * - ``dfi_cs_n``, ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``
     - out
     - 1 each
     - Command
   * - ``dfi_cke``
     - out
     - 1
     - Clock enable
   * - ``dfi_odt``
     - out
     - 1
     - On-die termination
   * - ``dfi_wrdata_en``
     - out
     - 1
     - High in the four cycles of a write burst, starting exactly 4 cycles after the WRITE command's cycle
   * - ``dfi_wrdata``
     - out
     - 32
     - Write data, bytes 0 to 3 of the burst in the first cycle
   * - ``dfi_wrdata_mask``
     - out
     - 4
     - Write mask, high for a byte that is not written
   * - ``dfi_rddata_en``
     - out
     - 1
     - High for four cycles, starting ``T_RDDATA_EN`` cycles after a READ command's cycle
   * - ``dfi_rddata``
     - in
     - 32
     - Read data, bytes 0 to 3 of the burst in the first valid cycle
   * - ``dfi_rddata_valid``
     - in
     - 1
     - Read data valid
   * - ``dfi_init_start``
     - out
     - 1
     - Asks the PHY to initialise
   * - ``dfi_init_complete``
     - in
     - 1
     - The PHY is ready
   * - ``dfi_dram_clk_disable``
     - out
     - 1
     - Stops the DRAM clock while high

APB
---

The register file is on ``pclk``. Every access completes without wait states, except that ``apb_pready`` is low from
the moment ``presetn`` falls until one pclk cycle after ``rst_p_n`` releases, which is the third pclk edge after
``presetn`` rises. An access set up on the first pclk edge after ``presetn`` rises meets one wait state and takes
effect. A transfer that was on the bus when ``presetn`` fell completes after the release without effect (Clocks, resets
and configuration, Configuration and the commit handshake).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_clk``
     - in
     - 1
     - Shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - Selects ``scan_clk`` at the clock roots, opens every clock gate and holds every reset inactive
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, tied low in the RTL and driven by the chains after scan insertion

Registers
---------

Addresses are byte offsets on ``apb_paddr``. An access to an address outside the table completes with ``apb_pslverr``
high, reads 0 and changes nothing. A write to a read-only register is ignored. Bits outside the fields read 0, and
writes to them are ignored.

The timing fields take effect only through a commit, which copies all of CONTROL and the timing registers into the
``clk_ck`` copy at once. A value written outside a field's range is stored as the nearest end of the range, and a read
returns the stored value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Bits
     - Field
     - Range
     - Reset
   * - 0x000
     - CONTROL
     - RW
     - 0
     - ENABLE
     - 0, 1
     - 0
   * -
     -
     -
     - 1
     - ODT_ENABLE
     - 0, 1
     - 1
   * - 0x004
     - COMMIT
     - RW
     - 0
     - REQUEST
     - 0, 1
     - 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - INIT_DONE
     -
     - 0
   * -
     -
     -
     - 1
     - PHASE_ERROR
     -
     - 0
   * -
     -
     -
     - 11:8
     - READ_BUFFER_DEPTH
     -
     - parameter
   * -
     -
     -
     - 15:12
     - QUEUE_DEPTH_LOG2
     -
     - parameter
   * -
     -
     -
     - 19:16
     - ADDRESS_ERROR (bit 16 + N for core N, release 1.2)
     -
     - 0, by ``rst_n`` only
   * - 0x010
     - TIMING0
     - RW
     - 3:0
     - T_RCD
     - 3 to 15
     - 3
   * -
     -
     -
     - 7:4
     - T_RP
     - 3 to 15
     - 3
   * -
     -
     -
     - 12:8
     - T_RAS
     - 8 to 31
     - 9
   * -
     -
     -
     - 21:16
     - T_RC
     - 11 to 63
     - 12
   * -
     -
     -
     - 27:24
     - T_RRD
     - 2 to 15
     - 2
   * - 0x014
     - TIMING1
     - RW
     - 5:0
     - T_FAW
     - 9 to 63
     - 10
   * -
     -
     -
     - 11:8
     - T_WR
     - 3 to 15
     - 3
   * -
     -
     -
     - 15:12
     - T_WTR
     - 2 to 15
     - 2
   * -
     -
     -
     - 19:16
     - T_RTP
     - 2 to 15
     - 2
   * -
     -
     -
     - 26:24
     - CAS_LATENCY
     - 3 to 5
     - 3
   * - 0x018
     - REFRESH
     - RW
     - 7:0
     - T_RFC
     - 35 to 255
     - 40
   * -
     -
     -
     - 26:16
     - T_REFI
     - 256 to 1560
     - 682
   * - 0x01C
     - PHASE
     - RW
     - 3:0
     - READ_QUOTA
     - 1 to 8
     - 2
   * -
     -
     -
     - 7:4
     - WRITE_QUOTA
     - 1 to 8
     - 2
   * -
     -
     -
     - 15:8
     - READ_TIMER
     - 16 to 255
     - 64
   * -
     -
     -
     - 23:16
     - WRITE_TIMER
     - 16 to 255
     - 64
   * - 0x020
     - DFI
     - RW
     - 3:0
     - T_RDDATA_EN
     - 1 to 15
     - 2

All timing fields count ``clk_ck`` cycles. The value of a field for a speed grade is the figure of the 2 Gb x16
device divided by the ``clk_ck`` period and rounded up, except T_REFI, which is rounded down. CAS_LATENCY 3 serves
both grades.

.. list-table::
   :header-rows: 1

   * - Field
     - Device figure
     - 175 MHz grade (5.714 ns)
     - 200 MHz grade (DDR2-400, 5.0 ns)
   * - T_RCD
     - tRCD 12.5 ns
     - 3
     - 3
   * - T_RP
     - tRP 12.5 ns
     - 3
     - 3
   * - T_RAS
     - tRAS 45 ns
     - 8
     - 9
   * - T_RC
     - tRC 57.5 ns
     - 11
     - 12
   * - T_RRD
     - tRRD 10 ns
     - 2
     - 2
   * - T_FAW
     - tFAW 50 ns
     - 9
     - 10
   * - T_WR
     - tWR 15 ns
     - 3
     - 3
   * - T_WTR
     - tWTR 7.5 ns
     - 2
     - 2
   * - T_RTP
     - tRTP 7.5 ns
     - 2
     - 2
   * - T_RFC
     - tRFC 197.5 ns
     - 35
     - 40
   * - T_REFI
     - tREFI 7.8 us
     - 1365
     - 1560
   * - T_REFI above 85 C
     - tREFI 3.9 us
     - 682
     - 780

Software programs at least its grade's value in each field of the table except T_REFI, and at most its grade's value
in T_REFI. The block does not know its ``clk_ck`` period and cannot check a value against the grade.

The reset value of each minimum is the larger count, the 200 MHz one, and that of T_REFI is the smallest, the 175 MHz
count above 85 C (682, which is 3.897 us at 5.714 ns and 3.41 us at 5.0 ns), so the reset values meet the device's rules
at both grades, above 85 C as well. This covers the only configuration that the block takes without software, the
``clk_ck`` copy after ``rst_n``. Release 3.0 and earlier reset T_REFI to 1365, the 175 MHz count up to 85 C, which is
too long above 85 C at both grades.

At 200 MHz, the grade at which release 2.0 is built, the reset values are already the grade's values in every field
except T_REFI, which software raises from 682 to 1560 for the full refresh interval, or to 780 above 85 C. At 175 MHz
software programs the grade's values, with T_REFI 1365 up to 85 C and 682 above.

The ranges serve both grades. The lower end of each minimum's range is the 175 MHz count, so the 175 MHz grade can
run at its own values and keeps its throughput. At 200 MHz some of these lower values are too short, and software
must program at least the 200 MHz values. The upper end of T_REFI is the 200 MHz count of 7.8 us, so the 200 MHz
grade can refresh at its full interval, and values above 1365 break tREFI at 175 MHz. The values inside the ranges
that break a DDR2 rule are the following, and every other value meets the device's rules at both grades.

.. list-table::
   :header-rows: 1

   * - Field
     - Breaks a rule at 175 MHz
     - Breaks a rule at 200 MHz
   * - T_RAS
     - none
     - 8
   * - T_RC
     - none
     - 11
   * - T_FAW
     - none
     - 9
   * - T_RFC
     - none
     - 35 to 39
   * - T_REFI
     - 1366 to 1560
     - none
   * - T_REFI above 85 C
     - 683 to 1560
     - 781 to 1560

READ_BUFFER_DEPTH and QUEUE_DEPTH_LOG2 are constants of the build and need no synchroniser. READ_BUFFER_DEPTH reads
the number of read buffer entries of each core (8 in both layouts), and QUEUE_DEPTH_LOG2 reads ``$clog2(QUEUE_DEPTH)``,
5 in the default layout and 6 in the deep layout, so software can tell the two apart. Release 3.1 and earlier read 0
in bits 15:12.

The status bits are synchronised into pclk by two flip-flops each. INIT_DONE and PHASE_ERROR follow their clk_ck
sources, and ADDRESS_ERROR follows the sticky bits of the ports in clk_q. A STATUS read whose setup cycle begins on
the third pclk edge after the clk_q edge that set an ADDRESS_ERROR bit, or later, returns the bit set. After
``rst_n``, a STATUS read whose setup cycle begins on the third pclk edge after the clk_q edge on which ``rst_q_n``
asserts, or later, returns 0 in ADDRESS_ERROR until a new request sets a bit. ``presetn`` alone clears the
synchronisers but not the sticky bits. While ``rst_p_n`` is low and in the first pclk cycle after it releases,
``apb_pready`` is low. A STATUS read that is stalled there, or whose setup cycle begins on the first pclk edge after
the release, returns 0 in every status bit. A STATUS read whose setup cycle begins on the second pclk edge after
``rst_p_n`` releases, or later, returns ADDRESS_ERROR as it was before ``presetn``, together with any bit set since.