module fpi_search_top3 (
  input  logic [2:0]       a_valid,
  input  logic [2:0][17:0] a_distance,
  input  logic [2:0][9:0]  a_index,
  input  logic [2:0]       b_valid,
  input  logic [2:0][17:0] b_distance,
  input  logic [2:0][9:0]  b_index,
  output logic [2:0]       best_valid,
  output logic [2:0][17:0] best_distance,
  output logic [2:0][9:0]  best_index
);

  // Both lists are sorted and an empty entry carries distance 0. Entries of
  // list a come earlier in the scan, so a wins every tie.
  logic [2:0][18:0] a_key;
  logic [2:0][18:0] b_key;
  logic [2:0][28:0] a_entry;
  logic [2:0][28:0] b_entry;
  logic [2:0][28:0] best_entry;

  for (genvar i = 0; i < 3; i++) begin : entry
    assign a_key[i] = {!a_valid[i], a_distance[i]};
    assign b_key[i] = {!b_valid[i], b_distance[i]};
    assign a_entry[i] = {a_valid[i], a_distance[i], a_index[i]};
    assign b_entry[i] = {b_valid[i], b_distance[i], b_index[i]};
  end

  // the six comparisons that decide the first three places
  logic b0_before_a0;
  logic b1_before_a0;
  logic b2_before_a0;
  logic b0_before_a1;
  logic b1_before_a1;
  logic b0_before_a2;

  assign b0_before_a0 = b_key[0] < a_key[0];
  assign b1_before_a0 = b_key[1] < a_key[0];
  assign b2_before_a0 = b_key[2] < a_key[0];
  assign b0_before_a1 = b_key[0] < a_key[1];
  assign b1_before_a1 = b_key[1] < a_key[1];
  assign b0_before_a2 = b_key[0] < a_key[2];

  // place of each entry
  logic a0_first;
  logic b0_first;
  logic a0_second;
  logic a1_second;
  logic b0_second;
  logic b1_second;
  logic a0_third;
  logic a1_third;
  logic a2_third;
  logic b0_third;
  logic b1_third;
  logic b2_third;

  assign a0_first = !b0_before_a0;
  assign b0_first = b0_before_a0;

  assign a0_second = b0_before_a0 && !b1_before_a0;
  assign b1_second = b1_before_a0;
  assign a1_second = !b0_before_a0 && !b0_before_a1;
  assign b0_second = !b0_before_a0 && b0_before_a1;

  assign a0_third = b1_before_a0 && !b2_before_a0;
  assign b2_third = b2_before_a0;
  assign a1_third = b0_before_a1 && !b1_before_a1;
  assign b1_third = !b1_before_a0 && b1_before_a1;
  assign a2_third = !b0_before_a2;
  assign b0_third = !b0_before_a1 && b0_before_a2;

  // select
  assign best_entry[0] = ({29{a0_first}} & a_entry[0])
                       | ({29{b0_first}} & b_entry[0]);
  assign best_entry[1] = ({29{a0_second}} & a_entry[0])
                       | ({29{a1_second}} & a_entry[1])
                       | ({29{b0_second}} & b_entry[0])
                       | ({29{b1_second}} & b_entry[1]);
  assign best_entry[2] = ({29{a0_third}} & a_entry[0])
                       | ({29{a1_third}} & a_entry[1])
                       | ({29{a2_third}} & a_entry[2])
                       | ({29{b0_third}} & b_entry[0])
                       | ({29{b1_third}} & b_entry[1])
                       | ({29{b2_third}} & b_entry[2]);

  for (genvar i = 0; i < 3; i++) begin : place
    assign best_valid[i] = best_entry[i][28];
    assign best_distance[i] = best_entry[i][27:10];
    assign best_index[i] = best_entry[i][9:0];
  end

endmodule
