module fpi_search_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [33:0] read_data,
  input  logic [7:0]  point_x,
  input  logic [7:0]  point_y,
  input  logic [7:0]  point_z,

  output logic        candidate_valid,
  output logic [17:0] candidate_distance,
  output logic [9:0]  candidate_index
);

  logic pending;
  logic word_valid;
  logic difference_valid;
  logic square_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      word_valid <= 1'b0;
      difference_valid <= 1'b0;
      square_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      pending <= read_enable;
      word_valid <= pending;
      difference_valid <= word_valid;
      square_valid <= difference_valid;
      candidate_valid <= square_valid;
    end
  end

  // coordinate word
  logic        word_clock;
  logic [33:0] word;

  fpi_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock)
    word <= read_data;

  // axis differences
  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] forward;
    logic [7:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[8] ? backward : forward[7:0];
  endfunction

  // square from the symmetric partial products: row i holds x_i (1 + sum of
  // x_j 2^(j-i+1) over j > i), shifted by 2i
  function automatic logic [15:0] square(input logic [7:0] x);
    logic [15:0] total;
    total = '0;
    for (int i = 0; i < 8; i++)
      total = total + ({16{x[i]}} & ((16'(x >> (i + 1)) << (2 * i + 2)) | (16'd1 << (2 * i))));
    return total;
  endfunction

  logic       difference_clock;
  logic [7:0] difference_x;
  logic [7:0] difference_y;
  logic [7:0] difference_z;
  logic [9:0] difference_index;

  fpi_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference_x <= absolute_difference(point_x, word[7:0]);
    difference_y <= absolute_difference(point_y, word[15:8]);
    difference_z <= absolute_difference(point_z, word[23:16]);
    difference_index <= word[33:24];
  end

  // squares
  logic        square_clock;
  logic [15:0] square_x;
  logic [15:0] square_y;
  logic [15:0] square_z;
  logic [9:0]  square_index;

  fpi_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    square_x <= square(difference_x);
    square_y <= square(difference_y);
    square_z <= square(difference_z);
    square_index <= difference_index;
  end

  // squared distance
  logic candidate_clock;

  fpi_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_distance <= {2'd0, square_x} + {2'd0, square_y} + {2'd0, square_z};
    candidate_index <= square_index;
  end

endmodule
