// Checks one lane against a behavioural complex accumulation over full groups.
module mac_lane_tb;

  localparam int GROUPS = 24;

  logic        clk = 1'b0;
  logic        rst;
  logic [15:0] a;
  logic [15:0] b;
  logic [16:0] s;
  logic        valid;
  logic        first;
  logic        last;
  logic [11:0] c;
  logic [12:0] e;
  logic [12:0] f;
  logic [39:0] result_re;
  logic [39:0] result_im;
  logic        result_valid;

  mac_lane dut (
    .clk          (clk),
    .rst          (rst),
    .a            (a),
    .b            (b),
    .s            (s),
    .valid        (valid),
    .first        (first),
    .last         (last),
    .c            (c),
    .e            (e),
    .f            (f),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_valid (result_valid)
  );

  always #1 clk = ~clk;

  // TWIDDLE ONE CYCLE BEHIND THE SAMPLE
  logic [11:0] next_c;
  logic [12:0] next_e;
  logic [12:0] next_f;

  always @(posedge clk) begin
    c <= next_c;
    e <= next_e;
    f <= next_f;
  end

  // EXPECTED RESULTS
  longint expected_re [$];
  longint expected_im [$];
  longint passed = 0;
  longint failed = 0;
  int     seed;
  logic [79:0] held;
  logic        holding = 1'b0;

  always @(negedge clk) begin
    if (result_valid === 1'b1) begin
      if (expected_re.size() == 0) begin
        failed++;
        $error("result strobe with no group finished");
      end else begin
        longint want_re;
        longint want_im;
        want_re = expected_re.pop_front();
        want_im = expected_im.pop_front();
        if (result_re === 40'(want_re) && result_im === 40'(want_im))
          passed++;
        else begin
          failed++;
          $error("result %h %h, expected %h %h", result_re, result_im, 40'(want_re), 40'(want_im));
        end
      end
      held    = {result_re, result_im};
      holding = 1'b1;
    end else if (holding && {result_re, result_im} !== held) begin
      failed++;
      $error("result changed between strobes");
    end
    if (result_valid !== 1'b0 && result_valid !== 1'b1) begin
      failed++;
      $error("result_valid unknown after reset");
    end
  end

  // STIMULUS
  function automatic logic signed [15:0] pick_sample(input int mode);
    case (mode)
      0: return 16'($urandom);
      1: return ($urandom % 2) ? -16'sd32768 : 16'sd32767;
      2: return -16'sd32768;
      default: return 16'sd32767;
    endcase
  endfunction

  function automatic logic signed [11:0] pick_twiddle(input int mode);
    case (mode)
      0: return 12'($urandom);
      1: return ($urandom % 2) ? -12'sd2048 : 12'sd2047;
      2: return -12'sd2048;
      default: return 12'sd2047;
    endcase
  endfunction

  // One group; mode 2 and 3 drive every sample and twiddle to the same extreme sign, so the sums
  // reach their largest magnitude. Gaps insert idle cycles between samples.
  task automatic run_group(input int mode, input bit gaps);
    longint sum_re = 0;
    longint sum_im = 0;
    for (int n = 0; n < 512; n++) begin
      logic signed [15:0] value_a;
      logic signed [15:0] value_b;
      logic signed [11:0] value_c;
      logic signed [11:0] value_d;
      while (gaps && $urandom % 3 == 0) begin
        valid  = 1'b0;
        first  = $urandom;
        last   = $urandom;
        a      = $urandom;
        b      = $urandom;
        s      = $urandom;
        next_c = $urandom;
        next_e = $urandom;
        next_f = $urandom;
        @(posedge clk);
        #0.1;
      end
      value_a = pick_sample(mode);
      value_b = pick_sample(mode);
      value_c = pick_twiddle(mode);
      value_d = (mode == 2) ? 12'sd2047 : (mode == 3) ? -12'sd2048 : pick_twiddle(mode);
      valid  = 1'b1;
      first  = (n == 0);
      last   = (n == 511);
      a      = value_a;
      b      = value_b;
      s      = 17'(value_a + value_b);
      next_c = value_c;
      next_e = 13'(value_d - value_c);
      next_f = 13'(value_c + value_d);
      sum_re += longint'(value_a) * value_c - longint'(value_b) * value_d;
      sum_im += longint'(value_a) * value_d + longint'(value_b) * value_c;
      @(posedge clk);
      #0.1;
    end
    expected_re.push_back(sum_re);
    expected_im.push_back(sum_im);
    valid = 1'b0;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst   = 1'b1;
    valid = 1'b0;
    first = 1'b0;
    last  = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // GROUPS BACK TO BACK
    run_group(2, 1'b0);
    run_group(3, 1'b0);
    run_group(1, 1'b0);
    for (int group = 3; group < GROUPS; group++)
      run_group($urandom % 2, group % 3 == 0);

    repeat (10) @(posedge clk);
    $display("mac_lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != GROUPS || expected_re.size() != 0)
      $fatal(1, "mac_lane failed");
    $finish;
  end

endmodule
