`timescale 1ns/1ps

module dmc_tb_phy
  import dmc_tb_pkg::*;
#(
  parameter int READ_LATENCY = 8
) (
  input  logic        clk_ck,
  input  longint      cycle,
  input  var real     period_ns,
  input  logic        active,
  input  tb_config_t  rules,
  input  logic        odt_check,
  input  int          read_offset_other,
  input  logic        rst_n,
  input  longint      reset_edge,

  input  logic [13:0] dfi_address,
  input  logic [2:0]  dfi_bank,
  input  logic        dfi_ras_n,
  input  logic        dfi_cas_n,
  input  logic        dfi_we_n,
  input  logic        dfi_cs_n,
  input  logic        dfi_cke,
  input  logic        dfi_odt,
  input  logic        dfi_wrdata_en,
  input  logic [31:0] dfi_wrdata,
  input  logic [3:0]  dfi_wrdata_mask,
  input  logic        dfi_rddata_en,
  output logic [31:0] dfi_rddata,
  output logic        dfi_rddata_valid,
  input  logic        dfi_init_start,
  output logic        dfi_init_complete,
  input  logic        dfi_dram_clk_disable,

  output logic        ready,
  output longint      ready_cycle,
  output int          reads_at_offset,
  output int          reads_at_other_offset,
  output int          writes_with_odt,
  output int          writes_without_odt,
  output longint      commands,
  output longint      bursts,
  output int          failures
);

  localparam int RING = 64;

  int own_failures;
  int device_failures;
  // changed by a test only while no read is in flight
  int read_latency;

  logic         write_valid;
  logic [127:0] write_data;
  logic [15:0]  write_mask;
  logic         device_read_valid;
  logic [127:0] device_read_data;

  longint write_command [$];
  longint read_command [$];
  logic [31:0] read_words [$];
  int write_remaining;
  int write_word;
  int init_wait;
  int optional_reads;
  int read_remaining;
  logic window_has_data;
  logic return_valid [RING];
  logic [31:0] return_data [RING];

  assign failures = own_failures + device_failures;

  initial begin
    own_failures = 0;
    read_latency = READ_LATENCY;
    write_valid = 1'b0;
    write_data = '0;
    write_mask = '0;
    write_remaining = 0;
    read_remaining = 0;
    reads_at_offset = 0;
    reads_at_other_offset = 0;
    commands = 0;
    bursts = 0;
    dfi_rddata = '0;
    dfi_rddata_valid = 1'b0;
    dfi_init_complete = 1'b0;
    init_wait = 0;
    optional_reads = 0;
    window_has_data = 1'b0;
    for (int i = 0; i < RING; i++)
      return_valid[i] = 1'b0;
  end

  task automatic fail(string message);
    own_failures++;
    if (own_failures <= 10)
      $display("BENCH FAIL %0t phy cycle %0d: %s", $realtime, cycle, message);
  endtask

  dmc_tb_ddr2 u_device (
    .clk_ck      (clk_ck),
    .cycle       (cycle),
    .period_ns   (period_ns),
    .active      (active),
    .rules       (rules),
    .odt_check   (odt_check),
    .reset_edge  (reset_edge),
    .cs_n        (dfi_cs_n),
    .ras_n       (dfi_ras_n),
    .cas_n       (dfi_cas_n),
    .we_n        (dfi_we_n),
    .bank        (dfi_bank),
    .address     (dfi_address),
    .cke         (dfi_cke),
    .odt         (dfi_odt),
    .clk_disable (dfi_dram_clk_disable),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_mask  (write_mask),
    .read_valid  (device_read_valid),
    .read_data   (device_read_data),
    .ready       (ready),
    .ready_cycle (ready_cycle),
    .writes_with_odt    (writes_with_odt),
    .writes_without_odt (writes_without_odt),
    .failures    (device_failures)
  );

  always @(posedge clk_ck) begin
    logic [3:0] command;
    command = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
    write_valid <= 1'b0;

    // the read path is reset with the command register, so READs issued just before rst_n may get no data enable
    if (!rst_n)
      optional_reads = read_command.size();

    if (active) begin
      if (!dfi_cs_n && command != 4'b0111)
        commands++;
      if (command == 4'b0100) begin
        write_command.push_back(cycle);
        bursts++;
      end
      if (command == 4'b0101) begin
        read_command.push_back(cycle);
        bursts++;
      end
      if (device_read_valid)
        for (int i = 0; i < 4; i++)
          read_words.push_back(device_read_data[32*i +: 32]);

      // write data exactly 4 cycles after WRITE
      if ($isunknown(dfi_wrdata_en) || $isunknown(dfi_rddata_en))
        fail("unknown data enable");
      if (dfi_wrdata_en === 1'b1) begin
        if (write_remaining == 0) begin
          if (write_command.size() == 0) begin
            fail("dfi_wrdata_en without a WRITE");
          end else begin
            longint issued;
            issued = write_command.pop_front();
            if (cycle - issued != 4)
              fail($sformatf("write data %0d cycles after WRITE, expected 4", cycle - issued));
          end
          write_remaining = 4;
          write_word = 0;
        end
        for (int i = 0; i < 4; i++) begin
          if (!dfi_wrdata_mask[i] && $isunknown(dfi_wrdata[8*i +: 8]))
            fail("unknown write data in an unmasked byte");
          if ($isunknown(dfi_wrdata_mask[i]))
            fail("unknown write mask");
        end
        write_data[32*write_word +: 32] <= dfi_wrdata;
        write_mask[4*write_word +: 4] <= dfi_wrdata_mask;
        write_word++;
        write_remaining--;
        if (write_remaining == 0)
          write_valid <= 1'b1;
      end else begin
        if (write_remaining != 0) begin
          fail("dfi_wrdata_en falls inside a burst");
          write_remaining = 0;
        end
        if (write_command.size() != 0 && cycle - write_command[0] >= 4) begin
          fail($sformatf("no write data for the WRITE of cycle %0d", write_command[0]));
          void'(write_command.pop_front());
        end
      end

      // read data enable T_RDDATA_EN cycles after READ, returned read_latency later
      if (dfi_rddata_en === 1'b1) begin
        if (read_remaining == 0) begin
          window_has_data = 1'b0;
          if (read_command.size() == 0) begin
            fail("dfi_rddata_en without a READ");
          end else begin
            longint issued;
            issued = read_command.pop_front();
            if (optional_reads > 0)
              optional_reads--;
            if (cycle - issued == rules.t_rddata_en)
              reads_at_offset++;
            else if (cycle - issued == read_offset_other)
              reads_at_other_offset++;
            else
              fail($sformatf("dfi_rddata_en %0d cycles after READ, T_RDDATA_EN is %0d", cycle - issued, rules.t_rddata_en));
            window_has_data = read_words.size() >= 4;
          end
          read_remaining = 4;
        end
        return_valid[(cycle + read_latency) % RING] = 1'b1;
        return_data[(cycle + read_latency) % RING] = window_has_data ? read_words.pop_front() : '0;
        read_remaining--;
      end else begin
        if (read_remaining != 0) begin
          if (rst_n && cycle > reset_edge + 8)
            fail("dfi_rddata_en falls inside a burst");
          for (int i = 0; i < read_remaining && window_has_data; i++)
            void'(read_words.pop_front());
          read_remaining = 0;
        end
        if (read_command.size() != 0 && cycle - read_command[0] > 16) begin
          if (optional_reads > 0)
            optional_reads--;
          else
            fail($sformatf("no dfi_rddata_en for the READ of cycle %0d", read_command[0]));
          void'(read_command.pop_front());
          for (int i = 0; i < 4 && read_words.size() != 0; i++)
            void'(read_words.pop_front());
        end
      end
    end

    // training takes 32 cycles of dfi_init_start, once
    if (dfi_init_start === 1'b1) begin
      init_wait++;
      if (init_wait == 32)
        dfi_init_complete <= #1ns 1'b1;
      if (dfi_init_complete && init_wait > 40)
        fail("dfi_init_start still high after dfi_init_complete");
    end else begin
      init_wait = dfi_init_complete ? 32 : 0;
    end
    if (active && $isunknown(dfi_init_start))
      fail("unknown dfi_init_start");

    // drive the next cycle's read return, 1 ns after the edge like every input of the block
    dfi_rddata_valid <= #1ns return_valid[(cycle + 1) % RING];
    dfi_rddata <= #1ns return_valid[(cycle + 1) % RING] ? return_data[(cycle + 1) % RING] : 32'hdead_beef ^ 32'(cycle);
    return_valid[(cycle + 1) % RING] = 1'b0;
  end

endmodule
