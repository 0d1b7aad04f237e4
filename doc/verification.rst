Verification
============

The block is verified by one self-checking testbench, ``barataria_dmc_tb``, that drives every port of ``barataria_dmc``
as the SoC would and judges only what is visible at the ports. Its checks follow the specification, and it never
looks inside the design. Each run is chosen with plusargs, and ``+period_ns`` sets the ``clk_ck`` period, from which
the bench derives every time that it uses, so one bench serves both speed grades. A run ends with ``BENCH PASS`` only
when no check has failed, and stops 200 cycles after the first failure. A watchdog ends a run that exceeds its cycle
budget.

Testbench
---------

Releases 2.0 to 3.0 ran the bench of release 1.3 unchanged. Release 3.1 changed it for the new reset value of T_REFI
(Release 3.1 bench) and release 4.0 for the queue depth (Release 4.0 bench), and ``tb/`` holds the bench of release 4.0.
Sign-off runs it at 5.0 ns (200 MHz), the period in ``design.json`` and ``design_deep.json``, and ``make bench-175``
runs it at 5.714 ns (175 MHz) in CI, as described under Speed grades below.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``barataria_dmc_tb``
     - Clocks, ``rst_n`` and ``presetn``, the test sequences, the quiet window of the core ports after ``rst_n``
   * - ``dmc_tb_fabric``
     - The fabric's own divide-by-4 of ``clk_ck``, its ``clk_q`` and ``fabric_phase``, and the check that core-port
       outputs change only on its ``clk_q`` edges
   * - ``dmc_tb_core``
     - One core port driver (four instances): idle, random, sustained and scripted traffic on the fabric's ``clk_q``
   * - ``dmc_tb_reference``
     - Reference model and scoreboard of one core (four instances)
   * - ``dmc_tb_phy``
     - DFI PHY model: data timing, read return, initialisation handshake
   * - ``dmc_tb_ddr2``
     - DDR2 x16 device model: command rules, initialisation sequence, sparse storage
   * - ``dmc_tb_apb``
     - APB driver
   * - ``dmc_tb_pkg``
     - Register layout, clamping and reset values, the device figures and the timing values of a period, address
       mapping, the background data pattern and the latency bound formula

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_ck`` has the period given by ``+period_ns``. ``pclk`` starts with an offset that depends on the test name and
seed, and its period is set per run within 0.25% of 20 ns (table below, ``+pclk_ns`` overrides it). At 5.0 ns a pclk
period of exactly 20 ns is four ``clk_ck`` periods and would meet the related clocks at one phase only, so most runs
let pclk drift through every phase of ``clk_ck``. ``workload``, whose activity gives the power figures, and
``spacing`` keep 20 ns. Every run prints in how many tenths of the ``clk_ck`` cycle its COMMIT writes and its STATUS
reads ended. The bench files set a timescale of 1 ns/1 ps, and each run times ten cycles of ``clk_ck`` and of pclk at
its start and fails if either is off its period by more than 1 ps per cycle, because a simulator that rounds delays
to whole nanoseconds would run other clocks than the ones stated. ``scan_en`` and ``scan_in`` are held at 0.
``scan_mode`` and ``scan_clk`` are held at 0 except at the end of the ``spacing`` run, where ``clk_ck`` is stopped low,
``scan_mode`` is raised and ``scan_clk`` runs at 40 ns. The APB driver then runs on ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Run
     - pclk period (ns)
   * - ``workload``, ``spacing``
     - 20.0
   * - ``random +seed=1``, ``+seed=2``
     - 20.04, 19.97
   * - ``rotation``, ``ordering``, ``bank_starve``
     - 20.02, 19.95, 20.01
   * - ``reset +seed=1``, ``+seed=2``
     - 20.03, 19.96
   * - ``apb_reset``, ``limits``, ``address_error``
     - 20.017, 19.99, 20.013

The fabric model gates ``clk_ck`` like a latch-based clock gate and drives ``fabric_phase`` high in every cycle that
ends on its ``clk_q`` edge. The core drivers sample on that edge and drive 1 ns after it. In some runs the divider runs
through ``rst_n``, and in others it is held with ``rst_n`` at a count of 0 to 3, so that its first ``clk_q`` edge comes
3, 2, 1 or 4 cycles after the release. ``rst_n`` changes 1 ns after a ``clk_ck`` edge, at a chosen position against the
fabric's ``clk_q`` edges. A late phase change is made by holding the divider for one cycle.

Timing from the clock period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench programs the timing values of the run's period: each device figure of Interface, Registers divided by the
period and rounded up, T_REFI rounded down, and each clamped into its register range. The other fields keep their reset
values. ``+t_rcd=N`` to ``+t_refi=N`` replace single timing values, for diagnosis only. The two grades differ in these
fields:

.. list-table::
   :header-rows: 1

   * - Field
     - 5.714 ns
     - 5.0 ns
     - Reset value
   * - T_RAS, T_RC
     - 8, 11
     - 9, 12
     - 9, 12
   * - T_FAW, T_RFC
     - 9, 35
     - 10, 40
     - 10, 40
   * - T_REFI
     - 1,365
     - 1,560
     - 682 (1,365 up to release 3.0)

The wait for initialisation allows the block's own counts (40,001 cycles with CKE low and 81 after CKE rises, set for
5.0 ns) or the device's 200 us and 400 ns in cycles of the period where those are longer, and 2,000 cycles more for
the PHY handshake, the DLL wait, the mode register writes and the two refreshes. Each watchdog is that limit once per
initialisation of the run, plus the run's own cycles with margin.

At power-up every run reads the six configuration registers back. They must hold the reset values of Interface,
Registers, and those must meet the device's rules at the run's period, because ``presetn`` alone can commit them into a
running controller.

PHY model
~~~~~~~~~

The PHY expects ``dfi_wrdata_en`` exactly in the four cycles that start 4 cycles after each WRITE, and
``dfi_rddata_en`` in the four cycles that start ``T_RDDATA_EN`` cycles after each READ. It returns each enabled read
word 8 cycles after its ``dfi_rddata_en`` cycle, which is the T_PHY of the worked example in Command scheduling,
Latency bound. Outside valid cycles ``dfi_rddata`` carries a changing pattern. ``dfi_init_complete`` rises after 32
cycles of ``dfi_init_start`` and stays high. Read data for READs issued before a reset keeps coming back after it.

DDR2 device model
~~~~~~~~~~~~~~~~~

The device applies the spacings of Command scheduling, Device rules twice, with WL and CL taken from its own mode
register: at the configured register values, and at the device's own figures in whole cycles of the run's period
(tRCD, tRP, tRPA as tRP and one cycle, tRAS, tRC, tRRD, tFAW, tWR and tRTP in the spacings to PRECHARGE, tWTR from
WRITE to READ, and tRFC after every REFRESH). A spacing that meets its configured value but not the figure fails with
a message that names the figure, such as ``tRAS (bank 5): 8 cycles of 5.000 ns, the device needs 9 for tRAS 45 ns``.
The model prints its first 10 failures and after them the first against each figure. It also checks:

- every READ and WRITE goes to an open bank, with A10 low and column bits 2 to 0 at zero;
- no command but NOP within T_RFC or tRFC of a REFRESH or tMRD of a mode register write, and REFRESH and PRECHARGE
  ALL only with every bank closed after T_RP or tRPA;
- refresh is never postponed by more than 8 intervals of T_REFI, nor by more than 8 intervals of 7.8 us counted from
  the end of initialisation;
- CKE never falls during a burst (from the CAS command to the end of its DFI data), and only NOP is given while CKE is
  low;
- ODT as specified under On-die termination: high in the two cycles before every WRITE and until WL + 2 after it, low
  from every READ to CL + 2 after it, and always low with ODT_ENABLE clear or during initialisation;
- the initialisation steps of Command scheduling, Initialisation, in order, with their mode register values, at least
  200 us of running DRAM clock with CKE low and 400 ns from CKE to the first PRECHARGE ALL, both in whole cycles of
  the period, and 200 cycles from the DLL reset to the OCD default;
- ``dfi_dram_clk_disable`` high only while CKE is low and was low in the cycle before, and never during
  initialisation;
- after ``rst_n`` is sampled low, no command but NOP registered from the next edge on, on which ``rst_ck_n``
  asserts.

Storage holds every written burst by bank, row and column, with masked bytes kept. A burst that has not been written
since the device last lost its contents reads as a pattern of its address and of the count of initialisations, so data
from before a reset never matches data after it.

Reference model
~~~~~~~~~~~~~~~

Each core has its own reference model, fed only by its port and by the DFI commands to its two banks.

Data
   A memory image per core with byte enables. A read must return the image as it stood after exactly the writes
   that the core had accepted before the read. The write data and mask on the DFI are checked against the request
   for every WRITE.

Order
   Requests of one bank must reach the DFI in acceptance order, each as one READ or WRITE of its type, row and
   column. A READ before an earlier write of the core has its data is an error. Read bursts must come back in the
   order of the core's READ commands, each exactly once, with its tag on both beats and ``rd_last`` on the second.
   A beat must stay on the outputs unchanged until it is taken.

Latency bound
   Every request is checked against the bound of Command scheduling, Latency bound, with D_ENQ 28, D_HEAD 24, T_PHY 8
   and R the bench's read buffer depth, which must equal the one in STATUS. A write is timed from the ``clk_q`` edge that takes its second beat to its WRITE command. A
   read is timed from its start event to the transfer of its first beat, which must come no later than the later of
   start + L + 16 and 4 cycles after the core's previous second beat. The queue position *s* is counted by type at
   the start event. A request is not checked when its core held ``rd_ready`` low in the 1,000 cycles before its
   start event, or when the configuration has no bound (one refresh adds T_REFI or more). During a commit whose
   outcome is open, the larger of the two bounds applies. Every run first checks that the formula reproduces the
   worked examples of Command scheduling, Latency bound for a read and a write alone, a read behind 31 reads, and a
   read alone at the T_REFI above 85 C: 1,998, 1,176, 23,104 and 4,022 cycles at the 175 MHz values, and 1,509,
   1,193, 21,787 and 3,048 at the 200 MHz values (T_REFI 780 in the last). The figures at the reset values, and the
   read behind 63 reads, are given under Release 3.1 bench and Release 4.0 bench. The same check confirms that the
   device figures give each grade's values and that the reset values are legal at both grades.

