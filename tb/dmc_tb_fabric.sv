`timescale 1ns/1ps

module dmc_tb_fabric #(
  parameter int WATCH_BITS = 8
) (
  input  logic                  clk_ck,
  input  int                    offset,
  input  logic                  hold,
  input  logic                  slip,
  input  logic                  watch_enable,
  input  logic [WATCH_BITS-1:0] watched,
  output logic                  clk_q,
  output logic                  fabric_phase,
  output int                    failures
);

  logic [1:0] count;
  logic gate_enable;
  logic edge_was_q;
  logic [WATCH_BITS-1:0] last_watched;
  logic started;
  logic loaded;

  initial begin
    failures = 0;
    started = 1'b0;
    loaded = 1'b0;
    gate_enable = 1'b0;
    edge_was_q = 1'b0;
    fabric_phase = 1'b0;
    count = 2'd0;
  end

  // own divide-by-4, shaped like a latch-based clock gate; held with rst_n when asked, and slipped by one cycle
  // to break the alignment on purpose
  always @(posedge clk_ck) begin
    edge_was_q <= gate_enable;
    if (!loaded || hold) begin
      count <= 2'(offset);
      fabric_phase <= #1ns 1'b0;
      loaded <= 1'b1;
    end else if (slip) begin
      fabric_phase <= #1ns (count == 2'd3);
    end else begin
      count <= count + 2'd1;
      fabric_phase <= #1ns (count == 2'd2);
    end
  end

  always @(negedge clk_ck)
    gate_enable = (count == 2'd3) && !hold;

  assign clk_q = clk_ck & gate_enable;

  // block outputs towards the cores change only on clk_q edges
  always @(negedge clk_ck) begin
    if (watch_enable && started && watched !== last_watched && !edge_was_q) begin
      failures++;
      if (failures <= 10)
        $display("BENCH FAIL %0t core-port output changed on a clk_ck edge that is not a clk_q edge", $realtime);
    end
    last_watched = watched;
    started = watch_enable;
  end

endmodule
