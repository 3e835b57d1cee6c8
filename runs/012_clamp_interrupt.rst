Runs 029 to 032: the clamp interrupt in metal on the production base
====================================================================

Release 1.4, ``coua_eqa_clamp_irq``, adds ``IRQ_STATUS[2]`` (``clamp_hit``) and
``IRQ_ENABLE[2]`` to the production base with spare cells and new metal alone. The
base was rebuilt first on a new machine: ``make spare-build`` gave the final DEF with
run 026's checksum (``c8b747b2``), and ``make release-1.0-build`` release 1.0's with run
013's (``13d0d831``).

Run 029: mapping, budget, routing and own checks
------------------------------------------------

The fix's RTL (release 1.1's patches, then ``eco/clamp_irq/rtl.patch``) synthesized to
42,505 cells. The miter of the base's netlist against it named exactly the four
expected register inputs:

.. code-block:: text

   registers added 2
     add register u_cfg_regs.irq_enable[2]$_DFFE_PP_ SDFHx1_ASAP7_75t_L (clock shared with 217 released flops)
     add register u_cfg_regs.irq_status[2]$_DFF_P_ SDFHx1_ASAP7_75t_L (clock shared with 217 released flops)
   registers with a changed cone 2
     change u_cfg_axi.cfg_rdata[2]$_DFFE_PP_ D
     change u_cfg_regs.irq$_DFF_P_ D

The recipe (``eco/clamp_irq/patch.txt``) builds the cones from 2 spare flops and 24
spare gates and taps 25 base nets: the ``QN`` nets of ``iteration_event`` and the six
``clamp_count`` flops, write data bit 2 at the port and in its holding register, the
write and read decode, the reset, the ``clk_cfg`` leaf ``clknet_leaf_5__010430_`` of
``irq_status[1:0]`` and ``irq_enable[1:0]``, and their scan-enable net. The base's
``irq_enable[1:0]`` load through a hold multiplexer, not a clock gate, so
``irq_enable[2]`` takes the same leaf and a multiplexer of spares on the same write
enable. ``eco/spare_patch.py`` assigned the cells by distance within the groups of the
recipe (``g14`` beside the ``clamp_count`` flops, ``g27`` beside ``u_cfg_regs``, ``g23``
beside ``irq`` and ``g29`` beside ``cfg_rdata[2]``) and kept the fourth round, with
1,078.3 um of patch wire counted from both ends. The two flops are stitched into chain 7
after ``irq_status[1]`` and before ``update_deadzone[1]``, all rising-edge ``clk_cfg``
flops.

.. code-block:: text

   spare_patch: miter: 2 registers added and 2 register inputs changed, as the recipe has them
   spare_patch: 26 spares used in 4 groups, 25 base nets tapped, 55 nets edited
   prove_layout: 2 used spare flops paired with their registers through build/eco/clamp_irq/map/spare_map
   prove_layout: PASS, every register input and every output proved equal (21492 points)

The setup budget came before any routing (``make eco-clamp-irq-map``). The budget is
the base's routed slack at SS at each endpoint, or at the added flop's sibling; the
cone costs the difference of the base's estimated slack with and without the patch on
the base's placement. Every endpoint kept more than 160 ps, so no tapped net went
behind a spare ``BUFx2``. The routed slacks are from ``scripts/path_groups.tcl`` on each
layout's own extraction.

=======================================  ==========  ===========  ==========  ==============
Endpoint (budget from)                   Budget      Cone, est.   Left, est.  Routed, run 029
=======================================  ==========  ===========  ==========  ==============
``irq_status[2]`` (``irq_status[1]``)    +309.6 ps   -8.4 ps      +318.0 ps   +319.4 ps
``irq_enable[2]`` (``irq_enable[1]``)    +289.7 ps   25.8 ps      +263.9 ps   +260.1 ps
``u_cfg_regs.irq``                       +193.7 ps   33.7 ps      +160.0 ps   +157.8 ps
``u_cfg_axi.cfg_rdata[2]``               +275.2 ps   38.3 ps      +236.9 ps   +233.0 ps
=======================================  ==========  ===========  ==========  ==============

