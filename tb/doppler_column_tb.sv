`timescale 1ns/1ps

module doppler_column_tb;

  // CONSTANTS
  localparam int  COPIES = 8;
  localparam int  LANES = 6;                          // design default
  localparam int  GROUPS_PER_PROFILE = (64 + LANES - 1) / LANES;
  localparam real GROUP_CYCLES_LIMIT = 520.0;
  localparam real PCLK_NS = 4.0;
  localparam real PCLK_SKEW_NS = 1.0;
  localparam real RESET_NS = 32.0;                    // shortest legal reset, 8 pclk cycles
  localparam int  RESET_CYCLES = 34;                  // the same in clk cycles
  localparam int  STIMULUS_DEPTH = 16384;
  localparam int  EXPECTED_DEPTH = 1024;
  localparam int  APB_TIMEOUT = 64;
  localparam int  ERROR_LIMIT = 20;
  localparam int  STREAMS = 5;
  localparam int  STROBE_DEPTH = 64;

  localparam logic [7:0] KIND_BEAT = 8'h01;
  localparam logic [7:0] KIND_SLOT = 8'h02;
  localparam logic [7:0] KIND_WRITE = 8'h03;
  localparam logic [7:0] KIND_READ = 8'h04;
  localparam logic [7:0] KIND_TREADY = 8'h05;
  localparam logic [7:0] KIND_END = 8'h06;
  localparam logic [7:0] KIND_RESET = 8'h07;
  localparam logic [7:0] KIND_OUT = 8'h01;
  localparam logic [7:0] KIND_FLUSH = 8'h02;
  localparam logic [7:0] KIND_FIGURE = 8'h03;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TAP_SHIFT = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_CLUSTER_CONFIG = 12'h00C;
  localparam logic [11:0] ADDRESS_SPACING = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_INGEST_ERRORS = 12'h01C;
  localparam logic [11:0] ADDRESS_TRACK_LIVE = 12'h020;
  localparam logic [11:0] ADDRESS_POSITION_VALID = 12'h028;
  localparam logic [11:0] ADDRESS_PROFILE_COUNT = 12'h02C;

  localparam logic [COPIES-1:0] ALL_COPIES = '1;

  // bridge state seen at a pclk edge
  localparam int OUT_OF_RESET = 0;
  localparam int UNSURE = 1;
  localparam int IN_RESET = 2;

  // outcome of one APB transfer in one copy
  localparam int NORMAL = 0;
  localparam int ABORTED = 1;
  localparam int OVERLAPPED = 2;

  // what the east monitor does with a beat
  localparam int BEATS_CHECKED = 0;
  localparam int BEATS_FREE = 1;
  localparam int BEATS_FORBIDDEN = 2;

  // random streams of each copy
  localparam int STREAM_MAIN = 0;
  localparam int STREAM_BEATS = 1;
  localparam int STREAM_READY = 2;
  localparam int STREAM_APB = 3;
  localparam int STREAM_SLOT = 4;

  // COLUMN PORTS
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 pclk = 1'b0;
  logic                 presetn = 1'b0;
  logic [COPIES*64-1:0] s_axis_tdata = '0;
  logic [COPIES*8-1:0]  s_axis_tuser = '0;
  logic [COPIES-1:0]    s_axis_tlast = '0;
  logic [COPIES-1:0]    s_axis_tvalid = '0;
  wire  [COPIES-1:0]    s_axis_tready;
  logic [11:0]          apb_paddr = '0;
  logic [COPIES-1:0]    apb_psel = '0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [31:0]          apb_pwdata = '0;
  wire  [COPIES*32-1:0] apb_prdata;
  wire  [COPIES-1:0]    apb_pready;
  wire  [COPIES-1:0]    apb_pslverr;
  logic [COPIES-1:0]    scan_en = '0;
  logic [COPIES-1:0]    test_mode = '0;
  logic [COPIES*8-1:0]  scan_in = '0;
  wire  [COPIES*8-1:0]  scan_out;
  wire  [COPIES*48-1:0] m_axis_tdata;
  wire  [COPIES*8-1:0]  m_axis_tuser;
  wire  [COPIES-1:0]    m_axis_tlast;
  wire  [COPIES-1:0]    m_axis_tvalid;
  logic [COPIES-1:0]    m_axis_tready = '0;
  logic [23:0]          slot_in = '0;
  wire  [23:0]          slot_out;

  doppler_column dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .slot_in      (slot_in),
    .slot_out     (slot_out)
  );

  // RUN STATE
  string       test_name = "";
  int          seed = 1;
  int          errors = 0;
  bit          judging = 1'b0;
  bit          run_over = 1'b0;
  logic [31:0] random_state [COPIES][STREAMS];

  real clk_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;
  real clk_skew_ns = 0.235;
  real ready_skew_ns = 0.352;
  real pclk_offset_ns = 1.337;
  bit  clocks_set = 1'b0;

  int cycle = -1000000;                               // latest rising clk edge, 0 after the start-up reset
  int pclk_edge = 0;
  int rst_low_edges = 0;                              // clk edges while rst_n is low
  int rst_high_edges = 0;
  int rst_low_pclk_edges = 0;                         // the same counted on pclk
  int rst_high_pclk_edges = 0;
  int presetn_low_edges = 0;
  int presetn_high_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] draw(int copy, int stream);
    logic [31:0] x;
    x = random_state[copy][stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[copy][stream] = x;
    return x;
  endfunction

  function automatic int below(int copy, int stream, int limit);
    return int'(draw(copy, stream) % limit);
  endfunction

  task automatic end_run();
    run_over = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  initial begin
    int period_ps;
    wait (clocks_set);
    period_ps = $rtoi(clk_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    clk_skew_ns = (period_ps / 4) / 1000.0;
    ready_skew_ns = (period_ps * 3 / 8) / 1000.0;
    forever begin
      #(clk_low_ns);
      cycle = cycle + 1;
      if (rst_n) begin
        rst_high_edges = rst_high_edges + 1;
        rst_low_edges = 0;
      end else begin
        rst_low_edges = rst_low_edges + 1;
        rst_high_edges = 0;
      end
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_set);
    #(pclk_offset_ns);
    forever begin
      pclk_edge = pclk_edge + 1;
      if (rst_n) begin
        rst_high_pclk_edges = rst_high_pclk_edges + 1;
        rst_low_pclk_edges = 0;
      end else begin
        rst_low_pclk_edges = rst_low_pclk_edges + 1;
        rst_high_pclk_edges = 0;
      end
      if (presetn) begin
        presetn_high_edges = presetn_high_edges + 1;
        presetn_low_edges = 0;
      end else begin
        presetn_low_edges = presetn_low_edges + 1;
        presetn_high_edges = 0;
      end
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  task automatic clk_step();
    @(posedge clk);
    #(clk_skew_ns);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(PCLK_SKEW_NS);
  endtask

  // State of a copy's bridge at the current pclk edge, from the pins and the
  // synchronizer depths of the specification. Between the certain states the
  // bench accepts either answer. In test mode both resets reach the bridge
  // straight from the pins.
  function automatic int bridge_state(int copy);
    int own;
    int copied;
    bit direct;
    direct = test_mode[copy];
    if (!presetn)
      own = (presetn_low_edges >= 2) ? IN_RESET : UNSURE;
    else
      own = (presetn_high_edges <= (direct ? 1 : 2)) ? IN_RESET : OUT_OF_RESET;
    if (!rst_n)
      copied = (rst_low_pclk_edges >= (direct ? 2 : 4)) ? IN_RESET : UNSURE;
    else if (rst_high_pclk_edges <= (direct ? 1 : 2))
      copied = IN_RESET;
    else
      copied = (rst_high_pclk_edges == 3 && !direct) ? UNSURE : OUT_OF_RESET;
    if (own == IN_RESET || copied == IN_RESET)
      return IN_RESET;
    if (own == UNSURE || copied == UNSURE)
      return UNSURE;
    return OUT_OF_RESET;
  endfunction

  // REGISTER MAP
  function automatic bit mapped(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return word <= 11 || (word >= 16 && word <= 47);
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address[11:2])
      10'd0:   return 32'h4450_4531;
      10'd1:   return 32'd20;
      10'd2:   return 32'h0010_0000;
      10'd3:   return 32'h0000_0302;
      10'd4:   return 32'd4;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(logic [11:0] address);
    case (address[11:2])
      10'd1:   return 32'h0000_001F;
      10'd2:   return 32'hFFFF_FFFF;
      10'd3:   return 32'h0000_3F07;
      10'd4:   return 32'h0000_000F;
      default: return 32'd0;
    endcase
  endfunction

  // APB MASTER
  logic [31:0] apb_read_data [COPIES];
  logic        apb_error [COPIES];
  int          apb_outcome [COPIES];
  int          apb_end_edge [COPIES];
  int          apb_setup_edge;
  realtime     apb_setup_time;

  // Call at a pclk drive point. The selected copies share the address and
  // data, and each drops out of the access when its own pready has been
  // seen, because the bridge would take a psel held past pready as a new
  // access. Every response is held to the rules of the reset table.
  task automatic apb_transfer(input logic [COPIES-1:0] select, input bit write,
                              input logic [11:0] address, input logic [31:0] data);
    logic [COPIES-1:0] waiting;
    bit                clean [COPIES];
    int                state;
    int                waits;
    apb_psel = select;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : draw(0, STREAM_APB);
    @(posedge pclk);
    apb_setup_edge = pclk_edge;
    apb_setup_time = $realtime;
    for (int copy = 0; copy < COPIES; copy++)
      clean[copy] = (bridge_state(copy) == OUT_OF_RESET);
    #(PCLK_SKEW_NS);
    apb_penable = 1'b1;
    waiting = select;
    waits = 0;
    while (waiting != '0) begin
      @(posedge pclk);
      for (int copy = 0; copy < COPIES; copy++) begin
        if (!waiting[copy])
          continue;
        state = bridge_state(copy);
        if (state != OUT_OF_RESET)
          clean[copy] = 1'b0;
        if (apb_pready[copy] === 1'b1) begin
          waiting[copy] = 1'b0;
          apb_end_edge[copy] = pclk_edge;
          apb_read_data[copy] = apb_prdata[copy*32 +: 32];
          apb_error[copy] = apb_pslverr[copy];
          judge_response(copy, write, address, state, clean[copy]);
        end else if (state == IN_RESET) begin
          fail($sformatf("u_carrier_%0d: APB %s of 0x%03h still waits while the bridge is in reset",
                         copy, write ? "write" : "read", address));
        end
      end
      waits++;
      if (waiting != '0 && waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h has no pready after %0d cycles from copies %b",
                       write ? "write" : "read", address, waits, waiting));
        for (int copy = 0; copy < COPIES; copy++)
          if (waiting[copy]) begin
            apb_outcome[copy] = OVERLAPPED;
            apb_error[copy] = 1'b1;
            apb_read_data[copy] = 'x;
          end
        waiting = '0;
      end
      #(PCLK_SKEW_NS);
      apb_psel = waiting;
    end
    apb_penable = 1'b0;
  endtask

  function automatic void judge_response(int copy, bit write, logic [11:0] address, int state, bit clean);
    string what;
    what = $sformatf("u_carrier_%0d: APB %s of 0x%03h", copy, write ? "write" : "read", address);
    if (state == IN_RESET) begin
      apb_outcome[copy] = ABORTED;
      if (apb_error[copy] !== 1'b1 || apb_read_data[copy] !== 32'd0)
        fail($sformatf("%s during reset ended with pslverr %b, prdata %h, not 1 and 0",
                       what, apb_error[copy], apb_read_data[copy]));
    end else if (clean) begin
      apb_outcome[copy] = NORMAL;
      if (apb_error[copy] !== !mapped(address))
        fail($sformatf("%s ended with pslverr %b", what, apb_error[copy]));
      else if (!write && !apb_error[copy] && $isunknown(apb_read_data[copy]))
        fail($sformatf("%s returned %h", what, apb_read_data[copy]));
      else if (!write && apb_error[copy] && apb_read_data[copy] !== 32'd0)
        fail($sformatf("%s, which is unlisted, returned %h, not 0", what, apb_read_data[copy]));
    end else begin
      apb_outcome[copy] = OVERLAPPED;
      if ($isunknown(apb_error[copy]))
        fail($sformatf("%s near a reset ended with pslverr %b", what, apb_error[copy]));
      else if (apb_error[copy] && mapped(address) && apb_read_data[copy] !== 32'd0)
        fail($sformatf("%s refused near a reset returned prdata %h, not 0", what, apb_read_data[copy]));
    end
  endfunction

  function automatic bit all_normal(logic [COPIES-1:0] select);
    for (int copy = 0; copy < COPIES; copy++)
      if (select[copy] && apb_outcome[copy] != NORMAL)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_aborted(logic [COPIES-1:0] select);
    for (int copy = 0; copy < COPIES; copy++)
      if (select[copy] && apb_outcome[copy] != ABORTED)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_bridge_ready();
    while (!(presetn && rst_n && presetn_high_edges >= 3 && rst_high_pclk_edges >= 4))
      pclk_step();
  endtask

  task automatic apb_write_checked(input logic [COPIES-1:0] select, input logic [11:0] address, input logic [31:0] data);
    apb_transfer(select, 1'b1, address, data);
    if (!all_normal(select))
      fail($sformatf("APB write of 0x%03h was meant to be clear of resets", address));
  endtask

  task automatic apb_read_expect(input logic [COPIES-1:0] select, input logic [11:0] address,
                                 input logic [31:0] expected, input string what);
    apb_transfer(select, 1'b0, address, 32'd0);
    for (int copy = 0; copy < COPIES; copy++)
      if (!select[copy])
        continue;
      else if (apb_outcome[copy] != NORMAL)
        fail($sformatf("u_carrier_%0d: APB read of 0x%03h (%s) was meant to be clear of resets", copy, address, what));
      else if (apb_read_data[copy] !== expected)
        fail($sformatf("u_carrier_%0d, %s: 0x%03h reads %h, expected %h", copy, what, address, apb_read_data[copy], expected));
  endtask

  // EAST AND WEST MONITORS
  logic [COPIES-1:0] playing = ALL_COPIES;            // copies that take part in the run
  int                beat_policy = BEATS_CHECKED;
  int                beats_received [COPIES];
  int                expected_next [COPIES];
  logic [23:0]       slot_history [COPIES+1];         // column slot_in, newest first
  int                slot_edges = 0;
  int                strobe_cycle = -1;               // at the column's slot_in
  int                beat_cycle [COPIES];
  bit                in_sweep [COPIES];
  bit                stalled_since_strobe [COPIES];
  bit                stalled_since_beat [COPIES];
  logic [COPIES-1:0] east_waiting = '0;               // beat held against a low tready at the last edge
  logic [56:0]       east_held [COPIES];

  logic [127:0] expected [0:EXPECTED_DEPTH-1];
  int           expected_count = 0;

  initial
    for (int copy = 0; copy < COPIES; copy++) begin
      beats_received[copy] = 0;
      expected_next[copy] = 0;
      beat_cycle[copy] = -1;
      in_sweep[copy] = 1'b0;
      stalled_since_strobe[copy] = 1'b1;
      stalled_since_beat[copy] = 1'b1;
      east_held[copy] = '0;
    end

  function automatic void skip_figures(int copy);
    while (expected_next[copy] < expected_count && expected[expected_next[copy]][127:120] == KIND_FIGURE)
      expected_next[copy]++;
  endfunction

  function automatic void receive_beat(int copy, logic [56:0] got);
    logic [56:0] want;
    int          next;
    beats_received[copy]++;
    if (beat_policy == BEATS_FREE)
      return;
    if (beat_policy == BEATS_FORBIDDEN || !playing[copy]) begin
      fail($sformatf("u_carrier_%0d: east beat %h with no live track", copy, got));
      return;
    end
    skip_figures(copy);
    next = expected_next[copy];
    if (next >= expected_count) begin
      fail($sformatf("u_carrier_%0d: east beat %0d (%h) is beyond the expected list", copy, beats_received[copy], got));
      return;
    end
    if (expected[next][127:120] == KIND_FLUSH) begin
      fail($sformatf("u_carrier_%0d: east beat %0d (%h) arrived where the expected list waits for a reset",
                     copy, beats_received[copy], got));
      return;
    end
    want = expected[next][56:0];
    if (got !== want)
      fail($sformatf("u_carrier_%0d: east beat %0d, expected record %0d: got tlast %b tuser %h tdata %h, expected tlast %b tuser %h tdata %h",
                     copy, beats_received[copy], next + 1, got[56], got[55:48], got[47:0], want[56], want[55:48], want[47:0]));
    expected_next[copy]++;
  endfunction

  // Beats that have not arrived when rst_n has acted are dropped up to the FLUSH record.
  function automatic void flush_expected(int copy);
    int dropped;
    dropped = 0;
    while (expected_next[copy] < expected_count && expected[expected_next[copy]][127:120] != KIND_FLUSH) begin
      if (expected[expected_next[copy]][127:120] == KIND_OUT)
        dropped++;
      expected_next[copy]++;
    end
    if (expected_next[copy] >= expected_count)
      fail($sformatf("u_carrier_%0d: rst_n was asserted but the expected list has no FLUSH record left", copy));
    else begin
      expected_next[copy]++;
      $display("NOTE cycle %0d: reset drops %0d expected beats of u_carrier_%0d", cycle, dropped, copy);
    end
  endfunction

  // Copy k sees the column's slot_in k cycles late, and the column's
  // slot_out is slot_in eight cycles late, in every bit and through resets.
  always @(posedge clk) begin
    logic [56:0] beat;
    if (judging && !run_over) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, slot_out, scan_out}))
        fail($sformatf("unknown output: s_axis_tready %b m_axis_tvalid %b slot_out %h scan_out %h",
                       s_axis_tready, m_axis_tvalid, slot_out, scan_out));
      if (slot_edges > COPIES && slot_out !== slot_history[COPIES-1])
        fail($sformatf("column slot_out is %h, expected %h from eight cycles before", slot_out, slot_history[COPIES-1]));
      if (scan_out !== '0)
        fail($sformatf("scan_out is %h outside shift", scan_out));

      // Reset reaches the ports through the synchronizer and two fan-out
      // stages, so the ports are judged from the fifth edge on.
      if (!rst_n && rst_low_edges >= 5) begin
        if (s_axis_tready !== '0)
          fail($sformatf("s_axis_tready is %b while rst_n is low", s_axis_tready));
        if (m_axis_tvalid !== '0)
          fail($sformatf("m_axis_tvalid is %b while rst_n is low", m_axis_tvalid));
      end
      if (rst_n && rst_high_edges == 7 && s_axis_tready !== '1)
        fail($sformatf("s_axis_tready is %b 6 cycles after rst_n rose", s_axis_tready));

      for (int copy = 0; copy < COPIES; copy++) begin
        beat = {m_axis_tlast[copy], m_axis_tuser[copy*8 +: 8], m_axis_tdata[copy*48 +: 48]};
        if (!rst_n && rst_low_edges == 5 && beat_policy == BEATS_CHECKED && playing[copy])
          flush_expected(copy);
        if (m_axis_tvalid[copy] === 1'b1 && $isunknown(beat))
          fail($sformatf("u_carrier_%0d: unknown east beat: tlast %b tuser %h tdata %h", copy, beat[56], beat[55:48], beat[47:0]));
        if (east_waiting[copy] && rst_n && (m_axis_tvalid[copy] !== 1'b1 || beat !== east_held[copy]))
          fail($sformatf("u_carrier_%0d: east beat %h withdrawn or changed to %h before it was accepted",
                         copy, east_held[copy], beat));
        east_waiting[copy] = rst_n && m_axis_tvalid[copy] === 1'b1 && m_axis_tready[copy] !== 1'b1;
        east_held[copy] = beat;

        // sweep pace, judged only while m_axis_tready has stayed high
        if (m_axis_tready[copy] !== 1'b1 || !rst_n) begin
          stalled_since_strobe[copy] = 1'b1;
          stalled_since_beat[copy] = 1'b1;
          if (!rst_n)
            in_sweep[copy] = 1'b0;
        end
        if (m_axis_tvalid[copy] === 1'b1 && m_axis_tready[copy] === 1'b1) begin
          if (!in_sweep[copy] && !stalled_since_strobe[copy] && cycle - (strobe_cycle + copy) > 25)
            fail($sformatf("u_carrier_%0d: first beat of a sweep came %0d cycles after the symbol strobe",
                           copy, cycle - (strobe_cycle + copy)));
          if (in_sweep[copy] && !stalled_since_beat[copy] && cycle - beat_cycle[copy] > 24)
            fail($sformatf("u_carrier_%0d: beat of a sweep came %0d cycles after the one before",
                           copy, cycle - beat_cycle[copy]));
          in_sweep[copy] = !beat[56];
          beat_cycle[copy] = cycle;
          stalled_since_beat[copy] = 1'b0;
          beat_stalled[copy] = 1'b0;
          receive_beat(copy, beat);
        end
        if (slot_history[copy][0] === 1'b1) begin
          stalled_since_strobe[copy] = 1'b0;
          in_sweep[copy] = 1'b0;
        end
      end
      if (slot_in[0] === 1'b1)
        strobe_cycle = cycle;
    end else begin
      east_waiting = '0;
    end
    for (int stage = COPIES; stage > 0; stage--)
      slot_history[stage] = slot_history[stage-1];
    slot_history[0] = slot_in;
    slot_edges++;
  end

  // APB PROTOCOL
  // pready is registered, so a bridge that keeps it high past the end of an
  // access, or answers for a neighbour, shows it here.
  always @(posedge pclk)
    if (judging && !run_over)
      for (int copy = 0; copy < COPIES; copy++) begin
        if ($isunknown(apb_pready[copy]))
          fail($sformatf("u_carrier_%0d: apb_pready is unknown", copy));
        else if (apb_pready[copy] && !(apb_psel[copy] && apb_penable))
          fail($sformatf("u_carrier_%0d: apb_pready is high outside the access phase of its own transfer", copy));
        else if (apb_pready[copy] && $isunknown(apb_pslverr[copy]))
          fail($sformatf("u_carrier_%0d: apb_pslverr is unknown at the end of an access", copy));
      end

  // CASE FILES
  logic [127:0] stimulus [0:STIMULUS_DEPTH-1];
  int           stimulus_count = 0;
  int           beat_records [0:STIMULUS_DEPTH-1];    // stimulus index of each BEAT record
  int           beat_count = 0;
  int           end_cycle = -1;
  int           cut_strobes = -1;                     // symbol strobes played by a cut run
  int           beats_left [COPIES];
  int           apb_left = 0;
  int           figure_profiles = 0;
  int           figure_cycle = -1;
  int           first_beat_cycle = -1;
  int           reads_compared = 0;
  bit           input_gaps = 1'b0;
  bit           output_backpressure = 1'b0;
  bit           long_stalls = 1'b0;
  int           stall_left [COPIES];              // cycles of a long stall still to hold
  bit           beat_stalled [COPIES];            // the beat at the port has had its stall
  int           ready_mode [COPIES];
  int           ready_next_mode = 2;
  int           ready_change_cycle = -1;

  initial
    for (int copy = 0; copy < COPIES; copy++) begin
      beats_left[copy] = 0;
      ready_mode[copy] = 2;
      stall_left[copy] = 0;
      beat_stalled[copy] = 1'b0;
    end

  // A cut run plays the first cut_strobes symbol strobes of its case and
  // ends at the next one, when the last sweep is over. Every beat carries
  // the symbol index of its strobe in tuser[3:0], and a strobe with no live
  // track sends no sweep, so the expected beats are those of the sweeps that
  // match the first strobes in turn. A wrong count fails the run on the RTL.
  task automatic load_case(string name);
    string      folder;
    int         previous_time;
    int         figures;
    int         strobes;
    int         sweeps;
    int         beats;
    int         first;
    int         last;
    bit         cut_made;
    logic [3:0] strobe_symbol [0:STROBE_DEPTH-1];
    logic [7:0] kind;
    folder = {"tests/cases/", name};
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = '0;
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    previous_time = 0;
    strobes = 0;
    cut_made = 1'b0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][127:120] != 8'h00) begin
      kind = stimulus[stimulus_count][127:120];
      if ($isunknown(stimulus[stimulus_count]) || kind > KIND_RESET)
        fail($sformatf("%s/stimulus.hex record %0d cannot be read: %h", folder, stimulus_count + 1, stimulus[stimulus_count]));
      if (int'(stimulus[stimulus_count][119:88]) < previous_time)
        fail($sformatf("%s/stimulus.hex record %0d is out of time order", folder, stimulus_count + 1));
      previous_time = int'(stimulus[stimulus_count][119:88]);
      if (kind == KIND_SLOT && stimulus[stimulus_count][0]) begin
        if (strobes == cut_strobes) begin
          stimulus[stimulus_count] = {KIND_END, 32'(previous_time), 88'd0};
          end_cycle = previous_time;
          cut_made = 1'b1;
          stimulus_count++;
          break;
        end
        if (strobes < STROBE_DEPTH)
          strobe_symbol[strobes] = stimulus[stimulus_count][5:2];
        strobes++;
      end
      if (kind == KIND_RESET && cut_strobes >= 0) begin
        fail($sformatf("%s/stimulus.hex has a reset before the cut, whose dropped beats the cut cannot count", folder));
        break;
      end
      if (kind == KIND_BEAT) begin
        beat_records[beat_count] = stimulus_count;
        beat_count++;
      end
      if (kind == KIND_WRITE || kind == KIND_READ)
        apb_left++;
      if (kind == KIND_END && end_cycle < 0)
        end_cycle = previous_time;
      stimulus_count++;
    end
    if (stimulus_count == STIMULUS_DEPTH)
      fail($sformatf("%s/stimulus.hex fills the bench's %0d records", folder, STIMULUS_DEPTH));
    if (stimulus_count == 0)
      fail($sformatf("%s/stimulus.hex holds no records", folder));
    if (cut_strobes >= STROBE_DEPTH)
      fail($sformatf("a cut after %0d strobes exceeds the bench's %0d", cut_strobes, STROBE_DEPTH));
    if (cut_strobes >= 0 && !cut_made && errors == 0)
      fail($sformatf("%s/stimulus.hex has %0d symbol strobes, too few for a cut after %0d", folder, strobes, cut_strobes));
    else if (end_cycle < 0)
      fail($sformatf("%s/stimulus.hex has no END record", folder));
    for (int copy = 0; copy < COPIES; copy++)
      beats_left[copy] = beat_count;

    figures = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][127:120] != 8'h00) begin
      kind = expected[expected_count][127:120];
      if ($isunknown(expected[expected_count]) || kind > KIND_FIGURE || expected[expected_count][119:88] != 32'd0)
        fail($sformatf("%s/expected.hex record %0d cannot be read: %h", folder, expected_count + 1, expected[expected_count]));
      if (kind == KIND_FIGURE) begin
        figures++;
        figure_profiles = int'(expected[expected_count][31:0]);
      end
      expected_count++;
    end
    if (expected_count == EXPECTED_DEPTH)
      fail($sformatf("%s/expected.hex fills the bench's %0d records", folder, EXPECTED_DEPTH));
    if (figures > 1 || (figures == 1 && figure_profiles <= 0))
      fail($sformatf("%s/expected.hex needs at most one FIGURE record with a positive count", folder));

    // sweeps of the first strobes
    if (cut_strobes >= 0 && errors == 0) begin
      sweeps = 0;
      beats = 0;
      last = 0;
      for (int strobe = 0; strobe < cut_strobes; strobe++) begin
        first = last;
        if (first >= expected_count || expected[first][127:120] != KIND_OUT || expected[first][51:48] != strobe_symbol[strobe])
          continue;
        last = first;
        while (last < expected_count && expected[last][127:120] == KIND_OUT && !expected[last][56]
               && expected[last][51:48] == strobe_symbol[strobe])
          last++;
        if (last >= expected_count || expected[last][127:120] != KIND_OUT || expected[last][51:48] != strobe_symbol[strobe])
          fail($sformatf("%s/expected.hex: the sweep from record %0d ends without tlast", folder, first + 1));
        last++;
        sweeps++;
        beats += last - first;
      end
      expected_count = last;
      figure_profiles = 0;
      $display("NOTE case %s cut before symbol strobe %0d at cycle %0d: %0d sweeps, %0d expected beats",
               name, cut_strobes + 1, end_cycle, sweeps, beats);
    end
    $display("NOTE case %s: %0d stimulus records, %0d expected records, end at cycle %0d",
             name, stimulus_count, expected_count, end_cycle);
  endtask

  // CASE PLAYER
  // The slot bus reaches copy k k cycles late, so its beats and
  // m_axis_tready are shifted by k cycles too. APB accesses and resets are
  // shared and keep the case's own times. One thread drives the west
  // streams of all copies, to keep the run short.
  task automatic drive_case_beats();
    int           position [COPIES];
    bit           offered [COPIES];
    bit           accepted [COPIES];
    logic [127:0] record;
    for (int copy = 0; copy < COPIES; copy++) begin
      position[copy] = 0;
      offered[copy] = 1'b0;
    end
    forever begin
      @(posedge clk);
      for (int copy = 0; copy < COPIES; copy++)
        accepted[copy] = offered[copy] && s_axis_tready[copy] === 1'b1;
      #(clk_skew_ns);
      for (int copy = 0; copy < COPIES; copy++) begin
        if (!playing[copy])
          continue;
        if (accepted[copy]) begin
          offered[copy] = 1'b0;
          s_axis_tvalid[copy] = 1'b0;
          position[copy]++;
          beats_left[copy]--;
          if (first_beat_cycle < 0)
            first_beat_cycle = cycle;
        end
        if (offered[copy] || position[copy] >= beat_count)
          continue;
        record = stimulus[beat_records[position[copy]]];
        if (cycle < int'(record[119:88]) + copy - 1)
          continue;
        if (input_gaps && below(copy, STREAM_BEATS, 4) == 0)
          continue;
        s_axis_tdata[copy*64 +: 64] = record[63:0];
        s_axis_tuser[copy*8 +: 8] = record[71:64];
        s_axis_tlast[copy] = record[72];
        s_axis_tvalid[copy] = 1'b1;
        offered[copy] = 1'b1;
      end
    end
  endtask

  // Sweep beats leave the rotator about 17 cycles apart, so a tready that
  // is low one cycle in three never holds a beat until the next one comes,
  // and the skid entry of axis_out stays empty. With long stalls every new
  // beat at the port first waits 40 to 71 cycles: the next beat fills the
  // skid entry and the one after waits in the rotator, also at the end of
  // each sweep. A sweep of ten beats then takes under 800 cycles, short of
  // the next strobe.
  task automatic drive_ready();
    forever begin
      @(posedge clk);
      #(ready_skew_ns);
      for (int copy = 0; copy < COPIES; copy++) begin
        if (ready_change_cycle >= 0 && cycle >= ready_change_cycle + copy)
          ready_mode[copy] = ready_next_mode;
        case (ready_mode[copy])
          0: m_axis_tready[copy] = 1'b0;
          1: m_axis_tready[copy] = 1'b1;
          default:
            if (!output_backpressure)
              m_axis_tready[copy] = 1'b1;
            else if (stall_left[copy] > 0) begin
              stall_left[copy]--;
              m_axis_tready[copy] = 1'b0;
            end else if (long_stalls && m_axis_tvalid[copy] === 1'b1 && !beat_stalled[copy]) begin
              beat_stalled[copy] = 1'b1;
              stall_left[copy] = 39 + below(copy, STREAM_READY, 32);
              m_axis_tready[copy] = 1'b0;
            end else
              m_axis_tready[copy] = below(copy, STREAM_READY, 8) < 5;
        endcase
      end
    end
  endtask

  task automatic hold_reset(logic [1:0] which, int length);
    if (which[0])
      rst_n = 1'b0;
    if (which[1])
      presetn = 1'b0;
    repeat (length)
      clk_step();
    if (which[0])
      rst_n = 1'b1;
    if (which[1])
      presetn = 1'b1;
  endtask

  task automatic print_figures();
    int  cycles;
    real group_cycles;
    cycles = figure_cycle - first_beat_cycle;
    group_cycles = real'(cycles) / real'(figure_profiles * GROUPS_PER_PROFILE);
    $display("FIGURE group_cycles %0.2f", group_cycles);
    $display("FIGURE profile_cycles %0.2f", real'(cycles) / real'(figure_profiles));
    if (group_cycles > GROUP_CYCLES_LIMIT)
      fail($sformatf("%0.2f cycles per group exceed the specification's limit of %0.0f", group_cycles, GROUP_CYCLES_LIMIT));
  endtask

  task automatic finish_case();
    int received;
    received = 0;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!playing[copy])
        continue;
      skip_figures(copy);
      if (expected_next[copy] < expected_count) begin
        if (expected[expected_next[copy]][127:120] == KIND_FLUSH)
          fail($sformatf("u_carrier_%0d: expected record %0d is a FLUSH with no rst_n reset", copy, expected_next[copy] + 1));
        else
          fail($sformatf("u_carrier_%0d: %0d of %0d expected records not reached; next expected tuser %h tdata %h",
                         copy, expected_count - expected_next[copy], expected_count,
                         expected[expected_next[copy]][55:48], expected[expected_next[copy]][47:0]));
      end
      // a cut may leave the beats of a stalled block behind
      if (beats_left[copy] > 0 && cut_strobes < 0)
        fail($sformatf("u_carrier_%0d: %0d input beats were never accepted", copy, beats_left[copy]));
    end
    if (apb_left > 0)
      fail($sformatf("%0d APB accesses were not made by the END record", apb_left));
    if (figure_profiles > 0 && figure_cycle < 0)
      fail($sformatf("PROFILE_COUNT never reached %0d", figure_profiles));
    for (int copy = COPIES - 1; copy >= 0; copy--)
      if (playing[copy])
        received = beats_received[copy];
    $display("NOTE copies %b played the case: %0d east beats received by each, %0d register reads matched in all",
             playing, received, reads_compared);
    end_run();
  endtask

  task automatic play_events();
    logic [127:0] record;
    logic [7:0]   kind;
    int           time_of;
    bit           strobe_set;
    strobe_set = 1'b0;
    for (int i = 0; i < stimulus_count; i++) begin
      record = stimulus[i];
      kind = record[127:120];
      if (kind == KIND_BEAT || kind == KIND_WRITE || kind == KIND_READ)
        continue;
      time_of = int'(record[119:88]);
      while (cycle < time_of - 1) begin
        clk_step();
        if (strobe_set) begin
          slot_in[1:0] = 2'b00;
          strobe_set = 1'b0;
        end
      end
      case (kind)
        KIND_SLOT: begin
          slot_in = record[23:0];
          strobe_set = 1'b1;
        end
        KIND_TREADY: begin
          ready_next_mode = int'(record[1:0]);
          ready_change_cycle = cycle;
        end
        KIND_RESET: begin
          fork
            automatic logic [1:0] which = record[1:0];
            automatic int length = int'(record[31:8]);
            hold_reset(which, length);
          join_none
        end
        KIND_END: begin
          // the last copy sees the case's slot bus seven cycles late
          repeat (COPIES)
            clk_step();
          finish_case();
        end
        default: ;
      endcase
    end
  endtask

  task automatic play_apb();
    logic [127:0] record;
    logic [7:0]   kind;
    logic [31:0]  mask;
    int           next;
    bit           polling;
    bit           reached;
    bit           compared;
    next = 0;
    polling = (figure_profiles > 0);
    wait_bridge_ready();
    forever begin
      while (next < stimulus_count && stimulus[next][127:120] != KIND_WRITE && stimulus[next][127:120] != KIND_READ)
        next++;
      if (next < stimulus_count && cycle >= int'(stimulus[next][119:88])) begin
        record = stimulus[next];
        kind = record[127:120];
        if (kind == KIND_WRITE) begin
          apb_transfer(playing, 1'b1, record[43:32], record[31:0]);
          if (!all_normal(playing))
            $display("NOTE cycle %0d: APB write of 0x%03h met a reset", cycle, record[43:32]);
        end else begin
          apb_transfer(playing, 1'b0, record[43:32], 32'd0);
          mask = record[75:44];
          compared = 1'b1;
          for (int copy = 0; copy < COPIES; copy++)
            if (!playing[copy])
              continue;
            else if (apb_outcome[copy] == OVERLAPPED) begin
              compared = 1'b0;
              $display("NOTE cycle %0d: APB read of 0x%03h came near a reset and is not compared in u_carrier_%0d",
                       cycle, record[43:32], copy);
            end else if ((apb_read_data[copy] & mask) !== (record[31:0] & mask)) begin
              compared = 1'b0;
              fail($sformatf("u_carrier_%0d: APB read of 0x%03h (stimulus record %0d) gave %h, expected %h under mask %h",
                             copy, record[43:32], next + 1, apb_read_data[copy], record[31:0], mask));
            end
          if (compared)
            reads_compared++;
        end
        apb_left--;
        next++;
      end else if (polling && first_beat_cycle >= 0
                   && (next >= stimulus_count || int'(stimulus[next][119:88]) - cycle > 200)) begin
        apb_transfer(playing, 1'b0, ADDRESS_PROFILE_COUNT, 32'd0);
        reached = all_normal(playing);
        for (int copy = 0; copy < COPIES; copy++)
          if (playing[copy] && apb_read_data[copy][15:0] < figure_profiles)
            reached = 1'b0;
        if (reached) begin
          figure_cycle = cycle;
          polling = 1'b0;
          print_figures();
        end
      end else if (next >= stimulus_count && !polling) begin
        break;
      end else begin
        pclk_step();
      end
    end
  endtask

  task automatic play_case(string name);
    load_case(name);
    if (errors > 0)
      end_run();
    fork
      drive_case_beats();
      play_events();
      play_apb();
    join_none
    wait (run_over);
  endtask

  // RANDOM TRAFFIC
  bit          traffic_paused = 1'b1;
  int          random_beats_accepted = 0;
  logic [31:0] shadow [0:4];

  function automatic void shadow_reset();
    for (int word = 0; word <= 4; word++)
      shadow[word] = reset_value(12'(word * 4));
  endfunction

  // Blocks are mostly good. During a pause the first beat of a new block is
  // offered while rst_n is low, so that a port that takes it is caught.
  task automatic random_beats(int copy);
    int          beat;
    int          length;
    int          symbol;
    logic [7:0]  user;
    bit          accepted;
    beat = 0;
    length = 256;
    symbol = 0;
    user = '0;
    forever begin
      if (traffic_paused) begin
        beat = 0;
        s_axis_tlast[copy] = 1'b0;
        s_axis_tvalid[copy] = !rst_n;
        clk_step();
        continue;
      end
      if (beat == 0) begin
        user = {6'(symbol), 2'(below(copy, STREAM_BEATS, 4))};
        symbol++;
        length = (below(copy, STREAM_BEATS, 8) == 0) ? 1 + below(copy, STREAM_BEATS, 300) : 256;
      end
      if (below(copy, STREAM_BEATS, 8) == 0)
        clk_step();
      s_axis_tdata[copy*64 +: 64] = {draw(copy, STREAM_BEATS), draw(copy, STREAM_BEATS)};
      s_axis_tuser[copy*8 +: 8] = user;
      s_axis_tlast[copy] = (beat == length - 1) || (beat == 255 && length > 256 && below(copy, STREAM_BEATS, 2) == 0);
      s_axis_tvalid[copy] = 1'b1;
      do begin
        @(posedge clk);
        accepted = (s_axis_tready[copy] === 1'b1);
        #(clk_skew_ns);
      end while (!accepted && !traffic_paused);
      s_axis_tvalid[copy] = 1'b0;
      if (accepted) begin
        random_beats_accepted++;
        beat = s_axis_tlast[copy] ? 0 : beat + 1;
        if (beat >= length)
          beat = 0;
      end
    end
  endtask

  // Writes go to every copy, so that one shadow serves all of them.
  task automatic random_apb();
    logic [11:0] address;
    logic [31:0] data;
    int          word;
    pclk_step();
    while (!traffic_paused) begin
      if (below(0, STREAM_APB, 10) < 4) begin
        word = 1 + below(0, STREAM_APB, 7);
        address = 12'(word * 4);
        data = draw(0, STREAM_APB);
        // keep taps above the threshold most of the time, so that tracks come alive
        if (word == 1)
          data = 32'd8 + 32'(below(0, STREAM_APB, 8));
        if (word == 2 && below(0, STREAM_APB, 4) != 0)
          data = 32'(below(0, STREAM_APB, 1 << 20));
        apb_transfer(ALL_COPIES, 1'b1, address, data);
        if (all_normal(ALL_COPIES) && word <= 4)
          shadow[word] = data & writable_bits(address);
      end else begin
        word = below(0, STREAM_APB, 48);
        if (!mapped(12'(word * 4)))
          word = below(0, STREAM_APB, 12);
        address = 12'(word * 4) | 12'(below(0, STREAM_APB, 4));
        apb_transfer(ALL_COPIES, 1'b0, address, 32'd0);
        if (word <= 4)
          for (int copy = 0; copy < COPIES; copy++)
            if (apb_outcome[copy] == NORMAL && apb_read_data[copy] !== shadow[word])
              fail($sformatf("u_carrier_%0d: register 0x%03h reads %h, last written %h", copy, address, apb_read_data[copy], shadow[word]));
      end
      repeat (below(0, STREAM_APB, 4))
        pclk_step();
    end
  endtask

  task automatic random_slots();
    int symbol;
    int slot;
    symbol = 0;
    slot = 0;
    while (!traffic_paused) begin
      repeat (150 + below(0, STREAM_SLOT, 300))
        clk_step();
      if (traffic_paused)
        break;
      slot_in[5:2] = 4'(symbol);
      slot_in[0] = 1'b1;
      slot_in[1] = (symbol == 0);
      if (symbol == 0)
        slot_in[15:6] = 10'(slot);
      clk_step();
      slot_in[1:0] = 2'b00;
      symbol = (symbol == 13) ? 0 : symbol + 1;
      if (symbol == 0)
        slot++;
    end
  endtask

  task automatic symbol_strobe(int symbol);
    slot_in[5:2] = 4'(symbol);
    slot_in[0] = 1'b1;
    clk_step();
    slot_in[1:0] = 2'b00;
  endtask

  task automatic check_reset_values(logic [COPIES-1:0] select, string what);
    logic [11:0] address;
    wait_bridge_ready();
    pclk_step();
    for (int word = 0; word < 48; word++) begin
      address = 12'(word * 4);
      if (mapped(address))
        apb_read_expect(select, address, reset_value(address), what);
    end
    shadow_reset();
  endtask

  // DIRECTED RUN: RESETS AROUND APB ACCESSES
  bit      pin_fell = 1'b0;
  realtime pin_fall_time = 0;

  task automatic pulse_pin(bit use_rst, real delay_ns);
    #(delay_ns);
    pin_fall_time = $realtime;
    pin_fell = 1'b1;
    if (use_rst)
      rst_n = 1'b0;
    else
      presetn = 1'b0;
    #(RESET_NS);
    if (use_rst)
      rst_n = 1'b1;
    else
      presetn = 1'b1;
  endtask

  function automatic bit pin_low(bit use_rst);
    return use_rst ? !rst_n : !presetn;
  endfunction

  function automatic int edges_since_fall(bit use_rst);
    return use_rst ? rst_low_pclk_edges : presetn_low_edges;
  endfunction

  // One access to every copy with a reset pulled in pclk cycle 'slot_cycle'
  // of it, then accesses during the reset, right after it and later.
  task automatic reset_during_access(bit use_rst, bit write, int slot_cycle);
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] late;
    logic [31:0] config_value;
    logic [31:0] expected_threshold [COPIES];
    logic [31:0] expected_config;
    bit          either_value [COPIES];
    bit          test_okay [COPIES];
    real         fraction;
    real         delay_ns;
    bit          test_before_reset;
    bit          request_landed;
    realtime     test_setup_time;
    string       what;

    what = $sformatf("%s in cycle %0d of an APB %s", use_rst ? "rst_n" : "presetn", slot_cycle, write ? "write" : "read");
    old_value = draw(0, STREAM_MAIN);
    written = draw(0, STREAM_MAIN) ^ 32'h5A5A_0001;
    late = ~old_value;
    config_value = draw(0, STREAM_MAIN) & 32'h0000_3F07;
    pclk_step();
    apb_write_checked(ALL_COPIES, ADDRESS_THRESHOLD, old_value);
    apb_write_checked(ALL_COPIES, ADDRESS_CLUSTER_CONFIG, config_value);

    // reset pin, kept clear of pclk edges
    fraction = 0.05 + 0.9 * (below(0, STREAM_MAIN, 1000) / 1000.0);
    if (slot_cycle == 0 && fraction < 0.3)
      fraction = fraction + 0.3;
    delay_ns = slot_cycle * PCLK_NS + fraction * PCLK_NS - PCLK_SKEW_NS;
    pin_fell = 1'b0;
    fork
      automatic bit pin = use_rst;
      automatic real wait_ns = delay_ns;
      pulse_pin(pin, wait_ns);
    join_none

    // access under test
    apb_transfer(ALL_COPIES, write, ADDRESS_THRESHOLD, written);
    test_setup_time = apb_setup_time;
    test_before_reset = pin_fell && pin_fall_time < test_setup_time;
    for (int copy = 0; copy < COPIES; copy++) begin
      test_okay[copy] = (apb_error[copy] === 1'b0);
      if (!write && test_okay[copy] && apb_read_data[copy] !== old_value)
        fail($sformatf("u_carrier_%0d, %s: read completed with OKAY but returned %h, expected %h",
                       copy, what, apb_read_data[copy], old_value));
      if (test_okay[copy] && pin_fell && edges_since_fall(use_rst) > (use_rst ? 3 : 1))
        fail($sformatf("u_carrier_%0d, %s: access completed with OKAY %0d pclk edges after the reset fell",
                       copy, what, edges_since_fall(use_rst)));
    end

    // A request raised by the first access cycle has passed the two request
    // flops and one more clk edge well before the clk copy of presetn asserts.
    while (!pin_fell)
      pclk_step();
    request_landed = write && !use_rst && pin_fall_time - test_setup_time > PCLK_NS + 5.0 * clk_ns;

    // a write during the reset must be refused and have no effect
    while (pin_low(use_rst) && edges_since_fall(use_rst) < 4)
      pclk_step();
    if (pin_low(use_rst) && edges_since_fall(use_rst) <= 5) begin
      apb_transfer(ALL_COPIES, 1'b1, ADDRESS_THRESHOLD, late);
      if (!all_aborted(ALL_COPIES))
        fail($sformatf("%s: a write during the reset was not refused in its first access cycle", what));
    end

    // first cycle after the reset
    if (use_rst)
      wait (rst_n === 1'b1);
    else
      wait (presetn === 1'b1);
    apb_transfer(ALL_COPIES, 1'b1, ADDRESS_THRESHOLD, late);
    if (!all_aborted(ALL_COPIES))
      fail($sformatf("%s: a write in the first cycle after the reset was not refused", what));

    // expected register values after the reset
    expected_config = use_rst ? reset_value(ADDRESS_CLUSTER_CONFIG) : config_value;
    for (int copy = 0; copy < COPIES; copy++) begin
      either_value[copy] = 1'b0;
      if (use_rst)
        expected_threshold[copy] = reset_value(ADDRESS_THRESHOLD);
      else if (!write || test_before_reset)
        expected_threshold[copy] = old_value;
      else if (test_okay[copy] || request_landed)
        expected_threshold[copy] = written;
      else
        either_value[copy] = 1'b1;
    end

    apb_transfer(ALL_COPIES, 1'b0, ADDRESS_CLUSTER_CONFIG, 32'd0);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!use_rst && apb_outcome[copy] != NORMAL)
        fail($sformatf("u_carrier_%0d, %s: the second access after presetn rose was not accepted", copy, what));
      if (apb_error[copy] === 1'b0 && apb_read_data[copy] !== expected_config)
        fail($sformatf("u_carrier_%0d, %s: CLUSTER_CONFIG reads %h after the reset, expected %h",
                       copy, what, apb_read_data[copy], expected_config));
    end

    apb_transfer(ALL_COPIES, 1'b0, ADDRESS_THRESHOLD, 32'd0);
    for (int copy = 0; copy < COPIES; copy++)
      if (apb_outcome[copy] != NORMAL) begin
        fail($sformatf("u_carrier_%0d, %s: the third access after the reset was not clean", copy, what));
      end else if (either_value[copy]) begin
        if (apb_read_data[copy] !== old_value && apb_read_data[copy] !== written)
          fail($sformatf("u_carrier_%0d, %s: THRESHOLD reads %h, neither the old %h nor the written %h",
                         copy, what, apb_read_data[copy], old_value, written));
        expected_threshold[copy] = apb_read_data[copy];
      end else if (apb_read_data[copy] !== expected_threshold[copy]) begin
        fail($sformatf("u_carrier_%0d, %s: THRESHOLD reads %h after the reset, expected %h",
                       copy, what, apb_read_data[copy], expected_threshold[copy]));
      end

    // nothing pending may land later
    repeat (24)
      pclk_step();
    apb_transfer(ALL_COPIES, 1'b0, ADDRESS_THRESHOLD, 32'd0);
    for (int copy = 0; copy < COPIES; copy++)
      if (apb_outcome[copy] != NORMAL || apb_read_data[copy] !== expected_threshold[copy])
        fail($sformatf("u_carrier_%0d, %s: THRESHOLD reads %h later, expected %h",
                       copy, what, apb_read_data[copy], expected_threshold[copy]));
    apb_write_checked(ALL_COPIES, ADDRESS_THRESHOLD, late);
    repeat (12)
      pclk_step();
    apb_read_expect(ALL_COPIES, ADDRESS_THRESHOLD, late, {what, ", after a new write"});
  endtask

  // The request rises at the setup edge and reaches the register file on the
  // second clk edge after it. The clk copy of presetn asserts on the second
  // clk edge after the pin, so a pin that falls half a cycle after the first
  // of those edges comes too late to stop the write.
  task automatic preset_behind_request();
    logic [31:0] old_value;
    logic [31:0] written;
    old_value = draw(0, STREAM_MAIN);
    written = ~old_value;
    wait_bridge_ready();
    pclk_step();
    apb_write_checked(ALL_COPIES, ADDRESS_THRESHOLD, old_value);

    // let the acknowledge of that write fall first
    repeat (6)
      pclk_step();
    fork
      begin
        @(posedge pclk);
        @(posedge clk);
        #(clk_ns / 2.0);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join_none
    apb_transfer(ALL_COPIES, 1'b1, ADDRESS_THRESHOLD, written);

    wait (presetn === 1'b1);
    wait_bridge_ready();
    pclk_step();
    apb_read_expect(ALL_COPIES, ADDRESS_THRESHOLD, written, "write whose request beat the clk copy of presetn");
  endtask

  // Two blocks go to each copy, so that s_axis_tready falls and rises again
  // in the cycle after the first block's buffer is released. Copy k starts
  // two cycles after copy k-1, and one shared rst_n then falls 'delay'
  // cycles after the release in copy 7. Each copy meets the reset at its
  // own point of the last tap writes, and no profile may be left behind.
  int release_cycle [COPIES];

  task automatic blocks_to_release(int copy);
    bit accepted;
    repeat (2 * copy)
      clk_step();
    for (int block = 0; block < 2; block++)
      for (int beat = 0; beat < 256; beat++) begin
        s_axis_tdata[copy*64 +: 64] = {draw(copy, STREAM_BEATS), draw(copy, STREAM_BEATS)};
        s_axis_tuser[copy*8 +: 8] = {6'(block), 2'(copy)};
        s_axis_tlast[copy] = (beat == 255);
        s_axis_tvalid[copy] = 1'b1;
        do begin
          @(posedge clk);
          accepted = (s_axis_tready[copy] === 1'b1);
          #(clk_skew_ns);
        end while (!accepted);
      end
    s_axis_tvalid[copy] = 1'b0;
    s_axis_tlast[copy] = 1'b0;
    while (s_axis_tready[copy] !== 1'b0)
      clk_step();
    while (s_axis_tready[copy] !== 1'b1)
      clk_step();
    release_cycle[copy] = cycle;
  endtask

  task automatic reset_after_release(int delay);
    for (int copy = 0; copy < COPIES; copy++) begin
      release_cycle[copy] = -1;
      fork
        automatic int lane = copy;
        blocks_to_release(lane);
      join_none
    end
    for (int copy = 0; copy < COPIES; copy++)
      wait (release_cycle[copy] >= 0);
    repeat (delay)
      clk_step();
    for (int copy = 0; copy < COPIES; copy++)
      $display("NOTE rst_n falls %0d cycles after the release in u_carrier_%0d", cycle - release_cycle[copy], copy);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      clk_step();
    rst_n = 1'b1;

    wait_bridge_ready();
    pclk_step();
    apb_read_expect(ALL_COPIES, ADDRESS_PROFILE_COUNT, 32'd0, "after rst_n across the last tap writes");
    apb_read_expect(ALL_COPIES, ADDRESS_POSITION_VALID, 32'd0, "after rst_n across the last tap writes");
  endtask

  task automatic random_round(int traffic_cycles);
    real phase_ns;
    traffic_paused = 1'b0;
    beat_policy = BEATS_FREE;
    fork
      random_apb();
      random_slots();
    join_none
    repeat (traffic_cycles)
      clk_step();

    // both resets together at a random phase
    $display("NOTE reset at cycle %0d after %0d beats in", cycle, random_beats_accepted);
    phase_ns = below(0, STREAM_MAIN, 4000) / 1000.0;
    #(phase_ns);
    traffic_paused = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    beat_policy = BEATS_FORBIDDEN;
    check_reset_values(ALL_COPIES, $sformatf("after both resets at cycle %0d", cycle));
    @(posedge clk);
    #(clk_skew_ns);
    symbol_strobe(1);
    repeat (100)
      clk_step();
  endtask

  task automatic transfer_length(bit write, output int length);
    pclk_step();
    apb_transfer(ALL_COPIES, write, ADDRESS_THRESHOLD, 32'h0010_0000);
    length = apb_end_edge[0] - apb_setup_edge;
    if (!all_normal(ALL_COPIES) || apb_error[0] !== 1'b0)
      fail("plain APB access before the reset sweep failed");
  endtask

  task automatic run_reset_apb();
    int lengths [0:1];
    output_backpressure = 1'b1;
    beat_policy = BEATS_FORBIDDEN;
    shadow_reset();
    wait_bridge_ready();
    apb_read_expect(ALL_COPIES, ADDRESS_ID, reset_value(ADDRESS_ID), "ID after start-up");
    transfer_length(1'b1, lengths[1]);
    transfer_length(1'b0, lengths[0]);
    $display("NOTE plain APB write takes %0d pclk edges after setup, read %0d", lengths[1], lengths[0]);
    for (int use_rst = 1; use_rst >= 0; use_rst--)
      for (int write = 1; write >= 0; write--)
        for (int slot_cycle = 0; slot_cycle <= lengths[write] + 1; slot_cycle++)
          reset_during_access(use_rst[0], write[0], slot_cycle);
    preset_behind_request();
    reset_after_release(1);

    for (int word = 1; word <= 4; word++)
      apb_write_checked(ALL_COPIES, 12'(word * 4), reset_value(12'(word * 4)));
    shadow_reset();
    for (int copy = 0; copy < COPIES; copy++)
      fork
        automatic int lane = copy;
        random_beats(lane);
      join_none
    random_round(1200 + below(0, STREAM_MAIN, 800));
    end_run();
  endtask

  // DIRECTED RUN: THE COLUMN ITSELF
  // Rejected blocks need no transform, so they count in their own copy only
  // and cost little.
  // A block of 'length' beats with tlast on its last one, whose tuser
  // differs from the block's own on beat 'odd_beat' alone (none for -1).
  task automatic send_block(int copy, int length, int odd_beat);
    bit         accepted;
    logic [7:0] user;
    user = {6'(copy), 2'(copy % 4)};
    for (int beat = 0; beat < length; beat++) begin
      s_axis_tdata[copy*64 +: 64] = {draw(copy, STREAM_BEATS), draw(copy, STREAM_BEATS)};
      s_axis_tuser[copy*8 +: 8] = (beat == odd_beat) ? user ^ 8'h04 : user;
      s_axis_tlast[copy] = (beat == length - 1);
      s_axis_tvalid[copy] = 1'b1;
      do begin
        @(posedge clk);
        accepted = (s_axis_tready[copy] === 1'b1);
        #(clk_skew_ns);
      end while (!accepted);
    end
    s_axis_tvalid[copy] = 1'b0;
    s_axis_tlast[copy] = 1'b0;
  endtask

  task automatic select_each_copy();
    logic [31:0] value [COPIES];
    logic [COPIES-1:0] group;

    // one copy at a time
    for (int copy = 0; copy < COPIES; copy++) begin
      value[copy] = draw(copy, STREAM_APB);
      apb_write_checked(COPIES'(1) << copy, ADDRESS_THRESHOLD, value[copy]);
    end
    for (int copy = 0; copy < COPIES; copy++)
      apb_read_expect(COPIES'(1) << copy, ADDRESS_THRESHOLD, value[copy], "own THRESHOLD written alone");

    // a write to some copies leaves the others alone
    group = 8'b1010_0110;
    apb_write_checked(group, ADDRESS_THRESHOLD, 32'h0BAD_CAFE);
    apb_transfer(ALL_COPIES, 1'b0, ADDRESS_THRESHOLD, 32'd0);
    for (int copy = 0; copy < COPIES; copy++)
      if (apb_outcome[copy] != NORMAL || apb_read_data[copy] !== (group[copy] ? 32'h0BAD_CAFE : value[copy]))
        fail($sformatf("u_carrier_%0d: THRESHOLD reads %h after a write to copies %b", copy, apb_read_data[copy], group));
    apb_read_expect(ALL_COPIES, ADDRESS_ID, reset_value(ADDRESS_ID), "ID read by all copies at once");

    // unlisted addresses, one copy at a time
    for (int copy = 0; copy < COPIES; copy++) begin
      apb_transfer(COPIES'(1) << copy, copy % 2 == 1, copy < 4 ? 12'h030 + 12'(copy * 4) : 12'h0C0 + 12'((copy - 4) * 256),
                   32'hFFFF_FFFF);
      if (apb_outcome[copy] != NORMAL)
        fail($sformatf("u_carrier_%0d: unlisted access met a reset", copy));
    end
  endtask

  task automatic run_column();
    int          walk;
    logic [31:0] expected_errors;
    beat_policy = BEATS_FORBIDDEN;
    output_backpressure = 1'b1;
    shadow_reset();

    // slot bus with random values, then a walking one and a walking zero
    fork
      begin
        repeat (300) begin
          slot_in = draw(0, STREAM_SLOT) & 24'hFF_FFFC;
          clk_step();
        end
        for (walk = 2; walk < 24; walk++) begin
          slot_in = 24'(1) << walk;
          clk_step();
          slot_in = ~(24'(1) << walk) & 24'hFF_FFFC;
          clk_step();
        end
        slot_in = '0;
      end
    join_none

    wait_bridge_ready();
    select_each_copy();

    // short blocks, copy k sending k + 1 of them
    for (int copy = 0; copy < COPIES; copy++)
      fork
        automatic int lane = copy;
        repeat (lane + 1)
          send_block(lane, 3 + lane, -1);
      join_none
    repeat (80)
      clk_step();
    pclk_step();
    for (int copy = 0; copy < COPIES; copy++) begin
      apb_read_expect(COPIES'(1) << copy, ADDRESS_INGEST_ERRORS, 32'(copy + 1), "INGEST_ERRORS after short blocks");
      apb_read_expect(COPIES'(1) << copy, ADDRESS_STATUS, 32'h0000_0002, "STATUS after short blocks");
    end

    // A tag that changes for one beat and comes back must still reject the
    // block, as must a block of 257 beats.
    for (int copy = 0; copy < COPIES; copy++)
      fork
        automatic int lane = copy;
        begin
          send_block(lane, 256, 17 + 29 * lane);
          send_block(lane, 257, -1);
        end
      join_none
    repeat (560)
      clk_step();
    pclk_step();
    for (int copy = 0; copy < COPIES; copy++)
      apb_read_expect(COPIES'(1) << copy, ADDRESS_INGEST_ERRORS, 32'(copy + 3), "INGEST_ERRORS after a one-beat tag change and a long block");

    apb_write_checked(8'b0101_0101, ADDRESS_INGEST_ERRORS, 32'd0);
    apb_transfer(ALL_COPIES, 1'b0, ADDRESS_INGEST_ERRORS, 32'd0);
    for (int copy = 0; copy < COPIES; copy++) begin
      expected_errors = (copy % 2 == 0) ? 32'd0 : 32'(copy + 3);
      if (apb_outcome[copy] != NORMAL || apb_read_data[copy] !== expected_errors)
        fail($sformatf("u_carrier_%0d: INGEST_ERRORS reads %h after clearing the even copies, expected %h",
                       copy, apb_read_data[copy], expected_errors));
    end

    // the slot bus keeps passing through every copy while both resets are
    // low, with half the copies taking them straight from the pins
    test_mode = 8'b0011_1100;
    fork
      repeat (400) begin
        slot_in = draw(0, STREAM_SLOT) & 24'hFF_FFFC;
        clk_step();
      end
    join_none
    repeat (50)
      clk_step();
    rst_n = 1'b0;
    repeat (120)
      clk_step();
    presetn = 1'b0;
    repeat (80)
      clk_step();
    rst_n = 1'b1;
    presetn = 1'b1;
    check_reset_values(ALL_COPIES, "after both resets with half the copies in test mode");
    test_mode = '0;
    repeat (20)
      clk_step();
    slot_in = '0;
    symbol_strobe(3);
    repeat (60)
      clk_step();
    end_run();
  endtask

  // START
  initial begin
    int watchdog_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("strobes=%d", cut_strobes));
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.941;

    // A one-copy run plays copy seed mod 8. Every run in the run list takes
    // its position there as its seed, so that no copy is picked by hand.
    if ($test$plusargs("one_copy"))
      playing = COPIES'(1) << (seed & (COPIES - 1));

    // odd copies in test mode, so that one run takes both reset paths, or
    // the lone copy of a one-copy run
    if ($test$plusargs("test_mode"))
      test_mode = (playing == ALL_COPIES) ? 8'hAA : playing;
    // Random m_axis_tready on every copy. Sweeps are thousands of cycles
    // apart in the cases that take it, so no sweep overruns.
    if ($test$plusargs("stall"))
      output_backpressure = 1'b1;
    if ($test$plusargs("long_stalls")) begin
      output_backpressure = 1'b1;
      long_stalls = 1'b1;
    end
    for (int copy = 0; copy < COPIES; copy++)
      for (int stream = 0; stream < STREAMS; stream++)
        random_state[copy][stream] = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B
                                     + 32'(copy) * 32'hC2B2_AE35 + 32'h2545_F491;
    if (test_name == "resets" || test_name == "reset_apb")
      pclk_offset_ns = 0.211 + below(0, STREAM_MAIN, 3571) / 1000.0;
    $display("NOTE test %s, seed %0d, copies %b, clk %0.3f ns, pclk offset %0.3f ns, test_mode %b",
             test_name, seed, playing, clk_ns, pclk_offset_ns, test_mode);
    clocks_set = 1'b1;

    case (test_name)
      "workload", "registers", "startup", "fullscale", "clusters", "ingest_errors", "resets", "low_bits": ;
      "backpressure": begin
        input_gaps = 1'b1;
        output_backpressure = 1'b1;
      end
      "reset_apb", "column": playing = ALL_COPIES;
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test_name);
        $finish;
      end
    endcase

    // start-up reset, released at a clk drive point that becomes cycle -1
    #(12 * PCLK_NS);
    presetn = 1'b1;
    @(posedge clk);
    #(clk_skew_ns);
    rst_n = 1'b1;
    cycle = -1;
    judging = 1'b1;

    fork
      drive_ready();
    join_none
    watchdog_cycles = (test_name == "column") ? 10000 : 60000;
    fork
      begin
        if (test_name != "reset_apb" && test_name != "column") begin
          wait (end_cycle >= 0);
          watchdog_cycles = end_cycle + 20000;
        end
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: the run did not end by cycle %0d", watchdog_cycles));
        end_run();
      end
    join_none

    case (test_name)
      "reset_apb": run_reset_apb();
      "column": run_column();
      default: play_case(test_name);
    endcase
  end

endmodule
