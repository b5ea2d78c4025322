# Sourced by flow/eco.tcl under laypnr.
set_effort normal

# The ECO moves no placed cell, so that only new and resized cells need sites and wires.
# laypnr's hold repair also pads ends that meet the margin narrowly; here it repairs misses only.
set setup_options {-skip_cell_moves}
set hold_options {-skip_cell_moves -hold_missed_only}
