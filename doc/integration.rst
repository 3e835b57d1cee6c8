Integration notes
=================

Coua-EQA is delivered as one hardened partition, ``coua_eqa``, that abuts the lane's
receive DSP on its west edge. This note gives what you receive, the figures you
balance your clocks and budgets against, and what you must provide when you place it
in the receive lane. Unless a figure names another run, it comes from run 012, recorded
in ``runs/006_closure_signoff.rst``.

Release 1.1
-----------

Release 1.1 changes only the register file's read and write decode and the tap
update's tally, as an ECO on the release 1.0 database. Its outline, pins, pin order,
macro places and clock trees are those of release 1.0, so a floorplan and a clock plan
made for release 1.0 stand. Take its views from ``build/eco/clamp_count/handoff``
(``make eco-clamp-count-views``), which holds the same files as the folder described
below. Its timing models differ from release 1.0's by the ECO's repair only: the
model check (run 016) found the largest difference against flat timing to be 0.90 ps.
Firmware reads ``CLAMP_COUNT`` at ``0x0038`` and tells the releases apart by it, as
``interface.rst`` describes. The figures in the rest of this note are release 1.0's;
run 016 changed none of the clock figures by more than 1 ps.

Speed grade 1.25 GHz
--------------------

Release 1.2 is a speed grade of release 1.1, ``coua_eqa_1g25``, for a core PLL at
1.25 GHz. ``clk_core`` runs at 1.25 GHz (800 ps) and ``clk_cfg`` at 625 MHz
(1,600 ps), while ``clk_rx`` and ``scan_clk`` are unchanged. The grade has release
1.1's function, registers, ports and pins on the same 96.93 um by 193.86 um die. Every
LEF pin has release 1.1's name, layer and position, in the order of
``doc/handoff/pin_order.csv``, so the grade drops into the slot that you made for
release 1.1 and your floorplan stands.

The grade is a new place and route at the same floorplan, macro placement, power grid
and clock structure, so its clock insertion, hold buffers, timing models and power are
its own and the figures in the rest of this note do not apply to it. Its views are
built by ``make grade-1g25-views`` into ``build/grade_1g25/handoff``, with the same
files as the folder described below. Its budgets on ``clk_core`` and ``clk_cfg`` keep
their share of the faster clocks, as the constraints table below gives. The bound of
one core period is 800 ps, on the resets in both modes and on the crossings and the
scan ports in ``func``.

Sign-off of the grade (run 024) gives these worst slacks on its extracted layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +61.7 / +211.6 / +234.3 ps
     - +12.8 / +9.5 / +5.9 ps
   * - ``shift``
     - +733.1 / +753.1 / +763.5 ps
     - +9.4 / +6.5 / +5.9 ps

The grade's timing models agree with flat timing within 0.84 ps on every judged arc
(see the models below).

Production base
---------------

Release 1.3 is the production base, ``coua_eqa_spare``: release 1.1's function at
release 1.0's clocks (``clk_core`` at 1.0625 GHz), laid out again at release 1.0's
outline, macro slots, power grid and clock structure, with 79 groups of spare cells
spread over every standard-cell region for later metal-only fixes. Every LEF pin has
release 1.1's name, layer and position, so the base drops into release 1.1's slot and
your floorplan stands. ``make spare-views`` builds its folder in
``build/spare/handoff``, with the files described below and two more:

.. list-table::
   :header-rows: 1

   * - File in ``build/spare/handoff``
     - Contents
   * - ``coua_eqa.guide``
     - global-routing guides of the final database, which a metal-only fix reroutes
       against
   * - ``spare_cells.csv``
     - every spare cell with its group, region, master, lower-left corner (um) and
       orientation; also committed as ``doc/handoff/spare_cells.csv``

The spare cells are LVT ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, ``AND2x2``, ``OR2x2``, ``BUFx2``, ``TIELOx1``,
``TIEHIx1``, ``HB2xp67`` and, in the 23 groups of the port band and pin channel,
``DLLx1``. They are named ``spare_<group>_<cell>``, have every input tied low through
their group's ``TIELOx1``, every output open, and are fixed in place. They draw only
leakage. Your own checks of the block see them as unloaded logic: sign-off's structure
check finds no constant output on them and lists the 23 latches.

