Runs 019 to 025: the 1.25 GHz speed grade
==========================================

The grade ``coua_eqa_1g25`` is release 1.1's RTL with ``clk_core`` at 800 ps and
``clk_cfg`` at 1,600 ps (``constraints/1g25``), laid out again at release 1.0's
floorplan, macro slots, pins, grid and clock structure. These runs sized the gap per
path group, chose a fix per class, closed the layout and signed it off. No RTL change
was needed.

Run 019: release 1.1's layout at the grade's constraints
--------------------------------------------------------

Release 1.1's routed database and parasitics (run 016) were timed at SS in ``func``
with ``constraints/1g25/func.sdc`` (``scripts/path_groups.tcl``, every endpoint within
+300 ps, classed by ``scripts/path_classes.py``). ``shift`` had no endpoint within
+300 ps (worst +778.8 ps, the reset bound). 233 endpoints failed, TNS -8,370.9 ps:

================================================  =========  ======  =========  =======
Class                                             Endpoints  Worst   TNS        Failing
================================================  =========  ======  =========  =======
port, input ``cfg_*``                             143        -90.7   -1,540.3   44
CTLE level sums                                   519        -83.7   -2,027.9   52
tap update                                        253        -70.3   -227.1     5
register fan-out, row reader to other units       2,706      -66.4   -4,570.3   129
correlator popcount and accumulate                392        -2.6    -4.0       2
register fan-out, adaptation control to others    47         -1.3    -1.3       1
register fan-out, core reset to other units       619        +26.9   0          0
row reader                                        752        +62.8   0          0
port, output ``afe_*``                            5          +79.9   0          0
``clk_core`` to ``clk_cfg``                       18         +132.2  0          0
crossing ``clk_core`` to ``clk_rx``               1          +146.4  0          0
port, input ``dsp_*``                             640        +156.2  0          0
``clk_cfg`` to ``clk_core``                       5          +212.3  0          0
crossing ``clk_rx`` to ``clk_core``               1          +275.6  0          0
================================================  =========  ======  =========  =======

Slack and TNS are in ps. SRAM read paths had more than +300 ps. The worst AXI path
(``cfg_awaddr[4]`` to ``u_cfg_regs.coef_index[0]``) is a write-address decode of
16 cells into the register enables, and it carried 135 ps of hold buffers
(``hold4857``, ``hold7045``, ``hold7052``) and 49 ps of on-chip variation between the
launching reference register's late clock and the capturing register's early clock.

Run 020: synthesis at 800 ps and the placement trial
----------------------------------------------------

