`timescale 1ns / 1ps

module scan_check_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 40.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // shift mode with the functional clocks stopped and both resets asserted, which the reset wrappers must mask
  barataria_dmc dut (
    .clk_ck               (1'b0),
    .rst_n                (1'b0),
    .fabric_phase         (1'b0),
    .pclk                 (1'b0),
    .presetn              (1'b0),
    .core0_req_valid      (1'b0),
    .core0_req_addr       (28'd0),
    .core0_req_write      (1'b0),
    .core0_req_tag        (4'd0),
    .core0_wr_valid       (1'b0),
    .core0_wr_data        (64'd0),
    .core0_wr_strb        (8'd0),
    .core0_rd_ready       (1'b0),
    .core1_req_valid      (1'b0),
    .core1_req_addr       (28'd0),
    .core1_req_write      (1'b0),
    .core1_req_tag        (4'd0),
    .core1_wr_valid       (1'b0),
    .core1_wr_data        (64'd0),
    .core1_wr_strb        (8'd0),
    .core1_rd_ready       (1'b0),
    .core2_req_valid      (1'b0),
    .core2_req_addr       (28'd0),
    .core2_req_write      (1'b0),
    .core2_req_tag        (4'd0),
    .core2_wr_valid       (1'b0),
    .core2_wr_data        (64'd0),
    .core2_wr_strb        (8'd0),
    .core2_rd_ready       (1'b0),
    .core3_req_valid      (1'b0),
    .core3_req_addr       (28'd0),
    .core3_req_write      (1'b0),
    .core3_req_tag        (4'd0),
    .core3_wr_valid       (1'b0),
    .core3_wr_data        (64'd0),
    .core3_wr_strb        (8'd0),
    .core3_rd_ready       (1'b0),
    .dfi_rddata           (32'd0),
    .dfi_rddata_valid     (1'b0),
    .dfi_init_complete    (1'b0),
    .apb_paddr            (12'd0),
    .apb_psel             (1'b0),
    .apb_penable          (1'b0),
    .apb_pwrite           (1'b0),
    .apb_pwdata           (32'd0),
    .scan_clk             (scan_clk),
    .scan_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // chain lengths in flip-flops, from the stitch report
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // a different pseudo-random sequence into each chain, kept for the comparison at scan_out
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int cycles;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    // every flip-flop sees the pattern twice over, plus the flush
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || checked[chain] < 2 * length[chain]) begin
        failed++;
        $display("FAIL chain %0d length %0d: %0d of %0d bits wrong (%0d unknown), first after %0d shifts", chain,
                 length[chain], wrong[chain], checked[chain], unknown[chain], first_wrong[chain]);
      end else begin
        $display("PASS chain %0d length %0d: %0d bits shifted through", chain, length[chain], checked[chain]);
      end
    end
    $display("scan check: %0d of %0d chains failed", failed, CHAINS);
    if (failed != 0) begin
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
