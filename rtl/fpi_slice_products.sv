module fpi_slice_products #(
  parameter int MULTIPLIERS = 16
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        weight_valid,
  input  logic [8:0]                  weight,
  input  logic                        data_valid,
  input  logic [127:0]                features,
  output logic                        product_valid,
  output logic [16*MULTIPLIERS-1:0]   products
);

  logic [9:0] weight_padded;
  logic [4:0] plus_one_next;
  logic [4:0] plus_two_next;
  logic [4:0] minus_one_next;
  logic [4:0] minus_two_next;
  logic digit_clk;
  logic [4:0] plus_one;
  logic [4:0] plus_two;
  logic [4:0] minus_one;
  logic [4:0] minus_two;
  logic beat_valid;
  logic [8*MULTIPLIERS-1:0] channels;
  logic [16*MULTIPLIERS-1:0] products_next;
  logic product_clk;

  // Booth digits of the weight, recoded while the macro is read
  assign weight_padded = {weight, 1'b0};

  for (genvar i = 0; i < 5; i++) begin : g_digit
    logic [2:0] bits;

    if (i < 4) begin : g_inner
      assign bits = weight_padded[2*i+2:2*i];
    end else begin : g_top
      assign bits = {1'b0, weight_padded[9:8]};
    end

    assign plus_one_next[i] = !bits[2] && (bits[1] ^ bits[0]);
    assign plus_two_next[i] = !bits[2] && bits[1] && bits[0];
    assign minus_one_next[i] = bits[2] && (bits[1] ^ bits[0]);
    assign minus_two_next[i] = bits[2] && !bits[1] && !bits[0];
  end

  fpi_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (weight_valid),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    plus_one <= plus_one_next;
    plus_two <= plus_two_next;
    minus_one <= minus_one_next;
    minus_two <= minus_two_next;
  end

  // beat selection
  if (MULTIPLIERS == 8) begin : g_two_beats
    logic upper;

    // the read data and digits stay put for the second beat, because gathers issue at most every second cycle
    always_ff @(posedge clk) begin
      if (!reset_n)
        upper <= 1'b0;
      else
        upper <= data_valid;
    end

    assign beat_valid = data_valid || upper;
    assign channels = upper ? features[127:64] : features[63:0];
  end else begin : g_one_beat
    assign beat_valid = data_valid;
    assign channels = features;
  end

  // weight by feature
  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_lane
    fpi_slice_multiplier u_multiplier (
      .plus_one  (plus_one),
      .plus_two  (plus_two),
      .minus_one (minus_one),
      .minus_two (minus_two),
      .channel   (channels[8*k +: 8]),
      .product   (products_next[16*k +: 16])
    );
  end

  // product register
  fpi_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    products <= products_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= beat_valid;
  end

endmodule
