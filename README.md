# Coua-EQA

Coua-EQA is the equalizer adaptation engine of one 106.25 Gb/s PAM4 receive lane. It
captures 128 DSP cycles of ADC samples, PAM4 decisions and error signs into ten
two-clock SRAMs, correlates the window against 36 FFE taps on the 1.0625 GHz core
clock, runs a leaky sign-sign LMS update, commits the new coefficients to the DSP, and
steps the CTLE peaking code of the analog front end. Software controls it through
AXI4-Lite. It is one flat ASAP7 partition of about 50,000 instances, on three
functional clocks (`clk_rx`, `clk_core`, `clk_cfg`) and a scan clock, in the modes
`func` and `shift`.

<img src="doc/coua_eqa_lp.png" alt="Release 1.5, run 037: the routed layout with the two SRAM columns on the west side, the pin channel between them and the standard-cell core to the east" height="360">

The picture shows release 1.5's routed layout from run 037 (`make lp-final`), with the
two SRAM columns on the west side and the standard-cell core to the east.

## Status

Release 1.5 (`coua_eqa_lp`, the low-power configuration, with the clocks of the
snapshot macros gated and the design laid out again) is signed off, and its release
commit is `7b3a22b`. Its figures below come from run 037 (sign-off with the record
written and own checks, commit `33e4ecd`'s layout, recorded in `7dc16d9`). It takes
55.1 mW on the workload against a goal of 66 mW, and 34.8% of release 1.4's idle
power. Run 039 cloned `7b3a22b` into an empty folder on a new machine and ran `make
signoff` with the release bars: SIGNOFF PASS for all six designs, releases 1.0 to 1.5
(32 passed each, every planted fault caught, the record judged 20 of 20), the own
checks passed on all six layouts, and every final DEF kept its recorded checksum, in
2 h 17 min. `make signoff` builds and signs off the six designs (`SIGNOFF_DESIGNS`
picks fewer), and `tb/pending` is empty.

Release 1.4 (`coua_eqa_clamp_irq`, the clamp interrupt made in metal on the production
base, release commit `12c4470`) is the previous release. Its figures below come from
run 029 (own checks, commit `238e582`) and run 030 (sign-off with the record written,
commit `2da2aa8`).

[doc/releases.rst](doc/releases.rst) describes every release with the figures of
each, and [doc/weaknesses.rst](doc/weaknesses.rst) lists the known weaknesses.

## Targets and results

Figures that rest on the SRAM's typical-only abstract (its timing, power and the IR
drop) are estimates. [runs/](runs/) has the records.

