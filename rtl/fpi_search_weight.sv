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

  logic operand_valid;
  logic part_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= record_valid;
      part_valid <= operand_valid;
      product_valid <= part_valid;
      sum_valid <= product_valid;
    end
  end

  // operands
  // Product 0 is d1 d2, product 1 is d0 d2 and product 2 is d0 d1, counting
  // the candidates from the nearest. An empty candidate enters as distance 1
  // (it carries 0 from the merge), and product 2 is forced to 0 unless all
  // three exist, so that with two candidates the sum is d0 + d1 and the first
  // quotient is the two-candidate weight. The sum is 0 exactly when d0 and d1
  // are both 0.
  logic             operand_clock;
  logic [3:0][17:0] operand;
  logic [SIDE-1:0]  operand_side;

  fpi_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand[0] <= {record_distance[0][17:1], record_distance[0][0] || !record_candidate[0]};
    operand[1] <= {record_distance[1][17:1], record_distance[1][0] || !record_candidate[1]};
    operand[2] <= {record_distance[2][17:1], record_distance[2][0] || !record_candidate[2]};
    operand[3] <= record_distance[1] & {18{record_candidate[2]}};
    operand_side <= {record_distance[2] == 18'd0, record_distance[1:0] == '0,
                     record_point, record_index, record_candidate};
  end

  // products
  logic [2:0][17:0] factor_a;
  logic [2:0][17:0] factor_b;
  logic [2:0][35:0] product;

  assign factor_a[0] = operand[1];
  assign factor_b[0] = operand[2];
  assign factor_a[1] = operand[0];
  assign factor_b[1] = operand[2];
  assign factor_a[2] = operand[0];
  assign factor_b[2] = operand[3];

  for (genvar k = 0; k < 3; k++) begin : multiply
    fpi_search_product u_product (
      .clk         (clk),
      .scan_en     (scan_en),
      .part_enable (operand_valid),
      .sum_enable  (part_valid),
      .factor_a    (factor_a[k]),
      .factor_b    (factor_b[k]),
      .product     (product[k])
    );
  end

  // side data beside the products
  logic            part_clock;
  logic [SIDE-1:0] part_side;
  logic            product_clock;
  logic [SIDE-1:0] product_side;

  fpi_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clock)
  );

  always_ff @(posedge part_clock)
    part_side <= operand_side;

  fpi_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock)
    product_side <= part_side;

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
    sum_side <= product_side;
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
    logic            fits_a;
    logic            fits_b;
    logic [8:0]      quotient_a;
    logic [8:0]      quotient_b;
    logic [SIDE-1:0] side;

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
      logic [36:0] divisor;
      logic [36:0] remainder_a;
      logic [36:0] remainder_b;
      logic [36:0] next_a;
      logic [36:0] next_b;

      fpi_search_divide_step #(
        .SHIFT (s != 0)
      ) u_step_a (
        .remainder      (remainder_a_in),
        .divisor        (divisor_in),
        .fits           (fits_a),
        .next_remainder (next_a)
      );

      fpi_search_divide_step #(
        .SHIFT (s != 0)
      ) u_step_b (
        .remainder      (remainder_b_in),
        .divisor        (divisor_in),
        .fits           (fits_b),
        .next_remainder (next_b)
      );

      always_ff @(posedge stage_clock) begin
        divisor <= divisor_in;
        remainder_a <= next_a;
        remainder_b <= next_b;
      end
    end else begin : compare
      assign fits_a = {remainder_a_in, 1'b0} >= {1'b0, divisor_in};
      assign fits_b = {remainder_b_in, 1'b0} >= {1'b0, divisor_in};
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
