`timescale 1ns/1ps

module dmc_tb_core
  import dmc_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic        clk_ck,
  input  logic        clk_q,
  input  logic        in_reset,
  input  traffic_t    settings,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [27:0] req_addr,
  output logic        req_write,
  output logic [3:0]  req_tag,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_strb,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic [3:0]  rd_tag,
  input  logic        rd_last
);

  typedef struct {
    logic         write;
    logic [27:0]  address;
    logic [3:0]   tag;
    logic [127:0] data;
    logic [15:0]  strobe;
    int           gap;
    int           beat_delay;
    int           beat_gap;
  } request_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strobe;
    longint      not_before;
    int          gap;
  } beat_t;

  int workload_read_bank;
  request_t script [$];
  request_t current;
  logic presenting;
  int waiting;
  beat_t beats [$];
  longint tick;
  int workload_read_row;
  int workload_read_column;
  int workload_write_row;
  int workload_write_column;
  logic workload_write_next;

  initial begin
    workload_read_bank = CORE % 2;
    presenting = 1'b0;
    waiting = 0;
    tick = 0;
    workload_read_row = 0;
    workload_read_column = 0;
    workload_write_row = 0;
    workload_write_column = 0;
    workload_write_next = 1'b1;
    req_valid = 1'b0;
    req_addr = '0;
    req_write = 1'b0;
    req_tag = '0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_strb = '0;
    rd_ready = 1'b1;
  end

  function automatic logic [127:0] random_burst();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] random_strobe();
    if ($urandom_range(99) < settings.full_strobe_percent)
      return 16'hffff;
    return 16'($urandom);
  endfunction

  task automatic push(logic write, logic [27:0] address, logic [3:0] tag, logic [127:0] data, logic [15:0] strobe,
                      int gap, int beat_delay, int beat_gap);
    request_t r;
    r.write = write;
    r.address = address;
    r.tag = tag;
    r.data = data;
    r.strobe = strobe;
    r.gap = gap;
    r.beat_delay = beat_delay;
    r.beat_gap = beat_gap;
    script.push_back(r);
  endtask

  function automatic logic pick_bank();
    if (settings.bank_mask == 1)
      return 1'b0;
    if (settings.bank_mask == 2)
      return 1'b1;
    return 1'($urandom_range(1));
  endfunction

  task automatic next_request(output logic found, output request_t r);
    found = 1'b0;
    r.gap = 0;
    r.beat_delay = 0;
    r.beat_gap = 0;
    r.data = random_burst();
    r.tag = 4'($urandom);
    case (settings.mode)
      MODE_SCRIPT: begin
        if (script.size() != 0) begin
          r = script.pop_front();
          found = 1'b1;
        end
      end
      MODE_RANDOM: begin
        if ($urandom_range(99) < settings.request_percent) begin
          r.write = $urandom_range(99) < settings.write_percent;
          r.address = core_address(CORE, pick_bank(), settings.row_base + $urandom_range(settings.row_count - 1),
                                   $urandom_range(settings.column_count - 1));
          // any value in bits 27 and 26, which the port replaces and which sets ADDRESS_ERROR unless it is CORE
          r.address[27:26] = 2'($urandom);
          r.address[3:0] = 4'($urandom);
          r.strobe = random_strobe();
          r.beat_delay = $urandom_range(settings.beat_delay_max);
          r.beat_gap = $urandom_range(settings.beat_delay_max);
          found = 1'b1;
        end
      end
      MODE_WORKLOAD: begin
        r.strobe = 16'hffff;
        r.write = workload_write_next;
        if (workload_write_next) begin
          r.address = core_address(CORE, 1'(1 - workload_read_bank), workload_write_row, workload_write_column);
          workload_write_column++;
          if (workload_write_column == 128) begin
            workload_write_column = 0;
            workload_write_row++;
          end
        end else begin
          r.address = core_address(CORE, 1'(workload_read_bank), workload_read_row, workload_read_column);
          workload_read_column++;
          if (workload_read_column == 128) begin
            workload_read_column = 0;
            workload_read_row++;
          end
        end
        workload_write_next = !workload_write_next;
        found = 1'b1;
      end
      default:
        ;
    endcase
  endtask

  function automatic logic idle();
    return !presenting && script.size() == 0 && beats.size() == 0;
  endfunction

  // rst_n resets the fabric's side at once, whether or not its clk_q runs
  always @(posedge clk_ck)
    if (in_reset) begin
      presenting = 1'b0;
      waiting = 0;
      beats.delete();
      script.delete();
      #1ns;
      req_valid = 1'b0;
      wr_valid = 1'b0;
    end

  // sample on the fabric's clk_q edge, drive 1 ns later
  always @(posedge clk_q) begin
    logic request_taken;
    logic beat_taken;
    tick++;
    request_taken = req_valid && req_ready === 1'b1 && !in_reset;
    beat_taken = wr_valid && wr_ready === 1'b1 && !in_reset;

    if (!in_reset) begin
      if (request_taken) begin
        if (current.write) begin
          beat_t b;
          b.data = current.data[63:0];
          b.strobe = current.strobe[7:0];
          b.not_before = tick + current.beat_delay;
          b.gap = 0;
          beats.push_back(b);
          b.data = current.data[127:64];
          b.strobe = current.strobe[15:8];
          b.not_before = 0;
          b.gap = current.beat_gap;
          beats.push_back(b);
        end
        presenting = 1'b0;
      end
      if (beat_taken) begin
        void'(beats.pop_front());
        if (beats.size() != 0 && beats[0].not_before == 0)
          beats[0].not_before = tick + beats[0].gap;
      end

      if (!presenting) begin
        logic found;
        request_t r;
        next_request(found, r);
        if (found) begin
          current = r;
          presenting = 1'b1;
          waiting = r.gap;
        end
      end else if (waiting > 0) begin
        waiting--;
      end
    end

    #1ns;
    req_valid = presenting && waiting == 0 && !in_reset;
    req_addr = presenting ? current.address : '0;
    req_write = presenting ? current.write : 1'b0;
    req_tag = presenting ? current.tag : '0;
    wr_valid = beats.size() != 0 && beats[0].not_before != 0 && tick >= beats[0].not_before && !in_reset;
    wr_data = beats.size() != 0 ? beats[0].data : '0;
    wr_strb = beats.size() != 0 ? beats[0].strobe : '0;
    rd_ready = $urandom_range(99) < settings.rd_ready_percent;
  end

endmodule
