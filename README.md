# Coua-EQA

Coua-EQA is the equalizer adaptation engine of one 106.25 Gb/s PAM4 receive lane. It
captures 128 DSP cycles of ADC samples, PAM4 decisions and error signs into ten
two-clock SRAMs, correlates the window against 36 FFE taps on the 1.0625 GHz core
clock, runs a leaky sign-sign LMS update, commits the new coefficients to the DSP, and
steps the CTLE peaking code of the analog front end. Software controls it through
AXI4-Lite. It is one flat ASAP7 partition of about 50,000 instances, on three
functional clocks (`clk_rx`, `clk_core`, `clk_cfg`) and a scan clock, in the modes
`func` and `shift`.

![Routed layout, made by make final (flow/routed_picture.tcl) in run 008](doc/coua_eqa.png)

**Status: signed off.** Run 008, a clean rebuild of commit `eb0c174` by `make
signoff`, ended in `SIGNOFF PASS coua_eqa: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, in both modes at every corner, and every one of the
project's own checks passed (TT hold, skew and insertion, hold-buffer area, SLVT
share, utilization, floorplan and scan targets, views, scan shift through all eight
chains, four-state reset). The RTL is frozen at commit `701d9df`; a later RTL change
needs a reason from a report, a review or a failing test. Known weaknesses are listed
at the end.

## Targets and results

Figures come from run 008 (`make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit `eb0c174`, RTL of commit `701d9df`), from sign-off's report and the project's
own checks; [runs/](runs/) has the records.

| Target | Limit | Measured | By |
|---|---|---|---|
| Setup at SS, 5% OCV, `func` | slack >= 0 | +53.7 ps (`clk_core`) | sign-off |
| Hold at SS / FF, `func` and `shift` | slack >= 0 | +24.5 / +6.8 ps | sign-off |
| Hold at TT, `func` and `shift` | slack >= 0 | +12.9 ps | `scripts/hold_tt.tcl` |
| Skew per domain, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 80 ps | 33.5 / 24.1 / 4.1 ps | `scripts/clock_report.tcl` |
| Skew over all flops in `shift` (SS) | 80 ps | 33.5 ps | `scripts/clock_report.tcl` |
| Insertion, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 350 / 350 / 420 ps | 239 / 258 / 240 ps | `scripts/clock_report.tcl` |
| Insertion of `scan_clk` in `shift` (SS) | 350 ps | 302 ps | `scripts/clock_report.tcl` |
| Hold buffers, routed database | 8% of cell area | 4.88% (rx to rx 3.42%, core 1.13%, cfg 0.22%) | `scripts/hold_buffers.tcl` |
| SLVT cells | 25% | 0.14% | `scripts/vt_share.py` |
| Starting utilization | 54% | 53.9% (58.8% routed) | `scripts/check_floorplan.py` |
| Outline | 2:1, DSP on the long edge | 96.93 x 193.86 um | `scripts/check_floorplan.py` |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations, 0 DRC | sign-off |
| Static IR drop per rail, 2.0 mW per macro | 3% | 1.0% | sign-off |
| Scan chains, lengths within 10% | 8 | 8 of 1,221 to 1,222 flops | `scripts/check_floorplan.py`, `make scan-shift` |
| Port to SRAM write | 3 `clk_rx` cycles | 2 edges (by structure, asserted in RTL) | `rtl/capture.sv` assertion |
| Commit to FFE port | 5 `clk_rx` cycles | 3 edges in simulation, 4 at most with metastability | bench `test=latency` |
| Snapshot correlation | 272 core cycles | 133 cycles | bench `test=workload` |
| Size | about 50,000 instances | 50,249 placed cells, 42,441 synthesized | sign-off |
| Coverage, lines / branches | 90% | 98.5% / 97.2% | sign-off |
| Mutants caught, all / control | 85% / 70% | 100% / 85% | sign-off |

Power on the workload is 89.5 mW at TT, of which 72.5 mW is the SRAMs'. The SRAM
view is the kit's typical-only abstract, so SRAM timing, power and the IR drop are
estimates.

## Building

You need the installed `signoff` command (the project's sign-off), the four design
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`. Make `build/` a link
to a scratch folder if you want the products outside the checkout.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS (`build/synth/lanes64/`) |
| `make place` | floorplan, power grid, scan, placement and placed timing |
| `make final` | clock trees, routing, fill, final DEF, netlist, SPEF and GDS |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make ci` | the test command: what CI runs (see below) |
| `make signoff` | the whole flow from a clean build, sign-off and the project's own checks |

`make ci` runs the model tests, `signoff run signoff/coua_eqa.toml --only
lock,design,bench,mutants`, synthesis and the flow through placement with a gate on
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, equivalence of the placed netlist, `signoff --early` on the placed DEF and
the floorplan check, and ends with a count of passed and failed checks.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, constraints, integration notes |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `sim/` | simulation models of the SRAM and of the kit cells the wrappers use |
| `model/` | Python reference model and its tests |
| `tb/` | self-checking testbench, its runs and its pending list |
| `tests/` | cases generated by the model and the project's own check harnesses |
| `constraints/` | SDC of `func` and `shift` |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the design tools |

## Known weaknesses

- The SRAM is the kit's `fakeregfile_128x64` abstract with a typical-only Liberty, so
  its timing (derated 10% each way), its power and the IR drop are estimates.
- Port-to-SRAM latency is not visible at the ports. It rests on the structure and an
  assertion in `rtl/capture.sv`; that assertion fires before reset when a simulation
  starts from all ones, so a random-start RTL run must disable it.
- The bench never reached the outcome "commit does not happen" for a core reset during
  a commit, and does not test an IRQ bit set and cleared on the same edge, `test_mode`
  in functional runs, or `ITERATIONS` wrapping.
- Three mutants survive because no port shows them; `tb/mutants.rst` explains each.
- The project's own equivalence check proves the placed netlist against the RTL, with
  an RTL X free to take either value; on the routed netlist it ends undecided, which
  sign-off's `equiv` and `rtl` checks cover instead.
- The scan shift simulation runs in Verilator rather than the project's simulator;
  the simulator was not tried on it.
- Most of the 3,097 `clk_rx` hold buffers are in front of the DSP port registers, to
  meet the 20 ps minimum input delay at FF, so those register inputs are not bare
  pins. Their count by register was not measured on run 008.
- `scan_in` starts on `clk_core` in `func` only to give its crossing bound an arrival.

The design was built and signed off with the tools listed in
[tools/README.rst](tools/README.rst).