| Target | Limit | Release 1.5, runs 037 to 039 | Release 1.4, runs 029 and 030 | By |
|---|---|---|---|---|
| Setup at SS, 5% OCV, `func` | slack >= 0 | +57.6 ps | +46.0 ps (`clk_core`) | sign-off |
| Hold at SS / FF, both modes | slack >= 0 | +6.6 / +4.8 ps | +7.8 / +5.1 ps | sign-off |
| Hold at TT, both modes | slack >= 0 | +10.5 ps (`shift`), +5.6 ps (`func`); sign-off's TT: +4.7 / +6.8 ps | +3.9 ps (`shift`), +11.0 ps (`func`) | `scripts/hold_tt.tcl` |
| Skew, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 80 ps | 30.1 / 20.4 / 9.5 ps | 49.6 / 24.6 / 6.6 ps | `scripts/clock_report.tcl` |
| Skew over all flops in `shift` (SS) | 80 ps | 32.2 ps | 51.6 ps | `scripts/clock_report.tcl` |
| Insertion, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 350 / 350 / 420 ps | 266 / 267 / 260 ps | 281 / 260 / 245 ps | `scripts/clock_report.tcl` |
| Insertion of `scan_clk` in `shift` (SS) | 350 ps | 326 ps | 338 ps | `scripts/clock_report.tcl` |
| Hold buffers, routed database | 8% of cell area | 1.67% (2,017 cells, 131.1 um2) | 1.81% (2,145 cells, 143.1 um2) | `scripts/hold_buffers.tcl` |
| Hold buffers at the DSP input port registers | 51.3 um2 (half of release 1.0's) | 48.95 um2 | the base's 46.99 um2, one cell each | `scripts/hold_buffer_groups.py` |
| SLVT cells | 25% | 0.16% | 0.21% | `scripts/vt_share.py` |
| Starting utilization | 54% | 53.96% (59.06% placed with spares) | the base's 53.95% (59.15% placed with spares) | `scripts/check_floorplan.py` |
| Outline, die area | 2:1, 18,790 to 18,791 um2 | 96.93 x 193.86 um, 18,790.8 um2 | 96.93 x 193.86 um, 18,790.8 um2 | sign-off goal |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | M1 to M7, 0 router violations | sign-off |
| Static IR drop per rail, 2.0 mW per macro | 3% | 0.56% on the worse rail (estimate) | 0.83% VDD, 1.08% VSS (estimate) | sign-off |
| Scan chains, lengths within 10% | 8 | 8 of 1,223 to 1,224 flops, unused spare flops left out | 8 of 1,222 to 1,225 flops, unused spare flops left out | `scripts/check_floorplan.py` |
| Port to SRAM write | 3 `clk_rx` cycles | 2 edges (by structure, the gate adds none) | 2 edges (by structure) | `rtl/capture.sv` assertion |
| Commit to FFE port | 5 `clk_rx` cycles | 3 edges in simulation | 3 edges in simulation | bench `test=latency` |
| Snapshot correlation | 144 core cycles | 133 cycles | 133 cycles | bench `test=workload` |
| Size | about 50,000 instances | 50,714 placed cells, 42,545 synthesized | 50,713 placed cells, 42,495 synthesized | sign-off |
| Coverage, lines / branches | 90% | 98.8% / 98.0% | 98.8% / 98.0% | sign-off |
| Mutants caught, all / control | 85% / 70% | 100% / 85%, and 24 of 24 on the gates' connections | 100% / 85%, and 41 of 43 on the new lines (2 equivalent) | sign-off, `make lp-mutants`, `make eco-clamp-irq-mutants` |
| Power on the workload at TT | 66 mW, release 1.5 only | 55.1 mW (estimate) | 88.9 mW (estimate) | sign-off |
| Idle power, engine stopped after reset, DSP streaming (TT) | half of release 1.4's, release 1.5 only | 27.3 mW, 34.8% of 78.5 mW (estimate) | 78.5 mW (estimate) | `make lp-idle-power` |
| ECO cells added / removed / moved, nets rerouted | each ECO's goals | not an ECO | 0 / 0 / 0 (goals 0), 55 nets (goal at most 70) | sign-off goals |

## Tools

You need the installed `signoff` command, which is the project's sign-off, and the
design tools that [tools/README.rst](tools/README.rst) names for each step of the
flow. OpenROAD, KLayout, Verilator, Python 3 with pytest and the ASAP7 platform under
`$FLOW_HOME` are needed as well. Make `build/` a link to a scratch folder if you want
the products outside the checkout.

## Building

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS |
| `make place` | floorplan, power grid, scan, placement and placed timing |
| `make final` | clock trees, routing, fill, closure ECO, final DEF, netlist, SPEF and GDS |
| `make views` | LEF, timing models and the hand-off folder `build/handoff` |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make own-checks` | the project's own checks on the final layout |
| `make ci` | the test command |
| `make signoff` | every released design from a clean build, signed off and checked |

[doc/building.rst](doc/building.rst) gives every target, those of each release
included.

## Testing

`make ci` is the test command. `.ci/run` installs the packages that the checks use and
runs `make ci` from a fresh clone with an empty `HOME`. CI ends with a count of passed
and failed checks. [doc/building.rst](doc/building.rst) lists what it runs of each
design and how long it took.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, constraints, integration notes, releases, known weaknesses, building, published pin order |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `sim/` | simulation models of the SRAM and of the kit cells the wrappers use |
| `model/` | Python reference model and its tests |
| `tb/` | self-checking testbench, its runs, range assertions and pending list |
| `tests/` | cases generated by the model, the own check harnesses and the planted faults |
| `constraints/` | SDC of `func` and `shift`, sign-off's input, and the grade's in `constraints/1g25/` |
| `grade/` | the 1.25 GHz grade: make include, settings and design file |
| `spare/` | the production base: make include, settings and design file |
| `lp/` | release 1.5: make include, design file and RTL patch |
| `flow/` | layout stages, closure ECO and views, and their settings |
| `eco/` | the functional ECO stage, the metal-only fix's mapping, timing and final stages, and each ECO's patches, design file and make include |
| `scripts/` | the project's own checks and analyses |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the design tools |