The taps load base paths. The table gives, for each tapped net, the pins that the
patch adds and the worst setup slack through the net at SS (ps), routed on the base
and estimated on its placement without and with the patch. The clock leaf and the
scan-enable net carry no ``func`` setup path. The largest change was through
``_013028_``, the hold select of ``IRQ_ENABLE``, from +301.3 to +184.2 ps estimated;
routed, ``irq_enable[1]`` moved from +289.7 to +266.6 ps, and no tapped net came near
a critical path.

==========================  ==========  ===========  =========  ==========  ======
Tapped net                  Pins added  Base routed  Base est.  Patch est.  Change
==========================  ==========  ===========  =========  ==========  ======
``_000152_``                1           +411.2       +435.9     +422.3      -13.6
``_000153_``                1           +391.4       +410.6     +394.7      -15.9
``_000154_``                1           +457.6       +473.0     +422.6      -50.4
``_000155_``                1           +444.7       +466.6     +448.6      -18.0
``_000156_``                1           +466.0       +474.7     +462.4      -12.3
``_000157_``                1           +471.8       +487.0     +472.9      -14.1
``_000177_``                1           +1380.2      +1395.2    +1406.5     +11.3
``_009669_``                2           +545.7       +548.1     +499.5      -48.6
``_011434_``                1           +1535.1      +1543.8    +1482.1     -61.7
``_011498_``                1           +246.8       +267.7     +248.3      -19.4
``_011559_``                1           +274.8       +275.8     +275.1      -0.7
``_011641_``                1           +273.0       +265.6     +252.9      -12.7
``_011741_``                1           +298.3       +304.5     +294.9      -9.6
``_011866_``                1           +275.2       +289.6     +251.3      -38.3
``_012501_``                2           +291.6       +325.7     +319.8      -5.9
``_013026_``                1           +226.0       +230.2     +184.2      -46.0
``_013028_``                1           +288.1       +301.3     +184.2      -117.1
``_013056_``                1           +193.7       +197.2     +163.5      -33.7
``_048890_``                1           +193.7       +197.2     +163.5      -33.7
``clknet_leaf_5__010430_``  2           -            -          -           -
``early_port_net_563129``   1           +673.4       +675.0     +632.5      -42.5
``net1141``                 1           +956.1       +972.2     +926.1      -46.1
``net2233``                 1           +956.1       +972.2     +926.1      -46.1
``net2307``                 1           +274.7       +291.4     +287.7      -3.7
``scan_en_tree_0_57_net``   2           -            -          -           -
==========================  ==========  ===========  =========  ==========  ======

Estimated hold at FF was +17.6 ps or
more at every changed endpoint and scan input in both modes, so no ``HB2xp67`` was
used.

The router's edit session on the base's final database routed the 55 edited nets in
about 4 s with no violation, and the splice gave back no wire, because no other net
had changed:

.. code-block:: text

   metal_route: edited nets routed: overflow 0.0 edges 0 violations 0
   metal_route: cells: 292518, none added, removed, moved or resized
   keep_wires: 56493 nets, 0 given their released wires back, 55 with new wires
   check_wires: 0 router violations on 0 nets
   metal_final: 831806 guide boxes read, 0 routed nets without guides

Two faults of the first final database were found by the own checks and fixed in
``eco/metal_final.tcl``. The database was read back from the spliced DEF, which carries
no dont_touch marks, so the spare report failed on 1,635 unused gates with dont_touch
0; the marks of the edit session's database are now set again. Its SPEF came from the
wire check, extracted without the platform's layer resistance, so flat timing ran 4 to
7 ps behind the timing models on 7,345 arcs; the final stage now extracts as the flow's
last stage does, and the model check passes at 0.86 ps. The DEF and GDS did not change.

