// Buffer reads, sample broadcast and the lanes of the 64-tap transform.
module transform #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  lane_clk,         // clk behind the lanes' clock gate
  input  logic                  rst,

  // Blocks from ingest
  input  logic                  block_valid,
  input  logic                  block_buffer,
  input  logic [1:0]            block_antenna,
  input  logic [5:0]            block_symbol,
  output logic                  block_take,
  output logic                  buffer_release,
  input  logic [4:0]            tap_shift,

  // Buffer reads
  output logic                  read_enable,
  output logic                  read_buffer,
  output logic [7:0]            read_address,
  input  logic [63:0]           read_data,

  // Post-processing of this antenna is running
  input  logic [1:0]            hold_antenna,
  input  logic                  hold,

  output logic                  lanes_busy,

  // Results
  output logic                  group_valid,
  output logic [4:0]            group_index,
  output logic [LANES*40-1:0]   group_re,
  output logic [LANES*40-1:0]   group_im,
  output logic [1:0]            profile_antenna,
  output logic [5:0]            profile_symbol,
  output logic [4:0]            profile_shift
);

  localparam int GROUPS = (64 + LANES - 1) / LANES;

  // A sample leaves the sequencer, is read, registered as a word and broadcast in three cycles, and the
  // lane needs four more to hold its result. The lanes' clock must run that long after the last sample.
  localparam int DRAIN = 7;

  // SEQUENCER
  logic       active;
  logic [8:0] sample;
  logic [4:0] group;
  logic [5:0] tap_base;
  logic       buffer;
  logic [1:0] antenna;
  logic [5:0] symbol;
  logic [4:0] shift;
  logic [3:0] pending;                // blocks started whose post-processing has not begun
  logic [2:0] drain;

  logic group_end;
  logic block_end;
  logic blocked;

  assign group_end = active & (sample == 9'd511);
  assign block_end = group_end & (group == 5'(GROUPS - 1));
  assign blocked   = (hold & (hold_antenna == block_antenna)) | pending[block_antenna];

  assign block_take     = block_valid & ~blocked & (~active | block_end);
  assign buffer_release = block_end;

  always_ff @(posedge clk)
    if (rst) begin
      active  <= 1'b0;
      pending <= 4'd0;
      drain   <= 3'd0;
    end else begin
      if (block_take)
        active <= 1'b1;
      else if (block_end)
        active <= 1'b0;

      for (int index = 0; index < 4; index++)
        if (block_take && block_antenna == 2'(index))
          pending[index] <= 1'b1;
        else if (hold && hold_antenna == 2'(index))
          pending[index] <= 1'b0;

      if (active)
        drain <= 3'(DRAIN);
      else if (drain != 3'd0)
        drain <= drain - 3'd1;
    end

  always_ff @(posedge clk)
    if (block_take) begin
      sample   <= 9'd0;
      group    <= 5'd0;
      tap_base <= 6'd0;
      buffer   <= block_buffer;
      antenna  <= block_antenna;
      symbol   <= block_symbol;
      shift    <= tap_shift;
    end else if (active) begin
      sample <= sample + 9'd1;
      if (group_end) begin
        group    <= group + 5'd1;
        tap_base <= tap_base + 6'(LANES);
      end
    end

  assign lanes_busy = active | (drain != 3'd0);

  // BUFFER READ
  // One word holds two samples, so a word is read in every other cycle.
  assign read_enable  = active & ~sample[0];
  assign read_buffer  = buffer;
  assign read_address = sample[8:1];

  // SAMPLE FLAGS
  logic [1:0] flag_valid;
  logic [1:0] flag_first;
  logic [1:0] flag_last;
  logic [1:0] flag_odd;

  always_ff @(posedge clk)
    if (rst) begin
      flag_valid <= '0;
      flag_first <= '0;
      flag_last  <= '0;
      flag_odd   <= '0;
    end else begin
      flag_valid <= {flag_valid[0], active};
      flag_first <= {flag_first[0], active & (sample == 9'd0)};
      flag_last  <= {flag_last[0], active & (sample == 9'd511)};
      flag_odd   <= {flag_odd[0], sample[0]};
    end

  // LANE ENABLES
  // Lanes whose tap would pass 63 in the last group take no samples.
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_enable_pipe [2];

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      lane_enable[lane] = ({1'b0, tap_base} + 7'(lane)) < 7'd64;

  always_ff @(posedge clk) begin
    lane_enable_pipe[0] <= lane_enable;
    lane_enable_pipe[1] <= lane_enable_pipe[0];
  end

  // WORD REGISTER
  logic [63:0] word;

  always_ff @(posedge lane_clk)
    if (flag_valid[0] & ~flag_odd[0])
      word <= read_data;

  // BROADCAST
  // The pre-sum is formed once here, not in every lane.
  logic [31:0] estimate;
  logic [15:0] broadcast_a;
  logic [15:0] broadcast_b;
  logic [16:0] broadcast_s;
  logic        broadcast_valid;
  logic        broadcast_first;
  logic        broadcast_last;
  logic [LANES-1:0] broadcast_enable;

  assign estimate = flag_odd[1] ? word[63:32] : word[31:0];

  always_ff @(posedge lane_clk) begin
    broadcast_a      <= estimate[31:16];
    broadcast_b      <= estimate[15:0];
    broadcast_s      <= {estimate[31], estimate[31:16]} + {estimate[15], estimate[15:0]};
    broadcast_first  <= flag_first[1];
    broadcast_last   <= flag_last[1];
    broadcast_enable <= lane_enable_pipe[1];
  end

  always_ff @(posedge lane_clk)
    if (rst)
      broadcast_valid <= 1'b0;
    else
      broadcast_valid <= flag_valid[1];

  // LANES
  logic [LANES-1:0] result_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] c;
    logic [12:0] e;
    logic [12:0] f;
    logic [5:0]  tap;

    assign tap = tap_base + 6'(lane);

    twiddle u_twiddle (
      .clk     (lane_clk),
      .tap     (tap),
      .start   (sample == 9'd0),
      .advance (active),
      .c       (c),
      .e       (e),
      .f       (f)
    );

    mac_lane u_lane (
      .clk          (lane_clk),
      .rst          (rst),
      .a            (broadcast_a),
      .b            (broadcast_b),
      .s            (broadcast_s),
      .valid        (broadcast_valid & broadcast_enable[lane]),
      .first        (broadcast_first),
      .last         (broadcast_last),
      .c            (c),
      .e            (e),
      .f            (f),
      .result_re    (group_re[lane*40 +: 40]),
      .result_im    (group_im[lane*40 +: 40]),
      .result_valid (result_valid[lane])
    );
  end

  // GROUP TAG
  // Taken at the group's last sample and shown with its results, so that the next block can start
  // while the last group is still in the lanes.
  logic [4:0] finish_group;
  logic [1:0] finish_antenna;
  logic [5:0] finish_symbol;
  logic [4:0] finish_shift;

  always_ff @(posedge clk)
    if (group_end) begin
      finish_group   <= group;
      finish_antenna <= antenna;
      finish_symbol  <= symbol;
      finish_shift   <= shift;
    end

  always_ff @(posedge clk)
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= |result_valid;

  always_ff @(posedge clk)
    if (|result_valid) begin
      group_index     <= finish_group;
      profile_antenna <= finish_antenna;
      profile_symbol  <= finish_symbol;
      profile_shift   <= finish_shift;
    end

endmodule
