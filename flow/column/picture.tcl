# Run by openroad, which draws pictures, from a DEF of the column.
source [file join [file dirname [info script]] .. settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $env(PARTITION_LEF)
read_def $env(DEF)

# Cells, instances and signal wires, without the taps
save_image -resolution [expr {[info exists env(RESOLUTION)] ? $env(RESOLUTION) : 0.5}] \
    -display_option {Instances/Physical/* false} \
    $env(IMAGE)
