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

  logic                    slot_held;
  logic                    slot_held_next;
  logic [INDEX_BITS-1:0]   slot;
  logic [1:0]              beat_count;
  logic [1:0]              beat_count_next;
  logic [15:0]             strobe;
  logic                    beat_accept;
  logic                    beat_pending;
  logic [BEAT_BITS-1:0]    beat_data;
  logic [6:0]              beat_word;
  logic                    first_half;
  logic [6:0]              intake_word;
  logic                    intake_load;

  logic                    output_free;
  logic                    first_taken;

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

  always_ff @(posedge clk_q) begin
    if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      queue_head <= incoming;
    end else if (pop && queue_count == 2'd2) begin
      queue_head <= queue_second;
    end
    if (push && queue_count == 2'd1 && !pop) begin
      queue_second <= incoming;
    end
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
      strobe <= '0;
      beat_pending <= 1'b0;
    end else begin
      slot_held <= slot_held_next;
      beat_count <= beat_count_next;
      beat_pending <= beat_accept;
      if (pop) begin
        strobe <= '0;
      end else if (beat_accept && beat_count[0]) begin
        strobe[15:8] <= core_wr_strb;
      end else if (beat_accept) begin
        strobe[7:0] <= core_wr_strb;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (slot_granted) begin
      slot <= slot_index;
    end
    if (beat_accept) begin
      beat_data <= core_wr_data;
      beat_word <= {queue_head.bank, slot, beat_count[0]};
    end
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

  always_ff @(posedge clk_h) begin
    if (intake_load) begin
      intake_word <= beat_word;
      data_sram_write_data <= beat_data;
    end
  end

  // the upper half of the SRAM pair is not used
  assign data_sram_write_address = {1'b0, intake_word};
  assign data_sram_write_mask = '1;

  // to the enqueue
  assign request_valid = queue_count != 2'd0;
  assign request_bank = queue_head.bank;
  assign request_descriptor.strobe = strobe;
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

  // a free output loads whatever entry is presented, so drain_valid stays off the 68-bit load enable
  always_ff @(posedge clk_q) begin
    if (output_free) begin
      core_rd_data <= drain_data[BEAT_BITS-1:0];
      core_rd_tag <= drain_tag;
    end else if (first_taken) begin
      core_rd_data <= drain_data[BURST_BITS-1:BEAT_BITS];
    end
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
