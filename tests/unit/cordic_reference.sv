// Rotation CORDIC written out step by step from the specification, for the testbenches.
package cordic_reference;

  localparam int ARCTANGENT [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                     41, 20, 10, 5, 3, 1, 1, 0};

  function automatic int wrap(input int value, input int bits);
    int shift;
    shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic logic [15:0] saturate(input int value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // Returns {Q, I} of the phasor of a 16-bit angle.
  function automatic logic [31:0] phasor(input logic [15:0] angle);
    int x;
    int y;
    int z;
    int x_shifted;
    int y_shifted;
    if (angle[15] != angle[14]) begin
      x = -19897;
      z = int'($signed(angle ^ 16'h8000));
    end else begin
      x = 19897;
      z = int'($signed(angle));
    end
    y = 0;
    for (int i = 0; i < 16; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (z >= 0) begin
        x = wrap(x - y_shifted, 18);
        y = wrap(y + x_shifted, 18);
        z = wrap(z - ARCTANGENT[i], 17);
      end else begin
        x = wrap(x + y_shifted, 18);
        y = wrap(y - x_shifted, 18);
        z = wrap(z + ARCTANGENT[i], 17);
      end
    end
    return {saturate(y), saturate(x)};
  endfunction

endpackage
