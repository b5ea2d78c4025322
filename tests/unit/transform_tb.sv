// Runs the transform and the tap writer at 3 to 6 lanes against a behavioural transform.
module transform_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [3:0] done;
  int         passed [4];
  int         failed [4];

  transform_check #(.LANES(3)) u_lanes_3 (.clk, .rst, .done(done[0]), .passed(passed[0]), .failed(failed[0]));
  transform_check #(.LANES(4)) u_lanes_4 (.clk, .rst, .done(done[1]), .passed(passed[1]), .failed(failed[1]));
  transform_check #(.LANES(5)) u_lanes_5 (.clk, .rst, .done(done[2]), .passed(passed[2]), .failed(failed[2]));
  transform_check #(.LANES(6)) u_lanes_6 (.clk, .rst, .done(done[3]), .passed(passed[3]), .failed(failed[3]));

  int seed;

  initial begin
    int total_passed;
    int total_failed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (&done);
      begin
        repeat (400000) @(posedge clk);
        $error("watchdog: not every lane count finished");
      end
    join_any
    total_passed = 0;
    total_failed = 0;
    for (int index = 0; index < 4; index++) begin
      total_passed += passed[index];
      total_failed += failed[index] + (done[index] ? 0 : 1);
    end
    $display("transform: %0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0 || total_passed == 0)
      $fatal(1, "transform failed");
    $finish;
  end

endmodule

// One transform and tap writer at LANES lanes, with buffers, banks and post-processing modelled around it.
module transform_check #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int GROUPS = (64 + LANES - 1) / LANES;
  localparam int BLOCKS = 12;

  // DESIGN
  logic                lane_clk;
  logic                lanes_busy;
  logic                block_valid;
  logic                block_buffer;
  logic [1:0]          block_antenna;
  logic [5:0]          block_symbol;
  logic                block_take;
  logic                buffer_release;
  logic [4:0]          tap_shift;
  logic                read_enable;
  logic                read_buffer;
  logic [7:0]          read_address;
  logic [63:0]         read_data;
  logic [1:0]          hold_antenna;
  logic                hold;
  logic                group_valid;
  logic [4:0]          group_index;
  logic [LANES*40-1:0] group_re;
  logic [LANES*40-1:0] group_im;
  logic [1:0]          profile_antenna;
  logic [5:0]          profile_symbol;
  logic [4:0]          profile_shift;
  logic [3:0]          bank_write;
  logic [7:0]          bank_address;
  logic [63:0]         bank_data;
  logic [31:0]         position_valid;
  logic [191:0]        position_number;
  logic                profile_done;
  logic [1:0]          done_antenna;
  logic [5:0]          done_symbol;
  logic                tap_saturated;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lanes_busy | rst),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  transform #(.LANES(LANES)) dut (.*);

  tap_round #(.LANES(LANES)) u_tap_round (
    .clk             (clk),
    .rst             (rst),
    .group_valid     (group_valid),
    .group_index     (group_index),
    .group_re        (group_re),
    .group_im        (group_im),
    .profile_antenna (profile_antenna),
    .profile_symbol  (profile_symbol),
    .profile_shift   (profile_shift),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .position_valid  (position_valid),
    .position_number (position_number),
    .profile_done    (profile_done),
    .done_antenna    (done_antenna),
    .done_symbol     (done_symbol),
    .tap_saturated   (tap_saturated)
  );

  // BUFFERS
  logic        fill_enable [2];
  logic [7:0]  fill_address;
  logic [63:0] fill_data;
  logic [63:0] buffer_read_data [2];
  logic        read_from;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    sram_256x64 u_buffer (
      .clk        (clk),
      .enable     (fill_enable[index] | (read_enable & read_buffer == index)),
      .write      (fill_enable[index]),
      .address    (fill_enable[index] ? fill_address : read_address),
      .write_data (fill_data),
      .read_data  (buffer_read_data[index])
    );
  end

  always @(posedge clk)
    read_from <= read_buffer;

  assign read_data = buffer_read_data[read_from];

  // REFERENCE
  int quarter [129];

  function automatic int round_half_even(input real value);
    real low;
    low = $floor(value);
    if (value - low > 0.5)
      return int'(low) + 1;
    if (value - low < 0.5)
      return int'(low);
    return (int'(low) % 2 == 0) ? int'(low) : int'(low) + 1;
  endfunction

  function automatic int sine(input int m);
    int i;
    i = m % 128;
    case ((m / 128) % 4)
      0: return quarter[i];
      1: return quarter[128-i];
      2: return -quarter[i];
      default: return -quarter[128-i];
    endcase
  endfunction

  function automatic longint narrow(input longint value, input int shift);
    longint quotient;
    longint remainder;
    if (shift > 0) begin
      quotient  = value >>> shift;
      remainder = value - (quotient <<< shift);
      if (remainder > (longint'(1) <<< (shift - 1)) ||
          (remainder == (longint'(1) <<< (shift - 1)) && quotient[0]))
        quotient++;
    end else
      quotient = value;
    if (quotient > 32767)
      return 32767;
    if (quotient < -32768)
      return -32768;
    return quotient;
  endfunction

  // BLOCKS
  logic [63:0] block_words [BLOCKS][256];
  longint      block_re    [BLOCKS][64];
  longint      block_im    [BLOCKS][64];
  int          block_antenna_of [BLOCKS];
  int          block_symbol_of  [BLOCKS];
  int          block_shift_of   [BLOCKS];
  int          symbol_count [4];

  task automatic make_block(input int id, input int antenna);
    int mode;
    mode = $urandom % 4;
    for (int word = 0; word < 256; word++)
      for (int half = 0; half < 2; half++) begin
        logic [15:0] value_i;
        logic [15:0] value_q;
        case (mode)
          0: begin value_i = 16'h8000; value_q = 16'h8000; end
          1: begin value_i = ($urandom % 2) ? 16'h8000 : 16'h7fff; value_q = ($urandom % 2) ? 16'h8000 : 16'h7fff; end
          default: begin value_i = $urandom; value_q = $urandom; end
        endcase
        block_words[id][word][half*32 +: 32] = {value_i, value_q};
      end
    for (int k = 0; k < 64; k++) begin
      block_re[id][k] = 0;
      block_im[id][k] = 0;
      for (int n = 0; n < 512; n++) begin
        longint a;
        longint b;
        longint c;
        longint d;
        a = $signed(block_words[id][n / 2][(n % 2) * 32 + 16 +: 16]);
        b = $signed(block_words[id][n / 2][(n % 2) * 32 +: 16]);
        c = sine((n * k % 512 + 128) % 512);
        d = -sine(n * k % 512);
        block_re[id][k] += a * c - b * d;
        block_im[id][k] += a * d + b * c;
      end
    end
    block_antenna_of[id] = antenna;
    block_symbol_of[id]  = symbol_count[antenna];
    symbol_count[antenna] = (symbol_count[antenna] + 1) % 64;
  endtask

  // INGEST MODEL
  typedef enum {FREE, FULL, RUNNING} buffer_state_t;
  buffer_state_t state [2];
  int            buffer_block [2];
  int            fill_pointer;
  int            take_pointer;
  int            release_pointer;
  int            blocks_filled;
  bit            streaming;
  int            profile_queue [$];

  assign block_valid   = state[take_pointer] == FULL;
  assign block_buffer  = 1'(take_pointer);
  assign block_antenna = 2'(block_antenna_of[buffer_block[take_pointer]]);
  assign block_symbol  = 6'(block_symbol_of[buffer_block[take_pointer]]);
  assign tap_shift     = 5'(block_shift_of[buffer_block[take_pointer]]);

  task automatic fill_buffer();
    int index;
    int id;
    index = fill_pointer;
    id    = blocks_filled;
    make_block(id, streaming ? id % 4 : $urandom % 4);
    block_shift_of[id] = (id % 5 == 0) ? 0 : (id % 5 == 1) ? 31 : 14 + $urandom % 8;
    for (int word = 0; word < 256; word++) begin
      fill_enable[index] <= 1'b1;
      fill_address       <= 8'(word);
      fill_data          <= block_words[id][word];
      @(posedge clk);
    end
    fill_enable[index]  <= 1'b0;
    buffer_block[index] <= id;
    state[index]        <= FULL;
    fill_pointer        = 1 - fill_pointer;
    blocks_filled++;
  endtask

  // The model's state feeds the design's inputs, so it changes only by nonblocking assignments.
  always @(posedge clk) begin
    if (block_take) begin
      if (!block_valid) begin
        failed++;
        $error("L=%0d: block taken with none waiting", LANES);
      end
      profile_queue.push_back(buffer_block[take_pointer]);
      state[take_pointer] <= RUNNING;
      take_pointer        <= 1 - take_pointer;
    end
    if (buffer_release) begin
      if (state[release_pointer] != RUNNING) begin
        failed++;
        $error("L=%0d: release of a buffer not in transform", LANES);
      end
      state[release_pointer] <= FREE;
      release_pointer        <= 1 - release_pointer;
    end
    if (read_enable && state[read_buffer] != RUNNING) begin
      failed++;
      $error("L=%0d: read of buffer %0d outside its transform", LANES, read_buffer);
    end
  end

  // POST-PROCESSING MODEL
  // Holds its antenna for a random time after each profile and reads the bank meanwhile.
  int hold_cycles;

  always @(posedge clk)
    if (rst) begin
      hold        <= 1'b0;
      hold_cycles = 0;
    end else if (profile_done) begin
      hold         <= 1'b1;
      hold_antenna <= done_antenna;
      hold_cycles  = streaming ? 200 + $urandom % 800 : 1 + $urandom % 1024;
    end else if (hold_cycles > 1)
      hold_cycles--;
    else if (hold) begin
      hold        <= 1'b0;
      hold_cycles = 0;
    end

  always @(posedge clk)
    if (hold && bank_write[hold_antenna]) begin
      failed++;
      $error("L=%0d: bank %0d written during its post-processing", LANES, hold_antenna);
    end

  // GROUP RESULTS
  int current_block;
  int last_group_time;
  int group_count;
  int cycle;

  always @(posedge clk)
    cycle++;

  always @(negedge clk)
    if (group_valid) begin
      if (group_index == 0)
        current_block = profile_queue.pop_front();
      if (group_index != group_count % GROUPS ||
          profile_antenna != block_antenna_of[current_block] || profile_symbol != block_symbol_of[current_block] ||
          profile_shift != block_shift_of[current_block]) begin
        failed++;
        $error("L=%0d: group %0d tagged %0d antenna %0d symbol %0d shift %0d", LANES, group_count,
               group_index, profile_antenna, profile_symbol, profile_shift);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        k = group_index * LANES + lane;
        if (k < 64) begin
          if (group_re[lane*40 +: 40] === 40'(block_re[current_block][k]) &&
              group_im[lane*40 +: 40] === 40'(block_im[current_block][k]))
            passed++;
          else begin
            failed++;
            if (failed < 10)
              $error("L=%0d: tap %0d of block %0d is %h %h, expected %h %h", LANES, k, current_block,
                     group_re[lane*40 +: 40], group_im[lane*40 +: 40],
                     40'(block_re[current_block][k]), 40'(block_im[current_block][k]));
          end
        end
      end

      // Groups follow each other every 512 cycles while blocks stream.
      if (streaming && group_count > 0 && cycle - last_group_time != 512) begin
        failed++;
        $error("L=%0d: group %0d came %0d cycles after the one before", LANES, group_count,
               cycle - last_group_time);
      end
      last_group_time = cycle;
      group_count++;
    end

  // BANKS
  logic [63:0] bank [4][256];
  int          word_writes [4][8][32];
  int          profiles_done;
  int          saturated_taps;

  always @(posedge clk)
    if (tap_saturated)
      saturated_taps++;

  always @(posedge clk)
    for (int antenna = 0; antenna < 4; antenna++)
      if (bank_write[antenna]) begin
        if (bank_write != 4'(1 << antenna)) begin
          failed++;
          $error("L=%0d: bank write enables %b", LANES, bank_write);
        end
        bank[antenna][bank_address] = bank_data;
        word_writes[antenna][bank_address[7:5]][bank_address[4:0]]++;
      end

  always @(negedge clk)
    if (profile_done) begin
      int id;
      int position;
      id = -1;
      for (int candidate = 0; candidate < blocks_filled; candidate++)
        if (block_antenna_of[candidate] == done_antenna && block_symbol_of[candidate] == done_symbol)
          id = candidate;
      position = done_symbol[2:0];
      if (id < 0 || !position_valid[done_antenna * 8 + position] ||
          position_number[(done_antenna * 8 + position) * 6 +: 6] != done_symbol) begin
        failed++;
        $error("L=%0d: profile done for antenna %0d symbol %0d without its position", LANES, done_antenna, done_symbol);
      end else begin
        for (int word = 0; word < 32; word++) begin
          logic [63:0] expected;
          expected = {16'(narrow(block_re[id][2*word+1], block_shift_of[id])),
                      16'(narrow(block_im[id][2*word+1], block_shift_of[id])),
                      16'(narrow(block_re[id][2*word], block_shift_of[id])),
                      16'(narrow(block_im[id][2*word], block_shift_of[id]))};
          if (word_writes[done_antenna][position][word] != 1) begin
            failed++;
            $error("L=%0d: word %0d of a profile written %0d times", LANES, word,
                   word_writes[done_antenna][position][word]);
          end else if (bank[done_antenna][{3'(position), 5'(word)}] !== expected) begin
            failed++;
            $error("L=%0d: word %0d of block %0d is %h, expected %h", LANES, word, id,
                   bank[done_antenna][{3'(position), 5'(word)}], expected);
          end else
            passed++;
          word_writes[done_antenna][position][word] = 0;
        end
      end
      profiles_done++;
    end

  // SEQUENCE
  initial begin
    done         = 1'b0;
    passed       = 0;
    failed       = 0;
    cycle        = 0;
    group_count  = 0;
    fill_enable[0] = 1'b0;
    fill_enable[1] = 1'b0;
    for (int i = 0; i <= 128; i++)
      quarter[i] = round_half_even(2047.0 * $sin(2.0 * 3.14159265358979323846 * i / 512.0));
    for (int antenna = 0; antenna < 4; antenna++)
      symbol_count[antenna] = $urandom % 64;
    state[0] = FREE;
    state[1] = FREE;
    fill_pointer    = 0;
    take_pointer    = 0;
    release_pointer = 0;
    blocks_filled   = 0;
    streaming       = 1'b1;
    buffer_block[0] = 0;
    buffer_block[1] = 0;
    wait (!rst);
    @(posedge clk);

    // STREAM, ANTENNAS IN TURN
    // Both buffers are kept full, so groups and blocks must follow each other without a gap.
    while (blocks_filled < BLOCKS / 2) begin
      wait (state[fill_pointer] == FREE);
      @(posedge clk);
      fill_buffer();
    end
    wait (profiles_done == BLOCKS / 2);
    repeat (1100) @(posedge clk);

    // RANDOM ANTENNAS AND DELAYS
    streaming = 1'b0;
    while (blocks_filled < BLOCKS) begin
      wait (state[fill_pointer] == FREE);
      repeat ($urandom % 3000) @(posedge clk);
      fill_buffer();
    end
    wait (profiles_done == BLOCKS);
    repeat (20) @(posedge clk);

    if (group_count != BLOCKS * GROUPS) begin
      failed++;
      $error("L=%0d: %0d groups for %0d blocks", LANES, group_count, BLOCKS);
    end
    if (lanes_busy) begin
      failed++;
      $error("L=%0d: lanes still busy when idle", LANES);
    end
    $display("L=%0d: %0d taps and words checked, %0d saturated taps", LANES, passed, saturated_taps);
    done = 1'b1;
  end

endmodule
