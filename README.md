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

**Status: release 1.4, the clamp interrupt made in metal on the production base,
passes sign-off with the release bars from a fresh clone, together with releases 1.0
to 1.3, and every own check passes on all five layouts.** Release 1.4 is
`coua_eqa_clamp_irq`: release 1.3's cells in release 1.3's places, fill included, with
26 of its spare cells rewired in metal and via shapes alone to add `IRQ_STATUS[2]`
(`clamp_hit`) and its enable `IRQ_ENABLE[2]`. No cell was added, removed, resized or
moved, sign-off counted 55 rerouted nets against a goal of at most 70, and the mask
report shows M1 to M7 and V1 to V6 changed and every base layer the same. Run 030 gave
`SIGNOFF PASS coua_eqa_clamp_irq: 31 passed; not applicable: antenna, levels, record`
with the record written ([runs/012_clamp_interrupt.rst](runs/012_clamp_interrupt.rst)).
Release 1.4's release commit is `12c4470` (commit `b66cf47`'s RTL, bench, layout and
sign-off files, with the fix's own mutation check added to its own checks). Run 031
cloned it into an empty folder on a new machine and ran `make signoff` with the
release bars for all five designs: `SIGNOFF PASS` with 32 passed for each of
`coua_eqa`, `coua_eqa_clamp_count`, `coua_eqa_1g25`, `coua_eqa_spare` and
`coua_eqa_clamp_irq`, every planted fault caught (6, 3, 6, 7 and 9), the record judged
20 of 20 for each, and the own checks of all five passed, in 4 h 20 min.
Releases 1.0 (commit `a0fae5b`), 1.1 (commit `e7b3717`), 1.2 (commit `0027066`) and
1.3 (commit `81b6eed`) still rebuild the same databases: in run 031 the final DEFs
kept their recorded checksums (release 1.0 run 013's `13d0d831`, the grade run 023's
`bdb35f19`, the base run 026's `c8b747b2`, release 1.4 run 029's `4a4c3d5f`; release
1.1's is `aadebb6b` on two machines). `make signoff` signs off all five designs, and
`tb/pending` is empty. Known weaknesses are listed at the end.

## Targets and results

Figures of release 1.4 come from run 030 (sign-off with the record written) and the project's own checks on its layout (run 029); those of the production base from run 027 (sign-off with the record written) and
the project's own checks and spare report on its layout (run 026); those of the 1.25 GHz
grade from run 024 (sign-off with the record written) and the project's own checks on
its layout (run 023); those of release 1.1 from run 016
(commit `880e037`, which wrote its rows of `runs/signoff.csv`), from sign-off's report
and the own checks on the ECO layout; those of release 1.0 from run 012, which run 013
reproduced. [runs/](runs/) has the records.

| Target | Limit | Release 1.4, runs 029 and 030 | Production base, runs 026 and 027 | Grade 1.25 GHz, runs 023 and 024 | Release 1.1, run 016 | Release 1.0, run 012 | By |
|---|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, `func` | slack >= 0 | +46.0 ps (`clk_core`) | +45.9 ps (`clk_core`) | +61.7 ps (`clk_core`, 800 ps) | +61.1 ps (`clk_core`) | +63.2 ps | sign-off |
| Hold at SS / FF, `func` and `shift` | slack >= 0 | +7.8 / +5.1 ps | +7.7 / +5.3 ps | +9.4 / +5.9 ps | +20.7 / +5.9 ps | +20.7 / +5.8 ps | sign-off |
| Hold at TT, `func` and `shift` | slack >= 0 | +3.9 ps (`shift`), +11.0 ps (`func`) | +3.9 ps (`shift`), +11.0 ps (`func`) | +2.6 ps (`shift`), +6.2 ps (`func`) | +11.9 ps | +12.0 ps | `scripts/hold_tt.tcl` |
| Skew, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 80 ps | 49.6 / 24.6 / 6.6 ps | 49.6 / 24.6 / 6.6 ps | 41.6 / 17.4 / 4.9 ps | 36.7 / 26.3 / 9.5 ps | 36.7 / 26.1 / 9.5 ps | `scripts/clock_report.tcl` |
| Skew over all flops in `shift` (SS) | 80 ps | 51.6 ps | 51.6 ps | 43.6 ps | 40.8 ps | 40.9 ps | `scripts/clock_report.tcl` |
| Insertion, `clk_rx` / `clk_core` / `clk_cfg` (SS) | 350 / 350 / 420 ps | 281 / 260 / 245 ps | 281 / 260 / 245 ps | 288 / 275 / 266 ps | 272 / 260 / 245 ps | 272 / 259 / 244 ps | `scripts/clock_report.tcl` |
| Insertion of `scan_clk` in `shift` (SS) | 350 ps | 338 ps | 338 ps | 345 ps | 328 ps | 328 ps | `scripts/clock_report.tcl` |
| Hold buffers, routed database | 8% of cell area | 1.81% (2,145 cells, 143.1 um2) | 1.81% (2,145 cells, 143.1 um2) | 1.83% (2,118 cells, 140.3 um2) | 2.56% (2,823 cells, 197.9 um2) | 2.57% (2,830 cells, 198.3 um2) | `scripts/hold_buffers.tcl` |
| Hold-buffer area at the DSP input port registers | half of release 1.0's 102.6 um2 (grade and base) | the base's | 46.99 um2, one cell each, 35.1 ps delivered at SS against at most 25.8 ps needed | 47.56 um2, one cell each, 36.0 ps delivered at SS against at most 25.0 ps needed | 102.63 um2 (1,305 cells) | 102.63 um2 | `scripts/hold_buffer_groups.py` |
| SLVT cells | 25% | 0.21% | 0.21% | 4.21% | 0.11% | 0.11% | `scripts/vt_share.py` |
| Starting utilization | 54% | the base's (59.15% placed with spares) | 53.95% (59.2% placed with spares, 57.9% without) | 54.00% (56.2% placed) | 53.95% (58.2% placed) | 53.9% (58.1% placed) | `scripts/check_floorplan.py` |
| Outline, die area | 2:1, 18,790 to 18,791 um2 | the same | the same | the same | 96.93 x 193.86 um, 18,790.8 um2 | the same | sign-off goal, `scripts/check_floorplan.py` |
| Routing layers | M1 to M7 | the same, 0 router violations | the same | the same | M1 to M7, 0 router violations, 0 DRC | the same | sign-off |
| Static IR drop per rail, 2.0 mW per macro | 3% | 0.83% VDD, 1.08% VSS | 0.83% VDD, 1.08% VSS | 0.98% VDD, 1.15% VSS | 0.94% VDD, 1.06% VSS | the same | sign-off |
| Scan chains, lengths within 10% | 8 | 8 of 1,222 to 1,225 flops, the 2 used spare flops chained, 156 spare flops left out | 8 of 1,222 to 1,223 flops, 158 spare flops left out | 8 of 1,222 to 1,223 flops | 8 of 1,221 to 1,228 flops | 8 of 1,221 to 1,222 | `scripts/check_floorplan.py`, `make scan-shift` |
| Port to SRAM write | 3 `clk_rx` cycles | the same | the same | the same | 2 edges (by structure, asserted in RTL) | the same | `rtl/capture.sv` assertion |
| Commit to FFE port | 5 `clk_rx` cycles | the same | the same | 3 edges in simulation at 0.8 ns | 3 edges in simulation, 4 at most with metastability | the same | bench `test=latency` |
| Snapshot correlation | 144 core cycles | 133 cycles | 133 cycles | 133 cycles | 133 cycles | 133 cycles | sign-off goal, bench `test=workload` |
| Size | about 50,000 instances | 50,713 placed cells, 26 of them used spares; 42,495 synthesized | 50,713 placed cells with spares, 48,873 without, 42,545 synthesized | 48,739 placed cells, 42,350 synthesized | 49,565 placed cells, 42,545 synthesized | 49,481, 42,481 | sign-off |
| Coverage, lines / branches | 90% | 98.8% / 98.0% | 98.8% / 97.7% | 98.8% / 97.7% | 98.8% / 97.7% | 98.5% / 97.3% | sign-off |
| Mutants caught, all / control | 85% / 70% | 100% / 85%, and 41 of 43 on the new lines (2 equivalent) | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | sign-off |
| ECO: cells added / removed / moved | 287 / 174 / 0 (goals set from the cones) | 0 / 0 / 0, and 0 resized (goals 0) |  |  | 258 / 174 / 0 |  | sign-off goals |
| ECO: nets rerouted | 1,357 (goal set from the cones) | 55 (goal at most 70) |  |  | 1,163 |  | sign-off goal |
| Timing models against flat timing | 1 ps or 1% | 0.86 ps | 0.86 ps | 0.84 ps (after the check's correction in run 026) | 0.90 ps | 0.91 ps | `make check-models` |

Power on the workload at TT is 88.9 mW in the production base with its spares (which
leak 1.9 uW), 95.3 mW in the grade at 1.25 GHz, of which 77.6 mW is the SRAMs', and
88.9 mW in release 1.1 and 88.8 mW in 1.0 (72.5 mW of SRAM). The
SRAM view is the kit's typical-only abstract, so SRAM timing, power and the IR drop
are estimates.

## Release 1.4: the clamp interrupt in metal

Release 1.4 is the configuration `coua_eqa_clamp_irq`: the production base with a
third interrupt source, `IRQ_STATUS[2]` (`clamp_hit`, set when an iteration ends with a
`CLAMP_COUNT` other than 0) and its enable `IRQ_ENABLE[2]`
([doc/interface.rst](doc/interface.rst), section Interrupt). From this release
reserved register bits must be written 0, and firmware can write `IRQ_ENABLE[2]` and
read it back to tell 1.4 from earlier releases. The change is made in metal alone on
release 1.3's final database ([doc/specification.rst](doc/specification.rst), section
on the metal-only fix):

- `make eco-clamp-irq-map` applies release 1.1's patches and the fix's
  (`eco/clamp_irq/`) to a copy of the sources, synthesizes it, names the changed
  register inputs on a miter against the base, maps the recipe
  `eco/clamp_irq/patch.txt` onto 26 spares of four groups by distance, writes the spare
  map (committed as `eco/clamp_irq/spare_map` and compared), times the patch on the
  base's placement before routing against each endpoint's budget from the base's SS
  slack, and proves the patched netlist equal to the RTL.
- `make eco-clamp-irq` routes only the 55 edited nets in the router's edit session,
  gives every other net its base wires, writes the final database with the base's
  routing guides, the GDS, and proves the layout equal to the patched netlist.
- `make eco-clamp-irq-views` builds the hand-off folder `build/eco/clamp_irq/handoff`,
  which adds the spare list with used and unused spares, the spare map, the edited
  nets, the change list and the mask list to the base's views.
- `make eco-clamp-irq-checks` runs every own check of the base on the fix, with the two
  used spare flops counted in chain 7, the spare report against the map with its
  planted faults, and the mask report against the base's GDS with its planted faults.

<img src="doc/coua_eqa_clamp_irq.png" alt="Release 1.4, run 029: the SRAM columns, the 26 used spare cells, the base cells on the 55 edited nets and those nets' wires, every other cell and wire left out" height="400">

The picture (`make eco-clamp-irq-picture`, `eco/metal_picture.tcl`, copied to
`doc/coua_eqa_clamp_irq.png`) keeps the used spares, the cells on the edited nets and
the whole wiring of those nets, among them the `clk_cfg` leaf and the scan-enable net
that the two new flops join.

[runs/012_clamp_interrupt.rst](runs/012_clamp_interrupt.rst) has the budget table,
the runs, a before-and-after table against the base, the mask list and the trace of
the base's CTLE level-sum path, which is 15 ps slower than release 1.1's mainly
through a launch register that placement left unbuffered (13.3 ps) and the synthesis
of the carry tail (6.7 ps). It also has release 1.4's release run (run 031) and the
trace of the `shift` hold reading at TT that moved between the base and the fix
(run 032: sign-off's budget reference register, not the path). Known weaknesses of
release 1.4 are listed with the others at the end.

## Timing views and scenes with several corners

Sign-off's guide to closing asks for each corner's timing view to be written in a run
of its own, because with several corners loaded the fast view gets the slow delays.
The flow has always written each model in a session of one corner
(`flow/views.tcl`). Run 033 shows that the project's views check catches the other
way: the planted fault `views_corner_mix` in `signoff/coua_eqa.toml` writes the FF
model with the SS cells loaded after FF's, the model carries the SS clock to output
under FF's name, and `make check-views-only` fails on it. Run 034 (`make
check-scene-mix`, now one of every design's own checks) times each mode and corner of
every released layout alone and all six together, as the flow's repair sessions load
them: between registers the figures are equal in all five layouts, so the repairs see
each corner's own cell delays. The port budgets are not: they count from a register
that the constraints pick when they are read, once per mode in a shared session, and
differ by up to 18.5 ps (setup) and 14.1 ps (hold), which is a likely cause of the
grade's thin TT hold in `shift` (a session of TT alone reads +2.59 ps, the shared one
+7.33 ps). [runs/013_view_corners.rst](runs/013_view_corners.rst) has both runs. The
released layouts are unchanged.

## Release 1.3: the production base

Release 1.3 is the configuration `coua_eqa_spare`, the base for production: release
1.1's function at the release's clocks, with spare cells that a later fix can rewire
in metal alone ([doc/specification.rst](doc/specification.rst), section on the
production base). `make spare-build` synthesizes release 1.1's patched RTL with the
release's constraints and lays it out again at release 1.0's outline, macro slots,
pins and pin order, grid and clock structure, with the release's stage scripts and the
base's own settings (`spare/settings`). `flow/spare_grid.py` sizes a grid of spare
groups from the placeable strips, and the first placement stage inserts the groups,
places and fixes them, ties every input low, connects their supplies and only then
marks the gates, buffers and ties dont_touch. A group has two scan flops, eleven small
gates, two buffers, a hold delay cell, a tie-low and a tie-high, and a lockup latch in
the port band and pin channel. The scan chains, the chain check and the shift
simulation leave the spare flops out and list them. The hold plan is the grade's: input
ports buffered at their pins before hold repair and one delay cell sized per DSP input
port register (46.99 um2 against the target of 51.3 um2).

After every stage the state of each spare is written from the stage's database, and
`make spare-report` requires every spare present where it was inserted, fixed,
powered, tied and open in every stage and in the final DEF. It gives counts by cell,
group and region, the distance from each cell to its nearest group and the nearest
ungated clock leaf of each domain per group (`build/spare/spare_report/`).
`make spare-views` builds the hand-off folder `build/spare/handoff`, which adds the
routing guides of the final database and the spare list to the usual views;
[doc/handoff/spare_cells.csv](doc/handoff/spare_cells.csv) and
[doc/handoff/hold_buffer_groups_spare.rst](doc/handoff/hold_buffer_groups_spare.rst)
are committed copies. Its LEF pins equal release 1.1's, so it drops into the same slot.
[runs/011_production_base.rst](runs/011_production_base.rst) has the runs and a
before-and-after table against release 1.1.

<img src="doc/coua_eqa_spare.png" alt="Routed layout of the production base, run 026" height="400"> <img src="doc/coua_eqa_spare_groups.png" alt="The 79 spare groups of the production base beside the SRAM columns, every other cell left out, run 026" height="400">

The right picture (`flow/spare_picture.tcl`) shows the spare groups alone beside the
SRAM columns: one column in the port band, one in the pin channel, four in the core
region, and one group at each end of the two macro columns.

Known weaknesses of release 1.3 are listed with the others at the end: thin hold
margins at the DSP port registers in `shift`, long clock wires to an ungated leaf for
a `clk_rx` or `clk_cfg` spare flop, and more spare groups than the plan's 70.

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
| `make view-only VIEW=FF` | one view (`SS`, `FF` or `abstract`) written again from the final database as it stands |
| `make check-views-only` | the views check on the views as they stand, rebuilding nothing |
| `make check-scene-mix` | each mode and corner timed alone and all together; fails when paths between registers differ |
| `make ci` | the test command: what CI runs (see below) |
| `make eco-clamp-count` | release 1.1: the CLAMP_COUNT ECO on the release 1.0 database, with its report |
| `make eco-clamp-count-views` | release 1.1's hand-off folder `build/eco/clamp_count/handoff` |
| `make eco-clamp-count-signoff` | release 1.1's sign-off and the project's own checks on its layout |
| `make grade-1g25-build` | the 1.25 GHz grade: synthesis, layout and hand-off folder `build/grade_1g25/handoff` |
| `make grade-1g25-<target>` | any target above on the grade, for example `grade-1g25-place` or `grade-1g25-views` |
| `make grade-1g25-signoff` | the grade's sign-off and the project's own checks on its layout |
| `make spare-build` | the production base: synthesis, layout with spare cells, spare report and hand-off folder `build/spare/handoff` |
| `make spare-<target>` | any target above on the base, for example `spare-place` or `spare-views` |
| `make spare-report` | the spare report on every stage and the final DEF, and the picture of the spare groups |
| `make spare-signoff` | the base's sign-off and the project's own checks on its layout |
| `make eco-clamp-irq-map` | release 1.4: the spare map and the setup budget before routing (`build/eco/clamp_irq/map/`) |
| `make eco-clamp-irq` | release 1.4: routing in metal, final database, GDS and proof |
| `make eco-clamp-irq-views` | release 1.4's hand-off folder `build/eco/clamp_irq/handoff` |
| `make irq-<target>` | any target above on release 1.4's layout, for example `irq-check-layout` |
| `make eco-clamp-irq-signoff` | release 1.4's sign-off and the project's own checks on its layout |
| `make signoff` | the whole flow from a clean build: release 1.0, release 1.1, the grade, the base and release 1.4, each signed off and checked (`SIGNOFF_DESIGNS` names fewer: `1.0 1.1 1g25 spare irq`) |

`make ci` is the test command, and `.ci/run` runs it from a fresh clone with an empty
`HOME`. What it runs of each design:

| Design | In CI |
|---|---|
| Release 1.0 | model tests; `signoff --only lock,design,bench,mutants,coverage`; synthesis and placement with a gate on unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies; equivalence of the placed netlist; `signoff --early` on the placed DEF; floorplan and scan check |
| Release 1.1 | the ECO's patches applied, the patched model's tests, `signoff --only lock,design,bench` |
| Grade 1.25 GHz | `signoff --only lock,design,bench` at 0.8 ns; synthesis and placement with the floorplan and scan check |
| Production base | synthesis, spare insertion and placement with the supply gate, the floorplan and scan check (8 chains, spare flops left out) and the spare report through placement |
| Release 1.4 | the fix's patches applied on release 1.1's, the patched model's tests, `signoff --only lock,design,bench`; the mapping step is left out, because its recipe taps nets of the base's final layout, which CI does not build |

CI ends with a count of passed and failed checks. From a fresh clone with an empty
`HOME`, `.ci/run` took 619 s (8 passed, 0 failed) on commit `1b06cf2` with nothing else
running, 992 s (12 passed, 0 failed) on commit `81b6eed` beside the builds of a
release run, 979 s (13 passed, 0 failed) on commit `b66cf47` beside the builds of a
release run, and 966 s (13 passed, 0 failed) on commit `12c4470`, release 1.4's release
commit, beside run 031's builds and sign-offs on a new machine, and 888 s (13 passed,
0 failed) on commit `e5cc2bc`, which adds run 031's record, with nothing else running,
and 931 s (13 passed, 0 failed) on commit `341aa1b`, which adds runs 033 and 034. A whole `make signoff` builds
release 1.0, the grade and the base two at a time, then signs off the five designs one
at a time, with the ECOs of releases 1.1 and 1.4 built during release 1.0's sign-off
and each design's own checks during the next sign-off; each sign-off takes 25 to 40
minutes.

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
| `spare/` | the production base: make include, settings and design file |
| `flow/` | layout stages, closure ECO and views, and their settings |
| `eco/` | the functional ECO stage, the metal-only fix's mapping, timing and final stages, and each ECO's patches, design file and make include |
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
- In releases 1.0 and 1.1, hold repair at the clock tree over-delivers at the DSP
  input port registers: about two HB cells a bit give 43 ps at FF where a few
  picoseconds are needed, because the tree's repair ran before the ports had their
  buffers and stacks the largest delay cell. The grade and the base size one cell per
  register (47.56 and 46.99 um2 in all), which still delivers 36.0 and 35.1 ps at SS
  against at most 25.0 and 25.8 ps needed, because the next smaller cell misses the
  3 ps margin in some scene.
- The grade's hold margins are 3 ps, so its TT hold in `shift` is +2.6 ps by the
  project's script (+6.5 ps by sign-off), and its `scan_clk` insertion at SS is
  345 ps against the limit of 350 ps. The base keeps 5 ps for the general repair but
  sizes the DSP port cells to 3 ps, so its TT hold in `shift` is +3.9 ps there (+5.2 ps
  by sign-off), and its `scan_clk` insertion at SS is 338 ps.
- The base has 79 spare groups (1,840 cells, 222.7 um2) where the plan estimated about
  70, because the measured core region needs four columns of groups and the ends of
  the macro columns need one group each (`runs/011_production_base.rst`). The group at
  the north end of the west macro column is nearest to no cell of this layout.
- In the base only 23 of the 336 clock leaves of `clk_rx` and 11 of `clk_cfg` are
  ungated, so a fix that clocks a spare flop in those domains may need a clock wire of
  up to 88 um (`clk_rx`) or 126 um (`clk_cfg`) to an ungated leaf, and must time it.
  Stitching a spare flop into a chain is left to that fix; the base only provides the
  cells (an `HB2xp67` in every group, a `DLLx1` in the port band and pin channel).
- The spare report measures the reach from each cell's centre to the nearest group's
  bounding box, and judges each stage from its saved database after the flow has run
  (`make spare-report`), not inside the stage scripts.
- Sign-off's structure check finds no constant output on the spares, whose outputs are
  open, so no entry allows them; an entry naming them would fail as matching nothing.
  The spare latches are listed as latches with their reason.
- The picture of the spare groups shows them without the logic around them, because
  the layout viewer gives no highlight in batch mode.
- The layout stages of the grade and the base are copies of the release's scripts in
  `build/grade_1g25/flow` and `build/spare/flow`, whose settings end with their own
  files, so a change to `flow/` reaches them on their next build.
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
- Release 1.1's ECO database is read back from its DEF after the wire splice, so it
  carries no global-routing guides. A later closure ECO on it would route its changes
  globally without them. The production base keeps its guides and hands them off.
- The timing models keep the model writer's pessimism at the real 4 fF load, up to
  3.4 ps on the AXI read-address setup arcs, and leave out the clock-to-output derate
  and shift mode (see `doc/integration.rst`).
- `scan_in` starts on `clk_core` in `func` only to give its crossing bound an arrival.
- The flow's repair sessions load both modes at SS, TT and FF together, and the
  constraints' mean-arrival procedure then picks each mode's budget reference register
  once, not once per corner. Their port budgets differ from a session of one corner by
  up to 18.5 ps (setup) and 14.1 ps (hold) on the released layouts (run 034); on the
  grade's scan inputs at TT the repair could see +7.33 ps where the corner has
  +2.59 ps. Sign-off and the own checks read each corner alone and pass; the stages
  are unchanged, because a change would alter the released layouts.

- Release 1.4's recipe (`eco/clamp_irq/patch.txt`) is written by hand against the
  base's final netlist, with the groups of each cell chosen by hand near the cone's
  inputs and loads; the mapping step checks it against the miter and assigns spares by
  distance only within those groups, and the tapped nets' function is proven by the
  proof of the patched netlist before routing, not by the miter itself.
- Release 1.4's setup budget before routing rests on parasitics estimated on the
  base's placement; the routed slacks at the four changed endpoints came within 4 ps of
  it. The mapping step reads only the first changed pin of each register in the
  miter's report, which is enough for this fix (one `D` pin each).
- Port budgets count from the register nearest the mean clock arrival, so adding
  registers can move a port path's hold reading without touching it: release 1.4's
  sign-off reads +6.7 ps in `shift` at TT against the base's +5.2 ps on the same path,
  because its reference register's clock arrives 1.6 ps later (run 032).
- The project's own TT hold check (`scripts/hold_tt.tcl`) reads the constraints before
  the SPEF, so its budget reference is picked on unloaded clock wires; on the base and
  release 1.4 that reads `dsp_error[17]` 2.5 ps more pessimistically than with the
  reference picked after the SPEF (run 032). It was left so, because its figures are
  recorded for every release.
- Release 1.4's final database is read back from the spliced DEF, with the edit
  session's routing guides and dont_touch marks set again from lists, and extracted
  as the flow's last stage does; a later fix on it starts from that database.
- Sign-off's mutation check draws no mutant in release 1.4's new lines. Their own
  mutation check (`make eco-clamp-irq-mutants`, `tb/mutants_clamp_irq.rst`) catches 41
  of 43 faults there; the two on the reset of `irq` cannot reach `cfg_irq`. It runs
  among the fix's own checks (`make eco-clamp-irq-checks`, so in `make signoff`), not
  inside the sign-off command.

The design was built and signed off with the tools listed in
[tools/README.rst](tools/README.rst).