The patched RTL was synthesized with ``constraints/1g25/func.sdc`` (scan flops, the
RTL's clock gates, OCV and uncertainty in): 42,350 cells, 6,457.8 um2 of standard
cells, 2.85% SLVT, and an estimated worst slack of -20.6 ps on ``clk_core`` and
-84.6 ps on ``clk_cfg`` (the same AXI decode). Release 1.1's synthesis at 941.1 ps
had 42,545 cells, 6,448.2 um2 and 0.89% SLVT. The release's floorplan and placement
stages, unchanged, then gave these worst classes at SS with placement parasitics
and ideal clocks (every other class above +150 ps, AXI inputs included):

============================================  =========  ======
Class                                         Endpoints  Worst
============================================  =========  ======
CTLE level sums                               201        +43.5
register fan-out, row reader to other units   271        +63.6
tap update                                    6          +77.1
correlator popcount and accumulate            82         +102.8
port, output ``afe_*``                        3          +114.6
============================================  =========  ======

The decision per class was to close the CTLE level sums, tap update, row reader
fan-out, correlator and AXI input classes by the synthesis at 800 ps and by setup
repair with SLVT cells free, since each had at least +43 ps before the tree and at
most -91 ps on a layout sized for 941.1 ps. The SRAM read, crossing, DSP port and
``clk_cfg``/``clk_core`` classes needed nothing. No class called for an RTL change.

Run 021: the first trials to global route
-----------------------------------------

Trial A kept every release setting. At global route, after repair, setup was -0.3 ps
and hold +5.7 ps (49,966 cells, 7,820.8 um2). Repair with SLVT barred had swapped
synthesis's SLVT cells back to LVT (0.32% SLVT left). Trial B freed SLVT for repair
(``grade/1g25/settings/library.tcl``): +34.4 ps setup, +6.9 ps hold, 49,463 cells,
7,744.1 um2, 2.36% SLVT and 38 overflowing gcell edges (the flow allows 50). B's
setting was kept.

Both trials put about two delay cells in front of every DSP input port register
(1,245 cells, 99.4 um2 in A; 1,036 cells, 86.6 um2 in B), as release 1.0 did (1,305
cells, 102.6 um2), against a target of 51.3 um2.

Run 022: hold at the DSP input port registers
---------------------------------------------

Timing the tree of trial A before hold repair showed two causes. First, the tree's
hold repair ran before the ports had buffers: the route stage adds them after its
repairs, and their 17 to 19 ps at SS then came on top. Second, the repair stacks the
largest delay cell: a register that needed about 12 ps at FF in ``shift`` got an
``HB4xp67`` of 34.2 ps at FF. Swapping that cell for each size on one register gave
the smallest that meets the margin (``shift`` FF slack +22.6 with HB4, +13.5 with
HB3, +5.3 with HB2, -1.7 with HB1).

=====================================================  =====  ==========
Trial (tree stage)                                     Cells  Area (um2)
=====================================================  =====  ==========
A, release settings                                    1,245  99.39
C, only HB1 and HB2 for hold repair                    1,660  107.99
D, ports buffered before hold repair                   776    72.33
sizing one cell per register, margin 5 ps              639    54.28
sizing one cell per register, margin 4 ps              639    52.49
sizing one cell per register, margin 3 ps              639    50.78
E, D with sizing at 3 ps, general repair after it      999    69.08
G, E with the sized nets spared by the general repair  640    47.73
=====================================================  =====  ==========

In E the general repair still added an HB1 behind 359 sized cells, although the same
registers met the margin without it on the legalized tree (+6.4 ps at ``shift`` FF),
so in G the sized nets are marked dont_touch for the general repair alone. G's steps
are the grade's (``grade/1g25/settings/cts.tcl``, ``route.tcl``): ports buffered
before hold repair, one cell of HB1 to HB4 per DSP input port register, the smallest
that meets 3 ps in all six scenes, and hold margins of 3 ps at the tree and at global
route. The same steps, switched off, leave release 1.0's final DEF at run 013's
checksum (rebuilt from the tree four times while the scripts changed).

Run 023: the full layout and the models
---------------------------------------

G's layout routed with 0 violations at +34.2 ps setup and +5.1 ps hold, and its
sign-off with the record written passed. The project's check of the timing models
against flat timing then failed on one arc group: the models gave the earliest fall
of ``cfg_arready`` 3.5 ps (FF) and 5.4 ps (SS) before flat timing, where the check
allows 1 ps or 1%. Four layouts were tried on that check:

====================================================================  ================================================
Layout                                                                Arcs outside 1 ps or 1% (model minus flat)
====================================================================  ================================================
G, every port buffered before hold repair, buffer beside the driver   ``cfg_arready`` min fall -3.5 FF, -5.4 SS
H, G with each output buffer driving its port alone                   ``cfg_arready`` -2.7 FF, ``cfg_rvalid`` -2.7 FF,
                                                                      -4.8 SS (min fall)
I, H with every early buffer moved to its pin                         ``cfg_rvalid`` min fall -5.1 SS
J, only input ports buffered early, at their pins                     ``cfg_arready`` min fall -3.1 FF, -5.0 SS
====================================================================  ================================================

The views extract their own parasitics (``extract_parasitics -for_timing``) while the
flat side reads the final SPEF. Writing I's SS model from the final SPEF instead gave
the same 5.11 ps, so the extraction is not the cause. In J the earliest fall of
``cfg_arready`` starts at ``u_cfg_axi.output_enable``, the asynchronously reset
register that gates the AXI handshake outputs (a ``DFFASRHQNx1``), through a BUFx2 of
fanout 6, the output NOR and the port buffer. Every other judged arc of the 4,472 per
corner agrees within 0.84 ps, and the model is early, so a top that reads it sees less
hold slack at these ports than there is. How the model writer arrives at the earlier value was
not traced. J is the grade's layout: its DSP port cells and timing are as good as
G's or better, and its output ports are buffered as in release 1.0. The miss stands
in ``tb/pending``.

J routed with 0 violations: +58.8 ps setup and +4.6 ps hold by the flow's own
extraction, 48,739 cells and 7,689.0 um2, 35 overflowing gcell edges at global route,
and no change in the closure ECO. Every path class at SS in ``func``:

==================================================  ======
Class                                               Worst
==================================================  ======
CTLE level sums                                     +58.8
register fan-out, row reader to other units         +66.7
correlator popcount and accumulate                  +90.7
register fan-out, adaptation control to others      +93.6
port, output ``afe_*``                              +110.4
port, input ``cfg_*``                               +114.0
tap update                                          +117.0
row reader                                          +130.0
``clk_core`` to ``clk_cfg``                         +171.9
crossing ``clk_core`` to ``clk_rx``                 +175.8
port, output ``dsp_*``                              +178.6
port, input ``dsp_*``                               +243.1
==================================================  ======

The AXI input class went from -90.7 ps on release 1.1's layout to +114.0 ps. The DSP
input port registers hold 640 delay cells of 47.56 um2, one each, which deliver
36.0 ps at SS and 18.2 ps at FF against a need of at most 25.0 ps (``shift`` SS) and
12.8 ps (FF).

Run 024: sign-off with the record written
-----------------------------------------

``make grade-1g25-signoff-run GRADE_SIGNOFF_FLAGS=--record`` on J's layout gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       4 of 4 items passed, 767 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coua_eqa_1g25: 31 passed; not applicable: antenna, levels, record

Release 1.0's faults were planted in the grade (die moved, bvalid reset, hand-off
budget dropped, scan input swapped) and caught; ``handoff_sdc_unconstrained`` runs with
the release bars only. ``model_arc_shift`` is left out of the grade's configuration,
because its check already fails on the clean layout. The own checks
(``make grade-1g25-checks``) passed but for ``check-models``: floorplan and scan,
clocks in both modes at SS, TT and FF, TT hold, hold buffers by clock pair and group,
SLVT share, utilization, views, hand-off constraints, scan shift through all eight
chains, the four-state reset simulation, LEF pins equal to release 1.1's (1,147 pins,
1,163 shapes) and the bench with range checks from reset and from all ones at 0.8 ns.

