# The spliced DEF becomes the fix's routed database. The spares keep their dont-touch marks,
# which a DEF does not carry, and the stage reports timing on its extracted wires in both modes.
source [file join [file dirname [info script]] settings.tcl]
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl
set reports $env(RESULTS)
read_def $reports/spliced.def
set block [ord::get_db_block]

# SUPPLY PINS
# A DEF lists the supply pins first, while the released database made them last, after the
# signal pins, and the abstract lists pins in the database's order. They are made again at the
# end, with their shapes, so that the abstract equals the released one.
set supplies {}
foreach bterm [$block getBTerms] {
    if {![$bterm isSpecial]} continue
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    lappend supplies [list [$bterm getName] [$bterm getNet] [$bterm getSigType] [$bterm getIoType] $pins]
    odb::dbBTerm_destroy $bterm
}
foreach supply $supplies {
    lassign $supply name net type direction pins
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType $direction
    $bterm setSpecial
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $bpin {*}$box }
        $bpin setPlacementStatus $status
    }
}

# SPARES
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[regexp {^spare_.*_(low|high)$} [$net getName]]} { $net setDoNotTouch 1 }
}
write_db $reports/doppler.odb
write_def $reports/doppler.def

# TIMING
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [corner_libs [string toupper $corner]]
}
set_mode func
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/doppler.spef
read_spef $reports/doppler.spef
set summary [open $reports/summary.rpt w]
foreach {mode corner scene} {func ss ss func ff ff shift ss shift_ss shift ff shift_ff} {
    puts $summary [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $mode $corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $summary [format "limits slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary

# PATHS THROUGH THE FIX
# Paths through the used gates' outputs, into the used flops and out of them
set file [open $reports/used_spares.txt]
set used [get_cells [split [string trim [read $file]] \n]]
close $file
set flops [get_cells -quiet $used -filter is_sequential]
set outputs [get_pins -of_objects $used -filter {direction == output}]
foreach scene {ss ff shift_ss shift_ff} {
    set file $reports/fix_paths_$scene.rpt
    foreach kind {max min} {
        report_checks -scenes $scene -path_delay $kind -through $outputs -group_path_count 3 -digits 1 >> $file
        report_checks -scenes $scene -path_delay $kind -to $flops -group_path_count 3 -digits 1 >> $file
    }
}
