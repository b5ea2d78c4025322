rtl/cordic_rotate.sv
tests/unit/cordic_reference.sv
tests/unit/cordic_rotate_tb.sv
