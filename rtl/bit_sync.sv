// Two-flop synchronizer of one handshake signal.
module bit_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [1:0] stages;

  always_ff @(posedge clk)
    if (rst)
      stages <= '0;
    else
      stages <= {stages[0], d};

  assign q = stages[1];

endmodule
