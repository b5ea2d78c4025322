// Step division against exact integer division for every Doppler value and spacing.
module step_divider_tb;

  logic clk = 1'b0;
  logic rst;
  logic start;
  logic signed [15:0] doppler;
  logic [3:0]  spacing;
  logic        done;
  logic signed [31:0] step;

  always #5 clk = ~clk;

  step_divider u_step_divider (
    .clk     (clk),
    .rst     (rst),
    .start   (start),
    .doppler (doppler),
    .spacing (spacing),
    .done    (done),
    .step    (step)
  );

  // REFERENCE
  // Floor division with a remainder in [0, divisor), then half to even.
  function automatic logic [31:0] expected_step(input int value, input int divisor_setting);
    longint numerator;
    longint divisor;
    longint quotient;
    longint remainder;
    numerator = longint'(value) * 65536;
    divisor   = divisor_setting == 0 ? 1 : divisor_setting;
    quotient  = numerator / divisor;
    remainder = numerator - quotient * divisor;
    if (remainder < 0) begin
      quotient  = quotient - 1;
      remainder = remainder + divisor;
    end
    if (2 * remainder > divisor || (2 * remainder == divisor && quotient % 2 != 0))
      quotient = quotient + 1;
    return 32'(quotient);
  endfunction

  int failed = 0;
  int cases  = 0;
  int ties   = 0;

  task automatic divide(input int value, input int divisor_setting);
    int wait_cycles;
    @(negedge clk);
    start   = 1'b1;
    doppler = 16'(value);
    spacing = 4'(divisor_setting);
    @(negedge clk);
    start   = 1'b0;
    doppler = ~doppler;
    spacing = ~spacing;
    wait_cycles = 1;
    while (!done && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (!done || wait_cycles != 10 || step !== expected_step(value, divisor_setting)) begin
      if (failed < 20)
        $display("ERROR %0d / %0d: step %0d after %0d cycles, expected %0d", value, divisor_setting,
                 step, wait_cycles, $signed(expected_step(value, divisor_setting)));
      failed = failed + 1;
    end
    @(negedge clk);
    if (done) begin
      $display("ERROR done longer than one cycle");
      failed = failed + 1;
    end
    cases = cases + 1;
  endtask

  initial begin
    rst     = 1'b1;
    start   = 1'b0;
    doppler = 16'd0;
    spacing = 4'd0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int divisor_setting = 0; divisor_setting < 16; divisor_setting++) begin
      for (int value = -32768; value < 32768; value++) begin
        longint numerator;
        numerator = longint'(value) * 65536;
        if (divisor_setting > 1 && 2 * (((numerator % divisor_setting) + divisor_setting) % divisor_setting) == divisor_setting)
          ties = ties + 1;
        divide(value, divisor_setting);
      end
    end

    $display("step_divider: %0d divisions checked, %0d ties among all 1,048,576 inputs", cases, ties);
    if (failed != 0 || ties != 0) begin
      $display("step_divider: FAIL, %0d errors", failed);
      $fatal(1);
    end
    $display("step_divider: pass");
    $finish;
  end

endmodule
