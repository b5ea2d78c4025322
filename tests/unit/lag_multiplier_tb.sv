// Lag product against the four-multiplier formula, for extreme and random taps with gaps between loads.
module lag_multiplier_tb;

  localparam int RANDOM_TAPS = 200000;

  logic clk = 1'b0;
  logic load;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always #5 clk = ~clk;

  lag_multiplier u_lag_multiplier (
    .clk        (clk),
    .load       (load),
    .tap_i      (tap_i),
    .tap_q      (tap_q),
    .product_re (product_re),
    .product_im (product_im)
  );

  // REFERENCE
  // The newest tap a + jb times the conjugate of the one before, c - jd.
  longint now_i = 0;
  longint now_q = 0;
  longint before_i = 0;
  longint before_q = 0;
  longint expected_re [4];
  longint expected_im [4];
  logic   expected_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int     loads  = 0;
  int     failed = 0;
  int     checks = 0;
  longint largest_re = 0;

  task automatic feed(input int value_i, input int value_q, input bit valid);
    @(negedge clk);
    load  = valid;
    tap_i = 16'(value_i);
    tap_q = 16'(value_q);
  endtask

  // A tap loaded at one edge gives its product two edges later, which this
  // block sees at the third.
  always @(posedge clk) begin
    if (expected_valid[3]) begin
      if (product_re !== 33'(expected_re[3]) || product_im !== 33'(expected_im[3])) begin
        if (failed < 20)
          $display("ERROR product %0d + j%0d, expected %0d + j%0d", product_re, product_im, expected_re[3], expected_im[3]);
        failed = failed + 1;
      end
      checks = checks + 1;
    end
    expected_valid[3] = expected_valid[2];
    expected_re[3]    = expected_re[2];
    expected_im[3]    = expected_im[2];
    expected_valid[2] = expected_valid[1];
    expected_re[2]    = expected_re[1];
    expected_im[2]    = expected_im[1];
    expected_valid[1] = 1'b0;
    if (load) begin
      before_i = now_i;
      before_q = now_q;
      now_i    = longint'(tap_i);
      now_q    = longint'(tap_q);
      loads    = loads + 1;
      if (loads >= 2) begin
        expected_valid[1] = 1'b1;
        expected_re[1]    = now_i * before_i + now_q * before_q;
        expected_im[1]    = now_q * before_i - now_i * before_q;
        if (expected_re[1] > largest_re)
          largest_re = expected_re[1];
      end
    end
  end

  initial begin
    int extremes [6];
    extremes = '{-32768, 32767, -32767, 0, 1, -1};
    load  = 1'b0;
    tap_i = 16'd0;
    tap_q = 16'd0;
    repeat (2) @(negedge clk);

    foreach (extremes[a])
      foreach (extremes[b])
        foreach (extremes[c])
          foreach (extremes[d]) begin
            feed(extremes[a], extremes[b], 1'b1);
            feed(extremes[c], extremes[d], 1'b1);
          end

    for (int count = 0; count < RANDOM_TAPS; count++)
      feed($urandom_range(65535, 0) - 32768, $urandom_range(65535, 0) - 32768, $urandom_range(3, 0) != 0);
    feed(0, 0, 1'b0);
    repeat (4) @(negedge clk);

    $display("lag_multiplier: %0d products checked, largest real part %0d", checks, largest_re);
    if (failed != 0 || largest_re != 64'd2147483648) begin
      $display("lag_multiplier: FAIL, %0d errors", failed);
      $fatal(1);
    end
    $display("lag_multiplier: pass");
    $finish;
  end

endmodule
