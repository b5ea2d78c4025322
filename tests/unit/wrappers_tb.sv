// Checks the SRAM wrappers on the project's macro models and the clock gate.
module wrappers_tb;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t: %s", $time, text);
  endtask

  // SRAMS

  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [27:0] history_read_data;
  logic [63:0] stored [256];
  logic [27:0] stored_history [64];

  sram_256x64 u_bank (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  sram_64x28 u_history (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address[5:0]),
    .write_data (write_data[27:0]),
    .read_data  (history_read_data)
  );

  task automatic access(input logic do_enable, input logic do_write, input logic [7:0] where, input logic [63:0] data);
    @(negedge clk);
    enable     = do_enable;
    write      = do_write;
    address    = where;
    write_data = data;
    @(negedge clk);
    enable = 1'b0;
    write  = 1'b0;
    if (do_enable && !do_write) begin
      if (read_data !== stored[where])
        fail($sformatf("word %0d read %h, expected %h", where, read_data, stored[where]));
      if (history_read_data !== stored_history[where[5:0]])
        fail($sformatf("history word %0d read %h", where, history_read_data));
    end else if (read_data !== 'x || history_read_data !== 'x) begin
      fail("read data defined outside the cycle after a read");
    end
    if (do_enable && do_write) begin
      stored[where] = data;
      stored_history[where[5:0]] = data[27:0];
    end
  endtask

  // CLOCK GATE

  logic gate_enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  // The enables change while clk is high, where an unlatched gate would glitch
  task automatic count_gated(input logic enable_value, input logic test_value, input int wanted);
    @(posedge clk);
    #1;
    gate_enable = enable_value;
    test_enable = test_value;
    gated_edges = 0;
    repeat (4) @(posedge clk);
    #1;
    if (gated_edges != wanted)
      fail($sformatf("enable %b test %b: %0d gated edges, expected %0d", enable_value, test_value, gated_edges, wanted));
  endtask

  initial begin
    // Every word written twice, so that a write that merges with the old word fails
    for (int i = 0; i < 256; i++)
      access(1'b1, 1'b1, 8'(i), {$urandom, $urandom});
    for (int i = 0; i < 256; i++)
      access(1'b1, 1'b1, 8'(i), {$urandom, $urandom});
    for (int i = 0; i < 256; i++)
      access(1'b1, 1'b0, 8'(i), '0);
    repeat (200)
      access(1'($urandom), 1'($urandom), 8'($urandom), {$urandom, $urandom});

    count_gated(1'b1, 1'b0, 4);
    count_gated(1'b0, 1'b0, 0);
    count_gated(1'b1, 1'b0, 4);
    count_gated(1'b0, 1'b1, 4);
    count_gated(1'b1, 1'b1, 4);

    if (errors == 0)
      $display("PASS wrappers_tb");
    else
      $error("FAIL wrappers_tb: %0d errors", errors);
    $finish;
  end

endmodule
