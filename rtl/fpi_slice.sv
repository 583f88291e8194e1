module fpi_slice #(
  parameter int MULTIPLIERS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  // scan chains are stitched after synthesis, so these inputs stay open in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      scan_en,
  output logic [3:0]                scan_out,
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [7:0]                wr_addr,
  input  logic [1:0]                wr_group,
  input  logic [127:0]              wr_data,
  output logic                      wr_done,
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [7:0]                req_addr,
  input  logic [1:0]                req_group,
  input  logic [8:0]                req_weight,
  output logic                      ret_valid,
  output logic [16*MULTIPLIERS-1:0] ret_data
);

  localparam bit TWO_BEATS = (MULTIPLIERS == 8);
  localparam int HOLD_DEPTH = 4;
  localparam int QUEUE_DEPTH = 8;

  logic reset_n;

  logic write_offer;
  logic write_ready_seen;
  logic write_accepted;
  logic write_input_clk;
  logic [7:0] write_address;
  logic [1:0] write_group;
  logic [127:0] write_data;
  logic [3:0] write_claimed;

  logic [3:0] head_bank;
  logic [7:0] head_address;
  logic [127:0] head_data;
  logic [3:0] queue_occupancy;

  logic request_offer;
  logic request_ready_seen;
  logic request_arrival;
  logic request_input_clk;
  logic [18:0] request_word;
  logic [2:0] request_claimed;

  logic gather_waiting;
  logic [18:0] held_word;
  logic [2:0] held_count;

  logic gather_valid;
  logic [1:0] gather_group;
  logic [3:0] gather_bank;
  logic [8:0] gather_weight;

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic write_grant;
  logic gather_grant;
  logic [3:0][127:0] bank_read_data;

  logic read_valid;
  logic [3:0] read_select;
  logic [8:0] read_weight;
  logic [127:0] selected_data;
  logic read_clk;
  logic data_valid;
  logic [127:0] read_data;

  assign scan_out = 4'd0;

  // port reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // write input register
  fpi_clock_gate u_write_input_gate (
    .clk         (clk),
    .enable      (wr_ready),
    .test_enable (scan_en),
    .gated_clk   (write_input_clk)
  );

  always_ff @(posedge write_input_clk) begin
    write_address <= wr_addr;
    write_group <= wr_group;
    write_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    write_offer <= wr_valid;
  end

  assign write_accepted = write_offer && write_ready_seen;

  // write queue
  fpi_slice_write_queue u_write_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push         (write_accepted),
    .push_address (write_address),
    .push_group   (write_group),
    .push_data    (write_data),
    .pop          (write_grant),
    .head_bank    (head_bank),
    .head_address (head_address),
    .head_data    (head_data),
    .occupancy    (queue_occupancy)
  );

  // a raised ready reserves an entry, because the slice sees the acceptance one cycle late
  assign write_claimed = queue_occupancy + {3'd0, write_accepted} - {3'd0, write_grant} + {3'd0, wr_ready};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_ready <= 1'b0;
      write_ready_seen <= 1'b0;
      wr_done <= 1'b0;
    end else begin
      wr_ready <= (write_claimed < 4'(QUEUE_DEPTH));
      write_ready_seen <= wr_ready;
      wr_done <= write_grant;
    end
  end

  // request input register
  fpi_clock_gate u_request_input_gate (
    .clk         (clk),
    .enable      (req_ready),
    .test_enable (scan_en),
    .gated_clk   (request_input_clk)
  );

  always_ff @(posedge request_input_clk) begin
    request_word <= {req_weight, req_group, req_addr};
  end

  always_ff @(posedge clk) begin
    request_offer <= req_valid;
  end

  assign request_arrival = request_offer && request_ready_seen;

  // gathers that lost their macro
  fpi_slice_gather_hold #(
    .DEPTH (HOLD_DEPTH),
    .WIDTH (19)
  ) u_gather_hold (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .arrival         (request_arrival),
    .arrival_request (request_word),
    .issue           (gather_grant),
    .waiting         (gather_waiting),
    .oldest_request  (held_word),
    .count           (held_count)
  );

  // two beats a request: after a raised ready the next cycle is always refused
  assign request_claimed = held_count + {2'd0, request_arrival} - {2'd0, gather_grant} + {2'd0, req_ready};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      request_ready_seen <= 1'b0;
    end else begin
      req_ready <= (request_claimed < 3'(HOLD_DEPTH)) && !(TWO_BEATS && req_ready);
      request_ready_seen <= req_ready;
    end
  end

  // oldest pending gather
  assign gather_valid = (gather_waiting || request_arrival) && !(TWO_BEATS && read_valid);
  assign gather_group = gather_waiting ? held_word[9:8] : request_word[9:8];
  assign gather_weight = gather_waiting ? held_word[18:10] : request_word[18:10];
  assign gather_bank = {4{gather_valid}} & (4'b0001 << gather_group);

  fpi_slice_bank_enable u_bank_enable (
    .write_bank   (head_bank),
    .gather_bank  (gather_bank),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .write_grant  (write_grant),
    .gather_grant (gather_grant)
  );

  // feature macros
  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic [7:0] address;

    // one and-or level from the three address registers to the macro pins
    assign address = ({8{bank_write[m]}} & head_address)
                    | ({8{!bank_write[m] && gather_waiting}} & held_word[7:0])
                    | ({8{!bank_write[m] && !gather_waiting}} & request_word[7:0]);

    fpi_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (bank_enable[m]),
      .write      (bank_write[m]),
      .address    (address),
      .write_data (head_data),
      .read_data  (bank_read_data[m])
    );
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= gather_grant;
  end

  always_ff @(posedge clk) begin
    read_select <= bank_enable & ~bank_write;
    read_weight <= gather_weight;
  end

  // read data register
  always_comb begin
    selected_data = '0;
    for (int m = 0; m < 4; m++) begin
      selected_data = selected_data | ({128{read_select[m]}} & bank_read_data[m]);
    end
  end

  // the macro output is undefined after a cycle without enable, so load only after a read
  fpi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid;
  end

  // products
  fpi_slice_products #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_products (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .weight_valid  (read_valid),
    .weight        (read_weight),
    .data_valid    (data_valid),
    .features      (read_data),
    .product_valid (ret_valid),
    .products      (ret_data)
  );

endmodule
