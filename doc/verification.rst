Verification
============

The block is verified by one self-checking testbench, ``barataria_dmc_tb``, that drives every port of ``barataria_dmc``
as the SoC would and judges only what is visible at the ports. It was written from the specification, without the
RTL, and never looks inside the design. Each run is chosen with plusargs, and ``+period_ns`` sets the ``clk_ck``
period. A run ends with ``BENCH PASS`` only when no check has failed, and stops 200 cycles after the first failure. A
watchdog ends a run that exceeds its cycle budget.

Testbench
---------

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
     - Register layout and clamping, address mapping, the background data pattern and the latency bound formula

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_ck`` has the period given by ``+period_ns``. ``pclk`` runs at 20 ns with a start offset that depends on the test
name and seed, so its phase against ``clk_ck`` differs between runs. ``scan_clk``, ``scan_mode``, ``scan_en`` and
``scan_in`` are held at 0.

The fabric model gates ``clk_ck`` like a latch-based clock gate and drives ``fabric_phase`` high in every cycle that
ends on its ``clk_q`` edge. The core drivers sample on that edge and drive 1 ns after it. In some runs the divider runs
through ``rst_n``, and in others it is held with ``rst_n`` at a count of 0 to 3, so that its first ``clk_q`` edge comes
3, 2, 1 or 4 cycles after the release. ``rst_n`` changes 1 ns after a ``clk_ck`` edge, at a chosen position against the
fabric's ``clk_q`` edges. A late phase change is made by holding the divider for one cycle.

PHY model
~~~~~~~~~

The PHY expects ``dfi_wrdata_en`` exactly in the four cycles that start 4 cycles after each WRITE, and
``dfi_rddata_en`` in the four cycles that start ``T_RDDATA_EN`` cycles after each READ. It returns each enabled read
word 8 cycles after its ``dfi_rddata_en`` cycle, which is the T_PHY of the worked example in Command scheduling,
Latency bound. Outside valid cycles ``dfi_rddata`` carries a changing pattern. ``dfi_init_complete`` rises after 32
cycles of ``dfi_init_start`` and stays high. Read data for READs issued before a reset keeps coming back after it.

DDR2 device model
~~~~~~~~~~~~~~~~~

The device applies the spacings of Command scheduling, Device rules at the configured register values, with WL and CL
taken from its own mode register. It also checks:

- every READ and WRITE goes to an open bank, with A10 low and column bits 2 to 0 at zero;
- no command but NOP within T_RFC of a REFRESH or tMRD of a mode register write, and REFRESH and PRECHARGE ALL only
  with every bank closed after T_RP or tRPA;
- refresh is never postponed by more than 8 intervals of T_REFI;
- CKE never falls during a burst (from the CAS command to the end of its DFI data), and only NOP is given while CKE is
  low;
- ODT as specified under On-die termination: high in the two cycles before every WRITE and until WL + 2 after it, low
  from every READ to CL + 2 after it, and always low with ODT_ENABLE clear or during initialisation;
- the initialisation steps of Command scheduling, Initialisation, in order, with their mode register values, at least
  35,000 cycles of running DRAM clock with CKE low, 400 ns before the first PRECHARGE ALL and 200 cycles from the DLL
  reset to the OCD default;
- ``dfi_dram_clk_disable`` high only while CKE is low and was low in the cycle before, and never during
  initialisation;
- after ``rst_n`` is sampled low, no command but NOP from the second edge after that sample.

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
   and R read from STATUS. A write is timed from the ``clk_q`` edge that takes its second beat to its WRITE command. A
   read is timed from its start event to the transfer of its first beat, which must come no later than the later of
   start + L + 16 and 4 cycles after the core's previous second beat. The queue position *s* is counted by type at
   the start event. A request is not checked when its core held ``rd_ready`` low in the 1,000 cycles before its
   start event, or when the configuration has no bound (one refresh adds T_REFI or more). During a commit whose
   outcome is open, the larger of the two bounds applies. The formula reproduces the worked example (986, 770 and
   22,598 cycles).

