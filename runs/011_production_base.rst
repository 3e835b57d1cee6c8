Runs 026 to 028: the production base with spare cells
======================================================

The production base ``coua_eqa_spare`` is release 1.1's patched RTL at 1.0625 GHz,
synthesized with release 1.0's constraints and laid out again at release 1.0's
floorplan, macro slots, pin order, grid and clock structure (``spare/spare.mk``,
``spare/settings``), with 79 groups of spare cells fixed before the first global
placement. It takes over the grade's hold plan: input ports buffered at their pins
before hold repair, and one delay cell sized per DSP input port register at a 3 ps
margin, with the general hold repair at the release's 5 ps.

Run 026: grid, layout and own checks
------------------------------------

The plan asked for about 70 groups sized from the measured strips.
``flow/spare_grid.py`` measures the placeable strips of release 1.0's floorplan (port
band 7.1 um wide, pin channel 14.3 um, core region 53.8 um, macro halos taken out) and
takes, strip by strip, the fewest rows and columns that bring every placeable point
within 14.5 um of a group centre, with the centres 2 um off the pin edges. Three
changes against the plan came from that measurement:

- The ends of the two macro columns (10.4 by 8.7 um below and above each column) lie
  more than 15 um from any port band or pin channel group once the groups keep off
  the pin edges, so each end gets one group (4 in all).
- The port band needs 9 groups and the pin channel 14, within the plan's 10 to 11 and
  13 to 16, but the core region needs four columns of 13 (52 groups), not three of
  about 14, because its 53.8 um width leaves only about 6 um of vertical reach to a
  column of three.
- That makes 79 groups, 1,840 cells and 222.7 um2 (2.8% of the cell area), against the
  plan's 70, 1,650 and 195 um2. The grid reaches every placeable point within 14.2 um
  of a centre.

Synthesis gave 42,545 cells (6,448.2 um2, 0.89% SLVT), as release 1.1's ECO synthesis.
The flow then ran from the floorplan to the closure ECO in 7 min 11 s. The spares
stayed at their places through every stage, and the placement and routing reports
showed no congestion or pin access problem at the groups, so the mix was kept:

.. code-block:: text

   spare: 1840 cells in 79 groups placed and fixed, 181 flops and latches
   scan: 158 spare flops left out of the chains
   cts: 712 input ports given a buffer before hold repair
   cts: 640 delay cells sized for the registers of dsp_sample* dsp_decision* dsp_error*
   route: global route overflow on 39 gcell edges
   route: 0 router violations left
   route: detailed route: setup wns 42.2 ps, tns 0.0 ps, hold wns 3.4 ps, tns 0.0 ps, 50713 cells, 7920.5 um2
   eco: 0 cells added, 0 cells resized, 0 cells moved

``make spare-checks`` passed every own check: floorplan and scan (8 chains of 1,222 to
1,223 flops, 158 spare flops left out), clocks in both modes at SS, TT and FF, TT hold,
hold buffers, SLVT share, utilization, views, models against flat timing (0.86 ps),
hand-off constraints, scan shift through all chains, four-state reset, LEF pins equal
to release 1.1's (1,147 pins, 1,163 shapes), the bench with range checks from reset and
from all ones, the spare report on all eight stages and the final DEF, and the spare
report's nine planted faults.

.. code-block:: text

   spare_report: 9_route figures: reach PASS, largest 11.85 um (_071646_, g31), mean 5.06 um, limit 15 um
   spare_report: 1840 spares in 79 groups, 222.72 um2, reach largest 11.85 um, mean 5.06 um
   spare_report: PASS, 0 of 108 checks failed
   spare_report_faults: PASS
   compare_lef_pins: PASS, 1147 pins with 1163 shapes equal in name, direction, use, layer and place

Group ``g76``, at the north end of the west macro column, is nearest to no cell of
this layout, and ``g75`` to three; they are kept, because the grid covers the
placeable area rather than this placement. Only 23 ``clk_rx`` and 11 ``clk_cfg`` leaves
among the 336 are ungated, so the nearest ungated ``clk_rx`` leaf is up to 88.3 um from
a core region group (``g74``) and the nearest ``clk_cfg`` leaf up to 125.7 um. A fix
that clocks a spare flop in those domains must time the clock wire.

