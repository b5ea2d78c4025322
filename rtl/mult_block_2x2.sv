// Unsigned 2 x 2 bit multiplier, the leaf of the multiplier array.
module mult_block_2x2 (
  input  logic [1:0] a,
  input  logic [1:0] b,
  output logic [3:0] product
);

  logic cross_high;
  logic cross_low;

  assign cross_high = a[1] & b[0];
  assign cross_low  = a[0] & b[1];

  assign product[0] = a[0] & b[0];
  assign product[1] = cross_high ^ cross_low;
  assign product[2] = (a[1] & b[1]) & ~(a[0] & b[0]);
  assign product[3] = a[1] & b[1] & a[0] & b[0];

endmodule