Ports
   Read buffer entries are counted per core. An entry is reserved by its READ and released on the ``clk_q`` edge
   after the one that transfers its first beat, and a READ registered while R entries are reserved is an error. From
   the first ``clk_q`` edge after the edge on which ``rst_ck_n`` asserts, which is the edge after the first edge that
   samples ``rst_n`` low, every ``ready`` and ``rd_valid`` must be low until 2 cycles after the last initialisation
   command. No transfer is counted while ``rst_n`` is low.

Status
   Each reference also predicts its core's ADDRESS_ERROR bit. The bit is set on the ``clk_q`` edge that takes a
   request whose bits 27 and 26 differ from the core's number. It is unknown from the edge that first samples
   ``rst_n`` low until the ``clk_q`` edge on which the ports' reset asserts, and 0 from that edge on. Every STATUS
   read in every run is judged. A bit that held one value from the second ``pclk`` edge before the read's setup
   cycle to the start of that cycle must read as that value. A read that ``presetn`` stalls, or that is set up after
   ``presetn`` falls and before the second ``pclk`` edge after ``rst_p_n`` releases, must read 0 in INIT_DONE,
   PHASE_ERROR and ADDRESS_ERROR. Every run but ``spacing`` ends with a STATUS read, and ``spacing``, which ends in
   scan mode, reads STATUS there. Scripted and workload traffic puts the core's own number in address bits 27 and
   26, and random traffic any value, so ADDRESS_ERROR stays 0 in ``workload``, ``ordering``, ``bank_starve`` and
   ``spacing`` and is set in the runs with random traffic.

Command timing
   In the ``spacing`` run one bank at a time reads or writes one row and then reads another, with no other traffic.
   The PRECHARGE must be registered on the edge on which the last of these has passed: T_RAS after the ACTIVATE,
   the READ-to-PRECHARGE and WRITE-to-PRECHARGE spacings, and 2 cycles (the flag pipeline of L_OPEN in Command
   scheduling, Latency bound) after the row miss became head. The row miss becomes head in the cycle after the
   first CAS, or 5 cycles after its acceptance if that is later, because a lone port is enqueued in the minimum of
   4 cycles (Requests, Latencies). The ACTIVATE must be registered on the edge on which the last of T_RP, T_RC, T_RRD
   and T_FAW has passed. A READ must follow its ACTIVATE within T_RCD + 4, which leaves 4 cycles for the flag
   pipeline and a phase change. A step in which a refresh command appears is repeated with new rows, up to three
   times.

Phases
   In the measured window of the ``workload`` run every core has reads and writes waiting, so read and write phases
   alternate, and a core may issue no more than READ_QUOTA READs (WRITE_QUOTA WRITEs) between two CAS commands of the
   other type. In the ``spacing`` run a core with row-hit reads queued in both banks drains its full read buffer, and
   its READs must alternate between the banks while both have reads left. There, too, one core streams row-hit reads
   while another has one row-hit write, and the WRITE must follow the READ before it within T_RTWB + 1 and the READ
   after it within T_WTRB + 1, the extra cycle being the write alignment.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - Run
     - Checks
     - Covers
     - Cycles
   * - ``+test=workload``
     - Each core reads one of its banks and writes the other, sequentially, at its port's full rate, at the grade's
       timing values and the reset values of the other fields. Prints ``FIGURE bursts_per_kcycle`` over 20,000 cycles
       after 3,000 cycles of warm-up, and the window as ``workload_start_ns`` and ``workload_end_ns`` for power. The
       quotas are checked in that window
     - throughput
     - 65,000
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random reads and writes on few rows and columns, random request rates, beat delays and byte enables, with
       random quotas, timers, CAS latency, ODT and ``T_RDDATA_EN``, and T_RCD, T_RP and T_RRD up to 3 and T_FAW up to
       10 above the grade's values. Every request checked against the bound
     - data, order, bound
     - 67,000 each
   * - ``+test=rotation``
     - Every core saturating with quotas of 8 and phase timers of 16, every request checked against the bound
     - DR-1
     - 67,000
   * - ``+test=ordering``
     - 24 rounds per core of a write then a read of one address in consecutive ``clk_q`` cycles, reads of either bank
       accepted between a write request and its second beat, writes with partial byte enables over each other
     - DR-2
     - 47,000
   * - ``+test=bank_starve``
     - Each core streams 318 row-hit reads into one bank, with one read and later one write in its other bank.
       Then ``drain_odt`` (Release 4.1 bench)
     - DR-3
     - 257,000
   * - ``+test=reset +seed=1``, ``+seed=2``
     - ``rst_n`` alone in mid-traffic, four times per run: with a write half delivered and reads in flight at each
       of the four ``clk_q`` positions, in the cycle after a WRITE, for 2 cycles during a read return, and with every
       core taking a first read beat on the ``clk_q`` edge on which the ports' reset asserts (``+seed=1``) or on the
       ``clk_q`` edge before (``+seed=2``). After each, a read, a write and a read of the written address from every
       core, waiting from before initialisation ends. After the last, every core holds ``rd_ready`` low until its read
       buffer holds exactly R reserved entries. Then PHASE_ERROR after a late phase change, and its clearing by
       ``rst_n``
     - DR-4, DR-6, DR-11, DR-12
     - 215,000 each
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic, then an access in the first cycle after it and the register reset values.
       Then ``presetn`` 3, 23, 41, 66, 89 and 131 ns after a COMMIT write of new values, each followed by traffic
       that shows which ``T_RDDATA_EN`` and ODT_ENABLE are in force, and old and new must not mix. Last,
       ``presetn`` inside the access phase of the COMMIT write, which must start no commit, so that traffic goes on
       at the values committed before, judged against them and the bound, while the register file reads its reset
       values. Then ENABLE alone is committed over the reset values, and 3,000 cycles of random traffic run at the
       reset timing values, judged against the device's figures and the bound. Then ``presetn_commit`` (Release 4.1
       bench) and ``presetn_setup`` (Release 4.2 bench)
     - DR-7
     - 111,000
   * - ``+test=limits``
     - Every timing field at its maximum, T_REFI at the range's upper end of 1,560 at 5.0 ns and at 1,365 at
       5.714 ns, where 1,560 breaks tREFI. One bank filled with row-missing writes until its queue is full, a core
       holding ``rd_ready`` low until its read buffer is full while the others progress, every field written below
       and above its range and read back clamped (at both grades), accesses outside the register map
       (``apb_pslverr`` high, read as 0, nothing changed) and a write to STATUS. Then traffic at every lower end, or at
       the grade's value where the lower end breaks a device rule: T_RAS, T_RC, T_FAW and T_RFC at 8, 11, 9 and 35 at
       5.714 ns and at 9, 12, 10 and 40 at 5.0 ns, with T_REFI at 256 at both. Then ``commit_odt`` (Release 4.1
       bench)
     - DR-13, H-3
     - 118,000
   * - ``+test=spacing``
     - ``rst_n`` in the cycle after an ACTIVATE of bank 6 with T_RCD 15. After initialisation, the command timing
       checks in every bank, after a READ and after a WRITE, at five settings of T_RP (3 to 14), T_RC (11 to 63),
       T_RAS, T_RTP, T_WR (3 to 13) and T_RCD, the first of them on the first READ of each bank. A value below the
       grade's is raised to it, so at 5.0 ns the first and last settings run T_RAS 9 and the last T_RC 12. Then bank
       alternation and the turnarounds on every core. Last, ``scan_mode`` with ``clk_ck`` stopped: the phase counter must
       run on ``scan_clk`` and set PHASE_ERROR, and ``rst_n`` and ``presetn`` must then reset neither STATUS nor the
       registers
     - DR-3, DR-5 in part
     - 104,000
   * - ``+test=address_error``
     - Three rounds. The first follows power-up and ``rst_n`` begins the other two. In each round the cores take
       turns. A write with its beats 48 ``clk_q`` cycles late and a read fill the core's port, so that its first
       request with wrong bits 27 and 26 waits with ``ready`` low while STATUS is read. That request is a read of
       the address just written. It is followed by a write and a read with the other two wrong values, in the core's
       own banks, and all are checked by the reference. A STATUS read set up on the third ``pclk`` edge after the
       ``clk_q`` edge that takes the request must show that core's bit and the bits set before, and no other. Each
       round takes the three wrong values in a different order, so every core sets its bit once with each of them.
       After the first round, with all four bits set, ``presetn`` pulses three times. A STATUS read stalled by the
       first pulse and one set up on the first ``pclk`` edge after ``rst_p_n`` releases must read 0 in every status
       bit, and one set up on the second edge must read INIT_DONE and all four ADDRESS_ERROR bits. Before the second
       and third rounds, a read set up on the third ``pclk`` edge after the ``clk_q`` edge on which the ports' reset
       asserts must read no ADDRESS_ERROR. The fabric's divider is held through the first of these resets and runs
       through the second. Then ``drain_phase`` (Release 4.1 bench)
     - DR-20
     - 294,000

Every run but ``random`` and ``ordering`` holds the fabric's divider with ``rst_n`` at power-up, at count 0
(``workload``, ``limits``), 1 (``rotation``, ``spacing``), 2 (``bank_starve``, ``reset +seed=1``, ``address_error``)
or 3 (``apb_reset``, ``reset +seed=2``), and the first reset of each reset run holds it at 1 or 3, so every offset of
``fabric_phase`` against the release is run (DR-11).

Every run starts with a power-up, the readback of the reset values, a commit with ENABLE set and the full initialisation
of about 40,600 cycles at either grade, which is most of its length. Each reset run repeats it four times,
``address_error`` twice and ``spacing`` once. The twelve runs simulate about 1.63 million ``clk_ck`` cycles at either
period at depth 32 and 1.66 million at depth 64 (Release 4.2 bench). In the sign-off bench check of release 1.3, at
5.714 ns in Verilator 5.046 (``--binary --timing``), they took 16.2 s together against the budget of 40 s, between 0.45
s (``ordering``) and 3.1 s (``reset +seed=1``), and the check took 71 s with the build of the bench. In the sign-off
bench check of release 2.0's release run r25, at 5.0 ns, they took 17.6 s together, and every run passed with pclk at
nine periods from 19.95 to 20.04 ns. On release 2.1's RTL in the recording run r28 they took 15.9 s together.

