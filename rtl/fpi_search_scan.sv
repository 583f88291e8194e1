module fpi_search_scan #(
  parameter int CAPACITY = 8
) (
  input  logic            clk,
  input  logic            reset,

  input  logic            next_valid,
  input  logic [32:0]     next_point,
  input  logic [7:0][7:0] next_start,
  input  logic [7:0][8:0] next_count,
  output logic            next_take,

  output logic [7:0]      read_enable,
  output logic [7:0][7:0] read_address,

  output logic            packet_valid,
  output logic            packet_first,
  output logic            packet_last,
  output logic [32:0]     packet_point,
  output logic            tile_done,

  input  logic            record_taken
);

  localparam int CREDIT_BITS = $clog2(CAPACITY) + 1;

  logic                   active;
  logic                   last;
  logic                   first;
  logic [32:0]            point;
  logic [7:0][8:0]        remaining;
  logic [CREDIT_BITS-1:0] outstanding;
  logic                   credit;
  logic                   start;
  logic                   advance;

  // Every started point holds a place in the output buffer until the top
  // has taken its record, so the buffer can never overflow.
  assign credit = !outstanding[CREDIT_BITS-1];
  assign start = (!active || last) && next_valid && credit;
  assign advance = active && !last;
  assign next_take = start;

  // last cycle of the point once no lane has a second read left
  logic [7:0] start_single;
  logic [7:0] advance_single;

  for (genvar p = 0; p < 8; p++) begin : lane
    assign start_single[p] = next_count[p][8:1] == 8'd0;
    assign advance_single[p] = remaining[p][8:1] == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      last <= 1'b0;
      first <= 1'b0;
      read_enable <= '0;
      outstanding <= '0;
      tile_done <= 1'b0;
    end else begin
      active <= start || advance;
      first <= start;
      if (start)
        last <= &start_single;
      else
        last <= &advance_single;
      for (int p = 0; p < 8; p++) begin
        if (start)
          read_enable[p] <= next_count[p] != 9'd0;
        else if (advance)
          read_enable[p] <= remaining[p] != 9'd0;
        else
          read_enable[p] <= 1'b0;
      end
      outstanding <= outstanding + CREDIT_BITS'(start) - CREDIT_BITS'(record_taken);
      tile_done <= active && last && point[32];
    end
  end

  // lane addresses
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (start) begin
        read_address[p] <= next_start[p];
        remaining[p] <= next_count[p] - {8'd0, next_count[p] != 9'd0};
      end else if (advance) begin
        read_address[p] <= read_address[p] + 8'd1;
        remaining[p] <= remaining[p] - {8'd0, remaining[p] != 9'd0};
      end
    end
    if (start)
      point <= next_point;
  end

  assign packet_valid = active;
  assign packet_first = first;
  assign packet_last = last;
  assign packet_point = point;

endmodule
