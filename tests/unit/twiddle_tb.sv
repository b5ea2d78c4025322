// Checks the twiddle unit against the table formula, with stalls between samples.
module twiddle_tb;

  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [5:0]  tap;
  logic        start;
  logic        advance;
  logic [11:0] c;
  logic [12:0] e;
  logic [12:0] f;

  twiddle dut (
    .clk     (clk),
    .tap     (tap),
    .start   (start),
    .advance (advance),
    .c       (c),
    .e       (e),
    .f       (f)
  );

  always #1 clk = ~clk;

  // REFERENCE
  int quarter [129];

  function automatic int round_half_even(input real value);
    real low;
    low = $floor(value);
    if (value - low > 0.5)
      return int'(low) + 1;
    if (value - low < 0.5)
      return int'(low);
    return (int'(low) % 2 == 0) ? int'(low) : int'(low) + 1;
  endfunction

  function automatic int sine(input int m);
    int i;
    i = m % 128;
    case ((m / 128) % 4)
      0: return quarter[i];
      1: return quarter[128-i];
      2: return -quarter[i];
      default: return -quarter[128-i];
    endcase
  endfunction

  // EXPECTED PIPELINE
  logic [37:0] expected [LATENCY+1];
  logic        valid    [LATENCY+1];
  longint      passed = 0;
  longint      failed = 0;
  int          seed;

  initial
    for (int stage = 0; stage <= LATENCY; stage++)
      valid[stage] = 1'b0;

  always @(posedge clk)
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected[stage] <= expected[stage-1];
      valid[stage]    <= valid[stage-1];
    end

  always @(negedge clk)
    if (valid[LATENCY]) begin
      if ({c, e, f} === expected[LATENCY])
        passed++;
      else begin
        failed++;
        if (failed <= 10)
          $error("c e f %h %h %h, expected %h %h %h", c, e, f,
                 expected[LATENCY][37:26], expected[LATENCY][25:13], expected[LATENCY][12:0]);
      end
    end

  task automatic sample(input int m, input logic first);
    int cosine;
    int minus_sine;
    cosine      = sine((m + 128) % 512);
    minus_sine  = -sine(m);
    start       = first;
    advance     = 1'b1;
    expected[0] = {12'(cosine), 13'(minus_sine - cosine), 13'(cosine + minus_sine)};
    valid[0]    = 1'b1;
    @(posedge clk);
    #0.1;
    valid[0] = 1'b0;
    advance  = 1'b0;
    start    = $urandom;
  endtask

  // One group of 512 samples of tap k, with random stalls when stall is set.
  task automatic group(input int k, input bit stall);
    tap = 6'(k);
    for (int n = 0; n < 512; n++) begin
      while (stall && $urandom % 4 == 0) begin
        tap = 6'($urandom);
        @(posedge clk);
        #0.1;
        tap = 6'(k);
      end
      sample((n * k) % 512, n == 0);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i <= 128; i++)
      quarter[i] = round_half_even(2047.0 * $sin(2.0 * 3.14159265358979323846 * i / 512.0));
    if (quarter[0] != 0 || quarter[128] != 2047)
      $fatal(1, "reference table is wrong at its ends");

    start   = 1'b0;
    advance = 1'b0;
    tap     = '0;
    repeat (2) @(posedge clk);
    #0.1;

    // EVERY TAP, NO STALLS
    for (int k = 0; k < 64; k++)
      group(k, 1'b0);

    // RANDOM TAPS WITH STALLS
    for (int trial = 0; trial < 64; trial++)
      group($urandom % 64, 1'b1);

    repeat (LATENCY + 1) @(posedge clk);
    $display("twiddle: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != 128 * 512)
      $fatal(1, "twiddle failed");
    $finish;
  end

endmodule
