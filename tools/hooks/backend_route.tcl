# Sourced by flow/route.tcl under laypnr.
set_effort normal

# Hold at the fast corner loses a few ps from estimated to extracted wires. laypnr repairs
# on extracted wires and routes its own changes; scan enable stays free as in the other repairs.
proc repair_routed {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_routed_timing -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
