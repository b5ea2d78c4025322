// Phase index and twiddle factor of one lane.
module twiddle (
  input  logic        clk,
  input  logic [5:0]  tap,        // k of the lane's current group
  input  logic        start,      // sample 0 of a group, taken with advance
  input  logic        advance,    // one sample
  output logic [11:0] c,
  output logic [12:0] e,          // d - c
  output logic [12:0] f           // c + d
);

  // Q[i] = round half to even of 2047 sin(2 pi i / 512), i = 0 to 128
  function automatic logic [10:0] quarter_sine(input logic [7:0] index);
    case (index)
        0: quarter_sine = 11'd0;       1: quarter_sine = 11'd25;      2: quarter_sine = 11'd50;      3: quarter_sine = 11'd75;
        4: quarter_sine = 11'd100;     5: quarter_sine = 11'd126;     6: quarter_sine = 11'd151;     7: quarter_sine = 11'd176;
        8: quarter_sine = 11'd201;     9: quarter_sine = 11'd226;    10: quarter_sine = 11'd251;    11: quarter_sine = 11'd275;
       12: quarter_sine = 11'd300;    13: quarter_sine = 11'd325;    14: quarter_sine = 11'd350;    15: quarter_sine = 11'd375;
       16: quarter_sine = 11'd399;    17: quarter_sine = 11'd424;    18: quarter_sine = 11'd449;    19: quarter_sine = 11'd473;
       20: quarter_sine = 11'd497;    21: quarter_sine = 11'd522;    22: quarter_sine = 11'd546;    23: quarter_sine = 11'd570;
       24: quarter_sine = 11'd594;    25: quarter_sine = 11'd618;    26: quarter_sine = 11'd642;    27: quarter_sine = 11'd666;
       28: quarter_sine = 11'd690;    29: quarter_sine = 11'd713;    30: quarter_sine = 11'd737;    31: quarter_sine = 11'd760;
       32: quarter_sine = 11'd783;    33: quarter_sine = 11'd807;    34: quarter_sine = 11'd830;    35: quarter_sine = 11'd852;
       36: quarter_sine = 11'd875;    37: quarter_sine = 11'd898;    38: quarter_sine = 11'd920;    39: quarter_sine = 11'd943;
       40: quarter_sine = 11'd965;    41: quarter_sine = 11'd987;    42: quarter_sine = 11'd1009;   43: quarter_sine = 11'd1031;
       44: quarter_sine = 11'd1052;   45: quarter_sine = 11'd1074;   46: quarter_sine = 11'd1095;   47: quarter_sine = 11'd1116;
       48: quarter_sine = 11'd1137;   49: quarter_sine = 11'd1158;   50: quarter_sine = 11'd1179;   51: quarter_sine = 11'd1199;
       52: quarter_sine = 11'd1219;   53: quarter_sine = 11'd1239;   54: quarter_sine = 11'd1259;   55: quarter_sine = 11'd1279;
       56: quarter_sine = 11'd1299;   57: quarter_sine = 11'd1318;   58: quarter_sine = 11'd1337;   59: quarter_sine = 11'd1356;
       60: quarter_sine = 11'd1375;   61: quarter_sine = 11'd1393;   62: quarter_sine = 11'd1411;   63: quarter_sine = 11'd1430;
       64: quarter_sine = 11'd1447;   65: quarter_sine = 11'd1465;   66: quarter_sine = 11'd1483;   67: quarter_sine = 11'd1500;
       68: quarter_sine = 11'd1517;   69: quarter_sine = 11'd1533;   70: quarter_sine = 11'd1550;   71: quarter_sine = 11'd1566;
       72: quarter_sine = 11'd1582;   73: quarter_sine = 11'd1598;   74: quarter_sine = 11'd1614;   75: quarter_sine = 11'd1629;
       76: quarter_sine = 11'd1644;   77: quarter_sine = 11'd1659;   78: quarter_sine = 11'd1674;   79: quarter_sine = 11'd1688;
       80: quarter_sine = 11'd1702;   81: quarter_sine = 11'd1716;   82: quarter_sine = 11'd1729;   83: quarter_sine = 11'd1743;
       84: quarter_sine = 11'd1756;   85: quarter_sine = 11'd1769;   86: quarter_sine = 11'd1781;   87: quarter_sine = 11'd1793;
       88: quarter_sine = 11'd1805;   89: quarter_sine = 11'd1817;   90: quarter_sine = 11'd1828;   91: quarter_sine = 11'd1840;
       92: quarter_sine = 11'd1850;   93: quarter_sine = 11'd1861;   94: quarter_sine = 11'd1871;   95: quarter_sine = 11'd1881;
       96: quarter_sine = 11'd1891;   97: quarter_sine = 11'd1901;   98: quarter_sine = 11'd1910;   99: quarter_sine = 11'd1919;
      100: quarter_sine = 11'd1927;  101: quarter_sine = 11'd1936;  102: quarter_sine = 11'd1944;  103: quarter_sine = 11'd1951;
      104: quarter_sine = 11'd1959;  105: quarter_sine = 11'd1966;  106: quarter_sine = 11'd1973;  107: quarter_sine = 11'd1979;
      108: quarter_sine = 11'd1986;  109: quarter_sine = 11'd1992;  110: quarter_sine = 11'd1997;  111: quarter_sine = 11'd2003;
      112: quarter_sine = 11'd2008;  113: quarter_sine = 11'd2012;  114: quarter_sine = 11'd2017;  115: quarter_sine = 11'd2021;
      116: quarter_sine = 11'd2025;  117: quarter_sine = 11'd2028;  118: quarter_sine = 11'd2032;  119: quarter_sine = 11'd2035;
      120: quarter_sine = 11'd2037;  121: quarter_sine = 11'd2039;  122: quarter_sine = 11'd2041;  123: quarter_sine = 11'd2043;
      124: quarter_sine = 11'd2045;  125: quarter_sine = 11'd2046;  126: quarter_sine = 11'd2046;  127: quarter_sine = 11'd2047;
      128: quarter_sine = 11'd2047;
      default: quarter_sine = 11'd0;
    endcase
  endfunction

  // PHASE INDEX
  // The mirrored offset 128 - m[6:0] is formed here as well, so that the next stage is only the table.
  logic [8:0] phase;
  logic [8:0] current;
  logic [1:0] quadrant;
  logic [7:0] direct_index;
  logic [7:0] mirror_index;

  assign current = start ? 9'd0 : phase;

  always_ff @(posedge clk)
    if (advance) begin
      phase        <= current + {3'd0, tap};
      quadrant     <= current[8:7];
      direct_index <= {1'b0, current[6:0]};
      mirror_index <= 8'd128 - {1'b0, current[6:0]};
    end

  // TABLE
  logic [10:0] direct;
  logic [10:0] mirror;
  logic [1:0]  quadrant_q;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  assign direct = quarter_sine(direct_index);
  assign mirror = quarter_sine(mirror_index);

  always_ff @(posedge clk) begin
    quadrant_q       <= quadrant;
    sine_magnitude   <= quadrant[0] ? mirror : direct;
    cosine_magnitude <= quadrant[0] ? direct : mirror;
  end

  // SIGNS
  logic [11:0] cosine;
  logic [11:0] minus_sine;

  always_ff @(posedge clk) begin
    minus_sine <= quadrant_q[1] ? {1'b0, sine_magnitude} : -{1'b0, sine_magnitude};
    cosine     <= (quadrant_q[1] ^ quadrant_q[0]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
  end

  // PRE-SUMS
  always_ff @(posedge clk) begin
    c <= cosine;
    e <= {minus_sine[11], minus_sine} - {cosine[11], cosine};
    f <= {cosine[11], cosine} + {minus_sine[11], minus_sine};
  end

endmodule
