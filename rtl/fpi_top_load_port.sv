module fpi_top_load_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         running,
  input  logic         ports_enable,
  input  logic         scan_en,
  input  logic [127:0] s_load_tdata,
  input  logic         s_load_tuser,
  input  logic         s_load_tlast,
  input  logic         s_load_tvalid,
  output logic         s_load_tready,
  output logic         load_valid,
  output logic [129:0] load_data,
  input  logic         load_ready,
  input  logic         tile_end,
  output logic         tile_active
);

  logic push;
  logic pop;
  logic ready;
  logic spare_valid;
  logic spare_valid_next;
  logic beat_has_point;
  logic load_open;
  logic open_next;
  logic input_feature;
  logic input_feature_next;
  logic input_points;
  logic input_points_next;

  assign s_load_tready = ready && ports_enable;
  assign push = s_load_tvalid && s_load_tready;
  assign pop = load_valid && load_ready;

  fpi_top_skid #(
    .WIDTH (130),
    .EAGER (1'b1)
  ) u_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   ({s_load_tlast, s_load_tuser, s_load_tdata}),
    .pop         (pop),
    .head_valid  (load_valid),
    .head_data   (load_data),
    .spare_valid (spare_valid)
  );

  assign spare_valid_next = spare_valid ? !pop : (push && load_valid && !pop);

  // section ends as seen at the port
  assign beat_has_point = s_load_tdata[31] || s_load_tdata[63] || s_load_tdata[95] || s_load_tdata[127];

  always_comb begin
    open_next = load_open;
    input_feature_next = input_feature;
    input_points_next = input_points;
    if (tile_end)
      open_next = 1'b1;
    if (push) begin
      if (input_feature) begin
        if (s_load_tlast) begin
          input_feature_next = 1'b0;
          open_next = 1'b0;
        end
      end else if (s_load_tlast) begin
        input_points_next = 1'b0;
        if (input_points || beat_has_point)
          input_feature_next = 1'b1;
        else
          open_next = 1'b0;
      end else begin
        input_points_next = input_points || beat_has_point;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_open <= 1'b1;
      input_feature <= 1'b0;
      input_points <= 1'b0;
      tile_active <= 1'b0;
      ready <= 1'b0;
    end else begin
      load_open <= open_next;
      input_feature <= input_feature_next;
      input_points <= input_points_next;
      if (tile_end)
        tile_active <= 1'b0;
      else if (push)
        tile_active <= 1'b1;
      ready <= running && open_next && !spare_valid_next;
    end
  end

endmodule