``make eco-clamp-irq-checks`` then passed: clocks in both modes at SS, TT and FF, TT
hold, hold buffers, SLVT share, utilization, views, models against flat timing, hand-off
constraints, scan shift through 8 chains of 1,222 to 1,225 flops, four-state reset,
floorplan and scan with the two used flops chained, LEF pins equal to release 1.1's, the
spare map equal to the committed one, the spare report and its faults, the mask report
and its faults, and the bench with range checks from reset and from all ones.

.. code-block:: text

   check_floorplan: PASS scan coverage: 9785 scan flops chained, 5 synchronizer flops excluded, 156 spare flops left out, 2 used spare flops chained
   spare_report: clamp_irq figures: counts PASS, 1840 spares in 79 groups, 222.72 um2, 26 used in 4 groups, 1814 unused
   irq_spare_faults: state_used_tied: fail as required (clamp_irq: used FAIL, 1 problem: spare_g14_nand2_2/A is still on the tie net spare_g14_tie_lo)
   mask_report: PASS, 13 metal and via layers changed: 19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7
   mask_report_fault: unchanged: fails as required (mask_report: FAIL, no metal or via layer changed, so the GDS holds no fix)
   irq-checks: PASS

Run 030: sign-off with the record
---------------------------------

``make eco-clamp-irq-signoff-run IRQ_SIGNOFF_FLAGS=--record`` took 25 min. The goals
were set from the spare map before the run: no cell added, removed, resized or moved,
and at most 70 nets rerouted (the 55 edited nets and 15 for the router's neighbours,
55 x 258 / 905 from release 1.1's 1,163 rerouted for 905 edited). Sign-off counted
exactly the 55 edited nets.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       6 of 6 items passed
   goals: cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 55 (at most 70)
   frozen: base_layers 0 changes, clock_tree 0 changes, listed 0 frozen.except names that match no change
   SIGNOFF PASS coua_eqa_clamp_irq: 31 passed; not applicable: antenna, levels, record

The equivalence and RTL checks paired the spare flops with their registers without a
setting. The bench caught the planted fault that sets ``clamp_hit`` on every
iteration (in ``clamp_irq_probe``, ``clamp_irq_sources`` and ``clamp_irq_firmware_1_3``).

Mutants on the new lines
------------------------

Sign-off's mutation check drew its 30 and 20 faults elsewhere in the RTL, so the new
lines got a check of their own after the release commit (``make
eco-clamp-irq-mutants``, commit ``12b63a0``, on release 1.4's RTL and bench). It made 43
single faults on the lines that ``eco/clamp_irq/rtl.patch`` adds and on the ``irq`` and
``irq_status`` registers that load from them, and ran the seven interrupt and clamp runs
of the bench on each, six side by side, in 64 s:

.. code-block:: text

   control: passed, 10 s
   patch_mutants: PASS, 41 of 43 caught, 2 equivalent

The two equivalent faults invert or remove the reset of ``irq``. ``cfg_irq`` is ``irq``
gated by ``output_enable``, which the same reset clears, and ``irq`` is loaded from the
reset ``irq_status`` and ``irq_enable`` on the edge that sets ``output_enable``, so no
port can show them (``tb/mutants_clamp_irq.rst``). ``make eco-clamp-irq-mutants-fault``
showed the check failing on an unmutated copy and on a caught fault run against a bench
with its checks emptied.

Before and after
----------------

The base's figures are run 027's sign-off and run 026's own checks, with setup per
clock group from ``scripts/path_groups.tcl`` on the rebuilt base (``func`` at SS, own
extraction). The fix's are run 030's sign-off and run 029's own checks.

==============================================  ==========================  ==============================
Figure                                          Base (runs 026, 027)        Release 1.4 (runs 029, 030)
==============================================  ==========================  ==============================
Setup, ``clk_rx`` / ``clk_core`` / ``clk_cfg``  +155.7 / +42.2 / +172.4 ps  +155.7 / +42.2 / +157.8 ps
Setup, sign-off, SS / TT / FF, ``func``         +45.9 / +201.0 / +225.1 ps  +46.0 / +201.0 / +225.1 ps
Hold, sign-off, ``func`` SS / TT / FF           +19.9 / +12.6 / +6.6 ps     +19.9 / +12.6 / +6.6 ps
Hold, sign-off, ``shift`` SS / TT / FF          +7.7 / +5.2 / +5.3 ps       +7.8 / +6.7 / +5.1 ps
Hold at TT, ``scripts/hold_tt.tcl``             +11.0 / +3.9 ps             +11.0 / +3.9 ps
Placed cells, spares used                       50,713, none                50,713, 26 (2 flops, 24 gates)
Cells of the function, without unused spares    48,873                      48,899
Insertion at SS, rx / core / cfg                281 / 260 / 245 ps          281 / 260 / 245 ps
Skew at SS, rx / core / cfg                     49.6 / 24.6 / 6.6 ps        49.6 / 24.6 / 6.6 ps
``scan_clk`` insertion / skew at SS             338 / 51.6 ps               338 / 51.6 ps
Scan chains                                     8 of 1,222 to 1,223         8 of 1,222 to 1,225
Hold buffers                                    2,145 cells, 143.1 um2      2,145 cells, 143.1 um2
Static IR drop, VDD / VSS                       0.83 / 1.08%                0.83 / 1.08%
Power on the workload at TT                     88.9 mW                     88.9 mW
Wire length                                     381,274 um                  381,684 um
Spares used / left                              0 / 1,840                   26 / 1,814
Nets rerouted                                   -                           55 (goal at most 70)
==============================================  ==========================  ==============================

The ``clk_cfg`` group's worst path is now ``cfg_awaddr[5]`` to ``u_cfg_regs.irq`` at
+157.8 ps, 35.9 ps less than the base had at that endpoint, as the budget expected. The
``clk_cfg`` leaf drives 220 registers instead of 218, and its insertion and skew moved
by less than 0.1 ps. Hold in ``shift`` at TT reads +6.7 ps in sign-off against +5.2 ps
in the base, on the same path (``dsp_error[17]`` to ``u_capture.port_planes[593]``),
whose cells and wires the fix did not touch; the project's own TT check gives +3.9 ps on
both layouts, and ``signoff run --only slack,clocks,ir`` on the rebuilt base repeated
run 027's +5.2 ps. Run 032 below traces the difference to the budget's reference
register, which sign-off picks by mean clock arrival and which the two added registers
move.

Mask list
---------

``make eco-clamp-irq-mask-report`` compared the fix's GDS with the base's. Every layer
below M1, the cell placements and fill are unchanged. The fix's mask set is the 13 metal
and via layers that changed:

=========  ==============  ==========  ======================
Layer      Shapes before   After       XOR polygons (um2)
=========  ==============  ==========  ======================
M1         1,328,161       1,328,179   6 (0.006)
V1         1,880,916       1,880,949   192 (0.063)
M2         638,486         638,653     175 (1.022)
V2         226,615         226,700     255 (0.083)
M3         446,906         447,144     154 (1.170)
V3         86,161          86,224      103 (0.044)
M4         175,011         175,159     76 (2.524)
V4         52,444          52,476      66 (0.038)
M5         93,780          93,868      47 (3.521)
V5         17,496          17,511      35 (0.027)
M6         34,393          34,413      28 (2.183)
V6         19,712          19,711      23 (0.024)
M7         10,195          10,192      9 (4.538)
=========  ==============  ==========  ======================

Trace of the CTLE level sums
----------------------------

The worst ``clk_core`` path of the base is release 1.1's, from
``u_ctle_stats.level_delay_sum[0]`` to ``u_ctle_stats.level_sum[19]``, but at +42.2 ps
instead of +57.4 ps. The path was traced on both layouts with ``scripts/compare_paths.tcl``
(one timing session per layout, ``func`` at SS) and ``scripts/compare_paths.py`` (``pairs``,
then ``compare`` and ``steps``), once with each layout's own extraction and once with
sign-off's SS extraction, which ``signoff run --only parasitics`` wrote for
``signoff/coua_eqa_spare.toml`` and ``signoff/coua_eqa_clamp_count.toml``. The sessions
give +57.441 and +42.171 ps on the own extractions (15.27 ps) and +60.603 and +45.584 ps on
sign-off's (15.02 ps).

The base was timed on its layout as rebuilt for run 029, whose final DEF has the checksum
``c8b747b2`` of runs 026 and 028. Release 1.1 was
rebuilt with ``make eco-clamp-count-build`` on release 1.0's layout, whose DEF has run
013's checksum ``13d0d831``. The ECO's patches, scripts and constraints are those of
``e7b3717``, and the rebuilt layout repeats run 016's figures (258 cells added, 174
removed, +57.4 ps). Its DEF has the checksum ``aadebb6b``, but neither run 016 nor
``403fec1`` recorded a checksum of release 1.1's DEF, so it is not shown to be the same
layout.

Cause
~~~~~

Most of the loss is at the launch register. In release 1.1 the output ``_001341_`` of
``level_delay_sum[0]`` drives only the path's NOR2 (``_051972_``) and ``rebuffer2281``,
a BUFx2 that timing-driven placement put in front of the three side loads (``_052071_``,
``_052072_`` and the scan input of ``hf_magnitude[443]``). In the base, placement sized the
NOR2 (``_052070_``) up to x2 instead and left the side loads on the register. Its QN net
``_001353_`` carries 4.39 fF instead of 1.61 fF, and the clock-to-output delay grows from
69.6 to 86.4 ps. Timing the base with the side loads moved behind a BUFx2 and the NOR2
back at x1 (a netlist edit in the session) gives +53.538 ps, 11.4 ps back.

Synthesis costs another 6.7 ps. Release 1.1 keeps release 1.0's gates on this path,
while the base was synthesized again from the patched RTL. Although ``ctle_stats.sv`` is
unchanged, the mapping of this adder came out differently. The last carry stages are two
AO221 (``_052146_``, ``_052150_``) where release 1.0's netlist has AO21, AO21 and OR2
(``_052047_``, ``_052048_``, ``_052053_``).
They are 9.2 ps slower, and their slower output costs the XOR2 and AO21 behind them
another 4.6 ps. The full-adder chain went the other way. Synthesis made ``_052111_`` and
``_052115_`` SLVT and brings the carry into ``_052111_`` on its fast A input, which gains
more than the SLVT cells and the fast input that release 1.0 has earlier in the chain.
The synthesis reports (``paths_clk_core.txt``) show the same trend before layout, with
this path at -5.83 ps in the base's netlist and -1.67 ps in release 1.0's. The cone has
51 gates in 24 levels against 53 gates in 25 levels.

The clock trees give the base 4.9 ps back. Its capture clock arrives 6.2 ps later,
mostly because ``clkbuf_leaf_4__010429_`` sits 38 um from its driver on a 162 um net,
and its launch clock 1.4 ps later. Wire, coupling and places play no part. The data
path's wire delay is 1.85 and 1.96 ps, no data net carries more than 0.3 fF, and the
coupling on a data net is below 0.15 fF in sign-off's extraction and absent
in the flow's. The data cells lie within 5.6 by 3.5 um in release 1.1 and 5.2 by 1.9 um
in the base. No spare cell lies between any driver and load of the data path. The
nearest groups (``g40``, and ``g53`` at the launch register) are 3.6 to 9.3 um from its
cells, and only the long clock nets pass over spare groups, as they pass over other
cells.

Breakdown
~~~~~~~~~

Each figure is the sum of the ``share`` column of ``compare``'s ``stages.tsv`` for the
stages named (base against release 1.1, negative where the base is slower).

.. list-table::
   :header-rows: 1

   * - Part
     - Cells and nets, base (release 1.1)
     - Own extraction
     - Sign-off extraction
   * - Launch register output and its NOR2
     - ``level_delay_sum[0]`` on ``_001353_`` with 4 loads (``_001341_`` with 2 behind
       ``rebuffer2281``), ``_052070_`` x2 (``_051972_`` x1)
     - -13.29 ps
     - -13.27 ps
   * - Carry tail from synthesis
     - ``_052146_``, ``_052150_`` (``_052047_``, ``_052048_``, ``_052053_``), then
       ``_052133_`` with 3 loads, ``_052151_``, ``_052152_``, ``_052117_``
     - -13.97 ps
     - -14.11 ps
   * - Full-adder chain from synthesis
     - ``_052075_`` to ``_052115_`` (``_051977_`` to ``_052016_``), SLVT and pin order
       at ``_052111_``, ``_052115_`` (``_051997_`` to ``_052005_``)
     - +7.31 ps
     - +7.12 ps
   * - Launch clock
     - ``u_pipeline_gate`` +7.2, ``clkbuf_3_3__f__010434_`` -7.2
     - -0.85 ps
     - +0.08 ps
   * - Capture clock
     - ``clkbuf_leaf_4__010429_`` +8.4, ``clkbuf_leaf_0__010429_`` -5.7
     - +5.77 ps
     - +5.40 ps
   * - Common clock with reconvergence credit
     - ``u_core_clock_mux``, ``clkbuf_0__010429_``
     - 0.00 ps
     - 0.00 ps
   * - Setup time
     - ``level_sum[19]``
     - -0.24 ps
     - -0.24 ps
   * - Total
     -
     - -15.27 ps
     - -15.02 ps

``compare`` on the own extractions, release 1.1 first, some lines:

.. code-block:: text

   u_ctle_stats.level_delay_sum[0]$_DFF_P_   u_ctle_stats.level_sum[19]$_DFF_P_       57.441   42.171 -15.270  -0.153  -0.853 -19.948  +5.768  -0.086 2 after only, 3 before only, 31 matched, 12 same
   data           same        lay_sum[0]$_DFF_P_ SDFH      lay_sum[0]$_DFF_P_ SDFH          0.0    69.6     0.0    86.4 -16.779   33.2   57.9  1.61  4.39  2  4     55.3,58.2     69.1,65.5
   data           matched     _051972_ NOR2                _052070_ NOR2                    0.1    25.9     0.3    22.2  +3.486   39.0   32.3  2.42  2.54  2  2     56.1,58.2     69.6,65.2
   data           matched     _052012_ FA                  _052111_ FA                      0.1    39.4     0.1    26.5 +12.909   62.6   51.3  1.21  0.65  1  1     52.6,57.1     65.8,65.7
   data           before only _052047_ AO21                                                 0.1    26.5                 +26.542   14.1         0.68        1        51.3,54.7
   data           after only                               _052146_ AO221                                   0.1    42.5 -42.565          25.4        1.72     3                   64.7,64.4
   data           after only                               _052150_ AO221                                   0.1    43.0 -43.031          23.5        1.50     1                   65.2,64.7

``steps`` over the base, the base with the edit and release 1.1:

.. code-block:: text

   run                             level_sum[19]$_DFF_P_    level_sum[59]$_DFF_P_    level_sum[79]$_DFF_P_
   base                                           42.171                   43.321                   46.552
   buffered                             54.772 (+12.601)          43.321 (+0.000)          46.552 (+0.000)
   buffered, NOR2x1                      53.538 (-1.234)          43.321 (+0.000)          46.552 (+0.000)
   release 1.1                           57.441 (+3.903)         73.939 (+30.618)         60.845 (+14.293)

Buffering the launch register alone would only move the base's ``clk_core`` slack to
+43.3 ps, because the level sum ``level_delay_sum[26]`` to ``level_sum[59]`` is 30.6 ps
slower than in release 1.1 and ``[39]`` to ``[79]`` 14.3 ps. In those two paths the
launch register carries four loads in both layouts, and the carry logic that synthesis
chose makes most of the difference.

``scripts/compare_paths.tcl`` stopped on the edited session, because the net that the
edit made has no routed wire. It now writes such nets as unrouted and cells that the
edits made as unplaced, and still stops on any other net without wire or unplaced cell.
``scripts/compare_paths.py`` matched stages by cell and edge, so a launch register that
switches the other way in one layout (``level_delay_sum[13]`` and ``[14]`` to
``level_sum[39]``) came out as two cells found in one layout only. It now matches by cell
alone and writes both edges.

Not checked in the trace
~~~~~~~~~~~~~~~~~~~~~~~~

Only ``func`` at SS was timed, and hold was not looked at. The next level sums were
compared but not broken down stage by stage. The edit is an estimate, since the buffer it
adds has no place and its output net no wire. The stage shares put each delay where it
is measured, so a slew that one stage passes on is counted in the stages behind it. The
difference between these sessions and sign-off's own setup slack (61.1 and 45.9 ps, runs
016 and 027) was not examined. Why synthesis mapped the same adder differently was not
traced, and whether release 1.1's rebuilt DEF equals run 016's could not be checked.

