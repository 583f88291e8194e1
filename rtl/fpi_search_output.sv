module fpi_search_output #(
  parameter int CAPACITY = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            result_valid,
  input  logic [2:0][8:0] result_weight,
  input  logic [2:0][9:0] result_index,
  input  logic [8:0]      result_point,

  output logic            nbr_valid,
  input  logic            nbr_ready,
  output logic            nbr_last,
  output logic [7:0]      nbr_tag,
  output logic [9:0]      nbr_index0,
  output logic [8:0]      nbr_weight0,
  output logic [9:0]      nbr_index1,
  output logic [8:0]      nbr_weight1,
  output logic [9:0]      nbr_index2,
  output logic [8:0]      nbr_weight2,

  output logic            record_taken
);

  // The output register holds one record and the buffer the rest, so the
  // buffer has one entry fewer than the number of credits.
  localparam int DEPTH = CAPACITY - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [64:0] incoming;

  assign incoming = {result_point[7:0], result_weight, result_index};

  // buffer
  logic [DEPTH-1:0][64:0]  buffer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic [DEPTH-1:0]        stored_last;
  logic                    push;
  logic                    pop;

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic        entry_clock;
    logic [64:0] record;

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      record <= incoming;

    assign buffer[i] = record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_last <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + POINTER_BITS'(1);
        stored_last[write_pointer] <= result_point[8];
      end
      if (pop)
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + POINTER_BITS'(1);
      stored <= stored + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // output register
  logic taken;
  logic output_free;
  logic from_buffer;
  logic from_input;

  assign taken = nbr_valid && nbr_ready;
  assign output_free = !nbr_valid || taken;
  assign from_buffer = output_free && stored != '0;
  assign from_input = output_free && stored == '0 && result_valid;
  assign pop = from_buffer;
  assign push = result_valid && !from_input;

  always_ff @(posedge clk) begin
    if (reset) begin
      nbr_valid <= 1'b0;
      nbr_last <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      if (from_buffer || from_input)
        nbr_valid <= 1'b1;
      else if (taken)
        nbr_valid <= 1'b0;
      if (from_buffer)
        nbr_last <= stored_last[read_pointer];
      else if (from_input)
        nbr_last <= result_point[8];
      record_taken <= taken;
    end
  end

  logic        output_clock;
  logic [64:0] outgoing;

  fpi_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (from_buffer || from_input),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock)
    outgoing <= from_buffer ? buffer[read_pointer] : incoming;

  assign {nbr_tag, nbr_weight2, nbr_weight1, nbr_weight0, nbr_index2, nbr_index1, nbr_index0} = outgoing;

endmodule
