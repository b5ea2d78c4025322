# The used spare flop's clock pin back on its group's tie-low net, as in release 2.0, while
# its scan and data connections stay as the fix made them.
set pin [get_pins spare_reg_file_3_sdfh/CLK]
disconnect_pin [get_nets -of_objects $pin] $pin
connect_pin [get_nets -of_objects [get_pins spare_reg_file_3_tielo/L]] $pin
