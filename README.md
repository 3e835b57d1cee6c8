# Coua-EQA

Coua-EQA is the equalizer adaptation engine of one 106.25 Gb/s PAM4 receive lane. It
captures 128 DSP cycles of ADC samples, PAM4 decisions and error signs into ten
two-clock SRAMs, correlates the window against 36 FFE taps on the 1.0625 GHz core
clock, runs a leaky sign-sign LMS update, commits the new coefficients to the DSP, and
steps the CTLE peaking code of the analog front end. Software controls it through
AXI4-Lite. It is one flat ASAP7 partition of about 50,000 instances, on three
functional clocks (`clk_rx`, `clk_core`, `clk_cfg`) and a scan clock, in the modes
`func` and `shift`.

<img src="doc/coua_eqa_layout.png" alt="Layout of run 012: the two SRAM columns on the west side, the port band west of them, and the standard-cell core region to the east, under the M5 to M7 power straps, without signal wiring" height="500"> <img src="doc/coua_eqa.png" alt="Routed layout of run 012 with its signal wiring" height="500">

The left picture (`make final`, `flow/layout_picture.tcl`) shows the macros, the
placed cells and the power straps of run 012; the right one (`flow/routed_picture.tcl`)
adds the signal wiring.

**Status: signed off, release 1.0.** Run 013, a clean checkout of commit `a0fae5b`
(tag `v1.0`) built by `make signoff SIGNOFF_FLAGS=--release`, ended in `SIGNOFF PASS
coua_eqa: 32 passed; not applicable: antenna, levels`, in both modes at every corner,
at the outline fixed at RTL freeze, and every one of the project's own checks passed.
The RTL was frozen at commit `701d9df`; two changes followed, each with a failing run
as its reason (the tap walk stops at the last tap, and the capture write-latency
assertion waits until the rx domain has been reset). Known weaknesses are listed at
the end.

## Targets and results

Figures come from run 012 (commit `86d9a44`, which wrote `runs/signoff.csv`), from
sign-off's report and the project's own checks, and run 013 reproduced every one of
them; [runs/](runs/) has the records, and the figures of run 008, the first
signed-off run, are given for comparison.

| Target | Limit | Run 012 | Run 008 | By |
|---|---|---|---|---|
| Setup at SS, 5% OCV, `func` | slack >= 0 | +63.2 ps (`clk_core`) | +53.7 ps | sign-off |
| Hold at SS / FF, `func` and `shift` | slack >= 0 | +20.7 / +5.8 ps | +24.5 / +6.8 ps | sign-off |
| Hold at TT, `func` and `shift` | slack >= 0 | +12.0 ps | +12.9 ps | `scripts/hold_tt.tcl` |
| Skew, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 80 ps | 36.7 / 26.1 / 9.5 ps | 33.5 / 24.1 / 4.1 ps | `scripts/clock_report.tcl` |
| Skew over all flops in `shift` (SS) | 80 ps | 40.9 ps | 33.5 ps | `scripts/clock_report.tcl` |
| Insertion, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 350 / 350 / 420 ps | 272 / 259 / 244 ps | 239 / 258 / 240 ps | `scripts/clock_report.tcl` |
| Insertion of `scan_clk` in `shift` (SS) | 350 ps | 328 ps | 302 ps | `scripts/clock_report.tcl` |
| Hold buffers, routed database | 8% of cell area | 2.57% (2,830 cells, 198.3 um2) | 4.88% | `scripts/hold_buffers.tcl` |
| SLVT cells | 25% | 0.11% | 0.14% | `scripts/vt_share.py` |
| Starting utilization | 54% | 53.9% (58.1% routed) | 53.9% | `scripts/check_floorplan.py` |
| Outline, die area | 2:1, 18,790 to 18,791 um2 | 96.93 x 193.86 um, 18,790.8 um2 | the same | sign-off goal, `scripts/check_floorplan.py` |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations, 0 DRC | the same | sign-off |
| Static IR drop per rail, 2.0 mW per macro | 3% | 0.94% VDD, 1.06% VSS | 1.0% | sign-off |
| Scan chains, lengths within 10% | 8 | 8 of 1,221 to 1,222 flops | the same | `scripts/check_floorplan.py`, `make scan-shift` |
| Port to SRAM write | 3 `clk_rx` cycles | 2 edges (by structure, asserted in RTL) | the same | `rtl/capture.sv` assertion |
| Commit to FFE port | 5 `clk_rx` cycles | 3 edges in simulation, 4 at most with metastability | the same | bench `test=latency` |
| Snapshot correlation | 144 core cycles | 133 cycles | 133 cycles | sign-off goal, bench `test=workload` |
| Size | about 50,000 instances | 49,481 placed cells, 42,481 synthesized | 50,249, 42,441 | sign-off |
| Coverage, lines / branches | 90% | 98.5% / 97.3% | 98.5% / 97.2% | sign-off |
| Mutants caught, all / control | 85% / 70% | 100% / 85% | 100% / 85% | sign-off |

Power on the workload is 88.8 mW at TT, of which 72.5 mW is the SRAMs'. The SRAM view is
the kit's typical-only abstract, so SRAM timing, power and the IR drop are estimates.

## Release 1.0

