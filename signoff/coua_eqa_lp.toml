# Coua-EQA release 1.5: release 1.4's function with the snapshot macros' clocks gated, laid out again as a production base
include = "signoff/coua_eqa_lp.limits.toml"
design = "lp/design.json"
patience = 3

[files]
synth = "build/lp/synth/lanes64/synth.v"
def = "build/lp/final/coua_eqa.def"
gds = "build/lp/final/coua_eqa.gds"

# Fill and the closure ECO may only add fill, resize cells and add buffers on the routed layout.
# The frozen check starts from the routed layout before fill, because with no ECO change the
# finished layout equals the final one, which the check refuses as a start.
[frozen]
start = "build/lp/route/9_route.def"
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

# Spare cells have every input tied low and every output open, so the structure check finds no constant output
# on them; their latches are the only finding.
[[allow]]
what = "latch"
names = ["spare_*_dll"]
reason = "spare lockup latches of the port band and pin channel groups, tied off until a metal-only fix stitches a spare flop across the clk_rx to clk_core boundary"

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

# pin order published to integration, which the base keeps
[[rebuilt]]
committed = "doc/handoff/pin_order.csv"
built = "build/lp/handoff/pin_order.csv"

# faults that the project's own checks must catch on the base
[[fault]]
name = "floorplan_die_moved"
patch = "tests/faults/floorplan_die_moved.patch"
command = "make lp-check-floorplan-only"
says = "FAIL fixed outline"
needs = ["build/lp/place/placed.def", "build/lp/place/scan_chains.txt", "build/lp/synth/lanes64/synth.v"]

[[fault]]
name = "reset_bvalid_unknown"
patch = "tests/faults/reset_bvalid_unknown.patch"
command = "make lp-reset-sim-rtl"
says = "core output unknown"

[[fault]]
name = "handoff_sdc_drop_budget"
patch = "tests/faults/handoff_sdc_drop_budget.patch"
command = "make lp-check-handoff-sdc"
says = "check-handoff-sdc: FAIL"
needs = ["build/lp/final/coua_eqa.odb", "build/lp/final/coua_eqa.v", "build/lp/final/coua_eqa.spef"]

[[fault]]
name = "scan_input_swapped"
build = "python3 tests/faults/swap_scan_input.py build/lp/final/coua_eqa.v"
command = "make lp-scan-shift"
says = "chains do not shift"
needs = ["build/lp/final/coua_eqa.v", "build/lp/place/scan_chains.txt"]

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/move_spare.py build/lp/final/coua_eqa.def"
command = "make lp-spare-report-final"
says = "spare_report: FAIL"
needs = ["build/lp/final/coua_eqa.def", "build/lp/place/spare_cells.txt", "build/lp/spare_report/state_11_eco.txt"]

[[fault]]
name = "model_arc_shift"
patch = "tests/faults/model_arc_shift.patch"
build = "make lp-views"
command = "make lp-check-models"
says = "dsp_coef[5] min rise"
needs = ["build/lp/final/coua_eqa.odb", "build/lp/final/coua_eqa.v", "build/lp/final/coua_eqa.spef"]
release = true

[[fault]]
name = "handoff_sdc_unconstrained"
patch = "tests/faults/handoff_sdc_unconstrained.patch"
command = "make lp-check-handoff-sdc"
says = "check_handoff_ports: FAIL shift"
needs = ["build/lp/final/coua_eqa.odb", "build/lp/final/coua_eqa.v", "build/lp/final/coua_eqa.spef"]
release = true
