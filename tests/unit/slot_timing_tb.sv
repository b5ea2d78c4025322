// Drives random slot-bus words and checks the register, the strobes and the sampled fields.
module slot_timing_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst;
  logic [23:0] slot_in;
  logic [23:0] slot_out;
  logic        symbol_strobe;
  logic        slot_strobe;
  logic [3:0]  symbol_index;
  logic [1:0]  slot_number;

  slot_timing dut (
    .clk           (clk),
    .rst           (rst),
    .slot_in       (slot_in),
    .slot_out      (slot_out),
    .symbol_strobe (symbol_strobe),
    .slot_strobe   (slot_strobe),
    .symbol_index  (symbol_index),
    .slot_number   (slot_number)
  );

  always #5 clk = ~clk;

  // EXPECTED STATE
  logic [23:0] expected_out;
  logic [3:0]  expected_index;
  logic [9:0]  expected_slot;
  logic        index_known = 1'b0;
  logic        out_known   = 1'b0;
  int          failed      = 0;
  int          checks      = 0;
  int          strobes     = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 10) begin
      $error("cycle check %0d: %s", checks, message);
    end
  endtask

  // STIMULUS
  // Words change at the falling edge, so each rising edge sees a settled bus.
  initial begin
    rst     = 1'b1;
    slot_in = 24'hxxxxxx;
    repeat (3) @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [23:0] word;
      word = 24'($urandom());
      if ($urandom_range(3) != 0) begin
        word[1:0] = 2'b00;
      end
      slot_in = word;
      rst     = (cycle > 9000 && cycle < 9020) || cycle < 5;
      @(negedge clk);
    end
    $display("slot_timing_tb: %0d checks, %0d symbol strobes", checks, strobes);
    if (failed == 0) begin
      $display("slot_timing_tb: PASSED");
    end else begin
      $error("slot_timing_tb: FAILED, %0d mismatches", failed);
    end
    $finish;
  end

  // CHECKS
  always @(posedge clk) begin
    #1;
    if (out_known) begin
      checks++;
      if (slot_out !== expected_out) begin
        fail($sformatf("slot_out %h, expected %h", slot_out, expected_out));
      end
      if (symbol_strobe !== expected_out[0] || slot_strobe !== expected_out[1]) begin
        fail("strobes do not follow the registered bus");
      end
      if (!rst && slot_number !== expected_slot[1:0]) begin
        fail($sformatf("slot_number %0d, expected %0d", slot_number, expected_slot));
      end
      if (index_known && symbol_index !== expected_index) begin
        fail($sformatf("symbol_index %0d, expected %0d", symbol_index, expected_index));
      end
    end
  end

  // Model update, taken just before each rising edge.
  always @(negedge clk) begin
    #4;
    if (rst) begin
      expected_slot = '0;
    end else if (out_known && expected_out[1]) begin
      expected_slot = expected_out[15:6];
    end
    if (out_known && expected_out[0]) begin
      expected_index = expected_out[5:2];
      index_known    = 1'b1;
      strobes++;
    end
    if (slot_in !== 24'hxxxxxx) begin
      expected_out = slot_in;
      out_known    = 1'b1;
    end
  end

endmodule
