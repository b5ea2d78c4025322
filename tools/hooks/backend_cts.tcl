# Sourced by flow/cts.tcl under laypnr. The effort is named so that runs repeat across
# updates that move the tool's default.
set_effort normal

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. 40 ps leaves half
# of the 80 ps limit to routing and to the SRAM clock pins that join the tree afterwards.
set tree_options {-max_skew 40}
