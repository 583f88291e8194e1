module fpi_top_dense_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        running,
  input  logic        ports_enable,
  input  logic        scan_en,
  input  logic [31:0] s_dense_tdata,
  input  logic        s_dense_tlast,
  input  logic        s_dense_tvalid,
  output logic        s_dense_tready,
  output logic        point_valid,
  output logic [32:0] point_data,
  input  logic        point_ready,
  input  logic        tile_open,
  output logic        dense_open,
  output logic        dense_accepted
);

  logic push;
  logic pop;
  logic ready;
  logic spare_valid;
  logic spare_valid_next;
  logic open_next;

  assign s_dense_tready = ready && ports_enable;
  assign push = s_dense_tvalid && s_dense_tready;
  assign pop = point_valid && point_ready;

  fpi_top_skid #(
    .WIDTH (33),
    .EAGER (1'b1)
  ) u_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   ({s_dense_tlast, s_dense_tdata}),
    .pop         (pop),
    .head_valid  (point_valid),
    .head_data   (point_data),
    .spare_valid (spare_valid)
  );

  assign spare_valid_next = spare_valid ? !pop : (push && point_valid && !pop);

  // open from the search's first ready to the tile's last point
  always_comb begin
    open_next = dense_open;
    if (tile_open)
      open_next = 1'b1;
    if (push && s_dense_tlast)
      open_next = 1'b0;
  end

  // the accepted pulse is registered so that the port does not reach the
  // counters, which add it back on a read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dense_open <= 1'b0;
      ready <= 1'b0;
      dense_accepted <= 1'b0;
    end else begin
      dense_open <= open_next;
      ready <= running && open_next && !spare_valid_next;
      dense_accepted <= push;
    end
  end

endmodule
