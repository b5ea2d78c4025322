// Cluster and correlator on a gated clock against the reference model's results for a stream of profiles.
module post_tb;

  localparam int STREAM_WORDS = 32768;
  localparam int LIMIT        = 1023;   // cycles of hold after profile_done
  localparam int TIMEOUT      = 4000;

  // CLOCKS
  logic clk = 1'b0;
  logic rst;
  logic gated_clk;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic                 profile_done;
  logic [1:0]           done_antenna;
  logic [5:0]           done_symbol;
  logic [31:0]          position_valid;
  logic [3:0][7:0][5:0] position_number;
  logic [31:0]          threshold;
  logic [2:0]           gap;
  logic [5:0]           window;
  logic [3:0]           spacing;
  logic                 slot_strobe;
  logic [9:0]           slot_number;
  logic [9:0]           slot_next;
  logic                 hold;
  logic [1:0]           hold_antenna;
  logic                 post_read;
  logic [1:0]           post_bank;
  logic [7:0]           post_address;
  logic [63:0]          post_read_data;
  logic                 history_enable;
  logic                 history_write;
  logic [5:0]           history_address;
  logic [27:0]          history_write_data;
  logic [27:0]          history_word;
  logic                 correlate_start;
  logic [1:0]           correlate_antenna;
  logic [1:0]           correlate_track;
  logic [5:0]           correlate_first;
  logic [5:0]           correlate_last;
  logic [3:0]           correlate_spacing;
  logic [7:0]           correlate_position_valid;
  logic [7:0][5:0]      correlate_position_number;
  logic                 correlate_read;
  logic [7:0]           correlate_address;
  logic                 track_new;
  logic [3:0]           track_new_index;
  logic [15:0]          track_live;
  logic                 cluster_overflow;
  logic                 track_overflow;
  logic                 track_update;
  logic [3:0]           track_index;
  logic [15:0]          track_doppler;
  logic                 track_doppler_valid;
  logic [31:0]          track_step;

  // The gate is enabled as the top enables u_gate_post.
  clock_gate u_gate_post (
    .clk         (clk),
    .enable      (profile_done | hold | rst),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  cluster u_cluster (
    .clk                       (gated_clk),
    .clk_free                  (clk),
    .rst                       (rst),
    .profile_done              (profile_done),
    .done_antenna              (done_antenna),
    .done_symbol               (done_symbol),
    .position_valid            (position_valid),
    .position_number           (position_number),
    .threshold                 (threshold),
    .gap                       (gap),
    .window                    (window),
    .spacing                   (spacing),
    .slot_strobe               (slot_strobe),
    .slot_number               (slot_number[1:0]),
    .hold                      (hold),
    .hold_antenna              (hold_antenna),
    .post_read                 (post_read),
    .post_bank                 (post_bank),
    .post_address              (post_address),
    .post_read_data            (post_read_data),
    .history_enable            (history_enable),
    .history_write             (history_write),
    .history_address           (history_address),
    .history_write_data        (history_write_data),
    .history_read_data         (history_word[5:0]),
    .correlate_start           (correlate_start),
    .correlate_antenna         (correlate_antenna),
    .correlate_track           (correlate_track),
    .correlate_first           (correlate_first),
    .correlate_last            (correlate_last),
    .correlate_spacing         (correlate_spacing),
    .correlate_position_valid  (correlate_position_valid),
    .correlate_position_number (correlate_position_number),
    .correlate_read            (correlate_read),
    .correlate_address         (correlate_address),
    .correlate_done            (track_update),
    .track_new                 (track_new),
    .track_new_index           (track_new_index),
    .track_live                (track_live),
    .cluster_overflow          (cluster_overflow),
    .track_overflow            (track_overflow)
  );

  correlator u_correlator (
    .clk                       (gated_clk),
    .rst                       (rst),
    .correlate_start           (correlate_start),
    .correlate_antenna         (correlate_antenna),
    .correlate_track           (correlate_track),
    .correlate_first           (correlate_first),
    .correlate_last            (correlate_last),
    .correlate_spacing         (correlate_spacing),
    .correlate_position_valid  (correlate_position_valid),
    .correlate_position_number (correlate_position_number),
    .correlate_read            (correlate_read),
    .correlate_address         (correlate_address),
    .post_read_data            (post_read_data),
    .track_update              (track_update),
    .track_index               (track_index),
    .track_doppler             (track_doppler),
    .track_doppler_valid       (track_doppler_valid),
    .track_step                (track_step)
  );

  sram_64x28 u_history (
    .clk        (gated_clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_word)
  );

  // BANKS
  // The bench writes profiles through the same port multiplexer as the top.
  logic [3:0]       load_write;
  logic [7:0]       load_address;
  logic [63:0]      load_data;
  logic [3:0][63:0] bank_read_data;
  logic [1:0]       read_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (load_write[bank] || (post_read && post_bank == 2'(bank))),
      .write      (load_write[bank]),
      .address    (load_write[bank] ? load_address : post_address),
      .write_data (load_data),
      .read_data  (bank_read_data[bank])
    );
  end

  always @(posedge clk)
    read_bank <= post_bank;

  assign post_read_data = bank_read_data[read_bank];

  // SLOT TIMING
  // slot_number changes at the edge that ends the strobe cycle, as in slot_timing.
  always @(posedge clk) begin
    if (rst)
      slot_number <= 10'd0;
    else if (slot_strobe)
      slot_number <= slot_next;
  end

  // MONITOR
  int         failed = 0;
  int         new_count;
  int         update_count;
  int         cluster_overflow_count;
  int         track_overflow_count;
  logic [3:0] new_index      [16];
  logic [3:0] update_index   [16];
  logic       update_valid   [16];
  logic [15:0] update_doppler [16];
  logic [31:0] update_step    [16];
  logic [1:0] antenna_under_test;
  logic       track_update_before = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (track_new) begin
        if (new_count < 16)
          new_index[new_count] = track_new_index;
        new_count = new_count + 1;
      end
      if (track_update) begin
        if (update_count < 16) begin
          update_index[update_count]   = track_index;
          update_valid[update_count]   = track_doppler_valid;
          update_doppler[update_count] = track_doppler;
          update_step[update_count]    = track_step;
        end
        update_count = update_count + 1;
      end
      if (cluster_overflow)
        cluster_overflow_count = cluster_overflow_count + 1;
      if (track_overflow)
        track_overflow_count = track_overflow_count + 1;

      if ((track_new || track_update || cluster_overflow || track_overflow) && !hold) begin
        $display("ERROR cycle %0d: a pulse outside post-processing", cycle);
        failed = failed + 1;
      end
      if (track_update && track_update_before) begin
        $display("ERROR cycle %0d: track_update longer than one cycle", cycle);
        failed = failed + 1;
      end
      if (post_read && (!hold || post_bank != antenna_under_test || hold_antenna != antenna_under_test)) begin
        $display("ERROR cycle %0d: bank read of bank %0d outside its post-processing", cycle, post_bank);
        failed = failed + 1;
      end
      if (post_read && load_write != 4'd0) begin
        $display("ERROR cycle %0d: bank read while the bench writes", cycle);
        failed = failed + 1;
      end
      track_update_before = track_update;
    end
  end

  // STREAM
  logic [31:0] stream [STREAM_WORDS];
  int          position;
  int          profiles    = 0;
  int          strobes     = 0;
  int          longest     = 0;
  int          longest_at  = 0;
  int          updates_all = 0;
  int          late_strobes = 0;

  function automatic logic [31:0] next_word();
    next_word = stream[position];
    position  = position + 1;
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR profile %0d: %s", profiles, what);
      failed = failed + 1;
    end
  endtask

  task automatic strobe(input logic [9:0] number);
    @(negedge clk);
    slot_strobe = 1'b1;
    slot_next   = number;
    @(negedge clk);
    slot_strobe = 1'b0;
    repeat (3) @(negedge clk);
    strobes = strobes + 1;
  endtask

  task automatic load_profile(input logic [1:0] antenna, input logic [2:0] slot, input logic [31:0] taps [64]);
    for (int word = 0; word < 32; word++) begin
      @(negedge clk);
      load_write       = 4'd0;
      load_write[antenna] = 1'b1;
      load_address     = {slot, 5'(word)};
      load_data        = {taps[2 * word + 1], taps[2 * word]};
    end
    @(negedge clk);
    load_write = 4'd0;
  endtask

  // A strobe that the stream gives before a profile is held back until the
  // profile is loaded, and every other one then falls in the cycle just
  // before profile_done, while its clear is still pending.
  logic       strobe_waiting = 1'b0;
  logic [9:0] strobe_number;

  task automatic flush_strobe();
    if (strobe_waiting) begin
      strobe_waiting = 1'b0;
      strobe(strobe_number);
    end
  endtask

  // Runs one post-processing and returns the cycles that hold stayed high.
  task automatic run(input logic [1:0] antenna, input logic [5:0] symbol, output int duration);
    antenna_under_test     = antenna;
    new_count              = 0;
    update_count           = 0;
    cluster_overflow_count = 0;
    track_overflow_count   = 0;
    if (strobe_waiting && strobes % 2 == 0) begin
      strobe_waiting = 1'b0;
      @(negedge clk);
      slot_strobe = 1'b1;
      slot_next   = strobe_number;
      strobes     = strobes + 1;
      late_strobes = late_strobes + 1;
    end
    flush_strobe();
    @(negedge clk);
    slot_strobe  = 1'b0;
    profile_done = 1'b1;
    done_antenna = antenna;
    done_symbol  = symbol;
    @(negedge clk);
    profile_done = 1'b0;

    // Sampling is checked by changing every input that post-processing samples.
    done_antenna = ~antenna;
    done_symbol  = ~symbol;
    threshold    = ~threshold;
    gap          = ~gap;
    window       = ~window;
    spacing      = ~spacing;
    for (int other = 0; other < 4; other++) begin
      if (other != int'(antenna)) begin
        position_valid[8 * other +: 8] = ~position_valid[8 * other +: 8];
        position_number[other]         = ~position_number[other];
      end
    end

    duration = 0;
    while (hold === 1'b1 && duration < TIMEOUT) begin
      duration = duration + 1;
      @(negedge clk);
    end
    if (hold !== 1'b0) begin
      $display("ERROR profile %0d: hold is %b after %0d cycles", profiles, hold, duration);
      failed = failed + 1;
    end
    @(negedge clk);
  endtask

  task automatic profile_event(input logic [31:0] header);
    logic [1:0]  antenna;
    logic [5:0]  symbol;
    logic [31:0] config_word;
    logic [7:0]  valid;
    logic [31:0] numbers_low;
    logic [31:0] numbers_high;
    logic [31:0] taps [64];
    logic [31:0] counts;
    logic [31:0] word;
    logic [31:0] live_expected;
    int          duration;
    int          expected_new;
    int          expected_updates;

    antenna      = header[9:8];
    symbol       = header[5:0];
    threshold    = next_word();
    config_word  = next_word();
    gap          = config_word[2:0];
    window       = config_word[13:8];
    spacing      = config_word[19:16];
    valid        = 8'(next_word());
    numbers_low  = next_word();
    numbers_high = next_word();
    for (int tap = 0; tap < 64; tap++)
      taps[tap] = next_word();

    load_profile(antenna, symbol[2:0], taps);
    position_valid[8 * antenna +: 8] = valid;
    for (int slot = 0; slot < 5; slot++)
      position_number[antenna][slot] = numbers_low[6 * slot +: 6];
    for (int slot = 5; slot < 8; slot++)
      position_number[antenna][slot] = numbers_high[6 * (slot - 5) +: 6];

    run(antenna, symbol, duration);
    if (duration > longest) begin
      longest    = duration;
      longest_at = profiles;
    end
    check(duration <= LIMIT, $sformatf("hold stayed high for %0d cycles", duration));

    counts           = next_word();
    expected_new     = int'(counts[23:16]);
    expected_updates = int'(counts[15:8]);
    check(new_count == expected_new, $sformatf("%0d new tracks, expected %0d", new_count, expected_new));
    for (int index = 0; index < expected_new; index++) begin
      word = next_word();
      if (index < new_count)
        check(new_index[index] == word[3:0], $sformatf("new track %0d is %0d, expected %0d", index, new_index[index], word[3:0]));
    end

    check(update_count == expected_updates, $sformatf("%0d track updates, expected %0d", update_count, expected_updates));
    for (int index = 0; index < expected_updates; index++) begin
      logic [31:0] identity;
      logic [31:0] doppler;
      logic [31:0] step;
      identity = next_word();
      doppler  = next_word();
      step     = next_word();
      if (index < update_count) begin
        check(update_index[index] == identity[3:0],
              $sformatf("update %0d of track %0d, expected %0d", index, update_index[index], identity[3:0]));
        check(update_valid[index] == identity[8],
              $sformatf("track %0d Doppler valid %b, expected %b", identity[3:0], update_valid[index], identity[8]));
        check(update_doppler[index] == doppler[15:0],
              $sformatf("track %0d Doppler %0d, expected %0d", identity[3:0], $signed(update_doppler[index]), $signed(doppler[15:0])));
        check(update_step[index] == step,
              $sformatf("track %0d step %0d, expected %0d", identity[3:0], $signed(update_step[index]), $signed(step)));
      end
    end
    updates_all = updates_all + expected_updates;

    check(cluster_overflow_count == int'(counts[4]),
          $sformatf("%0d cluster overflows, expected %0d", cluster_overflow_count, counts[4]));
    check(track_overflow_count == int'(counts[3:0]),
          $sformatf("%0d track overflows, expected %0d", track_overflow_count, counts[3:0]));

    live_expected = next_word();
    check(track_live == live_expected[15:0], $sformatf("track_live %h, expected %h", track_live, live_expected[15:0]));

    for (int track = 0; track < 4; track++) begin
      for (int slot = 0; slot < 4; slot++) begin
        word = next_word();
        check(u_cluster.history_valid[antenna][track][slot] == word[31],
              $sformatf("history valid bit of track %0d slot %0d is %b", track, slot, u_cluster.history_valid[antenna][track][slot]));
        if (word[31])
          check(u_history.u_sram.mem[{antenna, 2'(track), 2'(slot)}] == word[27:0],
                $sformatf("history entry of track %0d slot %0d is %h, expected %h", track, slot,
                          u_history.u_sram.mem[{antenna, 2'(track), 2'(slot)}], word[27:0]));
      end
    end
    profiles = profiles + 1;
  endtask

  // DIRECTED CASES
  // A slot strobe in the cycle of an entry write, to the same slot position:
  // the written valid bit must survive and the other tracks' bits there clear.
  task automatic strobe_meets_write();
    logic [31:0] taps [64];
    logic [1:0]  written_track;
    logic [1:0]  written_slot;
    int          duration;
    bit          met;

    for (int tap = 0; tap < 64; tap++)
      taps[tap] = (tap == 20 || tap == 40) ? 32'h1000_1000 : 32'd0;
    load_profile(2'd0, 3'd1, taps);
    threshold = 32'h0010_0000;
    gap       = 3'd2;
    window    = 6'd3;
    spacing   = 4'd4;

    antenna_under_test     = 2'd0;
    new_count              = 0;
    update_count           = 0;
    cluster_overflow_count = 0;
    track_overflow_count   = 0;
    @(negedge clk);
    profile_done = 1'b1;
    done_antenna = 2'd0;
    done_symbol  = 6'd1;
    @(negedge clk);
    profile_done = 1'b0;

    met = 1'b0;
    duration = 0;
    while (hold === 1'b1 && duration < TIMEOUT) begin
      if (history_write && !met) begin
        met           = 1'b1;
        written_track = history_address[3:2];
        written_slot  = history_address[1:0];
        slot_strobe   = 1'b1;
        slot_next     = slot_number;
      end else begin
        slot_strobe = 1'b0;
      end
      duration = duration + 1;
      @(negedge clk);
    end
    slot_strobe = 1'b0;
    repeat (3) @(negedge clk);

    if (!met) begin
      $display("ERROR directed: no entry write was seen");
      failed = failed + 1;
    end else begin
      for (int track = 0; track < 4; track++) begin
        if (track == int'(written_track) && u_cluster.history_valid[0][track][written_slot] !== 1'b1) begin
          $display("ERROR directed: the entry written with the strobe lost its valid bit");
          failed = failed + 1;
        end
      end
      for (int antenna = 1; antenna < 4; antenna++) begin
        for (int track = 0; track < 4; track++) begin
          if (u_cluster.history_valid[antenna][track][written_slot] !== 1'b0) begin
            $display("ERROR directed: antenna %0d track %0d kept slot %0d through the strobe", antenna, track, written_slot);
            failed = failed + 1;
          end
        end
      end
    end
  endtask

  // A reset in the middle of post-processing leaves nothing behind.
  task automatic reset_midway();
    logic [31:0] taps [64];
    int          duration;

    for (int tap = 0; tap < 64; tap++)
      taps[tap] = 32'h2000_0100;
    load_profile(2'd3, 3'd2, taps);
    threshold = 32'd0;
    antenna_under_test = 2'd3;
    @(negedge clk);
    profile_done = 1'b1;
    done_antenna = 2'd3;
    done_symbol  = 6'd2;
    @(negedge clk);
    profile_done = 1'b0;
    repeat (150) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (hold !== 1'b0 || track_live !== 16'd0 || post_read !== 1'b0 || history_enable !== 1'b0
        || track_update !== 1'b0 || track_new !== 1'b0) begin
      $display("ERROR reset: hold %b track_live %h post_read %b history_enable %b", hold, track_live, post_read, history_enable);
      failed = failed + 1;
    end

    // One cluster over all taps, no pair yet, a fresh track.
    position_valid          = 32'd0;
    position_valid[8 * 3 + 2] = 1'b1;
    position_number[3][2]   = 6'd2;
    threshold               = 32'd0;
    run(2'd3, 6'd2, duration);
    if (new_count != 1 || update_count != 1 || update_valid[0] !== 1'b0 || update_doppler[0] !== 16'd0
        || update_step[0] !== 32'd0 || track_live !== 16'h1000) begin
      $display("ERROR reset: after the reset the run gave %0d new, %0d updates, track_live %h", new_count, update_count, track_live);
      failed = failed + 1;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] header;

    $readmemh("tests/cases/post_processing.hex", stream);
    rst             = 1'b1;
    profile_done    = 1'b0;
    done_antenna    = 2'd0;
    done_symbol     = 6'd0;
    position_valid  = '0;
    position_number = '0;
    threshold       = 32'h0010_0000;
    gap             = 3'd2;
    window          = 6'd3;
    spacing         = 4'd4;
    slot_strobe     = 1'b0;
    slot_next       = 10'd0;
    load_write      = 4'd0;
    load_address    = 8'd0;
    load_data       = 64'd0;
    antenna_under_test = 2'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // BAD INPUT
    // A second profile_done while the unit is busy must trip the unit's own check.
    if ($test$plusargs("busy_done")) begin
      profile_done = 1'b1;
      @(negedge clk);
      profile_done = 1'b0;
      repeat (3) @(negedge clk);
      profile_done = 1'b1;
      @(negedge clk);
      profile_done = 1'b0;
      repeat (20) @(negedge clk);
      $display("post: busy profile_done sent, hold %b", hold);
      $finish;
    end

    position = 0;
    forever begin
      header = next_word();
      if (header[31:24] == 8'h01) begin
        flush_strobe();
        strobe_waiting = 1'b1;
        strobe_number  = header[9:0];
      end else if (header[31:24] == 8'h02) begin
        profile_event(header);
      end else if (header[31:24] == 8'h04) begin
        break;
      end else begin
        $display("ERROR stream word %0d is %h", position - 1, header);
        failed = failed + 1;
        break;
      end
    end

    flush_strobe();
    strobe_meets_write();
    reset_midway();

    $display("post: %0d profiles, %0d slot strobes (%0d just before profile_done), %0d track updates",
             profiles, strobes, late_strobes, updates_all);
    $display("post: longest post-processing %0d cycles (profile %0d)", longest, longest_at);
    if (failed != 0 || profiles == 0) begin
      $display("post: FAIL, %0d errors", failed);
      $fatal(1);
    end
    $display("post: pass");
    $finish;
  end

endmodule
