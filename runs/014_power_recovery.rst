Runs 035 to 039: gated snapshot clocks
======================================

Release 1.5, the configuration ``coua_eqa_lp``, gates each snapshot macro's ``wclk``
and ``rclk`` so that the macro sees only the edges that it uses. Run 035 measured
release 1.4 before any change, run 036 was the first layout with the gates, run 037
is the layout that was signed off with the record written, run 038 signed it off
with the release bars from a fresh clone, and run 039 signed off all six designs with
the release bars from a fresh clone of the release commit. Every macro figure rests on the SRAM's
typical-only view and the fixed 2.0 mW per macro of the limits, so the power figures
are estimates.

Run 035: where release 1.4's power goes
---------------------------------------

Sign-off's power check ran alone on release 1.4's final layout from run 031
(``signoff run signoff/coua_eqa_clamp_irq.toml --only power``, 559 s).
``scripts/power_breakdown.py`` summed its ``power/instances.tsv`` by unit and by clock,
``make port-duty`` counted each macro port's enabled edges in the locked workload on
the RTL, and ``make idle-power`` measured the engine stopped after reset with the DSP
port streaming, on the workload run's window from the first DSP cycle of channel data
to the write of ``CTRL`` (389.1 to 408.5 ns), on the final netlist with its SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (mW, TT)
     - Workload, sign-off
     - Idle window, own script
   * - Total
     - 88.889
     - 78.514
   * - Macros, of them the fixed 2.0 mW each
     - 72.477, 20.000
     - 72.025, 20.000
   * - Clock tree cells
     - 3.478
     - 2.350
   * - Sequential / combinational
     - 8.269 / 4.665
     - 3.624 / 0.515
   * - Internal / switching / leakage
     - 61.207 / 6.333 / 1.349
     - 55.372 / 1.774 / 1.368
   * - CTLE statistics / correlator / row reader / capture
     - 4.143 / 2.876 / 2.585 / 1.704
     - 0.070 / 0.028 / 1.886 / 1.279
   * - ``clk_rx`` / ``clk_core`` / ``clk_cfg`` domains, without the fixed part
     - 25.969 / 42.638 / 0.272
     - 25.053 / 33.068 / 0.387
   * - DSP port registers and their 33 clock leaves
     - 1.361
     - 1.397

Over the whole workload run every macro writes on 2,176 of 5,523 ``clk_rx`` edges
(39.4%) and reads on 2,176 of 7,058 ``clk_core`` edges (30.8%). The run begins and
ends idle, so these duties are lower than the plan's per-iteration 52% and 41%. The
port registers take 1.5% of the workload power, so gating them is left to a later
release.

Run 036: layout A
-----------------

The patch ``lp/rtl.patch`` adds ``u_write_gate`` and ``u_read_gate`` to every
``snapshot_ram``. Synthesis at the release's clocks kept the 20 new gates (31 ``ICGx1``
in all, 42,555 instances). The clock tree stage found each macro clock pin behind its
gate, took both off the tree, and after the trees were built hung the gate ahead of the
pin's own ``BUFx12f`` in the pin channel, fed from the net one level above the leaf of
the nearest register. Before routing (``make lp-gated-pins-cts``, SS, estimated wires)
each pin arrived with its registers:

.. list-table::
   :header-rows: 1

   * - Pin arrival against its registers, SS, before routing
     - Base, one buffer on the leaf's net
     - Layout A, gate one level up
   * - ``rclk`` against the read address and enable registers
     - +0.6 to +9.9 ps
     - -3.6 to +9.9 ps
   * - ``wclk`` against the write data and address registers
     - +12.7 to +19.0 ps
     - +6.1 to +24.4 ps
   * - ``scan_clk`` insertion in ``shift``, estimated
     - 339.8 to 397.5 ps
     - 346.4 to 381.6 ps
   * - Worst hold at the 80 read pins, SS / TT / FF
     - +64.1 ps at SS
     - +65.4 / +34.2 / +15.3 ps

Without the level the plan expected the pins about 30 ps late. With it the gate's
delay is taken from the tree, the read address and enable keep their hold at every
corner, and the longest ``scan_clk`` path is shorter than the base's, because the
pins no longer load the leaves' nets. The clock gating checks had +158 ps of hold at
SS and +81 ps at FF, and at least +255 ps of setup.

