tests/unit/apb_regs_tb.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/reset_cross.sv
rtl/apb_bridge.sv
rtl/reg_file.sv
