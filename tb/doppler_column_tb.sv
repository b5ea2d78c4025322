`timescale 1ns/1ps

module doppler_column_tb;

  // CONSTANTS
  localparam int  COPIES = 8;
  localparam real PCLK_NS = 4.0;
  localparam int  SLOT_DEPTH = 8;
  localparam int  APB_TIMEOUT = 64;
  localparam int  ERROR_LIMIT = 20;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TAP_SHIFT = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_INGEST_ERRORS = 12'h01C;
  localparam logic [11:0] ADDRESS_TRACK_LIVE = 12'h020;
  localparam logic [11:0] ADDRESS_PROFILE_COUNT = 12'h02C;
  localparam int CORDIC_ANGLE [0:15] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  // COLUMN PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     pclk = 1'b0;
  logic                     presetn = 1'b0;
  logic [COPIES*64-1:0]     s_axis_tdata = '0;
  logic [COPIES*8-1:0]      s_axis_tuser = '0;
  logic [COPIES-1:0]        s_axis_tlast = '0;
  logic [COPIES-1:0]        s_axis_tvalid = '0;
  wire  [COPIES-1:0]        s_axis_tready;
  logic [11:0]              apb_paddr = '0;
  logic [COPIES-1:0]        apb_psel = '0;
  logic                     apb_penable = 1'b0;
  logic                     apb_pwrite = 1'b0;
  logic [31:0]              apb_pwdata = '0;
  wire  [COPIES*32-1:0]     apb_prdata;
  wire  [COPIES-1:0]        apb_pready;
  wire  [COPIES-1:0]        apb_pslverr;
  logic [COPIES-1:0]        scan_en = '0;
  logic [COPIES-1:0]        test_mode = '0;
  logic [COPIES*8-1:0]      scan_in = '0;
  wire  [COPIES*8-1:0]      scan_out;
  wire  [COPIES*48-1:0]     m_axis_tdata;
  wire  [COPIES*8-1:0]      m_axis_tuser;
  wire  [COPIES-1:0]        m_axis_tlast;
  wire  [COPIES-1:0]        m_axis_tvalid;
  logic [COPIES-1:0]        m_axis_tready = '1;
  logic [23:0]              slot_in = '0;
  wire  [23:0]              slot_out;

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
  int          errors = 0;
  bit          judging = 1'b0;
  real         clk_ns = 0.941;
  real         clk_skew_ns = 0.235;
  int          cycle = -1000000;
  logic [31:0] random_state = 32'h1234_5678;
  int          beats_seen [COPIES];
  logic [56:0] first_beat [COPIES];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.941;
    period_ps = $rtoi(clk_ns * 1000.0 + 0.5);
    clk_skew_ns = (period_ps / 4) / 1000.0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #1.613;
    forever begin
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
    #1.0;
  endtask

  // SLOT BUS THROUGH THE COLUMN
  logic [23:0] slot_history [SLOT_DEPTH];
  int          slot_edges = 0;

  always @(posedge clk) begin
    if (judging) begin
      if ($isunknown({slot_out, s_axis_tready, m_axis_tvalid, apb_pready}))
        fail($sformatf("unknown output: slot_out %h s_axis_tready %b m_axis_tvalid %b apb_pready %b",
                       slot_out, s_axis_tready, m_axis_tvalid, apb_pready));
      if (slot_edges >= SLOT_DEPTH && slot_out !== slot_history[SLOT_DEPTH-1])
        fail($sformatf("column slot_out is %h, expected %h from eight cycles before", slot_out, slot_history[SLOT_DEPTH-1]));
    end
    for (int stage = SLOT_DEPTH - 1; stage > 0; stage--)
      slot_history[stage] = slot_history[stage-1];
    slot_history[0] = slot_in;
    slot_edges++;
  end

  // EAST BEATS
  always @(posedge clk) begin
    if (judging)
      for (int copy = 0; copy < COPIES; copy++)
        if (m_axis_tvalid[copy] && m_axis_tready[copy]) begin
          if (beats_seen[copy] == 0)
            first_beat[copy] = {m_axis_tlast[copy], m_axis_tuser[copy*8 +: 8], m_axis_tdata[copy*48 +: 48]};
          beats_seen[copy]++;
        end
  end

  // APB
  logic [31:0] read_data;
  logic        read_error;

  task automatic apb_access(int copy, bit write, logic [11:0] address, logic [31:0] data);
    int waits;
    apb_psel = '0;
    apb_psel[copy] = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    pclk_step();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      for (int other = 0; other < COPIES; other++)
        if (other != copy && apb_pready[other] === 1'b1 && apb_pslverr[other] === 1'b1)
          fail($sformatf("u_carrier_%0d answers an access to u_carrier_%0d", other, copy));
      if (apb_pready[copy] === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("no pready from u_carrier_%0d", copy));
        break;
      end
    end
    read_data = apb_prdata[copy*32 +: 32];
    read_error = apb_pslverr[copy];
    #1.0;
    apb_psel = '0;
    apb_penable = 1'b0;
    if (read_error !== 1'b0)
      fail($sformatf("u_carrier_%0d: access of 0x%03h ended with pslverr %b", copy, address, read_error));
  endtask

  task automatic read_expect(int copy, logic [11:0] address, logic [31:0] expected);
    apb_access(copy, 1'b0, address, 32'd0);
    if (read_data !== expected)
      fail($sformatf("u_carrier_%0d: 0x%03h reads %h, expected %h", copy, address, read_data, expected));
  endtask

  // TRAFFIC
  // A path at tap 3 + copy puts one active tap into the profile, so each
  // copy allocates track 0 of antenna copy mod 4.
  task automatic send_block(int copy, int length, int delay_tap);
    real angle;
    int  real_part;
    int  imaginary_part;
    for (int beat = 0; beat < length; beat++) begin
      for (int half = 0; half < 2; half++) begin
        angle = 2.0 * 3.14159265358979 * real'((2 * beat + half) * delay_tap) / 512.0;
        real_part = $rtoi(4000.0 * $cos(angle));
        imaginary_part = $rtoi(4000.0 * $sin(angle));
        s_axis_tdata[copy*64 + half*32 +: 32] = {16'(real_part), 16'(imaginary_part)};
      end
      s_axis_tuser[copy*8 +: 8] = {6'd0, 2'(copy % 4)};
      s_axis_tlast[copy] = (beat == length - 1);
      s_axis_tvalid[copy] = 1'b1;
      do
        @(posedge clk);
      while (s_axis_tready[copy] !== 1'b1);
      #(clk_skew_ns);
      s_axis_tvalid[copy] = 1'b0;
    end
  endtask

  function automatic logic [31:0] phasor_of(logic [15:0] theta);
    longint x;
    longint y;
    longint z;
    longint next_x;
    if (theta[15] != theta[14]) begin
      x = -19897;
      z = $signed({~theta[15], theta[14:0]});
    end else begin
      x = 19897;
      z = $signed(theta);
    end
    y = 0;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end else begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end
      x = next_x;
    end
    x = (x > 32767) ? 32767 : (x < -32768) ? -32768 : x;
    y = (y > 32767) ? 32767 : (y < -32768) ? -32768 : y;
    return {16'(y), 16'(x)};
  endfunction

  // RUN
  initial begin
    logic [56:0] want;
    #40;
    presetn = 1'b1;
    @(posedge clk);
    #(clk_skew_ns);
    rst_n = 1'b1;
    cycle = -1;
    judging = 1'b1;

    // slot bus with random values
    fork
      repeat (200) begin
        slot_in = draw() & 24'hFF_FFFC;
        clk_step();
      end
    join_none

    // registers of every copy, one at a time
    repeat (24)
      pclk_step();
    for (int copy = 0; copy < COPIES; copy++)
      apb_access(copy, 1'b1, ADDRESS_THRESHOLD, 32'h0001_0000 + 32'(copy));
    for (int copy = 0; copy < COPIES; copy++) begin
      read_expect(copy, ADDRESS_ID, 32'h4450_4531);
      read_expect(copy, ADDRESS_THRESHOLD, 32'h0001_0000 + 32'(copy));
      read_expect(copy, ADDRESS_TAP_SHIFT, 32'd20);
    end

    // short blocks are rejected and counted in their own copy only
    for (int copy = 0; copy < COPIES; copy++)
      repeat (copy + 1)
        send_block(copy, 3, 1);
    repeat (20)
      clk_step();
    for (int copy = 0; copy < COPIES; copy++)
      read_expect(copy, ADDRESS_INGEST_ERRORS, 32'(copy + 1));

    // one good block each, then a symbol strobe
    for (int copy = 0; copy < COPIES; copy++)
      fork
        automatic int lane = copy;
        send_block(lane, 256, 3 + lane);
      join_none
    wait (cycle >= 12000);
    for (int copy = 0; copy < COPIES; copy++) begin
      read_expect(copy, ADDRESS_PROFILE_COUNT, 32'd1);
      read_expect(copy, ADDRESS_TRACK_LIVE, 32'd1 << (4 * (copy % 4)));
    end
    clk_step();
    slot_in = 24'h00_0015;                     // symbol strobe, symbol index 5
    clk_step();
    slot_in = 24'h00_0014;
    repeat (400)
      clk_step();
    for (int copy = 0; copy < COPIES; copy++) begin
      want = {1'b1, 8'(5 | ((copy % 4) << 4)), 16'd0, phasor_of(16'd0)};
      if (beats_seen[copy] != 1)
        fail($sformatf("u_carrier_%0d sent %0d beats after one symbol strobe, expected 1", copy, beats_seen[copy]));
      else if (first_beat[copy] !== want)
        fail($sformatf("u_carrier_%0d sent tlast/tuser/tdata %h, expected %h", copy, first_beat[copy], want));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #25000;
    fail("watchdog: the column run did not end");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