Speed grades
------------

Sign-off runs the bench at 5.0 ns, the period in both design descriptions, so its coverage, mutants, gate-level
simulation and power figures are those of the 200 MHz grade. ``make bench-175`` (``tb/bench.mk``, a step of CI) runs
every run of the design description (``design.json``, or ``design_deep.json`` with ``VARIANT=deep``) in the simulator
at 5.714 ns, four side by side on one thread each, with the description's defines and SRAM models. ``make bench-200``
does the same at 5.0 ns outside CI. Each target prints one line per run with its verdict, cycles and bursts, and the
workload's bursts per 1,000 cycles, and fails if any run fails. It stops first if a run's name does not give back the
plusargs of its entry in the description. The logs are in ``build/bench/period_5.714/`` and
``build/bench/period_5.0/``, and in ``build/bench_deep/`` for the deep layout.

.. list-table::
   :header-rows: 1

   * - Period
     - Runs
     - Result
     - ``clk_ck`` cycles (simulated time)
     - ``bursts_per_kcycle`` of ``workload``
   * - 5.714 ns, ``make bench-175``
     - 12
     - 12 passed
     - 1,182,326 (6.76 ms)
     - 215
   * - 5.0 ns, ``make bench-200``
     - 12
     - 12 passed
     - 1,184,529 (5.92 ms)
     - 215
   * - 5.714 ns, sign-off of release 1.3
     - 12
     - 12 passed
     - 1,181,720 (6.75 ms)
     - 215

The first two rows are of release 2.0's sources in the project's simulator. At 5.0 ns they give exactly the counts of
release 1.3's ``make bench-200``. At 5.714 ns they differ by 606 cycles from release 1.3's sign-off, which runs the
bench in another simulator; the cause of the difference was not traced. In release 2.0's release run r25, sign-off's
runs at 5.0 ns passed 12 of 12 with 215 bursts per 1,000 cycles, and so did those of release 2.1 in r28 and r29.

The workload reaches 215 bursts per 1,000 cycles at both grades, above the goal of 200. Its rate is set by the phases
and turnarounds, which count cycles and are the same at both grades. T_RFC is 5 cycles longer at 5.0 ns, but a refresh
comes every 1,560 cycles instead of 1,365, and the bound's T_REF (58 cycles against 53) stays under 4% of T_REFI at
both. In time the figure is 43.0 million bursts per second at 200 MHz and 37.6 million at 175 MHz. Each target took
about 35 s held to four cores.

In ``make bench-200`` the COMMIT writes of ``apb_reset`` ended in 8 of the 10 tenths of the ``clk_ck`` cycle, and the
COMMIT cut by ``presetn`` 3 ns after its completion kept the old configuration while the later ones committed the new.
The STATUS reads of ``address_error`` ended in all 10 tenths, and those of the reset runs in 8 each. ``workload`` and
``spacing``, at exactly 20 ns, met one tenth each.

Read buffer depths
------------------

The sign-off bench runs the block at its default READ_BUFFER_DEPTH of 8. ``make bench-depths`` (``tb/bench.mk``)
builds it at 4 and 12, the ends of the specified range, by defining ``BENCH_READ_BUFFER_DEPTH``, at the queue depth of
the design description, and runs six of the runs above at each in the simulator at sign-off's period, 5.0 ns, four
side by side on one thread each. CI runs it at both queue depths (``make bench-depths`` and ``make bench-depths
VARIANT=deep``). The runs are:
``workload``, ``random +seed=1``, ``ordering``, ``limits``, ``reset +seed=1`` and ``spacing``. The bench's parameter
``READ_BUFFER_DEPTH`` follows the define, and the bench expects that depth in STATUS, in the reference models' count of
reserved entries and in the T_FREE of the latency bound. ``limits`` fills core 1's buffer to the depth; after the last
reset of ``reset +seed=1`` every core fills its buffer to exactly the depth with at least 4 reads waiting (the depth + 4
reads at 12); ``spacing`` drains a full buffer for 8 READs beyond the depth. Every run wraps the entry pointers, at 12
from entry 11 to 0, which is no power of two. The logs are in ``build/bench/depth_N/`` (``build/bench_deep/`` for the
deep layout). ``make bench-depths-case`` is its bad input (Bad inputs). The row for depth 8 is the same target with
``BENCH_DEPTHS=8``. The figures below are of release 2.0's sources at queue depth 32.

.. list-table::
   :header-rows: 1

   * - Depth
     - Runs
     - Result
     - ``clk_ck`` cycles (simulated time at 5.0 ns)
     - ``bursts_per_kcycle`` of ``workload``
   * - 4
     - 6
     - 6 passed
     - 582,075 (2.91 ms)
     - 215
   * - 8
     - 6
     - 6 passed
     - 582,186 (2.91 ms)
     - 215
   * - 12
     - 6
     - 6 passed
     - 582,065 (2.91 ms)
     - 215

No RTL assertion fired at any depth. The workload gives the same 215 bursts per 1,000 cycles at 4, 8 and 12, as
Throughput, Read buffer depth in the specification expects of the sustained workload. The target took 39 s held to four
cores. Release 1.3 ran these depths at 5.714 ns with the same verdicts and bursts. Before the bench set its own
timescale, the simulator rounded the half period of 2.857 ns to 3 ns, so release 1.2's depth runs had ``clk_ck`` at 6 ns
against a pclk of 20 ns.

Bad inputs
----------

Each target below gives a check a bad input and passes only when the check fails with the messages shown. A bench
case runs at 5.0 ns unless the table gives another period, under the default build's description, except that the
three depth-64 cases take the deep description's defines and SRAM models whatever the variant. A case that changes
the RTL or the bench copies the files into its own folder under ``build/bench/`` and changes the copy, by a patch in
``tests/cases/`` or by a text replacement that stops when the text to replace is missing. A figure in a message
is the one printed by the run, and the target matches the text around it where the figure can move.