A first sign-off of the layout stopped on the structure check: the 23 spare latches
were not listed, and an entry that allowed constant outputs on ``spare_*`` matched
nothing, because sign-off counts no constant output on an unloaded pin. The latches
are now listed with their reason and the other entry is gone. The run was stopped
after the routing check, and everything it had judged till then had passed.

Run 027: sign-off with the record
---------------------------------

``make spare-signoff-run SPARE_SIGNOFF_FLAGS=--record`` on the same layout took
38 min and wrote the base's rows of ``runs/signoff.csv``. The planted faults that run
without the release bars (die moved, reset unknown, hand-off budget dropped, scan
input swapped, a spare moved one row in the final DEF) were all caught.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
   PASS  faults       5 of 5 items passed
   figures: ... power_mw=88.886 period_ns=0.9411 setup_slack_ns=0.045905 hold_slack_ns=0.005188 ...
   SIGNOFF PASS coua_eqa_spare: 31 passed; not applicable: antenna, levels, record

The model check of run 026 was repeated with the corrected flat side (see below): it
passes at 0.86 ps, and ``make spare-check-models-planted`` fails it on a model whose
earliest fall of ``cfg_arready`` is shifted by -5 ps.

Run 028: release 1.3 from a fresh clone
---------------------------------------

Run 028 cloned commit ``81b6eed`` into an empty folder beside the locked limits and ran
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release SPARE_SIGNOFF_FLAGS=--release``, which builds release
1.0, the grade and the base two at a time, then signs off the four designs one at a
time with the release bars, with release 1.1's ECO built during the first sign-off and
each design's own checks run during the next. The flow rebuilt release 1.0's final DEF
with run 013's checksum (``13d0d831``), the grade's with run 023's (``bdb35f19``) and the
base's with run 026's (``c8b747b2``, SHA-256 prefixes). It took 3 h 25 min and
exited 0.

.. code-block:: text

   release 1.0   PASS  frozen 6 of 6, goals 3 of 3, faults 6 of 6, record 20 of 20
                 SIGNOFF PASS coua_eqa: 32 passed; not applicable: antenna, levels
   release 1.1   PASS  frozen 7 of 7, goals 8 of 8, faults 3 of 3, record 20 of 20
                 SIGNOFF PASS coua_eqa_clamp_count: 32 passed; not applicable: antenna, levels
   grade         PASS  frozen 6 of 6, goals 3 of 3, faults 6 of 6, record 20 of 20
                 SIGNOFF PASS coua_eqa_1g25: 32 passed; not applicable: antenna, levels
   base          PASS  frozen 6 of 6, goals 3 of 3, faults 7 of 7, record 20 of 20
                 SIGNOFF PASS coua_eqa_spare: 32 passed; not applicable: antenna, levels
   own-checks: PASS
   eco-checks: PASS
   grade-checks: PASS
   spare-checks: PASS

The grade's own checks now pass in full, its model check at 0.84 ps, and its
``model_arc_shift`` fault was caught. CI (``.ci/run`` from a fresh clone of ``81b6eed``
with an empty ``HOME``, beside the builds of this run) passed 12 checks in 992 s.

The grade's model miss
----------------------

The grade's check of its timing models against flat timing had failed on the earliest
fall of ``cfg_arready`` (5.01 ps at SS, 3.05 ps at FF, runs 023 to 025). Both sides were
traced in sessions set up like the views. The model writer takes the earliest arrival
at the port, which comes from ``u_cfg_axi.arready`` through the output NOR (404.58 ps at
SS, 228.03 ps at FF). The check took the path of least hold slack, which starts at
``u_cfg_axi.output_enable`` (409.25 ps, 230.87 ps). The AXI output delays use
``u_cfg_axi.arready``'s clock pin as reference, so the ``arready`` path gets its whole
clock path as reconvergence credit (44.5 ps against 37.1 ps at SS) and more slack,
although it arrives earlier.

