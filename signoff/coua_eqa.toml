# Coua-EQA sign-off configuration
include = "signoff/coua_eqa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lanes64/synth.v"
def = "build/final/coua_eqa.def"
gds = "build/final/coua_eqa.gds"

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
