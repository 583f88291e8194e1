module fpi_search_weight (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             record_valid,
  input  logic [2:0]       record_candidate,
  input  logic [2:0][17:0] record_distance,
  input  logic [2:0][9:0]  record_index,
  input  logic [8:0]       record_point,

  output logic             result_valid,
  output logic [2:0][8:0]  result_weight,
  output logic [2:0][9:0]  result_index,
  output logic [8:0]       result_point
);

  localparam int SIDE = 44;

  logic part_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      part_valid <= record_valid;
      product_valid <= part_valid;
      sum_valid <= product_valid;
    end
  end

  // partial products of nine by nine bits
  // product 0 is d1 d2, product 1 is d0 d2 and product 2 is d0 d1, counting
  // the candidates from the nearest
  logic [2:0][17:0] factor_a;
  logic [2:0][17:0] factor_b;

  assign factor_a[0] = record_distance[1];
  assign factor_b[0] = record_distance[2];
  assign factor_a[1] = record_distance[0];
  assign factor_b[1] = record_distance[2];
  assign factor_a[2] = record_distance[0];
  assign factor_b[2] = record_distance[1];

  logic                  part_clock;
  logic [2:0][3:0][17:0] part;
  logic [1:0][17:0]      part_distance;
  logic                  part_far_zero;
  logic [2:0]            part_candidate;
  logic [2:0][9:0]       part_index;
  logic [8:0]            part_point;

  fpi_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clock)
  );

  for (genvar k = 0; k < 3; k++) begin : part_product
    logic [8:0]  low_a;
    logic [8:0]  high_a;
    logic [8:0]  low_b;
    logic [8:0]  high_b;
    logic [3:0][17:0] value;

    assign low_a = factor_a[k][8:0];
    assign high_a = factor_a[k][17:9];
    assign low_b = factor_b[k][8:0];
    assign high_b = factor_b[k][17:9];

    always_ff @(posedge part_clock) begin
      value[0] <= low_a * low_b;
      value[1] <= low_a * high_b;
      value[2] <= high_a * low_b;
      value[3] <= high_a * high_b;
    end

    assign part[k] = value;
  end

  always_ff @(posedge part_clock) begin
    part_distance <= record_distance[1:0];
    part_far_zero <= record_distance[2] == 18'd0;
    part_candidate <= record_candidate;
    part_index <= record_index;
    part_point <= record_point;
  end

  // full products
  // With two candidates the products become d1, d0 and 0, so that the sum is
  // d0 + d1 and the first quotient is the two-candidate weight.
  logic             product_clock;
  logic [2:0][35:0] product;
  logic [SIDE-2:0]  product_side;

  fpi_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  logic [2:0][35:0] full_product;
  logic [2:0][35:0] pair_product;

  assign pair_product[0] = {18'd0, part_distance[1]};
  assign pair_product[1] = {18'd0, part_distance[0]};
  assign pair_product[2] = '0;

  for (genvar k = 0; k < 3; k++) begin : full
    logic [3:0][17:0] terms;

    // the low and the high partial products do not overlap
    assign terms = part[k];
    assign full_product[k] = {terms[3], terms[0]} + {9'd0, terms[1], 9'd0} + {9'd0, terms[2], 9'd0};
  end

  always_ff @(posedge product_clock) begin
    product <= part_candidate[2] ? full_product : pair_product;
    product_side <= {part_far_zero, part_point, part_index, part_candidate};
  end

  // sum of products
  logic            sum_clock;
  logic [36:0]     sum;
  logic [36:0]     numerator_a;
  logic [36:0]     numerator_b;
  logic [SIDE-1:0] sum_side;

  fpi_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum <= {1'b0, product[0]} + {1'b0, product[1]} + {1'b0, product[2]};
    numerator_a <= {1'b0, product[0]};
    numerator_b <= {1'b0, product[1]};
    sum_side <= {product_side[42], product == '0, product_side[41:0]};
  end

  // restoring division, one quotient bit per stage
  // Both numerators are at most the sum, so the quotients fit in nine bits
  // and the first stage compares without a shift.
  for (genvar s = 0; s < 9; s++) begin : division
    logic            in_valid;
    logic [36:0]     divisor_in;
    logic [36:0]     remainder_a_in;
    logic [36:0]     remainder_b_in;
    logic [8:0]      quotient_a_in;
    logic [8:0]      quotient_b_in;
    logic [SIDE-1:0] side_in;

    if (s == 0) begin : from_sum
      assign in_valid = sum_valid;
      assign divisor_in = sum;
      assign remainder_a_in = numerator_a;
      assign remainder_b_in = numerator_b;
      assign quotient_a_in = '0;
      assign quotient_b_in = '0;
      assign side_in = sum_side;
    end else begin : from_step
      assign in_valid = division[s-1].valid;
      assign divisor_in = division[s-1].carry.divisor;
      assign remainder_a_in = division[s-1].carry.remainder_a;
      assign remainder_b_in = division[s-1].carry.remainder_b;
      assign quotient_a_in = division[s-1].quotient_a;
      assign quotient_b_in = division[s-1].quotient_b;
      assign side_in = division[s-1].side;
    end

    logic            valid;
    logic            stage_clock;
    logic [37:0]     trial_a;
    logic [37:0]     trial_b;
    logic            fits_a;
    logic            fits_b;
    logic [8:0]      quotient_a;
    logic [8:0]      quotient_b;
    logic [SIDE-1:0] side;

    if (s == 0) begin : unshifted
      assign trial_a = {1'b0, remainder_a_in};
      assign trial_b = {1'b0, remainder_b_in};
    end else begin : shifted
      assign trial_a = {remainder_a_in, 1'b0};
      assign trial_b = {remainder_b_in, 1'b0};
    end

    always_ff @(posedge clk) begin
      if (reset)
        valid <= 1'b0;
      else
        valid <= in_valid;
    end

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      quotient_a <= quotient_a_in | (9'(fits_a) << (8 - s));
      quotient_b <= quotient_b_in | (9'(fits_b) << (8 - s));
      side <= side_in;
    end

    if (s < 8) begin : carry
      logic [37:0] difference_a;
      logic [37:0] difference_b;
      logic [36:0] divisor;
      logic [36:0] remainder_a;
      logic [36:0] remainder_b;

      // the divisor is below 2^37, so a trial with bit 37 set always fits
      assign difference_a = {1'b0, trial_a[36:0]} - {1'b0, divisor_in};
      assign difference_b = {1'b0, trial_b[36:0]} - {1'b0, divisor_in};
      assign fits_a = trial_a[37] || !difference_a[37];
      assign fits_b = trial_b[37] || !difference_b[37];

      always_ff @(posedge stage_clock) begin
        divisor <= divisor_in;
        remainder_a <= fits_a ? difference_a[36:0] : trial_a[36:0];
        remainder_b <= fits_b ? difference_b[36:0] : trial_b[36:0];
      end
    end else begin : compare
      assign fits_a = trial_a >= {1'b0, divisor_in};
      assign fits_b = trial_b >= {1'b0, divisor_in};
    end
  end

  // weights
  logic [8:0]      quotient_a;
  logic [8:0]      quotient_b;
  logic [SIDE-1:0] side;
  logic            has_third;
  logic            has_second;
  logic            has_first;
  logic            sum_zero;
  logic            far_zero;
  logic [8:0]      weight0;
  logic [8:0]      weight1;
  logic [8:0]      weight2;

  assign quotient_a = division[8].quotient_a;
  assign quotient_b = division[8].quotient_b;
  assign side = division[8].side;
  assign has_third = side[2];
  assign has_second = side[1];
  assign has_first = side[0];
  assign sum_zero = side[42];
  assign far_zero = side[43];

  always_comb begin
    weight0 = 9'd0;
    weight1 = 9'd0;
    weight2 = 9'd0;
    if (has_third) begin
      if (!sum_zero) begin
        weight0 = quotient_a;
        weight1 = quotient_b;
        weight2 = 9'd256 - quotient_a - quotient_b;
      end else if (!far_zero) begin
        weight0 = 9'd128;
        weight1 = 9'd128;
      end else begin
        weight0 = 9'd85;
        weight1 = 9'd85;
        weight2 = 9'd86;
      end
    end else if (has_second) begin
      if (!sum_zero) begin
        weight0 = quotient_a;
        weight1 = 9'd256 - quotient_a;
      end else begin
        weight0 = 9'd128;
        weight1 = 9'd128;
      end
    end else if (has_first) begin
      weight0 = 9'd256;
    end
  end

  assign result_weight = {weight2, weight1, weight0};
  assign result_index[0] = side[12:3] & {10{has_first}};
  assign result_index[1] = side[22:13] & {10{has_second}};
  assign result_index[2] = side[32:23] & {10{has_third}};
  assign result_valid = division[8].valid;
  assign result_point = side[41:33];

endmodule
