// Serial division of the Doppler by the reference-symbol spacing into a phase step.
module step_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [15:0] doppler,
  input  logic        [3:0]  spacing,
  output logic               done,
  output logic signed [31:0] step
);

  // CONTROL
  // Eight cycles take four quotient bits each, and a ninth rounds.
  logic       busy;
  logic [3:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      cycle <= 4'd0;
    end else begin
      done <= busy && cycle == 4'd8;
      if (start) begin
        busy  <= 1'b1;
        cycle <= 4'd0;
      end else if (busy) begin
        busy  <= cycle != 4'd8;
        cycle <= cycle + 4'd1;
      end
    end
  end

  // LONG DIVISION
  // The divisor has four bits, so the partial remainder stays below 15 and
  // each quotient bit costs only a 5-bit compare. The dividend is the
  // magnitude of doppler x 2^16, and quotient bits shift in behind it.
  logic        negative;
  logic [3:0]  divisor;
  logic [3:0]  remainder;
  logic [31:0] quotient;
  logic [3:0]  next_remainder;
  logic [31:0] next_quotient;

  always_comb begin
    logic [4:0] partial;
    next_remainder = remainder;
    next_quotient  = quotient;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      partial       = {next_remainder, next_quotient[31]};
      next_quotient = {next_quotient[30:0], partial >= {1'b0, divisor}};
      if (partial >= {1'b0, divisor})
        partial = partial - {1'b0, divisor};
      next_remainder = partial[3:0];
    end
  end

  // ROUNDING
  // Half to even needs no tie case here. A tie would need
  // 2^16 x doppler mod divisor = divisor / 2, but every factor of two of a
  // divisor below 16 divides 2^16. The negation is folded into the
  // increment: -(q + up) = ~q + !up.
  logic round_up;

  assign round_up = {remainder, 1'b0} > {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start) begin
      negative  <= doppler[15];
      divisor   <= spacing == 4'd0 ? 4'd1 : spacing;
      remainder <= 4'd0;
      quotient  <= {doppler[15] ? -doppler : doppler, 16'h0000};
    end else if (busy) begin
      if (cycle == 4'd8) begin
        quotient <= negative ? ~quotient + {31'd0, !round_up} : quotient + {31'd0, round_up};
      end else begin
        remainder <= next_remainder;
        quotient  <= next_quotient;
      end
    end
  end

  assign step = quotient;

endmodule
