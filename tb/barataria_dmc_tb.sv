`timescale 1ns/1ps

// without BENCH_READ_BUFFER_DEPTH the block takes no parameter, since the netlist runs of sign-off have none
`ifdef BENCH_READ_BUFFER_DEPTH
`define BENCH_DUT_PARAMETERS #(.READ_BUFFER_DEPTH(`BENCH_READ_BUFFER_DEPTH))
`define BENCH_EXPECTED_DEPTH `BENCH_READ_BUFFER_DEPTH
`else
`define BENCH_DUT_PARAMETERS
`define BENCH_EXPECTED_DEPTH 8
`endif

// the block takes its queue depth from a define of its own, which a netlist no longer has, so the depth expected in
// STATUS and at the ports comes from the bench's define alone
`ifdef BENCH_QUEUE_DEPTH
`define BENCH_EXPECTED_QUEUE_DEPTH `BENCH_QUEUE_DEPTH
`else
`define BENCH_EXPECTED_QUEUE_DEPTH 32
`endif

module barataria_dmc_tb #(
  parameter int READ_BUFFER_DEPTH = `BENCH_EXPECTED_DEPTH,
  parameter int QUEUE_DEPTH = `BENCH_EXPECTED_QUEUE_DEPTH
);
  import dmc_tb_pkg::*;

  real period_ns;
  real pclk_offset_ns;
  real pclk_period_ns;
  int seed;
  string test;

  // set here and not at time 0 in the clock's process, where a random start value of 1 would give a negedge that
  // counts a cycle before the first edge
  logic clk_ck = 1'b0;
  logic clk_ck_stop;
  logic pclk;
  logic rst_n;
  logic presetn;
  longint cycle;

  // core ports
  logic        req_valid [4];
  logic        req_ready [4];
  logic [27:0] req_addr [4];
  logic        req_write [4];
  logic [3:0]  req_tag [4];
  logic        wr_valid [4];
  logic        wr_ready [4];
  logic [63:0] wr_data [4];
  logic [7:0]  wr_strb [4];
  logic        rd_valid [4];
  logic        rd_ready [4];
  logic [63:0] rd_data [4];
  logic [3:0]  rd_tag [4];
  logic        rd_last [4];

  // DFI
  logic [13:0] dfi_address;
  logic [2:0]  dfi_bank;
  logic        dfi_ras_n;
  logic        dfi_cas_n;
  logic        dfi_we_n;
  logic        dfi_cs_n;
  logic        dfi_cke;
  logic        dfi_odt;
  logic        dfi_wrdata_en;
  logic [31:0] dfi_wrdata;
  logic [3:0]  dfi_wrdata_mask;
  logic        dfi_rddata_en;
  logic [31:0] dfi_rddata;
  logic        dfi_rddata_valid;
  logic        dfi_init_start;
  logic        dfi_init_complete;
  logic        dfi_dram_clk_disable;

  // APB
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_clk;
  logic        scan_run;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic clk_q;
  logic fabric_phase;
  int fabric_offset;

  tb_config_t rules;
  logic odt_check;
  int read_offset_other;
  traffic_t traffic [4];
  logic bound_check;
  bound_terms_t bound_current;
  bound_terms_t bound_other;
  int read_buffer_depth;
  int queue_depth;
  tb_config_t grade;
  int init_limit;
  logic fabric_hold_mode;
  logic fabric_slip;
  longint high_since;

  logic in_reset;
  longint reset_edge;
  longint port_reset_edge;
  longint quiet_from_edge;
  logic dfi_ignore;
  logic watch_enable;
  logic watch_outputs;
  longint last_q_edge;

  logic phy_ready;
  longint phy_ready_cycle;
  int reads_at_offset;
  int reads_at_other_offset;
  int writes_with_odt;
  int writes_without_odt;
  longint dfi_commands;
  longint dfi_bursts;

  int fabric_failures;
  int phy_failures;
  int apb_failures;
  int reference_failures [4];
  int failures;
  int total_failures;
  longint watchdog_cycles;

  barataria_dmc `BENCH_DUT_PARAMETERS dut (
    .clk_ck               (clk_ck),
    .rst_n                (rst_n),
    .fabric_phase         (fabric_phase),
    .pclk                 (pclk),
    .presetn              (presetn),
    .core0_req_valid      (req_valid[0]),
    .core0_req_ready      (req_ready[0]),
    .core0_req_addr       (req_addr[0]),
    .core0_req_write      (req_write[0]),
    .core0_req_tag        (req_tag[0]),
    .core0_wr_valid       (wr_valid[0]),
    .core0_wr_ready       (wr_ready[0]),
    .core0_wr_data        (wr_data[0]),
    .core0_wr_strb        (wr_strb[0]),
    .core0_rd_valid       (rd_valid[0]),
    .core0_rd_ready       (rd_ready[0]),
    .core0_rd_data        (rd_data[0]),
    .core0_rd_tag         (rd_tag[0]),
    .core0_rd_last        (rd_last[0]),
    .core1_req_valid      (req_valid[1]),
    .core1_req_ready      (req_ready[1]),
    .core1_req_addr       (req_addr[1]),
    .core1_req_write      (req_write[1]),
    .core1_req_tag        (req_tag[1]),
    .core1_wr_valid       (wr_valid[1]),
    .core1_wr_ready       (wr_ready[1]),
    .core1_wr_data        (wr_data[1]),
    .core1_wr_strb        (wr_strb[1]),
    .core1_rd_valid       (rd_valid[1]),
    .core1_rd_ready       (rd_ready[1]),
    .core1_rd_data        (rd_data[1]),
    .core1_rd_tag         (rd_tag[1]),
    .core1_rd_last        (rd_last[1]),
    .core2_req_valid      (req_valid[2]),
    .core2_req_ready      (req_ready[2]),
    .core2_req_addr       (req_addr[2]),
    .core2_req_write      (req_write[2]),
    .core2_req_tag        (req_tag[2]),
    .core2_wr_valid       (wr_valid[2]),
    .core2_wr_ready       (wr_ready[2]),
    .core2_wr_data        (wr_data[2]),
    .core2_wr_strb        (wr_strb[2]),
    .core2_rd_valid       (rd_valid[2]),
    .core2_rd_ready       (rd_ready[2]),
    .core2_rd_data        (rd_data[2]),
    .core2_rd_tag         (rd_tag[2]),
    .core2_rd_last        (rd_last[2]),
    .core3_req_valid      (req_valid[3]),
    .core3_req_ready      (req_ready[3]),
    .core3_req_addr       (req_addr[3]),
    .core3_req_write      (req_write[3]),
    .core3_req_tag        (req_tag[3]),
    .core3_wr_valid       (wr_valid[3]),
    .core3_wr_ready       (wr_ready[3]),
    .core3_wr_data        (wr_data[3]),
    .core3_wr_strb        (wr_strb[3]),
    .core3_rd_valid       (rd_valid[3]),
    .core3_rd_ready       (rd_ready[3]),
    .core3_rd_data        (rd_data[3]),
    .core3_rd_tag         (rd_tag[3]),
    .core3_rd_last        (rd_last[3]),
    .dfi_address          (dfi_address),
    .dfi_bank             (dfi_bank),
    .dfi_ras_n            (dfi_ras_n),
    .dfi_cas_n            (dfi_cas_n),
    .dfi_we_n             (dfi_we_n),
    .dfi_cs_n             (dfi_cs_n),
    .dfi_cke              (dfi_cke),
    .dfi_odt              (dfi_odt),
    .dfi_wrdata_en        (dfi_wrdata_en),
    .dfi_wrdata           (dfi_wrdata),
    .dfi_wrdata_mask      (dfi_wrdata_mask),
    .dfi_rddata_en        (dfi_rddata_en),
    .dfi_rddata           (dfi_rddata),
    .dfi_rddata_valid     (dfi_rddata_valid),
    .dfi_init_start       (dfi_init_start),
    .dfi_init_complete    (dfi_init_complete),
    .dfi_dram_clk_disable (dfi_dram_clk_disable),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  dmc_tb_fabric #(
    .WATCH_BITS (4 * 72)
  ) u_fabric (
    .clk_ck       (clk_ck),
    .offset       (fabric_offset),
    .hold         (fabric_hold_mode && !rst_n),
    .slip         (fabric_slip),
    .watch_enable (watch_outputs),
    .watched      ({req_ready[0], wr_ready[0], rd_valid[0], rd_data[0], rd_tag[0], rd_last[0], 2'b00,
                    req_ready[1], wr_ready[1], rd_valid[1], rd_data[1], rd_tag[1], rd_last[1], 2'b00,
                    req_ready[2], wr_ready[2], rd_valid[2], rd_data[2], rd_tag[2], rd_last[2], 2'b00,
                    req_ready[3], wr_ready[3], rd_valid[3], rd_data[3], rd_tag[3], rd_last[3], 2'b00}),
    .clk_q        (clk_q),
    .fabric_phase (fabric_phase),
    .failures     (fabric_failures)
  );

  dmc_tb_phy u_phy (
    .clk_ck                (clk_ck),
    .cycle                 (cycle),
    .period_ns             (period_ns),
    .active                (watch_enable),
    .rules                 (rules),
    .odt_check             (odt_check),
    .read_offset_other     (read_offset_other),
    .rst_n                 (rst_n),
    .reset_edge            (reset_edge),
    .dfi_address           (dfi_address),
    .dfi_bank              (dfi_bank),
    .dfi_ras_n             (dfi_ras_n),
    .dfi_cas_n             (dfi_cas_n),
    .dfi_we_n              (dfi_we_n),
    .dfi_cs_n              (dfi_cs_n),
    .dfi_cke               (dfi_cke),
    .dfi_odt               (dfi_odt),
    .dfi_wrdata_en         (dfi_wrdata_en),
    .dfi_wrdata            (dfi_wrdata),
    .dfi_wrdata_mask       (dfi_wrdata_mask),
    .dfi_rddata_en         (dfi_rddata_en),
    .dfi_rddata            (dfi_rddata),
    .dfi_rddata_valid      (dfi_rddata_valid),
    .dfi_init_start        (dfi_init_start),
    .dfi_init_complete     (dfi_init_complete),
    .dfi_dram_clk_disable  (dfi_dram_clk_disable),
    .ready                 (phy_ready),
    .ready_cycle           (phy_ready_cycle),
    .reads_at_offset       (reads_at_offset),
    .reads_at_other_offset (reads_at_other_offset),
    .writes_with_odt       (writes_with_odt),
    .writes_without_odt    (writes_without_odt),
    .commands              (dfi_commands),
    .bursts                (dfi_bursts),
    .failures              (phy_failures)
  );

  logic apb_clock;

  // the APB follows the block's own pclk root, which scan_mode switches to scan_clk
  assign apb_clock = scan_mode ? scan_clk : pclk;

  dmc_tb_apb u_apb (
    .pclk        (apb_clock),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .failures    (apb_failures)
  );

  for (genvar c = 0; c < 4; c++) begin : gen_core
    dmc_tb_core #(.CORE(c)) u_core (
      .clk_ck (clk_ck), .clk_q (clk_q), .in_reset (in_reset), .settings (traffic[c]),
      .req_valid (req_valid[c]), .req_ready (req_ready[c]), .req_addr (req_addr[c]), .req_write (req_write[c]),
      .req_tag (req_tag[c]), .wr_valid (wr_valid[c]), .wr_ready (wr_ready[c]), .wr_data (wr_data[c]),
      .wr_strb (wr_strb[c]), .rd_valid (rd_valid[c]), .rd_ready (rd_ready[c]), .rd_data (rd_data[c]),
      .rd_tag (rd_tag[c]), .rd_last (rd_last[c])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : gen_reference
    dmc_tb_reference #(.CORE(c)) u_reference (
      .clk_ck          (clk_ck),
      .clk_q           (clk_q),
      .cycle           (cycle),
      .in_reset        (in_reset),
      .quiet_from_edge (quiet_from_edge),
      .reset_edge      (reset_edge),
      .port_reset_edge (port_reset_edge),
      .ready_cycle     (phy_ready_cycle),
      .dfi_ignore      (dfi_ignore),
      .bound_current   (bound_current),
      .bound_other     (bound_other),
      .bound_check     (bound_check),
      .read_buffer_depth (read_buffer_depth),
      .queue_depth     (queue_depth),
      .req_valid       (req_valid[c]),
      .req_ready       (req_ready[c]),
      .req_addr        (req_addr[c]),
      .req_write       (req_write[c]),
      .req_tag         (req_tag[c]),
      .wr_valid        (wr_valid[c]),
      .wr_ready        (wr_ready[c]),
      .wr_data         (wr_data[c]),
      .wr_strb         (wr_strb[c]),
      .rd_valid        (rd_valid[c]),
      .rd_ready        (rd_ready[c]),
      .rd_data         (rd_data[c]),
      .rd_tag          (rd_tag[c]),
      .rd_last         (rd_last[c]),
      .dfi_address     (dfi_address),
      .dfi_bank        (dfi_bank),
      .dfi_ras_n       (dfi_ras_n),
      .dfi_cas_n       (dfi_cas_n),
      .dfi_we_n        (dfi_we_n),
      .dfi_cs_n        (dfi_cs_n),
      .dfi_wrdata_en   (dfi_wrdata_en),
      .dfi_wrdata      (dfi_wrdata),
      .dfi_wrdata_mask (dfi_wrdata_mask),
      .failures        (reference_failures[c])
    );
  end


  assign total_failures = failures + fabric_failures + phy_failures + apb_failures + reference_failures[0]
                        + reference_failures[1] + reference_failures[2] + reference_failures[3];

  // clocks
  initial begin
    period_ns = 5.714;
    seed = 1;
    test = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    pclk_offset_ns = real'((seed * 7 + test.len() * 3) % 20) + 0.35;
    pclk_period_ns = pclk_period();
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    clk_ck_stop = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk_ck = clk_ck_stop ? 1'b0 : ~clk_ck;
    end
  end

  initial begin
    pclk = 1'b0;
    #1ns;
    #(pclk_offset_ns * 1ns);
    forever #(pclk_period_ns * 0.5ns) pclk = ~pclk;
  end

  // a time precision coarser than the bench's own would round the half periods, so the clocks are timed once
  initial begin
    realtime clk_ck_from;
    realtime pclk_from;
    fork
      begin
        repeat (2) @(posedge clk_ck);
        clk_ck_from = $realtime;
        repeat (10) @(posedge clk_ck);
        if ($realtime - clk_ck_from < 10.0 * period_ns - 0.01
            || $realtime - clk_ck_from > 10.0 * period_ns + 0.01)
          fail($sformatf("clk_ck runs at %0.4f ns, +period_ns gives %0.4f ns", ($realtime - clk_ck_from) / 10.0,
                         period_ns));
      end
      begin
        repeat (2) @(posedge pclk);
        pclk_from = $realtime;
        repeat (10) @(posedge pclk);
        if ($realtime - pclk_from < 10.0 * pclk_period_ns - 0.01
            || $realtime - pclk_from > 10.0 * pclk_period_ns + 0.01)
          fail($sformatf("pclk runs at %0.4f ns, the bench sets %0.4f ns", ($realtime - pclk_from) / 10.0,
                         pclk_period_ns));
      end
    join
  end

  // scan_clk at its 25 MHz, only while a test runs it
  initial begin
    scan_clk = 1'b0;
    scan_run = 1'b0;
    scan_mode = 1'b0;
    forever begin
      #20ns;
      scan_clk = scan_run ? ~scan_clk : 1'b0;
    end
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  initial
    cycle = -1;

  always @(negedge clk_ck)
    cycle++;

  // fabric side of reset, and the window in which the ports must be quiet
  assign in_reset = !rst_n;

  logic dfi_ignore_reset;

  initial begin
    dfi_ignore_reset = 1'b0;
    reset_edge = 0;
    port_reset_edge = 64'd1 << 40;
    quiet_from_edge = 64'd1 << 40;
    last_q_edge = 0;
    high_since = 0;
  end

  always @(posedge clk_q)
    last_q_edge = cycle + 1;

  // the ports' reset asserts on the first clk_q edge after the clk_ck reset, which asserts one edge after rst_n is
  // sampled low, and the ports' outputs are sampled low from the next clk_q edge on
  always @(posedge clk_ck) begin
    if (!rst_n && !dfi_ignore_reset) begin
      dfi_ignore_reset = 1'b1;
      reset_edge = cycle + 1;
      port_reset_edge = next_q_edge(reset_edge + 2);
      quiet_from_edge = port_reset_edge + 4;
      if (cycle < 0) begin
        port_reset_edge = 20;
        quiet_from_edge = 24;
      end
    end
    if (rst_n)
      dfi_ignore_reset = 1'b0;
    if (!rst_n)
      high_since = cycle + 1;
  end

  assign dfi_ignore = !rst_n || dfi_ignore_reset || phy_ready_cycle <= reset_edge;
  assign watch_outputs = watch_enable && rst_n && cycle - high_since > 64;

  function automatic longint next_q_edge(longint from);
    longint e;
    e = last_q_edge;
    while (e < from)
      e += 4;
    return e;
  endfunction

  // DFI trace for diagnosis, +trace_from=N +trace_to=M
  longint trace_from;
  longint trace_to;

  initial begin
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk_ck)
    if (trace_to >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst_n %b cs/ras/cas/we %b%b%b%b bank %0d address %04h cke %b odt %b clk_disable %b init_start %b complete %b wrdata_en %b rddata_en %b rddata_valid %b rddata %08h wrdata %08h fabric %0d",
               cycle, rst_n, dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_bank, dfi_address, dfi_cke, dfi_odt,
               dfi_dram_clk_disable, dfi_init_start, dfi_init_complete, dfi_wrdata_en, dfi_rddata_en,
               dfi_rddata_valid, dfi_rddata, dfi_wrdata, u_fabric.count);

  // DFI commands and request acceptances, kept for the directed spacing checks
  typedef struct {
    longint      cycle;
    logic [3:0]  command;
    logic [2:0]  bank;
    logic [13:0] address;
  } dfi_command_t;

  localparam logic [3:0] COMMAND_ACTIVATE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;

  dfi_command_t dfi_log [$];
  logic dfi_log_enable;
  longint last_accept [4];

  initial
    dfi_log_enable = 1'b0;

  always @(posedge clk_ck)
    if (dfi_log_enable && rst_n && dfi_cs_n === 1'b0 && {dfi_ras_n, dfi_cas_n, dfi_we_n} !== 3'b111) begin
      dfi_command_t entry;
      entry.cycle = cycle;
      entry.command = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
      entry.bank = dfi_bank;
      entry.address = dfi_address;
      dfi_log.push_back(entry);
    end

  always @(posedge clk_q)
    for (int c = 0; c < 4; c++)
      if (rst_n && req_valid[c] && req_ready[c] === 1'b1)
        last_accept[c] = cycle + 1;

  // with T_RDDATA_EN and the PHY's latency adding up to 28, a read holds one of the read path's 8 places of reads
  // in flight for 32 cycles, so a READ registered exactly 32 cycles after the eighth READ before it takes the place
  // that completes in the same cycle. The places are taken in turn from reset, so the READ count names them.
  longint read_cycles [8];
  longint reads_since_reset;
  logic [7:0] flight_full_places;

  initial begin
    reads_since_reset = 0;
    flight_full_places = '0;
  end

  always @(posedge clk_ck)
    if (!rst_n) begin
      reads_since_reset = 0;
    end else if (dfi_cs_n === 1'b0 && {dfi_ras_n, dfi_cas_n, dfi_we_n} === 3'b101) begin
      if (reads_since_reset >= 8 && read_cycles[reads_since_reset % 8] == cycle - 32
          && rules.t_rddata_en + u_phy.read_latency == 28)
        flight_full_places[reads_since_reset % 8] = 1'b1;
      read_cycles[reads_since_reset % 8] = cycle;
      reads_since_reset++;
    end

  // one core's port while it fills a bank queue: requests taken, and those taken before and after the first refusal
  logic fill_watch;
  int fill_core;
  int fill_taken;
  int fill_refusals;
  int fill_taken_at_refusal;
  int fill_taken_after_refusal;

  initial
    fill_watch = 1'b0;

  always @(posedge clk_q)
    if (fill_watch && rst_n && req_valid[fill_core]) begin
      if (req_ready[fill_core] === 1'b1) begin
        fill_taken++;
        if (fill_refusals != 0)
          fill_taken_after_refusal++;
      end else begin
        if (fill_refusals == 0)
          fill_taken_at_refusal = fill_taken;
        fill_refusals++;
      end
    end

  task automatic start_fill_watch(int core);
    fill_core = core;
    fill_taken = 0;
    fill_refusals = 0;
    fill_taken_at_refusal = -1;
    fill_taken_after_refusal = 0;
    fill_watch = 1'b1;
  endtask

  // while every core has reads and writes waiting, phases alternate, so the CAS commands between two of the other
  // type form one phase, in which each core has its quota
  logic quota_check;
  logic group_write;
  int group_count [4];
  int group_most;

  initial begin
    quota_check = 1'b0;
    group_write = 1'b0;
    group_most = 0;
    for (int c = 0; c < 4; c++)
      group_count[c] = 0;
  end

  always @(posedge clk_ck)
    if (quota_check && !dfi_cs_n && !dfi_cas_n && dfi_ras_n) begin
      int core;
      int quota;
      core = int'(dfi_bank[2:1]);
      if (dfi_we_n == group_write)
        for (int c = 0; c < 4; c++)
          group_count[c] = 0;
      group_write = !dfi_we_n;
      group_count[core]++;
      quota = group_write ? rules.write_quota : rules.read_quota;
      if (group_count[core] > group_most)
        group_most = group_count[core];
      if (group_count[core] > quota)
        fail($sformatf("core %0d has %0d %ss in one phase, quota %0d", core, group_count[core],
                       group_write ? "WRITE" : "READ", quota));
    end

  // WRITEs only in cycles that end on a clk_h edge
  always @(posedge clk_ck)
    if (watch_outputs && !dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} == 3'b100 && !u_fabric.count[0])
      fail("WRITE in a cycle that does not end on a clk_h edge");

  // apb_pready low while presetn holds the register file
  always @(posedge pclk)
    if (!presetn && !scan_mode && watch_enable && apb_pready !== 1'b0)
      fail("apb_pready high while presetn is low");

  // STATUS reads judged against the references' ADDRESS_ERROR
  realtime apb_edge_time [4];
  longint apb_edges;
  longint apb_reset_edge;
  longint apb_release_edge;
  longint setup_edge;
  realtime sample_from;
  realtime sample_to;
  logic setup_stalled;
  int status_reads;
  logic [3:0] last_address_error;

  initial begin
    apb_edges = 0;
    apb_reset_edge = 0;
    apb_release_edge = 64'd1 << 40;
    setup_edge = 0;
    setup_stalled = 1'b0;
    status_reads = 0;
    last_address_error = '0;
  end

  // rst_p_n releases on the second pclk edge after presetn rises, and scan_mode masks presetn
  always @(negedge presetn)
    if (!scan_mode) begin
      apb_reset_edge = apb_edges;
      apb_release_edge = 64'd1 << 40;
    end

  always @(posedge presetn)
    if (!scan_mode)
      apb_release_edge = apb_edges + 2;

  always @(posedge apb_clock) begin
    apb_edges++;
    apb_edge_time[apb_edges % 4] = $realtime;
    if (apb_psel && !apb_penable) begin
      setup_edge = apb_edges - 1;
      sample_from = apb_edge_time[(apb_edges - 3) % 4];
      sample_to = apb_edge_time[(apb_edges - 1) % 4];
      setup_stalled = 1'b0;
    end else if (apb_psel && apb_penable && apb_pready !== 1'b1) begin
      setup_stalled = 1'b1;
    end else if (apb_psel && apb_penable && !apb_pwrite && apb_paddr == ADDRESS_STATUS) begin
      check_status_read(apb_prdata);
    end
    if (!scan_mode && apb_psel && apb_penable && apb_pready === 1'b1) begin
      if (apb_pwrite && apb_paddr == ADDRESS_COMMIT)
        commit_phases[pclk_phase()] = 1'b1;
      if (!apb_pwrite && apb_paddr == ADDRESS_STATUS)
        status_phases[pclk_phase()] = 1'b1;
    end
  end

  // where the pclk edges that end COMMIT writes and STATUS reads fall in the clk_ck cycle, in tenths
  realtime clk_ck_edge_time;
  logic [9:0] commit_phases;
  logic [9:0] status_phases;

  initial begin
    clk_ck_edge_time = 0;
    commit_phases = '0;
    status_phases = '0;
  end

  always @(posedge clk_ck)
    clk_ck_edge_time = $realtime;

  function automatic int pclk_phase();
    return $rtoi(10.0 * ($realtime - clk_ck_edge_time) / period_ns) % 10;
  endfunction

  function automatic int address_error_between(int core, realtime from, realtime to);
    case (core)
      0: return gen_reference[0].u_reference.address_error_between(from, to);
      1: return gen_reference[1].u_reference.address_error_between(from, to);
      2: return gen_reference[2].u_reference.address_error_between(from, to);
      default: return gen_reference[3].u_reference.address_error_between(from, to);
    endcase
  endfunction

  function automatic int address_error_now(int core);
    case (core)
      0: return gen_reference[0].u_reference.address_error;
      1: return gen_reference[1].u_reference.address_error;
      2: return gen_reference[2].u_reference.address_error;
      default: return gen_reference[3].u_reference.address_error;
    endcase
  endfunction

  // a bit that held one value from the second pclk edge before the setup cycle to the start of that cycle must read
  // so, and every status bit reads 0 in a read that presetn stalls or that starts before the synchronisers refill
  task automatic check_status_read(logic [31:0] value);
    if (setup_stalled || (setup_edge > apb_reset_edge && setup_edge < apb_release_edge + 2)) begin
      if (value[1:0] !== 2'b00 || value[19:16] !== 4'd0)
        fail($sformatf("STATUS 0x%08h in a read set up or stalled before the synchronisers refill after presetn, expected 0 in every status bit",
                       value));
      return;
    end
    if (setup_edge < apb_release_edge + 2)
      return;
    status_reads++;
    last_address_error = value[19:16];
    for (int core = 0; core < 4; core++) begin
      int expected;
      expected = address_error_between(core, sample_from, sample_to);
      if (expected >= 0 && value[16 + core] !== 1'(expected))
        fail($sformatf("STATUS 0x%08h has ADDRESS_ERROR[%0d] %b, the requests of core %0d give %0d", value, core,
                       value[16 + core], core, expected));
    end
  endtask

  // early stop and watchdog; +keep_going runs on after a failure, for diagnosis
  initial begin
    failures = 0;
    if ($test$plusargs("keep_going"))
      wait (0);
    wait (total_failures > 0);
    repeat (200) @(posedge clk_ck);
    $display("BENCH FAIL %0d failures, test %s stopped at cycle %0d", total_failures, test, cycle);
    $finish;
  end

  always @(posedge clk_ck)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test, cycle);
      $finish;
    end

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_ck);
  endtask

  // rst_n changes 1 ns after an edge, so that it is first sampled on an edge that lies position edges after a clk_q
  // edge of the fabric (0 is a clk_q edge itself)
  task automatic drive_reset(logic value, int position);
    forever begin
      @(posedge clk_ck);
      #1ns;
      if (fabric_hold_mode && !rst_n)
        break;
      if ((int'(u_fabric.count) + 1) % 4 == position)
        break;
    end
    rst_n = value;
  endtask

  // the six configuration registers, with the bits that they hold
  function automatic logic [11:0] config_address(int i);
    case (i)
      0: return ADDRESS_CONTROL;
      1: return ADDRESS_TIMING0;
      2: return ADDRESS_TIMING1;
      3: return ADDRESS_REFRESH;
      4: return ADDRESS_PHASE;
      default: return ADDRESS_DFI;
    endcase
  endfunction

  function automatic logic [31:0] config_word(tb_config_t c, int i);
    case (i)
      0: return control_word(c);
      1: return timing0_word(c);
      2: return timing1_word(c);
      3: return refresh_word(c);
      4: return phase_word(c);
      default: return dfi_word(c);
    endcase
  endfunction

  function automatic logic [31:0] config_mask(int i);
    case (i)
      0: return 32'h0000_0003;
      1: return 32'h0f3f_1fff;
      2: return 32'h070f_ff3f;
      3: return 32'h07ff_00ff;
      4: return 32'h00ff_ffff;
      default: return 32'h0000_000f;
    endcase
  endfunction

  task automatic access_config(tb_config_t c, logic check);
    for (int i = 0; i < 6; i++)
      u_apb.post(!check, config_address(i), config_word(c, i), check, config_mask(i));
    wait (u_apb.completed == u_apb.issued);
  endtask

  task automatic write_config(tb_config_t c);
    access_config(c, 1'b0);
  endtask

  task automatic check_config(tb_config_t c);
    access_config(c, 1'b1);
  endtask

  task automatic read_config(output tb_config_t c);
    logic [31:0] words [6];
    for (int i = 0; i < 6; i++)
      u_apb.read(config_address(i), words[i]);
    c = config_from_words(words);
  endtask

  // values that presetn alone can commit into a running controller must meet the device's rules at this period,
  // above 85 C too
  task automatic check_legal(tb_config_t c, string what);
    string broken;
    broken = illegal_fields_hot(c, period_ps(period_ns));
    if (broken.len() != 0)
      fail($sformatf("%s break the device's rules at %0.3f ns: %s", what, period_ns, broken));
  endtask

  task automatic commit();
    logic [31:0] value;
    int polls;
    u_apb.write(ADDRESS_COMMIT, 32'd1);
    polls = 0;
    do begin
      u_apb.read(ADDRESS_COMMIT, value);
      polls++;
    end while (value[0] && polls < 50);
    if (value[0])
      fail("COMMIT.REQUEST still set after 50 polls");
  endtask

  // until COMMIT reads back clear the block may run either configuration, so a commit with traffic running is
  // judged by the shorter spacing of the two and, where they differ, by either read offset and without the ODT check
  task automatic judge_either(tb_config_t stored);
    if (stored.odt_enable != rules.odt_enable)
      odt_check = 1'b0;
    if (stored.t_rddata_en != rules.t_rddata_en)
      read_offset_other = stored.t_rddata_en;
    rules = either_config(rules, stored);
  endtask

  task automatic configure(tb_config_t c);
    tb_config_t stored;
    stored = clamp_config(c);
    write_config(c);
    check_config(stored);
    judge_either(stored);
    commit();
    rules = stored;
    odt_check = 1'b1;
    read_offset_other = -1;
    bound_current = bound_terms(stored, read_buffer_depth, u_phy.read_latency);
    bound_other = bound_current;
  endtask

  function automatic tb_config_t either_config(tb_config_t a, tb_config_t b);
    tb_config_t r;
    r = a;
    r.t_rcd = a.t_rcd < b.t_rcd ? a.t_rcd : b.t_rcd;
    r.t_rp = a.t_rp < b.t_rp ? a.t_rp : b.t_rp;
    r.t_ras = a.t_ras < b.t_ras ? a.t_ras : b.t_ras;
    r.t_rc = a.t_rc < b.t_rc ? a.t_rc : b.t_rc;
    r.t_rrd = a.t_rrd < b.t_rrd ? a.t_rrd : b.t_rrd;
    r.t_faw = a.t_faw < b.t_faw ? a.t_faw : b.t_faw;
    r.t_wr = a.t_wr < b.t_wr ? a.t_wr : b.t_wr;
    r.t_wtr = a.t_wtr < b.t_wtr ? a.t_wtr : b.t_wtr;
    r.t_rtp = a.t_rtp < b.t_rtp ? a.t_rtp : b.t_rtp;
    r.cas_latency = a.cas_latency < b.cas_latency ? a.cas_latency : b.cas_latency;
    r.t_rfc = a.t_rfc < b.t_rfc ? a.t_rfc : b.t_rfc;
    r.t_refi = a.t_refi > b.t_refi ? a.t_refi : b.t_refi;
    r.odt_enable = a.odt_enable & b.odt_enable;
    return r;
  endfunction

  task automatic wait_ready(int limit);
    longint start;
    logic [31:0] status;
    start = cycle;
    while (!(phy_ready && phy_ready_cycle > reset_edge) && cycle - start < limit)
      @(posedge clk_ck);
    if (!(phy_ready && phy_ready_cycle > reset_edge))
      fail($sformatf("initialisation not complete after %0d cycles", limit));
    wait_cycles(16);
    u_apb.read(ADDRESS_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("STATUS 0x%08h after initialisation, expected INIT_DONE and no PHASE_ERROR", status));
  endtask

  task automatic check_status_after_reset();
    logic [31:0] status;
    u_apb.read(ADDRESS_STATUS, status);
    if (status[15:8] !== {4'($clog2(queue_depth)), 4'(read_buffer_depth)} || status[1:0] !== 2'b00)
      fail($sformatf("STATUS 0x%08h after reset, expected depth %0d, queue depth %0d, no phase error, init not done",
                     status, read_buffer_depth, queue_depth));
  endtask

  task automatic power_up(tb_config_t c, int release_position, logic hold, int offset);
    logic [31:0] status;
    tb_config_t held;
    fabric_hold_mode = hold;
    fabric_offset = offset;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(12);
    presetn = 1'b1;
    wait_cycles(8);
    watch_enable = 1'b1;
    drive_reset(1'b1, release_position);
    u_apb.read(ADDRESS_STATUS, status);
    if (int'(status[11:8]) != read_buffer_depth)
      fail($sformatf("STATUS gives read buffer depth %0d, the bench expects %0d", status[11:8], read_buffer_depth));
    if (longint'(1) << int'(status[15:12]) != queue_depth)
      fail($sformatf("STATUS gives queue depth %0d, the bench expects %0d", longint'(1) << int'(status[15:12]),
                     queue_depth));
    check_status_after_reset();
    check_config(reset_config());
    read_config(held);
    check_legal(held, "register reset values");
    configure(c);
    wait_ready(init_limit);
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < 4; c++)
      traffic[c].mode = MODE_IDLE;
  endtask

  task automatic random_traffic(int core);
    traffic[core] = idle_traffic();
    traffic[core].mode = MODE_RANDOM;
    traffic[core].row_base = core * 8;
  endtask

  function automatic logic all_idle();
    return gen_reference[0].u_reference.idle() && gen_reference[1].u_reference.idle()
        && gen_reference[2].u_reference.idle() && gen_reference[3].u_reference.idle()
        && gen_core[0].u_core.idle() && gen_core[1].u_core.idle() && gen_core[2].u_core.idle() && gen_core[3].u_core.idle();
  endfunction

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    wait_cycles(64);
    while (cycle - start < limit && !all_idle())
      wait_cycles(16);
    wait_cycles(64);
    gen_reference[0].u_reference.check_idle();
    gen_reference[1].u_reference.check_idle();
    gen_reference[2].u_reference.check_idle();
    gen_reference[3].u_reference.check_idle();
    if (!all_idle())
      fail($sformatf("traffic not drained within %0d cycles", limit));
  endtask

  task automatic push(int core, logic write, logic [27:0] address, logic [3:0] tag, logic [127:0] data,
                      logic [15:0] strobe, int gap, int beat_delay, int beat_gap);
    case (core)
      0: gen_core[0].u_core.push(write, address, tag, data, strobe, gap, beat_delay, beat_gap);
      1: gen_core[1].u_core.push(write, address, tag, data, strobe, gap, beat_delay, beat_gap);
      2: gen_core[2].u_core.push(write, address, tag, data, strobe, gap, beat_delay, beat_gap);
      default: gen_core[3].u_core.push(write, address, tag, data, strobe, gap, beat_delay, beat_gap);
    endcase
  endtask

  function automatic logic [127:0] random_burst();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int core_count(int core, string name);
    case (core)
      0: return name == "deepest" ? gen_reference[0].u_reference.deepest_bank
                : name == "reserved" ? gen_reference[0].u_reference.most_reserved : int'(gen_reference[0].u_reference.reads_done);
      1: return name == "deepest" ? gen_reference[1].u_reference.deepest_bank
                : name == "reserved" ? gen_reference[1].u_reference.most_reserved : int'(gen_reference[1].u_reference.reads_done);
      2: return name == "deepest" ? gen_reference[2].u_reference.deepest_bank
                : name == "reserved" ? gen_reference[2].u_reference.most_reserved : int'(gen_reference[2].u_reference.reads_done);
      default: return name == "deepest" ? gen_reference[3].u_reference.deepest_bank
                : name == "reserved" ? gen_reference[3].u_reference.most_reserved : int'(gen_reference[3].u_reference.reads_done);
    endcase
  endfunction

  // requests of one bank accepted at the port and not yet issued
  function automatic int bank_pending(int core, logic bank);
    case (core)
      0: return gen_reference[0].u_reference.pending(bank);
      1: return gen_reference[1].u_reference.pending(bank);
      2: return gen_reference[2].u_reference.pending(bank);
      default: return gen_reference[3].u_reference.pending(bank);
    endcase
  endfunction

  // cycles taken and bound of the last read checked behind exactly this many reads, or -1 where none was
  function automatic longint position_took(int core, int reads, logic want_bound);
    longint took [int];
    longint bound [int];
    case (core)
      0: begin
        took = gen_reference[0].u_reference.position_took;
        bound = gen_reference[0].u_reference.position_bound;
      end
      1: begin
        took = gen_reference[1].u_reference.position_took;
        bound = gen_reference[1].u_reference.position_bound;
      end
      2: begin
        took = gen_reference[2].u_reference.position_took;
        bound = gen_reference[2].u_reference.position_bound;
      end
      default: begin
        took = gen_reference[3].u_reference.position_took;
        bound = gen_reference[3].u_reference.position_bound;
      end
    endcase
    if (!took.exists(reads))
      return -1;
    return want_bound ? bound[reads] : took[reads];
  endfunction

  function automatic logic core_idle(int core);
    case (core)
      0: return gen_core[0].u_core.idle();
      1: return gen_core[1].u_core.idle();
      2: return gen_core[2].u_core.idle();
      default: return gen_core[3].u_core.idle();
    endcase
  endfunction

  task automatic report_core(int core, longint reads, longint writes, longint reads_checked, longint writes_checked,
                             longint worst_read, longint worst_write, longint read_margin, longint write_margin);
    $display("core %0d: %0d reads, %0d writes, %0d and %0d checked against the bound, longest %0d and %0d cycles, least margin %0d and %0d",
             core, reads, writes, reads_checked, writes_checked, worst_read, worst_write, read_margin, write_margin);
    if (read_margin == 1000000 && write_margin == 1000000)
      $display("core %0d: no request checked against the bound", core);
  endtask

  task automatic finish_test();
    logic [31:0] status;
    // spacing ends in scan mode, where the reset registers have sampled rst_n low, and has read STATUS there
    if (test != "spacing")
      u_apb.read(ADDRESS_STATUS, status);
    $display("%0d STATUS reads judged in ADDRESS_ERROR, the last with %b", status_reads, last_address_error);
    $display("pclk at %0.3f ns: COMMIT writes end in %0d (%b) and STATUS reads in %0d (%b) of 10 tenths of the clk_ck cycle",
             pclk_period_ns, $countones(commit_phases), commit_phases, $countones(status_phases), status_phases);
    report_core(0, gen_reference[0].u_reference.reads_done, gen_reference[0].u_reference.writes_done,
                gen_reference[0].u_reference.reads_checked, gen_reference[0].u_reference.writes_checked,
                gen_reference[0].u_reference.worst_read, gen_reference[0].u_reference.worst_write,
                gen_reference[0].u_reference.worst_read_margin, gen_reference[0].u_reference.worst_write_margin);
    report_core(1, gen_reference[1].u_reference.reads_done, gen_reference[1].u_reference.writes_done,
                gen_reference[1].u_reference.reads_checked, gen_reference[1].u_reference.writes_checked,
                gen_reference[1].u_reference.worst_read, gen_reference[1].u_reference.worst_write,
                gen_reference[1].u_reference.worst_read_margin, gen_reference[1].u_reference.worst_write_margin);
    report_core(2, gen_reference[2].u_reference.reads_done, gen_reference[2].u_reference.writes_done,
                gen_reference[2].u_reference.reads_checked, gen_reference[2].u_reference.writes_checked,
                gen_reference[2].u_reference.worst_read, gen_reference[2].u_reference.worst_write,
                gen_reference[2].u_reference.worst_read_margin, gen_reference[2].u_reference.worst_write_margin);
    report_core(3, gen_reference[3].u_reference.reads_done, gen_reference[3].u_reference.writes_done,
                gen_reference[3].u_reference.reads_checked, gen_reference[3].u_reference.writes_checked,
                gen_reference[3].u_reference.worst_read, gen_reference[3].u_reference.worst_write,
                gen_reference[3].u_reference.worst_read_margin, gen_reference[3].u_reference.worst_write_margin);
    $display("refresh pace: %0d REFRESHes judged, least margin %0d cycles", u_phy.u_device.pace_judged,
             u_phy.u_device.pace_margin);
    $display("test %s: %0d cycles, %0d DFI commands, %0d bursts", test, cycle, dfi_commands, dfi_bursts);
    if (total_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in test %s", total_failures, test);
    $finish;
  endtask

  // the fabric's divider is held in reset with rst_n at this count, which sets its first clk_q edge 3, 2, 1 or 4
  // cycles after the release
  function automatic int power_up_offset();
    case (test)
      "workload": return 0;
      "rotation": return 1;
      "bank_starve": return 2;
      "apb_reset": return 3;
      "reset": return seed % 2 == 1 ? 2 : 3;
      "spacing": return 1;
      "address_error": return 2;
      "drain_odt": return 1;
      default: return 0;
    endcase
  endfunction

  // pclk drifts against clk_ck in most runs, so that the crossings between them are met at every phase also where
  // 20 ns is a whole number of clk_ck periods
  function automatic real pclk_period();
    case (test)
      "random": return seed % 2 == 1 ? 20.04 : 19.97;
      "rotation": return 20.02;
      "ordering": return 19.95;
      "bank_starve": return 20.01;
      "reset": return seed % 2 == 1 ? 20.03 : 19.96;
      "apb_reset": return 20.017;
      "limits": return 19.99;
      "address_error": return 20.013;
      "presetn_commit": return 19.986;
      "presetn_setup": return 20.006;
      "commit_odt": return 20.009;
      default: return 20.0;
    endcase
  endfunction

  // the configuration each test starts from
  function automatic tb_config_t power_up_config();
    tb_config_t c;
    c = enabled_grade();
    case (test)
      "random": begin
        c.read_quota = 1 + $urandom_range(7);
        c.write_quota = 1 + $urandom_range(7);
        c.read_timer = 16 + $urandom_range(112);
        c.write_timer = 16 + $urandom_range(112);
        c.t_rcd += $urandom_range(3);
        c.t_rp += $urandom_range(3);
        c.t_rrd += $urandom_range(3);
        c.t_faw += $urandom_range(10);
        c.odt_enable = $urandom_range(1);
        c.cas_latency = 3 + $urandom_range(2);
        c.t_rddata_en = 1 + $urandom_range(6);
      end
      "rotation": begin
        c.read_quota = 8;
        c.write_quota = 8;
        c.read_timer = 16;
        c.write_timer = 16;
      end
      "limits": begin
        c.t_rcd = 15;
        c.t_rp = 15;
        c.t_ras = 31;
        c.t_rc = 63;
        c.t_rrd = 15;
        c.t_faw = 63;
        c.t_wr = 15;
        c.t_wtr = 15;
        c.t_rtp = 15;
        c.cas_latency = 5;
        c.t_rfc = 255;
        // the range's upper end where the grade allows it, else the grade's own value
        c.t_refi = grade.t_refi;
        c.read_quota = 8;
        c.write_quota = 8;
        c.read_timer = 255;
        c.write_timer = 255;
        c.t_rddata_en = 15;
      end
      "presetn_commit": begin
        c.cas_latency = 5;
        c.t_rddata_en = 15;
      end
      "drain_odt":
        c.odt_enable = 0;
      "commit_odt": begin
        c.odt_enable = 0;
        c.read_quota = 1;
        c.write_quota = 8;
      end
      default:
        ;
    endcase
    return c;
  endfunction

  function automatic tb_config_t enabled_grade();
    tb_config_t c;
    c = grade;
    c.enable = 1;
    return c;
  endfunction

  // the timing values of the run's grade, which +t_ras=N and the like replace for diagnosis
  task automatic set_grade();
    grade = grade_config(period_ps(period_ns));
    void'($value$plusargs("t_rcd=%d", grade.t_rcd));
    void'($value$plusargs("t_rp=%d", grade.t_rp));
    void'($value$plusargs("t_ras=%d", grade.t_ras));
    void'($value$plusargs("t_rc=%d", grade.t_rc));
    void'($value$plusargs("t_rrd=%d", grade.t_rrd));
    void'($value$plusargs("t_faw=%d", grade.t_faw));
    void'($value$plusargs("t_wr=%d", grade.t_wr));
    void'($value$plusargs("t_wtr=%d", grade.t_wtr));
    void'($value$plusargs("t_rtp=%d", grade.t_rtp));
    void'($value$plusargs("t_rfc=%d", grade.t_rfc));
    void'($value$plusargs("t_refi=%d", grade.t_refi));

    // the block's own waits are counted for 5.0 ns, the device's grow at a shorter period; 2,000 cycles more cover
    // the PHY handshake, the DLL wait, the mode register writes and two refreshes
    init_limit = max2(INIT_POWER_UP_CYCLES, cycles_for(DEVICE_POWER_UP, period_ps(period_ns)))
               + max2(INIT_CKE_CYCLES, cycles_for(DEVICE_CKE_WAIT, period_ps(period_ns))) + 2000;
  endtask

  // tests
  initial begin
    rules = reset_config();
    odt_check = 1'b1;
    read_offset_other = -1;
    bound_check = 1'b1;
    read_buffer_depth = READ_BUFFER_DEPTH;
    queue_depth = QUEUE_DEPTH;
    bound_current = bound_terms(rules, read_buffer_depth, u_phy.READ_LATENCY);
    bound_other = bound_current;
    fabric_offset = 0;
    fabric_hold_mode = 1'b0;
    fabric_slip = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    watch_enable = 1'b0;
    for (int c = 0; c < 4; c++)
      traffic[c] = idle_traffic();
    #1ns;
    if (READ_BUFFER_DEPTH < 4 || READ_BUFFER_DEPTH > 12)
      fail($sformatf("READ_BUFFER_DEPTH %0d is outside the specified 4 to 12", READ_BUFFER_DEPTH));
    if (QUEUE_DEPTH != 32 && QUEUE_DEPTH != 64)
      fail($sformatf("QUEUE_DEPTH %0d is neither 32 nor 64", QUEUE_DEPTH));
    check_worked_example();
    set_grade();

    // each initialisation, and the rest of the run with margin
    case (test)
      "reset": watchdog_cycles = 5 * init_limit + 40000;
      "spacing": watchdog_cycles = 2 * init_limit + 40000;
      "apb_reset": watchdog_cycles = init_limit + 105000;
      "address_error": watchdog_cycles = 7 * init_limit + 60000;
      "limits": watchdog_cycles = init_limit + 115000;
      "bank_starve": watchdog_cycles = 6 * init_limit + 75000;
      "drain_phase": watchdog_cycles = 5 * init_limit + 40000;
      "drain_odt": watchdog_cycles = 6 * init_limit + 40000;
      default: watchdog_cycles = init_limit + 45000;
    endcase
    power_up(power_up_config(), seed % 4, test != "random" && test != "ordering", power_up_offset());

    // Sign-off takes twelve runs at most, so the tests of a write held through presetn, of a write set up as presetn
    // ends, of the drain after rst_n and of a commit that sets ODT_ENABLE also follow the test of another run, besides
    // running alone.
    case (test)
      "workload": test_workload();
      "random": test_random();
      "rotation": test_rotation();
      "ordering": test_ordering();
      "bank_starve": begin
        test_bank_starve();
        test_drain_odt();
      end
      "reset": test_reset();
      "apb_reset": begin
        test_apb_reset();
        test_presetn_commit();
        test_presetn_setup();
      end
      "limits": begin
        test_limits();
        test_commit_odt();
      end
      "spacing": test_spacing();
      "address_error": begin
        test_address_error();
        test_drain_phase();
      end
      "presetn_commit": test_presetn_commit();
      "presetn_setup": test_presetn_setup();
      "drain_phase": test_drain_phase();
      "drain_odt": test_drain_odt();
      "commit_odt": test_commit_odt();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

  task automatic test_workload();
    longint start_cycle;
    longint start_bursts;
    longint bursts;
    realtime start_time;
    for (int i = 0; i < 4; i++)
      traffic[i].mode = MODE_WORKLOAD;
    wait_cycles(3000);
    start_cycle = cycle;
    start_bursts = dfi_bursts;
    start_time = $realtime;
    quota_check = 1'b1;
    wait_cycles(20000);
    quota_check = 1'b0;
    $display("at most %0d CAS commands of one core in one phase", group_most);
    bursts = dfi_bursts - start_bursts;
    $display("FIGURE bursts_per_kcycle %0d", bursts * 1000 / (cycle - start_cycle));
    $display("FIGURE workload_start_ns %0d", longint'(start_time / 1ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    stop_traffic();
    wait_idle(20000);
  endtask

  task automatic test_random();
    for (int i = 0; i < 4; i++) begin
      random_traffic(i);
      traffic[i].request_percent = 30 + $urandom_range(70);
      traffic[i].write_percent = 20 + $urandom_range(60);
      traffic[i].row_count = 2 + $urandom_range(6);
      traffic[i].beat_delay_max = $urandom_range(3);
    end
    wait_cycles(25000);
    stop_traffic();
    wait_idle(20000);
  endtask

  // DR-1: quotas of 8 and phase timers of 16, every core saturating
  task automatic test_rotation();
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(25000);
    stop_traffic();
    wait_idle(20000);
  endtask

  // DR-2: store then load to one address in consecutive clk_q cycles, and reads between a write request and its
  // second beat
  task automatic test_ordering();
    // write, address (0 for a, 1 for b, 2 for the other bank), full strobe, beat delay, beat gap
    int steps [13][5] = '{'{1, 0, 1, 0, 0}, '{0, 0, 0, 0, 0}, '{1, 0, 0, 3, 4}, '{0, 1, 0, 0, 0}, '{0, 0, 0, 0, 0},
                          '{1, 1, 0, 5, 2}, '{0, 2, 0, 0, 0}, '{1, 1, 0, 0, 0}, '{1, 1, 0, 1, 1}, '{0, 1, 0, 0, 0},
                          '{0, 0, 0, 0, 0}, '{1, 0, 0, 0, 0}, '{0, 0, 0, 0, 0}};
    for (int round = 0; round < 24; round++) begin
      for (int core = 0; core < 4; core++) begin
        logic bank;
        logic [27:0] address [3];
        bank = 1'($urandom_range(1));
        address[0] = core_address(core, bank, core * 4 + $urandom_range(1), $urandom_range(3));
        address[1] = core_address(core, bank, core * 4 + $urandom_range(1), 4 + $urandom_range(3));
        address[2] = core_address(core, !bank, core * 4 + 2, $urandom_range(7));
        traffic[core].mode = MODE_SCRIPT;
        for (int i = 0; i < 13; i++)
          push(core, steps[i][0] != 0, address[steps[i][1]], 4'(round + i), random_burst(),
               steps[i][2] != 0 ? 16'hffff : 16'($urandom), 0, steps[i][3] + (i == 0 ? round % 4 : 0),
               steps[i][4] + (i == 0 ? round % 4 : 0));
      end
      wait_cycles(200);
    end
    wait_idle(20000);

    every_write_slot();
  endtask

  // every slot of both banks of every core holds a write while all of them are taken, so that the writes' data fill
  // every word of each write-data SRAM pair at once and each bank's tail index wraps. A read at the head of each bank,
  // held there by a full read buffer, keeps the writes behind it in their slots. The read's own slot is not known,
  // so a second round moves it on by one slot and gives a write the slot that the read took in the first round.
  task automatic every_write_slot();
    longint start;
    for (int round = 0; round < 2; round++) begin
      for (int core = 0; core < 4; core++) begin
        traffic[core] = idle_traffic();
        traffic[core].mode = MODE_SCRIPT;
        if (round == 1)
          for (int bank = 0; bank < 2; bank++)
            push(core, 1'b1, core_address(core, bank == 1, 90 + core, 127), 4'd15, random_burst(), 16'hffff, 0, 0,
                 0);
      end
      wait_idle(4000);

      // the read buffers fill and stay full
      for (int core = 0; core < 4; core++) begin
        traffic[core].rd_ready_percent = 0;
        for (int i = 0; i < read_buffer_depth; i++)
          push(core, 1'b0, core_address(core, i % 2 == 1, 90 + core, 64 + i), 4'(i), '0, '0, 0, 0, 0);
      end
      start = cycle;
      while (!all_cores_waiting(0) && cycle - start < 4000)
        wait_cycles(4);
      if (!all_cores_waiting(0))
        fail("reads not issued into free read buffers");
      wait_cycles(64);

      for (int core = 0; core < 4; core++) begin
        push(core, 1'b0, core_address(core, 1'b0, 90 + core, 0), 4'd0, '0, '0, 0, 0, 0);
        push(core, 1'b0, core_address(core, 1'b1, 90 + core, 0), 4'd0, '0, '0, 0, 0, 0);
        for (int i = 1; i < queue_depth; i++)
          for (int bank = 0; bank < 2; bank++)
            push(core, 1'b1, core_address(core, bank == 1, 90 + core, i), 4'(i), random_burst(), 16'($urandom), 0, 0,
                 0);
      end
      start = cycle;
      while (!all_cores_waiting(queue_depth) && cycle - start < 50 * queue_depth + 2000)
        wait_cycles(4);
      wait_cycles(64);
      for (int core = 0; core < 4; core++)
        if (bank_pending(core, 1'b0) != queue_depth || bank_pending(core, 1'b1) != queue_depth)
          fail($sformatf("core %0d: banks hold %0d and %0d requests behind a full read buffer, expected %0d each",
                         core, bank_pending(core, 1'b0), bank_pending(core, 1'b1), queue_depth));
      $display("round %0d: every bank holds %0d requests, a held read and %0d writes", round, queue_depth,
               queue_depth - 1);
      for (int core = 0; core < 4; core++)
        traffic[core].rd_ready_percent = 100;
      wait_idle(30000);
    end
  endtask

  // every core has sent all its requests, and each bank holds this many of them
  function automatic logic all_cores_waiting(int count);
    for (int core = 0; core < 4; core++)
      if (!core_idle(core) || bank_pending(core, 1'b0) != count || bank_pending(core, 1'b1) != count)
        return 1'b0;
    return 1'b1;
  endfunction

  // DR-3: one bank streams row hits while one read and one write wait in the core's other bank
  task automatic test_bank_starve();
    for (int core = 0; core < 4; core++) begin
      traffic[core].mode = MODE_SCRIPT;
      for (int i = 0; i < 320; i++) begin
        if (i == 100)
          push(core, 1'b0, core_address(core, 1'b1, 40 + core, 9), 4'd9, '0, '0, 0, 0, 0);
        else if (i == 200)
          push(core, 1'b1, core_address(core, 1'b1, 41 + core, 3), 4'd0, random_burst(), 16'hffff, 0, 0, 0);
        else
          push(core, 1'b0, core_address(core, 1'b0, core, i % 128), 4'(i), '0, '0, 0, 0, 0);
      end
    end
    wait_idle(30000);

    deepest_positions();
  endtask

  // every core streams row-missing reads into one bank with rd_ready high, faster than the bank serves them, until
  // the port refuses, so that reads are checked against the bound behind the queue depth less one and more
  task automatic deepest_positions();
    int deepest;
    for (int core = 0; core < 4; core++) begin
      traffic[core].mode = MODE_SCRIPT;
      for (int i = 0; i < 3 * queue_depth; i++)
        push(core, 1'b0, core_address(core, core % 2 == 1, 50 + 2 * core + i % 2, i / 2), 4'(i), '0, '0, 0, 0, 0);
    end
    wait_idle(40000);
    for (int core = 0; core < 4; core++) begin
      deepest = 0;
      for (int reads = 0; reads < queue_depth + 4; reads++)
        if (position_took(core, reads, 1'b0) >= 0)
          deepest = reads;
      if (position_took(core, queue_depth - 1, 1'b0) < 0)
        fail($sformatf("core %0d: no read behind %0d reads of its bank was checked against the bound, the deepest behind %0d",
                       core, queue_depth - 1, deepest));
      else
        $display("core %0d: read behind %0d reads took %0d cycles, bound %0d; deepest checked behind %0d reads",
                 core, queue_depth - 1, position_took(core, queue_depth - 1, 1'b0),
                 position_took(core, queue_depth - 1, 1'b1), deepest);
    end
  endtask

  // DR-4 and DR-6: rst_n alone in mid-traffic
  localparam int RESET_HALF_WRITE = 0;
  localparam int RESET_AFTER_WRITE = 1;
  localparam int RESET_READ_RETURN = 2;
  localparam int RESET_FIRST_BEAT = 3;

  function automatic logic first_beats_waiting();
    for (int c = 0; c < 4; c++)
      if (rd_valid[c] !== 1'b1 || rd_last[c] !== 1'b0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic half_write_pending();
    return gen_core[0].u_core.beats.size() == 1 || gen_core[1].u_core.beats.size() == 1 || gen_core[2].u_core.beats.size() == 1
        || gen_core[3].u_core.beats.size() == 1;
  endfunction

  function automatic logic reads_in_flight();
    return !gen_reference[0].u_reference.idle() || !gen_reference[1].u_reference.idle()
        || !gen_reference[2].u_reference.idle() || !gen_reference[3].u_reference.idle();
  endfunction

  task automatic reset_event(int kind, int position, int hold_cycles, int release_position, logic hold);
    longint start;
    for (int i = 0; i < 4; i++) begin
      random_traffic(i);
      traffic[i].beat_delay_max = 6;
    end
    wait_cycles(1500);
    start = cycle;
    case (kind)
      RESET_HALF_WRITE: begin
        while (!(half_write_pending() && reads_in_flight()) && cycle - start < 20000)
          wait_cycles(1);
        if (!(half_write_pending() && reads_in_flight()))
          fail("no half-delivered write with reads in flight to reset into");
        drive_reset(1'b0, position);
      end
      // every core takes a first beat on the clk_q edge on which the clk_q reset asserts (position 0) or on the
      // clk_q edge before it (position 1)
      // core 3's drain_take without its reset, a mutant that no run catches, shows only here: another entry on
      // coreN_rd_data and coreN_rd_tag for the next clk_q period, with rd_valid low, where the Interface leaves both
      // outputs free, so no check at the ports can judge it
      RESET_FIRST_BEAT: begin
        // rd_ready is driven 1 ns after a clk_q edge and sampled on the next, so a core left holding a second beat
        // is given exactly one sampled rd_ready to take it
        for (int i = 0; i < 4; i++)
          traffic[i].rd_ready_percent = 0;
        repeat (2) @(posedge clk_q);
        forever begin
          @(posedge clk_q);
          #2ns;
          if (first_beats_waiting() || cycle - start > 20000)
            break;
          for (int i = 0; i < 4; i++)
            traffic[i].rd_ready_percent = rd_valid[i] === 1'b1 && rd_last[i] === 1'b1 ? 100 : 0;
          @(posedge clk_q);
          #2ns;
          for (int i = 0; i < 4; i++)
            traffic[i].rd_ready_percent = 0;
        end
        for (int i = 0; i < 4; i++)
          traffic[i].rd_ready_percent = 100;
        @(posedge clk_q);
        if (position != 0)
          @(posedge clk_q);
        #1ns;
        rst_n = 1'b0;
      end
      RESET_AFTER_WRITE: begin
        forever begin
          @(posedge clk_ck);
          #0.5ns;
          if ((!dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} == 3'b100) || cycle - start > 20000)
            break;
        end
        #0.5ns;
        rst_n = 1'b0;
      end
      default: begin
        forever begin
          @(posedge clk_ck);
          #1.5ns;
          if (dfi_rddata_valid === 1'b1 || cycle - start > 20000)
            break;
        end
        rst_n = 1'b0;
      end
    endcase
    if (cycle - start > 20000)
      fail($sformatf("reset case %0d found no moment to reset", kind));
    $display("cycle %0d: rst_n low, case %0d, clk_q position %0d, for %0d cycles", cycle, kind, position, hold_cycles);
    fabric_hold_mode = hold;
    fabric_offset = release_position;
    wait_cycles(hold_cycles);
    drive_reset(1'b1, release_position);
    wait_cycles(24);
    check_status_after_reset();
    configure(enabled_grade());
    for (int core = 0; core < 4; core++) begin
      logic [27:0] a;
      logic [27:0] b;
      a = core_address(core, core % 2 == 1, core + 1, 5);
      b = core_address(core, core % 2 == 0, core + 2, 6);
      traffic[core].mode = MODE_SCRIPT;
      push(core, 1'b0, b, 4'd1, '0, '0, 0, 0, 0);
      push(core, 1'b1, a, 4'd2, random_burst(), 16'($urandom), 0, 0, 0);
      push(core, 1'b0, a, 4'd3, '0, '0, 0, 0, 0);
    end
    wait_ready(init_limit);
    wait_idle(5000);
    if (kind == RESET_FIRST_BEAT)
      fill_read_buffers();
  endtask

  // every core holds rd_ready low while its reads pile up, so that each read buffer fills to exactly its depth; at
  // least 4 reads more than the depth are pushed
  task automatic fill_read_buffers();
    int count;
    count = read_buffer_depth > 8 ? read_buffer_depth + 4 : 12;
    for (int core = 0; core < 4; core++) begin
      traffic[core] = idle_traffic();
      traffic[core].mode = MODE_SCRIPT;
      traffic[core].rd_ready_percent = 0;
      for (int i = 0; i < count; i++)
        push(core, 1'b0, core_address(core, i % 2 == 1, core + 3, i), 4'(i), '0, '0, 0, 0, 0);
    end
    wait_cycles(1500);
    for (int core = 0; core < 4; core++)
      if (core_count(core, "reserved") != read_buffer_depth)
        fail($sformatf("core %0d reserved %0d read buffer entries with rd_ready low after rst_n, depth %0d", core,
                       core_count(core, "reserved"), read_buffer_depth));
    for (int core = 0; core < 4; core++)
      traffic[core].rd_ready_percent = 100;
    wait_idle(5000);
  endtask

  task automatic test_reset();
    // case, clk_q position of the first low sample, cycles low, release position or held count, fabric held
    int odd_seed [4][5] = '{'{RESET_HALF_WRITE, 0, 20, 1, 1}, '{RESET_HALF_WRITE, 1, 5, 2, 0},
                            '{RESET_AFTER_WRITE, 0, 24, 3, 0}, '{RESET_FIRST_BEAT, 0, 12, 0, 0}};
    int even_seed [4][5] = '{'{RESET_HALF_WRITE, 2, 30, 3, 1}, '{RESET_HALF_WRITE, 3, 8, 0, 0},
                             '{RESET_READ_RETURN, 0, 2, 1, 0}, '{RESET_FIRST_BEAT, 1, 16, 2, 1}};
    for (int e = 0; e < 4; e++) begin
      int event_row [5];
      event_row = seed % 2 == 1 ? odd_seed[e] : even_seed[e];
      reset_event(event_row[0], event_row[1], event_row[2], event_row[3], event_row[4] != 0);
    end
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(2000);
    stop_traffic();
    wait_idle(20000);
    check_phase_error();
  endtask

  // DR-11: a late change of the fabric's phase sets the sticky PHASE_ERROR, and rst_n clears it
  task automatic check_phase_error();
    logic [31:0] status;
    watch_enable = 1'b0;
    @(posedge clk_ck);
    #1ns;
    fabric_slip = 1'b1;
    @(posedge clk_ck);
    #1ns;
    fabric_slip = 1'b0;
    wait_cycles(64);
    u_apb.read(ADDRESS_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after the fabric's phase moved, expected PHASE_ERROR", status));
    fabric_hold_mode = 1'b0;
    drive_reset(1'b0, 0);
    wait_cycles(8);
    drive_reset(1'b1, 0);
    wait_cycles(64);
    u_apb.read(ADDRESS_STATUS, status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS 0x%08h after rst_n, expected PHASE_ERROR and INIT_DONE clear", status));
  endtask

  // DR-7 and presetn alone
  task automatic test_apb_reset();
    tb_config_t a;
    tb_config_t b;
    logic [31:0] value;
    // presetn falls this many ns after the COMMIT write completes; -10 is inside its access phase
    int offsets [7] = '{3, 23, 41, 66, 89, 131, -10};
    a = enabled_grade();
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(2000);

    // presetn mid-traffic, then an access in the first cycle after it
    @(posedge pclk);
    #7ns;
    presetn = 1'b0;
    #33ns;
    presetn = 1'b1;
    u_apb.read(ADDRESS_CONTROL, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("CONTROL 0x%08h in the first access after presetn, expected the reset value", value));
    check_config(reset_config());
    wait_cycles(20);
    u_apb.read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after presetn, expected INIT_DONE", value));
    wait_cycles(3000);
    stop_traffic();
    wait_idle(20000);

    // presetn at several pclk offsets around a commit of new values
    b = a;
    b.odt_enable = 0;
    b.t_rddata_en = 5;
    b.t_rcd = 5;
    b.t_rp = 6;
    b.t_ras = 14;
    b.t_rc = 20;
    b.t_wr = 6;
    b.read_quota = 3;
    b.write_quota = 3;
    for (int k = 0; k < 7; k++) begin
      int seen_a;
      int seen_b;
      int odt_on;
      int odt_off;
      longint bursts;
      tb_config_t held;
      configure(a);
      write_config(b);
      seen_a = reads_at_offset;
      seen_b = reads_at_other_offset;
      odt_on = writes_with_odt;
      odt_off = writes_without_odt;
      bursts = dfi_bursts;
      rules = a;
      rules.odt_enable = 0;
      odt_check = 1'b0;
      read_offset_other = b.t_rddata_en;
      bound_other = bound_terms(b, read_buffer_depth, u_phy.read_latency);
      bound_check = offsets[k] >= 0;
      fork
        u_apb.write(ADDRESS_COMMIT, 32'd1);
        begin
          if (offsets[k] < 0) begin
            while (!(apb_psel && !apb_penable && apb_paddr == ADDRESS_COMMIT))
              @(posedge pclk);
            #(-offsets[k] * 1ns);
          end else begin
            while (!(apb_psel && apb_penable && apb_paddr == ADDRESS_COMMIT && apb_pready === 1'b1))
              @(posedge pclk);
            #(offsets[k] * 1ns);
          end
          presetn = 1'b0;
          #27ns;
          presetn = 1'b1;
        end
      join

      // A COMMIT write caught in its access phase completes after the release and starts no commit, so the copy
      // keeps a and is judged by a alone, latency bound included, while the register file holds the reset values.
      if (offsets[k] < 0) begin
        read_config(held);
        if (held != reset_config())
          fail("register file not at its reset values after presetn in the access phase of the COMMIT write");
        rules = a;
        odt_check = 1'b1;
        read_offset_other = -1;
        bound_other = bound_current;
        bound_check = 1'b1;
      end
      wait_cycles(40);
      for (int i = 0; i < 4; i++)
        random_traffic(i);
      wait_cycles(2000);

      if (offsets[k] < 0) begin
        $display("presetn in the access phase of the COMMIT write: %0d bursts with the configuration kept",
                 dfi_bursts - bursts);
        if (dfi_bursts == bursts)
          fail("no READ or WRITE after a COMMIT write cut short by presetn, which must leave the configuration copy as it was");
        bound_check = 1'b0;
        run_reset_values(held);
        configure(a);
        wait_cycles(2000);
      end
      stop_traffic();
      wait_idle(20000);
      bound_check = 1'b1;
      if (offsets[k] >= 0) begin
        seen_a = reads_at_offset - seen_a;
        seen_b = reads_at_other_offset - seen_b;
        odt_on = writes_with_odt - odt_on;
        odt_off = writes_without_odt - odt_off;
        $display("presetn %0d ns after the commit: %0d reads with the old T_RDDATA_EN, %0d with the new, %0d writes with ODT, %0d without",
                 offsets[k], seen_a, seen_b, odt_on, odt_off);
        if (seen_a + seen_b == 0 || odt_on + odt_off == 0)
          fail("no reads or writes to judge the configuration by");
        else if (!((seen_b == 0 && odt_off == 0) || (seen_a == 0 && odt_on == 0)))
          fail("the configuration after presetn mixes old and new fields");
      end
      wait_cycles(100);
    end
  endtask

  // ENABLE alone committed over the timing values that presetn left, with traffic running, judged by the shorter
  // spacing of these and the running values until the commit is done. The model takes the values read back, so that
  // only the device's own figures judge them at this period.
  task automatic run_reset_values(tb_config_t held);
    longint bursts;
    held.enable = 1;
    rules = either_config(rules, held);
    odt_check = 1'b1;
    read_offset_other = -1;
    bound_current = bound_terms(held, read_buffer_depth, u_phy.read_latency);
    bound_other = bound_current;
    u_apb.write(ADDRESS_CONTROL, control_word(held));
    commit();
    rules = held;
    stop_traffic();
    wait_idle(20000);

    bursts = dfi_bursts;
    bound_check = 1'b1;
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(3000);
    bound_check = 1'b0;
    $display("reset values in operation, T_RAS %0d, T_RC %0d, T_FAW %0d, T_RFC %0d, T_REFI %0d: %0d bursts",
             held.t_ras, held.t_rc, held.t_faw, held.t_rfc, held.t_refi, dfi_bursts - bursts);
  endtask

  // presetn falls this many ns into the access phase of a write and stays low for this many pclk cycles, while the
  // write stays on the bus until apb_pready ends it
  task automatic presetn_in_access(logic [11:0] address, logic [31:0] data, int delay, int low_cycles);
    longint completed;
    completed = u_apb.completed;
    fork
      u_apb.write(address, data);
      begin
        wait (apb_psel && apb_penable && apb_paddr == address);
        #(delay * 1ns);
        presetn = 1'b0;
        #(low_cycles * pclk_period_ns * 1ns);
        presetn = 1'b1;
      end
    join
    if (u_apb.completed != completed + 1)
      fail($sformatf("the write to 0x%03h held through presetn did not complete", address));
  endtask

  // A write in its access phase as presetn falls completes after the release with no effect, so the configuration
  // copy keeps T_RDDATA_EN 15, far from its reset value, and the traffic goes on. The model stays on those values
  // throughout, and a write started after the release commits as usual. The run of its own has CAS_LATENCY 5 too.
  task automatic test_presetn_commit();
    // pclk cycles low, ns into the access phase, and 1 for the COMMIT write or 0 for a write of DFI
    int events [6][3] = '{'{2, 4, 1}, '{22, 15, 1}, '{5, 9, 0}, '{11, 12, 1}, '{3, 2, 1}, '{17, 7, 0}};
    tb_config_t c;
    tb_config_t next;
    int seen;
    c = rules;
    c.cas_latency = u_phy.u_device.cas_latency;
    c.t_rddata_en = 15;
    if (c != rules)
      configure(c);
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(2000);

    foreach (events[e]) begin
      longint bursts;
      string held;
      held = "DFI";
      if (events[e][2] != 0)
        held = "COMMIT";
      write_config(c);
      if (events[e][2] != 0)
        presetn_in_access(ADDRESS_COMMIT, 32'd1, events[e][1], events[e][0]);
      else
        presetn_in_access(ADDRESS_DFI, 32'd9, events[e][1], events[e][0]);
      check_config(reset_config());
      wait_cycles(200);
      bursts = dfi_bursts;
      seen = reads_at_offset;
      wait_cycles(2000);
      $display("presetn %0d ns into the access phase of the %s write for %0d pclk cycles: %0d bursts and %0d reads at T_RDDATA_EN %0d after it",
               events[e][1], held, events[e][0], dfi_bursts - bursts, reads_at_offset - seen, rules.t_rddata_en);
      if (dfi_bursts == bursts || reads_at_offset == seen)
        fail($sformatf("no READ at T_RDDATA_EN %0d in 2000 cycles after a %s write cut short by presetn", c.t_rddata_en,
                       held));
    end

    // T_RDDATA_EN changes only with no read in flight
    stop_traffic();
    wait_idle(20000);
    next = c;
    next.t_rddata_en = 9;
    configure(next);
    seen = reads_at_offset;
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(2000);
    if (reads_at_offset == seen)
      fail("no READ at T_RDDATA_EN 9 after a commit set up after presetn");
    stop_traffic();
    wait_idle(20000);
  endtask

  // presetn falls delay ns after a pclk edge, with no transfer on the bus, and rises low_cycles pclk periods later,
  // between two edges
  task automatic presetn_pulse(int low_cycles, int delay);
    @(posedge pclk);
    #(delay * 1ns);
    presetn = 1'b0;
    #(low_cycles * pclk_period_ns * 1ns);
    presetn = 1'b1;
  endtask

  // the access just completed was set up on the first pclk edge after presetn rose, met one wait state and no error
  task automatic check_first_access(string what);
    if (setup_edge != apb_release_edge - 1)
      fail($sformatf("%s set up on pclk edge %0d, expected %0d, the first after presetn rises", what, setup_edge,
                     apb_release_edge - 1));
    if (u_apb.wait_states != 1)
      fail($sformatf("%s after presetn met %0d wait states, expected 1", what, u_apb.wait_states));
    if (u_apb.slave_error !== 1'b0)
      fail($sformatf("%s after presetn completed with apb_pslverr %b", what, u_apb.slave_error));
  endtask

  // A master reset by presetn starts a transfer on the first pclk edge after presetn rises, which must take effect.
  // Register writes are read back. A COMMIT write there commits the reset values, ENABLE 0 among them, so requests
  // then wait with no READ or WRITE on the DFI until ENABLE alone is committed again.
  task automatic test_presetn_setup();
    // pclk cycles low and ns after the edge, then address, data and the value read back
    int pulses [4][2] = '{'{1, 7}, '{2, 13}, '{7, 18}, '{20, 3}};
    logic [31:0] writes [4][3] = '{'{32'h014, 32'hc837_4beb, 32'h0307_4b2b}, '{32'h010, 32'h1f2a_07e1, 32'h0f2a_08e3},
                                   '{32'h018, 32'h07ff_0010, 32'h0618_0023}, '{32'h01c, 32'h00f0_0c9a, 32'h00f0_1088}};
    int commits [3][2] = '{'{1, 11}, '{2, 16}, '{7, 5}};
    tb_config_t running;
    tb_config_t stored;
    tb_config_t enabled;
    logic [31:0] value;

    foreach (pulses[e]) begin
      logic [11:0] address;
      address = writes[e][0][11:0];
      presetn_pulse(pulses[e][0], pulses[e][1]);
      u_apb.write(address, writes[e][1]);
      check_first_access($sformatf("the write to 0x%03h", address));
      u_apb.read(address, value);
      if (value !== writes[e][2])
        fail($sformatf("register 0x%03h reads 0x%08h after a write of 0x%08h set up on the first pclk edge after presetn rises, expected 0x%08h",
                       address, value, writes[e][1], writes[e][2]));
    end

    // each commit starts with no traffic, so T_RDDATA_EN changes with no read in flight
    running = rules;
    stored = reset_config();
    enabled = stored;
    enabled.enable = 1;
    foreach (commits[e]) begin
      int polls;
      longint bursts;
      configure(running);
      judge_either(stored);

      presetn_pulse(commits[e][0], commits[e][1]);
      u_apb.write(ADDRESS_COMMIT, 32'd1);
      check_first_access("the COMMIT write");
      u_apb.read(ADDRESS_COMMIT, value);
      if (value[0] !== 1'b1)
        fail($sformatf("COMMIT.REQUEST reads %b in the access after a COMMIT write set up on the first pclk edge after presetn rises, expected 1",
                       value[0]));
      polls = 0;
      while (value[0] && polls < 50) begin
        u_apb.read(ADDRESS_COMMIT, value);
        polls++;
      end
      if (value[0])
        fail("COMMIT.REQUEST still set 50 polls after a COMMIT write set up on the first pclk edge after presetn rises");

      // Requests wait past their bound here. Reads at the running T_RDDATA_EN are counted, not failed, so that a
      // commit that did not happen is reported by the check below.
      rules = stored;
      odt_check = 1'b1;
      read_offset_other = running.t_rddata_en;
      bound_check = 1'b0;
      bursts = dfi_bursts;
      for (int i = 0; i < 4; i++)
        random_traffic(i);
      wait_cycles(1000);
      $display("presetn low for %0d pclk cycles, COMMIT write set up on the first pclk edge after it: %0d bursts in 1000 cycles at ENABLE 0",
               commits[e][0], dfi_bursts - bursts);
      if (all_idle())
        fail("no request waiting after a COMMIT write of ENABLE 0 set up on the first pclk edge after presetn rises");
      if (dfi_bursts != bursts)
        fail($sformatf("%0d bursts on the DFI in 1000 cycles after a COMMIT write of ENABLE 0 set up on the first pclk edge after presetn rises, expected none",
                       dfi_bursts - bursts));

      // ENABLE alone lets the waiting requests drain at the reset values
      stop_traffic();
      u_apb.write(ADDRESS_CONTROL, control_word(enabled));
      commit();
      rules = enabled;
      read_offset_other = -1;
      bound_current = bound_terms(enabled, read_buffer_depth, u_phy.read_latency);
      bound_other = bound_current;
      wait_idle(20000);
      bound_check = 1'b1;
    end
    configure(running);
  endtask

  // the last WRITE on the DFI, and the first rise of dfi_odt after a commit that sets ODT_ENABLE with the first WRITE
  // after it
  logic odt_rise_watch;
  logic odt_write_watch;
  logic odt_was_high;
  longint last_write_edge;
  longint odt_rise_edge;
  longint odt_rise_gap;
  int odt_rises;
  int odt_rises_in_stream;
  int odt_rises_holding;

  initial begin
    odt_rise_watch = 1'b0;
    odt_write_watch = 1'b0;
    odt_was_high = 1'b0;
    last_write_edge = -1000;
    odt_rises = 0;
    odt_rises_in_stream = 0;
    odt_rises_holding = 0;
  end

  always @(posedge clk_ck) begin
    if (!dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} === 3'b100) begin
      if (odt_write_watch && odt_rise_gap == 4 && cycle - odt_rise_edge == 2)
        odt_rises_holding++;
      odt_write_watch = 1'b0;
      last_write_edge = cycle;
    end
    if (odt_rise_watch && dfi_odt === 1'b1 && !odt_was_high) begin
      odt_rise_watch = 1'b0;
      odt_write_watch = 1'b1;
      odt_rise_edge = cycle;
      odt_rise_gap = cycle - last_write_edge;
      odt_rises++;
      if (odt_rise_gap <= 4)
        odt_rises_in_stream++;
    end
    odt_was_high = dfi_odt === 1'b1;
  end

  // The next WRITE of any core on the DFI that follows no WRITE of the 4 cycles before it: the edge that registered
  // it, or -1 when none came. In a stream of WRITEs another one then comes 4 cycles later.
  task automatic next_write(output longint edge_number);
    longint start;
    start = cycle;
    edge_number = -1;
    while (cycle - start < 20000) begin
      @(posedge clk_ck);
      #0.5ns;
      if (!dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} == 3'b100 && cycle + 1 - last_write_edge > 4) begin
        edge_number = cycle + 1;
        break;
      end
    end
    if (edge_number < 0)
      fail("no WRITE to reset behind");
  endtask

  // rst_n is first sampled low delay edges after a WRITE is registered and stays low for low_edges edges. A held
  // fabric divider loads offset on every edge that samples rst_n low and counts from the first one that does not.
  task automatic reset_behind_write(int delay, int low_edges, logic hold, int offset);
    longint written;
    fabric_hold_mode = hold;
    fabric_offset = offset;
    next_write(written);
    #0.5ns;
    repeat (delay - 1) begin
      @(posedge clk_ck);
      #1ns;
    end
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk_ck);
    #1ns;
    rst_n = 1'b1;
    wait_cycles(2);
    $display("WRITE of cycle %0d: rst_n sampled low %0d edges later for %0d edges, fabric %s, last WRITE of cycle %0d",
             written, delay, low_edges, hold ? $sformatf("held at %0d", offset) : "running", last_write_edge);
  endtask

  // every core writes a stream of bursts whose strobes differ from word to word
  task automatic write_stream(int row);
    logic [15:0] strobes [4] = '{16'h68ff, 16'h0ff0, 16'hf731, 16'h8ee1};
    for (int core = 0; core < 4; core++) begin
      traffic[core] = idle_traffic();
      traffic[core].mode = MODE_SCRIPT;
      for (int i = 0; i < 512; i++)
        push(core, 1'b1, core_address(core, i % 2 == 1, row + i / 128, (i / 2) % 64), 4'(i), random_burst(),
             strobes[(i + core) % 4], 0, 0, 0);
    end
  endtask

  // after each reset the block is configured again and must come out of initialisation with its phase aligned
  task automatic restart(tb_config_t c);
    wait_cycles(40);
    check_status_after_reset();
    configure(c);
    wait_ready(init_limit);
  endtask

  // A WRITE issued just before rst_n, with the fabric's divider held through rst_n so that its first fabric_phase
  // pulse falls under the drained burst, as in the first row. The drained words are judged by the references.
  task automatic test_drain_phase();
    // edges from the WRITE to the first low sample, edges low, count at which the fabric's divider is held
    int events [4][3] = '{'{2, 1, 2}, '{1, 1, 1}, '{3, 2, 3}, '{4, 1, 2}};
    tb_config_t c;
    c = rules;
    foreach (events[e]) begin
      write_stream(10 + 4 * e);
      wait_cycles(600);
      reset_behind_write(events[e][0], events[e][1], 1'b1, events[e][2]);
      restart(c);
    end
    fabric_hold_mode = 1'b0;
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(2000);
    stop_traffic();
    wait_idle(20000);
  endtask

  // WRITEs issued just before rst_n with ODT_ENABLE clear, whose drain must leave dfi_odt low, and with ODT_ENABLE
  // set, whose termination must last WL + 2 cycles through the drain. The first WRITE has the ODT_ENABLE that was
  // committed before, clear in the run of its own, and the last restart commits that again.
  task automatic test_drain_odt();
    // edges from the WRITE to the first low sample, edges low, ODT_ENABLE committed for the next WRITE
    int events [5][3] = '{'{2, 1, 0}, '{2, 1, 0}, '{1, 1, 0}, '{4, 3, 1}, '{1, 2, -1}};
    tb_config_t c;
    tb_config_t entry;
    entry = rules;
    c = rules;
    foreach (events[e]) begin
      write_stream(30 + 4 * e);
      wait_cycles(600);
      reset_behind_write(events[e][0], events[e][1], 1'b0, 0);
      c.odt_enable = events[e][2] < 0 ? entry.odt_enable : events[e][2];
      restart(c);
    end
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(2000);
    stop_traffic();
    wait_idle(20000);
  endtask

  // Commits that set and clear ODT_ENABLE while WRITEs run every four cycles. pclk drifts against clk_ck, so the
  // copy loads at every position in the WRITE stream, one of them the cycle before a WRITE would be registered.
  task automatic test_commit_odt();
    tb_config_t off;
    tb_config_t on;
    // the mode registers keep the CAS latency of the last initialisation
    off = rules;
    off.cas_latency = u_phy.u_device.cas_latency;
    off.odt_enable = 0;
    off.read_quota = 1;
    off.write_quota = 8;
    if (off != rules)
      configure(off);
    on = off;
    on.odt_enable = 1;
    for (int i = 0; i < 4; i++) begin
      random_traffic(i);
      traffic[i].write_percent = 90;
      traffic[i].row_count = 2;
      traffic[i].column_count = 64;
    end
    wait_cycles(1000);
    for (int k = 0; k < 32; k++) begin
      odt_rise_watch = 1'b1;
      configure(on);
      wait_cycles(120 + 7 * (k % 5));
      configure(off);
      wait_cycles(120 + 5 * (k % 3));
    end
    odt_rise_watch = 1'b0;
    stop_traffic();
    wait_idle(20000);
    $display("32 commits setting ODT_ENABLE: dfi_odt rose after %0d, %0d of them within 4 cycles of a WRITE, %0d with a WRITE due on the rising edge and held for 2 cycles",
             odt_rises, odt_rises_in_stream, odt_rises_holding);
    if (odt_rises_holding == 0)
      fail("no commit setting ODT_ENABLE loaded in the cycle before a WRITE was due");
  endtask

  // register ranges, a full bank queue and a full read buffer
  task automatic test_limits();
    logic [11:0] unmapped [6] = '{12'h00c, 12'h024, 12'h028, 12'h3fc, 12'h800, 12'hffc};
    tb_config_t low;
    tb_config_t raw;
    int issued_before;
    int reads_before [4];
    // core 0 fills bank 0 with row-missing writes and reads them back; core 1 holds rd_ready low
    traffic[0].mode = MODE_SCRIPT;
    for (int i = 0; i < queue_depth + 16; i++)
      push(0, 1'b1, core_address(0, 1'b0, i % 2, i / 2), 4'd0, random_burst(), 16'($urandom), 0, 0, 0);
    for (int i = 0; i < queue_depth + 16; i++)
      push(0, 1'b0, core_address(0, 1'b0, i % 2, i / 2), 4'(i), '0, '0, 0, 0, 0);
    random_traffic(1);
    traffic[1].write_percent = 0;
    traffic[1].rd_ready_percent = 0;
    random_traffic(2);
    random_traffic(3);
    wait_cycles(3000);
    for (int i = 0; i < 4; i++)
      reads_before[i] = core_count(i, "reads");
    wait_cycles(5000);
    if (core_count(1, "reserved") < read_buffer_depth)
      fail($sformatf("core 1 reserved only %0d read buffer entries with rd_ready low, depth %0d",
                     core_count(1, "reserved"), read_buffer_depth));
    if (core_count(2, "reads") == reads_before[2] || core_count(3, "reads") == reads_before[3])
      fail("cores 2 and 3 made no progress while core 1 held rd_ready low");
    traffic[1].rd_ready_percent = 100;
    traffic[1].mode = MODE_IDLE;
    wait_cycles(20000);
    stop_traffic();
    wait_idle(40000);
    $display("bank 0 held up to %0d requests, core 1 had up to %0d read buffer entries reserved",
             core_count(0, "deepest"), core_count(1, "reserved"));
    if (core_count(0, "deepest") < queue_depth)
      fail($sformatf("bank 0 held at most %0d requests, the queue of %0d was never full", core_count(0, "deepest"),
                     queue_depth));

    // each bank of core 3 in turn refuses at the port, the other one full beside it
    full_queue_step(3, 1'b1, 30);
    full_queue_step(3, 1'b0, 31);

    // values outside every range are stored as the nearest end
    raw = '0;
    raw.enable = 1;
    raw.odt_enable = 0;
    write_config(raw);
    check_config(clamp_config(raw));
    raw.t_rcd = 15;
    raw.t_rp = 15;
    raw.t_ras = 31;
    raw.t_rc = 63;
    raw.t_rrd = 15;
    raw.t_faw = 63;
    raw.t_wr = 15;
    raw.t_wtr = 15;
    raw.t_rtp = 15;
    raw.cas_latency = 7;
    raw.t_rfc = 255;
    raw.t_refi = 2047;
    raw.read_quota = 15;
    raw.write_quota = 15;
    raw.read_timer = 255;
    raw.write_timer = 255;
    raw.t_rddata_en = 15;
    write_config(raw);
    check_config(clamp_config(raw));

    // addresses outside the map and a write to STATUS change nothing
    foreach (unmapped[i])
      u_apb.check_unmapped(unmapped[i], 32'hffff_ffff);
    u_apb.write(ADDRESS_STATUS, 32'hffff_ffff);
    u_apb.check(ADDRESS_STATUS, 32'h0000_ff03, {16'd0, 4'($clog2(queue_depth)), 4'(read_buffer_depth), 8'h01});
    check_config(clamp_config(raw));

    // the lower ends in operation, raised to the grade's values where they break a device rule; CAS_LATENCY stays at
    // the value of the mode register
    low = '0;
    low.enable = 1;
    low.cas_latency = 5;
    low = at_least(clamp_config(low), grade);
    $display("lower ends in operation: T_RAS %0d, T_RC %0d, T_FAW %0d, T_RFC %0d, T_REFI %0d", low.t_ras, low.t_rc,
             low.t_faw, low.t_rfc, low.t_refi);
    configure(low);
    for (int i = 0; i < 4; i++)
      random_traffic(i);
    wait_cycles(10000);
    stop_traffic();
    wait_idle(20000);

    read_enable_offsets();
    full_flight();
  endtask

  // one core's read buffer fills with rd_ready low, after which none of its reads is issued. One bank then takes
  // exactly the queue depth with ready high throughout, and the other takes reads until the port refuses: the
  // depth, then the two of the port's own queue, then nothing
  task automatic full_queue_step(int core, logic first, int row);
    longint start;
    int held;
    traffic[core] = idle_traffic();
    traffic[core].mode = MODE_SCRIPT;
    traffic[core].rd_ready_percent = 0;
    for (int i = 0; i < read_buffer_depth; i++)
      push(core, 1'b0, core_address(core, first, row, i), 4'(i), '0, '0, 0, 0, 0);
    start = cycle;
    while (!(core_idle(core) && bank_pending(core, first) == 0) && cycle - start < 4000)
      wait_cycles(4);
    if (bank_pending(core, first) != 0)
      fail($sformatf("core %0d: %0d reads not issued into a free read buffer", core, bank_pending(core, first)));
    wait_cycles(64);

    start_fill_watch(core);
    for (int i = 0; i < queue_depth; i++)
      push(core, 1'b0, core_address(core, first, row, read_buffer_depth + i), 4'(i), '0, '0, 0, 0, 0);
    start = cycle;
    while (!core_idle(core) && cycle - start < 8 * queue_depth + 400)
      wait_cycles(4);
    wait_cycles(64);
    if (fill_refusals != 0 || fill_taken != queue_depth || bank_pending(core, first) != queue_depth) begin
      fail($sformatf("core %0d: bank %0d took %0d of %0d reads, %0d of them issued, with %0d refusals at the port and room for all",
                     core, {2'(core), first}, fill_taken, queue_depth, fill_taken - bank_pending(core, first),
                     fill_refusals));
      fill_watch = 1'b0;
      traffic[core].rd_ready_percent = 100;
      wait_idle(20000);
      return;
    end

    start_fill_watch(core);
    for (int i = 0; i < queue_depth + 6; i++)
      push(core, 1'b0, core_address(core, !first, row, i), 4'(i), '0, '0, 0, 0, 0);
    wait_cycles(16 * queue_depth + 400);
    fill_watch = 1'b0;
    held = fill_taken_at_refusal - 2;
    if (fill_refusals == 0) begin
      fail($sformatf("core %0d: the port took all %0d reads to bank %0d, queue depth %0d", core, fill_taken,
                     {2'(core), !first}, queue_depth));
    end else begin
      $display("core %0d: ready fell after %0d reads to bank %0d, with %0d in bank %0d, %0d taken after", core,
               fill_taken_at_refusal, {2'(core), !first}, bank_pending(core, first), {2'(core), first},
               fill_taken_after_refusal);
      if (held != queue_depth || fill_taken_after_refusal != 0)
        fail($sformatf("core %0d: ready fell after %0d reads to bank %0d, so with %0d in the bank and 2 in the port's queue, and %0d were taken after, queue depth %0d",
                       core, fill_taken_at_refusal, {2'(core), !first}, held, fill_taken_after_refusal,
                       queue_depth));
    end
    if (bank_pending(core, first) != queue_depth || bank_pending(core, !first) != fill_taken)
      fail($sformatf("core %0d: %0d and %0d reads issued from banks %0d and %0d with the read buffer full", core,
                     queue_depth - bank_pending(core, first), fill_taken - bank_pending(core, !first),
                     {2'(core), first}, {2'(core), !first}));

    traffic[core].rd_ready_percent = 100;
    wait_idle(20000);
  endtask

  // every T_RDDATA_EN in operation, each with reads of both banks of every core
  task automatic read_enable_offsets();
    tb_config_t c;
    for (int offset = 1; offset <= 15; offset++) begin
      int seen;
      c = enabled_grade();
      c.t_rddata_en = offset;
      configure(c);
      seen = reads_at_offset;
      for (int core = 0; core < 4; core++) begin
        traffic[core].mode = MODE_SCRIPT;
        for (int i = 0; i < 4; i++)
          push(core, 1'b0, core_address(core, i % 2 == 1, 70 + core, offset * 4 + i), 4'(i), '0, '0, 0, 0, 0);
      end
      wait_idle(4000);
      if (reads_at_offset - seen != 16)
        fail($sformatf("%0d of 16 reads at T_RDDATA_EN %0d", reads_at_offset - seen, offset));
    end
  endtask

  // the read path's places of reads in flight filled by row hits of every core, at T_RDDATA_EN 15 with the longest
  // PHY latency that Requests and read data, Read path allows there
  task automatic full_flight();
    tb_config_t c;
    int latency;
    latency = 13;
    void'($value$plusargs("flight_latency=%d", latency));
    u_phy.read_latency = latency;
    c = enabled_grade();
    c.t_rddata_en = 15;
    c.read_quota = 8;
    c.read_timer = 255;
    configure(c);
    flight_full_places = '0;
    for (int core = 0; core < 4; core++) begin
      traffic[core].mode = MODE_SCRIPT;
      for (int i = 0; i < 48; i++)
        push(core, 1'b0, core_address(core, i % 2 == 1, 80 + core, i / 2), 4'(i), '0, '0, 0, 0, 0);
    end
    wait_idle(8000);
    $display("PHY latency %0d at T_RDDATA_EN 15: places %b of reads in flight written as they completed", latency,
             flight_full_places);
    if (flight_full_places != 8'hff)
      fail($sformatf("only places %b of the 8 reads in flight were written as they completed", flight_full_places));
    u_phy.read_latency = u_phy.READ_LATENCY;
  endtask

  // the bound formula against the worked examples of Command scheduling, Latency bound, at the reset values and at
  // each grade's values, the last of each at the T_REFI above 85 C, which the reset values already have
  task automatic check_worked_example();
    check_example("the reset values", reset_config(), 682, '{4074, 2019, 59236, 4074});
    check_example("the 175 MHz values", grade_config(5714), 682, '{1998, 1176, 23104, 4022});
    check_example("the 200 MHz values", grade_config(5000), 780, '{1509, 1193, 21787, 3048});

    // the worked example behind 63 reads, which only depth 64 reaches
    check_deepest_example("the reset values", reset_config(), 115863);
    check_deepest_example("the 175 MHz values", grade_config(5714), 45658);
    check_deepest_example("the 200 MHz values", grade_config(5000), 43017);

    // the grades' values from the device figures, and the reset values legal at both
    if (timing_text(grade_config(5714)) != "3 3 8 11 2 9 3 2 2 35 1365")
      fail($sformatf("the device figures give %s at 5.714 ns", timing_text(grade_config(5714))));
    if (timing_text(grade_config(5000)) != "3 3 9 12 2 10 3 2 2 40 1560")
      fail($sformatf("the device figures give %s at 5.0 ns", timing_text(grade_config(5000))));
    if (hot_refi(5714) != 682 || hot_refi(5000) != 780)
      fail($sformatf("the device figures give T_REFI %0d at 5.714 ns and %0d at 5.0 ns above 85 C", hot_refi(5714),
                     hot_refi(5000)));
    if (illegal_fields_hot(reset_config(), 5714) != "" || illegal_fields_hot(reset_config(), 5000) != "")
      fail($sformatf("the expected reset values break the device's rules above 85 C: %s at 5.714 ns, %s at 5.0 ns",
                     illegal_fields_hot(reset_config(), 5714), illegal_fields_hot(reset_config(), 5000)));
  endtask

  // read with s = 0, write with s = 0, read behind 31 reads, and read with s = 0 at hot_refi
  task automatic check_example(string name, tb_config_t c, int hot_refi, longint expected [4]);
    bound_terms_t b;
    longint bound [4];
    b = bound_terms(c, 8, 8);
    bound[0] = latency_bound(b, 1'b0, 0, 0);
    bound[1] = latency_bound(b, 1'b1, 0, 0);
    bound[2] = latency_bound(b, 1'b0, 31, 0);
    c.t_refi = hot_refi;
    b = bound_terms(c, 8, 8);
    bound[3] = latency_bound(b, 1'b0, 0, 0);
    if (bound != expected)
      fail($sformatf("bound formula gives %0d, %0d, %0d and %0d at %s, the worked example %0d, %0d, %0d and %0d",
                     bound[0], bound[1], bound[2], bound[3], name, expected[0], expected[1], expected[2],
                     expected[3]));
  endtask

  task automatic check_deepest_example(string name, tb_config_t c, longint expected);
    longint bound;
    bound = latency_bound(bound_terms(c, 8, 8), 1'b0, 63, 0);
    if (bound != expected)
      fail($sformatf("bound formula gives %0d for a read behind 63 reads at %s, the worked example %0d", bound, name,
                     expected));
  endtask

  // T_RCD, T_RP, T_RAS, T_RC, T_RRD, T_FAW, T_WR, T_WTR, T_RTP, T_RFC and T_REFI
  function automatic string timing_text(tb_config_t c);
    return $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", c.t_rcd, c.t_rp, c.t_ras, c.t_rc, c.t_rrd, c.t_faw,
                     c.t_wr, c.t_wtr, c.t_rtp, c.t_rfc, c.t_refi);
  endfunction

  // PRECHARGE, ACTIVATE and READ of one bank with nothing else to do, each against the spacings that it waits for
  function automatic int find_command(int from, logic [3:0] command, int bank);
    for (int i = from; i < dfi_log.size(); i++)
      if (dfi_log[i].command == command && int'(dfi_log[i].bank) == bank
          && !(command == COMMAND_PRECHARGE && dfi_log[i].address[10]))
        return i;
    return -1;
  endfunction

  function automatic longint last_before(int index, logic [3:0] command, int bank, int count);
    for (int i = index - 1; i >= 0; i--)
      if (dfi_log[i].command == command && (bank < 0 || int'(dfi_log[i].bank) == bank)) begin
        count--;
        if (count == 0)
          return dfi_log[i].cycle;
      end
    return -100000;
  endfunction

  function automatic longint latest(longint a, longint b);
    return a > b ? a : b;
  endfunction

  longint spacing_lateness [4];

  function automatic void note_lateness(int kind, longint late);
    if (late > spacing_lateness[kind])
      spacing_lateness[kind] = late;
  endfunction

  // a read or a write of one row, then a read of another row of the same bank; judged stays low when a refresh or
  // another bank's command came between, so that the step proves nothing
  task automatic spacing_step(int bank, int row, logic write_first, output logic judged);
    int core;
    int first;
    int cas_first;
    int precharge;
    int activate;
    int read_second;
    longint activate_first;
    longint due;
    longint head_ready;
    string name;
    core = bank / 2;
    first = dfi_log.size();
    name = write_first ? "WRITE" : "READ";
    traffic[core].mode = MODE_SCRIPT;
    push(core, write_first, core_address(core, bank % 2 == 1, row, 1), 4'd1, random_burst(), 16'hffff, 0, 0, 0);
    push(core, 1'b0, core_address(core, bank % 2 == 1, row + 1, 2), 4'd2, '0, '0, 0, 0, 0);
    wait_idle(4000);
    judged = 1'b0;
    for (int i = first; i < dfi_log.size(); i++)
      if (int'(dfi_log[i].bank) != bank || dfi_log[i].command == COMMAND_REFRESH
          || (dfi_log[i].command == COMMAND_PRECHARGE && dfi_log[i].address[10]))
        return;
    judged = 1'b1;
    cas_first = find_command(first, write_first ? COMMAND_WRITE : COMMAND_READ, bank);
    precharge = cas_first < 0 ? -1 : find_command(cas_first, COMMAND_PRECHARGE, bank);
    activate = precharge < 0 ? -1 : find_command(precharge, COMMAND_ACTIVATE, bank);
    read_second = activate < 0 ? -1 : find_command(activate, COMMAND_READ, bank);
    if (read_second < 0) begin
      fail($sformatf("bank %0d: no %s, PRECHARGE, ACTIVATE and READ for two requests to different rows", bank, name));
      return;
    end
    activate_first = last_before(cas_first, COMMAND_ACTIVATE, bank, 1);

    // the row miss becomes head in the cycle after the CAS, or 5 cycles after its acceptance when that is later, and
    // its PRECHARGE flag follows 2 cycles after that
    head_ready = latest(dfi_log[cas_first].cycle + 1, last_accept[core] + 5);
    due = latest(latest(activate_first + rules.t_ras, head_ready + 2),
                 latest(last_before(precharge, COMMAND_READ, bank, 1) + latest(rules.t_rtp, 2) + 2,
                        last_before(precharge, COMMAND_WRITE, bank, 1) + rules.cas_latency + 3 + rules.t_wr));
    note_lateness(0, dfi_log[precharge].cycle - due);
    if (dfi_log[precharge].cycle > due)
      fail($sformatf("bank %0d: PRECHARGE %0d cycles after the %s, due after %0d (T_RAS %0d, T_RTP %0d, T_WR %0d)",
                     bank, dfi_log[precharge].cycle - dfi_log[cas_first].cycle, name, due - dfi_log[cas_first].cycle,
                     rules.t_ras, rules.t_rtp, rules.t_wr));

    due = latest(latest(dfi_log[precharge].cycle + rules.t_rp, activate_first + rules.t_rc),
                 latest(last_before(activate, COMMAND_ACTIVATE, -1, 1) + rules.t_rrd,
                        last_before(activate, COMMAND_ACTIVATE, -1, 4) + rules.t_faw));
    note_lateness(1, dfi_log[activate].cycle - due);
    if (dfi_log[activate].cycle > due)
      fail($sformatf("bank %0d: ACTIVATE %0d cycles after the PRECHARGE, due after %0d (T_RP %0d, T_RC %0d)", bank,
                     dfi_log[activate].cycle - dfi_log[precharge].cycle, due - dfi_log[precharge].cycle, rules.t_rp,
                     rules.t_rc));

    // a READ may also wait for a phase change
    for (int i = write_first ? 1 : 0; i < 2; i++) begin
      longint activated;
      longint read;
      activated = i == 0 ? activate_first : dfi_log[activate].cycle;
      read = i == 0 ? dfi_log[cas_first].cycle : dfi_log[read_second].cycle;
      if (read > activated + rules.t_rcd + 4)
        fail($sformatf("bank %0d: READ %0d cycles after its ACTIVATE, T_RCD %0d", bank, read - activated,
                       rules.t_rcd));
      note_lateness(2, read - activated - rules.t_rcd);
    end
  endtask

  task automatic spacing_pass(tb_config_t c, int row);
    int judged_steps;
    configure(c);
    judged_steps = 0;
    for (int i = 0; i < 3; i++)
      spacing_lateness[i] = -1000;
    for (int step = 0; step < 16; step++) begin
      logic judged;
      judged = 1'b0;
      for (int attempt = 0; attempt < 3 && !judged; attempt++)
        spacing_step(step % 8, row + 2 * attempt, step >= 8, judged);
      if (judged)
        judged_steps++;
    end
    $display("T_RP %0d, T_RC %0d, T_RAS %0d, T_RTP %0d, T_WR %0d, T_RCD %0d: %0d steps judged, PRECHARGE, ACTIVATE and READ at most %0d, %0d and %0d cycles late",
             c.t_rp, c.t_rc, c.t_ras, c.t_rtp, c.t_wr, c.t_rcd, judged_steps, spacing_lateness[0],
             spacing_lateness[1], spacing_lateness[2]);
    if (judged_steps != 16)
      fail($sformatf("only %0d of 16 steps judged at T_RP %0d, the others met a refresh three times", judged_steps,
                     c.t_rp));
  endtask

  function automatic logic refresh_between(int from, int to);
    for (int i = from; i < to && i < dfi_log.size(); i++)
      if (dfi_log[i].command == COMMAND_REFRESH || (dfi_log[i].command == COMMAND_PRECHARGE && dfi_log[i].address[10]))
        return 1'b1;
    return 1'b0;
  endfunction

  // a core whose two banks both have a ready READ takes them in turn; the read buffer is kept full until every
  // read is queued with its row open, and is then drained, 8 READs after the depth's
  task automatic alternation_step(int core, int row, output logic judged);
    int first;
    int mark;
    int count;
    int reads [$];
    first = dfi_log.size();
    count = read_buffer_depth + 8;
    traffic[core].mode = MODE_SCRIPT;
    traffic[core].rd_ready_percent = 0;
    for (int i = 0; i < count; i++)
      push(core, 1'b0, core_address(core, i % 2 == 1, row, i / 2), 4'(i), '0, '0, 0, 0, 0);
    wait_cycles(600);
    mark = dfi_log.size();
    traffic[core].rd_ready_percent = 100;
    wait_idle(4000);
    judged = 1'b0;
    for (int i = first; i < dfi_log.size(); i++)
      if (dfi_log[i].command == COMMAND_READ && int'(dfi_log[i].bank[2:1]) == core)
        reads.push_back(i);
    if (reads.size() != count || reads[read_buffer_depth] < mark
        || refresh_between(reads[read_buffer_depth - 1], reads[count - 1]))
      return;
    judged = 1'b1;
    for (int i = read_buffer_depth; i < count; i++) begin
      int left [2];
      left = '{0, 0};
      for (int k = i; k < count; k++)
        left[dfi_log[reads[k]].bank[0]]++;
      if (left[0] != 0 && left[1] != 0 && dfi_log[reads[i]].bank[0] == dfi_log[reads[i - 1]].bank[0])
        fail($sformatf("core %0d: READ %0d of the drained buffer goes to bank %0d again with both banks ready",
                       core, i - read_buffer_depth + 1, dfi_log[reads[i]].bank));
    end
  endtask

  // one core streams reads while another has one write; the WRITE must follow the last READ of its read phase
  // by T_RTWB (the termination is on), the READ after it must follow by T_WTRB, and either may wait one more cycle
  // for the write alignment
  task automatic turnaround_step(int reader, int writer, int row, output logic judged);
    int first;
    int write;
    first = dfi_log.size();
    traffic[reader].mode = MODE_SCRIPT;
    traffic[writer].mode = MODE_SCRIPT;
    push(reader, 1'b0, core_address(reader, 1'b0, row, 0), 4'd0, '0, '0, 0, 0, 0);
    push(writer, 1'b0, core_address(writer, 1'b1, row, 0), 4'd0, '0, '0, 0, 0, 0);
    wait_idle(4000);
    for (int i = 1; i <= 10; i++)
      push(reader, 1'b0, core_address(reader, 1'b0, row, i), 4'(i), '0, '0, 0, 0, 0);
    push(writer, 1'b1, core_address(writer, 1'b1, row, 1), 4'd1, random_burst(), 16'hffff, 0, 0, 0);
    wait_idle(4000);
    judged = 1'b0;
    write = find_command(first, COMMAND_WRITE, 2 * writer + 1);
    if (write < 1 || write + 1 >= dfi_log.size() || refresh_between(first, dfi_log.size()))
      return;
    if (dfi_log[write - 1].command != COMMAND_READ || dfi_log[write + 1].command != COMMAND_READ)
      return;
    judged = 1'b1;
    note_lateness(3, dfi_log[write].cycle - dfi_log[write - 1].cycle - (rules.cas_latency + 5));
    note_lateness(3, dfi_log[write + 1].cycle - dfi_log[write].cycle - (rules.cas_latency + 3 + rules.t_wtr));
    if (dfi_log[write].cycle - dfi_log[write - 1].cycle > rules.cas_latency + 5 + 1)
      fail($sformatf("core %0d: WRITE %0d cycles after the READ of the read phase before, T_RTWB %0d", writer,
                     dfi_log[write].cycle - dfi_log[write - 1].cycle, rules.cas_latency + 5));
    if (dfi_log[write + 1].cycle - dfi_log[write].cycle > rules.cas_latency + 3 + rules.t_wtr + 1)
      fail($sformatf("core %0d: READ %0d cycles after the WRITE of the write phase before, T_WTRB %0d", reader,
                     dfi_log[write + 1].cycle - dfi_log[write].cycle, rules.cas_latency + 3 + rules.t_wtr));
  endtask

  task automatic test_spacing();
    // T_RP, T_RC, T_RAS, T_RTP, T_WR and T_RCD of each pass, with T_RC long enough to hold the ACTIVATE back; a
    // value below the grade's is raised to it
    int passes [5][6] = '{'{3, 20, 8, 2, 3, 5}, '{5, 27, 10, 3, 4, 4}, '{9, 45, 12, 4, 6, 6},
                          '{14, 63, 9, 6, 9, 3}, '{4, 11, 8, 5, 13, 15}};
    tb_config_t c;
    longint start;

    // rst_n in the cycle after an ACTIVATE of bank 6, while its T_RCD of 15 is counting
    c = enabled_grade();
    c.t_rcd = 15;
    configure(c);
    traffic[3].mode = MODE_SCRIPT;
    push(3, 1'b0, core_address(3, 1'b0, 60, 0), 4'd0, '0, '0, 0, 0, 0);
    start = cycle;
    forever begin
      @(posedge clk_ck);
      #0.5ns;
      if ((!dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} == 3'b011 && dfi_bank == 3'd6) || cycle - start > 20000)
        break;
    end
    if (cycle - start > 20000)
      fail("no ACTIVATE of bank 6 to reset into");
    #0.5ns;
    rst_n = 1'b0;
    $display("cycle %0d: rst_n low after an ACTIVATE of bank 6", cycle);
    fabric_hold_mode = 1'b0;
    wait_cycles(20);
    drive_reset(1'b1, 2);
    wait_cycles(24);
    check_status_after_reset();

    // the first pass follows initialisation, so its READs are the first of every bank
    dfi_log_enable = 1'b1;
    for (int k = 0; k < 5; k++) begin
      c = enabled_grade();
      c.t_rp = passes[k][0];
      c.t_rc = passes[k][1];
      c.t_ras = passes[k][2];
      c.t_rtp = passes[k][3];
      c.t_wr = passes[k][4];
      c.t_rcd = passes[k][5];
      c = at_least(c, grade);
      if (k == 0) begin
        configure(c);
        wait_ready(init_limit);
      end
      spacing_pass(c, 100 + 10 * k);
    end

    configure(enabled_grade());
    for (int i = 0; i < 4; i++)
      spacing_lateness[i] = -1000;
    for (int core = 0; core < 4; core++) begin
      logic judged;
      judged = 1'b0;
      for (int attempt = 0; attempt < 3 && !judged; attempt++)
        alternation_step(core, 200 + attempt, judged);
      if (!judged)
        fail($sformatf("core %0d: bank alternation met a refresh three times", core));
      judged = 1'b0;
      for (int attempt = 0; attempt < 3 && !judged; attempt++)
        turnaround_step(core, (core + 1) % 4, 210 + attempt, judged);
      if (!judged)
        fail($sformatf("core %0d: no judged turnaround in three tries", core));
    end
    $display("turnarounds at most %0d cycles late", spacing_lateness[3]);
    dfi_log_enable = 1'b0;
    dfi_log.delete();

    check_scan_mode();
  endtask

  // scan_mode with clk_ck stopped: the phase counter must run on scan_clk and set PHASE_ERROR against the still
  // fabric_phase, and neither rst_n nor presetn may reset anything
  task automatic check_scan_mode();
    logic [31:0] status;
    tb_config_t c;
    watch_enable = 1'b0;
    @(negedge clk_ck);
    clk_ck_stop = 1'b1;
    #20ns;
    scan_mode = 1'b1;
    #20ns;
    scan_run = 1'b1;
    repeat (16) @(posedge scan_clk);
    u_apb.read(ADDRESS_STATUS, status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS 0x%08h after 16 scan_clk cycles in scan mode, expected PHASE_ERROR and INIT_DONE",
                     status));

    c = enabled_grade();
    c.t_rcd = 9;
    c.t_rfc = 77;
    u_apb.write(ADDRESS_TIMING0, timing0_word(c));
    u_apb.write(ADDRESS_REFRESH, refresh_word(c));
    @(posedge scan_clk);
    #1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (40) @(posedge scan_clk);
    #1ns;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge scan_clk);
    u_apb.read(ADDRESS_STATUS, status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS 0x%08h after rst_n in scan mode, expected PHASE_ERROR and INIT_DONE kept", status));
    u_apb.check(ADDRESS_TIMING0, config_mask(1), timing0_word(c));
    u_apb.check(ADDRESS_REFRESH, config_mask(3), refresh_word(c));
    scan_run = 1'b0;
    #40ns;
    scan_mode = 1'b0;
    clk_ck_stop = 1'b0;
  endtask

  // each round gives every core its three wrong values of bits 27 and 26, a different one first, and rst_n begins
  // the next round
  task automatic test_address_error();
    int order [3][4] = '{'{0, 1, 2, 3}, '{2, 0, 3, 1}, '{1, 3, 0, 2}};
    logic [3:0] expected;
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        reset_address_errors(round == 1);
      expected = '0;
      for (int i = 0; i < 4; i++) begin
        stray_requests(order[round][i], round, 100 + 8 * round + 2 * i, expected);
        expected[order[round][i]] = 1'b1;
      end
      if (round == 0)
        presetn_address_errors(expected);
    end
  endtask

  // a STATUS read whose setup cycle begins on the given pclk edge from now, 1 being the next
  task automatic read_status_on_edge(int count, output logic [31:0] status);
    longint target;
    target = apb_edges + count;
    repeat (count - 1) @(posedge pclk);
    #1ns;
    u_apb.read(ADDRESS_STATUS, status);
    if (setup_edge != target)
      fail($sformatf("STATUS read set up on pclk edge %0d instead of %0d", setup_edge, target));
  endtask

  // the first request with wrong bits waits behind a write whose beats come late, and sets its core's bit alone
  // once it is taken
  task automatic stray_requests(int core, int round, int row, logic [3:0] previous);
    logic [27:0] own;
    logic [27:0] other;
    logic [27:0] stray [3];
    logic [31:0] status;
    int polls;
    own = core_address(core, 1'b0, row, 3);
    other = core_address(core, 1'b1, row + 1, 5);
    for (int k = 0; k < 3; k++) begin
      stray[k] = k == 1 ? other : own;
      stray[k][27:26] = 2'(core + 1 + (round + k) % 3);
    end
    traffic[core].mode = MODE_SCRIPT;
    push(core, 1'b1, own, 4'd1, random_burst(), 16'hffff, 0, 48, 0);
    push(core, 1'b0, other, 4'd2, '0, '0, 0, 0, 0);
    push(core, 1'b0, stray[0], 4'd3, '0, '0, 0, 0, 0);
    push(core, 1'b1, stray[1], 4'd4, random_burst(), 16'($urandom), 0, 0, 0);
    push(core, 1'b0, other, 4'd5, '0, '0, 0, 0, 0);
    push(core, 1'b0, stray[2], 4'd6, '0, '0, 0, 0, 0);

    // waiting with ready low
    wait_cycles(64);
    if (!(req_valid[core] && req_ready[core] === 1'b0 && req_addr[core] == stray[0]))
      fail($sformatf("core %0d: the request with bits 27 and 26 at %0d is not waiting with ready low", core,
                     stray[0][27:26]));
    u_apb.read(ADDRESS_STATUS, status);
    if (status[19:16] !== previous)
      fail($sformatf("STATUS 0x%08h while core %0d's request with bits 27 and 26 at %0d waits, expected ADDRESS_ERROR %b",
                     status, core, stray[0][27:26], previous));

    // the loop ends on the first pclk edge after the clk_q edge that takes it, and the read is set up on the third
    polls = 0;
    while (address_error_now(core) != 1 && polls < 1000) begin
      @(posedge pclk);
      polls++;
    end
    if (polls == 0 || polls == 1000)
      fail($sformatf("core %0d: the request with bits 27 and 26 at %0d was not taken while pclk edges were counted",
                     core, stray[0][27:26]));
    #1ns;
    read_status_on_edge(2, status);
    if (status[19:16] !== (previous | 4'(1 << core)))
      fail($sformatf("STATUS 0x%08h from the third pclk edge after core %0d's request with bits 27 and 26 at %0d was taken, expected ADDRESS_ERROR %b",
                     status, core, stray[0][27:26], previous | 4'(1 << core)));
    wait_idle(4000);
  endtask

  // after presetn alone, a STATUS read that it stalls or that is set up on the first pclk edge after rst_p_n
  // releases returns 0 in every status bit, and one set up on the second edge returns the bits held in the ports
  task automatic presetn_address_errors(logic [3:0] held);
    logic [31:0] status;
    @(posedge pclk);
    #7ns;
    presetn = 1'b0;
    fork
      u_apb.read(ADDRESS_STATUS, status);
      begin
        #25ns;
        presetn = 1'b1;
      end
    join
    if (!setup_stalled || status[1:0] !== 2'b00 || status[19:16] !== 4'd0)
      fail($sformatf("STATUS 0x%08h in a read stalled by presetn, expected 0 in every status bit", status));

    // presetn rises between two pclk edges, so rst_p_n releases on the second edge from then
    for (int count = 3; count <= 4; count++) begin
      @(posedge pclk);
      #7ns;
      presetn = 1'b0;
      #25ns;
      presetn = 1'b1;
      read_status_on_edge(count, status);
      if (count == 3 && (status[1:0] !== 2'b00 || status[19:16] !== 4'd0))
        fail($sformatf("STATUS 0x%08h set up on the first pclk edge after rst_p_n releases, expected 0 in every status bit",
                       status));
      if (count == 4 && (status[1:0] !== 2'b01 || status[19:16] !== held))
        fail($sformatf("STATUS 0x%08h set up on the second pclk edge after rst_p_n releases, expected INIT_DONE and ADDRESS_ERROR %b",
                       status, held));
    end
  endtask

  // rst_n alone clears the bits on the clk_q edge on which the ports' reset asserts, and a read set up on the third
  // pclk edge after it returns 0
  task automatic reset_address_errors(logic hold);
    logic [31:0] status;
    int polls;
    drive_reset(1'b0, hold ? 3 : 1);
    fabric_hold_mode = hold;
    fabric_offset = hold ? 1 : 2;

    // the loop ends on the first pclk edge after the ports' reset asserts, and the read is set up on the third
    polls = 0;
    while (address_error_now(0) != 0 && polls < 100) begin
      @(posedge pclk);
      polls++;
    end
    if (polls == 100)
      fail("the ports' reset did not assert within 100 pclk cycles of rst_n");
    #1ns;
    read_status_on_edge(2, status);
    if (status[19:16] !== 4'd0)
      fail($sformatf("STATUS 0x%08h from the third pclk edge after the ports' reset, expected no ADDRESS_ERROR", status));
    wait_cycles(16);
    drive_reset(1'b1, fabric_offset);
    wait_cycles(24);
    check_status_after_reset();
    configure(enabled_grade());
    wait_ready(init_limit);
  endtask

endmodule

`undef BENCH_DUT_PARAMETERS
`undef BENCH_EXPECTED_DEPTH
`undef BENCH_EXPECTED_QUEUE_DEPTH
