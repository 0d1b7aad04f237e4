module dmc_clocks (
  input  logic       clk_ck,
  input  logic       pclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       fabric_phase,

  output logic       clock_ck,
  output logic       clock_h,
  output logic       clock_q,
  output logic       clock_p,
  output logic [1:0] phase,
  output logic       phase_error,

  output logic       rst_ck_n,
  output logic       rst_drain_ck_n,
  output logic       rst_drain_h_n,
  output logic       rst_h_n,
  output logic       rst_q_n,
  output logic       rst_p_n
);

  localparam int DRAIN_CYCLES = 16;
  localparam int HOLD_CYCLES = 8;

  logic root_ck;
  logic enable_h;
  logic enable_q;

  // root muxes
  dmc_clock_mux u_mux_ck (
    .clock_a (clk_ck),
    .clock_b (scan_clk),
    .select  (scan_mode),
    .clock   (root_ck)
  );

  dmc_clock_mux u_mux_p (
    .clock_a (pclk),
    .clock_b (scan_clk),
    .select  (scan_mode),
    .clock   (clock_p)
  );

  // root gates, one cell type so the three related clocks see the same delay
  dmc_clock_gate u_gate_ck (
    .clk         (root_ck),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gated_clock (clock_ck)
  );

  dmc_clock_gate u_gate_h (
    .clk         (root_ck),
    .enable      (enable_h),
    .test_enable (scan_mode),
    .gated_clock (clock_h)
  );

  dmc_clock_gate u_gate_q (
    .clk         (root_ck),
    .enable      (enable_q),
    .test_enable (scan_mode),
    .gated_clock (clock_q)
  );

  assign enable_h = phase[0];
  assign enable_q = phase == 2'd3;

  // reset sequencing state
  logic reset_sample;
  logic block_ck_n;
  logic block_h_n;
  logic drain_h_n;
  logic block_q_n;
  logic [DRAIN_CYCLES-1:0] drain_delay;
  logic drain_ck_n;
  logic [2:0] hold_count;
  logic hold_done;
  logic release_now;

  // The counter aligns only once the drain is over, because moving a clk_h edge under a write burst that the drain
  // still carries would send one beat twice.
  always_ff @(posedge clock_ck) begin
    if (!drain_ck_n && fabric_phase) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clock_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      phase_error <= 1'b0;
    end else if (fabric_phase != (phase == 2'd3)) begin
      phase_error <= 1'b1;
    end
  end

  // rst_n is a timed clk_ck input, sampled once
  always_ff @(posedge clock_ck) begin
    reset_sample <= rst_n;
  end

  // the drain is a shift register rather than a counter so that it settles from an unknown start
  always_ff @(posedge clock_ck) begin
    if (release_now) begin
      drain_delay <= '1;
    end else begin
      drain_delay <= {drain_delay[DRAIN_CYCLES-2:0], block_ck_n};
    end
  end

  assign drain_ck_n = drain_delay[DRAIN_CYCLES-1];

  // hold after rst_n and the drain, then release so that the first cycle out of reset has phase 3
  assign hold_done = hold_count == 3'(HOLD_CYCLES - 1);
  assign release_now = reset_sample && !drain_ck_n && hold_done && phase == 2'd2;

  always_ff @(posedge clock_ck) begin
    if (!reset_sample || drain_ck_n) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  always_ff @(posedge clock_ck) begin
    if (!reset_sample) begin
      block_ck_n <= 1'b0;
    end else if (release_now) begin
      block_ck_n <= 1'b1;
    end
  end

  // each divided domain takes its reset from a register on its own clock
  always_ff @(posedge clock_h) begin
    block_h_n <= block_ck_n;
    drain_h_n <= drain_ck_n;
  end

  always_ff @(posedge clock_q) begin
    block_q_n <= block_ck_n;
  end

  // resets held inactive in scan mode
  dmc_reset_hold u_hold_ck (
    .rst_in_n  (block_ck_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ck_n)
  );

  dmc_reset_hold u_hold_drain_ck (
    .rst_in_n  (drain_ck_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_drain_ck_n)
  );

  dmc_reset_hold u_hold_drain_h (
    .rst_in_n  (drain_h_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_drain_h_n)
  );

  dmc_reset_hold u_hold_h (
    .rst_in_n  (block_h_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_h_n)
  );

  dmc_reset_hold u_hold_q (
    .rst_in_n  (block_q_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_q_n)
  );

  dmc_reset_sync u_sync_p (
    .clk        (clock_p),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_p_n)
  );

  // invariants
  divided_h_edges : assert property (@(posedge clock_ck) disable iff (scan_mode)
    (block_h_n != $past(block_h_n) || drain_h_n != $past(drain_h_n)) |-> $past(phase[0]));

  divided_q_edges : assert property (@(posedge clock_ck) disable iff (scan_mode)
    block_q_n != $past(block_q_n) |-> $past(phase) == 2'd3);

  release_on_phase : assert property (@(posedge clock_ck) disable iff (scan_mode)
    $rose(block_ck_n) |-> phase == 2'd3);

  release_together : assert property (@(posedge clock_ck) disable iff (scan_mode)
    $rose(block_ck_n) |=> block_h_n && drain_h_n && block_q_n && drain_ck_n);

  drain_inside_reset : assert property (@(posedge clock_ck) disable iff (scan_mode)
    !drain_ck_n |-> !block_ck_n);

  phase_counts : assert property (@(posedge clock_ck) disable iff (scan_mode)
    drain_ck_n |=> phase == $past(phase) + 2'd1);

endmodule
