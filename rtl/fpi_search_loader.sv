module fpi_search_loader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        coord_valid,
  output logic        coord_ready,
  input  logic        coord_keep,
  input  logic        coord_last,
  input  logic [7:0]  coord_x,
  input  logic [7:0]  coord_y,
  input  logic [7:0]  coord_z,
  output logic        coord_cell_error,
  output logic        coord_parity_error,

  input  logic        tile_done,
  output logic        loading,
  output logic        dense_open,

  output logic [7:0]  grid_write_enable,
  output logic [5:0]  grid_write_address,
  output logic [16:0] grid_write_data,
  output logic [7:0]  coordinate_write_enable,
  output logic [7:0]  coordinate_write_address,
  output logic [33:0] coordinate_write_data
);

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] DENSE = 2'd2;

  logic [1:0] phase;
  logic [5:0] clear_address;
  logic       clearing;
  logic       finish;
  logic       written;

  assign clearing = phase == CLEAR;

  // port capture
  logic       take_port;
  logic       keep_port;
  logic       last_port;
  logic [7:0] x_port;
  logic [7:0] y_port;
  logic [7:0] z_port;

  always_ff @(posedge clk) begin
    if (reset)
      take_port <= 1'b0;
    else
      take_port <= coord_valid && coord_ready;
  end

  always_ff @(posedge clk) begin
    keep_port <= coord_keep;
    last_port <= coord_last;
    x_port <= coord_x;
    y_port <= coord_y;
    z_port <= coord_z;
  end

  // seen-cell lookup
  // The bit of a cell is read one cycle before the beat is judged, so it
  // misses only the cell opened by the beat just ahead, which is then the
  // current cell and is caught by the cell compare instead.
  logic [511:0] seen;
  logic [8:0]   cell_port;

  assign cell_port = {z_port[7:5], y_port[7:5], x_port[7:5]};

  logic       take_beat;
  logic       keep_beat;
  logic       last_beat;
  logic       seen_beat;
  logic [8:0] cell_beat;
  logic [7:0] x_beat;
  logic [7:0] y_beat;
  logic [7:0] z_beat;

  always_ff @(posedge clk) begin
    if (reset)
      take_beat <= 1'b0;
    else
      take_beat <= take_port;
  end

  always_ff @(posedge clk) begin
    keep_beat <= keep_port;
    last_beat <= last_port;
    seen_beat <= seen[cell_port];
    cell_beat <= cell_port;
    x_beat <= x_port;
    y_beat <= y_port;
    z_beat <= z_port;
  end

  // judge the beat
  logic       have_current;
  logic [8:0] current_cell;
  logic [7:0] current_start;
  logic [8:0] current_count;
  logic [2:0] current_parity;
  logic [5:0] current_address;
  logic [7:0][8:0] parity_count;
  logic [9:0] point_index;

  logic [2:0] beat_parity;
  logic [8:0] beat_fill;
  logic       beat_point;
  logic       same_cell;
  logic       order_drop;
  logic       parity_drop;
  logic       store;
  logic       open_cell;

  assign current_parity = {current_cell[6], current_cell[3], current_cell[0]};
  assign current_address = {current_cell[8:7], current_cell[5:4], current_cell[2:1]};
  assign beat_parity = {cell_beat[6], cell_beat[3], cell_beat[0]};
  assign beat_fill = parity_count[beat_parity];

  assign beat_point = take_beat && keep_beat;
  assign same_cell = have_current && cell_beat == current_cell;
  assign order_drop = beat_point && !same_cell && seen_beat;
  assign parity_drop = beat_point && !order_drop && beat_fill[8];
  assign store = beat_point && !order_drop && !beat_fill[8];
  assign open_cell = beat_point && !same_cell && !order_drop;

  always_ff @(posedge clk) begin
    if (clearing)
      seen <= '0;
    else if (open_cell)
      seen[cell_beat] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || clearing) begin
      have_current <= 1'b0;
      parity_count <= '0;
      point_index <= '0;
    end else begin
      if (open_cell)
        have_current <= 1'b1;
      if (store)
        parity_count[beat_parity] <= beat_fill + 9'd1;
      if (beat_point)
        point_index <= point_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_cell) begin
      current_cell <= cell_beat;
      current_start <= beat_fill[7:0];
      current_count <= {8'd0, store};
    end else if (store) begin
      current_count <= current_count + 9'd1;
    end
  end

  // tile phase
  // The phase turns to DENSE one cycle after the last grid write is
  // registered, so that the write still reaches the macro through the
  // loader's side of the port multiplexer.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= CLEAR;
      clear_address <= '0;
      coord_ready <= 1'b0;
      finish <= 1'b0;
      written <= 1'b0;
    end else begin
      finish <= take_beat && last_beat;
      written <= finish;
      case (phase)
        CLEAR: begin
          clear_address <= clear_address + 6'd1;
          if (clear_address == 6'd63) begin
            phase <= LOAD;
            coord_ready <= 1'b1;
          end
        end
        LOAD: begin
          if (coord_valid && coord_ready && coord_last)
            coord_ready <= 1'b0;
          if (written)
            phase <= DENSE;
        end
        default: begin
          if (tile_done)
            phase <= CLEAR;
        end
      endcase
    end
  end

  assign loading = phase != DENSE;
  assign dense_open = phase == DENSE;

  // write ports
  logic close_cell;

  assign close_cell = have_current && (open_cell || finish);

  always_ff @(posedge clk) begin
    if (reset) begin
      grid_write_enable <= '0;
      coordinate_write_enable <= '0;
      coord_cell_error <= 1'b0;
      coord_parity_error <= 1'b0;
    end else begin
      if (clearing)
        grid_write_enable <= '1;
      else if (close_cell)
        grid_write_enable <= 8'd1 << current_parity;
      else
        grid_write_enable <= '0;
      if (store)
        coordinate_write_enable <= 8'd1 << beat_parity;
      else
        coordinate_write_enable <= '0;
      coord_cell_error <= order_drop;
      coord_parity_error <= parity_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      grid_write_address <= clear_address;
      grid_write_data <= '0;
    end else begin
      grid_write_address <= current_address;
      grid_write_data <= {current_count, current_start};
    end
  end

  logic coordinate_clock;

  fpi_clock_gate u_coordinate_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (coordinate_clock)
  );

  always_ff @(posedge coordinate_clock) begin
    coordinate_write_address <= beat_fill[7:0];
    coordinate_write_data <= {point_index, z_beat, y_beat, x_beat};
  end

endmodule
