# WRITE_REFUSED, STATUS bit 5, made from release 2.0's spare cells in metal alone. The flag
# is set by a write that the register file refuses, cleared by a STATUS write with bit 5 at
# 1, and reset with the status flops:
#   next = !rst & (pending & access_write & error_next | flag & !(write_status & data[5]))
# where error_next is the D of response_error, which during pending holds the refusal. Its
# read term ORs pending & (address == STATUS) & flag into the D of response_read_data[5].
# Every flop has only QN, so each register's true value is taken through a spare inverter.
source [file join [file dirname [info script]] ../../flow/metal_procs.tcl]
read_db $env(PREVIOUS)
set block [ord::get_db_block]
set changes [open $env(RESULTS)/changes.rpt w]

# REGISTERS
set status_flops [registers {u_reg_file.status\[*\]$*}]
if {[llength $status_flops] != 5} { error "patch: [llength $status_flops] status flops, 5 expected" }
set pending [register {u_reg_file.pending$*}]
set access_write [register {u_reg_file.access_write$*}]
set access_data_5 [register {u_reg_file.access_data\[5\]$*}]
set error_flop [register {u_reg_file.response_error$*}]
set read_data_5 [register {u_reg_file.response_read_data\[5\]$*}]
set not_pending [pin_net $pending QN]
set not_write [pin_net $access_write QN]
set not_data_5 [pin_net $access_data_5 QN]
set error_next [pin_net $error_flop D]
set read_data_5_next [pin_net $read_data_5 D]

# CLOCK LEAF
# The leaf that clocks every status flop, read from their clock pins.
set leaves [lsort -unique [lmap flop $status_flops { [pin_net $flop CLK] getName }]]
if {[llength $leaves] != 1} { error "patch: the status flops are on the leaves $leaves" }
set clock_leaf [$block findNet [lindex $leaves 0]]
puts $changes "clock leaf: [$clock_leaf getName], the leaf net on the clock pins of the five status flops"

# WRITE STROBE AND ADDRESS DECODE
# pending & access_write is a NOR2 of the two flops' QN nets (release 1.1's patch added a
# second one). The STATUS write strobe is the AND2 of such a net and the address decode,
# found within three gates of every status flop's D, and its other input is the decode of
# address 0x014.
set write_access {}
foreach sink [sinks $not_pending] {
    set inst [$sink getInst]
    if {![string match NOR2* [[$inst getMaster] getName]]} continue
    if {[lsort [lmap net [input_nets $inst] { $net getName }]] eq [lsort [list [$not_pending getName] [$not_write getName]]]} {
        lappend write_access [output_net $inst]
    }
}
if {$write_access eq ""} { error "patch: no NOR2 of pending and access_write" }
set strobes {}
foreach flop $status_flops {
    set found {}
    foreach net [fan_in [pin_net $flop D] 3] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        foreach input [input_nets [$driver getInst]] {
            if {[lsearch -exact $write_access $input] >= 0} { lappend found [$net getName] }
        }
    }
    lappend strobes [lsort -unique $found]
}
set common [lindex $strobes 0]
foreach found [lrange $strobes 1 end] {
    set common [lmap name $common { expr {[lsearch -exact $found $name] >= 0 ? $name : [continue]} }]
}
if {[llength $common] != 1} { error "patch: write strobe candidates '$common' common to the status flops" }
set write_status [$block findNet [lindex $common 0]]
set strobe_gate [[driver_of $write_status] getInst]
if {![string match AND2* [[$strobe_gate getMaster] getName]]} { error "patch: the strobe's gate is not an AND2" }
set strobe_inputs [input_nets $strobe_gate]
set status_address [lindex [lmap net $strobe_inputs { expr {[lsearch -exact $write_access $net] >= 0 ? [continue] : $net} }] 0]
set strobe_access [lindex [lmap net $strobe_inputs { expr {[lsearch -exact $write_access $net] >= 0 ? $net : [continue]} }] 0]
puts $changes "write strobe: [$write_status getName], from [$strobe_gate getName] ([[$strobe_gate getMaster] getName]) on [$strobe_access getName] (pending and access_write) and [$status_address getName] (address decode of STATUS)"

