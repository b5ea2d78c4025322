// Vectoring CORDIC against the specification's iteration, with the arctangents computed from their formula.
module cordic_vector_tb;

  localparam int RANDOM_CASES = 40000;

  logic clk = 1'b0;
  logic rst;
  logic start;
  logic signed [39:0] x;
  logic signed [39:0] y;
  logic        done;
  logic [15:0] angle;

  always #5 clk = ~clk;

  cordic_vector u_cordic_vector (
    .clk   (clk),
    .rst   (rst),
    .start (start),
    .x     (x),
    .y     (y),
    .done  (done),
    .angle (angle)
  );

  // REFERENCE
  longint arctangent [16];

  function automatic longint wrap42(input longint value);
    return (value <<< 22) >>> 22;
  endfunction

  function automatic logic [15:0] expected_angle(input longint vector_x, input longint vector_y);
    longint z;
    longint next_x;
    longint next_y;
    if (vector_x < 0) begin
      vector_x = -vector_x;
      vector_y = -vector_y;
      z        = -32768;
    end else begin
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (vector_y >= 0) begin
        next_x = vector_x + (vector_y >>> i);
        next_y = vector_y - (vector_x >>> i);
        z      = z + arctangent[i];
      end else begin
        next_x = vector_x - (vector_y >>> i);
        next_y = vector_y + (vector_x >>> i);
        z      = z - arctangent[i];
      end
      vector_x = wrap42(next_x);
      vector_y = wrap42(next_y);
    end
    return 16'(z);
  endfunction

  int failed = 0;
  int cases  = 0;

  task automatic measure(input longint vector_x, input longint vector_y);
    int wait_cycles;
    @(negedge clk);
    start = 1'b1;
    x     = 40'(vector_x);
    y     = 40'(vector_y);
    @(negedge clk);
    start = 1'b0;
    x     = ~x;
    y     = ~y;
    wait_cycles = 1;
    while (!done && wait_cycles < 30) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (!done || wait_cycles != 17 || angle !== expected_angle(vector_x, vector_y)) begin
      if (failed < 20)
        $display("ERROR angle of (%0d, %0d) is %0d after %0d cycles, expected %0d", vector_x, vector_y,
                 $signed(angle), wait_cycles, $signed(expected_angle(vector_x, vector_y)));
      failed = failed + 1;
    end
    cases = cases + 1;
  endtask

  function automatic longint random40(input int magnitude_bits);
    longint value;
    value = {$urandom, $urandom};
    value = (value <<< 24) >>> 24;
    return value >>> (39 - magnitude_bits);
  endfunction

  initial begin
    longint edges [10];

    for (int i = 0; i < 16; i++)
      arctangent[i] = longint'($atan(2.0 ** (-i)) * 32768.0 / 3.14159265358979323846);
    if (arctangent[0] != 8192 || arctangent[1] != 4836 || arctangent[13] != 1 || arctangent[14] != 1 || arctangent[15] != 0) begin
      $display("ERROR the arctangent formula disagrees with the specification's table");
      failed = failed + 1;
    end

    rst   = 1'b1;
    start = 1'b0;
    x     = 40'd0;
    y     = 40'd0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    edges = '{0, 1, -1, 2, -2, 1000, -1000, 549755813887, -549755813888, -549755813887};
    foreach (edges[i])
      foreach (edges[j])
        measure(edges[i], edges[j]);

    for (int count = 0; count < RANDOM_CASES; count++)
      measure(random40($urandom_range(39, 0)), random40($urandom_range(39, 0)));

    $display("cordic_vector: %0d angles checked", cases);
    if (failed != 0) begin
      $display("cordic_vector: FAIL, %0d errors", failed);
      $fatal(1);
    end
    $display("cordic_vector: pass");
    $finish;
  end

endmodule
