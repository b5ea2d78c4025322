rtl/cla_adder.sv
rtl/mult_block_2x2.sv
rtl/multiplier_array.sv
rtl/signed_multiplier.sv
tests/unit/signed_multiplier_tb.sv
