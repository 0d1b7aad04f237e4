module dmc_bank_heads
  import dmc_pkg::*;
(
  input  logic                                clk_ck,
  input  logic                                clk_h,
  input  logic                                rst_ck_n,
  input  logic                                rst_h_n,
  input  logic                                phase_odd,
  input  logic                                scan_mode,

  input  logic                                descriptor_write_valid,
  input  logic [2:0]                          descriptor_write_bank,
  input  logic [INDEX_BITS-1:0]               descriptor_write_index,
  input  descriptor_t                         descriptor_write_data,

  output logic                                slot_release_valid,
  output logic [2:0]                          slot_release_bank,

  output logic                                sram_read_enable,
  output logic [INDEX_BITS+2:0]               sram_read_address,
  input  logic [63:0]                         sram_read_data,

  input  logic [BANKS-1:0]                    pop,
  output logic [BANKS-1:0]                    head_valid,
  output descriptor_t [BANKS-1:0]             head,
  output logic [BANKS-1:0][INDEX_BITS-1:0]    head_index
);

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic h_edge;
  logic mid_edge;

  // phase_odd is phase[0]: the next clk_ck edge is a clk_h edge
  assign h_edge = phase_odd;
  assign mid_edge = !phase_odd;

  // descriptor from the enqueue, taken once per clk_h cycle
  logic take;

  assign take = descriptor_write_valid && h_edge;

  // refill pipeline in clk_h
  logic [INDEX_BITS+2:0]      fetch_address;
  logic                       fetch_valid;
  logic [INDEX_BITS+2:0]      capture_address;
  logic                       capture_valid;
  descriptor_t                capture_data;
  logic [63-DESCRIPTOR_BITS:0] unused_data;

  assign unused_data = sram_read_data[63:DESCRIPTOR_BITS];

  // refill delivered on the mid edge after the capture edge
  logic               deliver;
  logic [2:0]         deliver_bank;

  assign deliver = capture_valid && mid_edge;
  assign deliver_bank = capture_address[INDEX_BITS+2:INDEX_BITS];

  // bank state
  logic [BANKS-1:0]                  next_valid;
  descriptor_t [BANKS-1:0]           next;
  logic [BANKS-1:0][INDEX_BITS-1:0]  next_index;
  logic [BANKS-1:0][COUNT_BITS-1:0]  stored;
  logic [BANKS-1:0][1:0]             in_flight;
  logic [BANKS-1:0][INDEX_BITS-1:0]  read_index;

  // refill choice, round-robin over the banks
  logic [BANKS-1:0] want;
  logic [BANKS-1:0] fetch_mask;
  logic [BANKS-1:0] fetch_grant;
  logic             fetch_start;
  logic [2:0]       fetch_bank;

  function automatic logic [BANKS-1:0] first_one(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] below;
    below[0] = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      below[b] = below[b-1] || request[b-1];
    end
    return request & ~below;
  endfunction

  // stored counts descriptors taken on an earlier edge, so a slot is read two clk_h edges after its write at the earliest
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      want[b] = (stored[b] != '0) && (3'(head_valid[b]) + 3'(next_valid[b]) + 3'(in_flight[b]) < 3'd2);
    end
  end

  assign fetch_grant = ((want & fetch_mask) != '0) ? first_one(want & fetch_mask) : first_one(want);

  always_comb begin
    fetch_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (fetch_grant[b]) begin
        fetch_bank = 3'(b);
      end
    end
  end

  assign fetch_start = h_edge && (want != '0);

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      fetch_mask <= '0;
    end else if (fetch_start) begin
      for (int b = 0; b < BANKS; b++) begin
        fetch_mask[b] <= (fetch_grant & ((BANKS)'(1 << b) - 1'b1)) != '0;
      end
    end
  end

  // SRAM port B: address on one clk_h edge, latched on the next, captured on the one after
  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      sram_read_enable <= 1'b0;
      sram_read_address <= '0;
    end else begin
      sram_read_enable <= want != '0;
      sram_read_address <= {fetch_bank, read_index[fetch_bank]};
    end
  end

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      fetch_valid <= 1'b0;
      fetch_address <= '0;
      capture_valid <= 1'b0;
      capture_address <= '0;
      capture_data <= '0;
    end else begin
      fetch_valid <= sram_read_enable;
      fetch_address <= sram_read_address;
      capture_valid <= fetch_valid;
      capture_address <= fetch_address;
      capture_data <= descriptor_t'(sram_read_data[DESCRIPTOR_BITS-1:0]);
    end
  end

  // head and next of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bypass;
    logic push;
    logic refill;
    logic fetch_here;
    logic room;
    descriptor_t push_data;
    logic [INDEX_BITS-1:0] push_index;
    logic head_load;
    logic next_load;
    logic head_clock;
    logic next_clock;

    assign room = !(head_valid[b] && next_valid[b]) || pop[b];
    assign bypass = take && descriptor_write_bank == 3'(b) && stored[b] == '0 && in_flight[b] == 2'd0 && room;
    assign refill = deliver && deliver_bank == 3'(b);
    assign push = bypass || refill;
    assign push_data = refill ? capture_data : descriptor_write_data;
    assign push_index = refill ? capture_address[INDEX_BITS-1:0] : descriptor_write_index;
    assign fetch_here = fetch_start && fetch_grant[b];

    always_ff @(posedge clk_ck or negedge rst_ck_n) begin
      if (!rst_ck_n) begin
        head_valid[b] <= 1'b0;
        next_valid[b] <= 1'b0;
      end else begin
        if (pop[b]) begin
          if (next_valid[b]) begin
            head_valid[b] <= 1'b1;
            next_valid[b] <= push;
          end else begin
            head_valid[b] <= push;
          end
        end else if (push) begin
          if (!head_valid[b]) begin
            head_valid[b] <= 1'b1;
          end else begin
            next_valid[b] <= 1'b1;
          end
        end
      end
    end

    // head and next, each loaded through its own clock gate
    assign head_load = pop[b] || (push && !head_valid[b]);
    assign next_load = pop[b] ? next_valid[b] : push && head_valid[b];

    dmc_clock_gate head_gate (
      .clk(clk_ck),
      .enable(head_load),
      .test_enable(scan_mode),
      .gated_clock(head_clock)
    );

    dmc_clock_gate next_gate (
      .clk(clk_ck),
      .enable(next_load),
      .test_enable(scan_mode),
      .gated_clock(next_clock)
    );

    always_ff @(posedge head_clock or negedge rst_ck_n) begin
      if (!rst_ck_n) begin
        head[b] <= '0;
        head_index[b] <= '0;
      end else if (pop[b] && next_valid[b]) begin
        head[b] <= next[b];
        head_index[b] <= next_index[b];
      end else begin
        head[b] <= push_data;
        head_index[b] <= push_index;
      end
    end

    always_ff @(posedge next_clock or negedge rst_ck_n) begin
      if (!rst_ck_n) begin
        next[b] <= '0;
        next_index[b] <= '0;
      end else begin
        next[b] <= push_data;
        next_index[b] <= push_index;
      end
    end

    // descriptors in the SRAM, reads on their way and the oldest unread slot
    always_ff @(posedge clk_ck or negedge rst_ck_n) begin
      if (!rst_ck_n) begin
        stored[b] <= '0;
        in_flight[b] <= '0;
        read_index[b] <= '0;
      end else begin
        stored[b] <= stored[b] + COUNT_BITS'(take && descriptor_write_bank == 3'(b) && !bypass) - COUNT_BITS'(fetch_here);
        in_flight[b] <= in_flight[b] + 2'(fetch_here) - 2'(refill);
        if (bypass || fetch_here) begin
          read_index[b] <= read_index[b] + 1'b1;
        end
      end
    end

    assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) push |-> !(head_valid[b] && next_valid[b]) || pop[b]);
    assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) pop[b] |-> head_valid[b]);
    assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) bypass |-> descriptor_write_index == read_index[b]);
    assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) take && descriptor_write_bank == 3'(b) |-> stored[b] + COUNT_BITS'(head_valid[b]) + COUNT_BITS'(next_valid[b]) + COUNT_BITS'(in_flight[b]) < COUNT_BITS'(QUEUE_DEPTH));
    assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) fetch_here |-> stored[b] != '0);
  end

  // slot release, 4 or 5 cycles after the CAS, on a clk_h edge
  logic [3:0]       release_valid;
  logic [3:0][2:0]  release_bank;
  logic [2:0]       pop_bank;

  always_comb begin
    pop_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pop[b]) begin
        pop_bank = 3'(b);
      end
    end
  end

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      release_valid <= '0;
      release_bank <= '0;
    end else begin
      release_valid <= {release_valid[2:0], pop != '0};
      release_bank <= {release_bank[2:0], pop_bank};
    end
  end

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      slot_release_valid <= 1'b0;
      slot_release_bank <= '0;
    end else if (h_edge) begin
      slot_release_valid <= release_valid[2] || release_valid[3];
      slot_release_bank <= release_valid[2] ? release_bank[2] : release_bank[3];
    end
  end

  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) $onehot0(pop));
  assert property (@(posedge clk_ck) disable iff (rst_ck_n !== 1'b1) h_edge |-> !(release_valid[2] && release_valid[3]));

endmodule
