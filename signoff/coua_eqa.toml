# Coua-EQA sign-off configuration
include = "signoff/coua_eqa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lanes64/synth.v"
def = "build/final/coua_eqa.def"
gds = "build/final/coua_eqa.gds"

# The closure ECO may only resize cells and add buffers on the routed layout.
[frozen]
start = "build/finish/coua_eqa.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# functional ports during shift, timed against scan_clk at 40%
[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "afe_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hand each scan chain from one clock domain to the next during shift"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the map has bits 31 to 28, so the slave never reads them"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adapt_ctrl.arm", "u_capture.done", "u_tap_update.commit_request", "u_coef_port.commit_ack", "u_cfg_regs.trigger_level", "u_rx_reset_sync.rst_n"]
reason = "the arm and done and the commit request and acknowledge are four-phase handshakes; the software trigger and the rx reset state are levels; each enters a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap_update.commit_bank"]
to = ["u_coef_port.dsp_coef"]
reason = "the commit bank is held while the request is high and loads the port registers only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_adapt_ctrl.holdoff", "u_adapt_ctrl.trigger_mode"]
to = ["u_capture.holdoff_count", "u_capture.software_trigger"]
reason = "the capture settings are shadowed when arm rises and are used only after the synchronized arm"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously into its domain's two-stage synchronizer and released through it"
