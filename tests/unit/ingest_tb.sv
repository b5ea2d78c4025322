// Checks block intake, rejection and the buffer hand-over with back-pressure from a slow transform.
module ingest_tb;

  localparam int BLOCKS = 120;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [1:0]  buffer_write;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_data;
  logic        block_valid;
  logic        block_buffer;
  logic [1:0]  block_antenna;
  logic [5:0]  block_symbol;
  logic        block_take;
  logic        buffer_release;
  logic        ingest_error;

  ingest dut (.*);

  always #1 clk = ~clk;

  // STREAM
  typedef struct {
    logic [63:0] data;
    logic [7:0]  user;
    logic        last;
    bit          completes;
  } beat_t;

  beat_t  beats [$];
  logic [63:0] good_data [BLOCKS+1][256];
  logic [7:0]  good_user [BLOCKS+1];
  int          good_sent;
  int     expected_errors;
  int     passed;
  int     failed;
  int     seed;

  function automatic beat_t make_beat(input logic [7:0] user, input logic last, input bit completes);
    beat_t beat;
    beat.data      = {$urandom, $urandom};
    beat.user      = user;
    beat.last      = last;
    beat.completes = completes;
    return beat;
  endfunction

  task automatic add_good_block(input logic [7:0] user);
    for (int beat = 0; beat < 256; beat++) begin
      beat_t one;
      one = make_beat(user, beat == 255, beat == 255);
      good_data[good_sent][beat] = one.data;
      beats.push_back(one);
    end
    good_user[good_sent] = user;
    good_sent++;
  endtask

  // Good blocks and every kind of malformed one, each closed as the specification's ingest rules say.
  task automatic make_stream();
    for (int block = 0; block < BLOCKS; block++) begin
      logic [7:0] user;
      int         kind;
      int         at;
      user = $urandom;
      kind = (block < 6) ? 0 : $urandom % 8;
      at   = (kind == 3) ? 255 : $urandom % 255;
      case (kind)
        1: begin                      // early tlast
          for (int beat = 0; beat < at; beat++)
            beats.push_back(make_beat(user, 1'b0, 0));
          beats.push_back(make_beat(user, 1'b1, 0));
          expected_errors++;
        end
        2, 3: begin                   // no tlast on beat 256, closed later
          for (int beat = 0; beat < 256 + $urandom % 4; beat++)
            beats.push_back(make_beat(($urandom % 2) ? user : 8'($urandom), 1'b0, 0));
          beats.push_back(make_beat(8'($urandom), 1'b1, 0));
          expected_errors++;
        end
        4: begin                      // tuser changes, with or without tlast on that beat
          if (at == 0)
            at = 1;
          for (int beat = 0; beat < at; beat++)
            beats.push_back(make_beat(user, 1'b0, 0));
          if ($urandom % 2)
            beats.push_back(make_beat(user ^ 8'(1 << ($urandom % 8)), 1'b1, 0));
          else begin
            beats.push_back(make_beat(user ^ 8'(1 << ($urandom % 8)), 1'b0, 0));
            for (int beat = 0; beat < $urandom % 300; beat++)
              beats.push_back(make_beat(8'($urandom), 1'b0, 0));
            beats.push_back(make_beat(8'($urandom), 1'b1, 0));
          end
          expected_errors++;
        end
        5: begin                      // tuser changes on beat 256 with tlast
          for (int beat = 0; beat < 255; beat++)
            beats.push_back(make_beat(user, 1'b0, 0));
          beats.push_back(make_beat(user ^ 8'h80, 1'b1, 0));
          expected_errors++;
        end
        default:
          add_good_block(user);
      endcase
    end
  endtask

  // DRIVER
  bit driving = 0;

  always @(negedge clk) begin
    s_axis_tvalid = driving && beats.size() > 0 && ($urandom % 8 != 0);
    if (beats.size() > 0) begin
      s_axis_tdata = beats[0].data;
      s_axis_tuser = beats[0].user;
      s_axis_tlast = beats[0].last;
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = 'x;
      s_axis_tuser = 'x;
      s_axis_tlast = 'x;
    end
  end

  // BUFFERS
  logic [63:0] buffer [2][256];

  always @(posedge clk)
    for (int index = 0; index < 2; index++)
      if (buffer_write[index])
        buffer[index][buffer_address] = buffer_data;

  always @(posedge clk)
    if (!rst && buffer_write == 2'b11) begin
      failed++;
      $error("both buffers written at once");
    end

  // TRANSFORM MODEL
  // Takes a waiting block after a random delay and releases it some time later, sometimes in the
  // cycle in which the next block is taken.
  int running_blocks;
  int release_delay;
  int taken;

  always @(negedge clk) begin
    block_take     = 1'b0;
    buffer_release = 1'b0;
    if (!rst) begin
      if (running_blocks > 0 && release_delay > 0)
        release_delay--;
      if (running_blocks > 0 && release_delay == 0)
        buffer_release = 1'b1;
      if (block_valid && (running_blocks == 0 || buffer_release) && $urandom % 4 == 0)
        block_take = 1'b1;
    end
  end

  // The last word of a block is written in the cycle in which it may be taken, so its contents are
  // compared half a cycle after the take.
  logic       check_pending = 1'b0;
  logic       check_buffer;
  logic [7:0] check_user;

  always @(posedge clk)
    if (rst) begin
      running_blocks = 0;
      check_pending <= 1'b0;
    end else begin
      if (buffer_release)
        running_blocks--;
      check_pending <= block_take;
      if (block_take) begin
        check_buffer  <= block_buffer;
        check_user    <= {block_symbol, block_antenna};
        running_blocks++;
        release_delay = 1 + $urandom % 700;
      end
    end

  always @(negedge clk)
    if (check_pending) begin
      if (taken >= good_sent) begin
        failed++;
        $error("block handed over with no good block sent");
      end else begin
        if (check_user !== good_user[taken]) begin
          failed++;
          $error("block %0d handed over as %h, sent as %h", taken, check_user, good_user[taken]);
        end
        for (int word = 0; word < 256; word++)
          if (buffer[check_buffer][word] !== good_data[taken][word]) begin
            failed++;
            $error("block %0d word %0d is %h, expected %h", taken, word, buffer[check_buffer][word],
                   good_data[taken][word]);
          end
        passed++;
      end
      taken++;
    end

  // READY MODEL
  bit full [2];
  bit running [2];
  int fill;
  int take_pointer;
  int release_pointer;
  int errors_seen;
  int settled;

  // The accepted beat leaves the queue here, after the model has read it.
  always @(posedge clk) begin
    if (rst) begin
      full            = '{0, 0};
      running         = '{0, 0};
      fill            = 0;
      take_pointer    = 0;
      release_pointer = 0;
      settled         = 0;
    end else begin
      if (block_take) begin
        full[take_pointer]    = 0;
        running[take_pointer] = 1;
        take_pointer          = 1 - take_pointer;
      end
      if (buffer_release) begin
        running[release_pointer] = 0;
        release_pointer          = 1 - release_pointer;
      end
      if (s_axis_tvalid && s_axis_tready && beats[0].completes) begin
        full[fill] = 1;
        fill       = 1 - fill;
      end
      settled++;
    end
    if (s_axis_tvalid && s_axis_tready)
      void'(beats.pop_front());
  end

  always @(negedge clk) begin
    if (!rst && settled > 0 && s_axis_tready !== !(full[fill] || running[fill])) begin
      failed++;
      $error("s_axis_tready is %b with buffer %0d full %0d running %0d", s_axis_tready, fill, full[fill],
             running[fill]);
    end
    if (rst && s_axis_tready !== 1'b0 && settled == 0 && $time > 2) begin
      failed++;
      $error("s_axis_tready high in reset");
    end
  end

  always @(posedge clk)
    if (!rst && ingest_error)
      errors_seen++;

  // SEQUENCE
  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    passed          = 0;
    failed          = 0;
    taken           = 0;
    running_blocks  = 0;
    release_delay   = 0;
    expected_errors = 0;
    errors_seen     = 0;
    good_sent       = 0;
    make_stream();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    driving = 1;
    fork
      wait (beats.size() == 0 && taken == good_sent);
      begin
        repeat (BLOCKS * 2000) @(posedge clk);
        $error("watchdog: %0d beats and %0d blocks left", beats.size(), good_sent - taken);
        failed++;
      end
    join_any
    repeat (10) @(posedge clk);

    // A reset in the middle of a block drops it, and the next block starts afresh.
    for (int beat = 0; beat < 100; beat++)
      beats.push_back(make_beat(8'h11, 1'b0, 0));
    wait (beats.size() == 0);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    add_good_block(8'h22);
    wait (taken == good_sent);
    repeat (20) @(posedge clk);
    if (errors_seen != expected_errors) begin
      failed++;
      $error("%0d rejections reported, %0d expected", errors_seen, expected_errors);
    end
    $display("ingest: %0d passed, %0d failed", passed + errors_seen, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "ingest failed");
    $finish;
  end

endmodule
