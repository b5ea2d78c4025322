// Complex multiply-accumulate of one transform lane in three-multiplier form.
module mac_lane (
  input  logic        clk,
  input  logic        rst,

  // Sample, one cycle ahead of the twiddle
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [16:0] s,              // a + b
  input  logic        valid,
  input  logic        first,          // sample 0 of a group
  input  logic        last,           // sample 511 of a group

  // Twiddle
  input  logic [11:0] c,
  input  logic [12:0] e,              // d - c
  input  logic [12:0] f,              // c + d

  output logic [39:0] result_re,
  output logic [39:0] result_im,
  output logic        result_valid
);

  // INPUT REGISTER
  // The broadcast sample is registered again here so that no net drives every lane in one cycle.
  logic [15:0] a_q;
  logic [15:0] b_q;
  logic [16:0] s_q;
  logic [2:0]  valid_pipe;
  logic [2:0]  first_pipe;
  logic [2:0]  last_pipe;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    s_q <= s;
  end

  always_ff @(posedge clk)
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], valid};
      first_pipe <= {first_pipe[1:0], first & valid};
      last_pipe  <= {last_pipe[1:0], last & valid};
    end

  // PRODUCTS
  logic [29:0] product_cs;
  logic [29:0] product_ae;
  logic [29:0] product_bf;

  signed_multiplier u_multiply_cs (
    .clk     (clk),
    .a       (s_q),
    .b       ({c[11], c}),
    .product (product_cs)
  );

  signed_multiplier u_multiply_ae (
    .clk     (clk),
    .a       ({a_q[15], a_q}),
    .b       (e),
    .product (product_ae)
  );

  signed_multiplier u_multiply_bf (
    .clk     (clk),
    .a       ({b_q[15], b_q}),
    .b       (f),
    .product (product_bf)
  );

  // ACCUMULATORS
  // The load-or-add loop is the only feedback in the lane and closes in one cycle.
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;

  assign term_re = 40'($signed(product_cs)) - 40'($signed(product_bf));
  assign term_im = 40'($signed(product_cs)) + 40'($signed(product_ae));
  assign next_re = first_pipe[2] ? term_re : accumulator_re + term_re;
  assign next_im = first_pipe[2] ? term_im : accumulator_im + term_im;

  always_ff @(posedge clk)
    if (valid_pipe[2]) begin
      accumulator_re <= next_re;
      accumulator_im <= next_im;
    end

  // RESULT
  always_ff @(posedge clk)
    if (last_pipe[2]) begin
      result_re <= next_re;
      result_im <= next_im;
    end

  always_ff @(posedge clk)
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= last_pipe[2];

endmodule
