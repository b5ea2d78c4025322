// Tap narrowing, tap pairs and delay-profile bank writes.
module tap_round #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // Group results from the transform
  input  logic                  group_valid,
  input  logic [4:0]            group_index,
  input  logic [LANES*40-1:0]   group_re,
  input  logic [LANES*40-1:0]   group_im,
  input  logic [1:0]            profile_antenna,
  input  logic [5:0]            profile_symbol,
  input  logic [4:0]            profile_shift,

  // Bank writes
  output logic [3:0]            bank_write,
  output logic [7:0]            bank_address,     // {position, pair}
  output logic [63:0]           bank_data,        // {tap 2w+1, tap 2w}, each {I, Q}

  // Bank contents
  output logic [31:0]           position_valid,   // bit 8a+p
  output logic [191:0]          position_number,  // bits 6(8a+p) +: 6
  output logic                  profile_done,
  output logic [1:0]            done_antenna,
  output logic [5:0]            done_symbol,

  output logic                  tap_saturated
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // LANE WALK
  // The lanes' results are held for a whole group, so one narrowing path serves them in turn.
  logic                 walking;
  logic [LANE_BITS-1:0] lane;
  logic [6:0]           walk_base;
  logic [1:0]           walk_antenna;
  logic [5:0]           walk_symbol;
  logic [4:0]           walk_shift;

  always_ff @(posedge clk)
    if (rst)
      walking <= 1'b0;
    else if (group_valid)
      walking <= 1'b1;
    else if (lane == LANE_BITS'(LANES - 1))
      walking <= 1'b0;

  always_ff @(posedge clk)
    if (group_valid) begin
      lane         <= '0;
      walk_base    <= 7'(group_index * LANES);
      walk_antenna <= profile_antenna;
      walk_symbol  <= profile_symbol;
      walk_shift   <= profile_shift;
    end else if (walking)
      lane <= lane + 1'b1;

  // SELECT
  logic [6:0]  select_tap;
  logic [39:0] select_re;
  logic [39:0] select_im;

  assign select_tap = walk_base + 7'(lane);

  always_comb begin
    select_re = group_re[39:0];
    select_im = group_im[39:0];
    for (int index = 1; index < LANES; index++)
      if (lane == LANE_BITS'(index)) begin
        select_re = group_re[index*40 +: 40];
        select_im = group_im[index*40 +: 40];
      end
  end

  logic        stage1_valid;
  logic [5:0]  stage1_tap;
  logic [39:0] stage1_re;
  logic [39:0] stage1_im;
  logic [4:0]  stage1_shift;
  logic [1:0]  stage1_antenna;
  logic [5:0]  stage1_symbol;

  always_ff @(posedge clk)
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= walking & (select_tap < 7'd64);

  always_ff @(posedge clk) begin
    stage1_tap     <= select_tap[5:0];
    stage1_re      <= select_re;
    stage1_im      <= select_im;
    stage1_shift   <= walk_shift;
    stage1_antenna <= walk_antenna;
    stage1_symbol  <= walk_symbol;
  end

  // SHIFT
  // The bit below the kept ones (guard) and the OR of all lower bits (sticky) decide the rounding.
  // With a shift of 0 the guard is 0, so the value passes unchanged.
  function automatic logic [40:0] shift_round(input logic [39:0] value, input logic [4:0] distance);
    logic [40:0] extended;
    logic [39:0] below_guard;
    logic        sticky;
    extended    = 41'($signed({value, 1'b0}) >>> distance);
    below_guard = ((40'd1 << distance) >> 1) - 40'd1;
    sticky      = |(value & below_guard);
    return {extended[40:1], extended[0] & (sticky | extended[1])};
  endfunction

  logic        stage2_valid;
  logic [5:0]  stage2_tap;
  logic [40:0] stage2_re;      // {quotient, round up}
  logic [40:0] stage2_im;
  logic [1:0]  stage2_antenna;
  logic [5:0]  stage2_symbol;

  always_ff @(posedge clk)
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;

  always_ff @(posedge clk) begin
    stage2_tap     <= stage1_tap;
    stage2_re      <= shift_round(stage1_re, stage1_shift);
    stage2_im      <= shift_round(stage1_im, stage1_shift);
    stage2_antenna <= stage1_antenna;
    stage2_symbol  <= stage1_symbol;
  end

  // ROUND AND SATURATE
  function automatic logic [16:0] round_saturate(input logic [40:0] shifted);
    logic [39:0] sum;
    logic        high;
    logic        low;
    sum  = shifted[40:1] + {39'd0, shifted[0]};
    high = ~sum[39] & (|sum[38:15]);
    low  = sum[39] & ~(&sum[38:15]);
    return {high | low, high ? 16'h7fff : low ? 16'h8000 : sum[15:0]};
  endfunction

  logic [16:0] rounded_re;
  logic [16:0] rounded_im;

  assign rounded_re = round_saturate(stage2_re);
  assign rounded_im = round_saturate(stage2_im);

  logic        stage3_valid;
  logic [5:0]  stage3_tap;
  logic [31:0] stage3_value;   // {I, Q}
  logic [1:0]  stage3_antenna;
  logic [5:0]  stage3_symbol;

  always_ff @(posedge clk)
    if (rst) begin
      stage3_valid  <= 1'b0;
      tap_saturated <= 1'b0;
    end else begin
      stage3_valid  <= stage2_valid;
      tap_saturated <= stage2_valid & (rounded_re[16] | rounded_im[16]);
    end

  always_ff @(posedge clk) begin
    stage3_tap     <= stage2_tap;
    stage3_value   <= {rounded_re[15:0], rounded_im[15:0]};
    stage3_antenna <= stage2_antenna;
    stage3_symbol  <= stage2_symbol;
  end

  // PAIRS
  // An even tap waits in the pair register and the odd tap after it writes the word. Tap 0 is even,
  // so every profile starts a fresh pair.
  logic [31:0] pair;
  logic        write_odd;

  assign write_odd = stage3_valid & stage3_tap[0];

  always_ff @(posedge clk)
    if (stage3_valid & ~stage3_tap[0])
      pair <= stage3_value;

  always_ff @(posedge clk)
    if (rst)
      bank_write <= 4'd0;
    else
      bank_write <= write_odd ? 4'(1 << stage3_antenna) : 4'd0;

  logic [1:0] write_antenna;
  logic [5:0] write_symbol;

  always_ff @(posedge clk)
    if (write_odd) begin
      bank_address  <= {stage3_symbol[2:0], stage3_tap[5:1]};
      bank_data     <= {stage3_value, pair};
      write_antenna <= stage3_antenna;
      write_symbol  <= stage3_symbol;
    end

  // POSITIONS
  // A position is invalid from its first word of a new profile until its last word is written.
  logic       writing;
  logic [4:0] write_slot;

  assign writing    = |bank_write;
  assign write_slot = {write_antenna, bank_address[7:5]};

  always_ff @(posedge clk)
    if (rst) begin
      position_valid  <= 32'd0;
      position_number <= 192'd0;
      profile_done    <= 1'b0;
    end else begin
      profile_done <= writing & (bank_address[4:0] == 5'd31);
      if (writing & bank_address[4:0] == 5'd0)
        position_valid[write_slot] <= 1'b0;
      if (writing & bank_address[4:0] == 5'd31) begin
        position_valid[write_slot] <= 1'b1;
        // One decoded write per slot, with a constant select each. The
        // variable write_slot * 6 select became a negative-offset part-select
        // in the read netlist, which Verilator evaluates wrongly.
        for (int slot = 0; slot < 32; slot++)
          if (write_slot == 5'(slot))
            position_number[slot * 6 +: 6] <= write_symbol;
      end
    end

  always_ff @(posedge clk)
    if (writing & bank_address[4:0] == 5'd31) begin
      done_antenna <= write_antenna;
      done_symbol  <= write_symbol;
    end

endmodule
