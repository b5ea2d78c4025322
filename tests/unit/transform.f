rtl/cla_adder.sv
rtl/mult_block_2x2.sv
rtl/multiplier_array.sv
rtl/signed_multiplier.sv
rtl/twiddle.sv
rtl/mac_lane.sv
rtl/transform.sv
rtl/tap_round.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
tests/models/fakeram_256x64.v
tests/models/ICGx1_ASAP7_75t_L.v
tests/unit/transform_tb.sv
