Design review
=============

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. A second reading of the plan found four more cases (R11 to
R14). Each row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. Bench runs are named by their plusargs
(``tb/coua_eqa_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With an XNOR product the correlator counted negative products, so a
       positively correlated first postcursor gave C = -4,915 instead of +4,915 and
       c[5] ran to +clamp.
     - high
     - The product is e XOR s, and C[k] = 2P - N over the valid products.
     - ``model/test_model.py`` polarity case; bench run ``test=workload`` (c[5]
       converges toward the value that cancels the postcursor, C[k] checked against
       the model)
   * - R2
     - A readback during capture could meet the write of the same row and return old,
       new or mixed bits.
     - high
     - Readback is served only while the engine is idle with ``hold`` set and a
       complete snapshot, otherwise SLVERR.
     - bench run ``test=readback``
   * - R3
     - With synchronous resets the AXI readies stayed 1, so a write completed on the
       edge that reset the slave. A divider held in reset stopped ``clk_cfg``, so its
       registers never saw reset.
     - high
     - AXI ready and valid outputs and ``cfg_irq`` are gated by an asynchronously
       cleared enable. The divider leaves reset four core cycles before the rest.
     - bench test ``core_reset_axi`` (run ``test=core_reset_axi,core_reset_commit``); four-state reset simulation (``make reset-sim``)
   * - R4
     - A stale ``done`` from before a core reset ended the next capture at once.
     - high
     - Requests rise only after the synchronized acknowledge reads 0, acknowledge
       synchronizers reset to 1, and the rx side abandons a capture when ``arm``
       falls early.
     - bench runs ``test=core_reset_done``, ``test=core_reset_axi,core_reset_commit`` and ``test=core_reset_commit_drop``
   * - R5
     - ``cfg_phase`` budgeted on ``clk_cfg`` arrived after the next ``clk_core`` edge,
       so the integrator ran its master in anti-phase.
     - high
     - ``cfg_phase`` is a ``clk_core`` port register, 470 ps / 0 ps.
     - sign-off timing of ``cfg_phase`` in ``func``; every bench run clocks its AXI
       master by ``cfg_phase``
   * - R6
     - A holdoff written during a capture could be sampled mid-change, and the
       software trigger crossed without a synchronizer.
     - medium
     - Settings are shadowed when ``arm`` rises. The trigger is a level through its
       own synchronizer. A trigger during rx reset returns SLVERR.
     - bench runs ``test=settings`` and ``test=rx_reset_capture,rx_reset_commit``; sign-off crossings
   * - R7
     - Leak toward zero by a fixed step dithered c = +1 to -1, and a 10-bit
       intermediate at c = -510, step 4 wrapped to +510.
     - medium
     - 12-bit update, leak as ``sgn(c) max(|c| - leak, 0)``, clamp 0 to 511, then 10 bits.
     - ``model/test_model.py``; bench run ``test=lms,ctle``
   * - R8
     - Five macros at a 35.6 um pitch need 176 um, more than a short 2:1 core offers.
     - medium
     - Macro pitch derived from the core height, 34.56 um on the 191.70 um core of the
       outline fixed at RTL freeze (three columns only below 168 um).
     - ``scripts/check_floorplan.py`` in CI
   * - R9
     - In ``shift`` one clock reaches all three trees from the south edge, adding 60
       to 100 ps to trees that may each use 350 ps.
     - medium
     - Functional trees built to about 250 ps at SS and balanced against each other.
     - ``scripts/clock_report.tcl`` in both modes at SS, TT and FF; sign-off hold in ``shift``
   * - R10
     - The commit latency counted only the best case, 5.65 ``clk_rx`` cycles in the
       worst.
     - medium
     - Request raised in the cycle of the bank copy, 0.3 ns bound on its net, four
       edges counted.
     - bench run ``test=latency``; the 0.3 ns bound in sign-off timing
   * - R11
     - A snapshot readback during correlation would take the macros' only read port
       from the row reader, putting a wrong row into the totals, or return the wrong
       row with OKAY.
     - high
     - Readback needs the engine idle (not only ``done``), otherwise SLVERR, and the
       next ``arm`` waits for an accepted readback to finish.
     - bench run ``test=readback``
   * - R12
     - After a core reset the ``clk_cfg`` registers kept a stale ``cfg_awready`` = 1
       while the divider was stopped, and it returned to the pin four core cycles
       before the slave left reset, so a write was lost.
     - high
     - The AXI outputs are gated by a ``clk_cfg`` register that the reset clears
       asynchronously and that is set only after the slave's own reset has ended.
     - bench run ``test=core_reset_axi,core_reset_commit`` (master holds ``cfg_awvalid`` through the
       reset); four-state reset simulation (``make reset-sim``)
   * - R13
     - An rx reset asserted just before a commit edge reached the 361 port registers
       at different times, so the FFE could load a mixture of zero and new
       coefficients.
     - high
     - Two plain ``clk_rx`` registers follow the reset synchronizer, so assertion is
       timed and reaches every port register on one edge.
     - sign-off setup timing of the reset's assertion; bench run ``test=rx_reset_capture,rx_reset_commit``
   * - R14
     - A ``cfg_phase`` register that copied the divider's enable was high one core
       cycle late, so a master using it directly as a clock-gate enable lost writes.
     - medium
     - ``cfg_phase`` loads from the enable register's next state.
     - every bench run (the master uses ``cfg_phase`` directly)

Every bench run named above passes on the RTL of run 012, and run 012 (``runs/``)
passes sign-off's timing, crossings and the project's skew, insertion and reset
checks.

Release 1.1: ``CLAMP_COUNT``
----------------------------

The change for release 1.1 (a read-only ``CLAMP_COUNT`` delivered as an ECO on the
released layout) was reviewed the same way, against the requirements and the change
alone, with the patched RTL simulated in the reviewers' own benches and the released
database timed for the paths that the change adds. The new register logic held in
every worked case: values at and one past the clamp, ``clamp`` 0 and 511, the pinned
taps, all 34 taps limited, back-to-back updates, reads on the edge the count is
written, each reset in every state, ``CTRL.enable`` polling and a mid-iteration
``UPDATE.clamp`` write. The rows below are what failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Adding ``0x0038`` to the write decode changes ``write_ok``, so a write of
       ``0x1F5A`` to ``0x0038`` answers OKAY and loads ``coef_index``,
       ``coef_value`` and ``peak_value`` (14, 858 and 31 where release 1.0 kept 2, 5
       and 0). A patch listing only the read-data registers leaves the layout
       answering SLVERR and fails equivalence on 22 registers.
     - high
     - The ECO takes its changed registers from the netlists, not from the change's
       description: every register input whose cone can't be proved equal is
       replaced. It finds exactly 29 such inputs plus the 12 new flops.
     - ``build/eco/clamp_count/patch/cones.rpt``; sign-off ``equiv`` of the ECO
       layout against the resynthesized netlist; bench test ``regs`` (write to
       ``0x0038``)
   * - E2
     - Simulation signatures alone called 3,698 register inputs equal and missed
       ``cfg_rdata[0]`` and ``cfg_rdata[1]``, whose change needs ``0x0038`` on
       ``cfg_araddr`` and an idle engine together. Structure alone called 3,727
       inputs changed, about 12,500 cells of patch.
     - high
     - Structural differences are proved on a miter, and simulation with biased
       values must agree with the proof.
     - ``eco/cone_patch.py`` (fails when simulation shows a difference that the proof
       calls equal); sign-off ``equiv``
   * - E3
     - The bench and model were unchanged, so ``test=regs`` failed on ``0x0038``
       (expected SLVERR) and no check read the count.
     - high
     - The testbench and model patches add the count to the scoreboard and three
       tests.
     - bench tests ``clamp_count``, ``clamp_count_rx_reset``,
       ``clamp_count_core_reset``; sign-off ``bench``, ``coverage``, ``mutants``
   * - E4
     - The first sign-off configuration had no ``[frozen]`` table and none of the
       release's crossing, latch and scan entries, so structure and crossings
       failed and the kept pins and clock trees could not be shown.
     - medium
     - The configuration carries the release's entries and a ``[frozen]`` table from
       the release 1.0 layout, with the swept cells and the new flops as the only
       exceptions.
     - sign-off ``frozen`` of ``signoff/coua_eqa_clamp_count.toml``
   * - E5
     - The documents were silent on ``CLAMP_COUNT``, and release 1.0 and 1.1 could
       not be told apart, because both answer SLVERR at ``0x0038`` while busy.
     - medium
     - ``interface.rst`` gives the register, its busy rule, its resets and the probe
       (an OKAY read at ``0x0038`` while idle means release 1.1).
     - bench test ``regs``; ``doc/interface.rst``
   * - E6
     - The count is written one edge before ``STATUS.state`` moves from 3 to 4, not on
       that edge, and a read returns OKAY with 0 before the first update.
     - low
     - The documents give the edge and the meaning of 0 as they are.
     - bench test ``clamp_count`` (read on the write edge and the next cfg edge)
   * - E7
     - Twelve new sinks on one clock leaf would raise its load by about 40%, where the
       worst FF hold margin is 6.5 ps.
     - low
     - At most four new sinks go on a leaf, so they spread over five leaves.
     - ``build/eco/clamp_count/edit/reports/functional_eco.rpt``; sign-off hold at
       FF


Release 1.2: speed grade 1.25 GHz
---------------------------------

The plan of the 1.25 GHz grade and its limits were reviewed once against the
requirements, the plan and the release's records, for budgets and limits that were
wrong or did not agree. The grade changes no RTL, so no change was reviewed for
function, and the locked bench runs unchanged at the 800 ps core period.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix now in the specification
     - Test or run
   * - G1
     - The gap was sized for ``clk_core`` alone (about 850 ps against 770 ps
       usable). ``clk_cfg`` to ``clk_cfg`` paths lose 282.2 ps, AXI inputs 155.2 ps
       after the 720 ps budget, and ``clk_core`` to ``clk_cfg`` paths have 745 ps, so
       the release's worst ``clk_cfg`` path missed by about 7 ps.
     - high
     - The gap is given per path group, and the first step times release 1.1's
       routed layout with the grade's constraints before choosing a fix.
     - run 019 (worst slack, TNS and failing endpoints per class), run 020
       (placement trial by class), the decision per class in
       ``runs/010_speed_grade.rst``
   * - G2
     - The release's ``shift`` constraints bound the resets at 941.1 ps, so a grade
       reading them fails the 800 ps limit, which holds in every mode.
     - medium
     - ``constraints/1g25/shift.sdc`` bounds the asynchronous resets at 800 ps, with
       the reason in a comment.
     - sign-off ``sdc`` and ``exceptions`` of ``signoff/coua_eqa_1g25.toml`` in
       ``shift``
   * - G3
     - The DSP port hold need was taken at FF (14.8 ps), but ``shift`` at SS sets it
       (27.1 ps). A chain sized to 15 ps at FF gives about 24.4 ps at SS, 2.7 ps short
       on the worst register.
     - medium
     - Each DSP input port register gets one delay cell, sized to meet the margin in
       every mode and corner, after the ports have their buffers.
     - the grade's hold-buffer table (delivered delay against need at every corner
       and mode); sign-off hold; ``make grade-1g25-check-hold-tt``
   * - G4
     - The limits scaled the SRAM power to 2.4 mW, but sign-off adds the planning
       figure beside the Liberty power, which already rises with the read clock.
     - low
     - 2.0 mW per macro, as the specification gives it.
     - sign-off ``ir`` of the grade


