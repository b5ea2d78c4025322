// Lag-one product of the newest tap and the conjugate of the tap before it.
module lag_multiplier (
  input  logic               clk,
  input  logic               load,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // TAP PAIR
  // With the newest tap a + jb and the earlier one c + jd, the product
  // (a + jb)(c - jd) takes three real products of 16 by 17 bits:
  // re = d (a + b) - a (d - c), im = c (b - a) - a (d - c).
  logic signed [15:0] now_i;
  logic signed [15:0] now_q;
  logic signed [16:0] now_sum;        // I + Q
  logic signed [16:0] now_difference; // Q - I
  logic signed [15:0] before_i;
  logic signed [15:0] before_q;
  logic signed [16:0] before_difference;

  always_ff @(posedge clk) begin
    if (load) begin
      before_i          <= now_i;
      before_q          <= now_q;
      before_difference <= now_difference;
      now_i             <= tap_i;
      now_q             <= tap_q;
      now_sum           <= 17'(tap_i) + 17'(tap_q);
      now_difference    <= 17'(tap_q) - 17'(tap_i);
    end
  end

  // PRODUCTS
  logic signed [32:0] shared_product;
  logic signed [32:0] real_product;
  logic signed [32:0] imaginary_product;

  always_ff @(posedge clk) begin
    shared_product    <= 33'(now_i) * 33'(before_difference);
    real_product      <= 33'(before_q) * 33'(now_sum);
    imaginary_product <= 33'(before_i) * 33'(now_difference);
  end

  // SUMS
  // The real part reaches +2^31 when all four parts are -32768, so both
  // results keep 33 bits.
  always_ff @(posedge clk) begin
    product_re <= real_product - shared_product;
    product_im <= imaginary_product - shared_product;
  end

endmodule