The base is a new place and route, so its clock insertion, hold buffers, timing
models and power are its own. Sign-off of the base (run 027) gives these worst slacks
on its extracted layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +45.9 / +201.0 / +225.1 ps
     - +19.9 / +12.6 / +6.6 ps
   * - ``shift``
     - +802.4 / +831.7 / +846.4 ps
     - +7.7 / +5.2 / +5.3 ps

Its clock trees at SS (run 026, ``scripts/clock_report.tcl``) reach the registers of
``clk_rx`` within 231 to 281 ps (49.6 ps of skew), of ``clk_core`` within 236 to
260 ps (24.6 ps) and of ``clk_cfg`` within 238 to 245 ps (6.6 ps), and ``scan_clk``
within 286 to 338 ps in ``shift`` (51.6 ps). Hold buffers are 1.81% of the cell area
(2,145 cells, 143.1 um2), of which the DSP input port registers take 640 cells and
46.99 um2, one delay cell each (``doc/handoff/hold_buffer_groups_spare.rst``). Power on
the workload at TT is 88.9 mW, of which 72.5 mW is the SRAMs' and 1.9 uW the spares'
leakage, and the static drop is 0.83% on VDD and 1.08% on VSS. Its timing models agree
with flat timing within 0.86 ps.

Release 1.4: the clamp interrupt
--------------------------------

Release 1.4, ``coua_eqa_clamp_irq``, is the production base with a third interrupt
source, made in metal and via shapes alone. Its cells, their places, the fill, the
pins, the outline and the clock trees are release 1.3's, so every floorplan, clock
plan and power plan made for the base stands, and only the masks from M1 and V1 up
change. ``make eco-clamp-irq-views`` builds its folder in
``build/eco/clamp_irq/handoff`` with the base's files and these:

.. list-table::
   :header-rows: 1

   * - File in ``build/eco/clamp_irq/handoff``
     - Contents
   * - ``spare_cells.csv``
     - every spare cell as in the base, with its use (``register``, ``gate`` or
       ``unused``), the patch cell that it implements and its register or net
   * - ``spare_map``
     - the 26 used spares and what each implements
   * - ``edited_nets.txt``
     - the 55 nets that the fix edits, each with its reason
   * - ``change_list.rpt``
     - the changed register inputs, the spares used, the setup budget before routing,
       the routing report and the rerouted nets
   * - ``mask_report.csv``
     - per GDS layer, the shapes that differ from release 1.3's GDS

Firmware sees one change. ``IRQ_STATUS[2]`` is ``clamp_hit`` and ``IRQ_ENABLE[2]`` its
enable, both reset to 0, so ``cfg_irq`` has three sources (*Coua-EQA interface*,
section Interrupt). Firmware that writes 1 to reserved bits of ``IRQ_ENABLE``, for
example ``0xFFFFFFFF``, and clears only bits 0 and 1 of ``IRQ_STATUS`` finds
``cfg_irq`` held high after the first iteration that the clamp limited, so from this
release reserved bits must be written 0. Write ``IRQ_ENABLE[2]`` and read it back to
tell release 1.4 from earlier releases.

Sign-off of the fix (run 030) gives the base's worst slacks within 0.2 ps, apart
from hold in ``shift`` at TT (+6.7 ps against the base's +5.2 ps, on a path that the
fix does not touch; its input budget counts from a reference register picked by mean
clock arrival, which the two added flops moved to one clocked 1.6 ps later, run 032 in
``runs/012_clamp_interrupt.rst``). A top that times this port from another reference
register sees the reading move by that register's clock arrival:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +46.0 / +201.0 / +225.1 ps
     - +19.9 / +12.6 / +6.6 ps
   * - ``shift``
     - +802.4 / +833.2 / +846.2 ps
     - +7.8 / +6.7 / +5.1 ps

The two new flops are ``clk_cfg`` sinks on one leaf beside ``u_cfg_regs``, and the
clock figures, hold buffers, power (88.9 mW) and static drop (0.83% on VDD, 1.08% on
VSS) are the base's (run 029, ``scripts/clock_report.tcl``). The ``clk_cfg`` register
group's worst setup path is now ``cfg_awaddr[5]`` to ``u_cfg_regs.irq`` at +157.8 ps at
SS, against +172.4 ps for the base's worst ``clk_cfg`` path. Its timing models agree with
flat timing within 0.86 ps. The scan chains are 1,222 to 1,225 flops long, chain 7
holding the two new flops, so a test program for the base must take the fix's chain
list (``build/eco/clamp_irq/final/scan_chains.txt``).

