rtl/clock_gate.sv
tests/models/ICGx1_ASAP7_75t_L.v
rtl/sram_256x64.sv
tests/models/fakeram_256x64.v
rtl/sram_64x28.sv
tests/models/fakeram7_64x28.v
rtl/lag_multiplier.sv
rtl/cordic_vector.sv
rtl/step_divider.sv
rtl/correlator.sv
rtl/cluster.sv
tests/unit/post_tb.sv
