set mode $env(MODE)
set corner [string tolower $env(CORNER)]
set insertion_limit [expr {[info exists env(INSERTION_LIMIT)] ? $env(INSERTION_LIMIT) : 350}]
set skew_limit [expr {[info exists env(SKEW_LIMIT)] ? $env(SKEW_LIMIT) : 80}]
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $env(NETLIST)
link_design doppler

# CASE names an optional script that damages the netlist first, for the check's own test.
if {[info exists env(CASE)] && $env(CASE) ne ""} { source $env(CASE) }

# CLOCK PATH SLEW LIMITS
# set_max_transition is wrapped while the SDC is read, so that its -clock_path limits are
# known by clock.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    sdc_set_max_transition {*}$args
    if {"-clock_path" ni $args} return
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    foreach clock [get_clocks -quiet [lrange $values 1 end]] {
        set name [get_name $clock]
        if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
            dict set slew_limits $name $limit
        }
    }
}
set ::clock_tree_built 1
foreach sdc $env(SDC) { read_sdc $sdc }
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# A clock gate held enabled by case analysis passes no rising edge in the timer, which would
# leave its registers without a clock. The enables named here are freed for this check; they
# do not touch the clock network otherwise.
if {[info exists env(GATE_ENABLES)]} { unset_case_analysis [get_ports $env(GATE_ENABLES)] }

set faults 0
proc result {text failed} {
    global faults mode corner
    puts "[expr {$failed ? "FAIL" : "PASS"}] $mode $corner $text"
    if {$failed} { incr faults }
}

# INSERTION DELAY AND SKEW
# Every register and SRAM clock pin counts, with the late arrival of its rising edge.
# CLOCK_PINS, where given, holds the number of pins expected for each clock (clk=N pclk=M).
set pins_expected {}
if {[info exists env(CLOCK_PINS)]} {
    foreach item $env(CLOCK_PINS) { dict set pins_expected {*}[split $item =] }
}
set reached {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) == Inf} {
            result "$name: no arrival at [get_full_name $pin]" 1
            continue
        }
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
        dict set reached [get_full_name $pin] $name
    }
    if {![llength $late]} {
        result "$name: no clock pins reached" 1
        continue
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set count_text ""
    set count_wrong 0
    if {[dict exists $pins_expected $name]} {
        set count_text " ([dict get $pins_expected $name] expected)"
        set count_wrong [expr {[llength $late] != [dict get $pins_expected $name]}]
    }
    result [format "%s: %d clock pins%s, insertion %.1f ps (limit %s), skew %.1f ps, early %.1f ps (limit %s)" \
        $name [llength $late] $count_text $insertion $insertion_limit $skew $early_skew $skew_limit] \
        [expr {$count_wrong || $insertion > $insertion_limit || $skew > $skew_limit || $early_skew > $skew_limit}]
}

# Registers that no clock reaches in this mode would drop out of the figures above. A spare
# flop is unused while its clock pin is open or on a tie cell's net, and the unused ones must
# number SPARE_FLOPS less the spares that a fix names in USED_SPARES. A named spare must be
# reached by SPARE_CLOCK (clk by default).
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 1 }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"
            && [regexp {^TIE(LO|HI)} [get_property [get_cells -of_objects $other] ref_name]]} { return 1 }
    }
    return 0
}
set used_spares [expr {[info exists env(USED_SPARES)] ? $env(USED_SPARES) : ""}]
set spare_clock [expr {[info exists env(SPARE_CLOCK)] && $env(SPARE_CLOCK) ne "" ? $env(SPARE_CLOCK) : "clk"}]
set missed {}
set spares 0
set strays {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(spare_[^/]+)/CLK$} $name -> instance]} {
        if {[tied $pin]} { incr spares; continue }
        if {$instance ni $used_spares} { lappend strays $instance }
    }
    if {[dict exists $reached $name]} continue
    lappend missed $name
}
set spare_total [expr {[info exists env(SPARE_FLOPS)] && $env(SPARE_FLOPS) ne "" ? $env(SPARE_FLOPS) : 0}]
set spares_expected [expr {$spare_total - [llength $used_spares]}]
set used_text [expr {[llength $used_spares] ? " ($spare_total less [llength $used_spares] used)" : ""}]
result "[llength $missed] clock pins reached by no clock [lrange $missed 0 4]" [llength $missed]
result "$spares spare flops with their clock pins tied, $spares_expected expected$used_text" [expr {$spares != $spares_expected}]
if {[llength $strays]} {
    result "[llength $strays] spare flops clocked but not named in USED_SPARES [lrange $strays 0 4]" 1
}
foreach instance $used_spares {
    set pin [get_pins -quiet $instance/CLK]
    if {![string match spare_* $instance] || $pin eq ""} {
        result "used spare $instance is no spare flop of the design" 1
    } elseif {[tied $pin]} {
        result "used spare $instance has its clock pin tied" 1
    } else {
        set name [get_full_name $pin]
        set clock [expr {[dict exists $reached $name] ? [dict get $reached $name] : "no clock"}]
        result "used spare $instance: clock pin on [get_full_name [get_nets -of_objects $pin]], reached by $clock ($spare_clock expected)" \
            [expr {$clock ne $spare_clock}]
    }
}

# SLEW IN THE TREE
set worst {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $worst $name]} {
        result "$name: no pins in the clock network" 1
        continue
    }
    lassign [dict get $worst $name] slew pin
    if {[dict exists $slew_limits $name]} {
        set limit [dict get $slew_limits $name]
        result [format "%s: worst slew %.1f ps at %s (limit %s)" $name $slew $pin $limit] [expr {$slew > $limit}]
    } else {
        result [format "%s: worst slew %.1f ps at %s (the SDC sets no clock path limit)" $name $slew $pin] 0
    }
}

puts "[expr {$faults ? "FAIL" : "PASS"}] $mode $corner clock tree: $faults faults"
exit [expr {$faults ? 1 : 0}]
