`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 0.941;
  localparam real PCLK_NS = 4.0;
  localparam real PCLK_OFFSET_NS = 1.3;     // the clocks are asynchronous
  localparam real RESET_AT_NS = 0.2;
  localparam real RESET_NS = 32.0;          // shortest legal reset, 8 pclk cycles
  localparam int  CLK_KNOWN_EDGE = 5;
  localparam int  PCLK_KNOWN_EDGE = 2;
  localparam int  IDLE_CYCLES = 400;
  localparam int  SYMBOL_CYCLES = 300;
  localparam int  PROFILE_TIMEOUT = 12000;
  localparam int  APB_TIMEOUT = 64;
  localparam int  READY_TIMEOUT = 8000;
  localparam int  REPORT_LIMIT = 4;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_TRACK_LIVE = 12'h020;
  localparam logic [11:0] ADDRESS_POSITION_VALID = 12'h028;
  localparam logic [11:0] ADDRESS_PROFILE_COUNT = 12'h02C;
  localparam logic [11:0] ADDRESS_UNLISTED = 12'hFFC;
  localparam logic [31:0] ID_VALUE = 32'h44504531;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [47:0] m_axis_tdata;
  wire  [7:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [23:0] slot_in = '0;
  wire  [23:0] slot_out;

  doppler dut (.*);

  always #(CLK_NS / 2) clk = !clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_NS / 2) pclk = !pclk;
  end

  // EDGE COUNTS
  // Edges are counted from the fall of both resets.
  bit reset_applied = 0;
  bit reset_released = 0;
  int clk_edges = 0;
  int pclk_edges = 0;
  int clk_after_release = 0;

  always @(posedge clk)
    if (reset_applied) begin
      clk_edges++;
      if (reset_released)
        clk_after_release++;
    end

  always @(posedge pclk)
    if (reset_applied)
      pclk_edges++;

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endfunction

  // X MONITOR
  typedef enum int {
    S_AXIS_TREADY, M_AXIS_TVALID, M_AXIS_TLAST, APB_PREADY, APB_PSLVERR, SCAN_OUT_CLK,
    SCAN_OUT_PCLK, APB_PRDATA, M_AXIS_BEAT, SIGNALS
  } signal_t;

  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready",
                             "apb_pslverr", "scan_out[6:0]", "scan_out[7]",
                             "apb_prdata when ready", "m_axis data when valid"};
  bit    on_pclk [SIGNALS] = '{0, 0, 0, 1, 1, 0, 1, 1, 0};
  int    x_count [SIGNALS] = '{default: 0};
  int    first_edge [SIGNALS];
  real   first_time [SIGNALS];
  int    last_edge [SIGNALS];
  int    scan_last_x [8] = '{default: -1};
  int    reset_high = 0;

  function automatic void note(signal_t signal, bit known, int edge_count);
    if (known)
      return;
    if (x_count[signal] == 0) begin
      first_edge[signal] = edge_count;
      first_time[signal] = $realtime;
    end
    x_count[signal]++;
    last_edge[signal] = edge_count;
    if (x_count[signal] <= REPORT_LIMIT)
      $display("X on %s at %.3f ns, %s edge %0d", names[signal], $realtime,
               on_pclk[signal] ? "pclk" : "clk", edge_count);
  endfunction

  function automatic void note_scan(int first, int last, int edge_count);
    for (int chain = first; chain <= last; chain++)
      if ($isunknown(scan_out[chain]))
        scan_last_x[chain] = edge_count;
  endfunction

  // Outputs are read at the falling edge of their own clock. The clk outputs must be known
  // from the fifth rising edge after rst_n falls, when s_axis_tready and m_axis_tvalid must
  // also be low. The pclk outputs must be known from the second rising pclk edge after
  // presetn falls: its synchronizer asserts at once, the first edge clears the bridge and
  // the second loads the response flops.
  always @(negedge clk)
    if (reset_applied && clk_edges >= CLK_KNOWN_EDGE) begin
      note(S_AXIS_TREADY, !$isunknown(s_axis_tready), clk_edges);
      note(M_AXIS_TVALID, !$isunknown(m_axis_tvalid), clk_edges);
      note(M_AXIS_TLAST, !$isunknown(m_axis_tlast), clk_edges);
      note(SCAN_OUT_CLK, !$isunknown(scan_out[6:0]), clk_edges);
      note_scan(0, 6, clk_edges);
      if (m_axis_tvalid === 1'b1)
        note(M_AXIS_BEAT, !$isunknown({m_axis_tdata, m_axis_tuser}), clk_edges);
      if (!rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        reset_high++;
        if (reset_high <= REPORT_LIMIT)
          $display("s_axis_tready %b, m_axis_tvalid %b at %.3f ns while rst_n is low",
                   s_axis_tready, m_axis_tvalid, $realtime);
      end
    end

  always @(negedge pclk)
    if (reset_applied && pclk_edges >= PCLK_KNOWN_EDGE) begin
      note(APB_PREADY, !$isunknown(apb_pready), pclk_edges);
      note(APB_PSLVERR, !$isunknown(apb_pslverr), pclk_edges);
      note(SCAN_OUT_PCLK, !$isunknown(scan_out[7]), pclk_edges);
      note_scan(7, 7, pclk_edges);
      if (apb_pready === 1'b1)
        note(APB_PRDATA, !$isunknown(apb_prdata), pclk_edges);
    end

  // SLOT BUS
  int symbol = 0;
  int slot = 0;

  initial begin
    @(posedge reset_released);
    forever begin
      repeat (SYMBOL_CYCLES - 1) @(negedge clk);
      slot_in = '0;
      slot_in[0] = 1'b1;
      slot_in[1] = symbol == 0;
      slot_in[5:2] = 4'(symbol);
      slot_in[15:6] = 10'(slot);
      @(negedge clk);
      slot_in[1:0] = 2'b00;
      symbol = (symbol + 1) % 14;
      if (symbol == 0)
        slot++;
    end
  end

  // EAST BEATS
  int beats = 0;

  always @(posedge clk)
    if (reset_released && m_axis_tvalid === 1'b1 && m_axis_tready)
      beats++;

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    int cycles;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      data = 'x;
      error = 1'bx;
      $display("read of 0x%03h got no apb_pready in %0d pclk cycles", address, APB_TIMEOUT);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    $display("read 0x%03h: 0x%08h, pslverr %b", address, data, error);
    check(data === expected && error === expected_error,
          $sformatf("read of 0x%03h gave 0x%08h with pslverr %b, expected 0x%08h with %b",
                    address, data, error, expected, expected_error));
  endtask

  // WEST BLOCK
  // A constant estimate puts all its power into tap 0, so one cluster opens a track on
  // antenna 0 and the next symbol strobe sends a beat.
  task automatic send_block(input logic [1:0] antenna, input logic [5:0] number);
    int waited;
    for (int beat = 0; beat < 256; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {2{16'sd16000, 16'sd0}};
      s_axis_tuser = {number, antenna};
      s_axis_tlast = beat == 255;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (s_axis_tready !== 1'b1 && waited < READY_TIMEOUT);
      if (s_axis_tready !== 1'b1) begin
        $display("beat %0d waited %0d cycles for s_axis_tready", beat, READY_TIMEOUT);
        break;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] data;
  logic        error;
  int          waited;
  real         reset_start;

  initial begin
    // Every flop and memory starts at X. The resets fall before the first clock edge,
    // because the synchronizers would otherwise release a design full of X and its own
    // assertions would fire.
    #(RESET_AT_NS);
    reset_start = $realtime;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_applied = 1;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_released = 1;
    $display("resets held low from %.3f to %.3f ns", reset_start, $realtime);

    // Idle, a few reads and one block
    repeat (IDLE_CYCLES) @(negedge clk);
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0);
    expect_read(ADDRESS_STATUS, 32'd0, 1'b0);
    expect_read(ADDRESS_POSITION_VALID, 32'd0, 1'b0);
    expect_read(ADDRESS_UNLISTED, 32'd0, 1'b1);
    send_block(2'd0, 6'd0);

    waited = 0;
    do begin
      repeat (500) @(negedge clk);
      waited += 500;
      apb_read(ADDRESS_PROFILE_COUNT, data, error);
    end while (data !== 32'd1 && waited < PROFILE_TIMEOUT);
    $display("profile count 0x%08h after %0d cycles", data, waited);
    check(data === 32'd1, $sformatf("no complete profile within %0d cycles", PROFILE_TIMEOUT));

    waited = 0;
    while (beats == 0 && waited < 4 * SYMBOL_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    apb_read(ADDRESS_TRACK_LIVE, data, error);
    $display("track_live 0x%08h, %0d east beats", data, beats);
    check(beats > 0, "no beat left the east port after the block");
    repeat (IDLE_CYCLES) @(negedge clk);

    // VERDICT
    $display("%24s  %12s  %8s  %s", "output", "known from", "X cycles", "first and last X");
    for (int signal = 0; signal < SIGNALS; signal++) begin
      string edge_name;
      edge_name = on_pclk[signal] ? "pclk" : "clk";
      if (x_count[signal] == 0)
        $display("%24s  %12s  %8d  -", names[signal],
                 $sformatf("%s edge %0d", edge_name, on_pclk[signal] ? PCLK_KNOWN_EDGE : CLK_KNOWN_EDGE), 0);
      else
        $display("%24s  %12s  %8d  %s edge %0d (%.3f ns) to %0d", names[signal],
                 $sformatf("%s edge %0d", edge_name, on_pclk[signal] ? PCLK_KNOWN_EDGE : CLK_KNOWN_EDGE),
                 x_count[signal], edge_name, first_edge[signal], first_time[signal],
                 last_edge[signal]);
      check(x_count[signal] == 0, $sformatf("%s is unknown after reset", names[signal]));
    end
    for (int chain = 0; chain < 8; chain++)
      if (scan_last_x[chain] >= 0)
        $display("scan_out[%0d] last X at %s edge %0d", chain, chain == 7 ? "pclk" : "clk",
                 scan_last_x[chain]);
    check(reset_high == 0,
          $sformatf("s_axis_tready or m_axis_tvalid not low in %0d cycles of rst_n", reset_high));
    $display("checked %0d clk cycles after the release, %0d east beats", clk_after_release, beats);
    $display("reset X check: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
