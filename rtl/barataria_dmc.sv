module barataria_dmc #(
  parameter int READ_BUFFER_DEPTH = 8
) (
  input  logic        clk_ck,
  input  logic        rst_n,
  input  logic        fabric_phase,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        core0_req_valid,
  output logic        core0_req_ready,
  input  logic [27:0] core0_req_addr,
  input  logic        core0_req_write,
  input  logic [3:0]  core0_req_tag,
  input  logic        core0_wr_valid,
  output logic        core0_wr_ready,
  input  logic [63:0] core0_wr_data,
  input  logic [7:0]  core0_wr_strb,
  output logic        core0_rd_valid,
  input  logic        core0_rd_ready,
  output logic [63:0] core0_rd_data,
  output logic [3:0]  core0_rd_tag,
  output logic        core0_rd_last,

  input  logic        core1_req_valid,
  output logic        core1_req_ready,
  input  logic [27:0] core1_req_addr,
  input  logic        core1_req_write,
  input  logic [3:0]  core1_req_tag,
  input  logic        core1_wr_valid,
  output logic        core1_wr_ready,
  input  logic [63:0] core1_wr_data,
  input  logic [7:0]  core1_wr_strb,
  output logic        core1_rd_valid,
  input  logic        core1_rd_ready,
  output logic [63:0] core1_rd_data,
  output logic [3:0]  core1_rd_tag,
  output logic        core1_rd_last,

  input  logic        core2_req_valid,
  output logic        core2_req_ready,
  input  logic [27:0] core2_req_addr,
  input  logic        core2_req_write,
  input  logic [3:0]  core2_req_tag,
  input  logic        core2_wr_valid,
  output logic        core2_wr_ready,
  input  logic [63:0] core2_wr_data,
  input  logic [7:0]  core2_wr_strb,
  output logic        core2_rd_valid,
  input  logic        core2_rd_ready,
  output logic [63:0] core2_rd_data,
  output logic [3:0]  core2_rd_tag,
  output logic        core2_rd_last,

  input  logic        core3_req_valid,
  output logic        core3_req_ready,
  input  logic [27:0] core3_req_addr,
  input  logic        core3_req_write,
  input  logic [3:0]  core3_req_tag,
  input  logic        core3_wr_valid,
  output logic        core3_wr_ready,
  input  logic [63:0] core3_wr_data,
  input  logic [7:0]  core3_wr_strb,
  output logic        core3_rd_valid,
  input  logic        core3_rd_ready,
  output logic [63:0] core3_rd_data,
  output logic [3:0]  core3_rd_tag,
  output logic        core3_rd_last,

  output logic [13:0] dfi_address,
  output logic [2:0]  dfi_bank,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cs_n,
  output logic        dfi_cke,
  output logic        dfi_odt,
  output logic        dfi_wrdata_en,
  output logic [31:0] dfi_wrdata,
  output logic [3:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en,
  input  logic [31:0] dfi_rddata,
  input  logic        dfi_rddata_valid,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic        dfi_dram_clk_disable,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_clk,
  input  logic        scan_mode,
  // scan_en and scan_in reach the flip-flops only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import dmc_pkg::*;

  localparam int ENTRY_BITS = $clog2(READ_BUFFER_DEPTH);

  // clocks and resets
  logic       clock_ck;
  logic       clock_h;
  logic       clock_q;
  logic       clock_p;
  logic [1:0] phase;
  logic       phase_error;
  logic       rst_ck_n;
  logic       rst_drain_ck_n;
  logic       rst_drain_h_n;
  logic       rst_h_n;
  logic       rst_q_n;
  logic       rst_p_n;

  dmc_clocks u_clocks (
    .clk_ck         (clk_ck),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .fabric_phase   (fabric_phase),
    .clock_ck       (clock_ck),
    .clock_h        (clock_h),
    .clock_q        (clock_q),
    .clock_p        (clock_p),
    .phase          (phase),
    .phase_error    (phase_error),
    .rst_ck_n       (rst_ck_n),
    .rst_drain_ck_n (rst_drain_ck_n),
    .rst_drain_h_n  (rst_drain_h_n),
    .rst_h_n        (rst_h_n),
    .rst_q_n        (rst_q_n),
    .rst_p_n        (rst_p_n)
  );

  // APB and configuration
  logic [3:0] address_error;
  logic    init_done;
  logic    commit_request;
  config_t commit_holding;
  logic    commit_acknowledge;
  config_t config_ck;

  dmc_apb #(
    .READ_BUFFER_DEPTH (READ_BUFFER_DEPTH)
  ) u_apb (
    .pclk               (clock_p),
    .rst_n              (rst_p_n),
    .scan_mode          (scan_mode),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .init_done          (init_done),
    .phase_error        (phase_error),
    .address_error      (address_error),
    .commit_request     (commit_request),
    .commit_holding     (commit_holding),
    .commit_acknowledge (commit_acknowledge)
  );

  dmc_config u_config (
    .clk_ck             (clock_ck),
    .rst_n              (rst_ck_n),
    .commit_request     (commit_request),
    .commit_holding     (commit_holding),
    .commit_acknowledge (commit_acknowledge),
    .config_ck          (config_ck)
  );

  // signals between units
  logic [CORES-1:0]                  request_valid;
  logic [CORES-1:0]                  request_bank;
  descriptor_t [CORES-1:0]           request_descriptor;
  logic [CORES-1:0]                  request_data_done;
  logic [CORES-1:0]                  request_taken;
  logic [CORES-1:0]                  slot_granted;
  logic [CORES-1:0][INDEX_BITS-1:0]  slot_index;

  logic [CORES-1:0]                  beat_write_enable;
  logic [CORES-1:0][7:0]             beat_write_address;
  logic [CORES-1:0][63:0]            beat_write_data;
  logic [CORES-1:0][63:0]            beat_write_mask;
  logic [CORES-1:0]                  beat_read_enable;
  logic [CORES-1:0][7:0]             beat_read_address;
  logic [CORES-1:0][31:0]            beat_read_low;
  logic [CORES-1:0][31:0]            beat_read_high;

  logic [CORES-1:0]                  drain_valid;
  logic [CORES-1:0][BURST_BITS-1:0]  drain_data;
  logic [CORES-1:0][TAG_BITS-1:0]    drain_tag;
  logic [CORES-1:0]                  drain_take;

  logic [CORES-1:0]                  entry_free;
  logic [CORES-1:0][ENTRY_BITS-1:0]  entry_index;
  logic [CORES-1:0]                  entry_reserve;

  logic                              fill_valid;
  logic [1:0]                        fill_core;
  logic [ENTRY_BITS-1:0]             fill_entry;
  logic [BURST_BITS-1:0]             fill_data;
  logic [TAG_BITS-1:0]               fill_tag;

  logic                              read_issue_valid;
  logic [1:0]                        read_issue_core;
  logic [ENTRY_BITS-1:0]             read_issue_entry;
  logic [TAG_BITS-1:0]               read_issue_tag;

  logic                              write_issue_valid;
  logic [1:0]                        write_issue_core;
  logic [INDEX_BITS:0]               write_issue_slot;
  logic [15:0]                       write_issue_strobe;

  logic                              descriptor_write_valid;
  logic [2:0]                        descriptor_write_bank;
  logic [INDEX_BITS-1:0]             descriptor_write_index;
  descriptor_t                       descriptor_write_data;
  logic                              slot_release_valid;
  logic [2:0]                        slot_release_bank;

  logic                              descriptor_sram_write_enable;
  logic [INDEX_BITS+2:0]             descriptor_sram_write_address;
  logic [63:0]                       descriptor_sram_write_data;
  logic [63:0]                       descriptor_sram_write_mask;
  logic                              descriptor_sram_read_enable;
  logic [INDEX_BITS+2:0]             descriptor_sram_read_address;
  logic [63:0]                       descriptor_sram_read_data;

  // core 0
  dmc_port #(
    .PORT (2'd0)
  ) u_port0 (
    .clk_q                   (clock_q),
    .clk_h                   (clock_h),
    .rst_q_n                 (rst_q_n),
    .rst_h_n                 (rst_h_n),
    .phase                   (phase),
    .init_done               (init_done),
    .scan_mode               (scan_mode),
    .core_req_valid          (core0_req_valid),
    .core_req_ready          (core0_req_ready),
    .core_req_addr           (core0_req_addr),
    .core_req_write          (core0_req_write),
    .core_req_tag            (core0_req_tag),
    .core_wr_valid           (core0_wr_valid),
    .core_wr_ready           (core0_wr_ready),
    .core_wr_data            (core0_wr_data),
    .core_wr_strb            (core0_wr_strb),
    .core_rd_valid           (core0_rd_valid),
    .core_rd_ready           (core0_rd_ready),
    .core_rd_data            (core0_rd_data),
    .core_rd_tag             (core0_rd_tag),
    .core_rd_last            (core0_rd_last),
    .request_valid           (request_valid[0]),
    .request_bank            (request_bank[0]),
    .request_descriptor      (request_descriptor[0]),
    .request_data_done       (request_data_done[0]),
    .request_taken           (request_taken[0]),
    .slot_granted            (slot_granted[0]),
    .slot_index              (slot_index[0]),
    .data_sram_write_enable  (beat_write_enable[0]),
    .data_sram_write_address (beat_write_address[0]),
    .data_sram_write_data    (beat_write_data[0]),
    .data_sram_write_mask    (beat_write_mask[0]),
    .drain_valid             (drain_valid[0]),
    .drain_data              (drain_data[0]),
    .drain_tag               (drain_tag[0]),
    .drain_take              (drain_take[0]),
    .address_error           (address_error[0])
  );

  dmc_read_buffer #(
    .CORE  (0),
    .DEPTH (READ_BUFFER_DEPTH)
  ) u_read_buffer0 (
    .clk_ck        (clock_ck),
    .clk_q         (clock_q),
    .rst_ck_n      (rst_ck_n),
    .rst_q_n       (rst_q_n),
    .phase         (phase),
    .scan_mode     (scan_mode),
    .entry_free    (entry_free[0]),
    .entry_index   (entry_index[0]),
    .entry_reserve (entry_reserve[0]),
    .fill_valid    (fill_valid),
    .fill_core     (fill_core),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_tag      (fill_tag),
    .drain_valid   (drain_valid[0]),
    .drain_data    (drain_data[0]),
    .drain_tag     (drain_tag[0]),
    .drain_take    (drain_take[0])
  );

  dmc_sram u_core0_write_sram_low (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[0]),
    .write_address (beat_write_address[0]),
    .write_data    (beat_write_data[0][31:0]),
    .write_mask    (beat_write_mask[0][31:0]),
    .read_enable   (beat_read_enable[0]),
    .read_address  (beat_read_address[0]),
    .read_data     (beat_read_low[0])
  );

  dmc_sram u_core0_write_sram_high (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[0]),
    .write_address (beat_write_address[0]),
    .write_data    (beat_write_data[0][63:32]),
    .write_mask    (beat_write_mask[0][63:32]),
    .read_enable   (beat_read_enable[0]),
    .read_address  (beat_read_address[0]),
    .read_data     (beat_read_high[0])
  );

  // core 1
  dmc_port #(
    .PORT (2'd1)
  ) u_port1 (
    .clk_q                   (clock_q),
    .clk_h                   (clock_h),
    .rst_q_n                 (rst_q_n),
    .rst_h_n                 (rst_h_n),
    .phase                   (phase),
    .init_done               (init_done),
    .scan_mode               (scan_mode),
    .core_req_valid          (core1_req_valid),
    .core_req_ready          (core1_req_ready),
    .core_req_addr           (core1_req_addr),
    .core_req_write          (core1_req_write),
    .core_req_tag            (core1_req_tag),
    .core_wr_valid           (core1_wr_valid),
    .core_wr_ready           (core1_wr_ready),
    .core_wr_data            (core1_wr_data),
    .core_wr_strb            (core1_wr_strb),
    .core_rd_valid           (core1_rd_valid),
    .core_rd_ready           (core1_rd_ready),
    .core_rd_data            (core1_rd_data),
    .core_rd_tag             (core1_rd_tag),
    .core_rd_last            (core1_rd_last),
    .request_valid           (request_valid[1]),
    .request_bank            (request_bank[1]),
    .request_descriptor      (request_descriptor[1]),
    .request_data_done       (request_data_done[1]),
    .request_taken           (request_taken[1]),
    .slot_granted            (slot_granted[1]),
    .slot_index              (slot_index[1]),
    .data_sram_write_enable  (beat_write_enable[1]),
    .data_sram_write_address (beat_write_address[1]),
    .data_sram_write_data    (beat_write_data[1]),
    .data_sram_write_mask    (beat_write_mask[1]),
    .drain_valid             (drain_valid[1]),
    .drain_data              (drain_data[1]),
    .drain_tag               (drain_tag[1]),
    .drain_take              (drain_take[1]),
    .address_error           (address_error[1])
  );

  dmc_read_buffer #(
    .CORE  (1),
    .DEPTH (READ_BUFFER_DEPTH)
  ) u_read_buffer1 (
    .clk_ck        (clock_ck),
    .clk_q         (clock_q),
    .rst_ck_n      (rst_ck_n),
    .rst_q_n       (rst_q_n),
    .phase         (phase),
    .scan_mode     (scan_mode),
    .entry_free    (entry_free[1]),
    .entry_index   (entry_index[1]),
    .entry_reserve (entry_reserve[1]),
    .fill_valid    (fill_valid),
    .fill_core     (fill_core),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_tag      (fill_tag),
    .drain_valid   (drain_valid[1]),
    .drain_data    (drain_data[1]),
    .drain_tag     (drain_tag[1]),
    .drain_take    (drain_take[1])
  );

  dmc_sram u_core1_write_sram_low (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[1]),
    .write_address (beat_write_address[1]),
    .write_data    (beat_write_data[1][31:0]),
    .write_mask    (beat_write_mask[1][31:0]),
    .read_enable   (beat_read_enable[1]),
    .read_address  (beat_read_address[1]),
    .read_data     (beat_read_low[1])
  );

  dmc_sram u_core1_write_sram_high (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[1]),
    .write_address (beat_write_address[1]),
    .write_data    (beat_write_data[1][63:32]),
    .write_mask    (beat_write_mask[1][63:32]),
    .read_enable   (beat_read_enable[1]),
    .read_address  (beat_read_address[1]),
    .read_data     (beat_read_high[1])
  );

  // core 2
  dmc_port #(
    .PORT (2'd2)
  ) u_port2 (
    .clk_q                   (clock_q),
    .clk_h                   (clock_h),
    .rst_q_n                 (rst_q_n),
    .rst_h_n                 (rst_h_n),
    .phase                   (phase),
    .init_done               (init_done),
    .scan_mode               (scan_mode),
    .core_req_valid          (core2_req_valid),
    .core_req_ready          (core2_req_ready),
    .core_req_addr           (core2_req_addr),
    .core_req_write          (core2_req_write),
    .core_req_tag            (core2_req_tag),
    .core_wr_valid           (core2_wr_valid),
    .core_wr_ready           (core2_wr_ready),
    .core_wr_data            (core2_wr_data),
    .core_wr_strb            (core2_wr_strb),
    .core_rd_valid           (core2_rd_valid),
    .core_rd_ready           (core2_rd_ready),
    .core_rd_data            (core2_rd_data),
    .core_rd_tag             (core2_rd_tag),
    .core_rd_last            (core2_rd_last),
    .request_valid           (request_valid[2]),
    .request_bank            (request_bank[2]),
    .request_descriptor      (request_descriptor[2]),
    .request_data_done       (request_data_done[2]),
    .request_taken           (request_taken[2]),
    .slot_granted            (slot_granted[2]),
    .slot_index              (slot_index[2]),
    .data_sram_write_enable  (beat_write_enable[2]),
    .data_sram_write_address (beat_write_address[2]),
    .data_sram_write_data    (beat_write_data[2]),
    .data_sram_write_mask    (beat_write_mask[2]),
    .drain_valid             (drain_valid[2]),
    .drain_data              (drain_data[2]),
    .drain_tag               (drain_tag[2]),
    .drain_take              (drain_take[2]),
    .address_error           (address_error[2])
  );

  dmc_read_buffer #(
    .CORE  (2),
    .DEPTH (READ_BUFFER_DEPTH)
  ) u_read_buffer2 (
    .clk_ck        (clock_ck),
    .clk_q         (clock_q),
    .rst_ck_n      (rst_ck_n),
    .rst_q_n       (rst_q_n),
    .phase         (phase),
    .scan_mode     (scan_mode),
    .entry_free    (entry_free[2]),
    .entry_index   (entry_index[2]),
    .entry_reserve (entry_reserve[2]),
    .fill_valid    (fill_valid),
    .fill_core     (fill_core),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_tag      (fill_tag),
    .drain_valid   (drain_valid[2]),
    .drain_data    (drain_data[2]),
    .drain_tag     (drain_tag[2]),
    .drain_take    (drain_take[2])
  );

  dmc_sram u_core2_write_sram_low (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[2]),
    .write_address (beat_write_address[2]),
    .write_data    (beat_write_data[2][31:0]),
    .write_mask    (beat_write_mask[2][31:0]),
    .read_enable   (beat_read_enable[2]),
    .read_address  (beat_read_address[2]),
    .read_data     (beat_read_low[2])
  );

  dmc_sram u_core2_write_sram_high (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[2]),
    .write_address (beat_write_address[2]),
    .write_data    (beat_write_data[2][63:32]),
    .write_mask    (beat_write_mask[2][63:32]),
    .read_enable   (beat_read_enable[2]),
    .read_address  (beat_read_address[2]),
    .read_data     (beat_read_high[2])
  );

  // core 3
  dmc_port #(
    .PORT (2'd3)
  ) u_port3 (
    .clk_q                   (clock_q),
    .clk_h                   (clock_h),
    .rst_q_n                 (rst_q_n),
    .rst_h_n                 (rst_h_n),
    .phase                   (phase),
    .init_done               (init_done),
    .scan_mode               (scan_mode),
    .core_req_valid          (core3_req_valid),
    .core_req_ready          (core3_req_ready),
    .core_req_addr           (core3_req_addr),
    .core_req_write          (core3_req_write),
    .core_req_tag            (core3_req_tag),
    .core_wr_valid           (core3_wr_valid),
    .core_wr_ready           (core3_wr_ready),
    .core_wr_data            (core3_wr_data),
    .core_wr_strb            (core3_wr_strb),
    .core_rd_valid           (core3_rd_valid),
    .core_rd_ready           (core3_rd_ready),
    .core_rd_data            (core3_rd_data),
    .core_rd_tag             (core3_rd_tag),
    .core_rd_last            (core3_rd_last),
    .request_valid           (request_valid[3]),
    .request_bank            (request_bank[3]),
    .request_descriptor      (request_descriptor[3]),
    .request_data_done       (request_data_done[3]),
    .request_taken           (request_taken[3]),
    .slot_granted            (slot_granted[3]),
    .slot_index              (slot_index[3]),
    .data_sram_write_enable  (beat_write_enable[3]),
    .data_sram_write_address (beat_write_address[3]),
    .data_sram_write_data    (beat_write_data[3]),
    .data_sram_write_mask    (beat_write_mask[3]),
    .drain_valid             (drain_valid[3]),
    .drain_data              (drain_data[3]),
    .drain_tag               (drain_tag[3]),
    .drain_take              (drain_take[3]),
    .address_error           (address_error[3])
  );

  dmc_read_buffer #(
    .CORE  (3),
    .DEPTH (READ_BUFFER_DEPTH)
  ) u_read_buffer3 (
    .clk_ck        (clock_ck),
    .clk_q         (clock_q),
    .rst_ck_n      (rst_ck_n),
    .rst_q_n       (rst_q_n),
    .phase         (phase),
    .scan_mode     (scan_mode),
    .entry_free    (entry_free[3]),
    .entry_index   (entry_index[3]),
    .entry_reserve (entry_reserve[3]),
    .fill_valid    (fill_valid),
    .fill_core     (fill_core),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_tag      (fill_tag),
    .drain_valid   (drain_valid[3]),
    .drain_data    (drain_data[3]),
    .drain_tag     (drain_tag[3]),
    .drain_take    (drain_take[3])
  );

  dmc_sram u_core3_write_sram_low (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[3]),
    .write_address (beat_write_address[3]),
    .write_data    (beat_write_data[3][31:0]),
    .write_mask    (beat_write_mask[3][31:0]),
    .read_enable   (beat_read_enable[3]),
    .read_address  (beat_read_address[3]),
    .read_data     (beat_read_low[3])
  );

  dmc_sram u_core3_write_sram_high (
    .clk           (clock_h),
    .write_enable  (beat_write_enable[3]),
    .write_address (beat_write_address[3]),
    .write_data    (beat_write_data[3][63:32]),
    .write_mask    (beat_write_mask[3][63:32]),
    .read_enable   (beat_read_enable[3]),
    .read_address  (beat_read_address[3]),
    .read_data     (beat_read_high[3])
  );

  // enqueue and the descriptor SRAM pair
  dmc_enqueue u_enqueue (
    .clk_h                         (clock_h),
    .rst_h_n                       (rst_h_n),
    .phase                         (phase),
    .request_valid                 (request_valid),
    .request_bank                  (request_bank),
    .request_descriptor            (request_descriptor),
    .request_data_done             (request_data_done),
    .request_taken                 (request_taken),
    .slot_granted                  (slot_granted),
    .slot_index                    (slot_index),
    .slot_release_valid            (slot_release_valid),
    .slot_release_bank             (slot_release_bank),
    .descriptor_write_valid        (descriptor_write_valid),
    .descriptor_write_bank         (descriptor_write_bank),
    .descriptor_write_index        (descriptor_write_index),
    .descriptor_write_data         (descriptor_write_data),
    .descriptor_sram_write_enable  (descriptor_sram_write_enable),
    .descriptor_sram_write_address (descriptor_sram_write_address),
    .descriptor_sram_write_data    (descriptor_sram_write_data),
    .descriptor_sram_write_mask    (descriptor_sram_write_mask)
  );

  dmc_sram #(
    .ADDRESS_BITS (3 + INDEX_BITS)
  ) u_descriptor_sram_low (
    .clk           (clock_h),
    .write_enable  (descriptor_sram_write_enable),
    .write_address (descriptor_sram_write_address),
    .write_data    (descriptor_sram_write_data[31:0]),
    .write_mask    (descriptor_sram_write_mask[31:0]),
    .read_enable   (descriptor_sram_read_enable),
    .read_address  (descriptor_sram_read_address),
    .read_data     (descriptor_sram_read_data[31:0])
  );

  dmc_sram #(
    .ADDRESS_BITS (3 + INDEX_BITS)
  ) u_descriptor_sram_high (
    .clk           (clock_h),
    .write_enable  (descriptor_sram_write_enable),
    .write_address (descriptor_sram_write_address),
    .write_data    (descriptor_sram_write_data[63:32]),
    .write_mask    (descriptor_sram_write_mask[63:32]),
    .read_enable   (descriptor_sram_read_enable),
    .read_address  (descriptor_sram_read_address),
    .read_data     (descriptor_sram_read_data[63:32])
  );

  // read path
  dmc_read_path #(
    .DEPTH (READ_BUFFER_DEPTH)
  ) u_read_path (
    .clk_ck           (clock_ck),
    .rst_ck_n         (rst_ck_n),
    .scan_mode        (scan_mode),
    .init_done        (init_done),
    .t_rddata_en      (config_ck.t_rddata_en),
    .read_issue_valid (read_issue_valid),
    .read_issue_core  (read_issue_core),
    .read_issue_entry (read_issue_entry),
    .read_issue_tag   (read_issue_tag),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .fill_valid       (fill_valid),
    .fill_core        (fill_core),
    .fill_entry       (fill_entry),
    .fill_data        (fill_data),
    .fill_tag         (fill_tag)
  );

  // write path
  dmc_write_path u_write_path (
    .clk_ck             (clock_ck),
    .clk_h              (clock_h),
    .rst_drain_ck_n     (rst_drain_ck_n),
    .rst_drain_h_n      (rst_drain_h_n),
    .phase              (phase),
    .scan_mode          (scan_mode),
    .write_issue_valid  (write_issue_valid),
    .write_issue_core   (write_issue_core),
    .write_issue_slot   (write_issue_slot),
    .write_issue_strobe (write_issue_strobe),
    .read_enable        (beat_read_enable),
    .read_address       (beat_read_address),
    .read_data_low      (beat_read_low),
    .read_data_high     (beat_read_high),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_wrdata_mask    (dfi_wrdata_mask)
  );

  // bank heads, fed from the descriptor SRAM pair's port B
  logic [BANKS-1:0]                  pop;
  logic [BANKS-1:0]                  head_valid;
  descriptor_t [BANKS-1:0]           head;
  logic [BANKS-1:0][INDEX_BITS-1:0]  head_index;

  dmc_bank_heads u_bank_heads (
    .clk_ck                 (clock_ck),
    .clk_h                  (clock_h),
    .rst_ck_n               (rst_ck_n),
    .rst_h_n                (rst_h_n),
    .phase_odd              (phase[0]),
    .scan_mode              (scan_mode),
    .descriptor_write_valid (descriptor_write_valid),
    .descriptor_write_bank  (descriptor_write_bank),
    .descriptor_write_index (descriptor_write_index),
    .descriptor_write_data  (descriptor_write_data),
    .slot_release_valid     (slot_release_valid),
    .slot_release_bank      (slot_release_bank),
    .sram_read_enable       (descriptor_sram_read_enable),
    .sram_read_address      (descriptor_sram_read_address),
    .sram_read_data         (descriptor_sram_read_data),
    .pop                    (pop),
    .head_valid             (head_valid),
    .head                   (head),
    .head_index             (head_index)
  );

  // bank machines
  logic [BANKS-1:0] issue_activate;
  logic [BANKS-1:0] issue_precharge;
  logic             issue_precharge_all;
  logic [BANKS-1:0] issue_read;
  logic [BANKS-1:0] issue_write;
  logic [BANKS-1:0] activate_ready;
  logic [BANKS-1:0] precharge_ready;
  logic [BANKS-1:0] read_ready;
  logic [BANKS-1:0] write_ready;
  logic [BANKS-1:0] idle_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dmc_bank_machine u_bank_machine (
      .clk_ck              (clock_ck),
      .rst_ck_n            (rst_ck_n),
      .config_ck           (config_ck),
      .head_valid          (head_valid[bank]),
      .head                (head[bank]),
      .pop                 (pop[bank]),
      .issue_activate      (issue_activate[bank]),
      .issue_precharge     (issue_precharge[bank]),
      .issue_precharge_all (issue_precharge_all),
      .issue_read          (issue_read[bank]),
      .issue_write         (issue_write[bank]),
      .activate_ready      (activate_ready[bank]),
      .precharge_ready     (precharge_ready[bank]),
      .read_ready          (read_ready[bank]),
      .write_ready         (write_ready[bank]),
      .idle_ready          (idle_ready[bank])
    );
  end

  // initialisation
  logic [3:0]          init_command;
  logic [ROW_BITS-1:0] init_address;
  logic [2:0]          init_bank;
  logic                init_cke;
  logic                init_start;
  logic                init_clock_stop;

  dmc_init u_init (
    .clk_ck            (clock_ck),
    .rst_ck_n          (rst_ck_n),
    .config_ck         (config_ck),
    .dfi_init_complete (dfi_init_complete),
    .init_done         (init_done),
    .init_command      (init_command),
    .init_address      (init_address),
    .init_bank         (init_bank),
    .init_cke          (init_cke),
    .init_start        (init_start),
    .init_clock_stop   (init_clock_stop)
  );

  // scheduler and the DFI command register
  dmc_scheduler #(
    .READ_BUFFER_DEPTH (READ_BUFFER_DEPTH)
  ) u_scheduler (
    .clk_ck               (clock_ck),
    .rst_ck_n             (rst_ck_n),
    .rst_drain_ck_n       (rst_drain_ck_n),
    .phase_odd            (phase[0]),
    .config_ck            (config_ck),
    .init_done            (init_done),
    .init_command         (init_command),
    .init_address         (init_address),
    .init_bank            (init_bank),
    .init_cke             (init_cke),
    .init_start           (init_start),
    .init_clock_stop      (init_clock_stop),
    .head_valid           (head_valid),
    .head                 (head),
    .head_index           (head_index),
    .pop                  (pop),
    .activate_ready       (activate_ready),
    .precharge_ready      (precharge_ready),
    .read_ready           (read_ready),
    .write_ready          (write_ready),
    .idle_ready           (idle_ready),
    .issue_activate       (issue_activate),
    .issue_precharge      (issue_precharge),
    .issue_precharge_all  (issue_precharge_all),
    .issue_read           (issue_read),
    .issue_write          (issue_write),
    .entry_free           (entry_free),
    .entry_index          (entry_index),
    .entry_reserve        (entry_reserve),
    .read_issue_valid     (read_issue_valid),
    .read_issue_core      (read_issue_core),
    .read_issue_entry     (read_issue_entry),
    .read_issue_tag       (read_issue_tag),
    .write_issue_valid    (write_issue_valid),
    .write_issue_core     (write_issue_core),
    .write_issue_slot     (write_issue_slot),
    .write_issue_strobe   (write_issue_strobe),
    .dfi_cs_n             (dfi_cs_n),
    .dfi_ras_n            (dfi_ras_n),
    .dfi_cas_n            (dfi_cas_n),
    .dfi_we_n             (dfi_we_n),
    .dfi_address          (dfi_address),
    .dfi_bank             (dfi_bank),
    .dfi_cke              (dfi_cke),
    .dfi_odt              (dfi_odt),
    .dfi_init_start       (dfi_init_start),
    .dfi_dram_clk_disable (dfi_dram_clk_disable)
  );

  assign scan_out = '0;

endmodule
