`timescale 1ns/1ps

module doppler_tb;

  // CONSTANTS
  localparam int  LANES = 6;                          // design default
  localparam int  GROUPS_PER_PROFILE = (64 + LANES - 1) / LANES;
  localparam real GROUP_CYCLES_LIMIT = 520.0;
  localparam real PCLK_NS = 4.0;
  localparam real PCLK_SKEW_NS = 1.0;
  localparam real RESET_NS = 32.0;                    // shortest legal reset, 8 pclk cycles
  localparam int  RESET_CYCLES = 34;                  // the same in clk cycles
  localparam int  TAP_WRITE_WINDOW = 18;              // cycles from a buffer release to its profile's completion
  localparam int  STIMULUS_DEPTH = 65536;
  localparam int  EXPECTED_DEPTH = 32768;
  localparam int  APB_TIMEOUT = 64;
  localparam int  ERROR_LIMIT = 20;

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
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_CLUSTER_CONFIG = 12'h00C;
  localparam logic [11:0] ADDRESS_POSITION_VALID = 12'h028;
  localparam logic [11:0] ADDRESS_PROFILE_COUNT = 12'h02C;

  // bridge state seen at a pclk edge
  localparam int OUT_OF_RESET = 0;
  localparam int UNSURE = 1;
  localparam int IN_RESET = 2;

  // outcome of one APB transfer
  localparam int NORMAL = 0;
  localparam int ABORTED = 1;
  localparam int OVERLAPPED = 2;

  // what the east monitor does with a beat
  localparam int BEATS_CHECKED = 0;
  localparam int BEATS_FREE = 1;
  localparam int BEATS_FORBIDDEN = 2;

  // random streams
  localparam int STREAM_MAIN = 0;
  localparam int STREAM_BEATS = 1;
  localparam int STREAM_READY = 2;
  localparam int STREAM_APB = 3;
  localparam int STREAM_SLOT = 4;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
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
  logic        m_axis_tready = 1'b0;
  logic [23:0] slot_in = '0;
  wire  [23:0] slot_out;

  doppler dut (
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
  logic [31:0] random_state [0:4];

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

  function automatic logic [31:0] draw(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int below(int stream, int limit);
    return int'(draw(stream) % limit);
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

  // Returns at the drive point that precedes rising edge t.
  task automatic clk_until(int t);
    while (cycle < t - 1)
      clk_step();
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(PCLK_SKEW_NS);
  endtask

  // State of the bridge at the current pclk edge, from the pins and the
  // synchronizer depths of the specification. Between the certain states the
  // bench accepts either answer. In test mode both resets reach the bridge
  // straight from the pins.
  function automatic int bridge_state();
    int own;
    int copied;
    if (!presetn)
      own = (presetn_low_edges >= 2) ? IN_RESET : UNSURE;
    else
      own = (presetn_high_edges <= (test_mode ? 1 : 2)) ? IN_RESET : OUT_OF_RESET;
    if (!rst_n)
      copied = (rst_low_pclk_edges >= (test_mode ? 2 : 4)) ? IN_RESET : UNSURE;
    else if (rst_high_pclk_edges <= (test_mode ? 1 : 2))
      copied = IN_RESET;
    else
      copied = (rst_high_pclk_edges == 3 && !test_mode) ? UNSURE : OUT_OF_RESET;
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
  logic [31:0] apb_read_data;
  logic        apb_error;
  int          apb_outcome;
  int          apb_setup_edge;
  int          apb_end_edge;
  realtime     apb_setup_time;

  // Call at a pclk drive point. Every response is held to the rules of the
  // reset table, whatever the caller does with it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int  state;
    int  waits;
    bit  clean;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : draw(STREAM_APB);
    @(posedge pclk);
    apb_setup_edge = pclk_edge;
    apb_setup_time = $realtime;
    clean = (bridge_state() == OUT_OF_RESET);
    #(PCLK_SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      state = bridge_state();
      if (state != OUT_OF_RESET)
        clean = 1'b0;
      if (apb_pready === 1'b1)
        break;
      if (state == IN_RESET)
        fail($sformatf("APB %s of 0x%03h still waits while the bridge is in reset", write ? "write" : "read", address));
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h has no pready after %0d cycles", write ? "write" : "read", address, waits));
        break;
      end
    end
    apb_end_edge = pclk_edge;
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
    if (state == IN_RESET) begin
      apb_outcome = ABORTED;
      if (apb_error !== 1'b1 || apb_read_data !== 32'd0)
        fail($sformatf("APB %s of 0x%03h during reset ended with pslverr %b, prdata %h, not 1 and 0",
                       write ? "write" : "read", address, apb_error, apb_read_data));
    end else if (clean) begin
      apb_outcome = NORMAL;
      if (apb_error !== !mapped(address))
        fail($sformatf("APB %s of 0x%03h ended with pslverr %b", write ? "write" : "read", address, apb_error));
      else if (!write && !apb_error && $isunknown(apb_read_data))
        fail($sformatf("APB read of 0x%03h returned %h", address, apb_read_data));
      else if (!write && apb_error && apb_read_data !== 32'd0)
        fail($sformatf("APB read of unlisted 0x%03h returned %h, not 0", address, apb_read_data));
    end else begin
      apb_outcome = OVERLAPPED;
      if ($isunknown(apb_error))
        fail($sformatf("APB access of 0x%03h near a reset ended with pslverr %b", address, apb_error));
      else if (apb_error && mapped(address) && apb_read_data !== 32'd0)
        fail($sformatf("APB access of 0x%03h refused near a reset returned prdata %h, not 0", address, apb_read_data));
    end
    #(PCLK_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_bridge_ready();
    while (!(presetn && rst_n && presetn_high_edges >= 3 && rst_high_pclk_edges >= 4))
      pclk_step();
  endtask

  task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_outcome != NORMAL)
      fail($sformatf("APB write of 0x%03h was meant to be clear of resets", address));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_transfer(1'b0, address, 32'd0);
    if (apb_outcome != NORMAL)
      fail($sformatf("APB read of 0x%03h (%s) was meant to be clear of resets", address, what));
    else if (apb_read_data !== expected)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, apb_read_data, expected));
  endtask

  // EAST AND WEST MONITORS
  int          beat_policy = BEATS_CHECKED;
  int          beats_received = 0;
  logic [23:0] slot_in_sampled = '0;
  bit          slot_sampled = 1'b0;
  int          strobe_cycle = -1;
  int          beat_cycle = -1;
  bit          in_sweep = 1'b0;
  bit          stalled_since_strobe = 1'b1;
  bit          stalled_since_beat = 1'b1;

  logic [127:0] expected [0:EXPECTED_DEPTH-1];
  int           expected_count = 0;
  int           expected_next = 0;

  function automatic void skip_figures();
    while (expected_next < expected_count && expected[expected_next][127:120] == KIND_FIGURE)
      expected_next++;
  endfunction

  function automatic void receive_beat(logic [47:0] data, logic [7:0] user, logic last);
    logic [56:0] got;
    logic [56:0] want;
    got = {last, user, data};
    beats_received++;
    if (beat_policy == BEATS_FREE)
      return;
    if (beat_policy == BEATS_FORBIDDEN) begin
      fail($sformatf("east beat %h with no live track", got));
      return;
    end
    skip_figures();
    if (expected_next >= expected_count) begin
      fail($sformatf("east beat %0d (%h) is beyond the expected list", beats_received, got));
      return;
    end
    if (expected[expected_next][127:120] == KIND_FLUSH) begin
      fail($sformatf("east beat %0d (%h) arrived where the expected list waits for a reset", beats_received, got));
      return;
    end
    want = expected[expected_next][56:0];
    if (got !== want)
      fail($sformatf("east beat %0d, expected record %0d: got tlast %b tuser %h tdata %h, expected tlast %b tuser %h tdata %h",
                     beats_received, expected_next + 1, got[56], got[55:48], got[47:0], want[56], want[55:48], want[47:0]));
    expected_next++;
  endfunction

  // Beats that have not arrived when rst_n has acted are dropped up to the FLUSH record.
  function automatic void flush_expected();
    int dropped;
    dropped = 0;
    while (expected_next < expected_count && expected[expected_next][127:120] != KIND_FLUSH) begin
      if (expected[expected_next][127:120] == KIND_OUT)
        dropped++;
      expected_next++;
    end
    if (expected_next >= expected_count)
      fail("rst_n was asserted but the expected list has no FLUSH record left");
    else begin
      expected_next++;
      $display("NOTE cycle %0d: reset drops %0d expected beats", cycle, dropped);
    end
  endfunction

  always @(posedge clk) begin
    if (judging && !run_over) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, slot_out, scan_out}))
        fail($sformatf("unknown output: s_axis_tready %b m_axis_tvalid %b slot_out %h scan_out %h",
                       s_axis_tready, m_axis_tvalid, slot_out, scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
        fail($sformatf("unknown east beat: tdata %h tuser %h tlast %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      if (slot_sampled && slot_out !== slot_in_sampled)
        fail($sformatf("slot_out is %h, expected %h from the previous cycle", slot_out, slot_in_sampled));

      // Reset reaches the ports through the synchronizer and two fan-out
      // stages, so the ports are judged from the fifth edge on.
      if (!rst_n && rst_low_edges >= 5) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is high while rst_n is low");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is high while rst_n is low");
      end
      if (rst_n && rst_high_edges == 7 && s_axis_tready !== 1'b1)
        fail("s_axis_tready has not risen 6 cycles after rst_n rose");
      if (!rst_n && rst_low_edges == 5 && beat_policy == BEATS_CHECKED)
        flush_expected();

      // sweep pace, judged only while m_axis_tready has stayed high
      if (m_axis_tready !== 1'b1 || !rst_n) begin
        stalled_since_strobe = 1'b1;
        stalled_since_beat = 1'b1;
        if (!rst_n)
          in_sweep = 1'b0;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (!in_sweep && !stalled_since_strobe && cycle - strobe_cycle > 25)
          fail($sformatf("first beat of a sweep came %0d cycles after the symbol strobe", cycle - strobe_cycle));
        if (in_sweep && !stalled_since_beat && cycle - beat_cycle > 24)
          fail($sformatf("beat of a sweep came %0d cycles after the one before", cycle - beat_cycle));
        in_sweep = !m_axis_tlast;
        beat_cycle = cycle;
        stalled_since_beat = 1'b0;
        receive_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end
      if (slot_in[0] === 1'b1) begin
        strobe_cycle = cycle;
        stalled_since_strobe = 1'b0;
        in_sweep = 1'b0;
      end
    end
    slot_in_sampled = slot_in;
    slot_sampled = 1'b1;
  end

  // PROTOCOL ASSERTIONS
  east_hold: assert property (@(posedge clk) disable iff (!rst_n || !judging || run_over)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast))
    else fail("east beat withdrawn or changed before it was accepted");

  apb_ready_known: assert property (@(posedge pclk) disable iff (!judging || run_over)
      !$isunknown(apb_pready))
    else fail("apb_pready is unknown");

  apb_response_known: assert property (@(posedge pclk) disable iff (!judging || run_over)
      apb_psel && apb_penable && apb_pready |-> !$isunknown(apb_pslverr))
    else fail("apb_pslverr is unknown at the end of an access");

  // pready is registered, so a bridge that keeps it high past the end of an
  // access shows it in the setup phase of a back-to-back access.
  apb_ready_in_access: assert property (@(posedge pclk) disable iff (!judging || run_over)
      apb_pready |-> apb_psel && apb_penable)
    else fail("apb_pready is high outside the access phase of a transfer");

  apb_master_hold: assert property (@(posedge pclk) disable iff (!judging || run_over)
      apb_psel && !apb_penable |=> apb_psel && apb_penable && $stable(apb_paddr) && $stable(apb_pwrite) && $stable(apb_pwdata))
    else fail("the bench broke the APB setup phase");

  // CASE FILES
  logic [127:0] stimulus [0:STIMULUS_DEPTH-1];
  int           stimulus_count = 0;
  int           end_cycle = -1;
  int           beats_left = 0;
  int           apb_left = 0;
  int           figure_profiles = 0;
  int           figure_cycle = -1;
  int           first_beat_cycle = -1;
  int           reads_compared = 0;
  bit           input_gaps = 1'b0;
  bit           output_backpressure = 1'b0;
  int           ready_mode = 2;

  task automatic load_case(string name);
    string   folder;
    string   root;
    int      previous_time;
    int      figures;
    logic [7:0] kind;
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    folder = {root, "/", name};
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = '0;
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    previous_time = 0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][127:120] != 8'h00) begin
      kind = stimulus[stimulus_count][127:120];
      if ($isunknown(stimulus[stimulus_count]) || kind > KIND_RESET)
        fail($sformatf("%s/stimulus.hex record %0d cannot be read: %h", folder, stimulus_count + 1, stimulus[stimulus_count]));
      if (int'(stimulus[stimulus_count][119:88]) < previous_time)
        fail($sformatf("%s/stimulus.hex record %0d is out of time order", folder, stimulus_count + 1));
      previous_time = int'(stimulus[stimulus_count][119:88]);
      if (kind == KIND_BEAT)
        beats_left++;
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
    if (end_cycle < 0)
      fail($sformatf("%s/stimulus.hex has no END record", folder));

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
    $display("NOTE case %s: %0d stimulus records, %0d expected records, end at cycle %0d",
             name, stimulus_count, expected_count, end_cycle);
  endtask

  // CASE PLAYER
  task automatic play_beats();
    logic [127:0] record;
    bit accepted;
    for (int i = 0; i < stimulus_count; i++) begin
      record = stimulus[i];
      if (record[127:120] != KIND_BEAT)
        continue;
      clk_until(int'(record[119:88]));
      if (input_gaps)
        while (below(STREAM_BEATS, 4) == 0)
          clk_step();
      s_axis_tdata = record[63:0];
      s_axis_tuser = record[71:64];
      s_axis_tlast = record[72];
      s_axis_tvalid = 1'b1;
      do begin
        @(posedge clk);
        accepted = (s_axis_tready === 1'b1);
        #(clk_skew_ns);
      end while (!accepted);
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      s_axis_tvalid = 1'b0;
      beats_left--;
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
    skip_figures();
    if (expected_next < expected_count) begin
      if (expected[expected_next][127:120] == KIND_FLUSH)
        fail($sformatf("expected record %0d is a FLUSH with no rst_n reset", expected_next + 1));
      else
        fail($sformatf("%0d of %0d expected records not reached; next expected tuser %h tdata %h",
                       expected_count - expected_next, expected_count,
                       expected[expected_next][55:48], expected[expected_next][47:0]));
    end
    if (beats_left > 0)
      fail($sformatf("%0d input beats were never accepted", beats_left));
    if (apb_left > 0)
      fail($sformatf("%0d APB accesses were not made by the END record", apb_left));
    if (figure_profiles > 0 && figure_cycle < 0)
      fail($sformatf("PROFILE_COUNT never reached %0d", figure_profiles));
    $display("NOTE %0d east beats received, %0d register reads matched", beats_received, reads_compared);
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
        KIND_TREADY:
          ready_mode = int'(record[1:0]);
        KIND_RESET: begin
          fork
            automatic logic [1:0] which = record[1:0];
            automatic int length = int'(record[31:8]);
            hold_reset(which, length);
          join_none
        end
        KIND_END: begin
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
    int           next;
    bit           polling;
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
          apb_transfer(1'b1, record[43:32], record[31:0]);
          if (apb_outcome != NORMAL)
            $display("NOTE cycle %0d: APB write of 0x%03h met a reset (pslverr %b)", cycle, record[43:32], apb_error);
        end else begin
          apb_transfer(1'b0, record[43:32], 32'd0);
          if (apb_outcome == OVERLAPPED)
            $display("NOTE cycle %0d: APB read of 0x%03h came near a reset and is not compared", cycle, record[43:32]);
          else if ((apb_read_data & record[75:44]) === (record[31:0] & record[75:44]))
            reads_compared++;
          else
            fail($sformatf("APB read of 0x%03h (stimulus record %0d) gave %h, expected %h under mask %h",
                           record[43:32], next + 1, apb_read_data, record[31:0], record[75:44]));
        end
        apb_left--;
        next++;
      end else if (polling && first_beat_cycle >= 0
                   && (next >= stimulus_count || int'(stimulus[next][119:88]) - cycle > 200)) begin
        apb_transfer(1'b0, ADDRESS_PROFILE_COUNT, 32'd0);
        if (apb_outcome == NORMAL && apb_read_data[15:0] >= figure_profiles) begin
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

  task automatic drive_ready();
    forever begin
      @(posedge clk);
      #(ready_skew_ns);
      case (ready_mode)
        0: m_axis_tready = 1'b0;
        1: m_axis_tready = 1'b1;
        default: m_axis_tready = output_backpressure ? (below(STREAM_READY, 8) < 5) : 1'b1;
      endcase
    end
  endtask

  task automatic play_case(string name);
    load_case(name);
    if (errors > 0)
      end_run();
    fork
      play_beats();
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
  task automatic random_beats();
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
        s_axis_tlast = 1'b0;
        s_axis_tvalid = !rst_n;
        clk_step();
        continue;
      end
      if (beat == 0) begin
        user = {6'(symbol), 2'(below(STREAM_BEATS, 4))};
        symbol++;
        length = (below(STREAM_BEATS, 8) == 0) ? 1 + below(STREAM_BEATS, 300) : 256;
      end
      if (below(STREAM_BEATS, 8) == 0)
        clk_step();
      s_axis_tdata = {draw(STREAM_BEATS), draw(STREAM_BEATS)};
      s_axis_tuser = user;
      s_axis_tlast = (beat == length - 1) || (beat == 255 && length > 256 && below(STREAM_BEATS, 2) == 0);
      s_axis_tvalid = 1'b1;
      do begin
        @(posedge clk);
        accepted = (s_axis_tready === 1'b1);
        #(clk_skew_ns);
      end while (!accepted && !traffic_paused);
      s_axis_tvalid = 1'b0;
      if (accepted) begin
        random_beats_accepted++;
        beat = s_axis_tlast ? 0 : beat + 1;
        if (beat >= length)
          beat = 0;
      end
    end
  endtask

  task automatic random_apb();
    logic [11:0] address;
    logic [31:0] data;
    int          word;
    int          choice;
    pclk_step();
    while (!traffic_paused) begin
      choice = below(STREAM_APB, 10);
      if (choice < 4) begin
        word = 1 + below(STREAM_APB, 7);
        address = 12'(word * 4);
        data = draw(STREAM_APB);
        // keep taps above the threshold most of the time, so that tracks come alive
        if (word == 1)
          data = 32'd8 + 32'(below(STREAM_APB, 8));
        if (word == 2 && below(STREAM_APB, 4) != 0)
          data = 32'(below(STREAM_APB, 1 << 20));
        apb_transfer(1'b1, address, data);
        if (apb_outcome == NORMAL && word <= 4)
          shadow[word] = data & writable_bits(address);
      end else if (choice < 9) begin
        word = below(STREAM_APB, 48);
        if (!mapped(12'(word * 4)))
          word = below(STREAM_APB, 12);
        address = 12'(word * 4) | 12'(below(STREAM_APB, 4));
        apb_transfer(1'b0, address, 32'd0);
        if (apb_outcome == NORMAL && word <= 4 && apb_read_data !== shadow[word])
          fail($sformatf("register 0x%03h reads %h, last written %h", address, apb_read_data, shadow[word]));
      end else begin
        address = 12'h0C0 + 12'(4 * below(STREAM_APB, 976));
        apb_transfer(below(STREAM_APB, 2) == 1, address, draw(STREAM_APB));
      end
      repeat (below(STREAM_APB, 4))
        pclk_step();
    end
  endtask

  task automatic random_slots();
    int symbol;
    int slot;
    symbol = 0;
    slot = 0;
    while (!traffic_paused) begin
      repeat (150 + below(STREAM_SLOT, 300))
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

  // One access under test with a reset pulled in pclk cycle 'slot_cycle' of
  // it, then accesses during the reset, right after it and later.
  task automatic reset_during_access(bit use_rst, bit write, int slot_cycle);
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] late;
    logic [31:0] config_value;
    logic [31:0] expected_threshold;
    logic [31:0] expected_config;
    bit          either_value;
    real         fraction;
    real         delay_ns;
    bit          test_okay;
    bit          test_before_reset;
    bit          request_landed;
    realtime     test_setup_time;
    logic [31:0] test_data;
    string       what;

    what = $sformatf("%s in cycle %0d of an APB %s", use_rst ? "rst_n" : "presetn", slot_cycle, write ? "write" : "read");
    old_value = draw(STREAM_MAIN);
    written = draw(STREAM_MAIN) ^ 32'h5A5A_0001;
    late = ~old_value;
    config_value = draw(STREAM_MAIN) & 32'h0000_3F07;
    pclk_step();
    apb_write_checked(ADDRESS_THRESHOLD, old_value);
    apb_write_checked(ADDRESS_CLUSTER_CONFIG, config_value);

    // reset pin, kept clear of pclk edges
    fraction = 0.05 + 0.9 * (below(STREAM_MAIN, 1000) / 1000.0);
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
    apb_transfer(write, ADDRESS_THRESHOLD, written);
    test_okay = (apb_error === 1'b0);
    test_data = apb_read_data;
    test_setup_time = apb_setup_time;
    test_before_reset = pin_fell && pin_fall_time < test_setup_time;
    if (!write && test_okay && test_data !== old_value)
      fail($sformatf("%s: read completed with OKAY but returned %h, expected %h", what, test_data, old_value));
    if (test_okay && pin_fell && edges_since_fall(use_rst) > (use_rst ? 3 : 1))
      fail($sformatf("%s: access completed with OKAY %0d pclk edges after the reset fell", what, edges_since_fall(use_rst)));

    // A request raised by the first access cycle has passed the two request
    // flops and one more clk edge well before the clk copy of presetn asserts.
    while (!pin_fell)
      pclk_step();
    request_landed = write && !use_rst && pin_fall_time - test_setup_time > PCLK_NS + 5.0 * clk_ns;

    // a write during the reset must be refused and have no effect
    while (pin_low(use_rst) && edges_since_fall(use_rst) < 4)
      pclk_step();
    if (pin_low(use_rst) && edges_since_fall(use_rst) <= 5) begin
      apb_transfer(1'b1, ADDRESS_THRESHOLD, late);
      if (apb_outcome != ABORTED)
        fail($sformatf("%s: a write during the reset was not refused in its first access cycle", what));
    end

    // first cycle after the reset
    if (use_rst)
      wait (rst_n === 1'b1);
    else
      wait (presetn === 1'b1);
    apb_transfer(1'b1, ADDRESS_THRESHOLD, late);
    if (apb_outcome != ABORTED)
      fail($sformatf("%s: a write in the first cycle after the reset ended with pslverr %b", what, apb_error));

    // expected register values after the reset
    either_value = 1'b0;
    if (use_rst) begin
      expected_threshold = reset_value(ADDRESS_THRESHOLD);
      expected_config = reset_value(ADDRESS_CLUSTER_CONFIG);
    end else begin
      expected_config = config_value;
      if (!write || test_before_reset)
        expected_threshold = old_value;
      else if (test_okay || request_landed)
        expected_threshold = written;
      else
        either_value = 1'b1;
    end

    apb_transfer(1'b0, ADDRESS_CLUSTER_CONFIG, 32'd0);
    if (!use_rst && apb_outcome != NORMAL)
      fail($sformatf("%s: the second access after presetn rose was not accepted", what));
    if (apb_error === 1'b0 && apb_read_data !== expected_config)
      fail($sformatf("%s: CLUSTER_CONFIG reads %h after the reset, expected %h", what, apb_read_data, expected_config));

    apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'd0);
    if (apb_outcome != NORMAL) begin
      fail($sformatf("%s: the third access after the reset was not clean", what));
    end else if (either_value) begin
      if (apb_read_data !== old_value && apb_read_data !== written)
        fail($sformatf("%s: THRESHOLD reads %h, neither the old %h nor the written %h", what, apb_read_data, old_value, written));
      expected_threshold = apb_read_data;
    end else if (apb_read_data !== expected_threshold) begin
      fail($sformatf("%s: THRESHOLD reads %h after the reset, expected %h", what, apb_read_data, expected_threshold));
    end

    // nothing pending may land later
    repeat (24)
      pclk_step();
    apb_read_expect(ADDRESS_THRESHOLD, expected_threshold, {what, ", later"});
    apb_write_checked(ADDRESS_THRESHOLD, late);
    repeat (24)
      pclk_step();
    apb_read_expect(ADDRESS_THRESHOLD, late, {what, ", after a new write"});
    apb_read_expect(ADDRESS_ID, reset_value(ADDRESS_ID), what);
  endtask

  // The request rises at the setup edge and reaches the register file on the
  // second clk edge after it. The clk copy of presetn asserts on the second
  // clk edge after the pin, so a pin that falls half a cycle after the first
  // of those edges comes too late to stop the write.
  task automatic preset_behind_request();
    logic [31:0] old_value;
    logic [31:0] written;
    old_value = draw(STREAM_MAIN);
    written = ~old_value;
    wait_bridge_ready();
    pclk_step();
    apb_write_checked(ADDRESS_THRESHOLD, old_value);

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
    apb_transfer(1'b1, ADDRESS_THRESHOLD, written);

    wait (presetn === 1'b1);
    wait_bridge_ready();
    pclk_step();
    apb_read_expect(ADDRESS_THRESHOLD, written, "write whose request beat the clk copy of presetn");
  endtask

  // DIRECTED RUN: RST_N ACROSS THE LAST TAP WRITES
  // Two blocks are sent, so that s_axis_tready falls and rises again in the
  // cycle after the first block's buffer is released. rst_n then falls
  // 'delay' cycles later, while the taps of the last group are narrowed and
  // written, and no profile may be left behind.
  task automatic reset_after_release(int delay);
    bit accepted;
    string what;
    what = $sformatf("rst_n %0d cycles after a buffer release", delay);
    for (int block = 0; block < 2; block++)
      for (int beat = 0; beat < 256; beat++) begin
        s_axis_tdata = {draw(STREAM_BEATS), draw(STREAM_BEATS)};
        s_axis_tuser = {6'(delay), 2'(block)};
        s_axis_tlast = (beat == 255);
        s_axis_tvalid = 1'b1;
        do begin
          @(posedge clk);
          accepted = (s_axis_tready === 1'b1);
          #(clk_skew_ns);
        end while (!accepted);
      end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    while (s_axis_tready !== 1'b0)
      clk_step();
    while (s_axis_tready !== 1'b1)
      clk_step();
    repeat (delay)
      clk_step();
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      clk_step();
    rst_n = 1'b1;

    wait_bridge_ready();
    pclk_step();
    apb_read_expect(ADDRESS_PROFILE_COUNT, 32'd0, what);
    apb_read_expect(ADDRESS_POSITION_VALID, 32'd0, what);
  endtask

  task automatic transfer_length(bit write, output int length);
    pclk_step();
    apb_transfer(write, ADDRESS_THRESHOLD, 32'h0010_0000);
    length = apb_end_edge - apb_setup_edge;
    if (apb_outcome != NORMAL || apb_error !== 1'b0)
      fail("plain APB access before the reset sweep failed");
  endtask

  task automatic check_reset_values(string what);
    logic [11:0] address;
    wait_bridge_ready();
    pclk_step();
    for (int word = 0; word < 48; word++) begin
      address = 12'(word * 4);
      if (mapped(address))
        apb_read_expect(address, reset_value(address), what);
    end
    shadow_reset();
  endtask

  task automatic random_round(int traffic_cycles);
    real phase_ns;
    traffic_paused = 1'b0;
    beat_policy = BEATS_FREE;
    ready_mode = 2;
    fork
      random_apb();
      random_slots();
    join_none
    repeat (traffic_cycles)
      clk_step();

    // both resets together at a random phase
    $display("NOTE reset at cycle %0d after %0d beats in and %0d out", cycle, random_beats_accepted, beats_received);
    phase_ns = below(STREAM_MAIN, 4000) / 1000.0;
    #(phase_ns);
    traffic_paused = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    beat_policy = BEATS_FORBIDDEN;
    check_reset_values($sformatf("after both resets at cycle %0d", cycle));
    @(posedge clk);
    #(clk_skew_ns);
    symbol_strobe(1);
    repeat (300)
      clk_step();
    symbol_strobe(2);
    repeat (100)
      clk_step();
  endtask

  task automatic run_reset_apb();
    int lengths [0:1];
    ready_mode = 2;
    output_backpressure = 1'b1;
    beat_policy = BEATS_FORBIDDEN;
    shadow_reset();
    wait_bridge_ready();
    apb_read_expect(ADDRESS_ID, reset_value(ADDRESS_ID), "ID after start-up");
    transfer_length(1'b1, lengths[1]);
    transfer_length(1'b0, lengths[0]);
    $display("NOTE plain APB write takes %0d pclk edges after setup, read %0d", lengths[1], lengths[0]);
    for (int use_rst = 1; use_rst >= 0; use_rst--)
      for (int write = 1; write >= 0; write--)
        for (int slot_cycle = 0; slot_cycle <= lengths[write] + 1; slot_cycle++)
          reset_during_access(use_rst[0], write[0], slot_cycle);
    preset_behind_request();
    for (int delay = 0; delay < TAP_WRITE_WINDOW; delay++)
      reset_after_release(delay);

    for (int word = 1; word <= 4; word++)
      apb_write_checked(12'(word * 4), reset_value(12'(word * 4)));
    shadow_reset();
    fork
      random_beats();
    join_none
    // resets during ingest and transform, post-processing, and sweeps
    random_round(300 + below(STREAM_MAIN, 1200));
    random_round(8400 + below(STREAM_MAIN, 1000));
    random_round(9500 + below(STREAM_MAIN, 3000));
    end_run();
  endtask

  // DIRECTED RUN: SLOT BUS
  task automatic run_slot();
    beat_policy = BEATS_FORBIDDEN;
    ready_mode = 2;
    output_backpressure = 1'b1;
    repeat (400) begin
      slot_in = draw(STREAM_SLOT);
      clk_step();
    end
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      slot_in = 24'(1) << bit_index;
      clk_step();
      slot_in = ~(24'(1) << bit_index);
      clk_step();
    end
    fork
      begin
        #(below(STREAM_MAIN, 4000) / 1000.0);
        rst_n = 1'b0;
        repeat (150)
          clk_step();
        presetn = 1'b0;
        repeat (100)
          clk_step();
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join_none
    repeat (600) begin
      slot_in = draw(STREAM_SLOT);
      clk_step();
    end
    slot_in = '0;
    repeat (4)
      clk_step();
    end_run();
  endtask

  // START
  initial begin
    int watchdog_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.941;
    test_mode = $test$plusargs("test_mode");
    for (int stream = 0; stream <= 4; stream++)
      random_state[stream] = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
    if (test_name == "resets" || test_name == "reset_apb")
      pclk_offset_ns = 0.211 + below(STREAM_MAIN, 3571) / 1000.0;
    $display("NOTE test %s, seed %0d, clk %0.3f ns, pclk offset %0.3f ns, test_mode %b",
             test_name, seed, clk_ns, pclk_offset_ns, test_mode);
    clocks_set = 1'b1;

    case (test_name)
      "workload", "registers", "startup", "fullscale", "clusters", "ingest_errors", "resets", "low_bits": ;
      "backpressure": begin
        input_gaps = 1'b1;
        output_backpressure = 1'b1;
      end
      "reset_apb", "slot": ;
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
    watchdog_cycles = 60000;
    if (test_name == "reset_apb")
      watchdog_cycles = 120000 + TAP_WRITE_WINDOW * 8000;
    fork
      begin
        if (test_name != "reset_apb" && test_name != "slot") begin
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
      "slot": run_slot();
      default: play_case(test_name);
    endcase
  end

endmodule
