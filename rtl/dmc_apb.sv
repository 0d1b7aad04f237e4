module dmc_apb
  import dmc_pkg::*;
#(
  parameter int READ_BUFFER_DEPTH = 8
) (
  input  logic        pclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_mode,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        init_done,
  input  logic        phase_error,
  input  logic [3:0]  address_error,

  output logic        commit_request,
  output config_t     commit_holding,
  input  logic        commit_acknowledge
);

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TIMING0 = 12'h010;
  localparam logic [11:0] ADDRESS_TIMING1 = 12'h014;
  localparam logic [11:0] ADDRESS_REFRESH = 12'h018;
  localparam logic [11:0] ADDRESS_PHASE = 12'h01C;
  localparam logic [11:0] ADDRESS_DFI = 12'h020;

  function automatic logic [10:0] limit(logic [10:0] value, logic [10:0] low, logic [10:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  config_t registers;
  logic init_done_sync;
  logic phase_error_sync;
  logic [3:0] address_error_sync;
  logic acknowledge_sync;
  logic mapped;
  logic [31:0] read_value;
  logic write_access;
  logic commit_idle;
  logic commit_write;

  // status synchronisers
  dmc_sync u_sync_init_done (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (init_done),
    .q     (init_done_sync)
  );

  dmc_sync u_sync_phase_error (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (phase_error),
    .q     (phase_error_sync)
  );

  for (genvar core = 0; core < 4; core++) begin : g_sync_address_error
    dmc_sync u_sync (
      .clk   (pclk),
      .rst_n (rst_n),
      .d     (address_error[core]),
      .q     (address_error_sync[core])
    );
  end

  // the acknowledge is not reset by presetn, so a commit cannot start until the clk_ck side is idle
  dmc_sync u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (commit_acknowledge),
    .q     (acknowledge_sync)
  );

  // decode
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (apb_paddr)
      ADDRESS_CONTROL: begin
        read_value[0] = registers.enable;
        read_value[1] = registers.odt_enable;
      end
      ADDRESS_COMMIT: begin
        read_value[0] = !commit_idle;
      end
      ADDRESS_STATUS: begin
        read_value[0] = init_done_sync;
        read_value[1] = phase_error_sync;
        read_value[19:16] = address_error_sync;
        read_value[11:8] = 4'(READ_BUFFER_DEPTH);
        read_value[15:12] = 4'(INDEX_BITS);
      end
      ADDRESS_TIMING0: begin
        read_value[3:0] = registers.t_rcd;
        read_value[7:4] = registers.t_rp;
        read_value[12:8] = registers.t_ras;
        read_value[21:16] = registers.t_rc;
        read_value[27:24] = registers.t_rrd;
      end
      ADDRESS_TIMING1: begin
        read_value[5:0] = registers.t_faw;
        read_value[11:8] = registers.t_wr;
        read_value[15:12] = registers.t_wtr;
        read_value[19:16] = registers.t_rtp;
        read_value[26:24] = registers.cas_latency;
      end
      ADDRESS_REFRESH: begin
        read_value[7:0] = registers.t_rfc;
        read_value[26:16] = registers.t_refi;
      end
      ADDRESS_PHASE: begin
        read_value[3:0] = registers.read_quota;
        read_value[7:4] = registers.write_quota;
        read_value[15:8] = registers.read_timer;
        read_value[23:16] = registers.write_timer;
      end
      ADDRESS_DFI: begin
        read_value[3:0] = registers.t_rddata_en;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // pready rises one cycle after the synchroniser releases, so the first completed read has loaded its data
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (apb_psel) begin
        apb_pslverr <= !mapped;
      end
    end
  end

  // read data
  logic read_clock;

  dmc_clock_gate read_gate (
    .clk         (pclk),
    .enable      (apb_psel),
    .test_enable (scan_mode),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  // A write takes effect when its setup phase is sampled on or after the pclk edge that releases rst_n, so a transfer
  // that the master starts on the first pclk edge after presetn rises, or later, counts whatever wait states it meets.
  // A transfer on the bus when presetn falls completes after the release without effect. setup_sampled has no reset,
  // so it carries the sample of the release edge, on which setup_open is still held in reset.
  logic setup_sampled;
  logic setup_open;
  logic access_done;

  assign access_done = apb_psel && apb_penable && apb_pready;

  always_ff @(posedge pclk) begin
    setup_sampled <= apb_psel && !apb_penable;
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      setup_open <= 1'b0;
    end else begin
      setup_open <= !access_done && ((apb_psel && !apb_penable) || setup_sampled || setup_open);
    end
  end

  assign write_access = access_done && apb_pwrite && setup_open;

  // register file, every field stored within its legal range
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      registers <= CONFIG_RESET;
    end else if (write_access) begin
      case (apb_paddr)
        ADDRESS_CONTROL: begin
          registers.enable <= apb_pwdata[0];
          registers.odt_enable <= apb_pwdata[1];
        end
        ADDRESS_TIMING0: begin
          registers.t_rcd <= 4'(limit(11'(apb_pwdata[3:0]), 11'd3, 11'd15));
          registers.t_rp <= 4'(limit(11'(apb_pwdata[7:4]), 11'd3, 11'd15));
          registers.t_ras <= 5'(limit(11'(apb_pwdata[12:8]), 11'd8, 11'd31));
          registers.t_rc <= 6'(limit(11'(apb_pwdata[21:16]), 11'd11, 11'd63));
          registers.t_rrd <= 4'(limit(11'(apb_pwdata[27:24]), 11'd2, 11'd15));
        end
        ADDRESS_TIMING1: begin
          registers.t_faw <= 6'(limit(11'(apb_pwdata[5:0]), 11'd9, 11'd63));
          registers.t_wr <= 4'(limit(11'(apb_pwdata[11:8]), 11'd3, 11'd15));
          registers.t_wtr <= 4'(limit(11'(apb_pwdata[15:12]), 11'd2, 11'd15));
          registers.t_rtp <= 4'(limit(11'(apb_pwdata[19:16]), 11'd2, 11'd15));
          registers.cas_latency <= 3'(limit(11'(apb_pwdata[26:24]), 11'd3, 11'd5));
        end
        ADDRESS_REFRESH: begin
          registers.t_rfc <= 8'(limit(11'(apb_pwdata[7:0]), 11'd35, 11'd255));
          registers.t_refi <= limit(apb_pwdata[26:16], 11'd256, 11'd1560);
        end
        ADDRESS_PHASE: begin
          registers.read_quota <= 4'(limit(11'(apb_pwdata[3:0]), 11'd1, 11'd8));
          registers.write_quota <= 4'(limit(11'(apb_pwdata[7:4]), 11'd1, 11'd8));
          registers.read_timer <= 8'(limit(11'(apb_pwdata[15:8]), 11'd16, 11'd255));
          registers.write_timer <= 8'(limit(11'(apb_pwdata[23:16]), 11'd16, 11'd255));
        end
        ADDRESS_DFI: begin
          registers.t_rddata_en <= 4'(limit(11'(apb_pwdata[3:0]), 11'd1, 11'd15));
        end
        default: begin
        end
      endcase
    end
  end

  // commit handshake
  assign commit_idle = !commit_request && !acknowledge_sync;
  assign commit_write = write_access && apb_paddr == ADDRESS_COMMIT && apb_pwdata[0] && commit_idle;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else if (acknowledge_sync) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end
  end

  // presetn leaves the holding register alone, so a commit it cuts short still loads whole values
  logic holding_clock;

  dmc_clock_gate holding_gate (
    .clk         (pclk),
    .enable      (commit_write),
    .test_enable (scan_mode),
    .gated_clock (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    commit_holding <= registers;
  end

  // invariants
  holding_stable : assert property (@(posedge pclk) disable iff (rst_n !== 1'b1)
    !commit_idle |=> $stable(commit_holding));

  request_until_acknowledge : assert property (@(posedge pclk) disable iff (rst_n !== 1'b1)
    $fell(commit_request) |-> $past(acknowledge_sync));

endmodule
