module fpi_top_result_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ports_enable,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_tag,
  input  logic         beat_last,
  input  logic         beat_point_end,
  output logic         beat_ready,
  output logic [127:0] m_result_tdata,
  output logic [7:0]   m_result_tuser,
  output logic         m_result_tlast,
  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic         point_sent,
  output logic         results_done
);

  logic push;
  logic pop;
  logic head_valid;
  logic head_last;
  logic head_point_end;
  logic spare_valid;
  logic spare_valid_next;

  assign push = beat_valid && beat_ready;
  assign m_result_tvalid = head_valid && ports_enable;
  assign pop = m_result_tvalid && m_result_tready;

  fpi_top_skid #(
    .WIDTH (138),
    .EAGER (1'b1),
    .HEAD_GATED (1'b0)
  ) u_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   ({beat_point_end, beat_last, beat_tag, beat_data}),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   ({head_point_end, head_last, m_result_tuser, m_result_tdata}),
    .spare_valid (spare_valid)
  );

  assign spare_valid_next = spare_valid ? !pop : (push && head_valid && !pop);

  // the entries have no reset, so tlast is qualified by the valid to be known after reset
  assign m_result_tlast = head_last && head_valid;

  // the sent pulses are registered so that m_result_tready ends in this stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_ready <= 1'b0;
      point_sent <= 1'b0;
      results_done <= 1'b0;
    end else begin
      beat_ready <= !spare_valid_next;
      point_sent <= pop && head_point_end;
      results_done <= pop && head_last;
    end
  end

endmodule
