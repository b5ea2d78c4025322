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

  logic [16:0] cross_sum;

  cla_adder #(.WIDTH(17)) u_cross (
    .a        ({1'b0, high_low}),
    .b        ({5'b0, low_high}),
    .carry_in (1'b0),
    .sum      (cross_sum)
  );

  // CORRECTION TERMS
  // The correction is a[16] * b[12] * 2^28 - (a[16] * b[11:0] * 16 + b[12] * a[15:0]) * 2^12,
  // so its low 12 bits are zero and only bits 29:12 are kept.
  logic [11:0] select_b;
  logic [15:0] select_a;
  logic [16:0] correction_sum;
  logic [17:0] correction;

  assign select_b = a[16] ? b[11:0] : 12'd0;
  assign select_a = b[12] ? a[15:0] : 16'd0;

  cla_adder #(.WIDTH(17)) u_correction_sum (
    .a        ({1'b0, select_b, 4'd0}),
    .b        ({1'b0, select_a}),
    .carry_in (1'b0),
    .sum      (correction_sum)
  );

  cla_adder #(.WIDTH(18)) u_correction (
    .a        ({1'b0, a[16] & b[12], 16'd0}),
    .b        (~{1'b0, correction_sum}),
    .carry_in (1'b1),
    .sum      (correction)
  );

  // STAGE 1
  logic [16:0] cross_sum_q;
  logic [15:0] low_low_q;
  logic [11:0] high_high_q;
  logic [17:0] correction_q;

  always_ff @(posedge clk) begin
    cross_sum_q  <= cross_sum;
    low_low_q    <= low_low;
    high_high_q  <= high_high;
    correction_q <= correction;
  end

  // JOIN AND CORRECTION
  // The core's upper bits, the cross sum and the correction all sit at weight 2^8. They go through one
  // carry-save row and a single adder to avoid two adders in series in this stage.
  logic [21:0] join_high;
  logic [21:0] join_cross;
  logic [21:0] join_correction;
  logic [21:0] save_sum;
  logic [21:0] save_carry;
  logic [21:0] product_upper;

  assign join_high       = {2'd0, high_high_q, low_low_q[15:8]};
  assign join_cross      = {5'd0, cross_sum_q};
  assign join_correction = {correction_q, 4'd0};

  assign save_sum   = join_high ^ join_cross ^ join_correction;
  assign save_carry = {(join_high[20:0] & join_cross[20:0]) | (join_high[20:0] & join_correction[20:0])
                       | (join_cross[20:0] & join_correction[20:0]), 1'b0};

  cla_adder #(.WIDTH(22)) u_join (
    .a        (save_sum),
    .b        (save_carry),
    .carry_in (1'b0),
    .sum      (product_upper)
  );

  // STAGE 2
  always_ff @(posedge clk)
    product <= {product_upper, low_low_q[7:0]};

endmodule
