# One functional flop taken off its chain: the flop after the first one of chain 2 takes its
# scan input from the net that feeds the first one, so the first flop is in no chain.
proc next_scan_input {net} {
    set front [list $net]
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
            }
        }
        set front $next
    }
    error "no scan input found"
}

set block [ord::get_db_block]
set first_input [next_scan_input [[$block findBTerm {scan_in[2]}] getNet]]
set feed [$first_input getNet]
set second_input [next_scan_input [[[$first_input getInst] findITerm QN] getNet]]
$second_input disconnect
$second_input connect $feed
