module fpi_slice_bank_enable (
  input  logic [3:0] write_bank,
  input  logic [3:0] gather_bank,
  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic       write_grant,
  output logic       gather_grant
);

  logic collision;

  // the queue head always takes its macro
  assign bank_write = write_bank;

  assign collision = |(write_bank & gather_bank);

  assign bank_enable = write_bank | (gather_bank & {4{!collision}});

  assign write_grant = |write_bank;

  assign gather_grant = |gather_bank && !collision;

endmodule
