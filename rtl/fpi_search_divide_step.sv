module fpi_search_divide_step #(
  parameter bit SHIFT = 1'b1
) (
  input  logic [36:0] remainder,
  input  logic [36:0] divisor,
  output logic        fits,
  output logic [36:0] next_remainder
);

  logic [37:0] trial;
  logic [37:0] difference;

  assign trial = SHIFT ? {remainder, 1'b0} : {1'b0, remainder};

  // the divisor is below 2^37, so a trial with bit 37 set always fits
  assign difference = {1'b0, trial[36:0]} - {1'b0, divisor};
  assign fits = trial[37] || !difference[37];
  assign next_remainder = fits ? difference[36:0] : trial[36:0];

endmodule