Release 1.0 is commit `a0fae5b`, tagged `v1.0`, signed off by run 013
([runs/007_release.rst](runs/007_release.rst)) with the release bars of `signoff`:
the record judged against run 012's figures, nothing open, and every planted fault,
the slow one too, caught by its check. `make views` hands over, in `build/handoff`,
the routed database and DEF, GDS, netlist and SPEF, LEF, SS and FF timing models,
stand-alone constraints per mode, the pin order and the hold-buffer reports, with a
manifest of checksums. [doc/integration.rst](doc/integration.rst) gives what chip
integration needs to place and time the block.

Signed off: setup, hold, recovery, removal, slew, capacitance and fanout in `func` and
`shift` at SS and FF with extracted parasitics, clocks and port budgets, crossings,
equivalence, the bench on RTL and netlists, coverage and mutants, placement, routing,
the grid, IR drop, DRC and LVS as `signoff` runs them for ASAP7, the die area and
snapshot correlation goals, and the project's own checks (TT hold, skew and
insertion, hold-buffer area, SLVT share, floorplan and scan targets, views, models
against flat timing, hand-off constraints, scan shift, four-state reset, and the
bench with range assertions and from all ones).

Estimated: everything that rests on the SRAM's typical-only view, that is its timing
(derated 10% each way), its power and the IR drop. Every known weakness of the
release is listed at the end of this page.

## Building

You need the installed `signoff` command (the project's sign-off), the four design
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`. Make `build/` a link
to a scratch folder if you want the products outside the checkout.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS (`build/synth/lanes64/`) |
| `make place` | floorplan, power grid, scan, placement and placed timing |
| `make final` | clock trees, routing, fill, the closure ECO, final DEF, netlist, SPEF, GDS and pictures |
| `make eco` | the closure ECO alone, with its report (`build/final/reports/eco.rpt`) |
| `make views` | LEF, timing models and the hand-off folder `build/handoff` |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make own-checks` | the project's own checks on the final layout |
| `make ci` | the test command: what CI runs (see below) |
| `make signoff` | the whole flow from a clean build, sign-off and the project's own checks |

`make ci` runs the model tests, `signoff run signoff/coua_eqa.toml --only
lock,design,bench,mutants,coverage`, synthesis and the flow through placement with a
gate on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, equivalence of the placed netlist, `signoff --early` on the
placed DEF and the floorplan check, and ends with a count of passed and failed
checks. From a fresh clone with an empty `HOME`, `.ci/run` took 619 s (8 passed, 0
failed) on commit `1b06cf2` with nothing else running, and 697 s on commit `2658da0`
beside a sign-off run. A whole `make
signoff` takes about an hour: 15 minutes of flow, 30 of sign-off, and the own checks.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, constraints, integration notes, published pin order |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `sim/` | simulation models of the SRAM and of the kit cells the wrappers use |
| `model/` | Python reference model and its tests |
| `tb/` | self-checking testbench, its runs, range assertions and pending list |
| `tests/` | cases generated by the model, the own check harnesses and the planted faults |
| `constraints/` | SDC of `func` and `shift`, sign-off's input |
| `flow/` | layout stages, ECO and views, and their settings |
| `scripts/` | the project's own checks and analyses |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the design tools |

## Known weaknesses

- The SRAM is the kit's `fakeregfile_128x64` abstract with a typical-only Liberty, so
  its timing (derated 10% each way), its power and the IR drop are estimates.
- Port-to-SRAM latency is not visible at the ports. It rests on the structure and an
  assertion in `rtl/capture.sv`.
- The bench reaches "commit does not happen" for a core reset during a commit only
  with `clk_rx` stretched to 3 ns. At the timed period the request always spans a
  `clk_rx` edge, and only metastability, which the simulation does not model, could
  drop it.
- `ITERATIONS` wrapping is checked by `make bench-wrap`, which took 20 minutes on the
  release RTL and passed, and is not part of sign-off's bench or of `make signoff`.
- The range assertions of `tb/coua_eqa_checks.sv` are bound into the RTL, which
  sign-off's bench does not allow, so they run in `make bench-checks` and `make
  bench-ones` and do not count towards sign-off's coverage or mutants.
- Three mutants survive because no port shows them; `tb/mutants.rst` explains each.
- The equivalence check lets an RTL X take either value. The tap index now stays in
  range, and the row reader's plane select is held in range by assertions in every
  run, but its 4-bit select of ten planes still gives X in the reference for the
  values 10 to 15. On the routed netlist the check ends undecided; sign-off's `equiv`
  and `rtl` checks cover it instead.
- Hold repair at the clock tree over-delivers at the DSP input port registers: about
  two HB cells a bit give 43 ps at FF where a few picoseconds are needed after
  routing. The 5% OCV on the reference and port register clock paths, which share
  only the root, sets most of the need.
- Sign-off's OpenROAD reading of `at_mean_arrival` also averages in falling-edge
  registers, so it can pick other reference registers than the place-and-route tool's
  reading, which the hand-off constraints follow. On a rebuild of run 008's layout
  the port paths of the two readings differed by up to 2.9 ps at SS in `func`.
- The hand-off constraints resolve each budget per corner through the Tcl variable
  `timing_corner`. OpenSTA passes no rising edge through a clock gate whose `SE` is
  held at 1, so it leaves the `shift` port paths untimed at SS, where the reference
  register sits behind such a gate.
- The timing models keep the model writer's pessimism at the real 4 fF load, up to
  3.4 ps on the AXI read-address setup arcs, and leave out the clock-to-output derate
  and shift mode (see `doc/integration.rst`).
- `scan_in` starts on `clk_core` in `func` only to give its crossing bound an arrival.

The design was built and signed off with the tools listed in
[tools/README.rst](tools/README.rst).