Ports
   Reads of the read buffer are counted: no more than R + 1 READs of a core may be issued and not yet returned. From
   the first ``clk_q`` edge after the second edge at which ``rst_n`` is low, every ``ready`` and ``rd_valid`` must be
   low until 2 cycles after the last initialisation command. No transfer is counted while ``rst_n`` is low.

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
     - Each core reads one of its banks and writes the other, sequentially, at its port's full rate, at the reset
       configuration. Prints ``FIGURE bursts_per_kcycle`` over 20,000 cycles after 3,000 cycles of warm-up, and the
       window as ``workload_start_ns`` and ``workload_end_ns`` for power
     - throughput
     - 60,000
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random reads and writes on few rows and columns, random request rates, beat delays and byte enables, with
       random quotas, timers, CAS latency, ODT and ``T_RDDATA_EN``. Every request checked against the bound
     - data, order, bound
     - 62,000 each
   * - ``+test=rotation``
     - Every core saturating with quotas of 8 and phase timers of 16, every request checked against the bound
     - DR-1
     - 62,000
   * - ``+test=ordering``
     - 24 rounds per core of a write then a read of one address in consecutive ``clk_q`` cycles, reads of either bank
       accepted between a write request and its second beat, writes with partial byte enables over each other
     - DR-2
     - 42,000
   * - ``+test=bank_starve``
     - Each core streams 318 row-hit reads into one bank, with one read and later one write in its other bank
     - DR-3
     - 41,000
   * - ``+test=reset +seed=1``, ``+seed=2``
     - ``rst_n`` alone in mid-traffic, three times per run: with a write half delivered and reads in flight at each
       of the four ``clk_q`` positions, in the cycle after a WRITE, and for 2 cycles during a read return. After each,
       a read, a write and a read of the written address from every core, waiting from before initialisation ends.
       Then PHASE_ERROR after a late phase change, and its clearing by ``rst_n``
     - DR-4, DR-6, DR-11, DR-12
     - 150,000 each
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic, then an access in the first cycle after it and the register reset values.
       Then ``presetn`` 3, 23, 41, 66, 89 and 131 ns after a COMMIT write of new values, each followed by traffic
       that shows which ``T_RDDATA_EN`` and ODT_ENABLE are in force, and old and new must not mix. Last,
       ``presetn`` inside the access phase of the COMMIT write, which commits the reset values, so that no READ or
       WRITE may follow until ENABLE is committed again
     - DR-7
     - 71,000
   * - ``+test=limits``
     - Every timing field at its maximum, one bank filled with row-missing writes until its queue holds 32, a core
       holding ``rd_ready`` low until its read buffer is full while the others progress, every field written below
       and above its range and read back clamped, then traffic at every lower end
     - DR-13, H-3
     - 79,000

Every run but ``random`` and ``ordering`` holds the fabric's divider with ``rst_n`` at power-up, at count 0
(``workload``, ``limits``), 1 (``rotation``), 2 (``bank_starve``, ``reset +seed=1``) or 3 (``apb_reset``,
``reset +seed=2``), and the first reset of each reset run holds it at 1 or 3, so every offset of ``fabric_phase``
against the release is run (DR-11).

Every run starts with a power-up, a commit with ENABLE set and the full initialisation of 35,000 cycles, which is most
of its length, and each reset run repeats it three times. The ten runs simulate 779,000 ``clk_ck`` cycles. Built with
Verilator 5.046 (``--binary --timing``) and run to their ends on the shared development machine, they took 12.4 s
together, between 0.55 s (``ordering``) and 2.3 s (``reset +seed=2``).

Not checked
-----------

- The PHY model has one read latency. The DDR2 bus itself (DQS, write latency at the pins, termination values) is not
  modelled, and ODT is checked at the DFI only.
- D_ENQ, D_HEAD and the other internal rules that the bound assumes are checked only through the bound.
- The bound is not checked for a core that stalls its read data, nor for configurations without a bound, which
  include the maximum of every field.
- A commit that changes CAS_LATENCY after initialisation is not exercised, and ENABLE is cleared after initialisation
  only by the reset values that a COMMIT write cut by ``presetn`` commits.
- Only the default READ_BUFFER_DEPTH of 8 is simulated, because the testbench does not override parameters.
- The SRAM read-write conflict (H-1) and the crossings between the related clocks (H-2) are checked only through their
  effect at the ports.
- Scan mode is not exercised here.

Assumptions
-----------

Where the specification leaves a choice open, the testbench accepts the following.

- The clk_ck reset asserts on the first or the second edge after ``rst_n`` is first sampled low. Commands are
  accepted on the first of these, and the port outputs must be low from the first ``clk_q`` edge after the second.
- The read path is reset with the command register, so a READ issued just before ``rst_n`` may lose its
  ``dfi_rddata_en`` or have it cut short. The words that the PHY then returns must not reach a core.
- Initialisation waits 35,000 cycles with CKE low, as specified. At 5.714 ns this is 10 ns short of 200 us, and the
  PHY handshake before it makes up the difference only when ``dfi_init_complete`` is not already high.
- The latency bound takes T_PHY as 8 cycles, the PHY model's read latency.
