include = "signoff/doppler.limits.toml"
design = "$source/designs/doppler.json"
name = "doppler_release3"

# Release 3.0 is a new layout of the copy patched with ro_write_error, write_refused_flag and
# port_defects, which make builds in the patch build of port_defects, on release 1.0's outline
# and pins.
[vars]
source = "build/doppler-eco/port_defects/source"
build = "build/doppler-release3"
released = "build/doppler"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tests/models/fakeram7_64x28.v"]

[files]
synth = "$build/synth/doppler.v"
def = "$build/finish/doppler.def"
gds = "$build/finish/doppler.gds"

# The column abuts the partition's outline and pins, so a new layout keeps release 1.0's.
[frozen]
start = "$released/finish/doppler.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the column abuts the partition's outline and pins, which release 3.0 keeps from release 1.0; its cells, clock tree and wires are laid out anew"

[[mode]]
name = "func"
sdc = ["constraints/doppler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doppler_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first placement"

# The bridge takes the synchronized presetn as a synchronous reset with no fan-out register,
# so the reset's asynchronous assertion reaches its flops directly. Only the APB master sees
# those flops, and the same presetn holds it in reset, so a flop that resolves late at
# assertion has no reader.
[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_bridge.*"]
modes = ["func"]
reason = "asynchronous assertion of presetn into the APB bridge, whose only reader is the APB master held in reset by the same pin"

# The ready flop of the estimate stream takes the clk synchronizer's output, which asserts with
# rst_n, so that the stream stops at the second edge after the fall. It is the one flop that
# samples the assertion without a second stage: it has the rest of the cycle to resolve before
# the source samples it, and the ingest flops that read it in that cycle are cleared by the
# registered reset at the next edge but one.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingest.s_axis_tready*"]
modes = ["func"]
reason = "asynchronous assertion of rst_n into the s_axis_tready flop, through the clk synchronizer's output; the flop has the rest of the cycle to resolve before the source samples it, and the ingest flops that read it then are cleared by the registered reset before their state is used"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the two-flop synchronizers u_rst_sync (clk) and u_preset_sync (pclk)"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the synchronizers and their copies are bypassed and every flop takes its reset from the pins, which the tester holds while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stages*"]
to = ["u_rst_to_pclk.stages*"]
reason = "the synchronized clk reset is carried into pclk by the two flops of u_rst_to_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_preset_sync.stages*"]
to = ["u_preset_to_clk.stages*"]
reason = "the synchronized pclk reset is carried into clk by the two flops of u_preset_to_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request$*"]
to = ["u_reg_file.u_request_sync.stages*"]
gated_by = ["rst_registers$*", "u_preset_to_clk.stages*"]
reason = "the request of the register handshake, synchronized in clk; the synchronizer is cleared by the registered rst_n and the clk copy of presetn"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge$*"]
to = ["u_apb_bridge.u_acknowledge_sync.stages*"]
gated_by = ["u_preset_sync.stages*", "u_rst_to_pclk.stages*"]
reason = "the acknowledge of the register handshake, synchronized in pclk; the synchronizer is cleared by the synchronized presetn and the pclk copy of rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.word_address*", "u_apb_bridge.request_write*"]
reason = "address, direction and write data are held by the bridge while request is high, and the register file takes them once on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.response_read_data*", "u_reg_file.response_error*"]
reason = "read data and error are held by the register file while acknowledge is high, and the bridge takes them on the synchronized acknowledge"

# PORTS BEYOND THE LOCKED BUDGETS
# Scan data is timed at half the period of its chain's clock in both modes.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0.0, 50.0]
load_ff = 10

# Clocks, resets and test controls carry no data budget, only their driver.
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# In shift mode the functional ports keep the specification's budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, and the interface ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge tells the access phase from apb_psel and its own registered apb_pready, so the enable carries nothing it needs"
