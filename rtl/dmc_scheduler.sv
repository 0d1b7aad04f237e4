module dmc_scheduler
  import dmc_pkg::*;
#(
  parameter int READ_BUFFER_DEPTH = 8,
  localparam int E = $clog2(READ_BUFFER_DEPTH)
) (
  input  logic                              clk_ck,
  input  logic                              rst_ck_n,
  input  logic                              rst_drain_ck_n,
  input  logic                              phase_odd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                           config_ck,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                              init_done,
  input  logic [3:0]                        init_command,
  input  logic [ROW_BITS-1:0]               init_address,
  input  logic [2:0]                        init_bank,
  input  logic                              init_cke,
  input  logic                              init_start,
  input  logic                              init_clock_stop,

  input  logic [BANKS-1:0]                  head_valid,
  input  descriptor_t [BANKS-1:0]           head,
  input  logic [BANKS-1:0][INDEX_BITS-1:0]  head_index,
  output logic [BANKS-1:0]                  pop,

  input  logic [BANKS-1:0]                  activate_ready,
  input  logic [BANKS-1:0]                  precharge_ready,
  input  logic [BANKS-1:0]                  read_ready,
  input  logic [BANKS-1:0]                  write_ready,
  input  logic [BANKS-1:0]                  idle_ready,
  output logic [BANKS-1:0]                  issue_activate,
  output logic [BANKS-1:0]                  issue_precharge,
  output logic                              issue_precharge_all,
  output logic [BANKS-1:0]                  issue_read,
  output logic [BANKS-1:0]                  issue_write,

  input  logic [CORES-1:0]                  entry_free,
  input  logic [CORES-1:0][E-1:0]           entry_index,
  output logic [CORES-1:0]                  entry_reserve,

  output logic                              read_issue_valid,
  output logic [1:0]                        read_issue_core,
  output logic [E-1:0]                      read_issue_entry,
  output logic [TAG_BITS-1:0]               read_issue_tag,

  output logic                              write_issue_valid,
  output logic [1:0]                        write_issue_core,
  output logic [INDEX_BITS:0]               write_issue_slot,
  output logic [15:0]                       write_issue_strobe,

  output logic                              dfi_cs_n,
  output logic                              dfi_ras_n,
  output logic                              dfi_cas_n,
  output logic                              dfi_we_n,
  output logic [ROW_BITS-1:0]               dfi_address,
  output logic [2:0]                        dfi_bank,
  output logic                              dfi_cke,
  output logic                              dfi_odt,
  output logic                              dfi_init_start,
  output logic                              dfi_dram_clk_disable
);

  function automatic logic [BANKS-1:0] first_bank(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] below;
    below[0] = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      below[b] = below[b-1] || request[b-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [2:0] bank_number(input logic [BANKS-1:0] onehot);
    logic [2:0] number;
    number = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (onehot[b]) begin
        number = number | 3'(b);
      end
    end
    return number;
  endfunction

  // priority masks of a phase: ahead[c][d] is set when core d comes before core c
  function automatic logic [CORES-1:0][CORES-1:0] priority_masks(input logic [1:0] leader);
    logic [CORES-1:0][CORES-1:0] masks;
    for (int c = 0; c < CORES; c++) begin
      for (int d = 0; d < CORES; d++) begin
        masks[c][d] = 2'(d - leader) < 2'(c - leader);
      end
    end
    return masks;
  endfunction

  // phase state
  logic                         phase_active;
  logic                         phase_write;
  logic [1:0]                   rotate_read;
  logic [1:0]                   rotate_write;
  logic [CORES-1:0][CORES-1:0]  ahead;
  logic [7:0]                   timer;
  logic                         timer_zero;
  logic [CORES-1:0][3:0]        quota;
  logic [CORES-1:0]             quota_left;
  logic [CORES-1:0]             prefer_upper;

  // bus and device counters with their flags
  logic [1:0]       cas_count;
  logic             cas_ok;
  logic [3:0]       rrd_count;
  logic             rrd_ok;
  logic [3:0][5:0]  faw_count;
  logic [1:0]       faw_pointer;
  logic             faw_ok;
  logic [4:0]       wtr_count;
  logic             wtr_ok;
  logic [3:0]       rtw_count;
  logic             rtw_ok;
  logic [3:0]       odt_gate_count;
  logic             odt_gate_ok;
  logic [2:0]       odt_hold;
  logic             write_odt_ok;
  logic             read_odt_ok;

  // refresh
  typedef enum logic [1:0] {
    REFRESH_IDLE,
    REFRESH_CLOSE,
    REFRESH_PAUSE,
    REFRESH_RECOVER
  } refresh_state_t;

  refresh_state_t   refresh_state;
  logic [10:0]      refi_count;
  logic [3:0]       refresh_owed;
  logic             refresh_due;
  logic [7:0]       refresh_count;
  logic             refresh_ok;
  logic             bank_commands_ok;

  // spacings from the configuration, each minus one
  logic [2:0] cas_latency;
  logic [4:0] wtr_load;
  logic [3:0] rtw_load;
  logic [3:0] odt_gate_load;
  logic [2:0] odt_hold_load;

  assign cas_latency = config_ck.cas_latency;
  assign wtr_load = {2'b00, cas_latency} + {1'b0, config_ck.t_wtr} + 5'd2;
  assign rtw_load = config_ck.odt_enable ? {1'b0, cas_latency} + 4'd4 : 4'd5;
  assign odt_gate_load = {1'b0, cas_latency} + 4'd2;
  assign odt_hold_load = cas_latency + 3'd1;

  // CAS select
  logic [BANKS-1:0] bank_cas_ready;
  logic [CORES-1:0] core_request;
  logic [CORES-1:0] core_grant;
  logic [CORES-1:0] core_upper;
  logic             read_bus_ok;
  logic             write_bus_ok;
  logic             bus_ok;
  logic             cas_window;
  logic             cas_fire;
  logic [BANKS-1:0] cas_bank_onehot;
  logic [1:0]       cas_core;
  logic [2:0]       cas_bank;

  assign read_bus_ok = wtr_ok && read_odt_ok;
  assign write_bus_ok = rtw_ok && write_odt_ok;
  assign bus_ok = phase_write ? write_bus_ok : read_bus_ok;
  assign bank_cas_ready = phase_write ? write_ready : read_ready;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      core_request[c] = (bank_cas_ready[2*c] || bank_cas_ready[2*c+1]) && quota_left[c] && (phase_write || entry_free[c]);
      core_upper[c] = bank_cas_ready[2*c+1] && (!bank_cas_ready[2*c] || prefer_upper[c]);
    end
    for (int c = 0; c < CORES; c++) begin
      core_grant[c] = core_request[c] && ((core_request & ahead[c]) == '0);
    end
  end

  // a WRITE only in a cycle that ends on a clk_h edge
  assign cas_window = phase_active && !timer_zero && cas_ok && bus_ok && (!phase_write || !phase_odd);
  assign cas_fire = cas_window && (core_request != '0);

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      cas_bank_onehot[2*c] = cas_window && core_grant[c] && !core_upper[c];
      cas_bank_onehot[2*c+1] = cas_window && core_grant[c] && core_upper[c];
    end
  end

  always_comb begin
    cas_core = '0;
    for (int c = 0; c < CORES; c++) begin
      if (core_grant[c]) begin
        cas_core = cas_core | 2'(c);
      end
    end
  end

  assign cas_bank = {cas_core, core_upper[cas_core]};

  // PRECHARGE and ACTIVATE, round-robin over the banks
  logic [BANKS-1:0] precharge_request;
  logic [BANKS-1:0] activate_request;
  logic [BANKS-1:0] precharge_mask;
  logic [BANKS-1:0] activate_mask;
  logic [BANKS-1:0] precharge_grant;
  logic [BANKS-1:0] activate_grant;
  logic             precharge_fire;
  logic             activate_fire;

  assign precharge_request = bank_commands_ok ? precharge_ready : '0;
  assign activate_request = (bank_commands_ok && rrd_ok && faw_ok) ? activate_ready : '0;
  assign precharge_grant = ((precharge_request & precharge_mask) != '0) ? first_bank(precharge_request & precharge_mask) : first_bank(precharge_request);
  assign activate_grant = ((activate_request & activate_mask) != '0) ? first_bank(activate_request & activate_mask) : first_bank(activate_request);
  assign precharge_fire = !cas_fire && (precharge_request != '0);
  assign activate_fire = !cas_fire && (precharge_request == '0) && (activate_request != '0);

  // refresh commands
  logic close_fire;
  logic refresh_fire;

  assign close_fire = refresh_state == REFRESH_CLOSE && (&idle_ready);
  assign refresh_fire = refresh_state == REFRESH_PAUSE && refresh_ok;

  // issue to the bank machines
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_read[b] = cas_bank_onehot[b] && !phase_write;
      issue_write[b] = cas_bank_onehot[b] && phase_write;
      issue_precharge[b] = precharge_fire && precharge_grant[b];
      issue_activate[b] = activate_fire && activate_grant[b];
    end
  end

  assign issue_precharge_all = close_fire;

  // column and row of the chosen banks
  logic [COLUMN_BITS-1:0] cas_column;
  logic [ROW_BITS-1:0]    activate_row;

  always_comb begin
    cas_column = '0;
    activate_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      cas_column = cas_column | (cas_bank_onehot[b] ? head[b].column : '0);
      activate_row = activate_row | (activate_grant[b] ? head[b].row : '0);
    end
  end

  // command register
  logic [3:0]          command_next;
  logic [ROW_BITS-1:0] address_next;
  logic [2:0]          bank_next;

  always_comb begin
    command_next = COMMAND_NOP;
    address_next = '0;
    bank_next = '0;
    if (!init_done) begin
      command_next = init_command;
      address_next = init_address;
      bank_next = init_bank;
    end else if (close_fire) begin
      command_next = COMMAND_PRECHARGE;
      address_next[10] = 1'b1;
    end else if (refresh_fire) begin
      command_next = COMMAND_REFRESH;
    end else if (cas_fire) begin
      command_next = phase_write ? COMMAND_WRITE : COMMAND_READ;
      address_next[9:3] = cas_column;
      bank_next = cas_bank;
    end else if (precharge_fire) begin
      command_next = COMMAND_PRECHARGE;
      bank_next = bank_number(precharge_grant);
    end else if (activate_fire) begin
      command_next = COMMAND_ACTIVATE;
      address_next = activate_row;
      bank_next = bank_number(activate_grant);
    end
  end

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= COMMAND_NOP;
      dfi_address <= '0;
      dfi_bank <= '0;
      dfi_init_start <= 1'b0;
    end else begin
      {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= command_next;
      dfi_address <= address_next;
      dfi_bank <= bank_next;
      dfi_init_start <= init_start;
    end
  end

  // issue registers
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      pop <= '0;
      entry_reserve <= '0;
      read_issue_valid <= 1'b0;
      read_issue_core <= '0;
      read_issue_entry <= '0;
      read_issue_tag <= '0;
      write_issue_valid <= 1'b0;
      write_issue_core <= '0;
      write_issue_slot <= '0;
      write_issue_strobe <= '0;
    end else begin
      pop <= cas_bank_onehot;
      for (int c = 0; c < CORES; c++) begin
        entry_reserve[c] <= cas_fire && !phase_write && core_grant[c];
      end
      read_issue_valid <= cas_fire && !phase_write;
      read_issue_core <= cas_core;
      read_issue_entry <= entry_index[cas_core];
      read_issue_tag <= head[cas_bank].tag;
      write_issue_valid <= cas_fire && phase_write;
      write_issue_core <= cas_core;
      write_issue_slot <= {cas_bank[0], head_index[cas_bank]};
      write_issue_strobe <= head[cas_bank].strobe;
    end
  end

  // round-robin masks: the banks after the granted one come first next time
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      precharge_mask <= '0;
      activate_mask <= '0;
    end else begin
      if (precharge_fire) begin
        for (int b = 0; b < BANKS; b++) begin
          precharge_mask[b] <= (precharge_grant & ((BANKS)'(1 << b) - 1'b1)) != '0;
        end
      end
      if (activate_fire) begin
        for (int b = 0; b < BANKS; b++) begin
          activate_mask[b] <= (activate_grant & ((BANKS)'(1 << b) - 1'b1)) != '0;
        end
      end
    end
  end

  // eligibility and phase sequencing
  logic [CORES-1:0] eligible_read;
  logic [CORES-1:0] eligible_write;
  logic             any_read;
  logic             any_write;
  logic             all_done;
  logic             phase_start;
  logic             phase_end;
  logic             start_write;
  logic [1:0]       next_leader;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      eligible_read[c] = ((head_valid[2*c] && !head[2*c].write) || (head_valid[2*c+1] && !head[2*c+1].write)) && entry_free[c];
      eligible_write[c] = (head_valid[2*c] && head[2*c].write) || (head_valid[2*c+1] && head[2*c+1].write);
    end
  end

  assign any_read = eligible_read != '0;
  assign any_write = eligible_write != '0;
  assign all_done = (quota_left & (phase_write ? eligible_write : eligible_read)) == '0;
  assign phase_end = phase_active && (timer_zero || all_done);
  assign phase_start = !phase_active && init_done && config_ck.enable && !refresh_due && refresh_state == REFRESH_IDLE && (any_read || any_write);
  assign start_write = phase_write ? !any_read : any_write;
  assign next_leader = start_write ? rotate_write + 2'd1 : rotate_read + 2'd1;

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      phase_active <= 1'b0;
      phase_write <= 1'b1;
      rotate_read <= 2'd3;
      rotate_write <= 2'd3;
      ahead <= '0;
    end else if (phase_start) begin
      phase_active <= 1'b1;
      phase_write <= start_write;
      ahead <= priority_masks(next_leader);
      if (start_write) begin
        rotate_write <= next_leader;
      end else begin
        rotate_read <= next_leader;
      end
    end else if (phase_end) begin
      phase_active <= 1'b0;
    end
  end

  // phase timer, counting only the cycles after the turnaround
  logic [7:0] timer_load;

  assign timer_load = start_write ? config_ck.write_timer : config_ck.read_timer;

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      timer <= '0;
      timer_zero <= 1'b1;
    end else if (phase_start) begin
      timer <= timer_load;
      timer_zero <= timer_load == 8'd0;
    end else if (phase_active && !timer_zero && bus_ok) begin
      timer <= timer - 8'd1;
      timer_zero <= timer == 8'd1;
    end
  end

  // quotas and bank alternation
  logic [3:0] quota_load;

  assign quota_load = start_write ? config_ck.write_quota : config_ck.read_quota;

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      quota <= '0;
      quota_left <= '0;
      prefer_upper <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (phase_start) begin
          quota[c] <= quota_load;
          quota_left[c] <= quota_load != 4'd0;
        end else if (cas_fire && core_grant[c]) begin
          quota[c] <= quota[c] - 4'd1;
          quota_left[c] <= quota[c] != 4'd1;
        end
        if (cas_fire && core_grant[c]) begin
          prefer_upper[c] <= !core_upper[c];
        end
      end
    end
  end

  // CAS to CAS
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      cas_count <= '0;
      cas_ok <= 1'b1;
    end else if (cas_fire) begin
      cas_count <= 2'd3;
      cas_ok <= 1'b0;
    end else begin
      cas_count <= (cas_count != 2'd0) ? cas_count - 2'd1 : 2'd0;
      cas_ok <= cas_count <= 2'd1;
    end
  end

  // tRRD and tFAW
  logic [1:0] faw_after;

  assign faw_after = faw_pointer + 2'd1;

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      rrd_count <= '0;
      rrd_ok <= 1'b1;
      faw_count <= '0;
      faw_pointer <= '0;
      faw_ok <= 1'b1;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (activate_fire && faw_pointer == 2'(i)) begin
          faw_count[i] <= config_ck.t_faw - 6'd1;
        end else if (faw_count[i] != 6'd0) begin
          faw_count[i] <= faw_count[i] - 6'd1;
        end
      end
      if (activate_fire) begin
        rrd_count <= config_ck.t_rrd - 4'd1;
        rrd_ok <= config_ck.t_rrd <= 4'd1;
        faw_pointer <= faw_after;
        faw_ok <= faw_count[faw_after] <= 6'd1;
      end else begin
        rrd_count <= (rrd_count != 4'd0) ? rrd_count - 4'd1 : 4'd0;
        rrd_ok <= rrd_count <= 4'd1;
        faw_ok <= faw_count[faw_pointer] <= 6'd1;
      end
    end
  end

  // turnarounds
  logic read_fire;
  logic write_fire;

  assign read_fire = cas_fire && !phase_write;
  assign write_fire = cas_fire && phase_write;

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      wtr_count <= '0;
      wtr_ok <= 1'b1;
      rtw_count <= '0;
      rtw_ok <= 1'b1;
      odt_gate_count <= '0;
      odt_gate_ok <= 1'b1;
    end else begin
      if (write_fire) begin
        wtr_count <= wtr_load;
        wtr_ok <= 1'b0;
      end else begin
        wtr_count <= (wtr_count != 5'd0) ? wtr_count - 5'd1 : 5'd0;
        wtr_ok <= wtr_count <= 5'd1;
      end
      if (read_fire) begin
        rtw_count <= rtw_load;
        rtw_ok <= 1'b0;
        odt_gate_count <= odt_gate_load;
        odt_gate_ok <= 1'b0;
      end else begin
        rtw_count <= (rtw_count != 4'd0) ? rtw_count - 4'd1 : 4'd0;
        rtw_ok <= rtw_count <= 4'd1;
        odt_gate_count <= (odt_gate_count != 4'd0) ? odt_gate_count - 4'd1 : 4'd0;
        odt_gate_ok <= odt_gate_count <= 4'd1;
      end
    end
  end

  // on-die termination
  // Each WRITE carries its own termination in the hold count, which runs on the drain reset so that a burst issued
  // just before rst_n keeps it. The drain sees the reset configuration, so nothing on the drain reset reads it.
  logic odt_next;
  logic odt_high;
  logic odt_low;

  assign odt_next = (config_ck.odt_enable && phase_active && phase_write && odt_gate_ok) || odt_hold != 3'd0;

  always_ff @(posedge clk_ck or negedge rst_drain_ck_n) begin
    if (!rst_drain_ck_n) begin
      dfi_odt <= 1'b0;
      odt_hold <= '0;
    end else begin
      dfi_odt <= odt_next;
      if (write_fire && config_ck.odt_enable) begin
        odt_hold <= odt_hold_load;
      end else if (odt_hold != 3'd0) begin
        odt_hold <= odt_hold - 3'd1;
      end
    end
  end

  // the enable is taken in the same cycle as the WRITE, so a commit that sets it waits for two cycles of termination
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      odt_high <= 1'b0;
      odt_low <= 1'b0;
    end else begin
      odt_high <= dfi_odt && odt_next;
      odt_low <= !dfi_odt && !odt_next;
    end
  end

  assign write_odt_ok = !config_ck.odt_enable || odt_high;
  assign read_odt_ok = odt_low;

  // refresh interval and sequence
  // refreshes that fall due while one waits are counted and issued in the same sequence, T_RFC apart
  logic       refi_expire;
  logic [3:0] refresh_owed_next;
  logic       refresh_due_next;
  logic [7:0] refresh_load;

  assign refi_expire = init_done && refi_count == 11'd0;
  assign refresh_owed_next = refresh_owed + 4'(refi_expire) - 4'(refresh_fire);
  assign refresh_due_next = refresh_owed_next != 4'd0;
  assign refresh_load = close_fire ? {4'd0, config_ck.t_rp} : config_ck.t_rfc - 8'd1;

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      refi_count <= '0;
      refresh_owed <= '0;
      refresh_due <= 1'b0;
    end else begin
      if (!init_done || refi_count == 11'd0) begin
        refi_count <= config_ck.t_refi - 11'd1;
      end else begin
        refi_count <= refi_count - 11'd1;
      end
      refresh_owed <= refresh_owed_next;
      refresh_due <= refresh_due_next;
    end
  end

  refresh_state_t refresh_state_next;

  always_comb begin
    refresh_state_next = refresh_state;
    case (refresh_state)
      REFRESH_IDLE: begin
        if (refresh_due && !phase_active) begin
          refresh_state_next = REFRESH_CLOSE;
        end
      end
      REFRESH_CLOSE: begin
        if (close_fire) begin
          refresh_state_next = REFRESH_PAUSE;
        end
      end
      REFRESH_PAUSE: begin
        if (refresh_fire && refresh_owed == 4'd1 && !refi_expire) begin
          refresh_state_next = REFRESH_RECOVER;
        end
      end
      default: begin
        if (refresh_ok) begin
          refresh_state_next = REFRESH_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      refresh_state <= REFRESH_IDLE;
      refresh_count <= '0;
      refresh_ok <= 1'b1;
      bank_commands_ok <= 1'b0;
    end else begin
      refresh_state <= refresh_state_next;
      if (close_fire || refresh_fire) begin
        refresh_count <= refresh_load;
        refresh_ok <= 1'b0;
      end else begin
        refresh_count <= (refresh_count != 8'd0) ? refresh_count - 8'd1 : 8'd0;
        refresh_ok <= refresh_count <= 8'd1;
      end
      bank_commands_ok <= init_done && refresh_state_next == REFRESH_IDLE && !refresh_due_next;
    end
  end

  // clock enable, set by the initialisation and cleared only by the drain reset
  always_ff @(posedge clk_ck or negedge rst_drain_ck_n) begin
    if (!rst_drain_ck_n) begin
      dfi_cke <= 1'b0;
    end else begin
      dfi_cke <= dfi_cke || init_cke;
    end
  end

  // no reset here: the DRAM clock must still run on the edge that registers CKE low, so the stop follows the
  // registered CKE by a cycle, also when the drain reset clears CKE
  always_ff @(posedge clk_ck) begin
    dfi_dram_clk_disable <= init_clock_stop && !dfi_cke;
  end

  // command checks
  logic command_read;
  logic command_write;
  logic command_activate;

  assign command_read = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} == COMMAND_READ;
  assign command_write = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} == COMMAND_WRITE;
  assign command_activate = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} == COMMAND_ACTIVATE;

  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) (command_read || command_write) |-> !$past(command_read || command_write, 1) && !$past(command_read || command_write, 2) && !$past(command_read || command_write, 3));
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) command_write |-> phase_odd);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) command_activate && init_done |-> !$past(command_activate, 1));
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) $onehot0({close_fire, refresh_fire, cas_fire, precharge_fire, activate_fire}));
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) activate_fire |-> rrd_count == 4'd0 && faw_count[faw_pointer] == 6'd0);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) read_fire |-> wtr_count == 5'd0 && !dfi_odt && !$past(dfi_odt));
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) write_fire |-> rtw_count == 4'd0 && (!config_ck.odt_enable || (dfi_odt && $past(dfi_odt))));
  assert property (@(posedge clk_ck) disable iff (rst_drain_ck_n !== 1'b1) $rose(dfi_odt) |-> $past(config_ck.odt_enable && rst_ck_n));
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) cas_fire |-> cas_count == 2'd0 && (quota_left & core_grant) != '0);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) read_fire |-> (entry_free & core_grant) != '0);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) refresh_owed <= 4'd8);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) (cas_fire || precharge_fire || activate_fire) |-> init_done && refresh_state == REFRESH_IDLE);

endmodule