Not checked
-----------

The pre-route budget rests on estimated parasitics; the routed slacks agree within
4 ps. Only the four changed endpoints, the tapped nets and the clock groups were compared
path by path. The ``shift`` TT hold difference above is traced in run 032. No
``tb/pending`` row was needed.

Run 031: release 1.4 from a fresh clone
---------------------------------------

Run 031 cloned commit ``12c4470`` (release 1.4's release commit: ``b66cf47``'s RTL,
bench, layout and sign-off files, with the fix's own mutation check added to its own
checks) into an empty folder beside the locked limits, on a new machine with an empty
build folder, and ran ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release SPARE_SIGNOFF_FLAGS=--release IRQ_SIGNOFF_FLAGS=--release``.
It built release 1.0, the grade and the base two at a time, releases 1.1 and 1.4 beside
release 1.0's sign-off, then signed off the five designs one at a time with the release
bars, each design's own checks running during the next sign-off. Every final DEF came
out with its recorded checksum (SHA-256 prefixes): release 1.0 ``13d0d831`` (run 013),
the grade ``bdb35f19`` (run 023), the base ``c8b747b2`` (run 026) and release 1.4
``4a4c3d5f`` (run 029). Release 1.1's is ``aadebb6b``, the same as on the previous
machine's rebuild; run 016's was never recorded. The run took 4 h 20 min and exited 0.

