module dmc_read_path
  import dmc_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                  clk_ck,
  // the reset also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_ck_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  scan_mode,
  input  logic                  init_done,
  input  logic [3:0]            t_rddata_en,

  input  logic                  read_issue_valid,
  input  logic [1:0]            read_issue_core,
  input  logic [ENTRY_BITS-1:0] read_issue_entry,
  input  logic [TAG_BITS-1:0]   read_issue_tag,

  output logic                  dfi_rddata_en,
  input  logic [31:0]           dfi_rddata,
  input  logic                  dfi_rddata_valid,

  output logic                  fill_valid,
  output logic [1:0]            fill_core,
  output logic [ENTRY_BITS-1:0] fill_entry,
  output logic [BURST_BITS-1:0] fill_data,
  output logic [TAG_BITS-1:0]   fill_tag
);

  localparam int FLIGHT_DEPTH = 8;
  localparam int FLIGHT_BITS = $clog2(FLIGHT_DEPTH);

  typedef struct packed {
    logic [1:0]            core;
    logic [ENTRY_BITS-1:0] entry;
    logic [TAG_BITS-1:0]   tag;
  } flight_t;

  logic [14:1]                      issue_history;
  logic [15:0]                      issue_tap;
  logic                             enable_start;
  logic [1:0]                       enable_remaining;

  flight_t [FLIGHT_DEPTH-1:0]       flight;
  flight_t                          flight_head;
  logic [FLIGHT_BITS-1:0]           flight_write;
  logic [FLIGHT_BITS-1:0]           flight_read;
  logic [FLIGHT_BITS:0]             flight_count;
  logic [FLIGHT_BITS:0]             flight_count_next;
  logic                             flight_any;
  logic                             word_valid;
  logic [31:0]                      word_data;
  logic                             capture;
  logic                             complete;
  logic [1:0]                       word;

  // data enable, four cycles from T_RDDATA_EN after the read
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[13:1], read_issue_valid};
    end
  end

  // tap k is high when a READ was on the DFI k cycles ago; tap 15 only serves an illegal zero
  assign issue_tap = {1'b0, issue_history, read_issue_valid};
  assign enable_start = issue_tap[t_rddata_en - 4'd1];

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      dfi_rddata_en <= 1'b0;
      enable_remaining <= '0;
    end else begin
      dfi_rddata_en <= enable_start || enable_remaining != 2'd0;
      if (enable_start) begin
        enable_remaining <= 2'd3;
      end else if (enable_remaining != 2'd0) begin
        enable_remaining <= enable_remaining - 2'd1;
      end
    end
  end

  // read data registered at the edge
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk_ck) begin
    word_data <= dfi_rddata;
  end

  // reads in flight
  assign flight_head = flight[flight_read];
  assign capture = word_valid && init_done && flight_any;
  assign complete = capture && word == 2'd3;
  assign flight_count_next = flight_count + (FLIGHT_BITS + 1)'(read_issue_valid) - (FLIGHT_BITS + 1)'(complete);

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      flight_write <= '0;
      flight_read <= '0;
      flight_count <= '0;
      flight_any <= 1'b0;
    end else begin
      flight_write <= flight_write + FLIGHT_BITS'(read_issue_valid);
      flight_read <= flight_read + FLIGHT_BITS'(complete);
      flight_count <= flight_count_next;
      flight_any <= flight_count_next != '0;
    end
  end

  // flight entries, each loaded through its own clock gate
  for (genvar i = 0; i < FLIGHT_DEPTH; i++) begin : g_flight
    logic entry_clock;

    dmc_clock_gate entry_gate (
      .clk(clk_ck),
      .enable(read_issue_valid && flight_write == FLIGHT_BITS'(i)),
      .test_enable(scan_mode),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      flight[i] <= '{core: read_issue_core, entry: read_issue_entry, tag: read_issue_tag};
    end
  end

  // burst assembly
  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      word <= '0;
      fill_valid <= 1'b0;
    end else begin
      word <= word + 2'(capture);
      fill_valid <= complete;
    end
  end

  // a clock gate per word, and the core, entry and tag load with the last word, on complete
  logic [3:0] word_clock;

  for (genvar w = 0; w < 4; w++) begin : g_word
    dmc_clock_gate word_gate (
      .clk(clk_ck),
      .enable(capture && word == 2'(w)),
      .test_enable(scan_mode),
      .gated_clock(word_clock[w])
    );

    always_ff @(posedge word_clock[w]) begin
      fill_data[32*w +: 32] <= word_data;
    end
  end

  always_ff @(posedge word_clock[3]) begin
    fill_core <= flight_head.core;
    fill_entry <= flight_head.entry;
    fill_tag <= flight_head.tag;
  end

  // invariants
  flight_no_underflow: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    word_valid && init_done |-> flight_count != '0);

  flight_no_overflow: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    read_issue_valid |-> flight_count != (FLIGHT_BITS + 1)'(FLIGHT_DEPTH) || complete);

  reads_four_apart: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    read_issue_valid |-> issue_history[3:1] == '0);

  rddata_en_legal: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    t_rddata_en != 4'd0);

endmodule
