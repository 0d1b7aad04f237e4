module dmc_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock
);

  // a plain mux cell serves because select changes only between modes
  sg13g2_mux2_2 u_cell (
    .X  (clock),
    .A0 (clock_a),
    .A1 (clock_b),
    .S  (select)
  );

endmodule
