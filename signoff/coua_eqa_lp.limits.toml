# Coua-EQA low-power release: limits from the specification
kind = "block"
kit = "asap7"

# planned size, held at twice the estimate of 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each snapshot SRAM dissipates 2.0 mW for the static drop, beside its Liberty power, which follows the clock
[power]
macro_mw.fakeregfile_128x64 = 2.0

# crossings and asynchronous inputs are bounded to one core period
[timing]
max_delay_ns = 0.9411

# clk_rx at 830.08 MHz plus 200 ppm
[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 1.2044
uncertainty_ns = [0.010, 0.036]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9411
uncertainty_ns = [0.010, 0.030]

# on-block divide-by-2 of clk_core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.8823
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# DSP port, west edge
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.020, 0.785]
output_ns = [-0.015, 0.785]

# AFE control, north edge
[[timing.port]]
name = "afe_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# clk_cfg phase for the integrator, south edge, on clk_core
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.470]

# AXI4-Lite, south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]

# scan, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# snapshot correlation time, printed by the workload as FIGURE snapshot_cycles
# 8,192 symbols at 64 a core cycle, plus 16 cycles of pipeline
[[goal]]
figure = "bench_snapshot_cycles"
max = 144

# outline fixed at RTL freeze: 2:1 die of 96.93 x 193.86 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 18790
max = 18791

# power on the locked workload at TT, the whole run with every clock at its period:
# 88.9 mW with free-running macro clocks, about 62 mW expected with each macro port clocked only when used
[[goal]]
figure = "power_mw"
max = 66.0