.. list-table::
   :header-rows: 1
   :widths: 18 34 34 14

   * - Target
     - Bad input
     - Expected failures
     - CI step
   * - ``make bench-200-case-init``
     - Release 1.2's initialisation waits in ``dmc_init.sv`` (POWER_UP_CYCLES 35,002, CKE_CYCLES 71), ``workload``
     - ``CKE rises after 35036 cycles of running clock with CKE low (175.2 us), needs 200 us`` and
       ``PRECHARGE ALL 72 cycles after CKE rises, needs 400 ns``
     - bench_cases
   * - ``make bench-200-case-reset``
     - Release 1.2's reset values (T_RAS 8, T_RC 11, T_FAW 9, T_RFC 35) in ``CONFIG_RESET`` of ``dmc_pkg.sv``, which
       the register file and the ``clk_ck`` copy share, ``apb_reset`` with ``+keep_going``, so that it runs on past
       the readback of the reset values
     - At power-up ``register reset values break the device's rules at 5.000 ns`` with all four fields. In the
       traffic at the reset values after ``presetn``, once ENABLE alone is committed over them, ``ACTIVATE 36 cycles
       of 5.000 ns after REFRESH, the device needs 40 for tRFC 197.5 ns``, and tRAS, tRC and tFAW against 45, 57.5
       and 50 ns
     - bench_cases
   * - ``make bench-200-case-rules``
     - The RTL as it is. ``rotation`` with ``+t_ras=8 +t_rc=11 +t_faw=9 +t_rfc=35`` (release 1.2's reset values).
       ``rotation`` at 3.0 ns with the other spacings at their 5.0 ns values (``+t_rcd=3 +t_rp=3 +t_rrd=2 +t_wr=3
       +t_wtr=2 +t_rtp=2``). ``workload`` at 10 ns with ``+t_refi=1560`` (15.6 us), which falls one refresh behind
       in every two intervals. The runs at 3.0 and 10 ns keep going, since the reset values are not legal there
     - At 5.0 ns tRAS, tRC, tFAW and tRFC against their device figures, at 3.0 ns tRCD, tRP, tRPA, tRRD, tWR, tWTR
       and tRTP, and in neither run a failure against a configured value. At 10 ns ``refresh postponed past 8
       intervals of 7.8 us at 10.000 ns``, and none against T_REFI
     - bench_cases
   * - ``make bench-200-case-clock``
     - The bench files without their timescale, so that the simulator rounds the half periods of the clocks
     - ``clk_ck runs at 6.0000 ns, +period_ns gives 5.0000 ns``
     - bench_cases
   * - ``make bench-depths-case``
     - The block at read buffer depth 4 while the bench expects 12, ``limits`` with ``+keep_going``
     - ``STATUS gives read buffer depth 4, the bench expects 12`` and ``core 1 reserved only 4 read buffer entries
       with rd_ready low, depth 12``
     - bench_cases
   * - ``make bench-case-reset``
     - Release 3.0's reset value of T_REFI, 1,365, in a copy of the RTL (``refresh_reset_3.0.patch``), in
       ``workload``. Then the RTL as it is with the bench's package at release 3.0's reset value
     - ``register 0x018 reads 0x05550028, expected 0x02aa0028`` and ``register reset values break the device's rules
       at 5.000 ns: T_REFI 1365 above 780 (tREFI 3.9 us above 85 C)``. Then ``bound formula gives 2022, 1193, 23839
       and 4074 at the reset values, the worked example 4074, 2019, 59236 and 4074`` and the expected reset values
       above 682 at 5.714 ns and above 780 at 5.0 ns
     - bench_cases
   * - ``make bench-case-refresh``
     - ``refresh_slow.patch`` on a copy of the RTL, which reloads the refresh count with T_REFI + T_REFI / 32 (3.1%
       slow), in ``workload`` with ``+keep_going``
     - ``refresh pace: REFRESH 3 of T_REFI 1560 from cycle 42313 not given within 143 cycles of its due time``, some
       6,500 cycles after initialisation, and no failure of the older refresh checks in the whole run
     - bench_cases
   * - ``make bench-case-flight``
     - ``limits`` with ``+flight_latency=12``, one cycle short of a full FIFO of reads in flight
     - ``only places 00000000 of the 8 reads in flight were written as they completed``
     - bench_cases
   * - ``make bench-queue-depth-case``
     - The depth-32 block under the deep description's bench defines (``BENCH_QUEUE_DEPTH=64``), ``limits`` with
       ``+keep_going``
     - ``STATUS gives queue depth 32, the bench expects 64``
     - bench_cases
   * - ``make bench-queue-depth-case-64``
     - The depth-64 block under the depth-32 description's bench defines, ``limits`` with ``+keep_going``
     - ``STATUS gives queue depth 64, the bench expects 32``, ``bank 3 has 35 requests accepted and not issued, more
       than its 32 slots and the port's 2`` (any core and bank), and ``core 3: the port took all`` of its reads to
       bank 6 or 7 at ``queue depth 32``
     - bench_cases
   * - ``make bench-case-write-index``
     - The depth-64 block whose write-data SRAM addresses lose index bit 5 on both ports
       (``write_data_index_bit_5.patch``), ``ordering``
     - A write data failure, such as ``core 2: write data byte 0 is 0x40, expected 0x9a (bank 5 row 8 column 5)``,
       and none on STATUS
     - bench_cases
   * - ``make bench-case-tail-wrap``
     - The depth-64 block whose tail indexes wrap after 32 (``tail_wrap_32.patch``), ``workload``
     - A READ or WRITE to another column than its request's, such as ``core 1: WRITE to row 0 column 41 for a
       request to row 0 column 31``, and none on STATUS. The first failure of the run is the device model's ``WRITE
       with unknown bank or address``
     - bench_cases
   * - ``make bench-case-worked-example``
     - The bench's package with D_HEAD 25 (``bench_d_head_25.patch``), ``workload``
     - ``bound formula gives 115927 for a read behind 63 reads at the reset values, the worked example 115863``,
       and the same at the 175 MHz values (45722 against 45658) and the 200 MHz values (43081 against 43017)
     - bench_cases
   * - ``make bench-case-presetn-commit``
     - ``presetn_held_write.patch``, in which a write held through ``presetn`` counts after the release,
       ``presetn_commit`` and then ``apb_reset``, both with ``+keep_going``
     - ``no READ at T_RDDATA_EN 15 in 2000 cycles after a COMMIT write cut short by presetn``, ``apb: register 0x020
       reads 0x00000009, expected 0x00000002`` and, in ``apb_reset``, ``no READ or WRITE after a COMMIT write cut
       short by presetn``
     - bench_cases
   * - ``make bench-case-presetn-setup``
     - ``presetn_setup_dropped.patch``, release 4.1's flag, which the synchronised reset clears on the edge that
       samples the setup phase, ``presetn_setup`` with ``+keep_going``
     - ``register 0x014 reads 0x0302230a after a write of 0xc8374beb set up on the first pclk edge after presetn
       rises, expected 0x03074b2b``, ``COMMIT.REQUEST reads 0 in the access after a COMMIT write set up on the first
       pclk edge after presetn rises, expected 1`` and ``bursts on the DFI in 1000 cycles after a COMMIT write of
       ENABLE 0 set up on the first pclk edge after presetn rises, expected none``
     - bench_cases
   * - ``make bench-case-drain-phase``
     - ``phase_load_in_drain.patch``, in which the phase counter loads on ``fabric_phase`` from the edge on which
       ``rst_ck_n`` asserts, ``drain_phase``
     - ``core 1: word 2 of the WRITE of cycle 41321, issued before rst_n, is 0xde6e9ae2 with mask 1110, expected
       0x170692db with mask 1000`` (any core, cycle, data and mask)
     - bench_cases
   * - ``make bench-case-drain-odt``
     - ``drain_odt_reset_enable.patch``, in which ``dfi_odt`` in the drain follows the configuration that
       ``rst_ck_n`` resets, ``drain_odt``
     - ``ddr2 cycle 41322: dfi_odt high 4 cycles after a WRITE registered without termination`` (any cycle and count)
     - bench_cases
   * - ``make bench-case-commit-odt``
     - ``commit_odt_late_enable.patch``, in which the WRITE's termination check takes the previous cycle's
       ODT_ENABLE, ``commit_odt``
     - ``ddr2 cycle 45051: WRITE within two cycles of a rise of dfi_odt`` (any cycle), after the RTL's own assertion
     - bench_cases
   * - ``make bench-two-state-case``
     - The runs of ``make bench-two-state``, which it runs first, judged with a limit of 2 cycles, before reset has
       reached ``clk_h`` and ``clk_q``
     - ``RTL assertions that failed after reset had acted``, the 6 failures on the third and fourth edges
     - bench_two_state
   * - ``make gatesim-175-case``
     - A netlist that synthesis makes in the case's folder from a copy of the RTL with T_REFI resetting to 1,365
       (``refresh_reset_3.0.patch``), ``apb_reset`` at 5.714 ns from a two-state random start (seed 1)
     - ``register 0x018 reads 0x05550028, expected 0x02aa0028``
     - gatesim_case
   * - ``make check-cases``
     - The floorplan check with ``floorplan_check_bad.tcl`` on the floorplan and the placed database, and the flow
       check with ``flow_check_bad.tcl`` and ``flow_check_bad.sdc`` on the placed database
     - ``FAIL`` in utilization, release_pins (``dfi_wrdata[0] south Metal4 100.320``), sram_orientation, guards and
       dfi_row at the floorplan, sram_keep_outs and scan_chains after placement, and sdc_matches, constrained,
       placement, macros and supply_pins in the flow check
     - check_cases, deep_check_cases
   * - ``make check-gds-case``
     - The stream script asked for the top cell ``wrong_top`` on the final DEF
     - ``error: expected the one top cell``
     - none
   * - ``make route-eco-case``
     - The routing ECO stage on the database of the last ECO round, with each entry of ``tests/cases/route_eco_*.tcl``:
       release 2.0's own entry and copies with the master, net, pin or origin changed, or sites that are occupied
     - ``route_eco_moves does not match this layout`` for every entry, after the faults that it found
     - none

``check-gds-case`` and ``route-eco-case`` need the routed layout, which CI does not build. Both were seen to fail on
their bad inputs on the default and the deep layout. On release 4.1's default layout the cell ``_24557_`` is an
``sg13g2_a22oi_1``, release 2.0's master, at another place and on other nets, so every entry stops on its pin's net
and its origin (and the master case on its master too). On the deep layout it is an ``sg13g2_nand2_1``, so every
entry also stops on its master and pin.

Continuous integration
----------------------

``.ci/run`` runs 21 steps with ``make`` and counts a step as passed only when its target exits 0. The flow steps stop
after detailed placement, so no routed layout is built in CI.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Step
     - Target
     - Runs
   * - sources_and_bench, sources_and_bench_deep
     - ``make signoff-ci``, with ``VARIANT=deep`` in the second
     - Sign-off's lock, design, bench, coverage and mutant checks at 5.0 ns, at queue depths 32 and 64
   * - bench_175, bench_175_deep
     - ``make bench-175``, with ``VARIANT=deep`` in the second
     - The twelve runs at 5.714 ns at both queue depths
   * - bench_depths, bench_depths_deep
     - ``make bench-depths``, with ``VARIANT=deep`` in the second
     - Six runs at read buffer depths 4 and 12, at both queue depths
   * - bench_cases
     - The bench cases of the table above from ``bench-200-case-init`` to ``bench-case-commit-odt``
     - 18 bad inputs
   * - bench_two_state
     - ``make bench-two-state-case``
     - ``workload`` from eight two-state random starts and its judge, then the judge's bad input
   * - gatesim_case
     - ``make gatesim-175-case``
     - Synthesis of the patched copy and one netlist run at 5.714 ns
   * - flow, deep_flow
     - ``make place``, with ``VARIANT=deep`` in the second
     - Synthesis and the layout through detailed placement
   * - flow_check, floorplan_check, check_cases and their deep steps
     - ``make check-flow``, ``make check-floorplan``, ``make check-cases``
     - The flow and floorplan checks on the placed database and their bad inputs
   * - equivalence, deep_equivalence
     - ``make equiv``
     - The placed netlist against the RTL
   * - early_signoff, deep_early_signoff
     - ``make early``
     - Sign-off's early checks on the placed layout

CI does not run:

- ``make bench-200``, since sign-off's bench check runs the same twelve runs at 5.0 ns.
- ``make gatesim-175`` and sign-off's gate-level simulation, which need the routed netlist. No netlist of either
  layout is simulated in CI apart from the synthesized netlist of ``gatesim-175-case``.
- ``make bench-two-state VARIANT=deep``. The two-state starts run on the depth-32 block only, and the bench cases
  other than the three depth-64 ones run at queue depth 32 only.
- ``make model`` and ``make model-faults``. The queue pipeline model is checked at 5 and 6 slots per bank, not at 32
  and 64 (Protocol models).
- ``make check-gds-case``, ``make route-eco-case``, the project's own checks on the routed layout with their cases
  (``make own-checks``, ``make own-check-cases``), and the kit's extra DRC rules (``make extra-drc``).

Sign-off results
----------------

Besides the runs, sign-off simulates both netlists, measures coverage, draws mutants and proves the netlists equal to
the RTL, and ``make signoff`` adds the project's own reset and scan simulations. Release 2.1's results were the same
in the recording run r28 and the release run r29.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
   * - Bench
     - 17 of 17 items: the twelve runs at 5.0 ns, with pclk at nine periods from 19.95 to 20.04 ns, the design
       instantiated once in the bench, the three clock periods applied and a run that applies ``rst_n``
   * - Coverage
     - 100% of 1,005 lines and 100% of 386 branches (990 lines and 394 branches in release 2.0)
   * - Mutants
     - 28 of 30 over all modules and 19 of 20 in control logic, one more proved equivalent (Mutants)
   * - Gate-level simulation
     - Every run passes on the synthesized netlist and on the final netlist, each started from three random states
       and from all ones
   * - Equivalence of the final netlist with the synthesized netlist and with the RTL
     - 385 of 385 outputs, the next state of 8,162 of 8,162 registers, the clock, edge and reset of each of 8,161
       registers and 3,080 of 3,080 SRAM inputs, compared with ``scan_en`` at 0 and the 16 scan outputs left out
   * - ``make check-reset``, four-state simulation of the RTL
     - None of the 28 control outputs is unknown after reset
   * - ``make check-scan``, shift through the routed netlist
     - All 16 chains shift, 529 or 530 flip-flops in chains 0 to 13, 517 in chain 14 and 237 in chain 15

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic from the RTL, and runs them with the
bench at 5.0 ns. On release 2.1's RTL the runs above caught 28 of the 30 and 19 of the 20, and one more control
mutant was proved equivalent (r28, and the same draw in r29). The bench is locked, so the three survivors stay listed
as misses.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - 5, all modules: ``clk_ck`` inverted at the ``CLK`` pin of the flight entry gate
       ``u_read_path.g_flight[1].entry_gate``
     - The gate then passes the falling edge in the middle of the cycle in which its enable is high, so entry 1 of
       the in-flight FIFO loads half a cycle early. It takes the same values, because ``read_issue_core``,
       ``read_issue_entry`` and ``read_issue_tag`` hold for the whole cycle, and it is read only when its burst
       returns, many cycles later. The bench simulates without delays and sees no difference. In a netlist, static
       timing would see a half-cycle path.
   * - 9, all modules: ``u_read_path.issue_tap[3]`` stuck at 1 where T_RDDATA_EN selects the tap that starts
       ``dfi_rddata_en``
     - Tap 3 is selected only at T_RDDATA_EN 4, where ``dfi_rddata_en`` would stay high and the PHY model would fail
       on an enable without a READ. The runs program 2 (the reset value), 5 (``apb_reset``) and 15 (``limits``), and
       each random run draws one value from 1 to 7 at power-up. The survivor shows that neither random run of
       sign-off drew 4.
   * - 103, control logic: core 3's ``drain_take`` register in ``dmc_port`` loses its reset
     - The register changes ``core3_rd_data`` and ``core3_rd_tag`` for one ``clk_q`` period inside reset, while
       ``core3_rd_valid`` is low and the specification leaves those outputs free. The reset runs take a first read
       beat on the edge where the ports' reset asserts and one edge before it, and every core fills its read buffer
       afterwards, without a difference.

Release 2.0's draw, in its release run r25, caught 30 of 30 mutants over all modules and 18 of 20 in control logic,
with one more in each proved equivalent. Its two misses were core 3's ``drain_take`` without its reset, drawn again
for release 2.1, and bank 6's tRCD counter without its reset. That counter is read only while its row is open, and
every ACTIVATE that opens a row reloads it. ``spacing`` resets the block right after an ACTIVATE of bank 6 at T_RCD 15
and checks the first READ in every bank. On release 1.3's RTL, at 5.714 ns with the bench of this chapter, the draw
caught 30 of 30 mutants over all modules and 18 of 20 in control logic, with one more in each proved equivalent, and
its two misses were release 2.0's, as in release 1.2. A second draw (``--seed 2``) caught 28 of 30 and 19 of 20, and
its three survivors are those of the second draws of releases 1.1 and 1.2: a stuck bit of the read path's in-flight
count, which never reaches 8 with the bench's fixed PHY latency, and two registers without their reset
(``flight_any`` of the read path and ``capture_valid`` of the bank heads) that become zero within one edge of reset.
Line and branch coverage were 100% (990 lines, 394 branches).

On release 1.2 both draws gave the same counts and misses. Each draw took one mutant in the release 1.2 logic, a
synchroniser flip-flop of ADDRESS_ERROR (bit 1 inverted, and bit 0 stuck at 0), and a run caught it. Of twelve faults
planted by hand in the release 1.2 logic, eleven fail a run. The twelfth, the second synchroniser stage without its
reset, changes no output, because the first stage clears it before ``rst_p_n`` releases.

Not checked
-----------

- A STATUS read set up on the first or second ``pclk`` edge after the ``clk_q`` edge that sets or clears an
  ADDRESS_ERROR bit is not judged in that bit, because the specification leaves it open.
- The PHY model returns reads after 8 cycles, except in the last step of ``limits``, which sets 13 to fill the FIFO
  of 8 reads in flight (Release 3.1 bench). The DDR2 bus itself (DQS, write latency at the pins, termination values)
  is not modelled, and ODT is checked at the DFI only.
- D_ENQ, D_HEAD and the other internal rules that the bound assumes are checked only through the bound.
- The bound is not checked for a core that stalls its read data, nor for configurations without a bound, which
  include the maximum of every field.
- A commit that changes CAS_LATENCY after initialisation is not exercised, and ENABLE is cleared after initialisation
  only by the reset values that a COMMIT write cut by ``presetn`` commits.
- The sign-off bench runs only the default READ_BUFFER_DEPTH of 8. Depths 4 and 12 run six of its runs each in
  ``make bench-depths`` at both queue depths, and no other depth is simulated.
- The 5.714 ns runs are not part of sign-off, its coverage or its mutants. A netlist is simulated at 5.714 ns only by
  ``make gatesim-175`` (the routed netlist, outside CI) and ``make gatesim-175-case``. Depths 4 and 12 run only at
  5.0 ns.
- In traffic the device's rules are judged at 85 C and below. Above 85 C only the reset values, in the check that
  starts every run and in the readback at power-up, and the worked examples of the bound are judged.
- The 7.8 us refresh rule allows 8 postponed refreshes, so a T_REFI that is too long by a few percent shows only after
  tens of intervals. At 5.714 ns T_REFI 1,560 (8.9 us) falls one refresh behind in about eight intervals and would
  fail only after about 72, some 98,000 cycles after initialisation, which is longer than any run. The bench never
  programs it there, and ``limits`` reads it back clamped only.
- No register value in its range breaks tRCD, tRP, tRRD, tWR, tWTR or tRTP at either grade, so their device checks
  are seen to fail only at 3.0 ns.
- The SRAM read-write conflict (H-1) and the crossings between the related clocks (H-2) are checked only through their
  effect at the ports.
- The bench simulates without delays, so a clock gate that passes the wrong edge of its clock is seen only by static
  timing when the register takes the same value on either edge (mutant 5).
- Scan mode is run only with ``scan_en`` low, and only STATUS and the APB registers are judged in it. Shifting
  through the chains needs the netlist after scan insertion and is not simulated here.
- The command timing checks cover reads of one bank with no other traffic. A PRECHARGE after a WRITE, and PRECHARGE
  and ACTIVATE while other banks compete, are checked against their minimum spacings and the bound only.

Assumptions
-----------

Where the specification leaves a choice open, the testbench accepts the following.

- The read path is reset with the command register, so a READ issued just before ``rst_n`` may lose its
  ``dfi_rddata_en`` or have it cut short. The words that the PHY then returns must not reach a core.
- The latency bound takes T_PHY as 8 cycles, the PHY model's read latency.

Release 3.1 bench
-----------------

Release 3.1 changes the reset value of T_REFI from 1,365 to 682, in the APB register file and in its ``clk_ck`` copy,
so that the reset values meet the device's refresh rule of 3.9 us above 85 C at both grades (3.897 us at 5.714 ns and
3.41 us at 5.0 ns). At release 3.1's commit (c7d1545) the RTL and bench were release 3.0's, and the change was a
pair of patches applied to a copy of the sources (``eco/rtl.patch`` and ``eco/tb.patch``, ``make eco-source``), whose
bench ``eco/bench.mk`` ran. Release 4.0 folds both into ``rtl/`` and ``tb/``, and ``tb/bench.mk`` runs the bench on the
sources themselves. The twelve runs keep their names and plusargs, so sign-off runs the bench through each layout's own
configuration.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``dmc_tb_pkg``
     - Reset value of T_REFI 682. The device's refresh interval above 85 C, 682 cycles at 5.714 ns and 780 at
       5.0 ns, and the legality of a configuration above 85 C. The slack of the refresh pace check
   * - ``barataria_dmc_tb``
     - The worked example at the new reset values, and the reset values judged above 85 C, both in the check that
       starts every run and in the readback at power-up. In ``limits``, every T_RDDATA_EN in operation and a full
       FIFO of reads in flight. Each run prints how many refreshes the pace check judged
   * - ``dmc_tb_phy``
     - The read latency can be changed by a test while no read is in flight. It is 8 cycles unless a test changes it
   * - ``dmc_tb_ddr2``
     - The refresh pace check

