// Vectoring CORDIC that returns the angle of a 40-bit complex sum, one iteration a cycle.
module cordic_vector (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [39:0] x,
  input  logic signed [39:0] y,
  output logic               done,
  output logic        [15:0] angle
);

  // ARCTANGENT TABLE
  logic [3:0]  iteration;
  logic [15:0] arctangent;

  always_comb begin
    case (iteration)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // CONTROL
  logic busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      iteration <= 4'd0;
    end else begin
      done <= busy && iteration == 4'd15;
      if (start) begin
        busy      <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        busy      <= iteration != 4'd15;
        iteration <= iteration + 4'd1;
      end
    end
  end

  // ROTATION
  // The angle is kept in 16 bits and wraps, which gives the same result as
  // wrapping only at the end.
  logic signed [41:0] vector_x;
  logic signed [41:0] vector_y;
  logic signed [41:0] shifted_x;
  logic signed [41:0] shifted_y;
  logic               left_half;

  assign left_half = x[39];
  assign shifted_x = vector_x >>> iteration;
  assign shifted_y = vector_y >>> iteration;

  always_ff @(posedge clk) begin
    if (start) begin
      vector_x <= left_half ? -42'(x) : 42'(x);
      vector_y <= left_half ? -42'(y) : 42'(y);
      angle    <= left_half ? 16'h8000 : 16'h0000;
    end else if (busy) begin
      if (!vector_y[41]) begin
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
        angle    <= angle + arctangent;
      end else begin
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
        angle    <= angle - arctangent;
      end
    end
  end

endmodule
