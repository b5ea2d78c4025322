// Checks the signed multiplier against the * operator.
module signed_multiplier_tb;

  localparam int RANDOM_VECTORS = 1000000;
  localparam int LATENCY        = 2;

  logic        clk = 1'b0;
  logic [16:0] a;
  logic [12:0] b;
  logic [29:0] product;

  signed_multiplier dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  always #1 clk = ~clk;

  // EXPECTED PRODUCTS
  logic [29:0] expected [LATENCY+1];
  logic        valid    [LATENCY+1];
  longint      passed = 0;
  longint      failed = 0;
  int          seed;

  initial
    for (int stage = 0; stage <= LATENCY; stage++)
      valid[stage] = 1'b0;

  task automatic apply(input logic signed [16:0] value_a, input logic signed [12:0] value_b);
    a           = value_a;
    b           = value_b;
    expected[0] = 30'(value_a * value_b);
    valid[0]    = 1'b1;
    @(posedge clk);
    #0.1;
    valid[0] = 1'b0;
  endtask

  always @(posedge clk)
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected[stage] <= expected[stage-1];
      valid[stage]    <= valid[stage-1];
    end

  always @(negedge clk)
    if (valid[LATENCY]) begin
      if (product === expected[LATENCY])
        passed++;
      else begin
        failed++;
        if (failed <= 10)
          $error("product %h, expected %h", product, expected[LATENCY]);
      end
    end

  // Extremes of both operands, of the 16-bit and 12-bit operands that the lane sign-extends, and near zero.
  function automatic logic signed [16:0] pick_a(input int choice);
    case (choice % 10)
      0: return -17'sd65536;
      1: return 17'sd65535;
      2: return -17'sd32768;
      3: return 17'sd32767;
      4: return -17'sd1;
      5: return 17'sd0;
      6: return 17'sd1;
      7: return 17'(-2048);
      8: return 17'(2047);
      default: return 17'($urandom);
    endcase
  endfunction

  function automatic logic signed [12:0] pick_b(input int choice);
    case (choice % 10)
      0: return -13'sd4096;
      1: return 13'sd4095;
      2: return -13'sd2048;
      3: return 13'sd2047;
      4: return -13'sd1;
      5: return 13'sd0;
      6: return 13'sd1;
      default: return 13'($urandom);
    endcase
  endfunction

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    a = '0;
    b = '0;
    @(posedge clk);
    #0.1;

    // EXHAUSTIVE BLOCKS
    // Every b against a's top three and low six bits, so that every 2 x 2 block and carry group at the
    // two ends of the core meets all of its inputs.
    for (int high = 0; high < 8; high++)
      for (int low = 0; low < 64; low++)
        for (int value_b = -4096; value_b < 4096; value_b++)
          apply({3'(high), 8'($urandom), low[5:0]}, 13'(value_b));

    // RANDOM AND EXTREME
    for (int vector = 0; vector < RANDOM_VECTORS; vector++)
      apply(($urandom % 4 == 0) ? pick_a($urandom) : 17'($urandom),
            ($urandom % 4 == 0) ? pick_b($urandom) : 13'($urandom));

    repeat (LATENCY + 1) @(posedge clk);
    $display("signed_multiplier: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "signed_multiplier failed");
    $finish;
  end

endmodule
