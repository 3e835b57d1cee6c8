# Coua-EQA release 1.1: the CLAMP_COUNT functional ECO on release 1.0
include = "signoff/coua_eqa.limits.toml"
design = "eco/clamp_count/design.json"
patience = 3

[files]
synth = "build/eco/clamp_count/synth/synth.v"
def = "build/eco/clamp_count/final/coua_eqa.def"
gds = "build/eco/clamp_count/final/coua_eqa.gds"

# The ECO keeps the released pins, outline, placement and clock trees. It removes only the gates that the
# replaced cones alone read, as eco/cone_patch.py lists them in build/eco/clamp_count/patch/cones.rpt, and
# adds twelve flops to the clock trees.
[frozen]
start = "build/final/coua_eqa.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the swept gates are read only by the register inputs that the patch replaces, and the new flops are the tally and the count of CLAMP_COUNT, each on a clock leaf of its own domain"
except = [
    # new sinks of the clk_core tree: the CLAMP_COUNT register and its tally
    "u_tap_update.clamp_count[0]$_DFFE_PP_", "u_tap_update.clamp_count[1]$_DFFE_PP_", "u_tap_update.clamp_count[2]$_DFFE_PP_",
    "u_tap_update.clamp_count[3]$_DFFE_PP_", "u_tap_update.clamp_count[4]$_DFFE_PP_", "u_tap_update.clamp_count[5]$_DFFE_PP_",
    "u_tap_update.clamp_tally[0]$_DFFE_PP_", "u_tap_update.clamp_tally[1]$_DFFE_PP_", "u_tap_update.clamp_tally[2]$_DFFE_PP_",
    "u_tap_update.clamp_tally[3]$_DFFE_PP_", "u_tap_update.clamp_tally[4]$_DFFE_PP_", "u_tap_update.clamp_tally[5]$_DFFE_PP_",
    # gates read only by the replaced cones of cfg_rdata[5:0], cfg_rresp[1], cfg_bresp[1], coef_index,
    # coef_value and peak_value, and hold buffers on those cones
    "_050192_", "_050196_", "_050200_", "_050204_", "_050207_", "_050261_", "_050308_", "_050385_",
    "_050388_", "_050391_", "_050394_", "_050395_", "_050403_", "_050404_", "_050405_", "_050407_",
    "_050414_", "_050415_", "_050416_", "_050417_", "_050418_", "_050419_", "_050420_", "_050421_",
    "_050427_", "_050428_", "_050453_", "_050454_", "_050459_", "_050460_", "_050461_", "_050462_",
    "_050467_", "_050468_", "_050469_", "_050470_", "_050471_", "_050472_", "_050477_", "_050479_",
    "_050480_", "_050481_", "_050484_", "_050485_", "_050486_", "_050487_", "_050503_", "_050504_",
    "_050521_", "_050522_", "_050524_", "_050525_", "_050526_", "_050527_", "_050528_", "_050529_",
    "_050532_", "_050538_", "_050539_", "_050540_", "_050543_", "_050556_", "_050558_", "_050559_",
    "_050567_", "_050576_", "_050577_", "_050578_", "_050579_", "_050580_", "_050582_", "_050583_",
    "_050584_", "_050585_", "_050587_", "_050588_", "_050592_", "_050593_", "_050594_", "_050595_",
    "_050596_", "_050599_", "_050615_", "_050616_", "_050624_", "_050629_", "_050631_", "_050632_",
    "_050633_", "_050634_", "_050635_", "_050637_", "_050638_", "_050642_", "_050643_", "_050647_",
    "_050648_", "_050649_", "_050650_", "_050651_", "_050652_", "_050653_", "_050654_", "_050655_",
    "_050658_", "_050676_", "_050677_", "_050695_", "_050696_", "_050697_", "_050698_", "_050702_",
    "_050703_", "_050707_", "_050708_", "_050709_", "_050710_", "_050711_", "_050712_", "_050713_",
    "_050714_", "_050715_", "_050716_", "_050717_", "_050718_", "_050719_", "_050720_", "_050741_",
    "_050743_", "_050744_", "_050749_", "_050751_", "_050752_", "_050753_", "_050754_", "_050755_",
    "_050756_", "_050757_", "_057843_", "_057844_", "_057845_", "_057846_", "_057847_", "_057849_",
    "_057851_", "_057853_", "_057855_", "_057857_", "_081212_", "_081213_", "_081214_", "_081215_",
    "_081216_", "_081217_", "hold3629", "hold3648", "hold3650", "hold4737", "hold4738", "hold4741",
    "hold4785", "hold5386", "hold5406", "hold5413", "hold5416", "hold5445", "hold5450", "hold5459",
    "hold5759", "hold5795", "rebuffer1570", "rebuffer2203", "rebuffer2995", "rebuffer2996"
]

# targets of the ECO, set from the patch's cones before the layout run (runs/008_eco_clamp_count.rst)
[[goal]]
figure = "cells_added"
max = 287

[[goal]]
figure = "cells_removed"
min = 174
max = 174

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1357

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

# pin order published to integration, unchanged by the ECO
[[rebuilt]]
committed = "doc/handoff/pin_order.csv"
built = "build/eco/clamp_count/handoff/pin_order.csv"

# faults that the bench and the project's own checks must catch on release 1.1
[[fault]]
name = "clamp_count_pinned_taps"
patch = "tests/faults/clamp_count_pinned_taps.patch"
build = "make eco-clamp-count-src"
fails = "bench"

[[fault]]
name = "scan_input_swapped"
build = "python3 tests/faults/swap_scan_input.py build/eco/clamp_count/final/coua_eqa.v"
command = "make eco-clamp-count-scan-shift"
says = "chains do not shift"
needs = ["build/eco/clamp_count/final/coua_eqa.v", "build/eco/clamp_count/final/scan_chains.txt"]

[[fault]]
name = "handoff_sdc_unconstrained"
patch = "tests/faults/handoff_sdc_unconstrained.patch"
command = "make eco-clamp-count-check-handoff-sdc"
says = "check_handoff_ports: FAIL shift"
needs = ["build/eco/clamp_count/final/coua_eqa.odb", "build/eco/clamp_count/final/coua_eqa.v", "build/eco/clamp_count/final/coua_eqa.spef"]
release = true
