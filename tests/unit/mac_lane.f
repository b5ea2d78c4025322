rtl/cla_adder.sv
rtl/mult_block_2x2.sv
rtl/multiplier_array.sv
rtl/signed_multiplier.sv
rtl/mac_lane.sv
tests/unit/mac_lane_tb.sv