Reset values and the latency bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run first checks the formula of Command scheduling, Latency bound against its worked examples at the reset
values, now with T_REFI 682, and checks that the reset values meet every device rule at both grades above 85 C too.
The same rules judge the values read back at power-up. The bound has the following figures at the new reset values.
The read alone at the T_REFI above 85 C, the fourth worked example, is now the first.

.. list-table::
   :header-rows: 1

   * - Reset values
     - Unit
     - Read, *s* = 0
     - Write, *s* = 0
     - Read behind 31 reads
   * - T_REFI 682 (release 3.1)
     - cycles
     - 4,074
     - 2,019
     - 59,236
   * -
     - N
     - 7
     - 4
     - 88
   * -
     - us at 5.714 ns
     - 23.3
     - 11.5
     - 338
   * -
     - us at 5.0 ns
     - 20.4
     - 10.1
     - 296
   * - T_REFI 1,365 (release 3.0)
     - cycles
     - 2,022
     - 1,193
     - 23,839

The grades' own values are unchanged, and so are their worked examples.

Refresh pace
~~~~~~~~~~~~

The device model's older refresh checks allow the 8 postponed refreshes of DDR2, so a refresh pace a few percent
slower than T_REFI shows only after hundreds of intervals. The pace check follows the rule of Command scheduling,
Refresh instead. A refresh falls due every T_REFI cycles of a free-running count, and its REFRESH follows within the
longest phase, the wait for PRECHARGE ALL and tRPA, or T_RFC after the REFRESH before it in the same sequence. The
model takes a REFRESH as anchor. Its due time is no later than the REFRESH itself, so the *k*-th REFRESH after it must
come no later than the anchor plus *k* T_REFI plus the slack

.. code-block:: text

   slack = M + T_PRE + T_RP + 1 + T_RFC + 16

