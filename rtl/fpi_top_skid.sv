module fpi_top_skid #(
  parameter int WIDTH = 8,
  // EAGER loads an entry whenever it is free rather than only on a push, so its
  // enable never depends on the push. The stream port stages use it, because
  // their push comes from a port.
  parameter bit EAGER = 1'b0,
  // An entry that is not gated is held by an enable mux. A clock gate is clocked
  // ahead of its registers, so an enable that comes from a port, such as the
  // result stage's pop, has only about 100 ps of its budget left at the gate.
  parameter bit HEAD_GATED = 1'b1,
  parameter bit SPARE_GATED = 1'b1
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
  // The data select is the spare's valid register, not the pop. The head is
  // written only when the two agree, and the pop then drives one enable instead
  // of a select for every bit.
  logic head_load;
  logic spare_load;

  if (EAGER) begin : g_eager
    assign head_load = take_spare || (!spare_valid && (!head_valid || pop));
    assign spare_load = !spare_valid;
  end else begin : g_on_push
    assign head_load = take_spare || take_input;
    assign spare_load = fill_spare;
  end

  if (HEAD_GATED) begin : g_head_gated
    logic head_clk;

    fpi_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= spare_valid ? spare_data : push_data;
    end
  end else begin : g_head_enabled
    always_ff @(posedge clk) begin
      if (head_load)
        head_data <= spare_valid ? spare_data : push_data;
    end
  end

  if (SPARE_GATED) begin : g_spare_gated
    logic spare_clk;

    fpi_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data <= push_data;
    end
  end else begin : g_spare_enabled
    always_ff @(posedge clk) begin
      if (spare_load)
        spare_data <= push_data;
    end
  end

endmodule
