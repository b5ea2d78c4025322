// Checks tap narrowing, pairing and position bookkeeping at 3 to 6 lanes with chosen rounding cases.
module tap_round_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [3:0] done;
  int         passed [4];
  int         failed [4];

  tap_round_check #(.LANES(3)) u_lanes_3 (.clk, .rst, .done(done[0]), .passed(passed[0]), .failed(failed[0]));
  tap_round_check #(.LANES(4)) u_lanes_4 (.clk, .rst, .done(done[1]), .passed(passed[1]), .failed(failed[1]));
  tap_round_check #(.LANES(5)) u_lanes_5 (.clk, .rst, .done(done[2]), .passed(passed[2]), .failed(failed[2]));
  tap_round_check #(.LANES(6)) u_lanes_6 (.clk, .rst, .done(done[3]), .passed(passed[3]), .failed(failed[3]));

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
        repeat (200000) @(posedge clk);
        $error("watchdog: not every lane count finished");
      end
    join_any
    total_passed = 0;
    total_failed = 0;
    for (int index = 0; index < 4; index++) begin
      total_passed += passed[index];
      total_failed += failed[index] + (done[index] ? 0 : 1);
    end
    $display("tap_round: %0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0 || total_passed == 0)
      $fatal(1, "tap_round failed");
    $finish;
  end

endmodule

module tap_round_check #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int GROUPS   = (64 + LANES - 1) / LANES;
  localparam int PROFILES = 80;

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

  tap_round #(.LANES(LANES)) dut (.*);

  // REFERENCE
  function automatic longint narrow(input longint value, input int shift, output bit saturated);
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
    saturated = quotient > 32767 || quotient < -32768;
    if (quotient > 32767)
      return 32767;
    if (quotient < -32768)
      return -32768;
    return quotient;
  endfunction

  // Values near the rounding and saturation points of the shift, and anywhere in the 40-bit range.
  function automatic longint pick(input int shift);
    longint base;
    case ($urandom % 8)
      0: base = (longint'($signed(16'($urandom))) <<< shift) + ((shift > 0) ? (longint'(1) <<< (shift - 1)) : 0);
      1: base = (longint'($signed(16'($urandom))) <<< shift) + ((shift > 0) ? (longint'(1) <<< (shift - 1)) - 1 : 0);
      2: base = (longint'(32767) <<< shift) + longint'($urandom % 3) - 1 + ((shift > 0) ? (longint'(1) <<< (shift - 1)) : 0);
      3: base = (longint'(-32768) <<< shift) - longint'($urandom % 3) + 1 - ((shift > 0) ? (longint'(1) <<< (shift - 1)) : 0);
      4: base = ($urandom % 2) ? -(longint'(1) <<< 39) : (longint'(1) <<< 39) - 1;
      5: base = longint'($signed(16'($urandom)));
      default: base = {$urandom, $urandom};
    endcase
    return longint'($signed(40'(base)));
  endfunction

  // EXPECTED WORDS
  logic [63:0] expected_word [PROFILES][32];
  int          expected_saturated;
  int          profile_antenna_of [PROFILES];
  int          profile_symbol_of [PROFILES];
  int          done_count;
  int          saturated_count;
  int          write_count [4][8][32];
  int          seen_profile;

  always @(posedge clk)
    if (tap_saturated)
      saturated_count++;

  always @(posedge clk)
    for (int antenna = 0; antenna < 4; antenna++)
      if (bank_write[antenna]) begin
        int id;
        id = seen_profile;
        if (bank_write != 4'(1 << antenna) || antenna != profile_antenna_of[id] ||
            bank_address[7:5] != 3'(profile_symbol_of[id])) begin
          failed++;
          $error("L=%0d: write %b at %h for profile %0d", LANES, bank_write, bank_address, id);
        end else if (bank_data !== expected_word[id][bank_address[4:0]]) begin
          failed++;
          $error("L=%0d: word %0d of profile %0d is %h, expected %h", LANES, bank_address[4:0], id,
                 bank_data, expected_word[id][bank_address[4:0]]);
        end else
          passed++;
        write_count[antenna][bank_address[7:5]][bank_address[4:0]]++;
        if (bank_address[4:0] == 5'd0 && position_valid[antenna * 8 + bank_address[7:5]] !== 1'b1 &&
            write_count[antenna][bank_address[7:5]][0] > 1) begin
          failed++;
          $error("L=%0d: position was invalid before its next profile", LANES);
        end
      end

  // Between the first and the last word the position must read invalid.
  always @(negedge clk)
    if (seen_profile < PROFILES) begin
      int slot;
      slot = profile_antenna_of[seen_profile] * 8 + profile_symbol_of[seen_profile] % 8;
      if (write_count[slot / 8][slot % 8][0] > 0 && write_count[slot / 8][slot % 8][31] == 0 &&
          position_valid[slot] !== 1'b0) begin
        failed++;
        $error("L=%0d: position %0d valid while its profile is written", LANES, slot);
      end
    end

  always @(negedge clk)
    if (profile_done) begin
      int id;
      int slot;
      id   = seen_profile;
      slot = profile_antenna_of[id] * 8 + profile_symbol_of[id] % 8;
      if (done_antenna != profile_antenna_of[id] || done_symbol != profile_symbol_of[id] ||
          position_valid[slot] !== 1'b1 || position_number[slot * 6 +: 6] != 6'(profile_symbol_of[id])) begin
        failed++;
        $error("L=%0d: profile %0d done as antenna %0d symbol %0d", LANES, id, done_antenna, done_symbol);
      end
      for (int word = 0; word < 32; word++) begin
        if (write_count[slot / 8][slot % 8][word] != 1) begin
          failed++;
          $error("L=%0d: word %0d of profile %0d written %0d times", LANES, word, id,
                 write_count[slot / 8][slot % 8][word]);
        end
        write_count[slot / 8][slot % 8][word] = 0;
      end
      seen_profile++;
      done_count++;
    end

  // STIMULUS
  initial begin
    done               = 1'b0;
    passed             = 0;
    failed             = 0;
    done_count         = 0;
    saturated_count    = 0;
    expected_saturated = 0;
    seen_profile       = 0;
    group_valid        = 1'b0;
    wait (!rst);
    @(posedge clk);
    #0.1;

    for (int id = 0; id < PROFILES; id++) begin
      int          shift;
      logic [31:0] taps [64];
      longint      values_re [GROUPS * LANES];
      longint      values_im [GROUPS * LANES];
      shift = (id % 4 == 0) ? 0 : (id % 4 == 1) ? 31 : $urandom % 32;
      profile_antenna_of[id] = $urandom % 4;
      profile_symbol_of[id]  = $urandom % 64;
      for (int k = 0; k < GROUPS * LANES; k++) begin
        bit saturated_re;
        bit saturated_im;
        values_re[k] = pick(shift);
        values_im[k] = pick(shift);
        if (k < 64) begin
          taps[k] = {16'(narrow(values_re[k], shift, saturated_re)), 16'(narrow(values_im[k], shift, saturated_im))};
          expected_saturated += (saturated_re || saturated_im) ? 1 : 0;
        end
      end
      for (int word = 0; word < 32; word++)
        expected_word[id][word] = {taps[2*word+1], taps[2*word]};

      for (int group = 0; group < GROUPS; group++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          group_re[lane*40 +: 40] = 40'(values_re[group * LANES + lane]);
          group_im[lane*40 +: 40] = 40'(values_im[group * LANES + lane]);
        end
        group_index     = 5'(group);
        profile_antenna = 2'(profile_antenna_of[id]);
        profile_symbol  = 6'(profile_symbol_of[id]);
        profile_shift   = 5'(shift);
        group_valid     = 1'b1;
        @(posedge clk);
        #0.1;
        group_valid = 1'b0;
        repeat (LANES + 6 + $urandom % 20) @(posedge clk);
        #0.1;
        group_re = 'x;
        group_im = 'x;
      end
    end

    repeat (20) @(posedge clk);
    if (done_count != PROFILES || saturated_count != expected_saturated) begin
      failed++;
      $error("L=%0d: %0d profiles done, %0d saturated taps, expected %0d and %0d", LANES, done_count,
             saturated_count, PROFILES, expected_saturated);
    end
    done = 1'b1;
  end

endmodule
