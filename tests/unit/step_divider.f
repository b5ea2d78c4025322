rtl/step_divider.sv
tests/unit/step_divider_tb.sv