with M and T_PRE of Latency bound and 16 cycles for the registers between the count and the command. The anchor moves
to a later REFRESH whenever that one lies earlier against the pace. The deadline is judged in every cycle, so a
REFRESH that never comes fails too. The check starts again at the end of every initialisation, at ``rst_n`` and when
the slack changes. After a change of T_REFI it takes no anchor until the old interval, the slack and 64 cycles have
passed, because the count first runs out the interval that it had loaded. At the 200 MHz grade's values the slack is
143 cycles, 9% of T_REFI 1,560.

.. list-table::
   :header-rows: 1

   * - Runs
     - REFRESH commands judged
     - Least slack left (cycles)
   * - 12 at 5.0 ns
     - 159
     - 74
   * - 12 at 5.714 ns
     - 175
     - 74
   * - 6 at depth 4, 6 at depth 12
     - 99, 98
     - 76, 80

The reset runs and ``address_error`` judge few refreshes, because most of their length is initialisation and every
reset takes a new anchor.

Mutants
~~~~~~~

Sign-off's lock, design, bench, coverage and mutant checks on release 3.1's sources passed. The draw is release 3.0's,
and the bench catches 30 of 30 mutants over all modules and 19 of 20 in control logic, one more being proved
equivalent as before. Line and branch coverage stay at 100% (1,005 lines, 386 branches), and the twelve runs took
13.1 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 5, all modules: ``clk_ck`` inverted at the ``CLK`` pin of ``u_read_path.g_flight[1].entry_gate``
     - Caught by ``limits``. Its last step sets the PHY's latency to 13 at T_RDDATA_EN 15, the largest sum that
       Requests and read data, Read path allows, so that every read stays in the FIFO of reads in flight for 32
       cycles. All four cores then stream row-hit reads, and READs come 4 cycles apart, so a READ is registered in
       the cycle in which the oldest read completes and writes the place that is being read. An entry gate on the
       inverted clock loads that place half a cycle early, and the completed burst goes out with the new READ's core,
       entry and tag. The step counts from the DFI which places were written as they completed and fails unless all
       8 were.
   * - 9, all modules: ``u_read_path.issue_tap[3]`` stuck at 1
     - Caught by ``limits``, which runs every T_RDDATA_EN from 1 to 15 with 16 reads each. At 4, ``dfi_rddata_en``
       stays high and the PHY model fails on an enable without a READ.
   * - 103, control logic: core 3's ``drain_take`` in ``dmc_port`` loses its reset
     - Survives. It differs from the block only while ``core3_rd_valid`` is low. When a first beat is taken on the
       ``clk_q`` edge on which the ports' reset asserts, the register stays high for one ``clk_q`` period inside reset
       and the port shows another read buffer entry on ``core3_rd_data`` and ``core3_rd_tag``. The read buffer's
       pointers and counts are held in reset meanwhile, and from the next edge the outputs are the block's again.
       The Interface leaves both outputs free while ``rd_valid`` is low, so no check at the ports can judge them.
       The reset runs reach that case, as described under Mutants.

Two-state random starts
~~~~~~~~~~~~~~~~~~~~~~~

