module dmc_write_path
  import dmc_pkg::*;
(
  input  logic                  clk_ck,
  input  logic                  clk_h,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_drain_ck_n,
  input  logic                  rst_drain_h_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [1:0]            phase,
  input  logic                  scan_mode,

  input  logic                  write_issue_valid,
  input  logic [1:0]            write_issue_core,
  input  logic [INDEX_BITS:0]   write_issue_slot,
  input  logic [15:0]           write_issue_strobe,

  output logic [CORES-1:0]      read_enable,
  output logic [CORES-1:0][7:0] read_address,
  input  logic [CORES-1:0][31:0] read_data_low,
  input  logic [CORES-1:0][31:0] read_data_high,

  output logic                  dfi_wrdata_en,
  output logic [31:0]           dfi_wrdata,
  output logic [3:0]            dfi_wrdata_mask
);

  // first beat (clk_h), address already latched from the issue registers
  logic                first_valid;
  logic [1:0]          first_core;
  logic [INDEX_BITS:0] first_slot;
  logic [15:0]         first_strobe;

  // second beat (clk_h), address latched from the first-beat registers
  logic       second_valid;
  logic [1:0] second_core;
  logic [7:0] second_strobe;

  logic [63:0] capture_data;
  logic [7:0]  capture_strobe;
  logic [5:0]  write_age;

  logic        first_clock;
  logic        second_clock;
  logic        capture_load;
  logic        capture_clock;

  // SRAM B ports, first beat straight from the issue registers, second beat from the clk_h registers
  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      read_enable[core] = (write_issue_valid && write_issue_core == 2'(core)) || (first_valid && first_core == 2'(core));
      if (write_issue_valid) begin
        read_address[core] = 8'({write_issue_slot, 1'b0});
      end else begin
        read_address[core] = 8'({first_slot, 1'b1});
      end
    end
  end

  always_ff @(posedge clk_h or negedge rst_drain_h_n) begin
    if (!rst_drain_h_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= write_issue_valid;
      second_valid <= first_valid;
    end
  end

  dmc_clock_gate first_gate (
    .clk(clk_h),
    .enable(write_issue_valid),
    .test_enable(scan_mode),
    .gated_clock(first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_drain_h_n) begin
    if (!rst_drain_h_n) begin
      first_core <= '0;
      first_slot <= '0;
      first_strobe <= '0;
    end else begin
      first_core <= write_issue_core;
      first_slot <= write_issue_slot;
      first_strobe <= write_issue_strobe;
    end
  end

  dmc_clock_gate second_gate (
    .clk(clk_h),
    .enable(first_valid),
    .test_enable(scan_mode),
    .gated_clock(second_clock)
  );

  always_ff @(posedge second_clock or negedge rst_drain_h_n) begin
    if (!rst_drain_h_n) begin
      second_core <= '0;
      second_strobe <= '0;
    end else begin
      second_core <= first_core;
      second_strobe <= first_strobe[15:8];
    end
  end

  // capture, one beat per clk_h edge
  assign capture_load = first_valid || second_valid;

  dmc_clock_gate capture_gate (
    .clk(clk_h),
    .enable(capture_load),
    .test_enable(scan_mode),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_drain_h_n) begin
    if (!rst_drain_h_n) begin
      capture_data <= '0;
      capture_strobe <= '0;
    end else if (first_valid) begin
      capture_data <= {read_data_high[first_core], read_data_low[first_core]};
      capture_strobe <= first_strobe[7:0];
    end else begin
      capture_data <= {read_data_high[second_core], read_data_low[second_core]};
      capture_strobe <= second_strobe;
    end
  end

  // write_age[k] is high in cycle t + k + 1 of a WRITE registered on edge t
  always_ff @(posedge clk_ck or negedge rst_drain_ck_n) begin
    if (!rst_drain_ck_n) begin
      write_age <= '0;
    end else begin
      write_age <= {write_age[4:0], write_issue_valid};
    end
  end

  // serialiser, low half of each beat first
  always_ff @(posedge clk_ck or negedge rst_drain_ck_n) begin
    if (!rst_drain_ck_n) begin
      dfi_wrdata_en <= 1'b0;
      dfi_wrdata <= '0;
      dfi_wrdata_mask <= '0;
    end else begin
      dfi_wrdata_en <= |write_age[5:2];
      if (write_age[2] || write_age[4]) begin
        dfi_wrdata <= capture_data[31:0];
        dfi_wrdata_mask <= ~capture_strobe[3:0];
      end else if (write_age[3] || write_age[5]) begin
        dfi_wrdata <= capture_data[63:32];
        dfi_wrdata_mask <= ~capture_strobe[7:4];
      end
    end
  end

  // invariants
  write_on_h_edge : assert property (@(posedge clk_ck) disable iff (rst_drain_ck_n !== 1'b1)
    write_issue_valid |-> phase == 2'd1 || phase == 2'd3);

  write_spacing : assert property (@(posedge clk_ck) disable iff (rst_drain_ck_n !== 1'b1)
    write_issue_valid |-> write_age[2:0] == 3'd0);

  one_beat_per_edge : assert property (@(posedge clk_h) disable iff (rst_drain_h_n !== 1'b1)
    !(first_valid && second_valid));

endmodule