Release 1.3: production base with spare cells
---------------------------------------------

The plan of the production base was reviewed once against the requirements and the
plan alone, for faults in ordinary operation of the flow, at mode changes and limits,
and against the budgets. The group's area, the spare share of the cell area and the
utilization that the spares add were found sound. The base changes no RTL.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix now in the specification
     - Test or run
   * - S1
     - The spare flops are ``SDFHx1``, and the scan stitch takes every SDF flop after
       the first placement. Marked dont_touch, they stop the stitch on a refused SI or
       SE connection; unmarked, about 16 join each chain with a tied clock and no
       chain shifts; skipped without a list, the chain check finds 158 scan flops in no
       chain.
     - high
     - Every flop query of the flow and the checks leaves ``spare_*`` out, and the
       chain list names the spare flops beside the reset synchronizer flops.
     - ``make spare-check-floorplan`` (8 chains of 1,222 to 1,223 flops, 158 spare
       flops left out) in CI and in the base's own checks; ``make spare-scan-shift``
       through all eight chains on the final netlist
   * - S2
     - The supply connection skips dont_touch cells, so spares marked before it keep
       VDD and VSS open, and the clock tree builder stops on a dont_touch flop.
     - high
     - Supplies and ties are connected first, then dont_touch is set on gates,
       buffers and ties only; flops and latches are held by their fixed status; each
       stage's spare state is checked.
     - the spare report on all eight stages and the final DEF (``make spare-report``);
       CI's supply gate (``make spare-check-placement``); sign-off ``grid`` and
       ``placement``
   * - S3
     - Most leaf nets are gated, so a fix that clocks a spare flop from the nearest
       leaf loads only while that gate is open, and its equivalence fails.
     - medium
     - The spare report lists the nearest ungated leaf of each domain per group and
       its distance, and a fix clocks its flop from that leaf.
     - the leaf table of ``build/spare/spare_report/spare_report.rpt``
   * - S4
     - A spare flop stitched before a falling-edge head flop, or across ``clk_rx`` and
       ``clk_core`` without a lockup latch, loses a bit in shift or fails ``shift``
       hold at FF with only two ``BUFx2`` in reach.
     - medium
     - Stitch only between two rising-edge flops of the same domain; one ``HB2xp67``
       in every group and a ``DLLx1`` in the port band and pin channel groups;
       otherwise the flop stays out of the chains and is listed.
     - the group contents in the spare report (23 ``DLLx1``, 79 ``HB2xp67``); the
       stitch itself is for the later fix to test
   * - S5
     - 64 groups on the plan's strips reach exactly 15 um with no room, so keeping off
       the pin rows, a wider channel or a taller core pushes the largest distance past
       15 um.
     - medium
     - The grid is sized from the measured placeable strips (79 groups, 14.2 um at
       most from any placeable point to a group centre).
     - the spare report's largest and mean distance on every stage and the final DEF

