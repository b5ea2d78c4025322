// APB bridge and register file across the two clocks, with both resets.
`timescale 1ps/1ps

module apb_regs_tb;

  localparam int PCLK_HALF = 2000;

  // CLOCKS AND PINS

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  int clk_high = 470;
  int clk_low = 471;

  always begin
    #(clk_high) clk = 1'b1;
    #(clk_low) clk = 1'b0;
  end

  initial begin
    #1337;
    forever #PCLK_HALF pclk = !pclk;
  end

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic              overrun = 1'b0;
  logic              ingest_error = 1'b0;
  logic              tap_saturated = 1'b0;
  logic              cluster_overflow = 1'b0;
  logic              track_overflow = 1'b0;
  logic              profile_done = 1'b0;
  logic [15:0]       track_live = '0;
  logic [15:0]       doppler_valid = '0;
  logic [31:0]       position_valid = '0;
  logic [15:0][15:0] doppler = '0;
  logic [15:0][31:0] step = '0;

  // RESET STRUCTURE AS IN THE TOP

  logic rst_clk;
  logic preset_pclk;
  logic rst_pclk;
  logic preset_clk;
  logic rst_stage;
  logic rst_registers;

  reset_sync u_rst_sync (.clk(clk), .reset_n(rst_n), .test_mode(1'b0), .rst(rst_clk));
  reset_sync u_preset_sync (.clk(pclk), .reset_n(presetn), .test_mode(1'b0), .rst(preset_pclk));
  reset_cross u_rst_to_pclk (.clk(pclk), .rst_in(rst_clk), .test_mode(1'b0), .rst(rst_pclk));
  reset_cross u_preset_to_clk (.clk(clk), .rst_in(preset_pclk), .test_mode(1'b0), .rst(preset_clk));

  always_ff @(posedge clk) begin
    rst_stage     <= rst_clk;
    rst_registers <= rst_stage;
  end

  // UNITS

  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;
  logic [4:0]  tap_shift;
  logic [31:0] threshold;
  logic [2:0]  gap;
  logic [5:0]  window;
  logic [3:0]  spacing;

  apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .rst                (preset_pclk),
    .peer_rst           (rst_pclk),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  reg_file u_reg_file (
    .clk                (clk),
    .rst                (rst_registers),
    .peer_rst           (preset_clk),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .tap_shift          (tap_shift),
    .threshold          (threshold),
    .gap                (gap),
    .window             (window),
    .spacing            (spacing),
    .overrun            (overrun),
    .ingest_error       (ingest_error),
    .tap_saturated      (tap_saturated),
    .cluster_overflow   (cluster_overflow),
    .track_overflow     (track_overflow),
    .profile_done       (profile_done),
    .track_live         (track_live),
    .doppler_valid      (doppler_valid),
    .position_valid     (position_valid),
    .doppler            (doppler),
    .step               (step)
  );

  // CHECKING

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t: %s", $time, text);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted)
      fail($sformatf("%s: read %h, expected %h", what, seen, wanted));
  endtask

  // APB MASTER

  // Called just after a rising pclk edge. An access that takes more than
  // 40 access cycles is counted as hung.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int cycles);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    cycles = 1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("pready unknown");
      @(posedge pclk);
      cycles++;
      if (cycles > 40) begin
        fail($sformatf("access to %h hung", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_wanted = 1'b0);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    apb_access(1'b1, address, data, read_data, error, cycles);
    checks++;
    if (error !== error_wanted)
      fail($sformatf("write to %h: pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic error_wanted = 1'b0);
    logic error;
    int   cycles;
    apb_access(1'b0, address, '0, data, error, cycles);
    checks++;
    if (error !== error_wanted)
      fail($sformatf("read of %h: pslverr %b", address, error));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal($sformatf("register %h", address), data, wanted);
  endtask

  // EVENTS ON CLK

  task automatic pulse_events(input logic [5:0] which, input int count);
    repeat (count) begin
      @(negedge clk);
      {profile_done, track_overflow, cluster_overflow, tap_saturated, ingest_error, overrun} = which;
      @(negedge clk);
      {profile_done, track_overflow, cluster_overflow, tap_saturated, ingest_error, overrun} = '0;
    end
  endtask

  // Raise the events in the cycle in which the register file performs the
  // next write
  task automatic events_with_write(input logic [5:0] which);
    @(negedge clk iff u_reg_file.pending);
    {profile_done, track_overflow, cluster_overflow, tap_saturated, ingest_error, overrun} = which;
    @(negedge clk);
    {profile_done, track_overflow, cluster_overflow, tap_saturated, ingest_error, overrun} = '0;
  endtask

  // RESET MONITOR

  // An access that has not completed when a pclk copy of a reset asserts
  // must complete with pslverr within two more pclk edges. An access whose
  // setup cycle sees a reset completes in its first access cycle, and no
  // request is raised.
  logic bridge_rst;
  int   edges_in_reset = 0;
  logic access_open = 1'b0;
  logic setup_in_reset = 1'b0;
  int   access_cycle = 0;

  assign bridge_rst = preset_pclk | rst_pclk;

  always @(negedge pclk) begin
    if (apb_psel && !apb_penable) begin
      setup_in_reset = bridge_rst;
      access_cycle   = 0;
    end
    if (apb_psel && apb_penable)
      access_cycle++;
    if (apb_psel && apb_penable && apb_pready) begin
      if (setup_in_reset && access_cycle != 1)
        fail("access begun in reset took more than one access cycle");
      if ((setup_in_reset || edges_in_reset >= 2) && (apb_pslverr !== 1'b1 || apb_prdata !== '0))
        fail("access ended in reset without pslverr or with read data");
    end
    if (apb_pready && !(apb_psel && apb_penable))
      fail("pready outside an access cycle");
    if (apb_psel && apb_penable && !apb_pready && edges_in_reset > 2)
      fail("access still open two cycles after a reset asserted");
    if (bridge_rst && edges_in_reset >= 1 && request)
      fail("request raised during a reset");
    if (bridge_rst)
      edges_in_reset++;
    else
      edges_in_reset = 0;
  end

  // RESET COPIES

  // The copy of each reset in the other domain asserts within three edges
  // of that domain and is released on its second or third edge (for presetn,
  // after its own synchronizer has released). While the
  // clk copy of presetn is asserted, the clk side of the handshake is idle.
  task automatic count_edges(ref logic clock, ref logic copy, input logic level, output int edges);
    edges = 0;
    while (copy !== level && edges < 10) begin
      @(posedge clock);
      edges++;
      #1;
    end
  endtask

  always @(negedge rst_n) begin
    int edges;
    count_edges(pclk, rst_pclk, 1'b1, edges);
    checks++;
    if (edges > 3)
      fail($sformatf("pclk copy of rst_n asserted after %0d edges", edges));
  end

  always @(posedge rst_n) begin
    int edges;
    count_edges(pclk, rst_pclk, 1'b0, edges);
    checks++;
    if (edges < 2 || edges > 3)
      fail($sformatf("pclk copy of rst_n released after %0d edges", edges));
  end

  always @(negedge presetn) begin
    int edges;
    count_edges(clk, preset_clk, 1'b1, edges);
    checks++;
    if (edges > 3)
      fail($sformatf("clk copy of presetn asserted after %0d edges", edges));
  end

  always @(negedge preset_pclk) begin
    int edges;
    count_edges(clk, preset_clk, 1'b0, edges);
    checks++;
    if (edges < 2 || edges > 3)
      fail($sformatf("clk copy of presetn released after %0d edges", edges));
  end

  logic handshake_rst_before = 1'b0;

  always @(posedge clk) begin
    if ((rst_registers || preset_clk) && handshake_rst_before &&
        (u_reg_file.pending || acknowledge || u_reg_file.request_sync))
      fail("clk side of the handshake busy in a reset");
    handshake_rst_before <= rst_registers || preset_clk;
  end

  // Each synchronizer releases on the second edge of its own clock
  always @(posedge rst_n) begin
    int edges;
    count_edges(clk, rst_clk, 1'b0, edges);
    checks++;
    if (edges != 2)
      fail($sformatf("rst_n synchronizer released after %0d edges", edges));
  end

  always @(posedge presetn) begin
    int edges;
    count_edges(pclk, preset_pclk, 1'b0, edges);
    checks++;
    if (edges != 2)
      fail($sformatf("presetn synchronizer released after %0d edges", edges));
  end

  // TESTS

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] TAP_SHIFT      = 12'h004;
  localparam logic [11:0] THRESHOLD      = 12'h008;
  localparam logic [11:0] CLUSTER_CONFIG = 12'h00C;
  localparam logic [11:0] SPACING        = 12'h010;
  localparam logic [11:0] STATUS         = 12'h014;
  localparam logic [11:0] OVERRUN_COUNT  = 12'h018;
  localparam logic [11:0] INGEST_ERRORS  = 12'h01C;
  localparam logic [11:0] TRACK_LIVE     = 12'h020;
  localparam logic [11:0] DOPPLER_VALID  = 12'h024;
  localparam logic [11:0] POSITION_VALID = 12'h028;
  localparam logic [11:0] PROFILE_COUNT  = 12'h02C;

  logic [31:0] expect_tap_shift = 32'd20;
  logic [31:0] expect_threshold = 32'h0010_0000;
  logic [31:0] expect_cluster   = 32'h0000_0302;
  logic [31:0] expect_spacing   = 32'd4;

  task automatic check_configuration();
    check_read(TAP_SHIFT, expect_tap_shift);
    check_read(THRESHOLD, expect_threshold);
    check_read(CLUSTER_CONFIG, expect_cluster);
    check_read(SPACING, expect_spacing);
    checks++;
    if ({27'd0, tap_shift} !== expect_tap_shift || threshold !== expect_threshold ||
        {18'd0, window, 5'd0, gap} !== expect_cluster || {28'd0, spacing} !== expect_spacing)
      fail("configuration outputs differ from the registers");
  endtask

  task automatic reset_expectations();
    expect_tap_shift = 32'd20;
    expect_threshold = 32'h0010_0000;
    expect_cluster   = 32'h0000_0302;
    expect_spacing   = 32'd4;
  endtask

  task automatic wait_out_of_reset();
    wait (!rst_registers && !preset_clk && !bridge_rst);
    repeat (3) @(posedge pclk);
    #1;
    checks++;
    if (request !== 1'b0 || acknowledge !== 1'b0)
      fail("a request or acknowledge survived the reset");
  endtask

  task automatic hold_reset(input int kind, input int length_ps);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      presetn = 1'b0;
    #(length_ps);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // Outcomes by reset kind: completed, failed with effect, failed without
  int outcomes [3][3];

  // Reset kinds: 0 rst_n, 1 presetn, 2 both
  task automatic reset_during_access(input int kind, input int delay_ps, input logic write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] value;
    logic        error;
    int          cycles;

    old_value = expect_threshold;
    new_value = $urandom;
    fork
      apb_access(write, THRESHOLD, new_value, read_data, error, cycles);
      begin
        #(delay_ps);
        hold_reset(kind, 8 * 2 * PCLK_HALF);
      end
    join
    wait_out_of_reset();

    if (!error && !write)
      expect_equal("read ended before the reset", read_data, old_value);
    if (error)
      expect_equal("read data of a failed access", read_data, '0);

    apb_read(THRESHOLD, value);
    checks++;
    if (kind != 1) begin
      if (value !== 32'h0010_0000)
        fail($sformatf("reset %0d at %0d ps: THRESHOLD %h survived rst_n", kind, delay_ps, value));
      reset_expectations();
    end else if (write && !error) begin
      if (value !== new_value)
        fail($sformatf("presetn at %0d ps: completed write lost", delay_ps));
    end else if (value !== old_value && !(write && value === new_value)) begin
      fail($sformatf("presetn at %0d ps: THRESHOLD %h", delay_ps, value));
    end
    expect_threshold = value;
    if (!error)
      outcomes[kind][0]++;
    else if (write && value === new_value)
      outcomes[kind][1]++;
    else
      outcomes[kind][2]++;

    // A fresh access must not meet a replay of the old one
    new_value = $urandom;
    apb_write(THRESHOLD, new_value);
    expect_threshold = new_value;
    check_read(THRESHOLD, new_value);
  endtask

  logic [31:0] data;

  initial begin
    void'($urandom(7));

    // RESET VALUES
    #20000;
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_out_of_reset();

    check_read(ID, 32'h4450_4531);
    check_configuration();
    check_read(STATUS, 0);
    check_read(OVERRUN_COUNT, 0);
    check_read(INGEST_ERRORS, 0);
    check_read(TRACK_LIVE, 0);
    check_read(DOPPLER_VALID, 0);
    check_read(POSITION_VALID, 0);
    check_read(PROFILE_COUNT, 0);
    for (int i = 0; i < 16; i++) begin
      check_read(12'h040 + 12'(4 * i), 0);
      check_read(12'h080 + 12'(4 * i), 0);
    end

    // UNLISTED ADDRESSES
    begin
      automatic logic [11:0] unlisted [9] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h0C0, 12'h0FC, 12'h100, 12'h840, 12'hFFC};
      foreach (unlisted[i]) begin
        apb_read(unlisted[i], data, 1'b1);
        expect_equal("unlisted read data", data, '0);
        apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
      end
      // Upper address bits alias nothing
      for (int bit_index = 8; bit_index < 12; bit_index++)
        foreach (unlisted[i]) begin
          apb_read(12'(1 << bit_index) | 12'(4 * i) | 12'h040 * 12'(i % 3), data, 1'b1);
          apb_write(12'(1 << bit_index) | 12'(4 * i) | 12'h040 * 12'(i % 3), 32'hFFFF_FFFF, 1'b1);
        end
    end
    check_configuration();

    // CONFIGURATION REGISTERS
    repeat (20) begin
      data = $urandom;
      apb_write(TAP_SHIFT, data);
      expect_tap_shift = {27'd0, data[4:0]};
      data = $urandom;
      apb_write(THRESHOLD, data);
      expect_threshold = data;
      data = $urandom;
      apb_write(CLUSTER_CONFIG | 12'($urandom_range(0, 3)), data);
      expect_cluster = {18'd0, data[13:8], 5'd0, data[2:0]};
      data = $urandom;
      apb_write(SPACING, data);
      expect_spacing = {28'd0, data[3:0]};
      check_configuration();
    end

    // Byte offsets are ignored
    apb_write(THRESHOLD | 12'd3, 32'hA5A5_0001);
    expect_threshold = 32'hA5A5_0001;
    check_read(THRESHOLD | 12'd2, expect_threshold);

    // READ-ONLY REGISTERS
    repeat (4) begin
      track_live     = 16'($urandom);
      doppler_valid  = 16'($urandom);
      position_valid = $urandom;
      for (int i = 0; i < 16; i++) begin
        doppler[i] = 16'($urandom);
        step[i]    = $urandom;
      end
      doppler[3] = 16'h8000;
      doppler[4] = 16'h7FFF;
      apb_write(ID, $urandom);
      apb_write(TRACK_LIVE, $urandom);
      apb_write(DOPPLER_VALID, $urandom);
      apb_write(POSITION_VALID, $urandom);
      apb_write(12'h040, $urandom);
      apb_write(12'h0BC, $urandom);
      check_read(ID, 32'h4450_4531);
      check_read(TRACK_LIVE, {16'd0, track_live});
      check_read(DOPPLER_VALID, {16'd0, doppler_valid});
      check_read(POSITION_VALID, position_valid);
      for (int i = 0; i < 16; i++) begin
        check_read(12'h040 + 12'(4 * i), {{16{doppler[i][15]}}, doppler[i]});
        check_read(12'h080 + 12'(4 * i), step[i]);
      end
    end
    check_configuration();

    // STATUS
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pulse_events(6'(1 << bit_index), 1);
      check_read(STATUS, 32'(1 << bit_index));
      apb_write(STATUS, ~32'(1 << bit_index));
      check_read(STATUS, 32'(1 << bit_index));
      apb_write(STATUS, 32'(1 << bit_index));
      check_read(STATUS, 0);
    end
    pulse_events(6'h1F, 1);
    check_read(STATUS, 32'h1F);
    apb_write(STATUS, 32'h0A);
    check_read(STATUS, 32'h15);

    // A clearing write and a setting event in the same cycle leave the bit set
    fork
      apb_write(STATUS, 32'h1F);
      events_with_write(6'h04);
    join
    check_read(STATUS, 32'h04);
    apb_write(STATUS, 32'hFFFF_FFFF);
    check_read(STATUS, 0);

    // COUNTERS
    apb_write(OVERRUN_COUNT, 32'h0);
    apb_write(INGEST_ERRORS, 32'h0);
    check_read(PROFILE_COUNT, 0);
    pulse_events(6'h01, 5);
    pulse_events(6'h02, 3);
    pulse_events(6'h23, 2);
    pulse_events(6'h20, 4);
    check_read(OVERRUN_COUNT, 7);
    check_read(INGEST_ERRORS, 5);
    check_read(PROFILE_COUNT, 6);
    apb_write(PROFILE_COUNT, 32'hFFFF_FFFF);
    check_read(PROFILE_COUNT, 6);
    apb_write(OVERRUN_COUNT, 32'h0);
    check_read(OVERRUN_COUNT, 0);
    check_read(INGEST_ERRORS, 5);
    apb_write(INGEST_ERRORS, 32'h1234);
    check_read(INGEST_ERRORS, 0);

    // A write and an increment in the same cycle leave zero
    pulse_events(6'h03, 2);
    fork
      apb_write(OVERRUN_COUNT, 32'h1);
      events_with_write(6'h01);
    join
    check_read(OVERRUN_COUNT, 0);
    fork
      apb_write(INGEST_ERRORS, 32'h1);
      events_with_write(6'h02);
    join
    check_read(INGEST_ERRORS, 0);

    // Saturation of the error counters and wrapping of PROFILE_COUNT
    pulse_events(6'h23, 65533);
    check_read(OVERRUN_COUNT, 65533);
    pulse_events(6'h23, 4);
    check_read(OVERRUN_COUNT, 32'hFFFF);
    check_read(INGEST_ERRORS, 32'hFFFF);
    check_read(PROFILE_COUNT, 7);
    check_read(STATUS, 32'h03);
    apb_write(STATUS, 32'h03);

    // BACK-TO-BACK ACCESSES
    repeat (10) begin
      data = $urandom;
      apb_write(THRESHOLD, data);
      check_read(THRESHOLD, data);
      expect_threshold = data;
    end

    // A clk slower than pclk makes the bridge wait for the acknowledge to fall
    clk_high = 2600;
    clk_low  = 2700;
    repeat (10) begin
      data = $urandom;
      apb_write(THRESHOLD, data);
      check_read(THRESHOLD, data);
      expect_threshold = data;
    end
    clk_high = 470;
    clk_low  = 471;

    // ACCESSES DURING A RESET
    fork
      hold_reset(2, 60 * 2 * PCLK_HALF);
      begin
        #(8 * PCLK_HALF);
        @(posedge pclk);
        #1;
        repeat (6) begin
          apb_write(THRESHOLD, 32'h5555_AAAA, 1'b1);
          apb_read(ID, data, 1'b1);
          expect_equal("read in reset", data, '0);
        end
      end
    join
    wait_out_of_reset();
    reset_expectations();
    check_configuration();

    // RESETS IN EVERY CYCLE OF AN ACCESS
    for (int kind = 0; kind < 3; kind++)
      for (int delay_ps = 0; delay_ps < 36000; delay_ps += 1100) begin
        reset_during_access(kind, delay_ps, 1'b1);
        reset_during_access(kind, delay_ps + 550, 1'b0);
      end

    // presetn alone keeps the registers and counters
    apb_write(TAP_SHIFT, 32'd9);
    expect_tap_shift = 32'd9;
    pulse_events(6'h01, 3);
    hold_reset(1, 8 * 2 * PCLK_HALF);
    wait_out_of_reset();
    check_configuration();
    check_read(OVERRUN_COUNT, 3);
    hold_reset(0, 8 * 2 * PCLK_HALF);
    wait_out_of_reset();
    reset_expectations();
    check_configuration();
    check_read(OVERRUN_COUNT, 0);
    check_read(STATUS, 0);

    for (int kind = 0; kind < 3; kind++) begin
      $display("reset kind %0d: %0d completed, %0d failed with effect, %0d failed without",
               kind, outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
      checks++;
      if (outcomes[kind][0] == 0 || outcomes[kind][2] == 0)
        fail("resets did not reach both outcomes");
    end
    checks++;
    if (outcomes[1][1] == 0)
      fail("no presetn met a write that had reached the register file");

    if (errors == 0)
      $display("PASS apb_regs_tb: %0d checks", checks);
    else
      $error("FAIL apb_regs_tb: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #400ms;
    $error("FAIL apb_regs_tb: watchdog");
    $finish;
  end

endmodule
