module fpi_search (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input  logic       coord_valid,
  output logic       coord_ready,
  input  logic       coord_keep,
  input  logic       coord_last,
  input  logic [7:0] coord_x,
  input  logic [7:0] coord_y,
  input  logic [7:0] coord_z,
  output logic       coord_cell_error,
  output logic       coord_parity_error,

  input  logic       dense_valid,
  output logic       dense_ready,
  input  logic       dense_last,
  input  logic [7:0] dense_x,
  input  logic [7:0] dense_y,
  input  logic [7:0] dense_z,
  input  logic [7:0] dense_tag,

  output logic       nbr_valid,
  input  logic       nbr_ready,
  output logic       nbr_last,
  output logic [7:0] nbr_tag,
  output logic [9:0] nbr_index0,
  output logic [8:0] nbr_weight0,
  output logic [9:0] nbr_index1,
  output logic [8:0] nbr_weight1,
  output logic [9:0] nbr_index2,
  output logic [8:0] nbr_weight2
);

  // places in the output buffer, a power of two
  localparam int CAPACITY = 8;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // reset register
  logic reset_n;
  logic reset;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  assign reset = !reset_n;

  // coordinate loader
  logic             tile_done;
  logic             loading;
  logic             dense_open;
  logic [7:0]       grid_write_enable;
  logic [5:0]       grid_write_address;
  logic [16:0]      grid_write_data;
  logic [7:0]       coordinate_write_enable;
  logic [7:0]       coordinate_write_address;
  logic [33:0]      coordinate_write_data;

  fpi_search_loader u_loader (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .coord_valid              (coord_valid),
    .coord_ready              (coord_ready),
    .coord_keep               (coord_keep),
    .coord_last               (coord_last),
    .coord_x                  (coord_x),
    .coord_y                  (coord_y),
    .coord_z                  (coord_z),
    .coord_cell_error         (coord_cell_error),
    .coord_parity_error       (coord_parity_error),
    .tile_done                (tile_done),
    .loading                  (loading),
    .dense_open               (dense_open),
    .grid_write_enable        (grid_write_enable),
    .grid_write_address       (grid_write_address),
    .grid_write_data          (grid_write_data),
    .coordinate_write_enable  (coordinate_write_enable),
    .coordinate_write_address (coordinate_write_address),
    .coordinate_write_data    (coordinate_write_data)
  );

  // neighbourhood and grid read
  logic             grid_read_enable;
  logic [7:0][5:0]  grid_read_address;
  logic [7:0][16:0] grid_read_data;
  logic             next_valid;
  logic [32:0]      next_point;
  logic [7:0][7:0]  next_start;
  logic [7:0][8:0]  next_count;
  logic             next_take;

  fpi_search_neighbourhood u_neighbourhood (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .dense_valid       (dense_valid),
    .dense_ready       (dense_ready),
    .dense_last        (dense_last),
    .dense_x           (dense_x),
    .dense_y           (dense_y),
    .dense_z           (dense_z),
    .dense_tag         (dense_tag),
    .dense_open        (dense_open),
    .grid_read_enable  (grid_read_enable),
    .grid_read_address (grid_read_address),
    .grid_read_data    (grid_read_data),
    .next_valid        (next_valid),
    .next_point        (next_point),
    .next_start        (next_start),
    .next_count        (next_count),
    .next_take         (next_take)
  );

  // scan
  logic [7:0]       read_enable;
  logic [7:0][7:0]  read_address;
  logic             packet_valid;
  logic             packet_first;
  logic             packet_last;
  logic [32:0]      packet_point;
  logic             record_taken;

  fpi_search_scan #(
    .CAPACITY (CAPACITY)
  ) u_scan (
    .clk          (clk),
    .reset        (reset),
    .next_valid   (next_valid),
    .next_point   (next_point),
    .next_start   (next_start),
    .next_count   (next_count),
    .next_take    (next_take),
    .read_enable  (read_enable),
    .read_address (read_address),
    .packet_valid (packet_valid),
    .packet_first (packet_first),
    .packet_last  (packet_last),
    .packet_point (packet_point),
    .tile_done    (tile_done),
    .record_taken (record_taken)
  );

  // memories
  // The loader owns both ports outside the dense phase and the readers own
  // them inside it, so the multiplexer select is static while either works.
  logic [7:0][33:0] coordinate_read_data;

  for (genvar p = 0; p < 8; p++) begin : bank
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] grid_word;
    /* verilator lint_on UNUSEDSIGNAL */

    fpi_ram_64x21 u_grid (
      .clk        (clk),
      .enable     (loading ? grid_write_enable[p] : grid_read_enable),
      .write      (loading),
      .address    (loading ? grid_write_address : grid_read_address[p]),
      .write_data ({4'd0, grid_write_data}),
      .read_data  (grid_word)
    );

    assign grid_read_data[p] = grid_word[16:0];

    fpi_ram_256x34 u_coordinate (
      .clk        (clk),
      .enable     (loading ? coordinate_write_enable[p] : read_enable[p]),
      .write      (loading),
      .address    (loading ? coordinate_write_address : read_address[p]),
      .write_data (coordinate_write_data),
      .read_data  (coordinate_read_data[p])
    );
  end

  // packet timing: lanes see the point two cycles after the scan, the
  // network five and the merge eight
  logic [23:0] lane_point;
  logic [11:0] packet_bundle;
  logic [11:0] network_bundle;
  logic [11:0] merge_bundle;

  fpi_search_delay #(
    .WIDTH (24),
    .DEPTH (2)
  ) u_lane_delay (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (packet_point[23:0]),
    .data_out (lane_point)
  );

  assign packet_bundle = {packet_point[32:24], packet_valid, packet_first, packet_last};

  fpi_search_delay #(
    .WIDTH (12),
    .DEPTH (5)
  ) u_network_delay (
    .clk      (clk),
    .reset    (reset),
    .data_in  (packet_bundle),
    .data_out (network_bundle)
  );

  fpi_search_delay #(
    .WIDTH (12),
    .DEPTH (3)
  ) u_merge_delay (
    .clk      (clk),
    .reset    (reset),
    .data_in  (network_bundle),
    .data_out (merge_bundle)
  );

  // distance lanes
  logic [7:0]       lane_valid;
  logic [7:0][17:0] lane_distance;
  logic [7:0][9:0]  lane_index;

  for (genvar p = 0; p < 8; p++) begin : lane
    fpi_search_lane u_lane (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .read_enable        (read_enable[p]),
      .read_data          (coordinate_read_data[p]),
      .point_x            (lane_point[7:0]),
      .point_y            (lane_point[15:8]),
      .point_z            (lane_point[23:16]),
      .candidate_valid    (lane_valid[p]),
      .candidate_distance (lane_distance[p]),
      .candidate_index    (lane_index[p])
    );
  end

  // best three of the cycle
  logic [2:0]       best_valid;
  logic [2:0][17:0] best_distance;
  logic [2:0][9:0]  best_index;

  fpi_search_best u_best (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (network_bundle[2]),
    .lane_valid    (lane_valid),
    .lane_distance (lane_distance),
    .lane_index    (lane_index),
    .best_valid    (best_valid),
    .best_distance (best_distance),
    .best_index    (best_index)
  );

  // running three of the point
  logic             record_valid;
  logic [2:0]       record_candidate;
  logic [2:0][17:0] record_distance;
  logic [2:0][9:0]  record_index;
  logic [8:0]       record_point;

  fpi_search_merge u_merge (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .packet_valid     (merge_bundle[2]),
    .packet_first     (merge_bundle[1]),
    .packet_last      (merge_bundle[0]),
    .packet_point     (merge_bundle[11:3]),
    .new_valid        (best_valid),
    .new_distance     (best_distance),
    .new_index        (best_index),
    .record_valid     (record_valid),
    .record_candidate (record_candidate),
    .record_distance  (record_distance),
    .record_index     (record_index),
    .record_point     (record_point)
  );

  // weights
  logic            result_valid;
  logic [2:0][8:0] result_weight;
  logic [2:0][9:0] result_index;
  logic [8:0]      result_point;

  fpi_search_weight u_weight (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_candidate (record_candidate),
    .record_distance  (record_distance),
    .record_index     (record_index),
    .record_point     (record_point),
    .result_valid     (result_valid),
    .result_weight    (result_weight),
    .result_index     (result_index),
    .result_point     (result_point)
  );

  // neighbour output
  fpi_search_output #(
    .CAPACITY (CAPACITY)
  ) u_output (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_weight (result_weight),
    .result_index  (result_index),
    .result_point  (result_point),
    .nbr_valid     (nbr_valid),
    .nbr_ready     (nbr_ready),
    .nbr_last      (nbr_last),
    .nbr_tag       (nbr_tag),
    .nbr_index0    (nbr_index0),
    .nbr_weight0   (nbr_weight0),
    .nbr_index1    (nbr_index1),
    .nbr_weight1   (nbr_weight1),
    .nbr_index2    (nbr_index2),
    .nbr_weight2   (nbr_weight2),
    .record_taken  (record_taken)
  );

endmodule
