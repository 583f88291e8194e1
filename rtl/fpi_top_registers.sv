module fpi_top_registers #(
  parameter int MULTIPLIERS = 16
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_running,
  input  logic        axil_phase,
  input  logic        axil_clk,
  input  logic        axil_reset_n,
  input  logic        axil_run_next,
  input  logic        ports_enable,
  // byte lanes within a word and data bits of no register are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  input  logic [31:0] s_axil_wdata,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        tile_end,
  input  logic        dense_accepted,
  input  logic        point_sent,
  input  logic        tile_active,
  input  logic        dense_open,
  input  logic        cell_error,
  input  logic        parity_error,
  input  logic        feature_length_error,
  input  logic        load_user_error,
  input  logic        tile_full_error
);

  localparam logic [31:0] IDENTITY = {16'h4650, 8'(MULTIPLIERS), 8'h01};
  localparam logic [3:0] DEFERRED = 4'b0110;

  logic write_ready;
  logic response_valid;
  logic address_ready;
  logic read_valid;
  logic write_fire;
  logic read_fire;
  logic clear_strobe;
  logic [4:0] status_strobe;
  logic clear_counters;
  logic [4:0] status_clear;
  logic cell_error_seen;
  logic parity_error_seen;
  logic [3:0] count_event;
  logic [127:0] counter;
  logic [127:0] counter_seen;
  logic [4:0] error_event;
  logic [4:0] sticky;
  logic [31:0] status;
  logic [5:0] read_word;
  logic [31:0] read_value;

  assign s_axil_awready = write_ready && ports_enable;
  assign s_axil_wready = write_ready && ports_enable;
  assign s_axil_bvalid = response_valid && ports_enable;
  assign s_axil_bresp = 2'd0;
  assign s_axil_arready = address_ready && ports_enable;
  assign s_axil_rvalid = read_valid && ports_enable;
  assign s_axil_rresp = 2'd0;

  // writes
  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      write_ready <= axil_run_next && s_axil_awvalid && s_axil_wvalid;
      response_valid <= 1'b0;
      clear_strobe <= 1'b0;
      status_strobe <= 5'd0;
    end else begin
      write_ready <= !write_ready && !response_valid && s_axil_awvalid && s_axil_wvalid;
      if (write_fire)
        response_valid <= 1'b1;
      else if (s_axil_bvalid && s_axil_bready)
        response_valid <= 1'b0;
      clear_strobe <= write_fire && (s_axil_awaddr[7:2] == 6'h01) && s_axil_wdata[0];
      if (write_fire && (s_axil_awaddr[7:2] == 6'h02))
        status_strobe <= s_axil_wdata[12:8];
      else
        status_strobe <= 5'd0;
    end
  end

  // reads
  assign read_fire = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      address_ready <= axil_run_next;
      read_valid <= 1'b0;
    end else if (read_fire) begin
      address_ready <= 1'b0;
      read_valid <= 1'b1;
    end else if (s_axil_rvalid && s_axil_rready) begin
      address_ready <= 1'b1;
      read_valid <= 1'b0;
    end
  end

  // The read data register runs on clk and loads only in the core cycle that
  // ends on an axil_clk edge, so it takes the core state from before that edge
  // in any simulator, as the balanced tree does in the layout. A register on
  // axil_clk, whose edge comes from the divider's register, would take the
  // state after the edge in an RTL simulation. The register changes only on
  // axil_clk edges, so its paths from axil_clk and to the AXI4-Lite outputs
  // keep two core cycles (the multicycle paths of the function mode's SDC).
  always_ff @(posedge clk) begin
    if (axil_phase && read_fire)
      s_axil_rdata <= read_value;
  end

  assign status = {19'd0, sticky, 5'd0, !core_running, dense_open, tile_active};

  assign read_word = s_axil_araddr[7:2];
  assign read_value = (read_word == 6'h00) ? IDENTITY
                    : (read_word == 6'h02) ? status
                    : (read_word == 6'h03) ? counter_seen[31:0]
                    : (read_word == 6'h04) ? counter_seen[63:32]
                    : (read_word == 6'h05) ? counter_seen[95:64]
                    : (read_word == 6'h06) ? counter_seen[127:96]
                    : 32'd0;

  // strobes from axil_clk registers last two core cycles, so the core takes
  // them only in the cycle that ends on an axil_clk edge.
  assign clear_counters = clear_strobe && axil_phase;
  assign status_clear = status_strobe & {5{axil_phase}};

  // counters
  assign count_event = {tile_active, point_sent, dense_accepted, tile_end};

  // the increment is kept apart from the event, so that a late port
  // handshake only selects it and does not enter the carry chain.
  for (genvar i = 0; i < 4; i++) begin : g_counter
    (* keep *) logic [31:0] incremented;
    logic [31:0] restart;

    assign incremented = counter[32*i +: 32] + 32'd1;

    // dense and result events come from the port stages one cycle after
    // their handshake. A read adds such an event while it is in flight, and a
    // clear drops it, because its handshake came before the clear.
    assign restart = DEFERRED[i] ? 32'd0 : {31'd0, count_event[i]};
    assign counter_seen[32*i +: 32] = (DEFERRED[i] && count_event[i]) ? incremented : counter[32*i +: 32];

    always_ff @(posedge clk) begin
      if (!core_reset_n)
        counter[32*i +: 32] <= 32'd0;
      else if (clear_counters)
        counter[32*i +: 32] <= restart;
      else if (count_event[i])
        counter[32*i +: 32] <= incremented;
    end
  end

  // sticky errors
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cell_error_seen <= 1'b0;
      parity_error_seen <= 1'b0;
    end else begin
      cell_error_seen <= cell_error;
      parity_error_seen <= parity_error;
    end
  end

  assign error_event = {tile_full_error, load_user_error, feature_length_error, parity_error_seen, cell_error_seen};

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      sticky <= 5'd0;
    else
      sticky <= (sticky & ~status_clear) | error_event;
  end

endmodule
