// Lag-one correlation of one track over the stored profiles, then its Doppler and step.
module correlator (
  input  logic              clk,
  input  logic              rst,

  // REQUEST FROM CLUSTER
  // Held by the cluster from correlate_start until track_update.
  input  logic              correlate_start,
  input  logic [1:0]        correlate_antenna,
  input  logic [1:0]        correlate_track,
  input  logic [5:0]        correlate_first,
  input  logic [5:0]        correlate_last,
  input  logic [3:0]        correlate_spacing,
  input  logic [7:0]        correlate_position_valid,
  input  logic [7:0][5:0]   correlate_position_number,

  // BANK READ PORT, LENT BY CLUSTER
  output logic              correlate_read,
  output logic [7:0]        correlate_address,
  input  logic [63:0]       post_read_data,

  // TRACK UPDATE
  output logic              track_update,
  output logic [3:0]        track_index,
  output logic [15:0]       track_doppler,
  output logic              track_doppler_valid,
  output logic [31:0]       track_step
);

  // POSITION PAIRS
  // Pair j is positions (j, j-1 mod 8). At most seven pairs can be valid,
  // because with eight the numbers would rise by 8 around the ring and still
  // return to their start modulo 64.
  // Each tap reads positions from start_position onwards, where start_position
  // has no valid pair, so every valid pair finds its older partner in the
  // read just before it.
  logic [7:0] pair_valid_now;
  logic [2:0] start_position_now;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      pair_valid_now[position] = correlate_position_valid[position]
                              && correlate_position_valid[(position + 7) % 8]
                              && correlate_position_number[position] == correlate_position_number[(position + 7) % 8] + 6'd1;
    end
    start_position_now = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (!pair_valid_now[position])
        start_position_now = 3'(position);
    end
  end

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    ANGLE,
    DIVIDE
  } state_t;

  state_t     state;
  logic [7:0] pair_valid;
  logic [2:0] start_position;
  logic [2:0] position;
  logic [5:0] tap;
  logic       last_read;
  logic       position_needed;
  logic       read_returning;  // read data arrives this cycle
  logic [3:0] pair_pipe;       // read completes a valid pair, by stage
  logic [4:0] last_pipe;       // last read of the track, by stage
  logic       angle_done;
  logic       divide_done;

  assign last_read       = tap == correlate_last && position + 3'd1 == start_position;
  assign position_needed = pair_valid[position] || pair_valid[position + 3'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= IDLE;
      position            <= 3'd0;
      tap                 <= 6'd0;
      read_returning      <= 1'b0;
      pair_pipe           <= 4'd0;
      last_pipe           <= 5'd0;
      track_update        <= 1'b0;
      track_doppler_valid <= 1'b0;
    end else begin
      read_returning <= state == READ && position_needed;
      pair_pipe      <= {pair_pipe[2:0], state == READ && pair_valid[position]};
      last_pipe      <= {last_pipe[3:0], state == READ && last_read};
      track_update   <= 1'b0;

      case (state)
        IDLE: begin
          if (correlate_start) begin
            position            <= start_position_now;
            tap                 <= correlate_first;
            track_doppler_valid <= |pair_valid_now;
            if (|pair_valid_now)
              state <= READ;
            else
              track_update <= 1'b1;
          end
        end

        READ: begin
          position <= position + 3'd1;
          if (position + 3'd1 == start_position)
            tap <= tap + 6'd1;
          if (last_read)
            state <= DRAIN;
        end

        DRAIN: begin
          if (last_pipe[4])
            state <= ANGLE;
        end

        ANGLE: begin
          if (angle_done)
            state <= DIVIDE;
        end

        DIVIDE: begin
          if (divide_done) begin
            track_update <= 1'b1;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && correlate_start) begin
      pair_valid     <= pair_valid_now;
      start_position <= start_position_now;
    end
  end

  // BANK READS
  // A position that takes part in no valid pair is skipped without a read,
  // which keeps the loop at eight cycles a tap.
  assign correlate_read    = state == READ && position_needed;
  assign correlate_address = {position, tap[5:1]};

  logic tap_half;

  always_ff @(posedge clk) begin
    tap_half <= tap[0];
  end

  // LAG PRODUCTS
  logic signed [15:0] read_i;
  logic signed [15:0] read_q;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign read_i = tap_half ? post_read_data[63:48] : post_read_data[31:16];
  assign read_q = tap_half ? post_read_data[47:32] : post_read_data[15:0];

  lag_multiplier u_lag_multiplier (
    .clk        (clk),
    .load       (read_returning),
    .tap_i      (read_i),
    .tap_q      (read_q),
    .product_re (product_re),
    .product_im (product_im)
  );

  // ACCUMULATION
  // Each part is halved with round half to even before the 40-bit sum. The
  // rounding bit goes in as the adder's carry: rhe(v, 1) = (v >>> 1) + (v[1] & v[0]).
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  always_ff @(posedge clk) begin
    if (state == IDLE && correlate_start) begin
      sum_re <= 40'sd0;
      sum_im <= 40'sd0;
    end else if (pair_pipe[3]) begin
      sum_re <= sum_re + 40'(product_re >>> 1) + 40'(product_re[1] & product_re[0]);
      sum_im <= sum_im + 40'(product_im >>> 1) + 40'(product_im[1] & product_im[0]);
    end
  end

  // ANGLE AND STEP
  logic [15:0] angle;
  logic [31:0] step;

  cordic_vector u_cordic_vector (
    .clk   (clk),
    .rst   (rst),
    .start (state == DRAIN && last_pipe[4]),
    .x     (sum_re),
    .y     (sum_im),
    .done  (angle_done),
    .angle (angle)
  );

  step_divider u_step_divider (
    .clk     (clk),
    .rst     (rst),
    .start   (angle_done),
    .doppler (angle),
    .spacing (correlate_spacing),
    .done    (divide_done),
    .step    (step)
  );

  // RESULT
  // Without a valid pair the angle and step registers are stale, and the
  // result is forced to zero instead.
  assign track_index   = {correlate_antenna, correlate_track};
  assign track_doppler = track_doppler_valid ? angle : 16'd0;
  assign track_step    = track_doppler_valid ? step : 32'd0;

endmodule
