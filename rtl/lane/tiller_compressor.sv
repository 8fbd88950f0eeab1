// Carry-save 3:2 compressor over one 32-bit word.
module tiller_compressor (
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] z,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [30:0] majority;

  assign sum = x ^ y ^ z;

  // The carry out of bit 31 is dropped, because every sum is modulo 2^32.
  assign majority = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
  assign carry = {majority, 1'b0};

endmodule
