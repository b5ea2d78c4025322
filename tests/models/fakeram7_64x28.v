// Simulation model of the kit's fakeram7_64x28 macro.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];

  // A write replaces the word. Read data is defined only in the cycle after a
  // read, so a unit that captures it at any other time sees X.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 28'bx;
  end

endmodule
