module fpi_top_skid #(
  parameter int WIDTH = 8,
  // GATED = 0 holds the entries with enable muxes instead of clock gates. The
  // stream port stages use it: a clock gate is clocked ahead of its registers, so
  // an enable that comes from a port had about 100 ps of its budget left at the
  // gate, where a register at the mean clock arrival leaves the whole budget.
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             spare_valid
);

  logic head_valid_next;
  logic spare_valid_next;
  logic take_spare;
  logic take_input;
  logic fill_spare;
  logic head_clk;
  logic spare_clk;
  logic [WIDTH-1:0] spare_data;

  // a push never meets a full spare entry, the caller's ready sees to that
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    take_spare = 1'b0;
    take_input = 1'b0;
    fill_spare = 1'b0;
    if (spare_valid) begin
      if (pop) begin
        take_spare = 1'b1;
        spare_valid_next = 1'b0;
      end
    end else if (push) begin
      if (!head_valid || pop) begin
        take_input = 1'b1;
        head_valid_next = 1'b1;
      end else begin
        fill_spare = 1'b1;
        spare_valid_next = 1'b1;
      end
    end else if (pop) begin
      head_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // data entries
  // The data select is the spare's valid register, not the pop. The entry is
  // written only when the two agree, and the pop, which can come from a port, then
  // drives one enable instead of a select for every bit.
  if (GATED) begin : g_gated
    fpi_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (take_spare || take_input),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= spare_valid ? spare_data : push_data;
    end

    fpi_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (fill_spare),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data <= push_data;
    end
  end else begin : g_enabled
    // scan_en needs no term here: in shift the scan mux takes the flop's input
    assign head_clk = clk;
    assign spare_clk = clk;

    always_ff @(posedge clk) begin
      if (take_spare || take_input)
        head_data <= spare_valid ? spare_data : push_data;
    end

    always_ff @(posedge clk) begin
      if (fill_spare)
        spare_data <= push_data;
    end
  end

endmodule
