rtl/cordic_vector.sv
tests/unit/cordic_vector_tb.sv
