// behavioural model of the kit macro: a plain write, read before write,
// and unknown read data after a cycle without enable
module fakeram7_64x21 (
  output reg  [20:0] rd_out,
  input       [5:0] addr_in,
  input              we_in,
  input       [20:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [20:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
