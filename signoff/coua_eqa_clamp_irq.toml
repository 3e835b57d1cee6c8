# Coua-EQA release 1.4: the clamp interrupt, a metal-only fix on the production base (release 1.3)
include = "signoff/coua_eqa.limits.toml"
design = "eco/clamp_irq/design.json"
patience = 3

# Release 1.3's final layout is the start. Its base layers, ports, pins, pin order, outline and clock tree stay,
# so the fix changes metal and via shapes alone.
[frozen]
start = "build/spare/final/coua_eqa.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the two used spare flops become clk_cfg sinks, irq_status[2] and irq_enable[2] on the ungated leaf clknet_leaf_5__010430_ that clocks their neighbours in u_cfg_regs (irq_enable[1:0] load through a hold mux, not a clock gate, so irq_enable[2] takes a spare hold mux on the same write enable); no clock cell is added, moved or resized"
except = ["spare_g27_sdfh_1", "spare_g27_sdfh_0"]

# targets of the fix, set from the spare map before the routing run (runs/012_clamp_interrupt.rst)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 55 edited nets (26 new, 25 tapped, 4 tie nets cut) and an allowance of 15 for the router's neighbours,
# 55 x (1163 - 905) / 905 = 15.7 rounded down, from release 1.1's 1,163 rerouted nets for 905 edited
[[goal]]
figure = "nets_rerouted"
max = 70

[files]
synth = "build/eco/clamp_irq/synth/synth.v"
def = "build/eco/clamp_irq/final/coua_eqa.def"
gds = "build/eco/clamp_irq/final/coua_eqa.gds"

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


[[rebuilt]]
committed = "doc/handoff/pin_order.csv"
built = "build/eco/clamp_irq/handoff/pin_order.csv"

[[rebuilt]]
committed = "eco/clamp_irq/spare_map"
built = "build/eco/clamp_irq/map/spare_map"

# faults that the bench and the project's own checks must catch on release 1.4
[[fault]]
name = "clamp_irq_zero_count"
patch = "tests/faults/clamp_irq_zero_count.patch"
build = "make eco-clamp-irq-src"
fails = "bench"

[[fault]]
name = "scan_input_swapped"
build = "python3 tests/faults/swap_scan_input.py build/eco/clamp_irq/final/coua_eqa.v"
command = "make eco-clamp-irq-scan-shift"
says = "chains do not shift"
needs = ["build/eco/clamp_irq/final/coua_eqa.v", "build/eco/clamp_irq/final/scan_chains.txt"]

[[fault]]
name = "spare_used_tied"
build = "python3 tests/faults/spare_used_tied.py --map build/eco/clamp_irq/map/spare_map --state build/eco/clamp_irq/spare_report/state_clamp_irq.txt --def build/eco/clamp_irq/final/coua_eqa.def --state-out build/eco/clamp_irq/spare_report/state_clamp_irq.txt --def-out build/eco/clamp_irq/final/coua_eqa.def"
command = "make eco-clamp-irq-spare-report-final"
says = "spare_report: FAIL"
needs = ["build/eco/clamp_irq/final/coua_eqa.def", "build/eco/clamp_irq/map/spare_map", "build/eco/clamp_irq/spare_report/state_clamp_irq.txt", "build/spare/place/spare_cells.txt"]

[[fault]]
name = "spare_unused_rewired"
build = "python3 tests/faults/spare_unused_rewired.py --map build/eco/clamp_irq/map/spare_map --state build/eco/clamp_irq/spare_report/state_clamp_irq.txt --def build/eco/clamp_irq/final/coua_eqa.def --state-out build/eco/clamp_irq/spare_report/state_clamp_irq.txt --def-out build/eco/clamp_irq/final/coua_eqa.def"
command = "make eco-clamp-irq-spare-report-final"
says = "spare_report: FAIL"
needs = ["build/eco/clamp_irq/final/coua_eqa.def", "build/eco/clamp_irq/map/spare_map", "build/eco/clamp_irq/spare_report/state_clamp_irq.txt", "build/spare/place/spare_cells.txt"]

[[fault]]
name = "mask_base_layer"
build = "python3 tests/faults/mask_base_layer.py --gds build/eco/clamp_irq/final/coua_eqa.gds --top coua_eqa --out build/eco/clamp_irq/final/coua_eqa.gds --fault shape --layer 17/0"
command = "make eco-clamp-irq-mask-report-only"
says = "mask_report: FAIL, base layer"
needs = ["build/eco/clamp_irq/final/coua_eqa.gds", "build/spare/final/coua_eqa.gds"]

[[fault]]
name = "reset_bvalid_unknown"
patch = "tests/faults/reset_bvalid_unknown.patch"
command = "make eco-clamp-irq-reset-sim-rtl"
says = "core output unknown"

[[fault]]
name = "handoff_sdc_drop_budget"
patch = "tests/faults/handoff_sdc_drop_budget.patch"
command = "make eco-clamp-irq-check-handoff-sdc"
says = "check-handoff-sdc: FAIL"
needs = ["build/eco/clamp_irq/final/coua_eqa.odb", "build/eco/clamp_irq/final/coua_eqa.v", "build/eco/clamp_irq/final/coua_eqa.spef"]

[[fault]]
name = "model_arc_shift"
patch = "tests/faults/model_arc_shift.patch"
build = "make eco-clamp-irq-views"
command = "make eco-clamp-irq-check-models"
says = "dsp_coef[5] min rise"
needs = ["build/eco/clamp_irq/final/coua_eqa.odb", "build/eco/clamp_irq/final/coua_eqa.v", "build/eco/clamp_irq/final/coua_eqa.spef"]
release = true

[[fault]]
name = "handoff_sdc_unconstrained"
patch = "tests/faults/handoff_sdc_unconstrained.patch"
command = "make eco-clamp-irq-check-handoff-sdc"
says = "check_handoff_ports: FAIL shift"
needs = ["build/eco/clamp_irq/final/coua_eqa.odb", "build/eco/clamp_irq/final/coua_eqa.v", "build/eco/clamp_irq/final/coua_eqa.spef"]
release = true