Release 1.2 was reviewed after its hand-off, against its records. The review found two
points, which release 1.3 answers.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The grade's timing models give the earliest fall of ``cfg_arready`` 5.0 ps
       before flat timing, and the cause was not traced.
     - medium
     - Traced: the check's flat side took the path of least hold slack, which the
       reconvergence credit of the reference pin moves to ``u_cfg_axi.output_enable``,
       where the model writer takes the earliest arrival, from ``u_cfg_axi.arready``.
       The flat side now times outputs without the credit and stops if a path's
       arrival differs from the port's.
     - ``make grade-1g25-check-models`` (0.84 ps), ``make check-models`` on releases
       1.0 and 1.1 (figures unchanged), ``make check-models-planted`` (fails on a
       model with that arc shifted by -5 ps); ``runs/011_production_base.rst``
   * - M2
     - The grade's margins are thin (TT hold in ``shift`` +2.6 ps, ``scan_clk``
       insertion 345 of 350 ps at SS).
     - low
     - The base keeps the release's 5 ps for the general hold repair and 3 ps for the
       DSP port cells, with the reason in the specification.
     - the base's TT hold (+3.9 ps in ``shift``, at the DSP port registers) and
       ``scan_clk`` insertion (338 ps at SS) in ``runs/011_production_base.rst``

