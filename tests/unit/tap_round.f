rtl/tap_round.sv
tests/unit/tap_round_tb.sv
