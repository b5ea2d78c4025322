rtl/slot_timing.sv
tests/unit/slot_timing_tb.sv
