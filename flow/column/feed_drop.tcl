set corners {{ss SS} {ff FF}}
source [file join [file dirname [info script]] setup.tcl]
read_db $env(DESIGN_DB)
set reports $env(RESULTS)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $env(DESIGN_SPEF)

# GRID DROP
# Same setting as the finish stage: M8 and M9 at the extraction rules' resistance, and
# each instance at the partition's power.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
for {set copy 0} {$copy < $copies} {incr copy} {
    set_pdnsim_inst_power -inst u_carrier_$copy -power [expr {$env(PARTITION_POWER_MW) * 1e-3}]
}

# FEEDS
# Each feed is a folder of source files, one for each net. The drop at the instances is
# their worst pin node, which the feed sets, and the net's worst takes in the channels.
# Every feed is reported, and only those in JUDGED are judged. The others are printed on NOTE
# lines, with the limit beside them.
set max_drop 2.0
set drop [open $reports/drop.rpt w]
set items 0
set failed {}
foreach {feed sources} $env(FEEDS) {
    foreach net {VDD VSS} {
        tee -quiet -file $reports/${feed}_$net.rpt "analyze_power_grid -net $net -corner ss \
            -vsrc $sources/$net.vsrc -voltage_file $reports/${feed}_$net.csv"
        set text [read [set file [open $reports/${feed}_$net.rpt]]]
        close $file
        set read_all [regexp {Percentage drop\s*:\s*(\S+) %} $text -> percent]
        set read_all [expr {$read_all && [regexp {Supply voltage\s*:\s*(\S+) V} $text -> supply]}]
        set read_all [expr {$read_all && [regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> worst]}]
        set level [expr {$net eq "VDD" ? $env(FEED_VOLTS) : 0.0}]
        set instance_worst -1.0
        set text [read [set file [open $reports/${feed}_$net.csv]]]
        close $file
        foreach {line voltage} [regexp -all -inline -line {^u_carrier_\d+,[^\n]*,(\S+)$} $text] {
            set instance_worst [expr {max($instance_worst, abs($voltage - $level))}]
        }
        if {!$read_all || $instance_worst < 0} {
            set verdict FAIL
            puts $drop "FAIL $feed $net drop unread, see $reports/${feed}_$net.rpt"
        } else {
            set instance_percent [expr {100.0 * $instance_worst / $env(FEED_VOLTS)}]
            set verdict [expr {$percent <= $max_drop && $instance_percent <= $max_drop ? "PASS" : "FAIL"}]
            set label [expr {$feed in $env(JUDGED) ? $verdict : "NOTE"}]
            puts $drop [format "%s %s %s drop %.2f %% (%.2f mV), at the instances %.2f %% (%.2f mV),\
                at most %.1f %%" $label $feed $net $percent [expr {$worst * 1e3}] $instance_percent \
                [expr {$instance_worst * 1e3}] $max_drop]
        }
        if {$verdict eq "FAIL" && $feed in $env(JUDGED)} { lappend failed "$feed $net" }
        incr items
    }
}
puts $drop "END $items items"
close $drop

if {[llength $failed]} { error "grid drop over $max_drop % with [join $failed {, }], see $reports/drop.rpt" }
