// Post-processing sequencer: clustering, association with tracks and the history table.
module cluster (
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 rst,

  // PROFILE HAND-OVER
  input  logic                 profile_done,
  input  logic [1:0]           done_antenna,
  input  logic [5:0]           done_symbol,
  input  logic [31:0]          position_valid,
  input  logic [3:0][7:0][5:0] position_number,

  // CONFIGURATION
  input  logic [31:0]          threshold,
  input  logic [2:0]           gap,
  input  logic [5:0]           window,
  input  logic [3:0]           spacing,

  // SLOT TIMING
  input  logic                 slot_strobe,
  input  logic [1:0]           slot_number,      // slot number modulo 4

  // TRANSFORM
  output logic                 hold,
  output logic [1:0]           hold_antenna,

  // BANK READ PORT
  output logic                 post_read,
  output logic [1:0]           post_bank,
  output logic [7:0]           post_address,
  input  logic [63:0]          post_read_data,

  // HISTORY TABLE
  output logic                 history_enable,
  output logic                 history_write,
  output logic [5:0]           history_address,
  output logic [27:0]          history_write_data,
  input  logic [5:0]           history_read_data, // peak field of the entry

  // CORRELATOR
  output logic                 correlate_start,
  output logic [1:0]           correlate_antenna,
  output logic [1:0]           correlate_track,
  output logic [5:0]           correlate_first,
  output logic [5:0]           correlate_last,
  output logic [3:0]           correlate_spacing,
  output logic [7:0]           correlate_position_valid,
  output logic [7:0][5:0]      correlate_position_number,
  input  logic                 correlate_read,
  input  logic [7:0]           correlate_address,
  input  logic                 correlate_done,

  // ROTATOR
  output logic                 track_new,
  output logic [3:0]           track_new_index,
  output logic [15:0]          track_live,

  // STATUS
  output logic                 cluster_overflow,
  output logic                 track_overflow
);

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    LATEST,
    SCAN,
    DRAIN,
    NEXT,
    WAIT
  } state_t;

  state_t     state;
  logic [1:0] track;
  logic [5:0] tap;               // next tap to read
  logic       stopped;           // a fifth cluster was refused
  logic       word_returning;
  logic       tap_ready;
  logic       power_ready;
  logic       closed_valid;
  logic [3:0] used;              // matched or allocated in this run
  logic       latest_read;
  logic       entry_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hold  <= 1'b0;
      track <= 2'd0;
      tap   <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (profile_done) begin
            hold  <= 1'b1;
            track <= 2'd0;
            state <= LATEST;
          end
        end

        LATEST: begin
          track <= track + 2'd1;
          if (track == 2'd3) begin
            tap   <= 6'd0;
            state <= SCAN;
          end
        end

        SCAN: begin
          tap <= tap + 6'd1;
          if (tap == 6'd63 || stopped)
            state <= DRAIN;
        end

        DRAIN: begin
          if (!word_returning && !tap_ready && !power_ready && !closed_valid)
            state <= NEXT;
        end

        NEXT: begin
          if (used[track]) begin
            state <= WAIT;
          end else if (track == 2'd3) begin
            hold  <= 1'b0;
            state <= IDLE;
          end else begin
            track <= track + 2'd1;
          end
        end

        WAIT: begin
          if (correlate_done) begin
            track <= track + 2'd1;
            if (track == 2'd3) begin
              hold  <= 1'b0;
              state <= IDLE;
            end else begin
              state <= NEXT;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // SAMPLED AT START
  logic [1:0]       antenna;
  logic [5:0]       symbol;
  logic [31:0]      threshold_sampled;
  logic [2:0]       gap_sampled;
  logic [5:0]       window_sampled;
  logic [3:0]       spacing_sampled;
  logic [1:0]       slot_sampled;
  logic [3:0][3:0]  snapshot;      // history valid bits of the antenna, by track and slot
  logic [3:0][3:0][3:0] history_valid;
  logic [3:0]       clearing;

  // A slot clear that is still pending from the cycle before is applied to
  // the snapshot too.
  always_ff @(posedge clk) begin
    if (state == IDLE && profile_done) begin
      antenna           <= done_antenna;
      symbol            <= done_symbol;
      threshold_sampled <= threshold;
      gap_sampled       <= gap;
      window_sampled    <= window;
      spacing_sampled   <= spacing;
      slot_sampled      <= slot_number;
      for (int track_index = 0; track_index < 4; track_index++)
        snapshot[track_index] <= history_valid[done_antenna][track_index] & ~clearing;
    end
  end

  assign hold_antenna = antenna;

  // LATEST ENTRIES
  // The latest entry of a track is the valid one of the most recent slot,
  // counting back from the slot sampled at the start.
  logic [3:0]      live;
  logic [1:0]      latest_slot;
  logic            latest_returning;
  logic [1:0]      latest_track;
  logic [3:0][5:0] latest_peak;

  always_comb begin
    for (int index = 0; index < 4; index++)
      live[index] = |snapshot[index];
    latest_slot = slot_sampled;
    for (int age = 3; age >= 0; age--) begin
      if (snapshot[track][slot_sampled - 2'(age)])
        latest_slot = slot_sampled - 2'(age);
    end
  end

  assign latest_read = state == LATEST && live[track];

  always_ff @(posedge clk) begin
    if (rst)
      latest_returning <= 1'b0;
    else
      latest_returning <= latest_read;
  end

  always_ff @(posedge clk) begin
    latest_track <= track;
    if (latest_returning)
      latest_peak[latest_track] <= history_read_data;
  end

  // TAP POWERS
  logic               scan_read;
  logic               scan_half;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic        [31:0] power;

  assign scan_read = state == SCAN;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_returning <= 1'b0;
      tap_ready      <= 1'b0;
      power_ready    <= 1'b0;
    end else begin
      word_returning <= scan_read;
      tap_ready      <= word_returning;
      power_ready    <= tap_ready;
    end
  end

  always_ff @(posedge clk) begin
    scan_half <= tap[0];
    if (word_returning) begin
      tap_i <= scan_half ? post_read_data[63:48] : post_read_data[31:16];
      tap_q <= scan_half ? post_read_data[47:32] : post_read_data[15:0];
    end
    if (tap_ready)
      power <= 32'(tap_i) * 32'(tap_i) + 32'(tap_q) * 32'(tap_q);
  end

  // CLUSTERING
  // Taps reach this stage in order, one a cycle, so a counter names them.
  logic       open;
  logic [2:0] run;               // inactive taps since the last active one
  logic [2:0] clusters;
  logic [5:0] scan_tap;
  logic [5:0] first;
  logic [5:0] last;
  logic [5:0] peak;
  logic [31:0] peak_power;

  logic       open_next;
  logic [2:0] run_next;
  logic [5:0] first_next;
  logic [5:0] last_next;
  logic [5:0] peak_next;
  logic [31:0] peak_power_next;
  logic       active;
  logic       refuse;
  logic       close;

  assign active = power >= threshold_sampled;

  always_comb begin
    open_next       = open;
    run_next        = run;
    first_next      = first;
    last_next       = last;
    peak_next       = peak;
    peak_power_next = peak_power;
    refuse          = 1'b0;
    close           = 1'b0;

    if (power_ready && !stopped) begin
      if (!open) begin
        if (active && clusters == 3'd4) begin
          refuse = 1'b1;
        end else if (active) begin
          open_next       = 1'b1;
          run_next        = 3'd0;
          first_next      = scan_tap;
          last_next       = scan_tap;
          peak_next       = scan_tap;
          peak_power_next = power;
        end
      end else if (active) begin
        run_next  = 3'd0;
        last_next = scan_tap;
        if (power > peak_power) begin
          peak_next       = scan_tap;
          peak_power_next = power;
        end
      end else if (run == gap_sampled) begin
        open_next = 1'b0;
        close     = 1'b1;
      end else begin
        run_next = run + 3'd1;
      end

      if (scan_tap == 6'd63 && open_next) begin
        open_next = 1'b0;
        close     = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      open     <= 1'b0;
      run      <= 3'd0;
      stopped  <= 1'b0;
      clusters <= 3'd0;
      scan_tap <= 6'd0;
    end else begin
      open     <= open_next;
      run      <= run_next;
      stopped  <= stopped || refuse;
      clusters <= clusters + 3'(close);
      scan_tap <= scan_tap + 6'(power_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_valid     <= 1'b0;
      cluster_overflow <= 1'b0;
    end else begin
      closed_valid     <= close;
      cluster_overflow <= refuse;
    end
  end

  logic [5:0] closed_first;
  logic [5:0] closed_last;
  logic [5:0] closed_peak;

  always_ff @(posedge clk) begin
    first      <= first_next;
    last       <= last_next;
    peak       <= peak_next;
    peak_power <= peak_power_next;
    if (close) begin
      closed_first <= first_next;
      closed_last  <= last_next;
      closed_peak  <= peak_next;
    end
  end

  // ASSOCIATION
  // A closed cluster is taken in the cycle after it closes, in tap order.
  // Liveness comes from the snapshot, so a track allocated in this run is
  // neither live nor matchable for the clusters that follow.
  logic [3:0][5:0] distance;
  logic [3:0]      near;
  logic            match_found;
  logic [1:0]      match_track;
  logic [5:0]      match_distance;
  logic            free_found;
  logic [1:0]      free_track;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      distance[index] = closed_peak >= latest_peak[index] ? closed_peak - latest_peak[index]
                                                          : latest_peak[index] - closed_peak;
      near[index]     = live[index] && !used[index] && distance[index] <= window_sampled;
    end

    match_found    = 1'b0;
    match_track    = 2'd0;
    match_distance = 6'd0;
    for (int index = 0; index < 4; index++) begin
      if (near[index] && (!match_found || distance[index] < match_distance)) begin
        match_found    = 1'b1;
        match_track    = 2'(index);
        match_distance = distance[index];
      end
    end

    free_found = 1'b0;
    free_track = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (!live[index] && !used[index]) begin
        free_found = 1'b1;
        free_track = 2'(index);
      end
    end
  end

  logic [1:0] chosen_track;

  assign chosen_track = match_found ? match_track : free_track;

  always_ff @(posedge clk) begin
    if (rst) begin
      used           <= 4'd0;
      track_new      <= 1'b0;
      track_overflow <= 1'b0;
    end else begin
      track_new      <= closed_valid && !match_found && free_found;
      track_overflow <= closed_valid && !match_found && !free_found;
      if (state == IDLE)
        used <= 4'd0;
      else if (closed_valid && (match_found || free_found))
        used[chosen_track] <= 1'b1;
    end
  end

  logic [3:0][5:0] track_first;
  logic [3:0][5:0] track_last;
  logic [3:0][5:0] track_peak;

  always_ff @(posedge clk) begin
    track_new_index <= {antenna, free_track};
    if (closed_valid && (match_found || free_found)) begin
      track_first[chosen_track] <= closed_first;
      track_last[chosen_track]  <= closed_last;
      track_peak[chosen_track]  <= closed_peak;
    end
  end

  // HISTORY TABLE
  // Entries are written in track order just before each correlation, and
  // read at the start for the latest peaks.
  assign entry_write        = state == NEXT && used[track];
  assign history_enable     = latest_read || entry_write;
  assign history_write      = entry_write;
  assign history_address    = {antenna, track, entry_write ? slot_sampled : latest_slot};
  assign history_write_data = {4'd0, symbol, track_last[track], track_first[track], track_peak[track]};

  // VALID BITS
  // These flops run on the free clock because a slot strobe must clear them
  // while post-processing is idle. slot_number changes at the edge that ends
  // the strobe cycle, so the clear is applied one cycle late. The set from an
  // entry write is delayed with it, so that a write in the strobe cycle still
  // wins. The write's antenna, track and slot stay unchanged in WAIT.
  logic clear_pending;
  logic write_pending;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      clear_pending <= 1'b0;
      write_pending <= 1'b0;
      history_valid <= '0;
    end else begin
      clear_pending <= slot_strobe;
      write_pending <= entry_write;
      for (int antenna_index = 0; antenna_index < 4; antenna_index++) begin
        for (int track_index = 0; track_index < 4; track_index++) begin
          for (int slot_index = 0; slot_index < 4; slot_index++) begin
            if (write_pending && antenna == 2'(antenna_index) && track == 2'(track_index) && slot_sampled == 2'(slot_index))
              history_valid[antenna_index][track_index][slot_index] <= 1'b1;
            else if (clearing[slot_index])
              history_valid[antenna_index][track_index][slot_index] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot_index = 0; slot_index < 4; slot_index++)
      clearing[slot_index] = clear_pending && slot_number == 2'(slot_index);
  end

  always_comb begin
    for (int index = 0; index < 16; index++)
      track_live[index] = |history_valid[index / 4][index % 4];
  end

  // CORRELATOR REQUEST
  assign correlate_start           = entry_write;
  assign correlate_antenna         = antenna;
  assign correlate_track           = track;
  assign correlate_first           = track_first[track];
  assign correlate_last            = track_last[track];
  assign correlate_spacing         = spacing_sampled;
  assign correlate_position_valid  = position_valid[8 * antenna +: 8];
  assign correlate_position_number = position_number[antenna];

  // BANK READ PORT
  assign post_read    = scan_read || correlate_read;
  assign post_bank    = antenna;
  assign post_address = scan_read ? {symbol[2:0], tap[5:1]} : correlate_address;

  // CHECKS
  // The specification's limit is 1,024 cycles from the last tap write, and
  // profile_done follows that write, so hold must fall within 1,023 cycles.
  logic [9:0] elapsed;

  always_ff @(posedge clk) begin
    if (rst || !hold)
      elapsed <= 10'd0;
    else
      elapsed <= elapsed + 10'd1;
  end

  // The checks start once the registered reset has acted: from a random start,
  // state and the reset's copy are unknown until the reset reaches this unit.
  // The initial value is for simulation only; synthesis removes the flag with
  // the checks, which are its only readers.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(hold && elapsed == 10'd1022));
      assert (!(profile_done && state != IDLE));
      assert (!(correlate_done && state != WAIT));
      assert (!(write_pending && state != WAIT));
    end
  end

endmodule