``make bench-two-state`` (``make eco-bench-two-state`` at release 3.1's commit) runs ``workload`` at 5.0 ns from
eight two-state random starts of ``barataria_dmc`` (seeds 1 to 8), with the bench in four states. On release 3.1's
RTL every run ended in BENCH PASS. 25 of the RTL's own assertions, in 47 instances, failed 95 times in all, from 2
(seed 8) to 33 (seed 3) per run. Every failure came on one of the first four ``clk_ck`` edges, the last at 17.5 ns,
and none later. The target passes only when every run passes and no assertion fails after 8 cycles, by which ``rst_n``
has reached every domain.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertions that failed (instances)
     - Enabled by
   * - ``dmc_clocks``
     - ``divided_h_edges``, ``divided_q_edges``, ``release_on_phase``, ``release_together``, ``drain_inside_reset``
     - ``scan_mode`` low
   * - ``dmc_bank_heads``
     - ``pop[b] |-> head_valid[b]`` (4), ``$onehot0(pop)``
     - ``rst_ck_n``
   * - ``dmc_bank_machine``
     - ``issue_precharge |-> open && head_valid && !row_hit ...`` (2)
     - ``rst_ck_n``
   * - ``dmc_enqueue``
     - ``count_in_range`` (7), ``no_action_in_second_cycle`` (3), ``staged_slot_free``
     - ``rst_h_n``
   * - ``dmc_port``
     - ``taken_has_head`` (4), ``granted_to_waiting_write`` (2), ``beat_from_filled_entry``
     - ``rst_q_n``
   * - ``dmc_port``
     - ``no_accept_in_reset`` (4)
     - always
   * - ``dmc_read_buffer``
     - ``used_in_range``, ``reserve_only_offered`` (2), ``fill_only_reserved``, ``following_in_step`` (4)
     - ``rst_ck_n``, ``rst_q_n`` for the last
   * - ``dmc_read_path``
     - ``reads_four_apart``
     - ``rst_ck_n``
   * - ``dmc_scheduler``
     - ``refresh_owed <= 4'd8``, ``(cas_fire || precharge_fire || activate_fire) |-> init_done && ...``
     - ``rst_ck_n``
   * - ``dmc_write_path``
     - ``write_on_h_edge``, ``write_spacing``, ``one_beat_per_edge``
     - ``rst_drain_ck_n``, ``rst_drain_h_n`` for the last

None of them comes from the bench, which holds ``rst_n`` and ``presetn`` low from time 0. The block's reset is
synchronous to ``clk_ck``. ``rst_n`` is sampled into ``reset_sample`` on the first edge and reaches ``block_ck_n``,
and so ``rst_ck_n``, on the second, and the ``clk_h`` and ``clk_q`` resets follow on their own next edge. Until then
every register holds its start value. The assertions of ``dmc_clocks`` judge the reset and phase registers from the
first edge on, most of them against their values of the edge before. The 19 that are enabled while their reset reads 1 (``disable
iff (rst_ck_n !== 1'b1)`` and the like) are held off by X in four-state simulation, but a two-state start of 1 in
``block_ck_n``, ``block_h_n``, ``block_q_n`` or the drain registers enables them on start values for an edge or two.
``no_accept_in_reset`` has no enable, and the readies and ``rd_valid`` that it reads have no reset, so on the first
``clk_q`` edge with ``rst_q_n`` low they may still hold their start values. Each assertion is right about the block
once reset has acted, and only its enable assumes four-state start values. Release 3.1 changed the RTL only in the
reset value of T_REFI, so the assertions were listed here and left as they are, and release 4.0 keeps them.

Runs
~~~~

At release 3.1's commit ``eco/bench.mk`` ran the patched bench in the project's simulator on the copy that ``make
eco-source`` made, four runs side by side on one thread each, and each target took about 30 s. At release 4.0 the
targets of ``tb/bench.mk`` named below run the same bench on the sources. The figures are those of release 3.1.

.. list-table::
   :header-rows: 1

   * - Target (release 3.1's)
     - Runs
     - Result
     - ``clk_ck`` cycles
     - ``bursts_per_kcycle`` of ``workload``
   * - ``make bench-200`` (``eco-bench-200``)
     - 12 at 5.0 ns
     - 12 passed
     - 1,191,366
     - 215
   * - ``make bench-175`` (``eco-bench-175``)
     - 12 at 5.714 ns
     - 12 passed
     - 1,188,633
     - 215
   * - ``make bench-depths`` (``eco-bench-depths``)
     - 6 at each of depths 4 and 12, at 5.0 ns
     - 12 passed
     - 588,990 and 588,937
     - 215
   * - ``make bench-two-state`` (``eco-bench-two-state``)
     - ``workload`` from 8 two-state random starts, at 5.0 ns
     - 8 passed, assertions as above
     -
     -
   * - ``make gatesim-175`` (``eco-gatesim-175``)
     - ``apb_reset`` and ``workload`` at 5.714 ns, from two two-state random starts, on each ECO'd routed netlist
     - 4 passed on each layout
     - 80,163 and 64,955 per run
     - 215

``gatesim-175`` runs the bench on the build's routed netlist at 5.714 ns, which sign-off's gate simulation covers at
5.0 ns only. In release 3.1 it ran on each ECO'd netlist. At release 4.0 it runs on the final netlist of the default
or the deep layout, outside CI. In ``apb_reset`` ENABLE alone is committed over the reset values after ``presetn``, and
3,000 cycles of traffic then run with T_REFI 682. The netlist starts from two-state random
values, as sign-off's gate simulation starts, because the readies have no reset and stay unknown at the ports from a
four-state start.

The new steps of ``limits`` add about 7,400 cycles to each run of it. The bad inputs of release 3.1's bench are
``make bench-case-reset``, ``bench-case-refresh``, ``bench-case-flight``, ``bench-two-state-case`` and
``gatesim-175-case`` (Bad inputs), which carried the prefix ``eco-`` at release 3.1's commit. Two of them changed
with the move. ``bench-case-refresh`` takes ``tests/cases/refresh_slow.patch``, which was
``eco/cases/refresh_slow.patch``. ``gatesim-175-case`` ran ``apb_reset`` on release 3.0's routed netlist, which is no
longer built, and now synthesizes a copy of the RTL with T_REFI resetting to 1,365 in its own folder.

Release 4.0 bench
-----------------

Release 4.0 adds the deep-queue derivative, in which each bank of a core keeps ``QUEUE_DEPTH`` requests, 32 in the
default layout and 64 in the deep one. One bench serves both. It takes the expected depth from its define
``BENCH_QUEUE_DEPTH``, 32 where the define is absent, and never from the block, because a netlist carries no
parameters and a depth-32 netlist judged as the deep layout must fail. ``design.json`` sets the define to 32, and
``design_deep.json`` sets it to 64 beside the block's own ``DMC_QUEUE_DEPTH=64``. Both descriptions have release
3.1's twelve runs with their names and plusargs, and every check of release 3.1's bench is kept.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``barataria_dmc_tb``
     - The expected depth, which must be 32 or 64. QUEUE_DEPTH_LOG2 in STATUS after power-up, after every ``rst_n``
       and in the STATUS readback of ``limits``. The worked example behind 63 reads. The full queue at the port in
       ``limits``, every write slot in ``ordering`` and the deepest queue positions in ``bank_starve``. The watchdog
       of ``limits`` is its initialisation and 75,000 cycles (60,000 before). A commit with traffic running is
       judged by either configuration until COMMIT reads back clear
   * - ``dmc_tb_reference``
     - The expected depth. No bank may have more than ``QUEUE_DEPTH`` + 2 requests accepted and not yet issued. The
       cycles taken and the bound of the reads checked behind each number of reads

Queue depth in STATUS
~~~~~~~~~~~~~~~~~~~~~

After power-up every run reads STATUS and compares 2 to the power of QUEUE_DEPTH_LOG2 (bits 15 to 12) with the
expected depth. A mismatch fails with ``STATUS gives queue depth D, the bench expects E``, for example ``STATUS gives
queue depth 32, the bench expects 64``, which ``make bench-queue-depth-case`` expects. The STATUS read after every
``rst_n`` and the STATUS readback in ``limits`` also expect bits 15 to 12 to read 5 at depth 32 and 6 at depth 64.

Tests
~~~~~

Every test follows the expected depth and runs at both depths, inside the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Test
   * - ``limits``
     - Core 0 fills bank 0 with ``QUEUE_DEPTH`` + 16 row-missing writes and as many reads of them (48 of each in
       release 3.1), and the bank must hold at least ``QUEUE_DEPTH`` requests. Then the full queue at the port. Core
       3 holds ``rd_ready`` low until its read buffer is full, after which none of its reads may be issued. Bank 7
       then takes exactly ``QUEUE_DEPTH`` reads, with ``core3_req_ready`` high at every offer. Bank 6 then takes
       reads one per ``clk_q`` cycle until the port refuses, which must happen after exactly ``QUEUE_DEPTH`` + 2
       (the full bank and the two entries of the port's request queue). None may be taken after that, until
       ``rd_ready`` rises 16 ``QUEUE_DEPTH`` + 400 cycles after the first read. The step is repeated with the banks
       exchanged, so each bank is seen to stop the port when it holds ``QUEUE_DEPTH``
   * - ``ordering``
     - Every write slot. Each core fills its read buffer with ``rd_ready`` low, then sends a read and
       ``QUEUE_DEPTH`` - 1 writes with random data and byte enables to each bank. The reads wait at the heads, so
       both banks of every core hold ``QUEUE_DEPTH`` requests at once and the data of all their writes stand in the
       write-data SRAMs together. The run fails unless each bank holds exactly ``QUEUE_DEPTH``. With ``rd_ready``
       high again every WRITE is checked on the DFI against its request. A second round first sends one write to
       each bank alone, which moves the held read on by one slot, so that over the two rounds a write takes every
       slot of both banks of every core, whatever the tail index at the start. The writes therefore reach the top
       word of each write-data SRAM (word 255 at depth 64, word 127 at depth 32, the highest that depth uses), and
       each tail index wraps from ``QUEUE_DEPTH`` - 1 to 0 at least twice
   * - ``bank_starve``
     - The deepest queue positions. Every core sends 3 ``QUEUE_DEPTH`` row-missing reads to one bank with
       ``rd_ready`` high. The port takes them faster than the bank serves them, so the queue position *s* rises to
       ``QUEUE_DEPTH`` + 1, because it counts the reads in the port's queue too. Every read is checked against the
       bound, and the run fails unless every core has a read checked behind exactly ``QUEUE_DEPTH`` - 1 reads
   * - every run
     - The bound formula against the worked example behind 63 reads (115,863 cycles at the reset values, 45,658 at
       the 175 MHz values and 43,017 at the 200 MHz values), and the limit of ``QUEUE_DEPTH`` + 2 requests per bank

A read is judged when its first beat arrives, so the check of the deepest position needs no run of the bound's
length. The read behind ``QUEUE_DEPTH`` - 1 reads completed well inside its bound at both depths and periods.

.. list-table::
   :header-rows: 1

   * - Depth
     - Period (ns)
     - Limit for the first beat behind ``QUEUE_DEPTH`` - 1 reads (cycles)
     - Cycles taken, four cores
     - Deepest position checked
   * - 32
     - 5.0
     - 21,803
     - 620 to 640
     - 33
   * - 32
     - 5.714
     - 23,120
     - 528 to 532
     - 33
   * - 64
     - 5.0
     - 43,033
     - 1,048 to 1,056
     - 65
   * - 64
     - 5.714
     - 45,674
     - 1,132 to 1,144
     - 65

The limit is the bound of the grade's values plus the 16 cycles of the port part.

Commits with traffic running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block loads a commit into its ``clk_ck`` copy at some point before COMMIT reads back clear, and until then the
device model judged the configured spacings by the old values. In ``apb_reset`` at 5.714 ns, where the grade's
values are shorter than the reset values, the deep layout's traffic met that window after the run of the reset
values (``ddr2 cycle 81030: tFAW: 9 cycles, needs 10``, with the COMMIT write at cycle 81,011 and its readback clear
at 81,042). From the COMMIT write until the readback, each configured spacing is now judged by the shorter of the old
and new values and T_REFI by the longer, the PHY model takes either T_RDDATA_EN, and ODT is not checked where
ODT_ENABLE changes. The device's own figures are judged throughout.

Runs
~~~~

Sign-off's bench and coverage checks passed at both depths on the RTL of commit 5bcfb0b, 17 of 17 bench items each,
with 100% of 1,006 lines and 100% of 386 branches at both depths.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 3.1 bench, depth 32
     - Depth 32
     - Depth 64
   * - ``ordering``
     - 46,942
     - 52,524
     - 57,276
   * - ``bank_starve``
     - 46,112
     - 47,857
     - 49,470
   * - ``limits``
     - 91,992
     - 96,142
     - 103,422
   * - Twelve runs, ``clk_ck`` cycles at 5.0 ns
     - 1,192,130
     - 1,203,607
     - 1,229,141
   * - Twelve runs in sign-off, simulator time over three sign-off runs
     -
     - 12.9 to 19.2 s
     - 12.6 to 14.0 s

The simulator time varied with the load of the machine, and the twelve runs together stayed under 40 s. The other
runs of depth 32 are as long as with release 3.1's bench. At depth 64 ``apb_reset`` is 6,831 cycles longer, and
``random``, ``rotation``, ``workload`` and the reset runs 112 to 1,405 cycles, because deeper queues take
longer to drain at the end of each traffic phase. ``workload`` gives 215 bursts per 1,000 cycles at both depths and
both periods.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
   * - ``make bench-200``, ``make bench-175``
     - 12 at depth 32, at 5.0 and 5.714 ns
     - 12 passed each
   * - ``make bench-200 VARIANT=deep``, ``make bench-175 VARIANT=deep``
     - 12 at depth 64, at 5.0 and 5.714 ns
     - 12 passed each

Bad inputs
~~~~~~~~~~

Each bad input was run once at 5.0 ns, on a copy of the sources where a file is changed, with ``+keep_going`` where
the first failure would hide the others. Every run failed with the lines shown. ``make bench-queue-depth-case``
passed on the first case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Failures
   * - Depth-32 block, bench at 64 (``limits``, ``ordering``, ``bank_starve``)
     - ``STATUS gives queue depth 32, the bench expects 64``, ``bank 0 held at most 34 requests, the queue of 64 was
       never full``, ``core 3: bank 7 took 34 of 64 reads, 0 of them issued, with 209 refusals at the port and room
       for all``, ``core 0: banks hold 33 and 33 requests behind a full read buffer, expected 64 each`` and ``core 0:
       no read behind 63 reads of its bank was checked against the bound, the deepest behind 33``
   * - Depth-64 block, bench at 32 (the same runs)
     - ``STATUS gives queue depth 64, the bench expects 32``, ``core 0: bank 0 has 35 requests accepted and not
       issued, more than its 32 slots and the port's 2`` and ``core 3: the port took all 38 reads to bank 6, queue
       depth 32``
   * - Depth-64 block whose write-data SRAM addresses lose index bit 5 on both ports, so that slots *k* and *k* + 32
       share their words
     - ``core 2: write data byte 2 is 0x64, expected 0xb2 (bank 5 row 8 column 1)`` in ``ordering``, and write data
       failures in 8 other runs
   * - Depth-64 block whose tail indexes wrap after 32
     - ``READ to row 0 column 0 for a request to row 0 column 32`` in ``bank_starve`` and ``workload``, write data
       failures in ``limits``
   * - The bench's package with D_HEAD 25 (``workload``)
     - ``bound formula gives 115927 for a read behind 63 reads at the reset values, the worked example 115863``,
       and the same at the grades' values (45,722 and 43,081), beside the failures of the older worked examples

Mutants
~~~~~~~

Sign-off draws the same mutants at both depths, apart from the width of the bank heads' read indexes. At depth 32
mutant 110 is proved equivalent and replaced by 111 (the scheduler's ``any_write`` stuck at 0), which ``bank_starve``
catches.

.. list-table::
   :header-rows: 1

   * - Depth
     - All modules
     - Control logic
     - Proved equivalent
     - Survivors
   * - 32
     - 30 of 30
     - 19 of 20
     - 2
     - 102
   * - 64
     - 30 of 30
     - 18 of 20
     - 1
     - 102, 110

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - 102, control logic: core 3's ``drain_take`` in ``dmc_port`` loses its reset
     - As in release 3.1. It changes ``core3_rd_data`` and ``core3_rd_tag`` for one ``clk_q`` period inside reset,
       while ``core3_rd_valid`` is low, and the Interface leaves both outputs free then.
   * - 110, control logic: bank 6's ``rcd_count`` in ``dmc_bank_machine`` loses its reset
     - The counter is read only while its row is open, and every ACTIVATE that opens a row loads it, so its value at
       reset never reaches an output. The module is the same at both depths, and the proof of equivalence finished
       at depth 32 and ran out of time on the larger depth-64 design.

Not checked
~~~~~~~~~~~

- The bench does not see which slot a request takes. The slots are reached by construction, because
  ``QUEUE_DEPTH`` consecutive reservations of a bank take every index whatever the tail, and a wrong slot shows
  only through the data and order at the DFI and the ports.
- The bound behind ``QUEUE_DEPTH`` - 1 reads is checked at each grade's values. The figure at the reset values
  (115,863 cycles) enters only the worked example. The reads take under 3% of their bound, so a slowdown that stays
  inside the bound is not seen.
- The 5.714 ns runs at depth 64 are outside sign-off, and READ_BUFFER_DEPTH 4 and 12 run at depth 64 only in
  ``make bench-depths VARIANT=deep``, a step of CI.
- The deep layout's netlists are simulated with this bench by sign-off's gate simulation at 5.0 ns (r41) and by
  ``make gatesim-175 VARIANT=deep`` at 5.714 ns (4 of 4, beside r41), not in CI.
- During an open commit a spacing that breaks the longer of the two configured values but meets the shorter is not
  seen. The device's own figures still judge it.

Release 4.1 bench
-----------------

Release 4.1 mends four defects of release 4.0's RTL (Release notes), and the bench gains a test for each. Sign-off
takes at most twelve runs, so each test runs at the end of an existing run, and alone when named by ``+test``. All
checks are made at the ports by the bench's models.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Test
     - Runs after
     - Input and checks
   * - ``presetn_commit``
     - ``apb_reset``
     - Traffic on all four ports with T_RDDATA_EN 15 (and CAS_LATENCY 5 when run alone). Six times the registers are
       written again and ``presetn`` falls 2 to 15 ns into the access phase of a write, for 2, 3, 5, 11, 17 or 22
       pclk cycles, with the write held on the bus. Four are COMMIT writes and two are writes of DFI. Each write must
       complete by ``apb_pready`` after the release, the registers must read their reset values, and reads at
       T_RDDATA_EN 15 must go on for 2,000 cycles. The model keeps the configuration committed before the first cut
       throughout, so a read at another offset fails. Last, a commit made after the release must take effect.
   * - ``drain_phase``
     - ``address_error``
     - Streams of WRITEs whose byte strobes differ from word to word (0x68ff among them), with ``rst_n`` sampled low
       1 to 4 edges after a WRITE for 1 or 2 edges and the fabric's divider held through ``rst_n``. The reference
       compares all four words and masks of every WRITE issued before the ``clk_ck`` reset through the drain. After
       each reset STATUS must show INIT_DONE and no PHASE_ERROR.
   * - ``drain_odt``
     - ``bank_starve``
     - WRITEs issued 1 to 4 edges before ``rst_n``, most with ODT_ENABLE committed clear before initialisation and
       some with it set. The device model lets ``dfi_odt`` stay high for WL + 2 only after a WRITE that had
       termination.
   * - ``commit_odt``
     - ``limits``
     - 32 commits set and clear ODT_ENABLE under write traffic while pclk drifts against ``clk_ck``. The device model
       checks, in either configuration and so inside a commit's window too, that no WRITE comes within two cycles of
       a rise of ``dfi_odt``, that ``dfi_odt`` does not rise earlier than CL + 3 cycles after a READ, and that a READ
       follows two cycles of low ``dfi_odt``. The test fails unless some commit found a WRITE due on the edge on
       which ``dfi_odt`` rose (4 to 9 of the 32 did).

``apb_reset`` changed where ``presetn`` falls in the access phase of its COMMIT write. It expected the reset values
to be committed with ENABLE clear and failed on any READ or WRITE after it. It now expects no commit and judges the
traffic that goes on against the values committed before, and it fails if the traffic stops. Its last step, traffic
at the reset values, judges spacings by the shorter of the two configurations until its commit of ENABLE is done.

The runs that carry the tests are longer (``bank_starve`` 257,000 cycles against 48,000, ``address_error`` 294,000
against 126,000, ``limits`` 118,000 against 96,000 and ``apb_reset`` 102,000 against 80,000), and their watchdogs
were raised with them. In sign-off's simulator at 5.0 ns the twelve runs took 19.3 s together at depth 32 and 18.3 s
at depth 64, against the budget of 40 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - ``clk_ck`` cycles
     - ``bursts_per_kcycle`` of ``workload``
   * - ``make bench-200``
     - 12 at depth 32, 5.0 ns
     - 12 passed
     - 1,623,227
     - 215
   * - ``make bench-175``
     - 12 at depth 32, 5.714 ns
     - 12 passed
     - 1,619,248
     - 215
   * - ``make bench-200 VARIANT=deep``
     - 12 at depth 64, 5.0 ns
     - 12 passed
     - 1,649,903
     - 215
   * - ``make bench-175 VARIANT=deep``
     - 12 at depth 64, 5.714 ns
     - 12 passed
     - 1,646,907
     - 215

On release 4.0's RTL as a whole each test failed at 5.0 ns at both depths. ``presetn_commit`` first failed on a device
spacing broken by the committed reset CAS_LATENCY (``WRITE to PRECHARGE (bank 2): 9 cycles, needs 11``) and, with
``+keep_going``, on its own check in all six events. ``drain_phase`` failed with ``word 2 of the WRITE ... issued
before rst_n`` (in ``address_error`` with mask 0000 for 0111, as the defect was first reported), ``drain_odt`` with
``dfi_odt high 4 cycles after a WRITE registered without termination``, and ``commit_odt`` on the RTL's own assertion
and then with ``WRITE within two cycles of a rise of dfi_odt``, once for each of the assertion's nine failures. The
host runs failed with the same lines, and ``apb_reset`` with its new line. The four bench cases (Bad inputs) put each
defect back alone.

``make bench-two-state`` on release 4.1's RTL passed 8 of 8 runs. 26 of the RTL's own assertions, in 47 instances,
failed 96 times in all, every one on the first four ``clk_ck`` edges (the last at 17.5 ns). The one more than on
release 3.1's RTL is the scheduler's new ``$rose(dfi_odt) |-> $past(config_ck.odt_enable && rst_ck_n)``, enabled by
``rst_drain_ck_n``, whose start value of 1 enables it for an edge before the drain reset has acted, as for the others
(Two-state random starts).

Not checked by the release 4.1 tests:

- A WRITE let through on the edge on which the configuration copy sets ODT_ENABLE, while the termination after a
  READ still waits, raises ``dfi_odt`` one cycle later, and the trace at the ports is that of a legal WRITE issued
  before the commit. Only the RTL's assertion sees that case. In these runs every failure of the assertion also had
  a failure of the bench's own.
- The coverage rule of ``commit_odt`` infers that a WRITE waited at the load from the spacing of the WRITEs around
  the rise of ``dfi_odt`` (4 cycles before, 2 after).
- In ``presetn_commit`` and ``commit_odt`` the test's own check is not the first failure on the defect, which is why
  their bench cases run with ``+keep_going``.
- The phase counter may load on the first ``fabric_phase`` pulse after the drain and move the ``clk_h`` edge that
  registers the write path's drain reset. No test holds a write burst across that edge. The write path is idle by
  then, because a WRITE's last word leaves 7 edges after it and the drain lasts 16.
- Rows 3 and 4 of ``drain_phase`` pass on release 4.0's RTL unless the next WRITE falls on the edge that samples
  ``rst_n``. That case needs WRITEs four cycles apart, which the logs show it had.

Release 4.2 bench
-----------------

Release 4.2 mends one defect of release 4.1's RTL (Release notes), and the bench gains ``presetn_setup``. It runs at
the end of ``apb_reset``, after ``presetn_commit``, and alone when named by ``+test``. The bench's APB master is idle
while ``presetn`` is low and starts each access of the test on the first pclk edge after ``presetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Step
     - ``presetn``
     - Access and checks
   * - Register writes
     - Low for 1, 2, 7 and 20 pclk cycles, falling 7, 13, 18 and 3 ns after a pclk edge
     - TIMING1, TIMING0, REFRESH and PHASE are written with some fields outside their ranges and read back clamped
       (0xc8374beb to TIMING1 reads 0x03074b2b).
   * - COMMIT writes
     - Low for 1, 2 and 7 pclk cycles
     - A commit of the running configuration with ENABLE set comes first, and ``presetn`` then returns the register
       file to its reset values, which the COMMIT write commits. COMMIT.REQUEST must read 1 in the next access and 0
       within 50 reads. In 1,000 cycles of random traffic on all four ports requests must wait and no READ or WRITE
       may reach the DFI, since ENABLE is clear. ENABLE alone is then committed and the traffic drains at the reset
       timing values.

Each of these accesses must be set up on the pclk edge before ``rst_p_n`` releases, meet exactly one wait state and
complete with ``apb_pslverr`` low. ``apb_reset`` is now about 110,000 cycles at depth 32 and 119,000 at depth 64,
against 102,000, and its watchdog was raised with it.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - ``clk_ck`` cycles
     - ``bursts_per_kcycle`` of ``workload``
   * - ``make bench-200``
     - 12 at depth 32, 5.0 ns
     - 12 passed
     - 1,631,743
     - 215
   * - ``make bench-175``
     - 12 at depth 32, 5.714 ns
     - 12 passed
     - 1,627,835
     - 215
   * - ``make bench-200 VARIANT=deep``
     - 12 at depth 64, 5.0 ns
     - 12 passed
     - 1,660,165
     - 215
   * - ``make bench-175 VARIANT=deep``
     - 12 at depth 64, 5.714 ns
     - 12 passed
     - 1,656,983
     - 215

On release 4.1's RTL as a whole ``presetn_setup`` failed at 5.0 ns at both depths on the first register write
(``register 0x014 reads 0x0302230a after a write of 0xc8374beb set up on the first pclk edge after presetn rises,
expected 0x03074b2b``). With ``+keep_going`` it failed on all four register writes and in all three COMMIT events,
where COMMIT.REQUEST read 0 in the next access and 207, 182 and 188 bursts reached the DFI in 1,000 cycles. The
bench case ``make bench-case-presetn-setup`` puts release 4.1's flag back alone (Bad inputs).

Not checked by the release 4.2 test:

- Accesses with more than one wait state, and a COMMIT write after a ``presetn`` of 20 cycles.
- A transfer that a master not reset by ``presetn`` begins while ``presetn`` is low. The bench's master is idle then.
- The checks of the setup edge, the wait state and ``apb_pslverr`` also pass on release 4.1's RTL. Each was seen to
  fail on an input made to break it (``apb_pslverr`` forced high, the access started one edge late), which the tree
  does not keep.
- The latency bound is not judged from the COMMIT write of ENABLE clear until the traffic has drained.
