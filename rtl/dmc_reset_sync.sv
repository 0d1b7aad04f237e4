module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic raw_n;
  logic first;
  logic second;

  // the raw reset is masked too, so a tester toggling it during shift clears no chain
  assign raw_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge raw_n) begin
    if (!raw_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst_sync_n = second | scan_mode;

endmodule
