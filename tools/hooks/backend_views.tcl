# Sourced by flow/views.tcl under laypnr. laypnr times the inputs of a gate that share one
# net as switching together, and sign-off's timer times them one by one. Synthesis gives
# about 5,900 AO and OA cells a doubled input, and through them laypnr's own default makes
# a port's hold up to 14 ps worse at SS than sign-off reads it flat. The views follow
# sign-off, which times the column through them; repair keeps the default.
set_joint_inputs 0
