`timescale 1ns/1ps

module lanes_tb #(
  parameter int LANES = 4
);

  // CONSTANTS
  localparam int  GROUPS = (64 + LANES - 1) / LANES;
  localparam int  PROFILES = 3;
  localparam int  TAP_SHIFT = 12;
  localparam real PCLK_NS = 4.0;
  localparam int  ANTENNA [PROFILES] = '{1, 2, 1};
  localparam int  SYMBOL [PROFILES] = '{5, 6, 6};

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
  wire  [7:0]  scan_out;
  wire  [47:0] m_axis_tdata;
  wire  [7:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire  [23:0] slot_out;

  doppler #(.LANES(LANES)) dut (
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .slot_in      (24'd0),
    .slot_out     (slot_out)
  );

  // RUN STATE
  int          errors = 0;
  logic [31:0] random_state = 32'hC0FF_EE01;
  logic [31:0] estimates [PROFILES][512];         // {I, Q}
  logic [31:0] taps [PROFILES][64];
  int          writes [4][8][32];
  int          checked_writes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR L=%0d at %0.3f ns: %s", LANES, $realtime, message);
  endfunction

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // REFERENCE TAPS
  function automatic longint quarter_wave(int i);
    real value;
    longint whole;
    value = 2047.0 * $sin(2.0 * 3.14159265358979323846 * i / 512.0);
    whole = longint'($floor(value));
    if (value - whole > 0.5 || (value - whole == 0.5 && whole % 2 != 0))
      whole++;
    return whole;
  endfunction

  function automatic longint sine(int m);
    int i;
    i = m & 127;
    case ((m >> 7) & 3)
      0: return quarter_wave(i);
      1: return quarter_wave(128 - i);
      2: return -quarter_wave(i);
      default: return -quarter_wave(128 - i);
    endcase
  endfunction

  function automatic logic [15:0] narrow(longint value, int shift);
    longint quotient;
    longint remainder;
    if (shift == 0)
      quotient = value;
    else begin
      quotient = value >>> shift;
      remainder = value - (quotient <<< shift);
      if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0]))
        quotient++;
    end
    if (quotient > 32767)
      return 16'h7FFF;
    if (quotient < -32768)
      return 16'h8000;
    return 16'(quotient);
  endfunction

  task automatic reference_taps(int profile);
    longint sum_re;
    longint sum_im;
    longint a;
    longint b;
    longint c;
    longint d;
    int     m;
    for (int k = 0; k < 64; k++) begin
      sum_re = 0;
      sum_im = 0;
      for (int n = 0; n < 512; n++) begin
        m = (n * k) % 512;
        a = longint'($signed(estimates[profile][n][31:16]));
        b = longint'($signed(estimates[profile][n][15:0]));
        c = sine((m + 128) % 512);
        d = -sine(m);
        sum_re += a * c - b * d;
        sum_im += a * d + b * c;
      end
      taps[profile][k] = {narrow(sum_re, TAP_SHIFT), narrow(sum_im, TAP_SHIFT)};
    end
  endtask

  // CLOCKS
  always #0.4705 clk = ~clk;

  initial begin
    #1.337;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // BANK WRITES
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_data [4];

  assign bank_write = {dut.u_bank_3.enable && dut.u_bank_3.write, dut.u_bank_2.enable && dut.u_bank_2.write,
                       dut.u_bank_1.enable && dut.u_bank_1.write, dut.u_bank_0.enable && dut.u_bank_0.write};
  assign bank_address = '{dut.u_bank_0.address, dut.u_bank_1.address, dut.u_bank_2.address, dut.u_bank_3.address};
  assign bank_data = '{dut.u_bank_0.write_data, dut.u_bank_1.write_data, dut.u_bank_2.write_data, dut.u_bank_3.write_data};

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++)
      if (bank_write[bank] === 1'b1)
        check_write(bank, bank_address[bank], bank_data[bank]);
  end

  function automatic void check_write(int bank, logic [7:0] address, logic [63:0] data);
    int position;
    int pair;
    int profile;
    position = int'(address[7:5]);
    pair = int'(address[4:0]);
    profile = -1;
    for (int p = 0; p < PROFILES; p++)
      if (ANTENNA[p] == bank && (SYMBOL[p] & 7) == position)
        profile = p;
    if (profile < 0) begin
      fail($sformatf("write to bank %0d word %02h, which no profile owns", bank, address));
      return;
    end
    writes[bank][position][pair]++;
    checked_writes++;
    if (data !== {taps[profile][2*pair+1], taps[profile][2*pair]})
      fail($sformatf("bank %0d word %02h: written %h, expected taps %0d and %0d = %h",
                     bank, address, data, 2*pair+1, 2*pair, {taps[profile][2*pair+1], taps[profile][2*pair]}));
  endfunction

  // APB
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0)
      fail($sformatf("write of 0x%03h refused", address));
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    data = apb_prdata;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RUN
  initial begin
    logic [31:0] count;
    for (int p = 0; p < PROFILES; p++) begin
      for (int n = 0; n < 512; n++)
        estimates[p][n] = {16'($signed(draw() % 4001) - 2000), 16'($signed(draw() % 4001) - 2000)};
      reference_taps(p);
    end
    #40;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (8)
      @(posedge pclk);
    apb_write(12'h004, TAP_SHIFT);

    for (int p = 0; p < PROFILES; p++)
      for (int beat = 0; beat < 256; beat++) begin
        @(posedge clk);
        #0.2;
        s_axis_tdata = {estimates[p][2*beat+1], estimates[p][2*beat]};
        s_axis_tuser = {6'(SYMBOL[p]), 2'(ANTENNA[p])};
        s_axis_tlast = (beat == 255);
        s_axis_tvalid = 1'b1;
        do
          @(posedge clk);
        while (s_axis_tready !== 1'b1);
        #0.2;
        s_axis_tvalid = 1'b0;
      end

    // each profile takes 512 cycles per group, plus post-processing
    repeat (PROFILES * (GROUPS * 512 + 1100) + 2000)
      @(posedge clk);
    apb_read(12'h02C, count);
    if (count !== PROFILES)
      fail($sformatf("PROFILE_COUNT is %0d, expected %0d", count, PROFILES));
    for (int p = 0; p < PROFILES; p++)
      for (int pair = 0; pair < 32; pair++)
        if (writes[ANTENNA[p]][SYMBOL[p] & 7][pair] != 1)
          fail($sformatf("profile %0d: bank %0d word %02h written %0d times", p, ANTENNA[p],
                         ((SYMBOL[p] & 7) << 5) | pair, writes[ANTENNA[p]][SYMBOL[p] & 7][pair]));

    if (errors == 0)
      $display("LANES %0d PASS: %0d bank writes checked", LANES, checked_writes);
    else
      $display("LANES %0d FAIL: %0d errors", LANES, errors);
    $finish;
  end

endmodule