Release 1.5: gated snapshot clocks
----------------------------------

Release 1.5, ``coua_eqa_lp``, is release 1.4's function laid out again at the same
outline, macro slots, pins and pin order, with each snapshot macro's ``wclk`` and
``rclk`` behind a clock gate of its own (*Coua-EQA specification*, section Gated
snapshot clocks). Nothing changes at the ports: its LEF pins equal release 1.1's in
name, layer and place (``make lp-check-lef-pins``), the register map is release 1.4's,
and the port budgets are the release's. ``make lp-build`` builds its folder in
``build/lp/handoff`` with the base's files, the spare list among them. Its scan chains
differ from the base's, so a test program must take ``build/lp/place/scan_chains.txt``.

The gates change the power that you budget for. On the locked workload at TT sign-off
gives 55.1 mW, against 88.9 mW for release 1.4, and with the engine stopped after
reset and the DSP port streaming the block takes 27.3 mW, against 78.5 mW for release
1.4 (``make lp-idle-power``, run 037). Both rest on the macro's typical-only view,
which charges 1.345 pJ on each clock edge, and on the fixed 2.0 mW per macro of the
limits, so they are estimates. The static drop on the workload is 0.56% of the supply on the worse rail, against 1.08%
for release 1.4.

Sign-off of release 1.5 (run 037) gives these worst slacks. Its port budgets count from
reference registers picked by mean clock arrival at each corner, as for every release:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +57.6 / +216.5 / +236.7 ps
     - +12.8 / +6.8 / +4.8 ps
   * - ``shift``
     - +795.2 / +825.1 / +841.4 ps
     - +6.6 / +4.7 / +5.9 ps

The 20 gates sit in the pin channel beside their macros, each ahead of its pin's own
``BUFx12f``. The clock figures with the macro pins at SS are:

.. list-table::
   :header-rows: 1

   * - Clock, SS
     - Insertion
     - Skew
   * - ``clk_rx``
     - 236.1 to 266.2 ps
     - 30.1 ps
   * - ``clk_core``
     - 246.4 to 266.8 ps
     - 20.4 ps
   * - ``clk_cfg``
     - 250.3 to 259.8 ps
     - 9.5 ps
   * - ``scan_clk`` in ``shift``
     - 293.8 to 326.1 ps
     - 32.2 ps

Hand-off views
--------------

``make views`` builds every view from the final database and collects them in
``build/handoff``, with ``MANIFEST.txt`` listing their SHA-256 checksums. Nothing in
the folder needs this repository's tools to read.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - Contents
   * - ``coua_eqa.odb``, ``coua_eqa.def``
     - routed and filled database after the closure ECO, and its DEF
   * - ``coua_eqa.gds``
     - GDS, with the SRAMs as their LEF abstracts
   * - ``coua_eqa.v``, ``coua_eqa.spef``
     - routed netlist without taps and fill, and its extracted parasitics
   * - ``coua_eqa.lef``
     - abstract, every layer in use blocked over the die
   * - ``coua_eqa_SS.lib``, ``coua_eqa_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``func.sdc``, ``shift.sdc``
     - stand-alone constraints per mode (see below)
   * - ``pin_order.csv``
     - every pin's edge, layer and centre; also committed as ``doc/handoff/pin_order.csv``
   * - ``hold_buffers.rpt``, ``hold_buffer_groups.rst``
     - hold-buffer area by clock pair and by endpoint group

