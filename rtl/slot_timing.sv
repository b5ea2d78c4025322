// Slot-timing bus register with the strobes and counters decoded from it.
module slot_timing (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] slot_in,
  output logic [23:0] slot_out,
  output logic        symbol_strobe,
  output logic        slot_strobe,
  output logic [3:0]  symbol_index,
  output logic [1:0]  slot_number     // slot number modulo 4
);

  // BUS REGISTER
  // No reset, so the bus keeps running through an instance held in reset.
  always_ff @(posedge clk) begin
    slot_out <= slot_in;
  end

  // STROBES
  assign symbol_strobe = slot_out[0];
  assign slot_strobe   = slot_out[1];

  // SAMPLED FIELDS
  always_ff @(posedge clk) begin
    if (symbol_strobe) begin
      symbol_index <= slot_out[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_number <= '0;
    end else if (slot_strobe) begin
      slot_number <= slot_out[7:6];
    end
  end

endmodule
