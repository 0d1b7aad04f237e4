module dmc_reset_hold (
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  assign rst_out_n = rst_in_n | scan_mode;

endmodule
