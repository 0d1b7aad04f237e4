module dmc_port
  import dmc_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                  clk_q,
  input  logic                  clk_h,
  // the reset also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_q_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  rst_h_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  init_done,
  input  logic                  scan_mode,

  input  logic                  core_req_valid,
  output logic                  core_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]           core_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  address_error,
  input  logic                  core_req_write,
  input  logic [TAG_BITS-1:0]   core_req_tag,
  input  logic                  core_wr_valid,
  output logic                  core_wr_ready,
  input  logic [BEAT_BITS-1:0]  core_wr_data,
  input  logic [7:0]            core_wr_strb,
  output logic                  core_rd_valid,
  input  logic                  core_rd_ready,
  output logic [BEAT_BITS-1:0]  core_rd_data,
  output logic [TAG_BITS-1:0]   core_rd_tag,
  output logic                  core_rd_last,

  output logic                  request_valid,
  output logic                  request_bank,
  output descriptor_t           request_descriptor,
  output logic                  request_data_done,
  input  logic                  request_taken,
  input  logic                  slot_granted,
  input  logic [INDEX_BITS-1:0] slot_index,

  output logic                  data_sram_write_enable,
  output logic [7:0]            data_sram_write_address,
  output logic [BEAT_BITS-1:0]  data_sram_write_data,
  output logic [BEAT_BITS-1:0]  data_sram_write_mask,

  input  logic                  drain_valid,
  input  logic [BURST_BITS-1:0] drain_data,
  input  logic [TAG_BITS-1:0]   drain_tag,
  output logic                  drain_take
);

  typedef struct packed {
    logic                   write;
    logic                   bank;
    logic [ROW_BITS-1:0]    row;
    logic [COLUMN_BITS-1:0] column;
    logic [TAG_BITS-1:0]    tag;
  } request_t;

  request_t                queue_head;
  request_t                queue_second;
  request_t                incoming;
  logic [1:0]              queue_count;
  logic [1:0]              queue_count_next;
  logic                    push;
  logic                    pop;
  logic                    head_load;
  logic                    second_load;
  logic                    head_clock;
  logic                    second_clock;

  logic                    slot_held;
  logic                    slot_held_next;
  logic [INDEX_BITS-1:0]   slot;
  logic [1:0]              beat_count;
  logic [1:0]              beat_count_next;
  logic [7:0]              strobe_low;
  logic [7:0]              strobe_high;
  logic                    strobe_low_load;
  logic                    strobe_high_load;
  logic                    strobe_low_clock;
  logic                    strobe_high_clock;
  logic                    slot_clock;
  logic                    beat_accept;
  logic                    beat_clock;
  logic                    beat_pending;
  logic [BEAT_BITS-1:0]    beat_data;
  logic [INDEX_BITS+1:0]   beat_word;
  logic                    first_half;
  logic [INDEX_BITS+1:0]   intake_word;
  logic                    intake_load;
  logic                    intake_clock;

  logic                    output_free;
  logic                    first_taken;
  logic                    read_data_load;
  logic                    read_data_clock;
  logic                    read_tag_clock;

  // request queue
  assign incoming.write = core_req_write;
  assign incoming.bank = core_req_addr[11];
  assign incoming.row = core_req_addr[25:12];
  assign incoming.column = core_req_addr[10:4];
  assign incoming.tag = core_req_tag;

  assign push = core_req_valid && core_req_ready;
  assign pop = request_taken;
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  assign head_load = (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) || (pop && queue_count == 2'd2);
  assign second_load = push && queue_count == 2'd1 && !pop;

  dmc_clock_gate head_gate (
    .clk(clk_q),
    .enable(head_load),
    .test_enable(scan_mode),
    .gated_clock(head_clock)
  );

  dmc_clock_gate second_gate (
    .clk(clk_q),
    .enable(second_load),
    .test_enable(scan_mode),
    .gated_clock(second_clock)
  );

  // a full queue moves up, a shorter one takes the incoming request, so the select is free of core_req_valid
  always_ff @(posedge head_clock) begin
    if (queue_count == 2'd2) begin
      queue_head <= queue_second;
    end else begin
      queue_head <= incoming;
    end
  end

  always_ff @(posedge second_clock) begin
    queue_second <= incoming;
  end

  // a request outside the core's own banks is served at the aliased address and leaves a sticky flag
  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      address_error <= 1'b0;
    end else if (push && core_req_addr[27:26] != PORT) begin
      address_error <= 1'b1;
    end
  end

  // write slot and beats of the head
  assign beat_accept = core_wr_valid && core_wr_ready;
  assign slot_held_next = pop ? 1'b0 : (slot_held || slot_granted);
  assign beat_count_next = pop ? 2'd0 : beat_count + 2'(beat_accept);

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      slot_held <= 1'b0;
      beat_count <= '0;
      beat_pending <= 1'b0;
    end else begin
      slot_held <= slot_held_next;
      beat_count <= beat_count_next;
      beat_pending <= beat_accept;
    end
  end

  // strobe halves, cleared by the pop
  assign strobe_low_load = pop || (beat_accept && !beat_count[0]);
  assign strobe_high_load = pop || (beat_accept && beat_count[0]);

  dmc_clock_gate strobe_low_gate (
    .clk(clk_q),
    .enable(strobe_low_load),
    .test_enable(scan_mode),
    .gated_clock(strobe_low_clock)
  );

  dmc_clock_gate strobe_high_gate (
    .clk(clk_q),
    .enable(strobe_high_load),
    .test_enable(scan_mode),
    .gated_clock(strobe_high_clock)
  );

  always_ff @(posedge strobe_low_clock or negedge rst_q_n) begin
    if (!rst_q_n) begin
      strobe_low <= '0;
    end else if (pop) begin
      strobe_low <= '0;
    end else begin
      strobe_low <= core_wr_strb;
    end
  end

  always_ff @(posedge strobe_high_clock or negedge rst_q_n) begin
    if (!rst_q_n) begin
      strobe_high <= '0;
    end else if (pop) begin
      strobe_high <= '0;
    end else begin
      strobe_high <= core_wr_strb;
    end
  end

  // slot and beat registers
  dmc_clock_gate slot_gate (
    .clk(clk_q),
    .enable(slot_granted),
    .test_enable(scan_mode),
    .gated_clock(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot <= slot_index;
  end

  dmc_clock_gate beat_gate (
    .clk(clk_q),
    .enable(beat_accept),
    .test_enable(scan_mode),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= core_wr_data;
    beat_word <= {queue_head.bank, slot, beat_count[0]};
  end

  // the beat register is loaded on a clk_q edge, so the intake takes it on the middle clk_h edge. phase[1] is
  // sampled into a clk_h register to keep the clk_ck path off the load enable of the intake registers.
  always_ff @(posedge clk_h) begin
    first_half <= phase[1];
  end

  assign intake_load = beat_pending && first_half;

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      data_sram_write_enable <= 1'b0;
    end else begin
      data_sram_write_enable <= intake_load;
    end
  end

  dmc_clock_gate intake_gate (
    .clk(clk_h),
    .enable(intake_load),
    .test_enable(scan_mode),
    .gated_clock(intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake_word <= beat_word;
    data_sram_write_data <= beat_data;
  end

  // a queue of 32 leaves the upper half of the SRAM pair unused
  assign data_sram_write_address = 8'(intake_word);
  assign data_sram_write_mask = '1;

  // to the enqueue
  assign request_valid = queue_count != 2'd0;
  assign request_bank = queue_head.bank;
  assign request_descriptor.strobe = {strobe_high, strobe_low};
  assign request_descriptor.tag = queue_head.tag;
  assign request_descriptor.write = queue_head.write;
  assign request_descriptor.column = queue_head.column;
  assign request_descriptor.row = queue_head.row;
  assign request_data_done = beat_count == 2'd2 && !beat_pending;

  // request and write-data readies
  always_ff @(posedge clk_q) begin
    core_req_ready <= init_done && queue_count_next != 2'd2;
    core_wr_ready <= init_done && slot_held_next && beat_count_next != 2'd2;
  end

  // read data, two beats per burst
  assign output_free = !core_rd_valid || (core_rd_ready && core_rd_last);
  assign first_taken = core_rd_valid && core_rd_ready && !core_rd_last;

  always_ff @(posedge clk_q) begin
    core_rd_valid <= init_done && (output_free ? drain_valid : 1'b1);
    core_rd_last <= init_done && !output_free && (first_taken || core_rd_last);
  end

  // a free output loads whatever entry is presented, so drain_valid stays off both gate enables. The data load,
  // output_free || first_taken, is written in its reduced form to keep core_rd_ready one gate from the enable.
  assign read_data_load = !core_rd_valid || core_rd_ready;

  dmc_clock_gate read_data_gate (
    .clk(clk_q),
    .enable(read_data_load),
    .test_enable(scan_mode),
    .gated_clock(read_data_clock)
  );

  dmc_clock_gate read_tag_gate (
    .clk(clk_q),
    .enable(output_free),
    .test_enable(scan_mode),
    .gated_clock(read_tag_clock)
  );

  // on a load, core_rd_ready is high unless the output is idle, so the select needs only the registers
  always_ff @(posedge read_data_clock) begin
    if (!core_rd_valid || core_rd_last) begin
      core_rd_data <= drain_data[BEAT_BITS-1:0];
    end else begin
      core_rd_data <= drain_data[BURST_BITS-1:BEAT_BITS];
    end
  end

  always_ff @(posedge read_tag_clock) begin
    core_rd_tag <= drain_tag;
  end

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      drain_take <= 1'b0;
    end else begin
      drain_take <= first_taken;
    end
  end

  // invariants
  no_accept_in_reset: assert property (@(posedge clk_q)
    !rst_q_n |-> !core_req_ready && !core_wr_ready && !core_rd_valid);

  beat_needs_slot: assert property (@(posedge clk_q) disable iff (rst_q_n !== 1'b1)
    beat_accept |-> slot_held && queue_head.write && beat_count != 2'd2);

  queue_no_overflow: assert property (@(posedge clk_q) disable iff (rst_q_n !== 1'b1)
    push |-> queue_count != 2'd2 || pop);

  taken_has_head: assert property (@(posedge clk_q) disable iff (rst_q_n !== 1'b1)
    request_taken |-> request_valid && !slot_granted && (!queue_head.write || request_data_done));

  granted_to_waiting_write: assert property (@(posedge clk_q) disable iff (rst_q_n !== 1'b1)
    slot_granted |-> request_valid && queue_head.write && !slot_held);

  beat_from_filled_entry: assert property (@(posedge clk_q) disable iff (rst_q_n !== 1'b1)
    first_taken && init_done |-> drain_valid);

  read_data_stable: assert property (@(posedge clk_q) disable iff (rst_q_n !== 1'b1)
    core_rd_valid && !core_rd_ready && init_done |=> core_rd_valid && $stable(core_rd_data) && $stable(core_rd_last));

endmodule