Before and after
----------------

Release 1.1 (run 016) against the grade (runs 023 and 024). Setup per clock is the
worst path of each clock group at SS in ``func`` on the layout's own extraction
(``scripts/path_groups.tcl``); the other slacks are sign-off's.

==============================================  =========================  ==========================
Figure                                          Release 1.1, 941.1 ps      Grade, 800 ps
==============================================  =========================  ==========================
Setup, ``clk_rx`` / ``clk_core`` / ``clk_cfg``  +156.2 / +57.4 / +64.5 ps  +178.6 / +58.8 / +114.0 ps
Setup, sign-off, SS                             +61.1 ps                   +61.7 ps
Hold, ``func`` SS / TT / FF                     +20.7 / +11.5 / +5.9 ps    +12.8 / +9.5 / +5.9 ps
Hold, ``shift`` SS / TT / FF                    +20.7 / +11.5 / +5.9 ps    +9.4 / +6.5 / +5.9 ps
Placed cells                                    49,565                     48,739
Standard-cell area                              7,744.5 um2                7,689.0 um2
Placed utilization of the core                  58.2%                      56.2%
SLVT share                                      0.11%                      4.21%
Hold buffers                                    2.56% (2,823, 197.9 um2)   1.83% (2,118, 140.3 um2)
DSP input port registers                        1,305 cells, 102.63 um2    640 cells, 47.56 um2
Insertion at SS, rx / core / cfg                272 / 260 / 245 ps         288 / 275 / 266 ps
Skew at SS, rx / core / cfg                     36.7 / 26.3 / 9.5 ps       41.6 / 17.4 / 4.9 ps
``scan_clk`` insertion / skew at SS             328 / 40.8 ps              345 / 43.6 ps
Static IR drop, VDD / VSS                       0.94 / 1.06%               0.98 / 1.15%
Power on the workload at TT                     88.9 mW (72.5 mW SRAM)     95.3 mW (77.6 mW SRAM)
==============================================  =========================  ==========================

The grade has fewer cells than release 1.1 because its DSP input port registers carry
one delay cell each instead of two, and fewer hold buffers elsewhere after the 3 ps
margins. Its power is 7% higher, nearly all of it in the SRAMs' read power at the
faster clock.

Run 025: release 1.2 from a fresh clone
---------------------------------------

Run 025 cloned commit ``0027066`` into an empty folder beside the locked limits and ran
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release``, which builds release 1.0 and the grade side by side,
then signs off release 1.0, release 1.1 and the grade one at a time with the release
bars, with release 1.1's ECO built during the first sign-off and each design's own
checks run during the next. The flow rebuilt release 1.0's final DEF with run 013's
checksum and the grade's with run 023's.

.. code-block:: text

   release 1.0   PASS  frozen 6 of 6, goals 3 of 3, faults 6 of 6, record 20 of 20
                 SIGNOFF PASS coua_eqa: 32 passed; not applicable: antenna, levels
   release 1.1   PASS  frozen 7 of 7, goals 8 of 8, faults 3 of 3, record 20 of 20
                 SIGNOFF PASS coua_eqa_clamp_count: 32 passed; not applicable: antenna, levels
   grade         PASS  frozen 6 of 6, goals 3 of 3, faults 5 of 5, record 20 of 20
                 SIGNOFF PASS coua_eqa_1g25: 32 passed; not applicable: antenna, levels

The record of each design was judged against ``runs/signoff.csv`` (runs 012, 016 and
024), and every planted fault was caught, ``handoff_sdc_unconstrained`` in all three.
The own checks passed on release 1.0's and release 1.1's layouts (the latter now with
the bench with range checks and from all ones on the patched RTL). On the grade every
own check passed but ``check-models``, which failed as in run 024 on the same two arcs
(``cfg_arready`` min fall, 5.01 ps at SS and 3.05 ps at FF), so ``make signoff`` ended
with status 2. The whole run took 2 h 24 min, and CI (``.ci/run`` from another fresh
clone of the same commit, empty ``HOME``, beside it) passed 11 checks in 924 s.
