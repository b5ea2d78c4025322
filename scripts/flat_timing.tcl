# Run as: MODE=func|shift COLUMN_DIR=DIR PARTITION_DIR=DIR REPORTS=DIR [SDC=FILE] [PARTITION_SDC=FILE] openroad -exit scripts/flat_timing.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $env(MODE)
set reports $env(REPORTS)
set column_dir $env(COLUMN_DIR)
set partition_dir $env(PARTITION_DIR)
set column_sdc [expr {[info exists env(SDC)] ? $env(SDC) : "$project_dir/constraints/doppler_column_$mode.sdc"}]
set partition_sdc [expr {[info exists env(PARTITION_SDC)] ? $env(PARTITION_SDC) : "$project_dir/constraints/doppler_$mode.sdc"}]
file mkdir $reports
set summary [open $reports/summary_$mode.rpt w]
set items 0
set failed 0

proc verdict {line ok} {
    global summary items failed
    puts $summary "[expr {$ok ? "PASS" : "FAIL"}] $line"
    incr items
    if {!$ok} { set failed 1 }
}

# LIBRARIES
# Both corners in one session. The SRAMs have one typical view, read at every corner.
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl

# DESIGN
# Each level's final netlist, linked with its hierarchy so that every instance takes the
# partition's own parasitics by its path.
read_verilog $partition_dir/finish/doppler.v
read_verilog $column_dir/finish/doppler_column.v
link_design -hier doppler_column
read_spef $column_dir/finish/doppler_column.spef
set instances [lmap copy {0 1 2 3 4 5 6 7} { expr {[llength [get_cells -quiet u_carrier_$copy]] ? "u_carrier_$copy" : [continue]} }]
foreach instance $instances {
    read_spef -path $instance $partition_dir/finish/doppler.spef
}
verdict "$mode instances [llength $instances] of 8" [expr {[llength $instances] == 8}]

# CONSTRAINTS
# The column's own, then the partition's exceptions on clocks and library cells, which hold
# inside every instance. Lines that name the partition's ports are left to the column's.
set ::clock_tree_built 1
read_sdc $column_sdc
set_propagated_clock [all_clocks]
set taken 0
set file [open $partition_sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^set_(max_delay|false_path|multicycle_path|timing_derate) .*\[get_(clocks|lib_cells) } $line]} {
        eval $line
        incr taken
    }
}
close $file
verdict "$mode partition exceptions $taken taken from [file tail $partition_sdc]" [expr {$taken > 0}]

# ANNOTATION
# A driver without parasitics is allowed only where nothing reads its net, such as the
# spare outputs of adders and of the history SRAM.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set count unread
set names {}
foreach line [split $text \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
        set listing 1
    } elseif {[string match *Found* $line]} {
        set listing 0
    } elseif {[info exists listing] && $listing && [string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
set unannotated {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { lappend unannotated $name; continue }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} { lappend unannotated $name }
}
verdict "$mode unannotated drivers with loads [llength $unannotated] of $count [lrange $unannotated 0 4]" \
    [expr {[string is integer -strict $count] && [llength $names] == $count && ![llength $unannotated]}]

# REFERENCE
foreach clock {clk pclk} {
    foreach corner {ss ff} {
        puts $summary [format "INFO %s %s %s mean arrival at the registers %.1f ps" $mode $clock $corner \
            [mean_clock_arrival $clock $corner]]
    }
}

# SLACK
# Worst setup and hold over the whole column, at the column's ports by interface, and on
# the slot bus between each pair of neighbours. The timer gives one path for each path
# group, so the worst of them counts.
proc slack {side corner args} {
    set worst none
    foreach path [find_timing_paths -path_delay $side -corner $corner {*}$args] {
        set value [get_property $path slack]
        if {$worst eq "none" || $value < $worst} { set worst $value }
    }
    expr {$worst eq "none" ? "none" : [format %.1f $worst]}
}

proc judge {name corner args} {
    global mode
    foreach side {max min} label {setup hold} {
        set value [slack $side $corner {*}$args]
        verdict "$mode $corner $name $label $value" [expr {$value ne "none" && $value >= 0}]
    }
}

set interfaces {
    stream_in {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast[*] s_axis_tvalid[*] s_axis_tready[*]}
    stream_out {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast[*] m_axis_tvalid[*] m_axis_tready[*]}
    slot_ends {slot_in[*] slot_out[*]}
    apb {apb_paddr[*] apb_psel[*] apb_penable apb_pwrite apb_pwdata[*] apb_prdata[*] apb_pready[*] apb_pslverr[*]}
    scan {scan_in[*] scan_out[*]}
}
foreach corner {ss ff} {
    judge all $corner
    dict for {name ports} $interfaces {
        if {$mode eq "func" && $name eq "scan"} continue
        judge $name $corner -through [get_ports $ports]
    }
    for {set copy 0} {$copy < [llength $instances] - 1} {incr copy} {
        judge "slot_bus u_carrier_$copy-u_carrier_[expr {$copy + 1}]" $corner \
            -through [get_pins u_carrier_$copy/slot_out[*]] -through [get_pins u_carrier_[expr {$copy + 1}]/slot_in[*]]
    }
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/setup_${mode}_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/hold_${mode}_$corner.rpt
}

puts $summary "END $items items"
close $summary
if {$failed} { error "flat timing of $mode failed, see $reports/summary_$mode.rpt" }
