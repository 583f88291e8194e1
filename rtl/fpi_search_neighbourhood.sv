module fpi_search_neighbourhood (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             dense_valid,
  output logic             dense_ready,
  input  logic             dense_last,
  input  logic [7:0]       dense_x,
  input  logic [7:0]       dense_y,
  input  logic [7:0]       dense_z,
  input  logic [7:0]       dense_tag,
  input  logic             dense_open,

  output logic             grid_read_enable,
  output logic [7:0][5:0]  grid_read_address,
  input  logic [7:0][16:0] grid_read_data,

  output logic             next_valid,
  output logic [32:0]      next_point,
  output logic [7:0][7:0]  next_start,
  output logic [7:0][8:0]  next_count,
  input  logic             next_take
);

  localparam int QUEUE_DEPTH = 4;

  // port capture
  logic        take_port;
  logic [32:0] point_port;
  logic        last_seen;
  logic        port_last_transfer;

  assign port_last_transfer = dense_valid && dense_ready && dense_last;

  always_ff @(posedge clk) begin
    if (reset)
      take_port <= 1'b0;
    else
      take_port <= dense_valid && dense_ready;
  end

  always_ff @(posedge clk)
    point_port <= {dense_last, dense_tag, dense_z, dense_y, dense_x};

  // point queue
  logic [QUEUE_DEPTH-1:0][32:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic [32:0] queue_head;

  assign queue_head = queue[queue_read];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic        entry_clock;
    logic [32:0] point;

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_port && queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      point <= point_port;

    assign queue[i] = point;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (take_port)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, take_port} - {2'd0, queue_pop};
    end
  end

  // The ready is registered, so it must leave room for the beat being
  // captured now and one more that may arrive at the next edge.
  logic [3:0] queue_claim;

  assign queue_claim = {1'b0, queue_count} + {3'd0, take_port} + {3'd0, dense_ready};

  always_ff @(posedge clk) begin
    if (reset) begin
      dense_ready <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      if (!dense_open)
        last_seen <= 1'b0;
      else if (port_last_transfer)
        last_seen <= 1'b1;
      dense_ready <= dense_open && !last_seen && !port_last_transfer
                     && queue_claim < 4'(QUEUE_DEPTH);
    end
  end

  // neighbourhood cells
  function automatic logic [2:0] lower_cell(input logic [7:0] coordinate);
    if (coordinate < 8'd16)
      return 3'd0;
    else if (coordinate >= 8'd240)
      return 3'd6;
    else
      return 3'((coordinate - 8'd16) >> 5);
  endfunction

  logic [2:0] lower_x;
  logic [2:0] lower_y;
  logic [2:0] lower_z;

  assign lower_x = lower_cell(queue_head[7:0]);
  assign lower_y = lower_cell(queue_head[15:8]);
  assign lower_z = lower_cell(queue_head[23:16]);

  // bank address of the even and the odd cell on each axis
  logic [1:0] even_x;
  logic [1:0] even_y;
  logic [1:0] even_z;

  assign even_x = lower_x[2:1] + {1'b0, lower_x[0]};
  assign even_y = lower_y[2:1] + {1'b0, lower_y[0]};
  assign even_z = lower_z[2:1] + {1'b0, lower_z[0]};

  logic [7:0][5:0] bank_address;

  for (genvar p = 0; p < 8; p++) begin : bank
    assign bank_address[p][1:0] = p[0] ? lower_x[2:1] : even_x;
    assign bank_address[p][3:2] = p[1] ? lower_y[2:1] : even_y;
    assign bank_address[p][5:4] = p[2] ? lower_z[2:1] : even_z;
  end

  // grid read issue
  // A read is issued only when its data is sure of a slot on arrival,
  // counting the read still in flight and the slot the scan frees now.
  logic        address_valid;
  logic [32:0] address_point;
  logic        read_pending;
  logic [32:0] read_point;
  logic [1:0]  slot_count;
  logic        address_load;
  logic [2:0]  slot_claim;

  assign slot_claim = {1'b0, slot_count} + {2'd0, read_pending} - {2'd0, next_take};
  assign grid_read_enable = address_valid && slot_claim < 3'd2;
  assign address_load = queue_count != 3'd0 && (!address_valid || grid_read_enable);
  assign queue_pop = address_load;

  logic address_clock;

  fpi_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_point <= queue_head;
    grid_read_address <= bank_address;
  end

  logic read_clock;

  fpi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (grid_read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock)
    read_point <= address_point;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (address_load)
        address_valid <= 1'b1;
      else if (grid_read_enable)
        address_valid <= 1'b0;
      read_pending <= grid_read_enable;
    end
  end

  // next-point slots
  logic [1:0][32:0]      slot_point;
  logic [1:0][7:0][16:0] slot_cells;
  logic                  slot_write;
  logic                  slot_read;

  for (genvar i = 0; i < 2; i++) begin : slot
    logic             slot_clock;
    logic [32:0]      point;
    logic [7:0][16:0] cells;

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending && slot_write == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      point <= read_point;
      cells <= grid_read_data;
    end

    assign slot_point[i] = point;
    assign slot_cells[i] = cells;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      slot_count <= '0;
    end else begin
      if (read_pending)
        slot_write <= !slot_write;
      if (next_take)
        slot_read <= !slot_read;
      slot_count <= slot_count + {1'b0, read_pending} - {1'b0, next_take};
    end
  end

  assign next_valid = slot_count != 2'd0;
  assign next_point = slot_point[slot_read];

  for (genvar p = 0; p < 8; p++) begin : next_cell
    assign next_start[p] = slot_read ? slot_cells[1][p][7:0] : slot_cells[0][p][7:0];
    assign next_count[p] = slot_read ? slot_cells[1][p][16:8] : slot_cells[0][p][16:8];
  end

endmodule
