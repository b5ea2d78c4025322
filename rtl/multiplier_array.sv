// Unsigned combinational multiplier array built recursively from 2 x 2 blocks.
//
// Follows the recursion of "A single precision floating-point multiplier design
// of assembly line based on FPGA" (section 1.2): a product is formed from four
// half-width products and three additions, down to 2 x 2 blocks. Each operand
// is split at the largest power of two below its width, so widths such as 12
// split into 8 and 4. Of the three additions, the one that joins the high and
// low products is a concatenation, because those two products do not overlap.
// An operand that has reached 2 bits is no longer split, and the node then
// joins two products with one adder. WIDTH_A must be at least WIDTH_B, and both
// must reduce to 2 bits (2, 4, 8, 12, 16 and so on).
module multiplier_array #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 12
) (
  input  logic [WIDTH_A-1:0]         a,
  input  logic [WIDTH_B-1:0]         b,
  output logic [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int LOW_A  = (WIDTH_A > 2) ? 2 ** ($clog2(WIDTH_A) - 1) : WIDTH_A;
  localparam int LOW_B  = (WIDTH_B > 2) ? 2 ** ($clog2(WIDTH_B) - 1) : WIDTH_B;
  localparam int HIGH_A = WIDTH_A - LOW_A;
  localparam int HIGH_B = WIDTH_B - LOW_B;

  generate
    if (WIDTH_A == 2 && WIDTH_B == 2) begin : g_leaf

      mult_block_2x2 u_block (
        .a       (a),
        .b       (b),
        .product (product)
      );

    end else if (WIDTH_B == 2) begin : g_split_a

      // TWO PRODUCTS, ONE ADDER
      logic [LOW_A+1:0]  product_low;
      logic [HIGH_A+1:0] product_high;
      logic [HIGH_A+1:0] upper_sum;

      multiplier_array #(.WIDTH_A(LOW_A), .WIDTH_B(2)) u_low (
        .a       (a[LOW_A-1:0]),
        .b       (b),
        .product (product_low)
      );

      multiplier_array #(.WIDTH_A(HIGH_A), .WIDTH_B(2)) u_high (
        .a       (a[WIDTH_A-1:LOW_A]),
        .b       (b),
        .product (product_high)
      );

      cla_adder #(.WIDTH(HIGH_A + 2)) u_join (
        .a        (product_high),
        .b        ({{HIGH_A{1'b0}}, product_low[LOW_A+1:LOW_A]}),
        .carry_in (1'b0),
        .sum      (upper_sum)
      );

      assign product = {upper_sum, product_low[LOW_A-1:0]};

    end else begin : g_split_both

      // FOUR PRODUCTS
      localparam int CROSS_WIDTH = ((HIGH_A + LOW_A > LOW_A + HIGH_B) ? HIGH_A + LOW_A : LOW_A + HIGH_B) + 1;
      localparam int UPPER_WIDTH = WIDTH_A + WIDTH_B - LOW_B;

      logic [LOW_A+LOW_B-1:0]   low_low;
      logic [HIGH_A+LOW_B-1:0]  high_low;
      logic [LOW_A+HIGH_B-1:0]  low_high;
      logic [HIGH_A+HIGH_B-1:0] high_high;

      multiplier_array #(.WIDTH_A(LOW_A), .WIDTH_B(LOW_B)) u_low_low (
        .a       (a[LOW_A-1:0]),
        .b       (b[LOW_B-1:0]),
        .product (low_low)
      );

      multiplier_array #(.WIDTH_A(HIGH_A), .WIDTH_B(LOW_B)) u_high_low (
        .a       (a[WIDTH_A-1:LOW_A]),
        .b       (b[LOW_B-1:0]),
        .product (high_low)
      );

      multiplier_array #(.WIDTH_A(LOW_A), .WIDTH_B(HIGH_B)) u_low_high (
        .a       (a[LOW_A-1:0]),
        .b       (b[WIDTH_B-1:LOW_B]),
        .product (low_high)
      );

      multiplier_array #(.WIDTH_A(HIGH_A), .WIDTH_B(HIGH_B)) u_high_high (
        .a       (a[WIDTH_A-1:LOW_A]),
        .b       (b[WIDTH_B-1:LOW_B]),
        .product (high_high)
      );

      // CROSS PRODUCTS
      // The cross terms are added at weight 2^LOW_B, with high_low shifted up by LOW_A - LOW_B.
      logic [CROSS_WIDTH-1:0] cross_sum;

      cla_adder #(.WIDTH(CROSS_WIDTH)) u_cross (
        .a        (CROSS_WIDTH'(high_low) << (LOW_A - LOW_B)),
        .b        (CROSS_WIDTH'(low_high)),
        .carry_in (1'b0),
        .sum      (cross_sum)
      );

      // JOIN
      logic [UPPER_WIDTH-1:0] upper_sum;

      cla_adder #(.WIDTH(UPPER_WIDTH)) u_join (
        .a        ({high_high, low_low[LOW_A+LOW_B-1:LOW_B]}),
        .b        (UPPER_WIDTH'(cross_sum)),
        .carry_in (1'b0),
        .sum      (upper_sum)
      );

      assign product = {upper_sum, low_low[LOW_B-1:0]};

    end
  endgenerate

endmodule
