// behavioural models of the kit cells that the wrappers instantiate, for local
// simulation only; signoff brings the kit's own
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module BUFx2_ASAP7_75t_R (output Y, input A);
  assign Y = A;
endmodule

module INVx2_ASAP7_75t_R (output Y, input A);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
