// Carry-lookahead adder with 4-bit groups and a prefix tree over the group carries.
module cla_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [WIDTH-1:0]  bit_generate;
  logic [WIDTH-1:0]  bit_propagate;
  logic [GROUPS-1:0] group_generate;
  logic [GROUPS-1:0] group_propagate;
  logic [GROUPS-1:0] group_carry;
  logic [WIDTH-1:0]  carry;

  assign bit_generate  = a & b;
  assign bit_propagate = a ^ b;

  // GROUP GENERATE AND PROPAGATE
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      int low, high;
      low  = 4 * group;
      high = (low + 3 < WIDTH) ? low + 3 : WIDTH - 1;
      group_generate[group]  = 1'b0;
      group_propagate[group] = 1'b1;
      for (int position = low; position <= high; position++) begin
        group_generate[group]  = bit_generate[position] | (bit_propagate[position] & group_generate[group]);
        group_propagate[group] = group_propagate[group] & bit_propagate[position];
      end
    end
  end

  // CARRIES INTO THE GROUPS
  // Kogge-Stone prefix over the group terms, log2(GROUPS) levels deep.
  always_comb begin
    logic [GROUPS-1:0] span_generate;
    logic [GROUPS-1:0] span_propagate;
    span_generate  = group_generate;
    span_propagate = group_propagate;
    for (int distance = 1; distance < GROUPS; distance *= 2) begin
      for (int group = GROUPS - 1; group >= distance; group--) begin
        span_generate[group]  = span_generate[group] | (span_propagate[group] & span_generate[group-distance]);
        span_propagate[group] = span_propagate[group] & span_propagate[group-distance];
      end
    end
    group_carry[0] = carry_in;
    for (int group = 1; group < GROUPS; group++)
      group_carry[group] = span_generate[group-1] | (span_propagate[group-1] & carry_in);
  end

  // CARRIES INSIDE EACH GROUP
  // Each carry is the sum of products over the lower bits of its group, not a ripple.
  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      int low;
      logic chain;
      low   = position - position % 4;
      chain = 1'b1;
      carry[position] = 1'b0;
      for (int source = position - 1; source >= low; source--) begin
        carry[position] = carry[position] | (chain & bit_generate[source]);
        chain = chain & bit_propagate[source];
      end
      carry[position] = carry[position] | (chain & group_carry[position / 4]);
    end
  end

  assign sum = bit_propagate ^ carry;

endmodule
