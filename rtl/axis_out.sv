// Two-entry skid buffer that drives the east stream straight from flops.
module axis_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [47:0] beat_data,
  input  logic [7:0]  beat_user,
  input  logic        beat_last,

  output logic [47:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic        skid_valid;
  logic [47:0] skid_data;
  logic [7:0]  skid_user;
  logic        skid_last;
  logic        output_free;

  assign beat_ready  = !skid_valid;
  assign output_free = !m_axis_tvalid || m_axis_tready;

  // SKID ENTRY
  // Loads on every cycle it is empty, so m_axis_tready reaches none of its data flops.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_user <= beat_user;
      skid_last <= beat_last;
    end
  end

  // OUTPUT ENTRY
  // Loads whenever it is free, even with nothing valid, to keep a single gate
  // between m_axis_tready and the data enables.
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tuser <= skid_user;
        m_axis_tlast <= skid_last;
      end else begin
        m_axis_tdata <= beat_data;
        m_axis_tuser <= beat_user;
        m_axis_tlast <= beat_last;
      end
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid || beat_valid;
      skid_valid    <= 1'b0;
    end else if (beat_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
