# Coua-EQA

Coua-EQA is the equalizer adaptation engine of one 106.25 Gb/s PAM4 receive lane. It
captures 128 DSP cycles of ADC samples, PAM4 decisions and error signs into ten
two-clock SRAMs, correlates the window against 36 FFE taps on the 1.0625 GHz core
clock (1.25 GHz in the speed grade of release 1.2), runs a leaky sign-sign LMS update,
commits the new coefficients to the DSP, and steps the CTLE peaking code of the analog front end. Software controls it through
AXI4-Lite. It is one flat ASAP7 partition of about 50,000 instances, on three
functional clocks (`clk_rx`, `clk_core`, `clk_cfg`) and a scan clock, in the modes
`func` and `shift`.

<img src="doc/coua_eqa_layout.png" alt="Layout of run 012: the two SRAM columns on the west side, the port band west of them, and the standard-cell core region to the east, under the M5 to M7 power straps, without signal wiring" height="500"> <img src="doc/coua_eqa.png" alt="Routed layout of run 012 with its signal wiring" height="500">

The left picture (`make final`, `flow/layout_picture.tcl`) shows the macros, the
placed cells and the power straps of run 012; the right one (`flow/routed_picture.tcl`)
adds the signal wiring.

**Status: release 1.2, the 1.25 GHz grade, passes sign-off, with one own check
missed.** Release 1.2 is `coua_eqa_1g25`: release 1.1's RTL with `clk_core` at 800 ps
and `clk_cfg` at 1,600 ps, laid out again at release 1.0's outline, pins, pin order,
macro slots, grid and clock structure, so it drops into release 1.1's slot. Run 024
gave `SIGNOFF PASS coua_eqa_1g25: 31 passed; not applicable: antenna, levels, record`
with the record written, and every own check passed on its layout but one: the timing
models give the earliest fall of `cfg_arready` up to 5.0 ps before flat timing, where
the check allows 1 ps or 1%. Four layouts were tried on it; the miss is listed in
`tb/pending` and under the known weaknesses, so the grade is not signed off in full.
Release 1.2 is commit `0027066`. Run 025 cloned it afresh and ran `make signoff` with the
release bars: `SIGNOFF PASS` for `coua_eqa`, `coua_eqa_clamp_count` and
`coua_eqa_1g25` (32 passed each; not applicable: antenna, levels), every record judged
and every planted fault caught, with the own checks passing on releases 1.0 and 1.1
and all but the models check on the grade
([runs/010_speed_grade.rst](runs/010_speed_grade.rst)).
Releases 1.0 (commit `a0fae5b`) and 1.1 (commit `e7b3717`) are unchanged: their RTL,
constraints, settings and flow still rebuild the same databases (release 1.0's final
DEF keeps run 013's checksum), and `make signoff` signs off all three designs.
Known weaknesses are listed at the end.

## Targets and results

Figures of the 1.25 GHz grade come from run 024 (sign-off with the record written) and
the project's own checks on its layout (run 023); those of release 1.1 from run 016
(commit `880e037`, which wrote its rows of `runs/signoff.csv`), from sign-off's report
and the own checks on the ECO layout; those of release 1.0 from run 012, which run 013
reproduced. [runs/](runs/) has the records.

| Target | Limit | Grade 1.25 GHz, runs 023 and 024 | Release 1.1, run 016 | Release 1.0, run 012 | By |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, `func` | slack >= 0 | +61.7 ps (`clk_core`, 800 ps) | +61.1 ps (`clk_core`) | +63.2 ps | sign-off |
| Hold at SS / FF, `func` and `shift` | slack >= 0 | +9.4 / +5.9 ps | +20.7 / +5.9 ps | +20.7 / +5.8 ps | sign-off |
| Hold at TT, `func` and `shift` | slack >= 0 | +2.6 ps (`shift`), +6.2 ps (`func`) | +11.9 ps | +12.0 ps | `scripts/hold_tt.tcl` |
| Skew, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 80 ps | 41.6 / 17.4 / 4.9 ps | 36.7 / 26.3 / 9.5 ps | 36.7 / 26.1 / 9.5 ps | `scripts/clock_report.tcl` |
| Skew over all flops in `shift` (SS) | 80 ps | 43.6 ps | 40.8 ps | 40.9 ps | `scripts/clock_report.tcl` |
| Insertion, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 350 / 350 / 420 ps | 288 / 275 / 266 ps | 272 / 260 / 245 ps | 272 / 259 / 244 ps | `scripts/clock_report.tcl` |
| Insertion of `scan_clk` in `shift` (SS) | 350 ps | 345 ps | 328 ps | 328 ps | `scripts/clock_report.tcl` |
| Hold buffers, routed database | 8% of cell area | 1.83% (2,118 cells, 140.3 um2) | 2.56% (2,823 cells, 197.9 um2) | 2.57% (2,830 cells, 198.3 um2) | `scripts/hold_buffers.tcl` |
| Hold-buffer area at the DSP input port registers | half of release 1.0's 102.6 um2 (grade) | 47.56 um2, one cell each, 36.0 ps delivered at SS against at most 25.0 ps needed | 102.63 um2 (1,305 cells) | 102.63 um2 | `scripts/hold_buffer_groups.py` |
| SLVT cells | 25% | 4.21% | 0.11% | 0.11% | `scripts/vt_share.py` |
| Starting utilization | 54% | 54.00% (56.2% placed) | 53.95% (58.2% placed) | 53.9% (58.1% placed) | `scripts/check_floorplan.py` |
| Outline, die area | 2:1, 18,790 to 18,791 um2 | the same | 96.93 x 193.86 um, 18,790.8 um2 | the same | sign-off goal, `scripts/check_floorplan.py` |
| Routing layers | M1 to M7 | the same | M1 to M7, 0 router violations, 0 DRC | the same | sign-off |
| Static IR drop per rail, 2.0 mW per macro | 3% | 0.98% VDD, 1.15% VSS | 0.94% VDD, 1.06% VSS | the same | sign-off |
| Scan chains, lengths within 10% | 8 | 8 of 1,222 to 1,223 flops | 8 of 1,221 to 1,228 flops | 8 of 1,221 to 1,222 | `scripts/check_floorplan.py`, `make scan-shift` |
| Port to SRAM write | 3 `clk_rx` cycles | the same | 2 edges (by structure, asserted in RTL) | the same | `rtl/capture.sv` assertion |
| Commit to FFE port | 5 `clk_rx` cycles | 3 edges in simulation at 0.8 ns | 3 edges in simulation, 4 at most with metastability | the same | bench `test=latency` |
| Snapshot correlation | 144 core cycles | 133 cycles | 133 cycles | 133 cycles | sign-off goal, bench `test=workload` |
| Size | about 50,000 instances | 48,739 placed cells, 42,350 synthesized | 49,565 placed cells, 42,545 synthesized | 49,481, 42,481 | sign-off |
| Coverage, lines / branches | 90% | 98.8% / 97.7% | 98.8% / 97.7% | 98.5% / 97.3% | sign-off |
| Mutants caught, all / control | 85% / 70% | 100% / 85% | 100% / 85% | 100% / 85% | sign-off |
| ECO: cells added / removed / moved | 287 / 174 / 0 (goals set from the cones) |  | 258 / 174 / 0 | | sign-off goals |
| ECO: nets rerouted | 1,357 (goal set from the cones) |  | 1,163 | | sign-off goal |
| Timing models against flat timing | 1 ps or 1% | 5.0 ps on the earliest fall of `cfg_arready` at SS (missed, see below); other arcs within 0.84 ps | 0.90 ps | 0.91 ps | `make check-models` |

Power on the workload at TT is 95.3 mW in the grade at 1.25 GHz, of which 77.6 mW is
the SRAMs', against 88.9 mW in release 1.1 and 88.8 mW in 1.0 (72.5 mW of SRAM). The
SRAM view is the kit's typical-only abstract, so SRAM timing, power and the IR drop
are estimates.

## Release 1.2: the 1.25 GHz grade

Release 1.2 is the configuration `coua_eqa_1g25` for switches whose core PLL runs at
1.25 GHz: `clk_core` at 800 ps and `clk_cfg` at 1,600 ps, with the port budgets at the
same shares of their clocks and every crossing bounded to 800 ps in both modes
(`constraints/1g25/`, [doc/specification.rst](doc/specification.rst)). It has release
1.1's RTL, so no function changes, and the locked bench passes at the 800 ps period.
`make grade-1g25-build` synthesizes the patched RTL at 800 ps and lays it out again at
release 1.0's outline, macro slots, pins and pin order, grid and clock structure, with
the release's stage scripts and the grade's own settings (`grade/1g25/settings`): SLVT
cells free for repair, input ports buffered at their pins before hold repair, and one
delay cell sized for each DSP input port register. No path called for an RTL change.
`make grade-1g25-views` builds its hand-off folder in `build/grade_1g25/handoff`, whose
LEF pins equal release 1.1's, and [doc/handoff/hold_buffer_groups_1g25.rst](doc/handoff/hold_buffer_groups_1g25.rst)
is its hold-buffer table with the delivered delay against the need.
[runs/010_speed_grade.rst](runs/010_speed_grade.rst) has the runs, from release 1.1's
layout timed at the grade's constraints to the sign-off, and a before-and-after table.

<img src="doc/coua_eqa_1g25.png" alt="Routed layout of the 1.25 GHz grade, run 023" height="400">

## Release 1.1

Release 1.1 adds `CLAMP_COUNT` at `0x0038`: the number of adapted taps that the clamp
limited in the last update, read-only, with SLVERR while the engine is busy
([doc/interface.rst](doc/interface.rst)). It is made as an ECO on release 1.0's final
database, as the specification's section on releases and ECOs describes. The RTL,
testbench and model changes are patches in `eco/clamp_count/`, applied to a copy
under `build/eco/clamp_count/src`. `make eco-clamp-count` synthesizes the patched
copy with the release's settings, proves all but 29 changed register inputs equal on
a miter, copies those cones and the 12 new flops into the database (235 gates), sweeps
174 dead gates, places the patch with every released cell locked, hangs each new flop
on a clock leaf beside a scan neighbour, repairs the patch alone, routes it
incrementally and gives untouched nets their released wires back. It then proves the
whole ECO layout equal to the patched netlist. `signoff/coua_eqa_clamp_count.toml`
signs it off with the same limits, a `[frozen]` table from release 1.0's layout, and
goals on the frozen figures. Runs 017 and 018 signed both releases off from a clean
checkout with the release bars ([runs/009_release_1_1.rst](runs/009_release_1_1.rst)).
[runs/008_eco_clamp_count.rst](runs/008_eco_clamp_count.rst) has the runs and a
before-and-after table.

The hand-off constraints were also mended in this release: the stand-alone `shift`
constraints now time every port path in a plain OpenSTA session at every corner, and
`make check-handoff-sdc` fails on any port path that is unconstrained or unclocked.
`make eco-clamp-count-views` builds release 1.1's hand-off folder in
`build/eco/clamp_count/handoff`.

## Release 1.0

Release 1.0 is commit `a0fae5b`, signed off by run 013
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
| `make eco-clamp-count` | release 1.1: the CLAMP_COUNT ECO on the release 1.0 database, with its report |
| `make eco-clamp-count-views` | release 1.1's hand-off folder `build/eco/clamp_count/handoff` |
| `make eco-clamp-count-signoff` | release 1.1's sign-off and the project's own checks on its layout |
| `make grade-1g25-build` | the 1.25 GHz grade: synthesis, layout and hand-off folder `build/grade_1g25/handoff` |
| `make grade-1g25-<target>` | any target above on the grade, for example `grade-1g25-place` or `grade-1g25-views` |
| `make grade-1g25-signoff` | the grade's sign-off and the project's own checks on its layout |
| `make signoff` | the whole flow from a clean build: release 1.0, release 1.1 and the grade, each signed off and checked (`SIGNOFF_DESIGNS` names fewer) |

`make ci` runs the model tests, `signoff run signoff/coua_eqa.toml --only
lock,design,bench,mutants,coverage`, synthesis and the flow through placement with a
gate on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, equivalence of the placed netlist, `signoff --early` on the
placed DEF and the floorplan check, and ends with a count of passed and failed
checks. From a fresh clone with an empty `HOME`, `.ci/run` took 619 s (8 passed, 0
failed) on commit `1b06cf2` with nothing else running, and 924 s (11 passed, with the
ECO's bench and the grade's bench and placement) on commit `0027066` beside a layout
run. A whole `make
signoff` builds release 1.0 and the grade side by side, then signs off the three
designs one at a time, with release 1.1's ECO built during release 1.0's sign-off and
each design's own checks during the next sign-off; each sign-off takes 30 to 40
minutes. CI also applies the ECO's patches, runs the patched model's tests and the
ECO's bench, and signs off the grade's bench and builds its placement.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, constraints, integration notes, published pin order |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `sim/` | simulation models of the SRAM and of the kit cells the wrappers use |
| `model/` | Python reference model and its tests |
| `tb/` | self-checking testbench, its runs, range assertions and pending list |
| `tests/` | cases generated by the model, the own check harnesses and the planted faults |
| `constraints/` | SDC of `func` and `shift`, sign-off's input, and the grade's in `constraints/1g25/` |
| `grade/` | the 1.25 GHz grade: make include, settings and design file |
| `flow/` | layout stages, closure ECO and views, and their settings |
| `eco/` | the functional ECO stage, and each ECO's patches, design file and make include |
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
- `ITERATIONS` wrapping is checked by `make bench-wrap` (and
  `make eco-clamp-count-bench-wrap` on release 1.1's RTL, which the grade shares),
  which took 20 minutes on each and passed, and is not part of sign-off's bench or of
  `make signoff`.
- The range assertions of `tb/coua_eqa_checks.sv` are bound into the RTL, which
  sign-off's bench does not allow, so they run in `make bench-checks` and `make
  bench-ones` and do not count towards sign-off's coverage or mutants.
- Three mutants survive because no port shows them; `tb/mutants.rst` explains each.
- The equivalence check lets an RTL X take either value. The tap index now stays in
  range, and the row reader's plane select is held in range by assertions in every
  run, but its 4-bit select of ten planes still gives X in the reference for the
  values 10 to 15. On the routed netlist the check ends undecided; sign-off's `equiv`
  and `rtl` checks cover it instead.
- The grade's timing models give the earliest fall of `cfg_arready` 5.0 ps (SS) and
  3.1 ps (FF) before flat timing, outside the 1 ps or 1% that `make check-models`
  allows, so that own check fails and the grade is not signed off in full (row in
  `tb/pending`). The arc starts at `u_cfg_axi.output_enable`, an asynchronously reset
  register; four layouts moved the miss between `cfg_arready` and `cfg_rvalid` but
  never below the limit, and writing the models from the final SPEF changed nothing.
  The model is early, so a top reading it sees less hold slack there than there is.
  How the model writer arrives at the value was not traced.
- In releases 1.0 and 1.1, hold repair at the clock tree over-delivers at the DSP
  input port registers: about two HB cells a bit give 43 ps at FF where a few
  picoseconds are needed, because the tree's repair ran before the ports had their
  buffers and stacks the largest delay cell. The grade sizes one cell per register
  (47.56 um2 in all), which still delivers 36.0 ps at SS against at most 25.0 ps
  needed, because the next smaller cell misses the 3 ps margin.
- The grade's hold margins are 3 ps, so its TT hold in `shift` is +2.6 ps by the
  project's script (+6.5 ps by sign-off), and its `scan_clk` insertion at SS is
  345 ps against the limit of 350 ps.
- The grade's layout stages are copies of the release's scripts in
  `build/grade_1g25/flow`, whose settings end with the grade's own files, so a change to
  `flow/` reaches the grade on its next build.
- Sign-off's OpenROAD reading of `at_mean_arrival` also averages in falling-edge
  registers, so it can pick other reference registers than the place-and-route tool's
  reading, which the hand-off constraints follow. On a rebuild of run 008's layout
  the port paths of the two readings differed by up to 2.9 ps at SS in `func`.
- The hand-off constraints resolve each budget per corner through the Tcl variable
  `timing_corner`, and in `shift` they release the held `SE` pins of the 11 clock
  gates by case analysis, because OpenSTA otherwise passes no rising edge through
  them. Chip integration must keep those lines.
- The ECO finds its changed registers by proof: a register input whose cone the ABC
  miter can't prove equal is taken as changed and copied, which is safe but can make a
  patch larger than the change. Simulation on biased random values must agree, and
  the proof of the whole ECO layout and sign-off's equivalence check confirm it.
- Release 1.1's first sign-off with the release bars (run 018) ran in run 017's clean
  checkout after a one-line fix, not in a fresh clone; run 025 signs it off again from
  a fresh clone of release 1.2's commit.
- The ECO's database is read back from its DEF after the wire splice, so it carries no
  global-routing guides. A later closure ECO on it would route its changes globally
  without them.
- The timing models keep the model writer's pessimism at the real 4 fF load, up to
  3.4 ps on the AXI read-address setup arcs, and leave out the clock-to-output derate
  and shift mode (see `doc/integration.rst`).
- `scan_in` starts on `clk_core` in `func` only to give its crossing bound an arrival.

The design was built and signed off with the tools listed in
[tools/README.rst](tools/README.rst).
