rtl/twiddle.sv
tests/unit/twiddle_tb.sv