.. code-block:: text

   release 1.0   PASS  frozen 6 of 6, goals 3 of 3, faults 6 of 6, record 20 of 20
                 SIGNOFF PASS coua_eqa: 32 passed; not applicable: antenna, levels
   release 1.1   PASS  frozen 7 of 7, goals 8 of 8, faults 3 of 3, record 20 of 20
                 SIGNOFF PASS coua_eqa_clamp_count: 32 passed; not applicable: antenna, levels
   grade         PASS  frozen 6 of 6, goals 3 of 3, faults 6 of 6, record 20 of 20
                 SIGNOFF PASS coua_eqa_1g25: 32 passed; not applicable: antenna, levels
   base          PASS  frozen 6 of 6, goals 3 of 3, faults 7 of 7, record 20 of 20
                 SIGNOFF PASS coua_eqa_spare: 32 passed; not applicable: antenna, levels
   release 1.4   PASS  frozen 7 of 7, goals 8 of 8, faults 9 of 9, record 20 of 20
                 SIGNOFF PASS coua_eqa_clamp_irq: 32 passed; not applicable: antenna, levels
   own-checks: PASS
   eco-checks: PASS
   grade-checks: PASS
   spare-checks: PASS
   irq-checks: PASS

Release 1.4's sign-off with the release bars gave the figures of run 030 (setup
+46.0 ps, hold +5.1 ps), and its faults item caught all nine planted faults, the
release-only ones (``model_arc_shift``, ``handoff_sdc_unconstrained``) among them. Its
own checks include the mutation check on the new lines (41 of 43 caught, 2 equivalent)
and that check's planted fault. Every design's own checks passed, so all five designs
pass ``make signoff`` with the release bars from a fresh clone of the release commit,
and ``tb/pending`` stays empty.

