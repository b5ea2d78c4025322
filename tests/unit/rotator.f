rtl/cordic_rotate.sv
rtl/rotator.sv
rtl/slot_timing.sv
rtl/axis_out.sv
tests/unit/cordic_reference.sv
tests/unit/rotator_tb.sv