The metal-only fix of release 1.4 was reviewed before its layout, with the
requirements, the plan, the base's records and the RTL that it changes. The review
found four faults, and the plan carries each fix.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Every changed path was given a whole period. The write and read cones start at
       AXI inputs with 847 ps of input delay, leaving 980 ps, of which the base's
       decode takes about 800 ps, and a metal-only fix cannot resize a cell as
       release 1.1 did to close the same cones. Taps also load the base's paths.
     - high
     - A budget per changed endpoint from the base's routed SS slack, the mapped
       cones timed on the base's placement with estimated parasitics before routing,
       the tapped nets' worst slack with and without the patch, and a tapped critical
       net behind a spare ``BUFx2`` (none was needed).
     - ``make eco-clamp-irq-map`` (``budget.rpt``), sign-off setup at SS;
       ``runs/012_clamp_interrupt.rst``
   * - F2
     - Used spare flops keep their ``spare_*`` names, but the layout proof pairs
       registers by name and the floorplan and scan check leaves every ``spare_*``
       flop out, so the proof misses ``irq_status[2]`` and the chain check finds two
       listed flops that are not in the layout.
     - medium
     - The mapping step writes ``eco/clamp_irq/spare_map``, which the proof, the
       chain list, the floorplan and scan check and the spare report read. Flop
       queries leave out only spare flops whose clock pin is tied.
     - the layout proof with the map, ``make eco-clamp-irq-check-floorplan`` (fails
       on the fix's DEF with the base's chain list), ``make irq-scan-shift``, the
       spare report's planted used spare still tied
   * - F3
     - A ``nets_rerouted`` goal of the edited nets alone fails, because release 1.1
       edited 905 nets and sign-off counted 1,163.
     - medium
     - The goal counts every edited net (tapped, tie, clock leaf, scan-enable,
       scan-input and new nets, 55 in all) with an allowance from release 1.1's
       ratio, 70 in all, written in the configuration before the run.
     - sign-off's ``nets_rerouted`` goal in ``signoff/coua_eqa_clamp_irq.toml``
   * - F4
     - Firmware of 1.3 that writes ``IRQ_ENABLE`` as ``0xFFFFFFFF`` and clears only
       bits 0 and 1 sees ``cfg_irq`` held high by ``clamp_hit`` on 1.4.
     - low
     - The interface states that reserved bits are written 0 from release 1.4, and
       the integration notes name the change of bit 2.
     - the bench test ``clamp_irq_firmware_1_3``, which writes ``IRQ_ENABLE`` all
       ones and clears only bits 0 and 1 (sign-off's bench and ``make
       eco-clamp-irq-bench-checks``), *Coua-EQA interface*, section Interrupt, and
       the integration notes