CI (``.ci/run`` from a fresh clone of ``12c4470`` with an empty ``HOME``, beside
this run's builds and first sign-offs) passed 13 checks in 966 s.

Run 032: the ``shift`` hold reading at TT
-----------------------------------------

Sign-off read hold in ``shift`` at TT as +5.2 ps on the base and +6.7 ps on the fix, on
the same path, ``dsp_error[17]`` through ``early_port_buffer_2053278`` and
``port_hold_6204487`` to ``u_capture.port_planes[593]``. Run 031's sign-off reports
(``timing/shift/TT/hold.rpt`` and ``effective.sdc`` of each design) give the cause: the
port's minimum input delay of 20 ps counts from a reference register that sign-off
picks by mean clock arrival, ``u_correlator.g_tap[28].u_tap.total[13]`` in the base
(clock at 207.5 ps) and ``u_row_reader.g_full_row.beat_row[226]`` in the fix (209.1 ps).
The data arrival moves with the reference, by 1.6 ps, and the capture side is the same
(clock at 233.8 and 233.9 ps, required time 250.7 ps in both).

``make eco-clamp-irq-reference-hold`` (``scripts/reference_hold.tcl``, commit
``27d6f28``), run on run 031's final databases and SPEF files (``REFERENCE_BASE`` and
``REFERENCE_FIX`` name their folders; it stopped with an error when one was missing), times the same path at TT in ``shift`` with the mode's
constraints and then with each of four references: the two that the hand-off
constraints picked and the two that sign-off picked.

