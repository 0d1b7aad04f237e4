module dmc_read_buffer
  import dmc_pkg::*;
#(
  parameter int CORE = 0,
  parameter int DEPTH = 8,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                  clk_ck,
  input  logic                  clk_q,
  // the reset also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_ck_n,
  input  logic                  rst_q_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [1:0]            phase,
  input  logic                  scan_mode,

  output logic                  entry_free,
  output logic [ENTRY_BITS-1:0] entry_index,
  input  logic                  entry_reserve,

  input  logic                  fill_valid,
  input  logic [1:0]            fill_core,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [BURST_BITS-1:0] fill_data,
  input  logic [TAG_BITS-1:0]   fill_tag,

  output logic                  drain_valid,
  output logic [BURST_BITS-1:0] drain_data,
  output logic [TAG_BITS-1:0]   drain_tag,
  input  logic                  drain_take
);

  localparam int USED_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                 fill_enable;
  logic [DEPTH-1:0]                 entry_clock;
  logic [DEPTH-1:0][BURST_BITS-1:0] entry_data;
  logic [DEPTH-1:0][TAG_BITS-1:0]   entry_tag;
  logic [DEPTH-1:0]                 filled;

  logic [USED_BITS-1:0]             used;
  logic [USED_BITS-1:0]             used_next;
  logic                             release_entry;
  logic [ENTRY_BITS-1:0]            drain_pointer;
  logic [ENTRY_BITS-1:0]            following_pointer;
  logic [ENTRY_BITS-1:0]            present;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    return entry == ENTRY_BITS'(DEPTH - 1) ? '0 : entry + 1'b1;
  endfunction

  // entries, each loaded through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    assign fill_enable[i] = fill_valid && fill_core == 2'(CORE) && fill_entry == ENTRY_BITS'(i);

    dmc_clock_gate gate (
      .clk(clk_ck),
      .enable(fill_enable[i]),
      .test_enable(scan_mode),
      .gated_clock(entry_clock[i])
    );

    logic [BURST_BITS-1:0] data;
    logic [TAG_BITS-1:0]   tag;

    always_ff @(posedge entry_clock[i]) begin
      data <= fill_data;
      tag <= fill_tag;
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
  end

  // reservation, fill and release in clk_ck
  assign release_entry = phase == 2'd3 && drain_take;
  assign used_next = used + USED_BITS'(entry_reserve) - USED_BITS'(release_entry);

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      used <= '0;
      entry_free <= 1'b0;
      entry_index <= '0;
      filled <= '0;
    end else begin
      used <= used_next;
      entry_free <= used_next != USED_BITS'(DEPTH);
      if (entry_reserve) begin
        entry_index <= next_entry(entry_index);
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (fill_enable[i]) begin
          filled[i] <= 1'b1;
        end else if (release_entry && drain_pointer == ENTRY_BITS'(i)) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  // drain in fill order in clk_q
  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      drain_pointer <= '0;
      following_pointer <= ENTRY_BITS'(1);
    end else if (drain_take) begin
      drain_pointer <= following_pointer;
      following_pointer <= next_entry(following_pointer);
    end
  end

  // the port has copied the burst while drain_take is high, so the next entry is shown already
  assign present = drain_take ? following_pointer : drain_pointer;
  assign drain_valid = filled[present];
  assign drain_data = entry_data[present];
  assign drain_tag = entry_tag[present];

  // invariants
  function automatic logic in_use(input logic [ENTRY_BITS-1:0] entry);
    int offset;
    offset = (int'(entry) + DEPTH - int'(drain_pointer)) % DEPTH;
    return offset < int'(used);
  endfunction

  used_in_range: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    used <= USED_BITS'(DEPTH));

  reserve_only_offered: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    entry_reserve |-> entry_free);

  fill_only_reserved: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    fill_valid && fill_core == 2'(CORE) |-> in_use(fill_entry) && !filled[fill_entry]);

  following_in_step: assert property (@(posedge clk_q) disable iff (rst_q_n !== 1'b1)
    following_pointer == next_entry(drain_pointer));

  release_only_filled: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    release_entry |-> filled[drain_pointer] && used != '0);

  fill_not_released: assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1)
    fill_valid && fill_core == 2'(CORE) && release_entry |-> fill_entry != drain_pointer);

endmodule
