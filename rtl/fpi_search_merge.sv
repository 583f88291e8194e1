module fpi_search_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             packet_valid,
  input  logic             packet_first,
  input  logic             packet_last,
  input  logic [8:0]       packet_point,
  input  logic [2:0]       new_valid,
  input  logic [2:0][17:0] new_distance,
  input  logic [2:0][9:0]  new_index,

  output logic             record_valid,
  output logic [2:0]       record_candidate,
  output logic [2:0][17:0] record_distance,
  output logic [2:0][9:0]  record_index,
  output logic [8:0]       record_point
);

  // held three, dropped at the first cycle of a point
  logic [2:0]       held_valid;
  logic [2:0][17:0] held_distance;
  logic [2:0][9:0]  held_index;
  logic [2:0]       kept_valid;
  logic [2:0][17:0] kept_distance;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      kept_valid[i] = held_valid[i] && !packet_first;
      kept_distance[i] = held_distance[i] & {18{kept_valid[i]}};
    end
  end

  logic [2:0]       merged_valid;
  logic [2:0][17:0] merged_distance;
  logic [2:0][9:0]  merged_index;

  fpi_search_top3 u_merge (
    .a_valid       (kept_valid),
    .a_distance    (kept_distance),
    .a_index       (held_index),
    .b_valid       (new_valid),
    .b_distance    (new_distance),
    .b_index       (new_index),
    .best_valid    (merged_valid),
    .best_distance (merged_distance),
    .best_index    (merged_index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      record_valid <= 1'b0;
    end else begin
      if (packet_valid)
        held_valid <= merged_valid;
      record_valid <= packet_valid && packet_last;
    end
  end

  logic held_clock;

  fpi_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_distance <= merged_distance;
    held_index <= merged_index;
  end

  logic point_clock;

  fpi_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (packet_valid && packet_last),
    .test_enable (scan_en),
    .gated_clk   (point_clock)
  );

  always_ff @(posedge point_clock)
    record_point <= packet_point;

  assign record_candidate = held_valid;
  assign record_distance = held_distance;
  assign record_index = held_index;

endmodule