Release 1.5: gated snapshot clocks
----------------------------------

The plan of the low-power configuration was reviewed once, with the requirements, the
plan, the released RTL, the clock tree stage and its report, and the Liberty of the
macro and the clock gate. The review found three faults, and the plan carries each fix.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A gate put straight on the 25 fF macro clock pin takes about 146 ps at SS with
       a 302 ps slew, which puts ``clk_core`` insertion at 381 ps, its skew at 121 ps
       and ``scan_clk`` insertion at 432 ps. The clock tree stage that finds the macro
       pins also stops at a clock gate.
     - high
     - Tree, gate, the pin's own ``BUFx12f``, pin. The clock tree stage takes a gate
       that drives a macro pin alone off the tree with the pin and hangs it ahead of
       the pin's buffer, fed one tree level nearer the root, so that the pin arrives
       with its registers.
     - ``make lp-gated-pins-cts`` before routing and ``make lp-gated-pins`` on the
       final layout (structure of all 20 pins, each pin's arrival against the
       registers that launch into it, fails on release 1.4's ungated pins in ``make
       gated-pins-planted``), ``make lp-check-layout`` (``scan_clk`` insertion 326 ps
       at SS against the base's 338 ps), sign-off's clocks and electrical checks, in
       ``runs/014_power_recovery.rst``
   * - P2
     - A gate stuck open passes every check: an assertion between the gate's enable
       and the macro's enable pin can never fire, because both are one register
       output, sign-off's mutants leave out assertions, and two read gates stuck open
       still pass the 66 mW goal.
     - medium
     - Checks on the gated clock itself: a checker bound to every ``snapshot_ram``
       (the gated clock rises exactly on the edges with the macro's enable pin high),
       in the project's own benches and in a mutation check of the gates' lines, and
       the gate activity check on the final netlist.
     - ``make lp-gate-checks-planted`` (read gate stuck open), ``make lp-mutants``
       (24 of 24 caught), ``make lp-gate-activity`` and ``make
       lp-gate-activity-planted`` (read gate of plane 3 tied open, found alone)
   * - P3
     - ``ram_raddr`` and ``ram_ren`` are rising-edge ``clk_core`` flops into the
       macro's 50 ps hold check, so an ``rclk`` 30 ps late fails hold by about 17 ps
       at SS on 8 nets to 80 pins, in both modes. The plan also had the write side's
       direction reversed.
     - low
     - The ``rclk`` pins are balanced to their registers by feeding each gate one
       tree level nearer the root, and the read address and enable hold is listed
       among the limits at risk at every corner in both modes.
     - the worst hold at the 80 read pins in ``make lp-gated-pins`` (+75.6, +36.5 and
       +14.3 ps at SS, TT and FF in both modes), sign-off's hold at SS and FF and
       ``make lp-check-layout``'s TT hold, in ``runs/014_power_recovery.rst``
