module fpi_top_dense (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        running,
  input  logic        ports_enable,
  input  logic        scan_en,
  input  logic [31:0] s_dense_tdata,
  input  logic        s_dense_tlast,
  input  logic        s_dense_tvalid,
  output logic        s_dense_tready,
  output logic        dense_valid,
  output logic        dense_last,
  output logic [7:0]  dense_x,
  output logic [7:0]  dense_y,
  output logic [7:0]  dense_z,
  output logic [7:0]  dense_tag,
  input  logic        dense_ready,
  input  logic        coord_written,
  output logic        dense_open,
  output logic        dense_accepted
);

  logic push;
  logic dense_ready_held;
  logic pop;
  logic spare_valid;
  logic spare_valid_next;
  logic [32:0] head;
  logic ready_seen;
  logic waiting;
  logic open_next;

  assign s_dense_tready = dense_ready_held && ports_enable;
  assign push = s_dense_tvalid && s_dense_tready;
  assign pop = dense_valid && dense_ready;
  assign dense_accepted = push;

  fpi_top_skid #(
    .WIDTH (33)
  ) u_buffer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .push             (push),
    .push_data        ({s_dense_tlast, s_dense_tdata}),
    .pop              (pop),
    .head_valid       (dense_valid),
    .head_data        (head),
    .spare_valid      (spare_valid)
  );

  assign spare_valid_next = spare_valid ? !pop : (push && dense_valid && !pop);

  assign dense_last = head[32];
  assign dense_tag = head[31:24];
  assign dense_z = head[23:16];
  assign dense_y = head[15:8];
  assign dense_x = head[7:0];

  // the search holds dense_ready low until it has written the coordinate
  // section, so its first rise after the section marks the tile as open.
  always_comb begin
    open_next = dense_open;
    if (waiting && ready_seen)
      open_next = 1'b1;
    if (push && s_dense_tlast)
      open_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= 1'b0;
      waiting <= 1'b0;
      dense_open <= 1'b0;
      dense_ready_held <= 1'b0;
    end else begin
      ready_seen <= dense_ready;
      if (coord_written)
        waiting <= 1'b1;
      else if (ready_seen)
        waiting <= 1'b0;
      dense_open <= open_next;
      dense_ready_held <= running && open_next && !spare_valid_next;
    end
  end

endmodule
