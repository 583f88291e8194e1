module fpi_slice_multiplier (
  input  logic [4:0]  plus_one,
  input  logic [4:0]  plus_two,
  input  logic [4:0]  minus_one,
  input  logic [4:0]  minus_two,
  input  logic [7:0]  channel,
  output logic [15:0] product
);

  logic [9:0] single;
  logic [9:0] double;
  logic [4:0][15:0] rows;
  logic [15:0] sum_first;
  logic [15:0] carry_first;
  logic [15:0] sum_second;
  logic [15:0] carry_second;
  logic [15:0] sum_third;
  logic [15:0] carry_third;
  logic [15:0] bit_propagate;
  logic [14:0] bit_generate;
  logic [14:0] span2_generate;
  logic [14:0] span2_propagate;
  logic [14:0] span4_generate;
  logic [14:0] span4_propagate;
  logic [14:0] span8_generate;
  logic [14:0] span8_propagate;
  logic [14:0] span16_generate;

  assign single = {{2{channel[7]}}, channel};
  assign double = {channel[7], channel, 1'b0};

  // partial products, one per weight digit
  for (genvar i = 0; i < 5; i++) begin : g_row
    logic [9:0] partial;
    logic [15:0] placed;

    assign partial = ({10{plus_one[i]}} & single)
                   | ({10{plus_two[i]}} & double)
                   | ({10{minus_one[i]}} & ~single)
                   | ({10{minus_two[i]}} & ~double);

    assign placed = {{6{partial[9]}}, partial} << (2 * i);

    // the +1 that completes the previous digit's negation sits in this row's empty low bits
    if (i == 0) begin : g_first
      assign rows[i] = placed;
    end else begin : g_next
      assign rows[i] = placed | ({15'd0, minus_one[i-1] || minus_two[i-1]} << (2 * i - 2));
    end
  end

  // carry-save reduction, five rows to two
  assign sum_first = rows[0] ^ rows[1] ^ rows[2];
  assign carry_first = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;

  assign sum_second = sum_first ^ carry_first ^ rows[3];
  assign carry_second = ((sum_first & carry_first) | (sum_first & rows[3]) | (carry_first & rows[3])) << 1;

  assign sum_third = sum_second ^ carry_second ^ rows[4];
  assign carry_third = ((sum_second & carry_second) | (sum_second & rows[4]) | (carry_second & rows[4])) << 1;

  // prefix adder, bit 15 needs no carry out
  assign bit_propagate = sum_third ^ carry_third;
  assign bit_generate = sum_third[14:0] & carry_third[14:0];

  assign span2_generate = bit_generate | (bit_propagate[14:0] & {bit_generate[13:0], 1'b0});
  assign span2_propagate = bit_propagate[14:0] & {bit_propagate[13:0], 1'b1};

  assign span4_generate = span2_generate | (span2_propagate & {span2_generate[12:0], 2'b0});
  assign span4_propagate = span2_propagate & {span2_propagate[12:0], 2'b11};

  assign span8_generate = span4_generate | (span4_propagate & {span4_generate[10:0], 4'b0});
  assign span8_propagate = span4_propagate & {span4_propagate[10:0], 4'b1111};

  assign span16_generate = span8_generate | (span8_propagate & {span8_generate[6:0], 8'b0});

  assign product = bit_propagate ^ {span16_generate, 1'b0};

endmodule
