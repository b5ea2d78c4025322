// Reset synchronizer of one clock domain, asserting asynchronously.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};

  // The synchronizer flops are left out of the scan chains, so test mode
  // takes the reset straight from the pin.
  assign rst = test_mode ? !reset_n : stages[1];

endmodule
