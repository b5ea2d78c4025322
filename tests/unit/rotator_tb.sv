// East side from the slot bus to m_axis, with the rotator on a gated clock, against a cycle model of the sweep.
module rotator_tb;

  import cordic_reference::*;

  localparam int RANDOM_CYCLES = 400000;
  localparam int BEAT_GAP      = 24;
  localparam int SWEEP_TIME    = 400;

  // CLOCK AND GATE
  // The gate is a latch-and-AND model of the kit's ICG cell, enabled as the top enables it.
  logic clk = 1'b0;
  logic rst;
  logic gate_enable;
  logic gate_latched;
  logic gated_clk;

  always #5 clk = ~clk;

  always @(clk or gate_enable) begin
    if (!clk) begin
      gate_latched = gate_enable;
    end
  end

  assign gated_clk = clk & gate_latched;

  // DESIGN
  logic [23:0]       slot_in;
  logic [23:0]       slot_out;
  logic              symbol_strobe;
  logic              slot_strobe;
  logic [3:0]        symbol_index;
  logic [1:0]        slot_number;
  logic [15:0]       track_live;
  logic              track_new;
  logic [3:0]        track_new_index;
  logic              track_update;
  logic [3:0]        track_index;
  logic [15:0]       track_doppler;
  logic              track_doppler_valid;
  logic [31:0]       track_step;
  logic              beat_valid;
  logic              beat_ready;
  logic [47:0]       beat_data;
  logic [7:0]        beat_user;
  logic              beat_last;
  logic              overrun;
  logic              rotator_busy;
  logic [15:0][15:0] doppler;
  logic [15:0][31:0] step;
  logic [15:0]       doppler_valid;
  logic [47:0]       m_axis_tdata;
  logic [7:0]        m_axis_tuser;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              m_axis_tready;

  slot_timing u_slot_timing (
    .clk           (clk),
    .rst           (rst),
    .slot_in       (slot_in),
    .slot_out      (slot_out),
    .symbol_strobe (symbol_strobe),
    .slot_strobe   (slot_strobe),
    .symbol_index  (symbol_index),
    .slot_number   (slot_number)
  );

  assign gate_enable = rotator_busy | symbol_strobe | track_new | track_update | rst;

  rotator u_rotator (
    .clk                 (gated_clk),
    .rst                 (rst),
    .symbol_strobe       (symbol_strobe),
    .symbol_index        (symbol_index),
    .track_live          (track_live),
    .track_new           (track_new),
    .track_new_index     (track_new_index),
    .track_update        (track_update),
    .track_index         (track_index),
    .track_doppler       (track_doppler),
    .track_doppler_valid (track_doppler_valid),
    .track_step          (track_step),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_user           (beat_user),
    .beat_last           (beat_last),
    .overrun             (overrun),
    .rotator_busy        (rotator_busy),
    .doppler             (doppler),
    .step                (step),
    .doppler_valid       (doppler_valid)
  );

  axis_out u_axis_out (
    .clk           (clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // MODEL STATE
  typedef struct {
    logic [3:0]  track;
    logic [47:0] data;
    logic [7:0]  user;
    logic        last;
    int          sweep;
  } beat_t;

  logic [31:0] model_phase         [16];
  logic [15:0] model_doppler       [16];
  logic [31:0] model_step          [16];
  logic        model_doppler_valid [16];

  beat_t       expected_beats [$];  // rest of the current sweep
  beat_t       held_beats     [$];  // entered axis_out, not yet left
  logic        sweep_open = 1'b0;
  int          sweep      = 0;
  int          cycle      = 0;
  int          ready_since = 0;
  int          sweep_event [int];  // strobe or last beat out, per sweep

  int failed             = 0;
  int beats_entered      = 0;
  int beats_left         = 0;
  int sweeps_complete    = 0;
  int sweeps_abandoned   = 0;
  int overruns           = 0;
  int strobes            = 0;
  int same_cycle_updates = 0;
  int same_cycle_news    = 0;
  int late_updates       = 0;
  int last_at_strobe     = 0;
  int gap_checks         = 0;
  int worst_gap          = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic beat_t make_beat(input int track, input logic [3:0] index);
    beat_t beat;
    beat.track = 4'(track);
    beat.data  = {model_doppler[track], phasor(model_phase[track][31:16])};
    beat.user  = {beat.track[1:0], beat.track[3:2], index};
    beat.last  = 1'b0;
    beat.sweep = sweep;
    return beat;
  endfunction

  function automatic int position_of(input logic [3:0] track);
    foreach (expected_beats[position]) begin
      if (expected_beats[position].track == track) begin
        return position;
      end
    end
    return -1;
  endfunction

  // MODEL
  // Samples every input and output at the rising edge, before the design's flops change.
  always @(posedge clk) begin
    logic        strobe;
    logic        handed;
    logic        expected_overrun;
    logic [15:0] live;
    logic [3:0]  index;
    beat_t       beat;
    int          position;

    cycle++;
    if (m_axis_tready !== 1'b1) begin
      ready_since = cycle + 1;
    end

    if (rst) begin
      for (int track = 0; track < 16; track++) begin
        model_phase[track]         = '0;
        model_doppler[track]       = '0;
        model_step[track]          = '0;
        model_doppler_valid[track] = 1'b0;
      end
      expected_beats.delete();
      held_beats.delete();
      sweep_open = 1'b0;
    end else begin
      strobe = symbol_strobe;
      handed = beat_valid && beat_ready;
      live   = track_live;
      index  = slot_out[5:2];

      // exports
      for (int track = 0; track < 16; track++) begin
        if (doppler[track] !== model_doppler[track] || step[track] !== model_step[track] ||
            doppler_valid[track] !== model_doppler_valid[track]) begin
          fail($sformatf("track %0d exports Doppler %h step %h valid %b, expected %h %h %b", track,
                         doppler[track], step[track], doppler_valid[track],
                         model_doppler[track], model_step[track], model_doppler_valid[track]));
        end
      end

      if ($isunknown({beat_valid, rotator_busy, overrun, m_axis_tvalid, beat_ready})) begin
        fail("unknown control signal");
      end

      // overrun
      expected_overrun = strobe && sweep_open && !(handed && beat_last);
      if (overrun !== expected_overrun) begin
        fail($sformatf("overrun %b, expected %b", overrun, expected_overrun));
      end
      if (overrun) begin
        overruns++;
      end
      if (strobe && handed && beat_last) begin
        last_at_strobe++;
      end

      // beat into axis_out
      if (handed) begin
        if ($isunknown({beat_data, beat_user, beat_last})) begin
          fail("beat with unknown bits");
        end
        if (expected_beats.size() == 0) begin
          fail("beat outside a sweep");
        end else begin
          beat      = expected_beats.pop_front();
          beat.last = expected_beats.size() == 0;
          if ({beat_data, beat_user, beat_last} !== {beat.data, beat.user, beat.last}) begin
            fail($sformatf("beat data %h user %h last %b, expected %h %h %b", beat_data, beat_user,
                           beat_last, beat.data, beat.user, beat.last));
          end
          if (beat.last) begin
            sweep_open = 1'b0;
            sweeps_complete++;
          end
          beats_entered++;
          held_beats.push_back(beat);
        end
      end

      // beat out of m_axis
      if (m_axis_tvalid && m_axis_tready) begin
        if (held_beats.size() == 0) begin
          fail("m_axis beat that never entered");
        end else begin
          beat = held_beats.pop_front();
          if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== {beat.data, beat.user, beat.last}) begin
            fail($sformatf("m_axis beat %h %h %b, expected %h %h %b", m_axis_tdata, m_axis_tuser,
                           m_axis_tlast, beat.data, beat.user, beat.last));
          end
          if (ready_since <= sweep_event[beat.sweep]) begin
            gap_checks++;
            if (cycle - sweep_event[beat.sweep] > worst_gap) begin
              worst_gap = cycle - sweep_event[beat.sweep];
            end
            if (cycle - sweep_event[beat.sweep] > BEAT_GAP) begin
              fail($sformatf("beat %0d cycles after the previous one", cycle - sweep_event[beat.sweep]));
            end
          end
          sweep_event[beat.sweep] = cycle;
          beats_left++;
        end
      end

      // Tracks not yet reached by the sweep show the values they hold when it reaches them.
      if (!strobe && track_new) begin
        position = position_of(track_new_index);
        if (position == 0) begin
          fail("stimulus allocates the track that the sweep may have started");
        end else if (position > 0) begin
          late_updates++;
          expected_beats[position].data = {16'h0000, phasor(16'h0000)};
        end
      end

      if (!strobe && track_update) begin
        position = position_of(track_index);
        if (position == 0) begin
          fail("stimulus updates the track that the sweep may have started");
        end else if (position > 0) begin
          late_updates++;
          expected_beats[position].data[47:32] = track_doppler;
        end
      end
      // track state, in the order the rotator applies it
      for (int track = 0; track < 16; track++) begin
        if (track_new && track_new_index == 4'(track)) begin
          model_phase[track] = '0;
        end else if (strobe) begin
          model_phase[track] = model_phase[track] + model_step[track];
        end
        if (track_update && track_index == 4'(track)) begin
          model_doppler[track]       = track_doppler;
          model_doppler_valid[track] = track_doppler_valid;
          model_step[track]          = track_step;
        end else if (track_new && track_new_index == 4'(track)) begin
          model_doppler[track]       = '0;
          model_doppler_valid[track] = 1'b0;
        end
      end
      if (strobe && track_update) begin
        same_cycle_updates++;
      end
      if (strobe && track_new) begin
        same_cycle_news++;
      end

      // new sweep
      if (strobe) begin
        strobes++;
        if (sweep_open) begin
          sweeps_abandoned++;
        end
        sweep++;
        expected_beats.delete();
        for (int track = 0; track < 16; track++) begin
          if (live[track]) begin
            expected_beats.push_back(make_beat(track, index));
          end
        end
        sweep_event[sweep] = cycle;
        sweep_open = live != '0;
      end
    end
  end

  // STIMULUS
  logic [9:0]  slot_counter  = '0;
  logic [3:0]  symbol_counter = '0;
  int          ready_odds = 100;

  // Finishes the cycle being set up and clears the pulses for the next one.
  task automatic next_cycle();
    @(negedge clk);
    slot_in       = '0;
    track_new     = 1'b0;
    track_update  = 1'b0;
    m_axis_tready = $urandom_range(99) < ready_odds;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // The strobe is seen one cycle later, out of the bus register.
  task automatic send_strobe();
    slot_in[0]    = 1'b1;
    slot_in[1]    = symbol_counter == 4'd0;
    slot_in[5:2]  = symbol_counter;
    slot_in[15:6] = slot_counter;
    slot_in[23:16] = 8'($urandom());
    if (symbol_counter == 4'd13) begin
      symbol_counter = '0;
      slot_counter++;
    end else begin
      symbol_counter++;
    end
  endtask

  task automatic send_update(input int track, input logic [15:0] value, input logic [31:0] phase_step);
    track_update        = 1'b1;
    track_index         = 4'(track);
    track_doppler       = value;
    track_doppler_valid = 1'($urandom());
    track_step          = phase_step;
  endtask

  task automatic send_new(input int track);
    track_new       = 1'b1;
    track_new_index = 4'(track);
  endtask

  // A late change may go to any track in the cycle before a strobe, or else
  // to a track at least two places behind the head of the sweep.
  function automatic logic safe_to_change(input int track);
    if (symbol_strobe === 1'b1) begin
      return 1'b1;
    end
    return position_of(4'(track)) < 0 || position_of(4'(track)) >= 2;
  endfunction

  task automatic wait_for_last_beat();
    for (int count = 0; count < SWEEP_TIME; count++) begin
      if (beat_valid === 1'b1 && beat_last === 1'b1) begin
        return;
      end
      next_cycle();
    end
    fail("no last beat came");
  endtask

  initial begin
    rst                 = 1'b1;
    slot_in             = '0;
    track_live          = '0;
    track_new           = 1'b0;
    track_new_index     = '0;
    track_update        = 1'b0;
    track_index         = '0;
    track_doppler       = '0;
    track_doppler_valid = 1'b0;
    track_step          = '0;
    m_axis_tready       = 1'b1;
    idle(4);
    rst = 1'b0;

    // no live track
    send_strobe();
    idle(60);
    if (beats_entered != 0 || m_axis_tvalid !== 1'b0) begin
      fail("a strobe with no live track sent a beat");
    end

    // one full sweep at full rate
    for (int track = 0; track < 16; track++) begin
      send_update(track, 16'($urandom()), $urandom());
      next_cycle();
    end
    track_live = 16'hffff;
    send_strobe();
    idle(SWEEP_TIME);
    if (sweeps_complete != 1 || beats_left != 16) begin
      fail("the first full sweep did not finish in time");
    end

    // updates and allocations in the strobe cycle, and both on one track
    track_live = 16'b1010_0110_0101_1001;
    send_strobe();
    next_cycle();
    send_update(0, 16'h1234, 32'h0100_0000);
    send_new(3);
    next_cycle();
    send_update(9, 16'h0042, 32'hff00_0000);
    send_new(9);
    next_cycle();
    idle(SWEEP_TIME);
    send_strobe();
    next_cycle();
    send_update(6, 16'h4321, 32'h0200_0000);
    send_new(6);
    next_cycle();
    idle(SWEEP_TIME);

    // an update and an allocation well behind the head of the sweep
    track_live = 16'hffff;
    send_strobe();
    idle(4);
    send_update(15, 16'h7777, 32'h0000_1000);
    next_cycle();
    send_new(12);
    next_cycle();
    idle(SWEEP_TIME);

    // the last beat taken in the strobe cycle, and then not taken
    track_live = 16'h0007;
    ready_odds = 0;
    send_strobe();
    idle(8);
    wait_for_last_beat();
    ready_odds    = 100;
    m_axis_tready = 1'b1;
    send_strobe();
    next_cycle();
    idle(SWEEP_TIME);
    ready_odds = 0;
    send_strobe();
    idle(8);
    wait_for_last_beat();
    send_strobe();
    next_cycle();
    ready_odds = 100;
    idle(SWEEP_TIME);

    // m_axis_tready low across three strobes
    track_live = 16'hffff;
    ready_odds = 0;
    repeat (3) begin
      send_strobe();
      idle(150);
    end
    ready_odds = 100;
    idle(SWEEP_TIME);

    // reset in the middle of a sweep, then a sweep from the reset state
    send_strobe();
    idle(40);
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    idle(20);
    send_strobe();
    idle(SWEEP_TIME);

    // random traffic
    begin
      int next_strobe;
      int next_reset;
      int mode;
      next_strobe = 10;
      next_reset  = 50000;
      for (int count = 0; count < RANDOM_CYCLES; count++) begin
        if (count % 20000 == 0) begin
          mode = $urandom_range(4);
          case (mode)
            0: ready_odds = 100;
            1: ready_odds = 90;
            2: ready_odds = 50;
            3: ready_odds = 5;
            default: ready_odds = 100;
          endcase
        end
        if (count == next_strobe) begin
          send_strobe();
          if ($urandom_range(3) == 0) begin
            next_strobe = count + 1 + $urandom_range(250);
          end else begin
            next_strobe = count + 300 + $urandom_range(700);
          end
        end
        if ($urandom_range(99) < 3) begin
          case ($urandom_range(3))
            0: track_live = '0;
            1: track_live = '1;
            default: track_live = 16'($urandom());
          endcase
        end
        if ($urandom_range(99) < 4) begin
          int track;
          track = $urandom_range(15);
          if (safe_to_change(track)) begin
            send_update(track, 16'($urandom()), $urandom());
          end
        end
        if ($urandom_range(99) < 2) begin
          int track;
          track = $urandom_range(15);
          if (safe_to_change(track) && !(track_update && track_index == 4'(track))) begin
            send_new(track);
          end
        end
        if (count == next_reset) begin
          rst        = 1'b1;
          next_reset = count + 20000 + $urandom_range(80000);
        end else if (rst && $urandom_range(3) == 0) begin
          rst = 1'b0;
        end
        next_cycle();
      end
    end

    // drain
    rst        = 1'b0;
    ready_odds = 100;
    idle(SWEEP_TIME);
    if (rotator_busy !== 1'b0 || m_axis_tvalid !== 1'b0 || held_beats.size() != 0) begin
      fail("east side not idle after draining");
    end
    if (last_at_strobe == 0 || same_cycle_updates == 0 || same_cycle_news == 0 || late_updates == 0 ||
        sweeps_abandoned == 0 || gap_checks == 0) begin
      fail("a directed case was never reached");
    end

    $display("rotator_tb: %0d strobes, %0d sweeps complete, %0d abandoned, %0d overruns", strobes,
             sweeps_complete, sweeps_abandoned, overruns);
    $display("rotator_tb: %0d beats entered, %0d left, worst gap %0d cycles over %0d checks",
             beats_entered, beats_left, worst_gap, gap_checks);
    $display("rotator_tb: %0d same-cycle updates, %0d same-cycle allocations, %0d late changes, %0d last beats at a strobe",
             same_cycle_updates, same_cycle_news, late_updates, last_at_strobe);
    if (failed == 0) begin
      $display("rotator_tb: PASSED");
    end else begin
      $error("rotator_tb: FAILED, %0d errors", failed);
    end
    $finish;
  end

endmodule
