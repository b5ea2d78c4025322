// Runs every angle through the rotation CORDIC and compares it with the reference and with cos and sin.
module cordic_rotate_tb;

  import cordic_reference::*;

  localparam real PI        = 3.14159265358979323846;
  localparam int  TOLERANCE = 16;

  logic        clk = 1'b0;
  logic        load;
  logic        advance;
  logic [3:0]  iteration;
  logic [15:0] angle;
  logic [15:0] cosine;
  logic [15:0] sine;

  cordic_rotate dut (
    .clk       (clk),
    .load      (load),
    .advance   (advance),
    .iteration (iteration),
    .angle     (angle),
    .cosine    (cosine),
    .sine      (sine)
  );

  always #5 clk = ~clk;

  int failed = 0;
  int worst  = 0;

  task automatic check(input logic [15:0] theta);
    logic [31:0] expected;
    real         radians;
    int          error_cosine;
    int          error_sine;

    @(negedge clk);
    angle   = theta;
    load    = 1'b1;
    advance = 1'b0;
    @(negedge clk);
    angle   = 16'hxxxx;
    load    = 1'b0;
    advance = 1'b1;
    for (int i = 0; i < 16; i++) begin
      iteration = 4'(i);
      @(negedge clk);
    end
    advance   = 1'b0;
    iteration = 4'hx;

    // hold while idle
    repeat (2) @(negedge clk);

    expected = phasor(theta);
    if ({sine, cosine} !== expected) begin
      failed++;
      if (failed <= 10) begin
        $error("angle %h: got I %0d Q %0d, expected I %0d Q %0d", theta,
               $signed(cosine), $signed(sine), $signed(expected[15:0]), $signed(expected[31:16]));
      end
    end

    radians      = $signed(theta) * PI / 32768.0;
    error_cosine = $rtoi($signed(cosine) - 32767.0 * $cos(radians));
    error_sine   = $rtoi($signed(sine) - 32767.0 * $sin(radians));
    if (error_cosine < 0) begin
      error_cosine = -error_cosine;
    end
    if (error_sine < 0) begin
      error_sine = -error_sine;
    end
    if (error_cosine > worst) begin
      worst = error_cosine;
    end
    if (error_sine > worst) begin
      worst = error_sine;
    end
    if (error_cosine > TOLERANCE || error_sine > TOLERANCE) begin
      failed++;
      if (failed <= 10) begin
        $error("angle %h: I %0d Q %0d is far from cos and sin", theta, $signed(cosine), $signed(sine));
      end
    end
  endtask

  initial begin
    load      = 1'b0;
    advance   = 1'b0;
    iteration = 4'd0;
    angle     = 16'd0;
    for (int theta = 0; theta < 65536; theta++) begin
      check(16'(theta));
    end
    $display("cordic_rotate_tb: 65536 angles, worst distance from 32767 cos and sin %0d", worst);
    if (failed == 0) begin
      $display("cordic_rotate_tb: PASSED");
    end else begin
      $error("cordic_rotate_tb: FAILED, %0d mismatches", failed);
    end
    $finish;
  end

endmodule
