rtl/axis_out.sv
tests/unit/axis_out_tb.sv
