# Run by openroad from the placed DEF, since the layout tool draws no pictures.
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $env(DEF)

# Cells and macros without the power grid, taps and end caps
save_image -resolution 0.16 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $env(IMAGE)
