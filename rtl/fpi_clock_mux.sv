module fpi_clock_mux (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock_out
);

  logic select_n;

  // kit cells, so that synthesis keeps the clock path as drawn
  INVx2_ASAP7_75t_R u_select_n (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select_n),
    .A2 (clock0),
    .B1 (select),
    .B2 (clock1),
    .Y  (clock_out)
  );

endmodule
