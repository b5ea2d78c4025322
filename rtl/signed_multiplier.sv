// Two-stage signed 17 x 13 bit multiplier on an unsigned 16 x 12 core.
//
// The operands are split as a = a[15:0] - a[16] * 2^16 and
// b = b[11:0] - b[12] * 2^12, so that
//   a * b = a[15:0] * b[11:0] - a[16] * b[11:0] * 2^16 - b[12] * a[15:0] * 2^12
//           + a[16] * b[12] * 2^28.
// The core forms the first term. The others are correction terms selected by
// the top bits and added to the core's product, in the way the 19-bit
// multiplier of "Implementation of double-precision floating-point
// multiplication on FPGA with the Karatsuba algorithm" (sections 3 and 4) adds
// terms selected by the top bits to a core multiplier on the low bits. The core
// is the recursive array of "A single precision floating-point multiplier
// design of assembly line based on FPGA" (section 1.2). Its top level is
// written out here because the first pipeline register sits inside it.
module signed_multiplier (
  input  logic        clk,
  input  logic [16:0] a,
  input  logic [12:0] b,
  output logic [29:0] product
);

  // CORE PRODUCTS
  logic [15:0] low_low;    // a[7:0]  * b[7:0]
  logic [15:0] high_low;   // a[15:8] * b[7:0]
  logic [11:0] low_high;   // a[7:0]  * b[11:8]
  logic [11:0] high_high;  // a[15:8] * b[11:8]

  multiplier_array #(.WIDTH_A(8), .WIDTH_B(8)) u_low_low (
    .a       (a[7:0]),
    .b       (b[7:0]),
    .product (low_low)
  );

  multiplier_array #(.WIDTH_A(8), .WIDTH_B(8)) u_high_low (
    .a       (a[15:8]),
    .b       (b[7:0]),
    .product (high_low)
  );

  multiplier_array #(.WIDTH_A(8), .WIDTH_B(4)) u_low_high (
    .a       (a[7:0]),
    .b       (b[11:8]),
    .product (low_high)
  );

  multiplier_array #(.WIDTH_A(8), .WIDTH_B(4)) u_high_high (
    .a       (a[15:8]),
    .b       (b[11:8]),
    .product (high_high)
  );

  // CORRECTION TERMS
  // The correction is a[16] * b[12] * 2^28 - (a[16] * b[11:0] * 16 + b[12] * a[15:0]) * 2^12. The positive
  // sum is formed here and subtracted in stage 2, so that no increment chain sits in this stage.
  logic [11:0] select_b;
  logic [15:0] select_a;
  logic [16:0] correction_sum;
  logic        correction_top;

  assign select_b       = a[16] ? b[11:0] : 12'd0;
  assign select_a       = b[12] ? a[15:0] : 16'd0;
  assign correction_top = a[16] & b[12];

  cla_adder #(.WIDTH(17)) u_correction_sum (
    .a        ({1'b0, select_b, 4'd0}),
    .b        ({1'b0, select_a}),
    .carry_in (1'b0),
    .sum      (correction_sum)
  );

  // STAGE 1
  logic [15:0] low_low_q;
  logic [15:0] high_low_q;
  logic [11:0] low_high_q;
  logic [11:0] high_high_q;
  logic [16:0] correction_sum_q;
  logic        correction_top_q;

  always_ff @(posedge clk) begin
    low_low_q    <= low_low;
    high_low_q   <= high_low;
    low_high_q   <= low_high;
    high_high_q  <= high_high;
    correction_sum_q <= correction_sum;
    correction_top_q <= correction_top;
  end

  // JOIN AND CORRECTION
  // All four terms sit at weight 2^8 and are reduced by two carry-save rows into a single adder, so that
  // no two carry chains are in series in this stage. The cross products take the place of the array's
  // cross adder at this level. The correction sum enters inverted, with its +1 as the carry into the
  // adder, and the 2^28 term fills the free bit 20 of the core's upper bits.
  logic [21:0] join_high;
  logic [21:0] join_high_low;
  logic [21:0] join_low_high;
  logic [21:0] join_correction;
  logic [21:0] first_sum;
  logic [21:0] first_carry;
  logic [21:0] second_sum;
  logic [21:0] second_carry;
  logic [21:0] product_upper;

  assign join_high       = {1'b0, correction_top_q, high_high_q, low_low_q[15:8]};
  assign join_high_low   = {6'd0, high_low_q};
  assign join_low_high   = {10'd0, low_high_q};
  assign join_correction = {~{1'b0, correction_sum_q}, 4'b1111};

  assign first_sum   = join_high ^ join_high_low ^ join_low_high;
  assign first_carry = {(join_high[20:0] & join_high_low[20:0]) | (join_high[20:0] & join_low_high[20:0])
                        | (join_high_low[20:0] & join_low_high[20:0]), 1'b0};

  assign second_sum   = first_sum ^ first_carry ^ join_correction;
  assign second_carry = {(first_sum[20:0] & first_carry[20:0]) | (first_sum[20:0] & join_correction[20:0])
                         | (first_carry[20:0] & join_correction[20:0]), 1'b0};

  cla_adder #(.WIDTH(22)) u_join (
    .a        (second_sum),
    .b        (second_carry),
    .carry_in (1'b1),
    .sum      (product_upper)
  );

  // STAGE 2
  always_ff @(posedge clk)
    product <= {product_upper, low_low_q[7:0]};

endmodule
