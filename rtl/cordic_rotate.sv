// Iterative rotation CORDIC that turns a 16-bit angle into a saturated cosine and sine.
module cordic_rotate (
  input  logic        clk,
  input  logic        load,       // take angle, start at iteration 0
  input  logic        advance,    // apply one iteration
  input  logic [3:0]  iteration,
  input  logic [15:0] angle,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  localparam logic signed [17:0] START = 18'sd19897;

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [16:0] z;

  // ARCTANGENT TABLE
  logic [13:0] arctangent;

  always_comb begin
    case (iteration)
      4'd0:    arctangent = 14'd8192;
      4'd1:    arctangent = 14'd4836;
      4'd2:    arctangent = 14'd2555;
      4'd3:    arctangent = 14'd1297;
      4'd4:    arctangent = 14'd651;
      4'd5:    arctangent = 14'd326;
      4'd6:    arctangent = 14'd163;
      4'd7:    arctangent = 14'd81;
      4'd8:    arctangent = 14'd41;
      4'd9:    arctangent = 14'd20;
      4'd10:   arctangent = 14'd10;
      4'd11:   arctangent = 14'd5;
      4'd12:   arctangent = 14'd3;
      4'd13:   arctangent = 14'd1;
      4'd14:   arctangent = 14'd1;
      default: arctangent = 14'd0;
    endcase
  end

  // START VECTOR
  // Angles in the left half-plane start from -x and pi less, so every
  // remaining angle lies within +-pi/2.
  logic               flip;
  logic signed [17:0] x_start;
  logic signed [15:0] z_start;

  assign flip    = angle[15] ^ angle[14];
  assign x_start = flip ? -START : START;
  assign z_start = {angle[15] ^ flip, angle[14:0]};

  // ITERATION
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [16:0] z_step;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign z_step    = {3'b000, arctangent};

  always_ff @(posedge clk) begin
    if (load) begin
      x <= x_start;
      y <= '0;
      z <= {z_start[15], z_start};
    end else if (advance) begin
      if (!z[16]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - z_step;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + z_step;
      end
    end
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign cosine = saturate(x);
  assign sine   = saturate(y);

endmodule
