rtl/lag_multiplier.sv
tests/unit/lag_multiplier_tb.sv