.. list-table::
   :header-rows: 1

   * - Budget reference
     - Base (ps)
     - Fix (ps)
   * - the mode's constraints, read before the SPEF
     - +3.855
     - +3.858
   * - ``u_ctle_stats.low_multiplicand[12]`` (hand-off, base)
     - +6.361
     - +6.384
   * - ``u_ctle_stats.hf_beat[11]`` (hand-off, fix)
     - +6.255
     - +6.259
   * - ``u_correlator.g_tap[28].u_tap.total[13]`` (sign-off, base)
     - +6.047
     - +6.050
   * - ``u_row_reader.g_full_row.beat_row[226]`` (sign-off, fix)
     - +7.951
     - +7.962

With one reference the two layouts agree within 0.03 ps, so the path did not change,
and the reading follows the reference's clock arrival one for one. The fix adds two
registers to ``scan_clk``, which moves the mean by about 0.01 ps but changes which
register lies nearest to it; registers of equal mean distance differ in clock arrival,
and the input port gets no reconvergence credit against a reference pin. The hand-off's
two picks lie 0.1 ps apart, sign-off's 1.6 ps (1.9 ps in the flow's extraction above).
No hold margin in the fix depends on it: the reading is higher in the fix.

The project's own TT check (``scripts/hold_tt.tcl``) reads +3.9 ps on this path in both
layouts because it reads the constraints, and so picks the reference, before the SPEF:
the mean-arrival procedure (``at_mean_arrival``) then took
``u_correlator.g_tap[0].u_tap.group_count[0]`` at 204.3 ps, and after the SPEF it picks
the hand-off's register at 206.8 ps. The own check is thus 2.5 ps more pessimistic on
this path than with the reference picked after the SPEF, and 1.3 to 2.8 ps below
sign-off's readings; it was left as it is, because its figures are recorded for every
release. Only this path and TT were traced.
