// Track phases, Doppler and steps, and the sweep that sends one phasor beat per live track.
module rotator (
  input  logic              clk,
  input  logic              rst,

  input  logic              symbol_strobe,
  input  logic [3:0]        symbol_index,

  input  logic [15:0]       track_live,
  input  logic              track_new,
  input  logic [3:0]        track_new_index,
  input  logic              track_update,
  input  logic [3:0]        track_index,
  input  logic [15:0]       track_doppler,
  input  logic              track_doppler_valid,
  input  logic [31:0]       track_step,

  output logic              beat_valid,
  input  logic              beat_ready,
  output logic [47:0]       beat_data,
  output logic [7:0]        beat_user,
  output logic              beat_last,

  output logic              overrun,
  output logic              rotator_busy,

  output logic [15:0][15:0] doppler,
  output logic [15:0][31:0] step,
  output logic [15:0]       doppler_valid
);

  // PHASE ACCUMULATORS
  // A track allocated in a strobe cycle starts that symbol at phase 0.
  logic [15:0][31:0] phase;

  always_ff @(posedge clk) begin
    for (int track = 0; track < 16; track++) begin
      if (rst) begin
        phase[track] <= '0;
      end else if (track_new && track_new_index == 4'(track)) begin
        phase[track] <= '0;
      end else if (symbol_strobe) begin
        phase[track] <= phase[track] + step[track];
      end
    end
  end

  // DOPPLER AND STEP
  // An update in a strobe cycle is written after that strobe's advance, which
  // still adds the old step. When an update and an allocation name the same
  // track in one cycle, the update's values are kept.
  always_ff @(posedge clk) begin
    for (int track = 0; track < 16; track++) begin
      if (rst) begin
        doppler[track]       <= '0;
        doppler_valid[track] <= 1'b0;
        step[track]          <= '0;
      end else if (track_update && track_index == 4'(track)) begin
        doppler[track]       <= track_doppler;
        doppler_valid[track] <= track_doppler_valid;
        step[track]          <= track_step;
      end else if (track_new && track_new_index == 4'(track)) begin
        doppler[track]       <= '0;
        doppler_valid[track] <= 1'b0;
      end
    end
  end

  // NEXT TRACK OF THE SWEEP
  logic [15:0] pending;     // live at the strobe, not yet started
  logic [15:0] remaining;
  logic [3:0]  next_track;

  always_comb begin
    next_track = '0;
    for (int track = 15; track >= 0; track--) begin
      if (pending[track]) begin
        next_track = 4'(track);
      end
    end
  end

  assign remaining = pending & (pending - 16'd1);

  // SWEEP CONTROL
  // A strobe drops whatever the sweep still holds, including a beat that
  // axis_out does not take in that cycle, and restarts from the live tracks.
  logic       running;
  logic [3:0] iteration;
  logic       handed;
  logic       start;

  assign handed = beat_valid && beat_ready;
  assign start  = (|pending) && !running && (!beat_valid || beat_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= '0;
      running    <= 1'b0;
      iteration  <= '0;
      beat_valid <= 1'b0;
    end else if (symbol_strobe) begin
      pending    <= track_live;
      running    <= 1'b0;
      beat_valid <= 1'b0;
    end else if (start) begin
      pending    <= remaining;
      running    <= 1'b1;
      iteration  <= '0;
      beat_valid <= 1'b0;
    end else if (running) begin
      iteration <= iteration + 4'd1;
      if (iteration == 4'd15) begin
        running    <= 1'b0;
        beat_valid <= 1'b1;
      end
    end else if (handed) begin
      beat_valid <= 1'b0;
    end
  end

  assign rotator_busy = running || beat_valid || (|pending);

  // A last beat taken in the strobe cycle has entered axis_out in time.
  assign overrun = symbol_strobe && rotator_busy && !(handed && beat_last);

  // BEAT FIELDS
  // Phase and Doppler are read when the sweep reaches the track, so a change
  // that lands between the strobe and that cycle shows in the beat.
  logic [3:0]  beat_track;
  logic [15:0] beat_doppler;
  logic [15:0] cosine;
  logic [15:0] sine;

  always_ff @(posedge clk) begin
    if (start) begin
      beat_track   <= next_track;
      beat_doppler <= doppler[next_track];
    end
  end

  // The last flag reaches m_axis_tlast through the idle skid entries, so it is reset
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_last <= 1'b0;
    end else if (start) begin
      beat_last <= remaining == '0;
    end
  end

  cordic_rotate u_cordic (
    .clk       (clk),
    .load      (start),
    .advance   (running),
    .iteration (iteration),
    .angle     (phase[next_track][31:16]),
    .cosine    (cosine),
    .sine      (sine)
  );

  assign beat_data = {beat_doppler, sine, cosine};
  assign beat_user = {beat_track[1:0], beat_track[3:2], symbol_index};

  // A finished phasor waits for axis_out before the next one starts. The check
  // starts once the registered reset has acted (see the same flag in the
  // cluster unit); synthesis removes the flag with the check.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(running && beat_valid));
    end
  end

endmodule
