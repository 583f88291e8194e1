module fpi_top_accumulate #(
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       ret_valid,
  input  logic [1023:0]    ret_data,
  input  logic [15:0]      lane_channel,
  input  logic [SLOTS-1:0] lane_slot,
  input  logic [SLOTS-1:0] slot_partial,
  input  logic [SLOTS-1:0] output_select,
  input  logic             result_load,
  output logic [127:0]     result_data
);

  localparam int BANK_SLOTS = SLOTS / 4;

  // a slot starts from 128 in every channel instead of 0, so that the sum of
  // a complete slot is already rounded and its upper byte is the result.
  localparam logic [255:0] ROUNDING = {16{16'h0080}};

  logic [1023:0] product;
  logic [256*SLOTS-1:0] slot;
  logic [1023:0] lane_sum;
  logic [127:0] result_next;
  logic result_clk;

  // return registers
  for (genvar s = 0; s < 4; s++) begin : g_return
    logic return_clk;
    logic [255:0] products;

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (ret_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      products <= ret_data[256*s +: 256];
    end

    assign product[256*s +: 256] = products;
  end

  // one lane per bank
  for (genvar g = 0; g < 4; g++) begin : g_lane
    logic [255:0] addend;
    logic [255:0] base;
    logic [BANK_SLOTS-1:0] base_select;

    assign base_select = lane_slot[BANK_SLOTS*g +: BANK_SLOTS] & slot_partial[BANK_SLOTS*g +: BANK_SLOTS];

    always_comb begin
      addend = 256'd0;
      for (int s = 0; s < 4; s++) begin
        addend = addend | ({256{lane_channel[4*g+s]}} & product[256*s +: 256]);
      end
      base = {256{base_select == '0}} & ROUNDING;
      for (int j = 0; j < BANK_SLOTS; j++) begin
        base = base | ({256{base_select[j]}} & slot[256*(BANK_SLOTS*g + j) +: 256]);
      end
    end

    for (genvar c = 0; c < 16; c++) begin : g_channel
      assign lane_sum[256*g + 16*c +: 16] = addend[16*c +: 16] + base[16*c +: 16];
    end

    // partial-sum slots
    for (genvar j = 0; j < BANK_SLOTS; j++) begin : g_slot
      logic slot_load;
      logic slot_clk;
      logic [255:0] sum;

      assign slot_load = lane_slot[BANK_SLOTS*g + j];

      fpi_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        sum <= lane_sum[256*g +: 256];
      end

      assign slot[256*(BANK_SLOTS*g + j) +: 256] = sum;
    end
  end

  // rounded result of the head beat
  always_comb begin
    result_next = 128'd0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int c = 0; c < 16; c++) begin
        result_next[8*c +: 8] = result_next[8*c +: 8] | ({8{output_select[i]}} & slot[256*i + 16*c + 8 +: 8]);
      end
    end
  end

  fpi_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= result_next;
  end

endmodule
