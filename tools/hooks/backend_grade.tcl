# Sourced by flow/grade.tcl under laypnr.
set_effort high

# The swap changes thresholds only. Sizing moves no placed cell and adds no buffers, which
# the area under 54% has no room for; laypnr's hold repair mends misses and leaves narrow passes.
set swap_options {-sequence vt_swap -skip_cell_moves}
set setup_options {-skip_cell_moves -skip_buffering}
set hold_options {-skip_cell_moves -hold_missed_only}
