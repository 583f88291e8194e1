module fpi_slice_write_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [7:0]   push_address,
  input  logic [1:0]   push_group,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic [3:0]   head_bank,
  output logic [7:0]   head_address,
  output logic [127:0] head_data,
  output logic [3:0]   occupancy
);

  // the head register is one of the eight entries, the other seven wait behind it
  localparam int SLOTS = 7;
  localparam int WIDTH = 138;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] oldest;
  logic [WIDTH-3:0] head;
  logic [1:0] next_group;
  logic [SLOTS-1:0][WIDTH-1:0] slots;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic head_valid;
  logic stored;
  logic head_free;
  logic head_load;
  logic bypass;
  logic store;
  logic head_clk;

  assign incoming = {push_group, push_address, push_data};

  assign head_valid = (occupancy != 4'd0);
  assign stored = (occupancy[3:1] != 3'd0);
  assign head_free = !head_valid || pop;
  assign bypass = push && !stored && head_free;
  assign head_load = head_free && (stored || push);
  assign store = push && !bypass;

  // waiting entries
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] slot;

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_slot[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= incoming;
    end

    assign slots[j] = slot;
  end

  always_comb begin
    oldest = '0;
    for (int j = 0; j < SLOTS; j++) begin
      oldest = oldest | ({WIDTH{read_slot[j]}} & slots[j]);
    end
  end

  // head register
  fpi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= stored ? oldest[WIDTH-3:0] : incoming[WIDTH-3:0];
  end

  assign head_data = head[127:0];
  assign head_address = head[135:128];

  // the head's macro is kept one-hot, so that bank enables start from a register
  assign next_group = stored ? oldest[137:136] : push_group;

  always_ff @(posedge clk) begin
    if (!reset_n)
      head_bank <= 4'd0;
    else if (head_load)
      head_bank <= 4'b0001 << next_group;
    else if (pop)
      head_bank <= 4'd0;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 7'b000_0001;
      read_slot <= 7'b000_0001;
      occupancy <= 4'd0;
    end else begin
      if (store)
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      if (head_load && stored)
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      occupancy <= occupancy + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule
