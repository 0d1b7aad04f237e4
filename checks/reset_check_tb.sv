`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CK_PERIOD = 5.0;
  localparam real P_PERIOD = 20.0;
  localparam int SETTLE_CYCLES = 32;
  localparam int RESET_CYCLES = 48;
  localparam int RUN_CYCLES = 3000;

  logic clk_ck = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic fabric_phase = 1'b0;

  logic        core_req_valid [4];
  logic        core_req_ready [4];
  logic        core_wr_valid [4];
  logic        core_wr_ready [4];
  logic        core_rd_valid [4];
  logic        core_rd_ready [4];
  logic [63:0] core_rd_data [4];
  logic [3:0]  core_rd_tag [4];
  logic        core_rd_last [4];

  logic [13:0] dfi_address;
  logic [2:0]  dfi_bank;
  logic        dfi_ras_n;
  logic        dfi_cas_n;
  logic        dfi_we_n;
  logic        dfi_cs_n;
  logic        dfi_cke;
  logic        dfi_odt;
  logic        dfi_wrdata_en;
  logic [31:0] dfi_wrdata;
  logic [3:0]  dfi_wrdata_mask;
  logic        dfi_rddata_en;
  logic        dfi_rddata_valid = 1'b0;
  logic        dfi_init_start;
  logic        dfi_init_complete = 1'b0;
  logic        dfi_dram_clk_disable;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] scan_out;

  always #(CK_PERIOD / 2) clk_ck = !clk_ck;
  always #(P_PERIOD / 2) pclk = !pclk;

  initial begin
    for (int core = 0; core < 4; core++) begin
      core_req_valid[core] = 1'b0;
      core_wr_valid[core] = 1'b0;
      core_rd_ready[core] = 1'b1;
    end
  end

  // fabric phase, high in the clk_ck cycle that ends on a clk_q edge
  int unsigned ck_cycle = 0;

  always @(posedge clk_ck) begin
    ck_cycle <= ck_cycle + 1;
    fabric_phase <= #0.5 ((ck_cycle + 1) % 4 == 3);
  end

  barataria_dmc dut (
    .clk_ck               (clk_ck),
    .rst_n                (rst_n),
    .fabric_phase         (fabric_phase),
    .pclk                 (pclk),
    .presetn              (presetn),
    .core0_req_valid      (core_req_valid[0]),
    .core0_req_ready      (core_req_ready[0]),
    .core0_req_addr       (28'd0),
    .core0_req_write      (1'b0),
    .core0_req_tag        (4'd0),
    .core0_wr_valid       (core_wr_valid[0]),
    .core0_wr_ready       (core_wr_ready[0]),
    .core0_wr_data        (64'd0),
    .core0_wr_strb        (8'd0),
    .core0_rd_valid       (core_rd_valid[0]),
    .core0_rd_ready       (core_rd_ready[0]),
    .core0_rd_data        (core_rd_data[0]),
    .core0_rd_tag         (core_rd_tag[0]),
    .core0_rd_last        (core_rd_last[0]),
    .core1_req_valid      (core_req_valid[1]),
    .core1_req_ready      (core_req_ready[1]),
    .core1_req_addr       (28'd0),
    .core1_req_write      (1'b0),
    .core1_req_tag        (4'd0),
    .core1_wr_valid       (core_wr_valid[1]),
    .core1_wr_ready       (core_wr_ready[1]),
    .core1_wr_data        (64'd0),
    .core1_wr_strb        (8'd0),
    .core1_rd_valid       (core_rd_valid[1]),
    .core1_rd_ready       (core_rd_ready[1]),
    .core1_rd_data        (core_rd_data[1]),
    .core1_rd_tag         (core_rd_tag[1]),
    .core1_rd_last        (core_rd_last[1]),
    .core2_req_valid      (core_req_valid[2]),
    .core2_req_ready      (core_req_ready[2]),
    .core2_req_addr       (28'd0),
    .core2_req_write      (1'b0),
    .core2_req_tag        (4'd0),
    .core2_wr_valid       (core_wr_valid[2]),
    .core2_wr_ready       (core_wr_ready[2]),
    .core2_wr_data        (64'd0),
    .core2_wr_strb        (8'd0),
    .core2_rd_valid       (core_rd_valid[2]),
    .core2_rd_ready       (core_rd_ready[2]),
    .core2_rd_data        (core_rd_data[2]),
    .core2_rd_tag         (core_rd_tag[2]),
    .core2_rd_last        (core_rd_last[2]),
    .core3_req_valid      (core_req_valid[3]),
    .core3_req_ready      (core_req_ready[3]),
    .core3_req_addr       (28'd0),
    .core3_req_write      (1'b0),
    .core3_req_tag        (4'd0),
    .core3_wr_valid       (core_wr_valid[3]),
    .core3_wr_ready       (core_wr_ready[3]),
    .core3_wr_data        (64'd0),
    .core3_wr_strb        (8'd0),
    .core3_rd_valid       (core_rd_valid[3]),
    .core3_rd_ready       (core_rd_ready[3]),
    .core3_rd_data        (core_rd_data[3]),
    .core3_rd_tag         (core_rd_tag[3]),
    .core3_rd_last        (core_rd_last[3]),
    .dfi_address          (dfi_address),
    .dfi_bank             (dfi_bank),
    .dfi_ras_n            (dfi_ras_n),
    .dfi_cas_n            (dfi_cas_n),
    .dfi_we_n             (dfi_we_n),
    .dfi_cs_n             (dfi_cs_n),
    .dfi_cke              (dfi_cke),
    .dfi_odt              (dfi_odt),
    .dfi_wrdata_en        (dfi_wrdata_en),
    .dfi_wrdata           (dfi_wrdata),
    .dfi_wrdata_mask      (dfi_wrdata_mask),
    .dfi_rddata_en        (dfi_rddata_en),
    .dfi_rddata           (32'd0),
    .dfi_rddata_valid     (dfi_rddata_valid),
    .dfi_init_start       (dfi_init_start),
    .dfi_init_complete    (dfi_init_complete),
    .dfi_dram_clk_disable (dfi_dram_clk_disable),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .scan_clk             (1'b0),
    .scan_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (16'd0),
    .scan_out             (scan_out)
  );

  // control outputs
  localparam int CONTROLS = 28;

  string control_name [CONTROLS];
  logic [CONTROLS-1:0] control;

  initial begin
    for (int core = 0; core < 4; core++) begin
      control_name[4 * core] = $sformatf("core%0d_req_ready", core);
      control_name[4 * core + 1] = $sformatf("core%0d_wr_ready", core);
      control_name[4 * core + 2] = $sformatf("core%0d_rd_valid", core);
      control_name[4 * core + 3] = $sformatf("core%0d_rd_last", core);
    end
    control_name[16] = "dfi_ras_n";
    control_name[17] = "dfi_cas_n";
    control_name[18] = "dfi_we_n";
    control_name[19] = "dfi_cs_n";
    control_name[20] = "dfi_wrdata_en";
    control_name[21] = "dfi_rddata_en";
    control_name[22] = "dfi_cke";
    control_name[23] = "dfi_odt";
    control_name[24] = "dfi_init_start";
    control_name[25] = "dfi_dram_clk_disable";
    control_name[26] = "apb_pready";
    control_name[27] = "apb_pslverr";
  end

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      control[4 * core] = core_req_ready[core];
      control[4 * core + 1] = core_wr_ready[core];
      control[4 * core + 2] = core_rd_valid[core];
      control[4 * core + 3] = core_rd_last[core];
    end
    control[16] = dfi_ras_n;
    control[17] = dfi_cas_n;
    control[18] = dfi_we_n;
    control[19] = dfi_cs_n;
    control[20] = dfi_wrdata_en;
    control[21] = dfi_rddata_en;
    control[22] = dfi_cke;
    control[23] = dfi_odt;
    control[24] = dfi_init_start;
    control[25] = dfi_dram_clk_disable;
    control[26] = apb_pready;
    control[27] = apb_pslverr;
  end

  // sampled every nanosecond from the settle point on, so that every clock's edges are covered
  logic checking = 1'b0;
  int unknown_samples [CONTROLS];
  int changes [CONTROLS];
  realtime first_unknown [CONTROLS];
  logic [CONTROLS-1:0] last_control;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
      changes[index] = 0;
    end
  end

  always #1 begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
        if (control[index] !== last_control[index]) begin
          changes[index]++;
        end
      end
    end
    last_control = control;
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pwrite <= 1'b1;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  initial begin
    #100us;
    $fatal(1, "reset check did not finish");
  end

  // both resets asserted from the start, released after the drain, then a commit with ENABLE and ODT set and the
  // initialisation running
  initial begin
    int failed;

    repeat (SETTLE_CYCLES) @(posedge clk_ck);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_ck);
    presetn <= #0.5 1'b1;
    rst_n <= #0.5 1'b1;

    repeat (40) @(posedge clk_ck);
    dfi_init_complete <= #0.5 1'b1;
    apb_write(12'h000, 32'h3);
    apb_write(12'h004, 32'h1);
    repeat (RUN_CYCLES) @(posedge clk_ck);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("FAIL %s unknown in %0d samples, first at %0.1f ns", control_name[index], unknown_samples[index],
                 first_unknown[index]);
      end else begin
        $display("PASS %s known from %0d clk_ck cycles into reset to %0.1f ns, %0d changes, ends at %b",
                 control_name[index], SETTLE_CYCLES, $realtime, changes[index], control[index]);
      end
    end
    $display("reset check: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    if (failed != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
