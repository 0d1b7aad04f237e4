module dmc_bank_machine
  import dmc_pkg::*;
(
  input  logic        clk_ck,
  // the reset also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_ck_n,
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     config_ck,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pop,

  input  logic        issue_activate,
  input  logic        issue_precharge,
  input  logic        issue_precharge_all,
  input  logic        issue_read,
  input  logic        issue_write,

  output logic        activate_ready,
  output logic        precharge_ready,
  output logic        read_ready,
  output logic        write_ready,
  output logic        idle_ready
);

  logic                open;
  logic [ROW_BITS-1:0] open_row;
  logic [3:0]          rcd_count;
  logic [4:0]          ras_count;
  logic [5:0]          rc_count;
  logic [3:0]          rp_count;
  logic [4:0]          rtp_count;
  logic [4:0]          wr_count;

  // reload values, each the spacing minus one
  logic [3:0] rcd_load;
  logic [4:0] ras_load;
  logic [5:0] rc_load;
  logic [3:0] rp_load;
  logic [3:0] rpa_load;
  logic [4:0] rtp_load;
  logic [4:0] wr_load;

  assign rcd_load = config_ck.t_rcd - 4'd1;
  assign ras_load = config_ck.t_ras - 5'd1;
  assign rc_load = config_ck.t_rc - 6'd1;
  assign rp_load = config_ck.t_rp - 4'd1;
  assign rpa_load = config_ck.t_rp;
  assign rtp_load = (config_ck.t_rtp < 4'd2) ? 5'd3 : {1'b0, config_ck.t_rtp} + 5'd1;
  assign wr_load = {2'b00, config_ck.cas_latency} + {1'b0, config_ck.t_wr} + 5'd2;

  logic issue_cas;

  assign issue_cas = issue_read | issue_write;

  // row state
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      open <= 1'b0;
      open_row <= '0;
    end else if (issue_activate) begin
      open <= 1'b1;
      open_row <= head.row;
    end else if (issue_precharge || issue_precharge_all) begin
      open <= 1'b0;
    end
  end

  // timing counters
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      rcd_count <= '0;
      ras_count <= '0;
      rc_count <= '0;
    end else if (issue_activate) begin
      rcd_count <= rcd_load;
      ras_count <= ras_load;
      rc_count <= rc_load;
    end else begin
      rcd_count <= (rcd_count != 4'd0) ? rcd_count - 4'd1 : 4'd0;
      ras_count <= (ras_count != 5'd0) ? ras_count - 5'd1 : 5'd0;
      rc_count <= (rc_count != 6'd0) ? rc_count - 6'd1 : 6'd0;
    end
  end

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      rp_count <= '0;
    end else if (issue_precharge_all) begin
      rp_count <= rpa_load;
    end else if (issue_precharge) begin
      rp_count <= rp_load;
    end else if (rp_count != 4'd0) begin
      rp_count <= rp_count - 4'd1;
    end
  end

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      rtp_count <= '0;
    end else if (issue_read) begin
      rtp_count <= rtp_load;
    end else if (rtp_count != 5'd0) begin
      rtp_count <= rtp_count - 5'd1;
    end
  end

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      wr_count <= '0;
    end else if (issue_write) begin
      wr_count <= wr_load;
    end else if (wr_count != 5'd0) begin
      wr_count <= wr_count - 5'd1;
    end
  end

  // flags for the next cycle
  // a counter at 1 now is 0 after this edge, so its spacing has passed for a command on the edge after.
  // a closed bank, a row miss and a row hit exclude each other, so each flag is cleared only by its own command and by
  // PRECHARGE ALL, which keeps the late issue decision short on its way into these registers.
  logic head_stays;
  logic row_hit;
  logic precharge_timing;
  logic activate_timing;

  assign head_stays = head_valid && !pop;
  assign row_hit = open_row == head.row;
  assign precharge_timing = (ras_count <= 5'd1) && (rtp_count <= 5'd1) && (wr_count <= 5'd1);
  assign activate_timing = (rp_count <= 4'd1) && (rc_count <= 6'd1);

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      activate_ready <= 1'b0;
      precharge_ready <= 1'b0;
      read_ready <= 1'b0;
      write_ready <= 1'b0;
      idle_ready <= 1'b0;
    end else begin
      activate_ready <= !issue_activate && !issue_precharge_all && head_stays && !open && activate_timing;
      precharge_ready <= !issue_precharge && !issue_precharge_all && head_stays && open && !row_hit && precharge_timing;
      read_ready <= !issue_cas && !issue_precharge_all && head_stays && open && row_hit && !head.write && (rcd_count <= 4'd1);
      write_ready <= !issue_cas && !issue_precharge_all && head_stays && open && row_hit && head.write && (rcd_count <= 4'd1);
      idle_ready <= !issue_activate && !issue_cas && (!open || issue_precharge || precharge_timing);
    end
  end

  // command checks
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) issue_activate |-> !open && rp_count == 4'd0 && rc_count == 6'd0);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) issue_cas |-> open && row_hit && rcd_count == 4'd0);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) issue_read |-> head_valid && !head.write);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) issue_write |-> head_valid && head.write);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) issue_precharge |-> open && head_valid && !row_hit && ras_count == 5'd0 && rtp_count == 5'd0 && wr_count == 5'd0);
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) $onehot0({issue_activate, issue_precharge, issue_cas, issue_precharge_all}));
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) issue_precharge_all |-> !open || (ras_count == 5'd0 && rtp_count == 5'd0 && wr_count == 5'd0));

endmodule
