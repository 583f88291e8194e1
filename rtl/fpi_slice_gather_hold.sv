module fpi_slice_gather_hold #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 19
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     arrival,
  input  logic [WIDTH-1:0]         arrival_request,
  input  logic                     issue,
  output logic                     waiting,
  output logic [WIDTH-1:0]         oldest_request,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic push;
  logic pop;
  logic [COUNT_WIDTH-1:0] position;
  logic [COUNT_WIDTH-1:0] count_next;

  // the issued gather is the oldest held one, or else the new arrival
  assign pop = waiting && issue;
  assign push = arrival && (waiting || !issue);
  assign position = count - {{(COUNT_WIDTH-1){1'b0}}, pop};

  // entry 0 is the oldest, entries move down on every pop
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic from_next;
    logic from_arrival;
    logic entry_clk;
    logic [WIDTH-1:0] entry;
    logic [WIDTH-1:0] entry_next;

    if (j < DEPTH - 1) begin : g_shift
      assign from_next = pop && (count > COUNT_WIDTH'(j + 1));
      assign entry_next = from_next ? entries[j+1] : arrival_request;
    end else begin : g_last
      assign from_next = 1'b0;
      assign entry_next = arrival_request;
    end

    assign from_arrival = push && (position == COUNT_WIDTH'(j));

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (from_next || from_arrival),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_next;
    end

    assign entries[j] = entry;
  end

  assign oldest_request = entries[0];

  assign count_next = count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};

  // waiting has its own register because it steers the macro address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      waiting <= 1'b0;
    end else begin
      count <= count_next;
      waiting <= (count_next != '0);
    end
  end

endmodule