# RESET
# The reset input of the status flops' next-state gates is the net that leads back, through
# inverters and buffers only, to the register file's reset register. The flag takes the
# first net on that path whose wires stay off the held layers, with its polarity.
set reset_register [register {rst_registers$*}]
set reset [reset_source $status_flops $reset_register]
lassign $reset reset_net reset_active_high walked
puts $changes "reset: [$reset_net getName], active [expr {$reset_active_high ? "high" : "low"}]; $walked"
if {!$reset_active_high} { error "patch: the logic below takes the reset active high" }

# SPARE GROUPS
# The next-state logic and the flop take the register file's group nearest to the status
# flops; the read term takes the group nearest to response_read_data[5] of the others.
lassign [centroid $status_flops] status_x status_y
set flag_group [nearest_group reg_file $status_x $status_y {}]
lassign [centroid [list $read_data_5]] read_x read_y
set read_group [nearest_group reg_file $read_x $read_y [list $flag_group]]
puts $changes "groups: $flag_group for the flop and its next-state logic, $read_group for the read term"

# SCAN NEIGHBOURS
# The flop joins the chain of the status flops between the two consecutive flops of that
# chain that make the shortest detour through it. It takes the scan enable of the flop after it.
set flag_flop [spare $flag_group sdfh]
lassign [centroid [list $flag_flop]] flag_x flag_y
lassign [scan_neighbours $status_flops $flag_x $flag_y] before after link_net
set scan_enable [pin_net $after SE]
puts $changes "scan: between [$before getName] and [$after getName] on [$link_net getName], scan enable [$scan_enable getName]"

# NEXT STATE
set flag_n [new_net write_refused_flag_n]
set flag [new_net write_refused_flag]
set data_5 [new_net write_refused_data_5]
set kept [new_net write_refused_kept]
set refused_write [new_net write_refused_write]
set next_n [new_net write_refused_next_n]
set next [new_net write_refused_next]
use_pin $flag_flop QN $flag_n
use_pin [spare $flag_group inv_0] A $flag_n
use_pin [spare $flag_group inv_0] Y $flag
use_pin [spare $flag_group inv_1] A $not_data_5
use_pin [spare $flag_group inv_1] Y $data_5
use_pin [spare $flag_group nand2_0] A $write_status
use_pin [spare $flag_group nand2_0] B $data_5
use_pin [spare $flag_group nand2_0] Y $kept
use_pin [spare $flag_group nor2_0] A $not_pending
use_pin [spare $flag_group nor2_0] B $not_write
use_pin [spare $flag_group nor2_0] Y $refused_write
use_pin [spare $flag_group aoi22] A1 $refused_write
use_pin [spare $flag_group aoi22] A2 $error_next
use_pin [spare $flag_group aoi22] B1 $flag
use_pin [spare $flag_group aoi22] B2 $kept
use_pin [spare $flag_group aoi22] Y $next_n
use_pin [spare $flag_group nor2_1] A $reset_net
use_pin [spare $flag_group nor2_1] B $next_n
use_pin [spare $flag_group nor2_1] Y $next
use_pin $flag_flop D $next

# CLOCK AND SCAN
use_pin $flag_flop CLK $clock_leaf
use_pin $flag_flop SE $scan_enable
use_pin $flag_flop SI $link_net
use_pin $after SI $flag_n

# READ TERM
set read_n [new_net write_refused_read_n]
set read [new_net write_refused_read]
set read_data_n [new_net write_refused_read_data_n]
set read_data [new_net write_refused_read_data]
use_pin [spare $read_group nand2_0] A $status_address
use_pin [spare $read_group nand2_0] B $flag
use_pin [spare $read_group nand2_0] Y $read_n
use_pin [spare $read_group nor2_0] A $not_pending
use_pin [spare $read_group nor2_0] B $read_n
use_pin [spare $read_group nor2_0] Y $read
use_pin [spare $read_group nor2_1] A $read_data_5_next
use_pin [spare $read_group nor2_1] B $read
use_pin [spare $read_group nor2_1] Y $read_data_n
use_pin [spare $read_group inv_0] A $read_data_n
use_pin [spare $read_group inv_0] Y $read_data
use_pin $read_data_5 D $read_data

# OUTPUTS
finish_edits $changes $env(RESULTS)
close $changes