Layout A's repair stages loaded their six scenes in two modes. The constraints
pick each port budget's reference register while they are read, over every scene that
the session holds, so one reference served SS, TT and FF (run 034). Giving each corner
a mode of its own did not help on its own: the mean-arrival procedure still ranked the
registers over all scenes of the session, and each mode picked the same register. The
flow now reads each mode's constraints while the session lists only that mode's scene
(``read_corner_sdc`` in ``flow/corners.tcl``, set by ``timing_budgets_per_corner`` in
``lp/settings/cts.tcl``). At SS the register picked equals a one-corner session's; at
TT and FF it differs by a register whose arrival lies as near the mean.

Run 037: layout B and its sign-off
----------------------------------

Layout B is layout A's flow with the budgets read per corner. ``make
lp-check-scene-mix`` then found the shared session and the six single-scene sessions
equal on every figure, ports included::

   scene_mix: PASS, 24 figures between registers agree within 0.01 ps; 48 port figures listed,
   0 of them differ by more than 0.01 ps; largest hold on ports difference 0.0000 ps

The figures of the closure stage moved towards sign-off's (its margins are 0 ps):

.. list-table::
   :header-rows: 1

   * - Closure stage, worst hold (ps)
     - Layout A
     - Layout B
   * - ``func`` SS / TT / FF
     - +15.6 / +9.4 / +5.9
     - +9.5 / +5.6 / +4.4
   * - ``shift`` SS / TT / FF
     - +13.8 / +13.0 / +7.3
     - +5.4 / +10.5 / +7.1
   * - Setup at SS
     - +52.6
     - +54.1
   * - Hold cells added by the tree stage's general repair
     - 274
     - 223

