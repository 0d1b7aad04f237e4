module dmc_enqueue
  import dmc_pkg::*;
(
  input  logic                                clk_h,
  // the reset also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                rst_h_n,
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                          phase,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [CORES-1:0]                    request_valid,
  input  logic [CORES-1:0]                    request_bank,
  input  descriptor_t [CORES-1:0]             request_descriptor,
  input  logic [CORES-1:0]                    request_data_done,
  output logic [CORES-1:0]                    request_taken,
  output logic [CORES-1:0]                    slot_granted,
  output logic [CORES-1:0][INDEX_BITS-1:0]    slot_index,

  input  logic                                slot_release_valid,
  input  logic [2:0]                          slot_release_bank,

  output logic                                descriptor_write_valid,
  output logic [2:0]                          descriptor_write_bank,
  output logic [INDEX_BITS-1:0]               descriptor_write_index,
  output descriptor_t                         descriptor_write_data,

  output logic                                descriptor_sram_write_enable,
  output logic [INDEX_BITS+2:0]               descriptor_sram_write_address,
  output logic [63:0]                         descriptor_sram_write_data,
  output logic [63:0]                         descriptor_sram_write_mask
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0][INDEX_BITS-1:0] tail;
  logic [BANKS-1:0][COUNT_BITS-1:0] count;
  logic [BANKS-1:0]                 reserve_bank;
  logic [BANKS-1:0]                 release_bank;

  logic                             first_half;
  logic [CORES-1:0]                 reserved;
  logic [CORES-1:0]                 ready_slot;
  logic [CORES-1:0]                 grant_write_any;
  logic                             first_grant;
  logic                             second_grant;
  logic [CORES-1:0][2:0]            bank;
  logic [CORES-1:0]                 room;
  logic [CORES-1:0]                 want_slot;
  logic [CORES-1:0]                 want_write;
  logic [CORES-1:0]                 grant_write;
  logic [CORES-1:0]                 reserve;
  logic [CORES-1:0][INDEX_BITS-1:0] write_index;

  logic [1:0]                       pointer;
  logic                             first_found;
  logic                             second_found;
  logic [1:0]                       first;
  logic [1:0]                       second;

  logic                             staged_valid;
  logic [2:0]                       staged_bank;
  logic [INDEX_BITS-1:0]            staged_index;
  descriptor_t                      staged_data;

  // requests at the port heads
  always_comb begin
    for (int p = 0; p < CORES; p++) begin
      bank[p] = {2'(p), request_bank[p]};
      room[p] = count[bank[p]] != COUNT_BITS'(QUEUE_DEPTH);
      ready_slot[p] = request_valid[p] && request_descriptor[p].write && !reserved[p] && room[p];
      if (request_descriptor[p].write) begin
        want_write[p] = request_valid[p] && reserved[p] && request_data_done[p];
        write_index[p] = slot_index[p];
      end else begin
        want_write[p] = request_valid[p] && room[p];
        write_index[p] = tail[bank[p]];
      end
    end
  end

  // round-robin, two descriptor writes per clk_q period
  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first = pointer;
    second = pointer;
    for (int i = 0; i < CORES; i++) begin
      if (want_write[2'(pointer + 2'(i))]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first = 2'(pointer + 2'(i));
        end else if (!second_found) begin
          second_found = 1'b1;
          second = 2'(pointer + 2'(i));
        end
      end
    end
  end

  always_comb begin
    grant_write_any = '0;
    if (first_found) begin
      grant_write_any[first] = 1'b1;
    end
    if (second_found) begin
      grant_write_any[second] = 1'b1;
    end
  end

  // ports are served only in the first clk_h cycle of a clk_q period. phase[1] is sampled at every clk_h edge and
  // is inverted in the next clk_h cycle, so first_half is a clk_h register and the grants get a whole clk_h period.
  always_ff @(posedge clk_h) begin
    first_half <= phase[1];
  end

  assign want_slot = first_half ? ready_slot : '0;
  assign grant_write = first_half ? grant_write_any : '0;
  assign first_grant = first_half && first_found;
  assign second_grant = first_half && second_found;

  always_comb begin
    for (int p = 0; p < CORES; p++) begin
      reserve[p] = want_slot[p] || (grant_write[p] && !request_descriptor[p].write);
    end
  end

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      pointer <= '0;
    end else if (second_grant) begin
      pointer <= second + 2'd1;
    end else if (first_grant) begin
      pointer <= first + 2'd1;
    end
  end

  // slot counts and tails
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reserve_bank[b] = reserve[b / 2] && request_bank[b / 2] == 1'(b % 2);
      release_bank[b] = slot_release_valid && slot_release_bank == 3'(b);
    end
  end

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      tail <= '0;
      count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        tail[b] <= tail[b] + INDEX_BITS'(reserve_bank[b]);
        count[b] <= count[b] + COUNT_BITS'(reserve_bank[b]) - COUNT_BITS'(release_bank[b]);
      end
    end
  end

  // answers to the ports, held through the second clk_h cycle
  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      reserved <= '0;
      request_taken <= '0;
      slot_granted <= '0;
    end else begin
      reserved <= (reserved | want_slot) & ~grant_write;
      request_taken <= grant_write;
      slot_granted <= want_slot;
    end
  end

  always_ff @(posedge clk_h) begin
    for (int p = 0; p < CORES; p++) begin
      if (want_slot[p]) begin
        slot_index[p] <= tail[bank[p]];
      end
    end
  end

  // descriptor writes, the second one a clk_h cycle later
  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      staged_valid <= 1'b0;
      descriptor_write_valid <= 1'b0;
    end else begin
      staged_valid <= second_grant;
      descriptor_write_valid <= first_grant || staged_valid;
    end
  end

  always_ff @(posedge clk_h) begin
    if (second_grant) begin
      staged_bank <= bank[second];
      staged_index <= write_index[second];
      staged_data <= request_descriptor[second];
    end
    if (first_grant) begin
      descriptor_write_bank <= bank[first];
      descriptor_write_index <= write_index[first];
      descriptor_write_data <= request_descriptor[first];
    end else if (staged_valid) begin
      descriptor_write_bank <= staged_bank;
      descriptor_write_index <= staged_index;
      descriptor_write_data <= staged_data;
    end
  end

  assign descriptor_sram_write_enable = descriptor_write_valid;
  assign descriptor_sram_write_address = {descriptor_write_bank, descriptor_write_index};
  assign descriptor_sram_write_data = {(64 - $bits(descriptor_t))'(0), descriptor_write_data};
  assign descriptor_sram_write_mask = '1;

  // invariants
  for (genvar b = 0; b < BANKS; b++) begin : bank_checks
    count_in_range: assert property (@(posedge clk_h) disable iff (rst_h_n !== 1'b1)
      count[b] <= COUNT_BITS'(QUEUE_DEPTH));

    no_reserve_when_full: assert property (@(posedge clk_h) disable iff (rst_h_n !== 1'b1)
      reserve_bank[b] |-> count[b] != COUNT_BITS'(QUEUE_DEPTH));

    release_of_reserved: assert property (@(posedge clk_h) disable iff (rst_h_n !== 1'b1)
      release_bank[b] |-> count[b] != '0);
  end

  for (genvar p = 0; p < CORES; p++) begin : port_checks
    write_descriptor_has_slot: assert property (@(posedge clk_h) disable iff (rst_h_n !== 1'b1)
      grant_write[p] && request_descriptor[p].write |-> reserved[p] && request_data_done[p]);

    no_action_in_second_cycle: assert property (@(posedge clk_h) disable iff (rst_h_n !== 1'b1)
      phase[1] |-> !want_slot[p] && !grant_write[p]);
  end

  staged_slot_free: assert property (@(posedge clk_h) disable iff (rst_h_n !== 1'b1)
    staged_valid |-> !first_grant);

endmodule
