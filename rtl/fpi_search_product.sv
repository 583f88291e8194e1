module fpi_search_product (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        part_enable,
  input  logic        sum_enable,
  input  logic [17:0] factor_a,
  input  logic [17:0] factor_b,
  output logic [35:0] product
);

  // partial products of nine by nine bits
  logic             part_clock;
  logic [3:0][17:0] part;

  fpi_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clock)
  );

  always_ff @(posedge part_clock) begin
    part[0] <= factor_a[8:0] * factor_b[8:0];
    part[1] <= factor_a[8:0] * factor_b[17:9];
    part[2] <= factor_a[17:9] * factor_b[8:0];
    part[3] <= factor_a[17:9] * factor_b[17:9];
  end

  // sum, where the low and the high partial products do not overlap
  logic sum_clock;

  fpi_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock)
    product <= {part[3], part[0]} + {9'd0, part[1], 9'd0} + {9'd0, part[2], 9'd0};

endmodule
