# A write to a read-only register sets the register file's error flop: pending, access_write
# and the read-only decode of access_address are ORed into the flop's D. Every flop keeps
# only QN, which carries the complement of the register's value, so the decode starts from
# the complements.

# QN NETS OF THE REGISTER FILE
proc complement {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch: no flop $name" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "patch: $name drives no net" }
    return $net
}

set error_flop [$block findInst {u_reg_file.response_error$_DFFE_PP_}]
if {$error_flop eq "NULL"} { error "patch: no error flop" }
set not_pending [complement {u_reg_file.pending$_DFF_P_}]
set not_write [complement {u_reg_file.access_write$_DFFE_PP_}]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    set not_address($bit) [complement [string map [list @ $bit] {u_reg_file.access_address\[@\]$_DFFE_PP_}]]
}
set old_d [[$error_flop findITerm D] getNet]

# FREE SITES BESIDE THE FLOP
# Rows up to five rows away are scanned for gaps between the placed cells. Each new cell
# takes the free span nearest to the flop, on the site grid and in the row's orientation.
set flop_box [$error_flop getBBox]
set flop_x [$flop_box xMin]
set flop_y [$flop_box yMin]
set reach [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $flop_y) <= $reach} {
        lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach entry $rows {
        lassign $entry row x0 x1 y0 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
            lappend used($row) [list [$box xMin] [$box xMax]]
        }
    }
}

proc place_beside {inst} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach entry $::rows {
        lassign $entry row x0 x1 y0 y1
        set site [[$row getSite] getWidth]
        set taken [lsort -integer -index 0 [expr {[info exists ::used($row)] ? $::used($row) : {}}]]
        set start $x0
        foreach span [concat $taken [list [list $x1 $x1]]] {
            lassign $span from to
            set x [expr {max($start, min($::flop_x, $from - $width))}]
            set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
            if {$x + $width <= $from} {
                set cost [expr {abs($x - $::flop_x) + abs($y0 - $::flop_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x $y0] }
            }
            set start [expr {max($start, $to)}]
        }
    }
    if {$best eq ""} { error "patch: no free site for [$inst getName] near the error flop" }
    lassign $best cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::used($row) [list $x [expr {$x + $width}]]
}

# NEW GATES
# Each gate is named after the net that it drives, with the suffix _gate, because a netlist
# may not give a cell and a net the same name.
proc gate {cell name output inputs} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "patch: no cell $cell" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$::block findNet VDD]
    [$inst findITerm VSS] connect [$::block findNet VSS]
    place_beside $inst
    return $inst
}

proc wire {name} { return [odb::dbNet_create $::block $name] }

# READ-ONLY DECODE
# Word addresses 0x000, 0x008 to 0x00B and 0x010 to 0x02F, with bits 9:6 at zero.
# In the first page: bit 2 low, and bit 3 low with bits 1:0 low, or bit 3 high.
set low_pair [wire ro_write_error_low_pair]
gate NAND2x1_ASAP7_75t_L ro_write_error_low_pair_gate $low_pair [list A $not_address(1) B $not_address(0)]
set low_bits [wire ro_write_error_low_bits]
gate NAND2x1_ASAP7_75t_L ro_write_error_low_bits_gate $low_bits [list A $not_address(3) B $low_pair]
set first_page [wire ro_write_error_first_page]
gate AND4x1_ASAP7_75t_L ro_write_error_first_page_gate $first_page \
    [list A $not_address(5) B $not_address(4) C $not_address(2) D $low_bits]
set value_pages [wire ro_write_error_value_pages]
gate XOR2x1_ASAP7_75t_L ro_write_error_value_pages_gate $value_pages [list A $not_address(5) B $not_address(4)]
set upper_zero [wire ro_write_error_upper_zero]
gate AND4x1_ASAP7_75t_L ro_write_error_upper_zero_gate $upper_zero \
    [list A $not_address(9) B $not_address(8) C $not_address(7) D $not_address(6)]
set read_only [wire ro_write_error_read_only]
gate OA21x2_ASAP7_75t_L ro_write_error_read_only_gate $read_only [list A1 $value_pages A2 $first_page B $upper_zero]

# ERROR FLOP
set write_access [wire ro_write_error_write]
gate NOR2x1_ASAP7_75t_L ro_write_error_write_gate $write_access [list A $not_pending B $not_write]
set new_d [wire ro_write_error_d]
[$error_flop findITerm D] disconnect
gate AO21x1_ASAP7_75t_L ro_write_error_d_gate $new_d [list A1 $write_access A2 $read_only B $old_d]
[$error_flop findITerm D] connect $new_d