=======  ============================  ==============  ===========  ==========
Corner   Launch register               Arrival (ps)    CRPR (ps)    Slack (ps)
=======  ============================  ==============  ===========  ==========
SS       ``u_cfg_axi.arready``         404.575         44.516       161.100
SS       ``u_cfg_axi.output_enable``   409.245         37.072       158.325
FF       ``u_cfg_axi.arready``         228.026         24.510       77.967
FF       ``u_cfg_axi.output_enable``   230.870         20.204       76.504
=======  ============================  ==============  ===========  ==========

Neither side times through the asynchronous clear of ``output_enable``: the timer's
setting for it is off in both, and switched on it moves the flat earliest fall by
under 1 ps while the path through the clear arrives more than 120 ps later. The check
was wrong, so the flat side now times the outputs with reconvergence credit off and
stops if a path's arrival differs from the port's extreme arrival. The grade then
passes at 0.84 ps, releases 1.0 and 1.1 keep every figure (0.91 and 0.90 ps), and
``make check-models-planted`` fails the check on a model with that arc shifted by
-5 ps, on that arc alone (grade, release 1.0 and release 1.1). The grade's pending row
is gone and its ``model_arc_shift`` fault is back in its configuration.

Before and after
----------------

Release 1.1 (run 016) against the base (runs 026 and 027). Setup per clock is the
worst path of each clock group at SS in ``func`` on the layout's own extraction
(``scripts/path_groups.tcl``); setup and hold at the corners are sign-off's.

==============================================  =========================  ==========================
Figure                                          Release 1.1                Production base
==============================================  =========================  ==========================
Setup, ``clk_rx`` / ``clk_core`` / ``clk_cfg``  +156.2 / +57.4 / +64.5 ps  +155.7 / +42.2 / +172.4 ps
Setup, sign-off, SS                             +61.1 ps                   +45.9 ps
Hold, ``func`` SS / TT / FF                     +20.7 / +11.5 / +5.9 ps    +19.9 / +12.6 / +6.6 ps
Hold, ``shift`` SS / TT / FF                    +20.7 / +11.5 / +5.9 ps    +7.7 / +5.2 / +5.3 ps
Hold at TT by ``scripts/hold_tt.tcl``           +11.9 ps                   +11.0 (``func``), +3.9 ps (``shift``)
Placed cells, with / without spares             49,565                     50,713 / 48,873
Standard-cell area, with spares                 7,744.5 um2                7,920.5 um2 (222.7 of spares)
Placed utilization of the core, with / without  58.2%                      59.2% / 57.9%
SLVT share                                      0.11%                      0.21%
Hold buffers                                    2.56% (2,823, 197.9 um2)   1.81% (2,145, 143.1 um2)
DSP input port registers                        1,305 cells, 102.63 um2    640 cells, 46.99 um2
Insertion at SS, rx / core / cfg                272 / 260 / 245 ps         281 / 260 / 245 ps
Skew at SS, rx / core / cfg                     36.7 / 26.3 / 9.5 ps       49.6 / 24.6 / 6.6 ps
``scan_clk`` insertion / skew at SS             328 / 40.8 ps              338 / 51.6 ps
Static IR drop, VDD / VSS                       0.94 / 1.06%               0.83 / 1.08%
Power on the workload at TT                     88.9 mW (72.5 mW SRAM)     88.9 mW (72.5 mW SRAM)
Spare groups / cells / area                                                79 / 1,840 / 222.7 um2
Largest / mean distance to a spare group                                   11.85 / 5.06 um
==============================================  =========================  ==========================

The base's worst setup path is release 1.1's, the CTLE level sums
(``u_ctle_stats.level_delay_sum[0]`` to ``u_ctle_stats.level_sum[19]``), 15 ps slower.
The DSP port hold cells take 46.99 um2 where release 1.0 stacked 102.63 um2, and they
deliver 35.1 ps at SS against at most 25.8 ps needed. The thin hold in ``shift`` is at
those registers, which are sized to 3 ps in every scene: the worst TT path runs from
``dsp_error[17]`` to ``u_capture.port_planes[593]``.
