# Sourced by flow/place.tcl under laypnr. The effort is named here, not left to the
# tool's default, so that placement repeats across tool updates that move the default.
set_effort normal
