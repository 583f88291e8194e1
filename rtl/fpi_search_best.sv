module fpi_search_best (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [7:0]       lane_valid,
  input  logic [7:0][17:0] lane_distance,
  input  logic [7:0][9:0]  lane_index,

  output logic [2:0]       best_valid,
  output logic [2:0][17:0] best_distance,
  output logic [2:0][9:0]  best_index
);

  localparam logic [17:0] NO_DISTANCE = '0;
  localparam logic [9:0]  NO_INDEX = '0;

  logic pair_valid;
  logic quad_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      quad_valid <= pair_valid;
    end
  end

  // An empty lane enters with distance 0 so that no unknown value from an
  // idle lane reaches the compares.
  logic [7:0][17:0] lane_key;

  always_comb begin
    for (int i = 0; i < 8; i++)
      lane_key[i] = lane_distance[i] & {18{lane_valid[i]}};
  end

  // sort pairs of lanes, the lower lane first on a tie
  logic                  pair_clock;
  logic [3:0]            pair_swap;
  logic [3:0][1:0]       pair_valid_bits;
  logic [3:0][1:0][17:0] pair_distance;
  logic [3:0][1:0][9:0]  pair_index;

  always_comb begin
    for (int i = 0; i < 4; i++)
      pair_swap[i] = {!lane_valid[2*i+1], lane_key[2*i+1]} < {!lane_valid[2*i], lane_key[2*i]};
  end

  fpi_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (pair_swap[i]) begin
        pair_valid_bits[i] <= {lane_valid[2*i], lane_valid[2*i+1]};
        pair_distance[i] <= {lane_key[2*i], lane_key[2*i+1]};
        pair_index[i] <= {lane_index[2*i], lane_index[2*i+1]};
      end else begin
        pair_valid_bits[i] <= {lane_valid[2*i+1], lane_valid[2*i]};
        pair_distance[i] <= {lane_key[2*i+1], lane_key[2*i]};
        pair_index[i] <= {lane_index[2*i+1], lane_index[2*i]};
      end
    end
  end

  // best three of each group of four lanes
  logic                  quad_clock;
  logic [1:0][2:0]       quad_sorted_valid;
  logic [1:0][2:0][17:0] quad_sorted_distance;
  logic [1:0][2:0][9:0]  quad_sorted_index;
  logic [1:0][2:0]       quad_valid_bits;
  logic [1:0][2:0][17:0] quad_distance;
  logic [1:0][2:0][9:0]  quad_index;

  for (genvar i = 0; i < 2; i++) begin : quad
    fpi_search_top3 u_merge (
      .a_valid       ({1'b0, pair_valid_bits[2*i]}),
      .a_distance    ({NO_DISTANCE, pair_distance[2*i]}),
      .a_index       ({NO_INDEX, pair_index[2*i]}),
      .b_valid       ({1'b0, pair_valid_bits[2*i+1]}),
      .b_distance    ({NO_DISTANCE, pair_distance[2*i+1]}),
      .b_index       ({NO_INDEX, pair_index[2*i+1]}),
      .best_valid    (quad_sorted_valid[i]),
      .best_distance (quad_sorted_distance[i]),
      .best_index    (quad_sorted_index[i])
    );
  end

  fpi_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    quad_valid_bits <= quad_sorted_valid;
    quad_distance <= quad_sorted_distance;
    quad_index <= quad_sorted_index;
  end

  // best three of all eight
  logic             best_clock;
  logic [2:0]       merged_valid;
  logic [2:0][17:0] merged_distance;
  logic [2:0][9:0]  merged_index;

  fpi_search_top3 u_final (
    .a_valid       (quad_valid_bits[0]),
    .a_distance    (quad_distance[0]),
    .a_index       (quad_index[0]),
    .b_valid       (quad_valid_bits[1]),
    .b_distance    (quad_distance[1]),
    .b_index       (quad_index[1]),
    .best_valid    (merged_valid),
    .best_distance (merged_distance),
    .best_index    (merged_index)
  );

  fpi_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_valid <= merged_valid;
    best_distance <= merged_distance;
    best_index <= merged_index;
  end

endmodule
