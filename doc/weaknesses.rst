Known weaknesses
================

These are the known weaknesses of the released designs of Coua-EQA. Those of the design,
its bench and its constraints apply to every release, and the others are listed under
the release that has them. `releases.rst <releases.rst>`__ describes each release.

Every release
-------------

- The SRAM is the kit's ``fakeregfile_128x64`` abstract with a typical-only Liberty, so
  its timing (derated 10% each way), its power and the IR drop are estimates.
- Port-to-SRAM latency is not visible at the ports. It rests on the structure and an
  assertion in ``rtl/capture.sv``.
- The bench reaches "commit does not happen" for a core reset during a commit only
  with ``clk_rx`` stretched to 3 ns. At the timed period the request always spans a
  ``clk_rx`` edge, and only metastability, which the simulation does not model, could
  drop it.
- ``ITERATIONS`` wrapping is checked by ``make bench-wrap`` (and
  ``make eco-clamp-count-bench-wrap`` on release 1.1's RTL, which the grade shares),
  which took 20 minutes on each and passed, and is not part of sign-off's bench or of
  ``make signoff``.
- The range assertions of ``tb/coua_eqa_checks.sv`` are bound into the RTL, which
  sign-off's bench does not allow, so they run in ``make bench-checks`` and
  ``make bench-ones`` and do not count towards sign-off's coverage or mutants.
- Three mutants survive because no port shows them; ``tb/mutants.rst`` explains each.
- The equivalence check lets an RTL X take either value. The tap index now stays in
  range, and the row reader's plane select is held in range by assertions in every
  run, but its 4-bit select of ten planes still gives X in the reference for the
  values 10 to 15. On the routed netlist the check ends undecided; sign-off's ``equiv``
  and ``rtl`` checks cover it instead.
- Sign-off's OpenROAD reading of ``at_mean_arrival`` also averages in falling-edge
  registers, so it can pick other reference registers than the place-and-route tool's
  reading, which the hand-off constraints follow. On a rebuild of run 008's layout
  the port paths of the two readings differed by up to 2.9 ps at SS in ``func``.
- The hand-off constraints resolve each budget per corner through the Tcl variable
  ``timing_corner``, and in ``shift`` they release the held ``SE`` pins of the 11 clock
  gates by case analysis, because OpenSTA otherwise passes no rising edge through
  them. Chip integration must keep those lines.
- The timing models keep the model writer's pessimism at the real 4 fF load, up to
  3.4 ps on the AXI read-address setup arcs, and leave out the clock-to-output derate
  and shift mode (see ``doc/integration.rst``).
- ``scan_in`` starts on ``clk_core`` in ``func`` only to give its crossing bound an arrival.
- The flow's repair sessions load both modes at SS, TT and FF together, and the
  constraints' mean-arrival procedure then picks each mode's budget reference register
  once, not once per corner. Their port budgets differ from a session of one corner by
  up to 18.5 ps (setup) and 14.1 ps (hold) on the released layouts (run 034); on the
  grade's scan inputs at TT the repair could see +7.33 ps where the corner has
  +2.59 ps. Sign-off and the own checks read each corner alone and pass; the stages
  are unchanged, because a change would alter the released layouts.

Release 1.5
-----------

- Power with the gates rests on the macro's typical-only view, which charges every
  clock edge, so the workload and idle figures are estimates.
- The idle window of the locked workload run, from the first DSP cycle of channel data
  to the write of ``CTRL``, is 19.4 ns long (16 ``clk_rx`` and 20 ``clk_core``
  cycles), so its clock rates are off by up to 0.3%. The idle stretch at the end of the
  run is longer but not after reset, and was not measured.
- Sign-off keeps only each pin's toggle rate, so the gate activity check runs the
  workload on the final netlist itself and compares each gate's count with sign-off's
  rate. The two runs differ at power-up, where the enable registers are high for about
  2 ns before reset acts.
- Each gate is fed a fixed one tree level nearer the root (``cts_macro_gate_levels``),
  not by measured arrival. At SS on the final layout ``rclk`` arrives -2.8 to +6.3 ps
  from its launching registers and ``wclk`` +3.6 to +19.6 ps from the write registers,
  which launch half a cycle earlier.
- The repair stages read each corner's constraints while the session lists only that
  corner's scene (``read_corner_sdc`` renames the scene list for the time of the read),
  which rests on how the constraints' mean-arrival procedure finds the scenes. At TT and
  FF its pick can differ from a one-corner session's among registers as near the mean.
- The locked bench never raises ``scan_en``, so the gates in ``shift`` are checked only
  by the bench of one ``snapshot_ram`` (``tests/ram_model/snapshot_ram_tb.sv``).
- In the workload the read gates open 2,176 times, as often as the write gates, so no
  look-ahead row read beyond the 128 rows of each snapshot was seen. This was noticed
  and not traced.

Release 1.4
-----------

- Release 1.4's recipe (``eco/clamp_irq/patch.txt``) is written by hand against the
  base's final netlist, with the groups of each cell chosen by hand near the cone's
  inputs and loads; the mapping step checks it against the miter and assigns spares by
  distance only within those groups, and the tapped nets' function is proven by the
  proof of the patched netlist before routing, not by the miter itself.
- Release 1.4's setup budget before routing rests on parasitics estimated on the
  base's placement; the routed slacks at the four changed endpoints came within 4 ps of
  it. The mapping step reads only the first changed pin of each register in the
  miter's report, which is enough for this fix (one ``D`` pin each).
- Port budgets count from the register nearest the mean clock arrival, so adding
  registers can move a port path's hold reading without touching it: release 1.4's
  sign-off reads +6.7 ps in ``shift`` at TT against the base's +5.2 ps on the same path,
  because its reference register's clock arrives 1.6 ps later (run 032).
- The project's own TT hold check (``scripts/hold_tt.tcl``) reads the constraints before
  the SPEF, so its budget reference is picked on unloaded clock wires; on the base and
  release 1.4 that reads ``dsp_error[17]`` 2.5 ps more pessimistically than with the
  reference picked after the SPEF (run 032). It was left so, because its figures are
  recorded for every release.
- Release 1.4's final database is read back from the spliced DEF, with the edit
  session's routing guides and dont_touch marks set again from lists, and extracted
  as the flow's last stage does; a later fix on it starts from that database.
- Sign-off's mutation check draws no mutant in release 1.4's new lines. Their own
  mutation check (``make eco-clamp-irq-mutants``, ``tb/mutants_clamp_irq.rst``) catches 41
  of 43 faults there; the two on the reset of ``irq`` cannot reach ``cfg_irq``. It runs
  among the fix's own checks (``make eco-clamp-irq-checks``, so in ``make signoff``), not
  inside the sign-off command.

Release 1.3
-----------

- The base has 79 spare groups (1,840 cells, 222.7 um2) where the plan estimated about
  70, because the measured core region needs four columns of groups and the ends of
  the macro columns need one group each (``runs/011_production_base.rst``). The group at
  the north end of the west macro column is nearest to no cell of this layout.
- In the base only 23 of the 336 clock leaves of ``clk_rx`` and 11 of ``clk_cfg`` are
  ungated, so a fix that clocks a spare flop in those domains may need a clock wire of
  up to 88 um (``clk_rx``) or 126 um (``clk_cfg``) to an ungated leaf, and must time it.
  Stitching a spare flop into a chain is left to that fix; the base only provides the
  cells (an ``HB2xp67`` in every group, a ``DLLx1`` in the port band and pin channel).
- The spare report measures the reach from each cell's centre to the nearest group's
  bounding box, and judges each stage from its saved database after the flow has run
  (``make spare-report``), not inside the stage scripts.
- Sign-off's structure check finds no constant output on the spares, whose outputs are
  open, so no entry allows them; an entry naming them would fail as matching nothing.
  The spare latches are listed as latches with their reason.
- The picture of the spare groups shows them without the logic around them, because
  the layout viewer gives no highlight in batch mode.

Releases 1.2 and 1.3
--------------------

- The grade's hold margins are 3 ps, so its TT hold in ``shift`` is +2.6 ps by the
  project's script (+6.5 ps by sign-off), and its ``scan_clk`` insertion at SS is
  345 ps against the limit of 350 ps. The base keeps 5 ps for the general repair but
  sizes the DSP port cells to 3 ps, so its TT hold in ``shift`` is +3.9 ps there (+5.2 ps
  by sign-off), and its ``scan_clk`` insertion at SS is 338 ps.
- The layout stages of the grade and the base are copies of the release's scripts in
  ``build/grade_1g25/flow`` and ``build/spare/flow``, whose settings end with their own
  files, so a change to ``flow/`` reaches them on their next build.

Release 1.1
-----------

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

Releases 1.0 and 1.1
--------------------

- In releases 1.0 and 1.1, hold repair at the clock tree over-delivers at the DSP
  input port registers: about two HB cells a bit give 43 ps at FF where a few
  picoseconds are needed, because the tree's repair ran before the ports had their
  buffers and stacks the largest delay cell. The grade and the base size one cell per
  register (47.56 and 46.99 um2 in all), which still delivers 36.0 and 35.1 ps at SS
  against at most 25.0 and 25.8 ps needed, because the next smaller cell misses the
  3 ps margin in some scene.