``make lp-signoff-run LP_SIGNOFF_FLAGS=--record`` wrote release 1.5's rows of
``runs/signoff.csv``. Its first two runs failed only on the planted fault
``spare_moved``, whose command took the base's spare report target, and then the
configuration's own command name. Both were fixed in ``lp/lp.mk`` and
``signoff/coua_eqa_lp.toml``, and the third run gave SIGNOFF PASS on the same layout.
The own checks (``make lp-checks``) passed, with release 1.4's final layout built in
the same checkout for the gated pins' planted fault and the idle reference. Against
release 1.4 (run 031's sign-off of the release commit, which equals run 030's figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5, layout B
   * - Power on the workload at TT, sign-off (estimate)
     - 88.9 mW
     - 55.1 mW (goal at most 66.0)
   * - Of it macros / clock tree / sequential / combinational
     - 72.5 / 3.5 / 8.3 / 4.7 mW
     - 39.2 / 3.0 / 8.3 / 4.7 mW
   * - Internal / switching / leakage
     - 61.2 / 6.3 / 1.3 mW
     - 27.7 / 6.1 / 1.3 mW
   * - Idle power, own script (estimate)
     - 78.5 mW
     - 27.3 mW, 34.8%
   * - Port duty, write / read
     - 39.4% / 30.8% (each edge clocks the macro)
     - 39.4% / 30.8% (only those edges clock the macro)
   * - Setup at SS, ``func``
     - +46.0 ps
     - +57.6 ps
   * - Hold ``func`` SS / TT / FF, sign-off
     - +19.9 / +12.6 / +6.6 ps
     - +12.8 / +6.8 / +4.8 ps
   * - Hold ``shift`` SS / TT / FF, sign-off
     - +7.8 / +6.7 / +5.1 ps
     - +6.6 / +4.7 / +5.9 ps
   * - TT hold, own script, ``func`` / ``shift``
     - +11.0 / +3.9 ps
     - +5.6 / +10.5 ps
   * - Worst hold at the 80 read pins, SS / TT / FF
     - +89.3 / +48.3 / +22.2 ps
     - +75.6 / +36.5 / +14.3 ps
   * - ``rclk`` against its launching registers, SS
     - +2.9 to +9.4 ps
     - -2.8 to +6.3 ps
   * - ``wclk`` against its write registers, SS
     - +9.7 to +16.9 ps
     - +3.6 to +19.6 ps
   * - Insertion / skew with the macro pins, SS, ``clk_rx``
     - 281 / 49.6 ps
     - 266 / 30.1 ps
   * - Insertion / skew with the macro pins, SS, ``clk_core``
     - 260 / 24.6 ps
     - 267 / 20.4 ps
   * - Insertion / skew, SS, ``clk_cfg``
     - 245 / 6.6 ps
     - 260 / 9.5 ps
   * - ``scan_clk`` insertion / skew in ``shift``, SS
     - 338 / 51.6 ps
     - 326 / 32.2 ps
   * - Scan chains
     - 8 of 1,222 to 1,225 flops
     - 8 of 1,223 to 1,224 flops
   * - Hold buffers
     - 1.81% (2,145 cells, 143.1 um2)
     - 1.67% (2,017 cells, 131.1 um2)
   * - DSP port hold cells
     - 46.99 um2
     - 48.95 um2
   * - Clock gates / macro pin buffers / spare cells
     - 11 / 20 / 1,840
     - 31 / 20 / 1,840
   * - Placed cells, synthesized cells
     - 50,713, 42,495
     - 50,714, 42,545
   * - Static IR drop, worse rail (estimate)
     - 1.08%
     - 0.56%
   * - SLVT share
     - 0.21%
     - 0.16%
   * - Gate activity check, edges per gate (after reset)
     - no gates
     - 2,176 write and 2,176 read, equal to the enabled edges

The read pins lose 8 to 14 ps of hold against the base although ``rclk`` arrives no
later against its launching registers. The base's tree repair added 621 hold cells
and layout B's 223, and the likely cause is base cells on the read address nets that
layout B did not need. This was not traced path by path. The macro hold is still the release's smallest
risk by a wide margin at SS and TT, and +14.3 ps at FF. Sign-off's TT hold in
``shift`` (+4.7 ps) is lower than the own script's (+10.5 ps), which picks its budget
reference before it reads the parasitics and uses the flow's extraction. Reading the
constraints again after the parasitics moved the own script to +7.6 ps in ``shift`` and
+9.7 ps in ``func``, no nearer sign-off's figures on both, so the script was left as
it is and the difference is listed as a weakness.

Run 038: release 1.5 with the release bars from a fresh clone
-------------------------------------------------------------

A fresh clone of commit ``7dc16d9``, with ``build/`` empty, ran ``make signoff
SIGNOFF_DESIGNS=lp LP_SIGNOFF_FLAGS=--release``. It built release 1.5 from its sources,
signed it off with the release bars and ran its own checks, which built release 1.0,
release 1.1's views, the base and release 1.4 on the way for the LEF pins, the gated
pins' planted fault and the idle reference. It took 1 h 35 min::

   PASS  faults       7 of 7 items passed, 588 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS coua_eqa_lp: 32 passed; not applicable: antenna, levels
   idle_power: PASS, 27.322 mW is 34.8% of the reference 78.514 mW (at most 50%)
   signoff: lp-checks PASS

Release 1.5's final DEF has layout B's checksum ``63068aa4``, and the layouts built for
its checks kept theirs: ``13d0d831``, ``aadebb6b``, ``c8b747b2`` and ``4a4c3d5f``. The
other four designs were not signed off in this run; run 039 signed off all six.

Run 039: all six designs with the release bars
----------------------------------------------

Run 039 cloned commit ``7b3a22b`` (commit ``7dc16d9``'s RTL, bench, layout and
sign-off files, with documents changed since) into an empty folder on a new machine,
with ``build/`` linked to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release SPARE_SIGNOFF_FLAGS=--release
IRQ_SIGNOFF_FLAGS=--release LP_SIGNOFF_FLAGS=--release`` with ``signoff`` 1.6d. It built
the six layouts, signed off the six designs one at a time with the release bars, and ran
each design's own checks, ``check-scene-mix`` among them, during the next sign-off. It
exited 0 after 2 h 17 min (2:16:41 of wall-clock time, 10.5 GB at most in one process).
The lines of its log::

   release 1.0   PASS  frozen 6 of 6, goals 3 of 3, faults 7 of 7, record 20 of 20
                 SIGNOFF PASS coua_eqa: 32 passed; not applicable: antenna, levels
   release 1.1   PASS  frozen 7 of 7, goals 8 of 8, faults 3 of 3, record 20 of 20
                 SIGNOFF PASS coua_eqa_clamp_count: 32 passed; not applicable: antenna, levels
   grade         PASS  frozen 6 of 6, goals 3 of 3, faults 6 of 6, record 20 of 20
                 SIGNOFF PASS coua_eqa_1g25: 32 passed; not applicable: antenna, levels
   base          PASS  frozen 6 of 6, goals 3 of 3, faults 7 of 7, record 20 of 20
                 SIGNOFF PASS coua_eqa_spare: 32 passed; not applicable: antenna, levels
   release 1.4   PASS  frozen 7 of 7, goals 8 of 8, faults 9 of 9, record 20 of 20
                 SIGNOFF PASS coua_eqa_clamp_irq: 32 passed; not applicable: antenna, levels
   release 1.5   PASS  frozen 6 of 6, goals 4 of 4, faults 7 of 7, record 20 of 20
                 SIGNOFF PASS coua_eqa_lp: 32 passed; not applicable: antenna, levels
   signoff: own-checks PASS
   signoff: eco-clamp-count-checks PASS
   signoff: grade-1g25-checks PASS
   signoff: spare-checks PASS
   signoff: eco-clamp-irq-checks PASS
   signoff: lp-checks PASS

The figures of each sign-off report (``report.json``, worst over both modes and the
three corners):

.. list-table::
   :header-rows: 1

   * - Design
     - Power (mW)
     - Setup slack (ps)
     - Hold slack (ps)
     - Final DEF (SHA-256 prefix)
   * - ``coua_eqa`` (1.0)
     - 88.847
     - +63.2
     - +5.78
     - ``13d0d831``
   * - ``coua_eqa_clamp_count`` (1.1)
     - 88.885
     - +61.1
     - +5.85
     - ``aadebb6b``
   * - ``coua_eqa_1g25`` (1.2)
     - 95.294
     - +61.7
     - +5.94
     - ``bdb35f19``
   * - ``coua_eqa_spare`` (1.3)
     - 88.886
     - +45.9
     - +5.19
     - ``c8b747b2``
   * - ``coua_eqa_clamp_irq`` (1.4)
     - 88.889
     - +46.0
     - +5.11
     - ``4a4c3d5f``
   * - ``coua_eqa_lp`` (1.5)
     - 55.147
     - +57.6
     - +4.71
     - ``63068aa4``

Every final DEF kept its recorded checksum. ``check-scene-mix`` passed on all six
layouts: between registers the shared and the single-corner sessions agree to
0.0000 ps in each, and the port budgets differ as run 034 found (largest hold / setup
difference: release 1.0 13.68 / 15.16 ps, release 1.1 14.08 / 15.29 ps, the grade
7.77 / 18.49 ps, the base 8.32 / 8.07 ps, release 1.4 8.30 / 8.04 ps), except in
release 1.5, whose repair stages read each corner's budgets, where no figure differs.
Release 1.5's gate activity check passed (2,177 write and 2,179 read edges per gate)
and failed, as required, on the gate tied open; its idle power was 27.322 mW, 34.8% of
release 1.4's. Release 1.4's mutation check on the fix's lines caught 41 of 43 mutants
(2 equivalent) and failed, as required, on its planted fault. Commit ``7b3a22b`` is
release 1.5's release commit.

CI (``.ci/run`` from a fresh clone of ``7b3a22b`` with an empty ``HOME``, after the
run, with nothing else running) passed 14 checks, 0 failed, in 485 s.

Released designs rebuilt
------------------------

The clock tree, routing and closure stages and the scene set-up changed for this
release (commit ``179245a``), but only where a gate drives a macro pin or
``timing_budgets_per_corner`` is set. In the checkout of run 037, on this machine,
every released layout was rebuilt with the changed stages, and each final DEF kept its
recorded checksum (SHA-256 prefixes): release 1.0 ``13d0d831`` (run 013), the grade
``bdb35f19`` (run 023), the base ``c8b747b2`` (run 026) and release 1.4 ``4a4c3d5f``
(run 029). Release 1.1's DEF is ``aadebb6b`` again, the same on a third machine, and
becomes its recorded checksum. Release 1.5's layout B has ``63068aa4``.

Notes
-----

- The gate activity check runs the workload on the final netlist itself, because
  sign-off keeps only each pin's toggle rate. It also compares each gate's rising edges
  with sign-off's rate: 2,176 per gate in both runs after reset, and 2,177 (write) and
  2,179 (read) in the project's run, whose enable registers are high for about 2 ns
  before the power-up reset acts.
- The idle window is 19.4 ns long (16 ``clk_rx`` and 20 ``clk_core`` cycles), so the
  clock rates in it are off by up to 0.3%. A longer idle stretch at the end of the run
  is not after reset and was not measured.
- With sign-off's own extraction in place of the flow's SPEF, release 1.4's idle figure
  is 78.457 mW.
- During run 036 a sign-off power run read layout A while layout B was being written.
  Its figure (55.152 mW) is layout A's and is not recorded as a result.
