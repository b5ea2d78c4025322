`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD_NS = 10.0;      // both clocks in shift mode
  localparam int  MAX_LENGTH = 4096;
  localparam int  ALTERNATING = 32;
  localparam int  RANDOM = 96;
  localparam int  ERROR_LIMIT = 8;       // reported mismatches per chain

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [47:0] m_axis_tdata;
  wire  [7:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire  [23:0] slot_out;

  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) pclk = !pclk;

  // Functional inputs are held, and both resets stay released so that only the shift moves
  // the flops.
  doppler dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .slot_in       (24'd0),
    .slot_out      (slot_out)
  );

  // SCHEDULE
  // Alternating bits flush every chain, a single one then walks through it between runs of
  // zeros, and a random stream of its own follows.
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int zeros_start;
  int walk_start;
  int random_start;
  int total;

  function automatic bit stimulus(int chain, int cycle);
    int unsigned state;
    if (cycle < zeros_start)
      return cycle[0] ^ chain[0];
    if (cycle < random_start)
      return cycle == walk_start;
    state = 32'h9e3779b9 * (cycle + 1) ^ 32'h85ebca6b * (chain + 1);
    state ^= state >> 15;
    state *= 32'h2c1b3c6d;
    state ^= state >> 12;
    return state[7];
  endfunction

  // SHIFT AND COMPARE
  int  failures = 0;
  int  errors [CHAINS] = '{default: 0};
  int  measured [CHAINS] = '{default: -1};
  bit  polarity_seen [CHAINS] = '{default: 0};
  bit  polarity [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d: no +length%0d or +invert%0d", chain, chain, chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    zeros_start = longest + ALTERNATING;
    walk_start = zeros_start + longest + ALTERNATING;
    random_start = walk_start + longest + ALTERNATING;
    total = random_start + RANDOM;

    // Both ends are handled at the falling edge, away from the capturing edge. Before rising
    // edge n the last flop of a chain of length L holds the bit driven for edge n - L.
    for (int cycle = 0; cycle < total + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        bit   expected;
        logic seen;

        seen = scan_out[chain];
        source = cycle - length[chain];

        // the walking one comes out where the chain really ends
        if (measured[chain] < 0 && polarity_seen[chain] && cycle > walk_start
            && cycle <= walk_start + longest + ALTERNATING && (seen ^ polarity[chain]) === 1'b1)
          measured[chain] = cycle - walk_start;

        if (source >= 0 && source < total) begin
          expected = stimulus(chain, source) ^ invert[chain];
          if (!polarity_seen[chain] && !$isunknown(seen)) begin
            polarity_seen[chain] = 1;
            polarity[chain] = seen ^ stimulus(chain, source);
          end
          if (seen !== expected) begin
            errors[chain]++;
            if (errors[chain] <= ERROR_LIMIT)
              $display("chain %0d: cycle %0d scan_out %b, expected %b (bit %0d shifted in)",
                       chain, cycle, seen, expected, source);
          end
        end
        scan_in[chain] = (cycle < total) ? stimulus(chain, cycle) : 1'b0;
      end
    end

    // VERDICT
    $display("chain  length  measured  polarity  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity_name;
      polarity_name = !polarity_seen[chain] ? "unknown" : polarity[chain] ? "inverted" : "same";
      $display("%5d  %6d  %8d  %8s  %6d", chain, length[chain], measured[chain], polarity_name,
               errors[chain]);
      if (errors[chain] > 0 || measured[chain] != length[chain]
          || !polarity_seen[chain] || polarity[chain] != invert[chain]) begin
        failures++;
        $error("chain %0d fails the shift", chain);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
