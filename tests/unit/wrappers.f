tests/unit/wrappers_tb.sv
rtl/sram_256x64.sv
rtl/sram_64x28.sv
rtl/clock_gate.sv
tests/models/fakeram_256x64.v
tests/models/fakeram7_64x28.v
tests/models/ICGx1_ASAP7_75t_L.v