Each timing model is written in a session of its own with one corner loaded, from the
functional constraints without their ``set_driving_cell`` lines, so the fast model
carries the fast clock to output and your drivers set the input slew. ``make
check-views`` fails on a model whose operating conditions are not its corner's, or
whose ``dsp_coef`` clock to output at FF is not faster than at SS. A model that loads
more than one corner, written as a planted fault of sign-off (``views_corner_mix``:
the FF model written with the SS cells loaded after FF's), names FF's conditions but
carries SS's clock to output, 335.1 to 409.7 ps in both models, and the check reports
it (run 033, ``runs/013_view_corners.rst``). If you write models of your own from the
database, load one corner in each session.

Constraints
-----------

The committed files in ``constraints/`` are sign-off's input and source a file of the
sign-off installation. Use ``build/handoff/func.sdc`` and ``shift.sdc`` instead. In
them every port budget names its clock, its delay and the register clock pin that it
counts from. That register is the one nearest the clock's mean arrival at the port
registers, and it differs between SS, TT and FF, so such a budget is a ``switch`` on
the Tcl variable ``timing_corner``. Set ``timing_corner`` to ``SS``, ``TT`` or ``FF``
before you read a file. ``make check-handoff-sdc`` shows that the hand-off files give
the same worst setup and hold slack per clock group as the committed ones, within
1 ps, at every corner in both modes, and that OpenSTA times every port path of them
that no false path covers.

Note that OpenSTA passes no rising edge through a clock gate whose ``SE`` input is
held at 1, as every gate's is in ``shift``, and would leave the registers behind the
gates without a clock. ``shift.sdc`` therefore sets ``SE`` of those 11 gates to 0
after its case analysis, as a comment there states. The gates stay open in silicon,
and the lines only let OpenSTA take the gate's plain clock arc, so keep them if you
edit the file.

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Max / min
     - Max / min, 1.25 GHz grade
     - Counts from
   * - ``dsp_sample``, ``dsp_decision``, ``dsp_error`` in
     - ``clk_rx``
     - 785 / 20 ps
     - unchanged
     - mean ``clk_rx`` arrival at the port registers
   * - ``dsp_coef``, ``dsp_coef_commit`` out
     - ``clk_rx``
     - 785 / -15 ps
     - unchanged
     - mean ``clk_rx`` arrival at the port registers
   * - ``afe_ctle_peak``, ``cfg_phase`` out
     - ``clk_core``
     - 470 / 0 ps
     - 400 / 0 ps
     - mean ``clk_core`` arrival
   * - AXI inputs and outputs, ``cfg_irq``
     - ``clk_cfg``
     - 847 / 0 ps
     - 720 / 0 ps
     - mean ``clk_cfg`` arrival
   * - ``scan_in``, ``scan_out``, ``scan_en`` in ``shift``
     - ``scan_clk``
     - 4.0 ns / 0
     - unchanged
     - mean ``scan_clk`` arrival
   * - ``rx_rst_n``, ``core_rst_n``
     - none
     - 941.1 ps bound
     - 800 ps bound
     - the port, no clock latency

Clocks
------

Drive ``clk_rx`` from the DSP's divided recovered clock into the pin at the middle of
the west edge, and ``clk_core`` from the core PLL into the pin at the middle of the
east edge. ``clk_cfg`` is made inside the block and is not an output. Clock your AXI
master from ``clk_core`` through a clock gate whose enable is ``cfg_phase``, with no
register between them, so that it runs on the ``clk_cfg`` edges.

Because the port budgets count from the mean arrival at the block's port registers,
your own registers on each interface must be balanced to these insertion delays.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion SS (mean)
     - Insertion TT (mean)
     - Insertion FF (mean)
     - Skew SS / TT / FF
   * - ``clk_rx``
     - 1,689
     - 235 to 272 ps (247)
     - 173 to 196 ps (180)
     - 135 to 158 ps (143)
     - 36.7 / 23.0 / 22.6 ps
   * - ``clk_core``
     - 8,099
     - 233 to 259 ps (241)
     - 172 to 195 ps (179)
     - 138 to 160 ps (145)
     - 26.1 / 22.3 / 21.5 ps
   * - ``clk_cfg``
     - 218
     - 235 to 244 ps (239)
     - 174 to 184 ps (179)
     - 140 to 151 ps (145)
     - 9.5 / 10.3 / 11.1 ps
   * - ``scan_clk`` in ``shift``
     - 9,788
     - 287 to 328 ps (295)
     - 216 to 243 ps (223)
     - 175 to 196 ps (181)
     - 40.9 / 27.3 / 21.5 ps

Insertion is measured from the clock pin to the register clock pins on the extracted
layout (``make check-clocks``). The ten SRAMs hang on the register trees and are
clocked with the registers nearest them.

In the 1.25 GHz grade (run 023) the trees have the same structure and these figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (mean)
     - TT (mean)
     - FF (mean)
     - Skew SS / TT / FF
   * - ``clk_rx``
     - 1,689
     - 247 to 288 ps (262)
     - 181 to 206 ps (191)
     - 145 to 165 ps (152)
     - 41.6 / 24.7 / 20.0 ps
   * - ``clk_core``
     - 8,111
     - 258 to 275 ps (264)
     - 190 to 205 ps (196)
     - 152 to 166 ps (158)
     - 17.4 / 15.2 / 14.2 ps
   * - ``clk_cfg``
     - 218
     - 261 to 266 ps (264)
     - 192 to 197 ps (195)
     - 154 to 159 ps (157)
     - 4.9 / 4.6 / 4.9 ps
   * - ``scan_clk`` in ``shift``
     - 9,800
     - 301 to 345 ps (318)
     - 225 to 254 ps (239)
     - 181 to 203 ps (194)
     - 43.6 / 28.5 / 21.9 ps

Resets
------

``rx_rst_n`` and ``core_rst_n`` may be asserted and released at any time, in either
order, and neither needs the other's clock. A reset of one domain alone leaves the
other running.

- ``rx_rst_n`` alone abandons a capture, clears ``dsp_coef`` to zero and holds
  ``dsp_coef_commit`` low until the next commit. The core side sees
  ``STATUS.rx_in_reset`` and waits, and an iteration in progress resumes with a fresh
  capture or a whole commit once the rx logic is out of reset.
- ``core_rst_n`` alone drops the AXI ready and valid outputs and ``cfg_irq`` at once,
  returns every register of the engine and the register file to its reset value,
  and abandons an iteration. ``dsp_coef`` keeps the last committed set, and a commit
  in flight either completes whole or does not happen.

After ``core_rst_n`` rises, the AXI outputs return 10 or 11 ``clk_core`` edges later.
``doc/interface.rst`` gives the edge counts.

DSP abutment
------------

Every DSP pin is on the west edge, on M4, with a pitch of at least 0.096 um (two M4
tracks), between 2.27 um and 191.58 um from the south edge of the 193.86 um die. The
64 bits of each sample, decision or error bit plane enter directly west of the SRAM
that stores that plane, in lane order, and the 361 coefficient and commit outputs lie
between the planes. ``doc/handoff/pin_order.csv`` gives every pin's centre.
``clk_rx`` and ``rx_rst_n`` are on the same edge, ``clk_core`` on the east edge,
``afe_ctle_peak`` on the north edge, and the AXI, scan, ``test_mode`` and
``core_rst_n`` pins on the south edge (M5).

Power
-----

The supply pins are the M7 straps of ``VDD`` and ``VSS`` (0.544 um wide at a
10.8 um pitch), which your grid must reach from above. The block's static drop on the
workload is 0.94% of the supply on ``VDD`` and 1.06% on ``VSS``, fed over all its M7
straps. The
specification allows 3% per rail for the block, so your grid above the straps has the
rest of the chip budget less this share. Power on the workload is 88.8 mW at TT, of
which 72.5 mW is the SRAMs'.

In the grade the static drop is 0.98% on ``VDD`` and 1.15% on ``VSS``, and power on
the workload at TT at 1.25 GHz is 95.3 mW, of which 77.6 mW is the SRAMs' (run 024).

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. For scan shift, set both to
1 and clock ``scan_clk`` at up to 100 MHz. Every scan flop has an inverting output, so
a chain of an odd number of flops inverts its data. Each chain starts with its
falling-edge flops, and a lockup latch sits where a chain changes clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domains in shift order
     - Lockup latches
     - Data at ``scan_out``
   * - 0
     - 1,221
     - ``clk_rx`` falling (648), ``clk_rx`` rising (573)
     - 0
     - inverted
   * - 1
     - 1,221
     - ``clk_rx`` (465), ``clk_core`` (756)
     - 1
     - inverted
   * - 2
     - 1,222
     - ``clk_core``
     - 0
     - true
   * - 3, 4, 6
     - 1,221
     - ``clk_core``
     - 0
     - inverted
   * - 5
     - 1,222
     - ``clk_core``
     - 0
     - true
   * - 7
     - 1,222
     - ``clk_core`` (1,005), ``clk_cfg`` (217)
     - 1
     - true

The flop order of each chain is in ``build/place/scan_chains.txt``. Scan capture is
not a signed-off mode.

In the grade the eight chains hold 1,222 to 1,223 flops, with a lockup latch in chains
1 and 7, and their order is in ``build/grade_1g25/place/scan_chains.txt``.

Hold buffers
------------

Hold buffers take 198.3 um2, 2.57% of the 7,703.9 um2 of standard cells on the routed
database, against a limit of 8%. By the clock pair of the worst functional hold path
through each buffer:

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Buffers
     - Area (um2)
     - Share (%)
   * - ``clk_rx`` to ``clk_rx``
     - 1,945
     - 143.93
     - 1.87
   * - ``clk_core`` to ``clk_core``
     - 537
     - 31.68
     - 0.41
   * - ``clk_cfg`` to ``clk_cfg``
     - 198
     - 13.43
     - 0.17
   * - ``clk_cfg`` to ``clk_core``
     - 132
     - 7.98
     - 0.10
   * - ``clk_core`` to ``clk_cfg``
     - 2
     - 0.13
     - 0.00
   * - ``scan_clk`` to ``scan_clk``, ``shift`` only
     - 16
     - 1.14
     - 0.01

In the grade, hold buffers take 140.3 um2, 1.83% of 7,660.9 um2 of standard cells
(2,118 cells), and ``doc/handoff/hold_buffer_groups_1g25.rst`` gives them by clock pair
and endpoint group. Each DSP input port register has one delay cell (640 cells,
47.56 um2), sized to meet 3 ps in every mode and corner after the input ports were
buffered. They deliver 36.0 ps at SS and 18.2 ps at FF against a need of at most
25.0 ps at SS (set in ``shift``) and 12.8 ps at FF.

``hold_buffer_groups.rst`` sorts the same buffers by endpoint group and by the mode
and corner whose check sets each one. Every buffer is set at FF. The 1,305 in front
of the DSP input port registers (102.6 um2) meet the 20 ps minimum input delay against
the reference register, because the clock paths of the reference and of each port
register are derated apart by the 5% OCV with no reconvergence credit.

Timing models
-------------

``make check-models`` compares every port arc of the SS and FF models with flat
timing of the routed block at zero input slew and a 4 fF load. The largest
difference, model less flat, is in this table.

.. list-table::
   :header-rows: 1

   * - Port group
     - Arcs a corner
     - Largest difference at SS
     - Largest difference at FF
   * - DSP inputs, setup and hold
     - 2,560
     - -0.01 ps
     - -0.01 ps
   * - DSP outputs, clock to output
     - 1,444
     - -0.39 ps
     - +0.20 ps
   * - ``afe_ctle_peak`` and ``cfg_phase``
     - 24
     - -0.91 ps
     - +0.47 ps
   * - AXI inputs, setup and hold
     - 276
     - +0.71 ps
     - +0.27 ps
   * - AXI outputs and ``cfg_irq``
     - 168
     - -0.85 ps
     - -0.28 ps

The check fails over 1 ps or 1% of the arc. The 16 ``scan_in`` arcs differ by up to
45 ps, because they model a latency-free bound and are not judged. Note that the models
time the input checks with every output at the top of its load axis, as the model
writer does, so the AXI read-address setup arcs are up to 3.4 ps pessimistic at a
4 fF load, because the ready outputs are also read inside the block. The models leave
out the following, which you must add or allow for:

- Clock uncertainty, which you apply at the top. The input setup and hold arcs include
  the block's 5% derate.
- The derate of the clock-to-output arcs, which are written without it. Apply your
  own 5% early and late derate to them, or outputs read about 5% optimistic.
- The input driving cells, so your drivers set the input slew.
- That only every second ``clk_core`` edge captures the AXI inputs. The AXI arcs
  relate to ``clk_core``, because ``clk_cfg`` is made inside the block.
- Shift mode. There are no ``scan_clk`` arcs, and each ``scan_in`` arc is the
  functional 941.1 ps bound turned into a setup check against the chain head's clock.

The flat side times the outputs without reconvergence credit, because a model holds
arrivals and no slack. The AXI output delays name ``u_cfg_axi.arready``'s clock pin as
reference, so with the credit the path of least hold slack at ``cfg_arready`` starts at
``u_cfg_axi.output_enable`` and arrives 4.7 ps later at SS than the earliest path, from
``arready`` itself, which the model gives. In the grade every judged arc agrees within
0.84 ps and in the production base within 0.86 ps.

SRAM estimates
--------------

The SRAM views are the kit's ``fakeregfile_128x64`` abstract and typical-only Liberty.
Every figure that rests on them is an estimate: SRAM access and setup times (derated
10% each way in both models and all timing), the SRAM share of power (72.5 mW), and
the static drop, which counts 2.0 mW per macro. The port arcs of the models start and
end at registers, so they do not rest on the SRAM view.
