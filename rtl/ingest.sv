// West stream intake, block checks and ping-pong buffer states.
module ingest (
  input  logic        clk,
  input  logic        rst,

  // Estimate stream
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,   // {symbol[5:0], antenna[1:0]}
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Buffer writes
  output logic [1:0]  buffer_write,
  output logic [7:0]  buffer_address,
  output logic [63:0] buffer_data,

  // Hand-over to the transform
  output logic        block_valid,
  output logic        block_buffer,
  output logic [1:0]  block_antenna,
  output logic [5:0]  block_symbol,
  input  logic        block_take,
  input  logic        buffer_release,

  output logic        ingest_error
);

  // STATE
  logic       fill;                   // buffer that the next good block goes to
  logic [1:0] full;                   // waiting for the transform
  logic [1:0] running;                // being transformed
  logic       take_pointer;
  logic       release_pointer;
  logic [7:0] beat_count;
  logic       discard;                // skipping to the closing beat of a rejected block
  logic [7:0] block_user;
  logic [7:0] buffer_user [2];

  // BEAT CHECKS
  logic store;
  logic user_kept;
  logic last_beat;
  logic complete;
  logic reject;
  logic reject_open;

  assign store       = s_axis_tvalid & s_axis_tready & ~discard;
  assign user_kept   = (beat_count == 8'd0) | (s_axis_tuser == block_user);
  assign last_beat   = beat_count == 8'd255;
  assign complete    = store & s_axis_tlast & last_beat & user_kept;
  assign reject      = store & (s_axis_tlast ? ~(last_beat & user_kept) : (last_beat | ~user_kept));
  assign reject_open = reject & ~s_axis_tlast;

  // NEXT BUFFER STATE
  logic [1:0] full_next;
  logic [1:0] running_next;
  logic       fill_next;

  always_comb begin
    full_next    = full;
    running_next = running;
    if (block_take) begin
      full_next[take_pointer]    = 1'b0;
      running_next[take_pointer] = 1'b1;
    end
    if (buffer_release)
      running_next[release_pointer] = 1'b0;
    if (complete)
      full_next[fill] = 1'b1;
    fill_next = fill ^ complete;
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      fill            <= 1'b0;
      full            <= 2'b00;
      running         <= 2'b00;
      take_pointer    <= 1'b0;
      release_pointer <= 1'b0;
      beat_count      <= 8'd0;
      discard         <= 1'b0;
      s_axis_tready   <= 1'b0;
      buffer_write    <= 2'b00;
      ingest_error    <= 1'b0;
    end else begin
      fill            <= fill_next;
      full            <= full_next;
      running         <= running_next;
      take_pointer    <= take_pointer ^ block_take;
      release_pointer <= release_pointer ^ buffer_release;
      s_axis_tready   <= ~(full_next[fill_next] | running_next[fill_next]);
      buffer_write    <= store ? (fill ? 2'b10 : 2'b01) : 2'b00;
      ingest_error    <= reject;

      if (discard) begin
        if (s_axis_tvalid & s_axis_tready & s_axis_tlast)
          discard <= 1'b0;
      end else if (reject_open)
        discard <= 1'b1;

      if (complete | reject)
        beat_count <= 8'd0;
      else if (store)
        beat_count <= beat_count + 8'd1;
    end

  // DATA REGISTERS
  // The beat is taken without an enable, so that s_axis_tvalid does not fan out to 72 flops.
  always_ff @(posedge clk) begin
    buffer_address <= beat_count;
    buffer_data    <= s_axis_tdata;
    if (store & beat_count == 8'd0)
      block_user <= s_axis_tuser;
    if (complete)
      buffer_user[fill] <= block_user;
  end

  // HAND-OVER
  assign block_valid   = full[take_pointer];
  assign block_buffer  = take_pointer;
  assign block_antenna = buffer_user[take_pointer][1:0];
  assign block_symbol  = buffer_user[take_pointer][7:2];

endmodule
