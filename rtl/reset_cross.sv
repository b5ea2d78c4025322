// Copy of a synchronized reset carried into the other clock domain.
module reset_cross (
  input  logic clk,
  input  logic rst_in,       // synchronized reset of the other domain
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk)
    stages <= {stages[0], rst_in};

  // In test mode rst_in is already the pin
  assign rst = test_mode ? rst_in : stages[1];

endmodule
