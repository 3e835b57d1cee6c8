Coua-EQA specification
======================

Coua-EQA adapts the feed-forward equalizer (FFE) and the CTLE peaking of one
106.25 Gb/s PAM4 receive lane. It captures a window of 128 DSP cycles of ADC samples,
PAM4 decisions and error signs into ten two-clock SRAMs, correlates the window against
36 FFE taps on the core clock, runs a leaky sign-sign LMS update, and commits the new
coefficients to the DSP. The same rows give CTLE statistics and a 5-bit peaking code
for the analog front end. Software controls the block through AXI4-Lite. Ports,
registers and the effect of each reset are given in ``interface.rst``.

The block is one flat level, ``coua_eqa``, implemented in ASAP7 and signed off at SS
(0.63 V, 100 C) for setup and at SS, TT and FF for hold in the functional (``func``)
and scan shift (``shift``) modes.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``capture``
     - ``clk_rx``
     - 640 input port registers, write-stage registers on the falling edge, write
       address, arm, holdoff and trigger
   * - ``snapshot_mem``
     - both
     - ten ``snapshot_ram`` wrappers of ``fakeregfile_128x64``, one bit plane each
   * - ``row_reader``
     - ``clk_core``
     - read sequencer, read data registers, sign window
   * - ``correlator``
     - ``clk_core``
     - 36 ``corr_tap`` instances with pipelined popcount and accumulator
   * - ``tap_update``
     - ``clk_core``
     - LMS update of the working bank, commit bank, core side of the commit handshake
   * - ``coef_port``
     - ``clk_rx``
     - commit synchronizer, 360 coefficient port registers and the strobe
   * - ``ctle_stats``
     - ``clk_core``
     - energies, level sums and counts, peaking-code loop and its port register
   * - ``adapt_ctrl``
     - ``clk_core``
     - iteration sequence, shadow settings, status and iteration count
   * - ``cfg_axi``, ``cfg_regs``
     - ``clk_cfg``
     - AXI4-Lite slave, register file, readback

Clock gates, clock muxes, the ``clk_cfg`` divider, reset synchronizers and bit
synchronizers are wrapper modules (``clock_gate``, ``clock_mux``, ``clock_divider``,
``reset_sync``, ``bit_sync``), so that each stands as one known cell or register pair
in the netlist.

The sizing parameter ``LANES`` is the number of symbols correlated in one core cycle,
64 or 32. At 64 a row is correlated each core cycle, so the correlation takes 128
cycles plus the pipeline, 133 in all, within the limit of 144. At 32 a row takes two
cycles, and the correlation takes 262 cycles, within 256 plus the same 16 cycles of
pipeline (272). ``LANES`` is the value whose first synthesis comes nearest 50,000
instances; the figures are in ``runs/``.

Snapshot
--------

Symbol n of a window (0 to 8191) is lane n mod 64 of row n div 64. x[n] is its 7-bit
two's-complement sample, d[n] its decision (0 to 3), e[n] its error bit and s[n] the
sample's sign bit (bit 6, 1 for a negative sample). Each macro holds one bit plane:
planes 0 to 6 are sample bits 0 to 6, plane 7 decision bit 0, plane 8 decision bit 1
and plane 9 the error bit. Bit i of a macro row is lane i, and the row address is the
cycle index in the window. The write mask is tied to all ones, and write enables are
forced off while ``scan_en`` is 1.

A DSP cycle is sampled into the port registers on a rising ``clk_rx`` edge, moved to
the write-stage registers on the next falling edge, and written into the SRAMs on the
following rising edge. Launching on the falling edge gives the SRAM's 50 ps hold
check half a cycle of margin without hold buffers, and leaves half a cycle for the
short path to the macro pins.

Capture and correlation never overlap: the core reads the snapshot only between
``done`` and the next ``arm``.

Correlation
-----------

Tap k (0 to 35) weighs the sample k - 4 symbols before the main cursor: tap 4 is the
main cursor, tap 3 the first precursor, taps 0 to 3 are precursors and taps 5 to 35
postcursors. For each symbol n and tap k the correlator forms the product of sgn(e[n])
and sgn(x[m]) with m = n + 4 - k, and skips it when m lies outside 0 to 8191. Because
``dsp_error`` is 1 for a positive error and s is 1 for a negative sample, the product
is positive exactly when e[n] XOR s[m] is 1. With P positive products among the N
valid ones,

    C[k] = 2P - N,

so N is 8192 - \|k - 4\| and C[k] lies between -8192 and 8192 (15 bits signed).

The row reader supplies, with each beat of ``LANES`` symbols starting at symbol n0,
the signs s[n0 - 31] to s[n0 + LANES + 3] with a valid flag each. It keeps the last 31
signs of the previous row and reads one row ahead for the four precursor symbols.
Each ``corr_tap`` XORs its 64 (or 32) products, counts the positive and valid ones in
a popcount pipelined over at least two stages, and accumulates 2P - N in a 15-bit
register. No path crosses more than about 14 cell levels.

Tap update
----------

After the last row, each tap except 3 and 4 is updated in 12-bit signed arithmetic
from its 10-bit working value c:

1. If \|C[k]\| > ``deadzone``, c becomes c - ``step`` when C[k] > 0 and c + ``step``
   when C[k] < 0.
2. Leak: c becomes sgn(c) max(\|c\| - ``leak``, 0).
3. Clamp: c is limited to the range -``clamp`` to +``clamp`` (``clamp`` 0 to 511).
4. The result is stored in 10 bits.

Taps 3 and 4 keep the values that software wrote, so the FFE cannot trade the main
cursor or the first precursor against the CDR's phase detector. The settings used are
the copies made when the capture was armed.

For example, c = +1 with ``leak`` 2 and no step gives 0, not -1, and c = -510 with
``step`` 4, C[k] > 0 and ``clamp`` 511 gives -511 rather than wrapping in 10 bits.

From release 1.1, a 6-bit tally counts the adapted taps whose value after step 2 lies
outside the clamp range, using the same two comparisons that select the clamped value.
It is cleared when the update starts, and the last tap's result loads it into
``CLAMP_COUNT`` on the edge that ends the update. Taps 3 and 4 pass through the
pipeline but are never counted.

Commit
------

The working bank is copied into the commit bank, and in the same core cycle
``tap_update`` raises a four-phase request to ``coef_port``. The request net has its
own maximum delay of 0.3 ns. ``coef_port`` synchronizes the request in two stages,
loads the commit bank into the 360 port registers, pulses ``dsp_coef_commit`` for one
cycle and raises its acknowledge. The core drops the request when it sees the
acknowledge, and the rx side drops the acknowledge when it sees the request low.
Counting one edge lost to metastability, the port registers load on the fourth
``clk_rx`` edge after the copy at the latest, 0.3 ns + 4 x 1.2044 ns = 5.12 ns, within
five ``clk_rx`` cycles (6.02 ns).

The commit bank changes only while neither request nor acknowledge is high, and it
has no reset, so a core reset cannot tear a commit in flight. The bank is held
stable while the request is high and is qualified on the rx side by the synchronized
request.

CTLE statistics
---------------

Over each snapshot, ``ctle_stats`` accumulates

- the high-frequency energy HF, the sum of \|x[n] - x[n-1]\| for n = 1 to 8191,
- the low-frequency energy LF, the sum of \|x[n] + x[n-1]\| for n = 1 to 8191,
- for each level d, the sum of x[n] and the count of symbols with d[n] = d.

Both energies fit 20 bits unsigned (8191 x 128 < 2^20). After the last row, if the
shadowed ``ctle_enable`` is 1, the peaking code p changes by one step:

- p increases when 256 HF < ``target`` x LF, toward more peaking,
- p decreases when 256 HF > (``target`` + ``hysteresis``) x LF,
- otherwise p is kept. p saturates at 0 and 31.

The code drives ``afe_ctle_peak`` from its own register. Its reset value is 16.

Sequencing and crossings
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``arm`` and ``done``
     - core to rx, rx to core
     - four-phase handshake, two-stage synchronizers
   * - commit request and acknowledge
     - core to rx, rx to core
     - four-phase handshake, two-stage synchronizers
   * - commit bank, 360 bits
     - core to rx
     - held stable while the request is high, qualified by the synchronized request
   * - capture settings (``holdoff``, ``trigger_mode``)
     - core to rx
     - shadowed when ``arm`` rises, qualified by the synchronized ``arm``
   * - software trigger
     - core to rx
     - level, two-stage synchronizer
   * - rx reset state
     - rx to core
     - two-stage synchronizer
   * - ``rx_rst_n``, ``core_rst_n``
     - port to each domain
     - reset synchronizers
   * - snapshot SRAM
     - written on rx, read on core
     - separated in time by the ``arm`` and ``done`` handshake

A side raises its request only after it has seen the synchronized acknowledge low.
The acknowledge synchronizers reset to 1, so a ``done`` or acknowledge left high by
the other side across a reset of this side is never taken as an answer. The rx side
abandons a capture and clears ``done`` when ``arm`` falls before ``done``.

Every crossing path carries ``set_max_delay -ignore_clock_latency`` of at most one
core period (0.9411 ns) with ``set_false_path -hold``. Paths between ``clk_core`` and
``clk_cfg`` are ordinary synchronous paths.

Clocks, modes and resets
------------------------

``clk_rx`` is timed at 1.2044 ns, the 830.08 MHz line rate divided by 64 plus the
200 ppm that the line may run fast. ``clk_core`` is timed at 0.9411 ns. ``clk_cfg`` is
made by a clock gate on ``clk_core`` whose enable register toggles every core cycle,
so its rising edges coincide with every second ``clk_core`` rising edge
(``create_generated_clock -edges {1 2 5}``). ``cfg_phase`` is a ``clk_core`` port
register loaded from the enable register's next state, so the two are always equal
and ``cfg_phase`` is high in the core cycle that ends on a ``clk_cfg`` edge. The gate's
test enable opens it while ``test_mode`` is 1.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, and a clock
mux at the root of the ``clk_rx`` and ``clk_core`` trees selects ``scan_clk``, so one
clock shifts all three domains. Scan capture is not a signed-off mode.

Each reset is asserted asynchronously at the port into a two-stage synchronizer with
asynchronous clear. Two plain registers follow it, so the reset reaches all registers
of the domain on one timed edge, for assertion as well as release. Every other
register uses the result synchronously, because ASAP7 has no scan flip-flop with an
asynchronous reset. In the core domain the ``clk_cfg`` divider leaves reset first and
every other ``clk_core`` and ``clk_cfg`` register four core cycles later, so the
``clk_cfg`` registers see at least two ``clk_cfg`` edges in reset. The AXI ready and
valid outputs and ``cfg_irq`` are ANDed with an enable register on ``clk_cfg`` that
the synchronizer clears asynchronously and that is set only after the slave's own
reset has ended, so no stale handshake reaches the pins.

Floorplan
---------

The outline is a 2:1 rectangle whose long west edge abuts the DSP. It was fixed at
RTL freeze from the frozen netlist, and the floorplan settings now give it directly
(``floorplan_die_size``), so synthesis, scan or setting changes leave the die, the
macro slots and the pins where they are.

Starting utilization is the synthesized standard-cell area with scan flops, plus the
macro area, over the core area. At freeze the netlist held 7,151.7 um2 of cells with
its 9,771 scan flops (run 008), and ten macros of 275.2 um2 add 2,751.9 um2. At 54%
the core needs (7,151.7 + 2,751.9) / 0.54 = 18,340 um2. A 2:1 core on whole sites
(0.054 um) and rows (0.27 um) steps in widths of 0.27 um, and the nearest step is
95.85 um by 191.70 um (18,374.4 um2, 53.90%). The die adds a margin of 0.54 um east
and west and twice that north and south, 96.93 um by 193.86 um (18,790.8 um2).

The floorplan check recomputes the starting utilization from each netlist and holds it
within one point of 54%. One point is about 180 um2 of cells, 2.6% of the logic, which
is more than a change of synthesis or repair settings moves the netlist and less than
a change of function would. A netlist outside that band needs a new outline, which is
an architecture change.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width
     - Contents
   * - Port band
     - 8 um
     - 640 input and 361 output port registers beside their pins
   * - Macro column A
     - 8.36 um
     - planes 0 to 4, mirrored (MY), pins facing east
   * - Pin channel
     - 16 um
     - write-stage and read registers of all ten macros, the macro clock pins
   * - Macro column B
     - 8.36 um
     - planes 5, 6, 9, 7 and 8 from south to north, unmirrored (R0), pins facing west
   * - Core region
     - the rest, about 50 um
     - correlator, tap update and commit bank, CTLE statistics, sequencer, AXI slave

The fakeregfile macro is 8.36 um by 33.6 um, with every signal pin on its west edge
on M4 and M1 to M4 blocked. Each column stacks five macros at a pitch derived from
the core height, between abutment (33.6 um) and 35.6 um, on the row and M4 track
grid: at 191.70 um the pitch is 34.56 um. Planes 6 and 9, which the correlator reads
for every tap, sit in column B at mid-height. A 2:1 core shorter than 168 um, which
would come below about 4,800 um2 of cells, gets three columns of four, three and
three macros instead.

The west-edge pins are ordered by bit plane, so that each macro's 64 write bits enter
directly west of it, and the coefficient outputs lie between them. This order is
published with the hand-off views. ``clk_rx`` enters at the middle of the west edge,
``clk_core`` at the middle of the east edge, ``afe_ctle_peak`` on the north edge and
the AXI, scan, test and core reset pins on the south edge.

About 1,000 nets cross each macro column on M6, the only horizontal layer above the
macros' blockage, against about 3,000 M6 tracks (0.064 um pitch) over 191.7 um.

Power grid
----------

Signal routing uses M1 to M7. The grid has M1 and M2 rails, vertical M5 straps of
0.12 um at a 5.4 um pitch that also reach the macros' M4 supply pins (2.7 um over the
macros), horizontal M6 straps of 0.288 um at 5.4 um, and vertical M7 straps of
0.544 um at 10.8 um, which are the block's supply pins. The vias between M6 and M7 are
drawn at a cut pitch of 0.08 um to keep the V6 spacing. At an estimated 60 mW, of
which 20 mW is the macros at 2.0 mW each, the static drop must stay within 3% of the
supply on each rail. The macro power is a planning figure, not a characterized one.

Clock trees, scan and hold
--------------------------

``clk_rx`` serves the port band, the write stage and the macros' ``wclk`` pins.
``clk_core`` serves the core region, the read registers and the macros' ``rclk``
pins, and ``clk_cfg`` branches from it at the divider's clock gate. Each domain's skew
is at most 80 ps and its insertion delay at most 350 ps (420 ps on ``clk_cfg``). The
two root muxes are locked beside their clock pins, at the middle of the west and east
edges, so that repair can't pull them towards ``scan_clk``. In ``shift``, ``scan_clk``
enters on the south edge and is buffered midway between the muxes, so the three
functional trees are built to a similar insertion of about 250 ps at SS, and the
earlier one is delayed behind its mux until both meet in ``shift``. That leaves room
for the scan route (328 ps at most at SS in run 012) and keeps the skew over all flops
within 80 ps. Input port
registers may be clocked slightly early and output port registers slightly late,
within sign-off's port-register window (30 ps of the mean), to hold the 20 ps and
-15 ps minimum budgets without delay cells.
In release 1.5 each macro clock pin is gated (see Gated snapshot clocks).

Eight scan chains of equal length within 10% run from ``scan_in`` to ``scan_out``.
Chains are ordered by domain, falling-edge flops head them, and a chain crosses a
domain only where the lengths force it, through a lockup latch. Within a domain the
flops are ordered by the clock gate or root that drives them, then by place, so that
scan neighbours share a branch of the tree and their shift hold checks get its
reconvergence credit. The reset
synchronizers and the AXI output enable, which have asynchronous clears, are left out
of the chains and listed in ``build/floorplan/scan_excluded.txt``. ASAP7's scan flops
have only an inverted output, so the shifted data inverts at every flop.

Hold buffers must stay under 8% of the standard-cell area on the routed database,
reported by clock pair. Hold repair may use the HB delay cells, which the library
settings otherwise bar, because one gives the delay of two or three buffers of the
same width. A closure ECO on the routed layout repairs what remains of setup, hold,
slew and capacitance, with routed cells locked, and changes nothing when every scene
is met. LVT is the main threshold, and SLVT is kept under 25% of the
cells.

Releases and ECOs
-----------------

Release 1.0 is the routed layout that ``make final`` builds from the frozen RTL, and
its scripts and settings stay as they are. A later change is made as an ECO on that
database. Its RTL, testbench and model changes are patches in ``eco/NAME/``, which make
applies to a copy under ``build/eco/NAME/src``, and it has a sign-off configuration of
its own with the same limits.

The ECO stage synthesizes the patched RTL with the release's script and settings and
compares the two netlists register by register. A register input whose cone differs
in structure is proved equal on a miter of both cones, with registers, macros and
ports as shared inputs. Only the inputs that the proof can't close are taken as
changed, together with the new registers, and bit-parallel simulation on random and
biased values must agree, so a register that simulation shows to differ can never
pass as equal. Each changed cone is copied into the released database gate by gate,
taking over every released net that is equal in structure or proved equal on a
second miter. Gates that only the replaced cones read are swept.

New cells are placed at the centroid of their placed neighbours and legalized with
every released cell locked. Each new flop joins the clock leaf of the nearest released
flop of its own clock and edge, at most four new sinks on a leaf, and follows that
flop in its scan chain, so no lockup latch is needed and the chain lengths stay within
10%. Repair then works on the patch alone, with released cells and nets marked
dont-touch, on global routes in both modes at SS, TT and FF. After the incremental
route, every net that the patch left alone gets its released wires back, except
where the router had to move them, which a routing check decides. The release's
closure ECO then times the result on its own extraction and repairs what is left.

Release 1.1 adds ``CLAMP_COUNT`` at ``0x0038`` as such an ECO (``eco/clamp_count``).
The patch changes the read path of the register file, the write decode that now
accepts ``0x0038``, and the tap update's tally, 41 registers in all.


Speed grade 1.25 GHz
--------------------

Release 1.2 is a speed grade for switches whose core PLL runs at 1.25 GHz. It is signed
off as a configuration of its own, ``coua_eqa_1g25``, with the limits in
``signoff/coua_eqa_1g25.limits.toml`` and the constraints in ``constraints/1g25/``. The
grade has release 1.1's function, registers, reset behaviour, ports and pins, so you
can place it in the slot made for release 1.1. Its layout is a new place and route of
release 1.1's RTL at the release's floorplan, macro placement, pin order, power grid
and clock structure. Paths that need it are closed by SLVT cells within the 25% limit,
by sizing and by timing-driven placement. The RTL is changed only where a placed timing
report shows a path that these can't close, as a patch applied after the ECO's patch
with its reason, and such a change is reviewed like any architecture change. Releases
1.0 and 1.1 keep their scripts and settings and still rebuild from the same checkout.

Each port budget keeps its share of its clock, so only the budgets on ``clk_core`` and
``clk_cfg`` shrink. The minimum budgets and the clock uncertainties are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade 1.25 GHz
   * - ``clk_rx``
     - 830.08 MHz, 1.2044 ns
     - unchanged
   * - ``clk_core``
     - 1.0625 GHz, 941.1 ps
     - 1.25 GHz, 800 ps
   * - ``clk_cfg``, divide-by-2 of ``clk_core``
     - 531.25 MHz
     - 625 MHz, 1,600 ps
   * - DSP port, 65% of ``clk_rx``
     - 785 ps
     - unchanged
   * - ``afe_ctle_peak`` and ``cfg_phase``, 50% of ``clk_core``
     - 470 ps
     - 400 ps
   * - AXI4-Lite, 45% of ``clk_cfg``
     - 847 ps
     - 720 ps
   * - Scan, 40% of ``scan_clk``
     - 4.0 ns
     - unchanged
   * - Crossings and asynchronous inputs, one core period
     - 941.1 ps
     - 800 ps

The bound of one core period is a limit in every mode, so the grade's ``shift``
constraints bound the asynchronous resets at 800 ps as well, although no core clock
runs in ``shift``.

The shorter periods take a different amount from each path group. Paths from
``clk_core`` to ``clk_cfg`` have less time than those that ``clk_core`` captures,
because the 55 ps uncertainty of ``clk_cfg`` applies to them.

.. list-table::
   :header-rows: 1

   * - Path group
     - Period less uncertainty and budget
     - Lost against release 1.1
   * - captured by ``clk_core``
     - 770 ps
     - 141.1 ps
   * - ``clk_core`` to ``clk_cfg``
     - 745 ps
     - 141.1 ps
   * - ``clk_cfg`` to ``clk_cfg``
     - 1,545 ps
     - 282.2 ps
   * - AXI inputs to ``clk_cfg``
     - 825 ps
     - 155.2 ps

Release 1.1's routed layout was timed at SS in ``func`` with the grade's constraints to
size each group's gap before any repair (run 019). Setup paths are classed by the units
or ports where they start and end, and the table lists every class with an endpoint
below +300 ps of slack. Every SRAM read path had more than 300 ps. In all, 233 endpoints
failed, with a total negative slack of -8,370.9 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below +300 ps
     - Worst slack (ps)
     - TNS (ps)
     - Failing endpoints
   * - port, input ``cfg_*``
     - 143
     - -90.7
     - -1,540.3
     - 44
   * - CTLE level sums
     - 519
     - -83.7
     - -2,027.9
     - 52
   * - tap update
     - 253
     - -70.3
     - -227.1
     - 5
   * - register fan-out, ``u_row_reader`` to other units
     - 2,706
     - -66.4
     - -4,570.3
     - 129
   * - correlator popcount and accumulate
     - 392
     - -2.6
     - -4.0
     - 2
   * - register fan-out, ``u_adapt_ctrl`` to other units
     - 47
     - -1.3
     - -1.3
     - 1
   * - register fan-out, ``u_core_reset_sync`` to other units
     - 619
     - 26.9
     - 0.0
     - 0
   * - row reader
     - 752
     - 62.8
     - 0.0
     - 0
   * - port, output ``afe_*``
     - 5
     - 79.9
     - 0.0
     - 0
   * - ``clk_core`` to ``clk_cfg``
     - 18
     - 132.2
     - 0.0
     - 0
   * - crossing ``clk_core`` to ``clk_rx``
     - 1
     - 146.4
     - 0.0
     - 0
   * - adaptation control
     - 4
     - 148.4
     - 0.0
     - 0
   * - port, input ``dsp_*``
     - 640
     - 156.2
     - 0.0
     - 0
   * - port, output ``cfg_*``
     - 1
     - 196.2
     - 0.0
     - 0
   * - port, output ``dsp_*``
     - 361
     - 196.2
     - 0.0
     - 0
   * - ``clk_cfg`` to ``clk_core``
     - 5
     - 212.3
     - 0.0
     - 0
   * - register fan-out, ``u_correlator`` to other units
     - 1
     - 257.4
     - 0.0
     - 0
   * - register fan-out, ``u_capture`` to other units
     - 19
     - 262.1
     - 0.0
     - 0
   * - crossing ``clk_rx`` to ``clk_core``
     - 1
     - 275.6
     - 0.0
     - 0

Everything else is release 1.1's. The latency limits are counted in ``clk_rx`` cycles
and do not change, and a snapshot must still be correlated in at most 144 core cycles.
The skew, insertion delay, hold-buffer, SLVT, static IR drop and scan targets are
those given above. Drop-in means that the die is the same 96.93 um by 193.86 um, that
every LEF pin has release 1.1's name, layer and position, and that the pins follow the
published order in ``doc/handoff/pin_order.csv``.

The static drop still counts 2.0 mW for each snapshot SRAM beside its Liberty power.
The Liberty power already rises with the faster read clock, and the write clock does
not change, so the planning figure is not scaled. Hold repair of the DSP input port
registers is planned from the need in ``shift`` at SS, up to 27.1 ps, which is about
16.7 ps of the same chain at FF, rather than from the 14.8 ps needed at FF itself.

The grade closed without an RTL change: every path class that run 019 found failing
had at least +43 ps at placement once synthesized at 800 ps, and the routed grade has
+61.7 ps at SS (``runs/010_speed_grade.rst``).


Production base with spare cells
--------------------------------

Release 1.3 is the production base, ``coua_eqa_spare``: release 1.1's function at
1.0625 GHz, laid out again with spare cells over every standard-cell region, so that a
later fix can be made in metal alone. None of releases 1.0 to 1.2 has spares, so any fix
to them changes the base layers. The base is signed off against the release's limits
(``signoff/coua_eqa.limits.toml``) with release 1.1's patched RTL and the release's
constraints. Its outline, macro slots, pin order, power grid and clock structure are
release 1.0's, and its LEF pins equal release 1.1's, so it drops into the same slot.
Unlike release 1.1, which is an ECO database read back from DEF, the base keeps its
global-routing guides, and the hand-off carries them for the fix.

Spare groups
~~~~~~~~~~~~

A metal-only change can reconnect cells but cannot add, move or resize them. Likely
fixes are in control logic and at the port registers, so each group holds flops and
small gates rather than datapath cells. All cells are LVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``SDFHx1``
     - 2
     - a new or retimed register, the design's scan flop
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - general logic
   * - ``INVx1``
     - 2
     - polarity
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - a mux or an and-or term
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compare, parity, count
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - enables with drive
   * - ``BUFx2``
     - 2
     - drive, or a repaired hold path
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's tie-off, and constants for a fix
   * - ``HB2xp67``
     - 1
     - hold delay for a stitched spare flop in ``shift``
   * - ``DLLx1``
     - 1, port band and pin channel groups only
     - lockup latch where a chain must cross from ``clk_rx`` to ``clk_core``

A group is 23 cells (24 with the latch), 2.76 um2, packed into four rows of about
3.8 um with one free site between cells for pin access. Cells are named
``spare_<group>_<cell>`` (for example ``spare_g31_nand2_1``), and groups ``g00`` up.

Grid and reach
~~~~~~~~~~~~~~

Every standard cell must lie within 15 um (Manhattan) of a spare group, measured from
the cell's centre to the group's bounding box. ``flow/spare_grid.py`` sizes the grid
from the placeable strips that the floorplan gives, so the grid follows the floorplan
rather than a fixed count. The strips are the port band, the pin channel and the core
region, with the macro halos taken out, and the short ends above and below each macro
column. In each strip it takes the fewest rows and columns, straight or staggered, that
bring every placeable point within 14.5 um of a group centre. The 0.5 um below the limit
leaves room for the group's own size and for cells that legalization shifts. Group
centres keep 2 um off the die edges, where the port buffers and pins stand, and the
groups avoid the tap cells.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Grid
     - Groups
   * - Port band
     - 7.1
     - one column
     - 9
   * - Pin channel
     - 14.3
     - one column
     - 14
   * - Core region
     - 53.8
     - four columns
     - 52
   * - Ends of the macro columns
     - 10.4 by 8.7
     - one group each
     - 4

That gives 79 groups, 1,840 cells and 222.7 um2, 2.8% of the standard-cell area (run
026). The largest distance from a placeable point to a group centre is 14.2 um, and
from a placed cell to its nearest group 11.85 um. The ends of the
macro columns need groups of their own, because the nearest port band and pin channel
groups are more than 15 um from the corners below and above the macros.

Insertion, tie-off and keeping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are inserted after the power grid and before the first global placement
(``flow/spare_cells.tcl``), placed on the grid and fixed (``FIRM``), so that the placer
and every later legalization work around them. Every input of a group, the flops' clock
pins included, is tied low through the group's ``TIELOx1`` on the net
``spare_<group>_tie_lo``, and every output is left open. The supplies are connected
first, and only then are the gates, buffers and tie cells marked dont_touch, because the
supply connection skips dont_touch cells. The flops and latches stay free of
dont_touch, because the clock tree builder stops on a dont_touch flop, and their fixed
status keeps them in place. The tie nets are marked dont_touch too, so that repair never
buffers them.

A tied-low flop holds a constant, is not a clock tree sink and is in no scan chain.
Every flop query of the flow and of the checks leaves ``spare_*`` out: the scan stitch,
the chain check, the scan shift simulation and the clock tree's sink searches, which
follow clock nets and never reach a tie net. The chain list names the 158 spare flops
beside the reset synchronizer flops, and the eight chains keep 1,222 to 1,223 flops
(run 026).

After every stage (first placement, scan stitch, placement, clock tree, global route,
detailed route, fill and the closure ECO), ``flow/spare_state.tcl`` writes each spare's
place, status, dont_touch and pin connections from the stage's database, and
``scripts/spare_report.py`` requires every spare present at the place where it was
inserted, fixed, powered on ``VDD`` and ``VSS``, tied and open, and checks the final
DEF the same way.

What a metal-only fix may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix may rewire spare cells and release nets on the metal and via layers, and clear
dont_touch on the spares that it uses. It may not add, remove, move or resize a cell,
fill included, so sign-off's ``[frozen]`` table keeps ``base_layers``. A fix that
leaves a spare flop's tie-off in place keeps that flop out of the chains.

Most clock leaf nets are gated, so a spare flop must not take the nearest leaf. The
spare report gives, for each group, the nearest ungated leaf of each domain and its
distance, and a fix clocks its flop from that leaf. Ungated leaves are few outside
``clk_core`` (23 of ``clk_rx`` and 11 of ``clk_cfg`` among 336 leaves in run 026), so a ``clk_rx``
or ``clk_cfg`` flop may need a long clock wire, whose delay the fix must time. A spare
flop is stitched into a chain only between two rising-edge flops of its own domain,
where possible on the same leaf, with the group's ``HB2xp67`` where ``shift`` hold at
FF needs it, and across the ``clk_rx`` to ``clk_core`` boundary only through a spare
``DLLx1`` as lockup latch. Where no such place is in reach, the flop stays out of the
chains and the fix lists it.

Counting cells
~~~~~~~~~~~~~~

The spares are the block's ECO reserve, not part of its function. The planned size of
about 50,000 instances is the function's count, so placed cells are given with and
without the spares. Cell area, utilization and power are given with the spares in, and
the spare share beside them. Tied-off spares only leak.

Hold plan and margins
~~~~~~~~~~~~~~~~~~~~~

The base takes over the grade's hold plan. Input ports are buffered at their pins
before hold repair, so that the repair counts the buffers' delay, and each DSP input
port register is given the smallest delay cell (``HB1xp67`` to ``HB4xp67``) that meets
3 ps in both modes at SS, TT and FF. The general hold repair keeps the release's 5 ps
margin at the clock tree and on global routes. The port cells take the smaller margin
because their need is set by the port budget in ``shift`` at SS, and a 5 ps margin
would move most registers to the next cell size, which the area target of half of
release 1.0's 102.6 um2 does not allow. The thinnest routed hold margins are therefore
at the DSP input port registers in ``shift`` (+3.9 ps at TT by the project's own script
in run 026, against +2.6 ps in the grade). ``scan_clk`` reaches the registers within
338 ps at SS in run 026, 12 ps under its 350 ps limit, because the base keeps release 1.0's clock
structure and its functional trees of about 245 ps.


Metal-only fix on the production base
-------------------------------------

Release 1.4, ``coua_eqa_clamp_irq``, adds a third interrupt source to the production
base in metal and via shapes alone. ``IRQ_STATUS[2]`` (``clamp_hit``) is set when an
iteration ends with a ``CLAMP_COUNT`` other than 0, and ``IRQ_ENABLE[2]`` passes it to
``cfg_irq``, as *Coua-EQA interface*, section Interrupt, specifies. The cells are
release 1.3's in the same places, fill included, so only the metal and via masks
change. The fix is signed off as a configuration of its own against the release's
limits (``signoff/coua_eqa.limits.toml``), and releases 1.0 to 1.3 keep rebuilding
from the same checkout.

The RTL change lives in ``u_cfg_regs``, which ``iteration_event`` and ``clamp_count``
already reach. It adds two registers, ``irq_status[2]`` and ``irq_enable[2]``, and
small cones into them, into ``irq`` and into bit 2 of the AXI slave's read data
register (``u_cfg_axi.cfg_rdata[2]``). The RTL, model and testbench changes are
patches in ``eco/clamp_irq/``, which make applies after release 1.1's to a copy under
``build/eco/clamp_irq/src``. The patched RTL is synthesized with the release's
settings (``make eco-clamp-irq-synth``), and that netlist is the reference of every
proof and of sign-off.

What the fix may change
~~~~~~~~~~~~~~~~~~~~~~~

You may change metal and via shapes only. You can connect a spare cell's pins to new
or existing nets, cut a spare from its group's tie net and move a pin of a base cell
to a new net. You may not add, remove, move or resize a cell, and the fill stays as it
is. A used spare keeps its ``spare_<group>_<cell>`` name, because sign-off matches
cells by name and counts a renamed cell as one removed and one added.

Only the spares that the fix uses have dont_touch cleared and their ties cut. Every
other spare stays tied, open and dont_touch. The base's flop queries leave out every
``spare_*`` flop. In the fix they leave out only the spare flops whose clock pin is
still on a tie net, so the two used flops are chained, simulated and checked like any
other flop. Hold is repaired only with spares in reach or by wire.

Sign-off's ``[frozen]`` table starts from release 1.3's final layout and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``.
The only exception is the two spare flops that become ``clk_cfg`` sinks, each with its
reason. The goals are no cell added, removed, resized or moved, and a
``nets_rerouted`` count of at most the nets that the patch edits (tapped, tie, clock
leaf, scan-enable, scan-input and new nets) plus an allowance for the router's
neighbours, taken from release 1.1's measured ratio. Both figures are written down
before the run.

Finding the patch
~~~~~~~~~~~~~~~~~

The changed logic is found as for release 1.1 (see Releases and ECOs).
``eco/cone_patch.py`` compares the base's synthesized netlist with the synthesized
patched RTL on a miter, register input by register input, and names the added
registers and the register inputs whose cones changed (``cones.rpt``). The expected
result is the two new registers and the ``D`` inputs of ``u_cfg_regs.irq`` and
``u_cfg_axi.cfg_rdata[2]``. Any other register is a finding that you must explain
before you go on.

The patch is a recipe, ``eco/clamp_irq/patch.txt``, written against the base's final
netlist. It builds the changed cones from spare cell types alone and takes its inputs
from existing base nets: the outputs of the ``iteration_event`` flop and of the six
``clamp_count`` flops, write data bit 2 at the port and in its holding register, the
write and read decode, and the reset. Each line describes one cell or one moved pin.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``flop NAME REGISTER GROUPS D= QN= CLK= SE= SI= budget=BASE_REGISTER``
     - a spare ``SDFHx1`` that implements REGISTER of the patched netlist, timed
       against the base's slack at BASE_REGISTER
   * - ``gate NET CELL GROUPS PIN=NET ...``
     - a spare gate whose output is NET
   * - ``rewire CELL/PIN NET``
     - a pin of a base cell moved to NET

GROUPS lists the spare groups that a cell may take, and a net that no line drives is a
base net, tapped where it is. The mapping step (``eco/spare_patch.py``) checks the
recipe before it maps anything. Every cell must be a spare type, every input a patch
net or a driven base net, and every patch net must drive a pin. The flops must
implement exactly the registers that the miter adds, and the rewired ``D`` pins must
be exactly the register inputs that it changes. The tapped nets are proved with the
rest of the patch, when the base's netlist with the patch applied is proved equal to
the synthesized patched RTL on the base's placement. A tap on a net of the wrong
function fails that proof before any routing.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

A patch may use these spare types: ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``INVx1``,
``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, ``AND2x2``, ``OR2x2``, ``BUFx2``,
``HB2xp67``, ``TIEHIx1`` and ``DLLx1``. The group's ``TIELOx1`` is not among them,
because it ties the group's unused inputs. This fix uses 26 spares (two flops and 24
gates) in four groups: ``g14`` for the clamp event, ``g27`` for the two flops and their
cones, ``g23`` for ``cfg_irq`` and ``g29`` for read data bit 2.

The mapping step assigns each cell to the free spare of its type, within its groups,
that lies nearest in Manhattan distance to the base cells that drive its inputs, the
base pins that it drives and the patch cells that it connects to. Two cells of one
type can swap places from one round to the next, so the step repeats the assignment
until a round returns to an earlier one, at most twelve times, and keeps the round
with the shortest patch wire. It writes these files to ``build/eco/clamp_irq/map/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``spare_map``
     - the used spares
   * - ``edits.tcl``
     - the edits of the layout session
   * - ``edited_nets.txt``
     - every net that the patch edits, with the reason
   * - ``endpoints.txt``
     - the changed endpoints and the base pin that gives each budget
   * - ``scan_chains.txt``
     - the chain list with the two used flops in place
   * - ``spare_patch.rpt``
     - the used spares with their wire length, the tapped nets and the rewired pins

The edits clear dont_touch on each used spare, move each of its pins from the tie net
to the patch's net, and move each rewired base pin. Where a tie net or a base net is
dont_touch, the mark is lifted for that one connection and set again.

Map of used spares
~~~~~~~~~~~~~~~~~~

``eco/clamp_irq/spare_map`` has one line for each used spare. It is kept beside the
recipe, so that the pairing behind the proof is on record, and
``make eco-clamp-irq-check-map`` fails when it differs from the map that the mapping
step writes.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - 1
     - used spare instance, for example ``spare_g27_sdfh_0``
   * - 2
     - group
   * - 3
     - master (``NAND2x1_ASAP7_75t_L``)
   * - 4
     - cell name in the recipe
   * - 5
     - ``register`` or ``gate``
   * - 6
     - the register of the patched netlist that a flop implements, or the output net
       of a gate with the prefix ``eco_clamp_irq_``

The map is read by the layout proof (``eco/prove_layout.py``), which pairs registers
by name and so finds each used spare flop's register through it. The floorplan and
scan check (``scripts/check_floorplan.py``) requires every used spare flop in a chain,
and the spare report (``scripts/spare_report.py``) checks each used spare's group,
master and wiring against it. The chain list that the mapping step writes already
holds the two flops and no longer lists them as spares.

Clocks and scan
~~~~~~~~~~~~~~~

Both new flops are ``clk_cfg`` sinks. In the base, ``irq_status[1:0]`` and
``irq_enable[1:0]`` are clocked from the ungated ``clk_cfg`` net, and the enable
registers load through a multiplexer in front of ``D`` rather than through a clock
gate. The two spare flops therefore take an ungated ``clk_cfg`` leaf
(``clknet_leaf_5__010430_``), and ``irq_enable[2]`` gets its own hold multiplexer from
spares. It loads write data bit 2 when the ``IRQ_ENABLE`` write decode is high and
keeps its value otherwise. A spare flop must never take a gated leaf whose enable is
not its own load condition, because it would load only while that gate is open.

The ``SE`` pins take the scan-enable net of their neighbours. The two flops are
stitched into one chain between ``u_cfg_regs.irq_status[1]`` and
``u_cfg_regs.update_deadzone[1]``, both rising-edge ``clk_cfg`` flops, so no lockup
latch is needed. ``irq_status[1]`` drives the scan input of ``irq_status[2]``, which
drives that of ``irq_enable[2]``, which in turn drives that of ``update_deadzone[1]``.
The chain grows by two flops and the eight chains stay within 10%. Where ``shift`` hold
at FF needs it, the group's ``HB2xp67`` goes on the scan input.

Setup budget
~~~~~~~~~~~~

Paths from ``clk_core`` (``iteration_event``, ``clamp_count``) into the new flops have
one core period less the ``clk_cfg`` uncertainty, 941.1 - 55 = 886.1 ps. The write and
read cones start at AXI inputs that arrive 847 ps into the ``clk_cfg`` period, which
leaves 1,882.3 - 847 - 55 = 980.3 ps, and the base's decode already takes most of it.
A metal-only fix cannot resize a cell to win time back, so each changed endpoint has
its own budget, and the mapped cones are timed before any routing.

``make eco-clamp-irq-map`` runs ``eco/metal_map.tcl`` on the base's final database in
seven sessions, with and without the edit list, and ``eco/budget_table.py`` compares
them in ``budget.rpt``. The estimated sessions take parasitics from the base's
placement, with M3 wire resistance and capacitance for signals and M5 for clocks, on
the base's built clock tree.

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Patch
     - Check
   * - ``base_spef_func_ss_setup``
     - base's SPEF
     - no
     - setup at SS in ``func``
   * - ``base_est_func_ss_setup``, ``patch_est_func_ss_setup``
     - estimated
     - no, yes
     - setup at SS in ``func``
   * - ``base_est_func_ff_hold``, ``patch_est_func_ff_hold``
     - estimated
     - no, yes
     - hold at FF in ``func``
   * - ``base_est_shift_ff_hold``, ``patch_est_shift_ff_hold``
     - estimated
     - no, yes
     - hold at FF in ``shift``

The budget of an endpoint is the base's routed slack at its reference pin. A rewired
pin is its own reference. For an added flop the reference is the ``D`` pin of the base
register that the recipe names, the flop's sibling (``irq_status[1]`` or
``irq_enable[1]``). The cone costs the base's estimated slack at the reference less the
patched estimated slack at the endpoint, so the error of the estimate on the base part
cancels. An endpoint passes when its budget less that cost is 0 or more, and estimated
hold at FF in both modes must be 0 or more at every changed endpoint and scan input.
The report also gives the worst setup slack through each tapped base net, routed,
estimated and with the patch, because a tap loads paths of the base. A tapped net on a
critical path is isolated behind a spare ``BUFx2`` rather than loaded. The patched
session also writes the netlist and database on which the proof runs.

Routing
~~~~~~~

The edits are applied in the router's edit session on the base's final database,
which keeps its global-routing guides, and only the nets whose pins changed are
routed. These are the nets in ``edited_nets.txt``: the tapped nets, the nets that lose
a rewired pin, the tie nets of the used groups and the new nets. The whole database is
not detail-routed again, because the router then redraws pin access on nets that no
edit touched. The session fails when a cell was added, removed, moved, resized or
turned, or when the router reports a violation. The splice of release 1.1
(``eco/keep_wires.py``) then gives every other net its base wires back, except where
the router had to move them, which the routing check decides.

The routed fix is proved equal to the patched netlist, as release 1.1 was. The spare
report runs on the final database (``make eco-clamp-irq-spare-report``). It requires
each used spare wired as the map says, every input on a driven signal net and each used
flop's clock pin on a clock leaf, and every other spare present, placed, powered, tied,
open and dont_touch. ``make eco-clamp-irq-spare-report-faults`` plants a used spare
still on its tie, an unused spare rewired and three faulty maps, and requires the
report to fail on each.

The new sinks load one ``clk_cfg`` leaf, so ``clk_cfg`` skew and insertion delay and
``scan_clk`` insertion in ``shift`` are measured again, and the two flops must meet
``shift`` hold at SS, TT and FF. Every other figure is compared path group by path
group against the base's sign-off (run 027), and may move only by the load on tapped
nets and the coupling to the new wires.

Cell counts
~~~~~~~~~~~

No cell is added or removed, so the placed cell count with spares is the base's. Used
spares are cells of the function, so the count without spares is the base's count
without spares plus the used spares, and only the unused spares form the spare share.
Cell area, utilization and power are given with the spares in, as for the base.

Mask set
~~~~~~~~

``scripts/mask_report.py`` compares the fix's GDS with release 1.3's
(``make eco-clamp-irq-mask-report``, with ``build/spare/final/coua_eqa.gds`` as
reference). For each GDS layer and datatype it gives the shapes and labels in both
files, the area and polygon count of their XOR and the label differences. It classes
each layer from the PDK's KLayout layer map. M1 and above and V1 and above are metal
and via layers. V0 is a base layer, because it joins M1 to LISD and LIG inside the
standard cells, and so are the marker layers below M1. The report also compares the
top cell's placements, where a moved instance shows as one removed and one added. A
placement change is a base change unless the cell holds only metal and via layers
(the router's via cells).

The report fails on any change to a base layer or a placement, on a layer that the
map does not name, and on a GDS that it cannot read. For the fix it also fails when no
metal or via layer changed, because the GDS would then hold no fix. Otherwise it
passes and lists the metal and via layers that changed, which are the fix's mask set
(``mask_report.csv`` in the hand-off folder). ``make eco-clamp-irq-mask-report-fault``
plants an LISD shape and a moved cell in copies of the fix's GDS and requires the
report to fail on each, naming the change, and requires it to fail on release 1.3's
GDS compared with itself.


Gated snapshot clocks
---------------------

Release 1.5, ``coua_eqa_lp``, is release 1.4's function with the clocks of the ten
snapshot SRAMs gated, so that a macro sees a clock edge only when it writes or reads.
It runs at the release's clocks and keeps the outline, the macro slots, the pins and
the pin order. It is laid out again as a production base with spare cells, on release
1.3's floorplan, power grid, spare grid and hold plan. No port, register, latency or
cycle count changes. It drops into the slot of releases 1.0 to 1.4, which are released
beside it and still rebuild from the same checkout.

The RTL change is ``lp/rtl.patch``, which make applies after release 1.1's and release
1.4's patches to a copy under ``build/lp/src`` (``make lp-src``). ``make lp-build``
builds the layout, the views and the spare report under ``build/lp``. The release is
signed off with ``signoff/coua_eqa_lp.toml`` against
``signoff/coua_eqa_lp.limits.toml``, which holds the release's limits and adds a goal
on the power of the workload.

The macro view charges 1.345 pJ on each edge of ``wclk`` and ``rclk``, whether or not
the macro writes or reads. In release 1.4 both clocks run free, and the ten macros'
clock pins take about 51 mW (see Power targets) of the 88.9 mW that sign-off measured
on the workload at TT (run 030). Most of these edges do no work, because capture and
correlation never overlap and a stopped engine uses neither port.

Clock gates
~~~~~~~~~~~

Each ``snapshot_ram`` contains two clock gates (``clock_gate``, an ``ICGx1``), one in
front of each macro clock pin, 20 in all. The enable of each gate is the register
output that also drives the macro enable pin that it serves.

.. list-table::
   :header-rows: 1

   * - Gate, in ``u_snapshot_mem.plane[P].u_ram`` (P 0 to 9)
     - Clock
     - Enable
     - Opens on
   * - ``u_write_gate``, drives ``wclk``
     - ``clk_rx``
     - ``u_capture.ram_write_enable``, launched on the falling edge, which drives
       ``wen_in``
     - the rising edges on which ``wen_in`` is 1, one for each row of a capture
   * - ``u_read_gate``, drives ``rclk``
     - ``clk_core``
     - ``u_row_reader.ram_ren``, launched on the rising edge, which drives ``ren_in``
     - the rising edges on which ``ren_in`` is 1, for correlation and for readback

A gate samples its enable while its clock is low and passes the next rising edge. The
write enable is launched half a ``clk_rx`` cycle before the edge that writes, and the
read enable a whole core cycle before the edge that reads. Each edge that the macro
uses therefore reaches it, and the gate adds no cycle. A reset of either domain clears
the enable register, and the gate stays closed from the next edge.

The macro must hold ``rdata_out`` on an edge on which ``ren_in`` is 0. With that
rule, an edge that the read gate removes and an edge without a read look the same to
the read data registers, and the gates change no value that the logic sees. The
simulation model (``sim/fakeregfile_128x64.sv``) loads ``rdata_out`` only when
``ren_in`` is 1. A testbench of the model alone checks it
(``make lp-ram-model-check``) with writes and reads, edges with ``ren_in`` low on a
gated and on a free-running clock, and an unknown read address while ``ren_in`` is
low.

The test enable of the gates is ``scan_en``, as for every clock gate of the block
except the ``clk_cfg`` divider's. In ``shift`` the gates are open, and the macros see
``scan_clk`` as in release 1.4.
``wen_in`` is still ``write_enable`` ANDed with the inverse of ``scan_en``, which keeps
scan shift from writing the array.

The gates leave the block's behaviour at the ports as it is in release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Correlation of one snapshot
     - 133 core cycles
     - 144 core cycles
   * - DSP cycle at the pins to snapshot write
     - 2 ``clk_rx`` edges
     - 3 ``clk_rx`` cycles
   * - Commit to the FFE port
     - 4 ``clk_rx`` edges after the bank copy, at most
     - 5 ``clk_rx`` cycles
   * - ``SNAPSHOT`` read to ``cfg_rvalid``
     - within 8 ``clk_cfg`` cycles
     - 

Ports, registers, reset behaviour and the outcomes of requests are those of
*Coua-EQA interface*, with ``IRQ_STATUS`` bit 2 as in release 1.4.

Clock structure
~~~~~~~~~~~~~~~

The base drives each macro clock pin from a ``BUFx12f`` of its own, because the pin
is 25 fF. A gate on the pin itself would take about 146 ps at SS with a 300 ps slew,
which puts ``clk_core`` insertion at about 381 ps, its skew at 121 ps and ``scan_clk``
insertion at 432 ps. The gate therefore goes ahead of that buffer. From the root
outward, each macro clock pin is reached through:

1. the domain's tree (``clk_rx`` for ``wclk``, ``clk_core`` for ``rclk``),
2. the pin's clock gate, placed in the pin channel beside the pin,
3. the pin's ``BUFx12f``, placed beside the gate,
4. the macro clock pin.

The gate then drives about 3 fF and adds about 30 ps at SS (15 ps at FF). In the base,
each pin's buffer is fed like the leaf of the nearest register on the ungated part of
its tree, so that the pin is clocked with the registers that write and read it. A
gated pin fed the same way would arrive about 30 ps after those registers. To avoid
that, the gate takes its clock from a tree net nearer the root, chosen so that the pin
still arrives with them. Where that can't be done, the offset is carried into the
checks under Limits at risk.

The clock tree stage takes a clock gate that drives a macro pin alone off the tree
together with the pin, and hangs it again ahead of the pin's buffer after the trees
are built. The DSP port registers stay on ungated leaves, because their clock arrival
sets the DSP port budgets.

Limits at risk
~~~~~~~~~~~~~~

All limits of release 1.4 hold. The gates move the macro clock pins, and with them
the figures below. The base's figures are run 026's.

.. list-table::
   :header-rows: 1

   * - Limit
     - Base
     - Why the gates put it at risk
     - How it is met
   * - ``scan_clk`` insertion in ``shift``, 350 ps at SS
     - 338 ps (lowest 286 ps)
     - A macro pin that arrives a gate delay late can set a new longest path.
     - The longest path and each macro pin's arrival are measured with the gates
       before routing.
   * - Hold of read address and read enable at the macro, ``func`` and ``shift``,
       SS, TT and FF
     - ``ram_raddr`` and ``ram_ren`` have 73 ps clock to output at SS against the
       macro's 50 ps hold check
     - The 8 nets reach 80 macro pins. Every picosecond by which ``rclk`` arrives
       after their registers comes off the hold, and at 30 ps late hold fails by
       about 17 ps at SS before wire.
     - The ``rclk`` pins are balanced to the registers, or the 8 nets get hold cells
       ahead of their fanout, under ``clk_core`` and ``scan_clk``.
   * - Clock gating checks, setup at SS and hold at FF
     - none in the base
     - The read enable reaches ten gates over 176 um of macro column in one core
       cycle, and the write enable has half a ``clk_rx`` cycle, about 500 ps at SS
       after uncertainty and the gate's setup.
     - The checks are timed like any register input.
   * - Skew at most 80 ps and insertion at most 350 ps per domain, over registers
       and macro pins
     - ``clk_core`` skew 24.6 ps, insertion 260 ps
     - A pin 30 ps late takes ``clk_core`` skew to about 55 ps and insertion to
       about 290 ps.
     - The clock report measures both with the macro pins, before routing and on
       the final layout.
   * - Hold at TT in ``shift`` by the project's own script
     - +3.9 ps at the DSP input port registers
     - Any change of the ``scan_clk`` tree moves the thinnest hold of the block.
     - The margin must not get thinner, and the run record gives the reason where
       it does.

A later ``rclk`` also delays the read data, which comes off the setup of the read
registers (about 500 ps of slack). Write data and write address are launched on the
falling edge of ``clk_rx``, so a later ``wclk`` adds to their setup and takes from
their hold, and both have about half a cycle.

The repair stages of this layout read the port budgets of each corner as sign-off
does. A session that loads all scenes at once counts them from a reference register
picked once per mode, which differed from the single-corner reading by up to 14.1 ps
of hold (run 034).

Checks on the gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate stuck open (for example with its test enable tied to 1) changes no value at any
port, because the macro still writes only with ``wen_in`` and reads only with
``ren_in``. The testbench can't see it. An assertion that compares the gate's enable
with the macro's enable pin can never fire, because both are the same register output.
The power goal hides it as well, because a read gate stuck open costs only about
1.7 mW (see Power targets) and two of them still pass 66 mW. Two checks of the
project's own therefore look at the gated clock itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement
     - Where it runs
   * - Gated clock checker, bound to each ``snapshot_ram``
       (``tb/snapshot_gate_checks.sv``)
     - On each rising edge of the ungated clock, the gated clock rises when the
       macro's enable pin (``wen_in`` or ``ren_in``) is 1 and stays low otherwise.
       With ``scan_en`` high it follows the ungated clock. The checker reports the
       edges that it checked and fails when it checked none.
     - The project's benches of the release, and a mutation check of the
       gates' lines, as for release 1.4's new lines.
   * - Gate activity check
     - In the power run's activity on the final netlist, each of the 20 gates has as
       many rising edges at its output as rising edges of its ungated clock with its
       macro's enable pin high. A missing gate, a differing count or an activity file
       that can't be read fails.
     - The final netlist with its parasitics.

Each check must be seen to fail on a planted fault that ties one gate open. The locked
testbench stays as it is, and the checker is a separate file bound into it.

Power targets
~~~~~~~~~~~~~

Sign-off's ``power_mw`` on the locked workload at TT, the whole run with all clocks at
their periods, must be at most 66 mW. With the engine stopped after reset and the DSP
port streaming, the power measured by the project's own script on a window of a locked
bench run must be at most half of release 1.4's, measured the same way. The figures
below are estimates, because the macro view has one typical corner and the 2.0 mW per
macro is a planning figure.

A free-running macro clock costs two edges of 1.345 pJ in each cycle, 2.69 pJ. At
830.08 MHz that is 2.69 pJ x 830.08 MHz = 2.23 mW per macro for ``wclk``, and at
1.0625 GHz it is 2.69 pJ x 1.0625 GHz = 2.86 mW per macro for ``rclk``. The ten
macros' clock pins take 10 x (2.23 + 2.86) mW = 50.9 mW in release 1.4. With the fixed
2.0 mW per macro of the limits (20.0 mW) and about 1.6 mW on the data pins, that gives
the 72.5 mW of SRAM power that sign-off measured on the base (run 027). The logic
takes the other 16.4 mW of release 1.4's 88.9 mW (run 030).

A gated pin costs its clock's figure times its duty, the share of edges on which its
enable is high. At a write duty dw and a read duty dr, the ten macros' clock pins take
10 x (2.23 dw + 2.86 dr) mW. The workload is estimated at dw = 0.52 and dr = 0.41,
which gives 10 x (1.16 + 1.17) mW = 23.3 mW. The workload power then falls to
88.9 - 50.9 + 23.3 = 61.3 mW, and the 4.7 mW under the goal covers the power of the
gates themselves and the error of the duty estimate. A write gate stuck open adds
2.23 x (1 - dw) = 1.1 mW, and a read gate 2.86 x (1 - dr) = 1.7 mW.

With the engine stopped, neither port is used. In release 1.4 the macros then take
50.9 + 20.0 = 70.9 mW, about 36 W over the switch's 512 lanes. In release 1.5 no edge
reaches a macro and they take the fixed 20.0 mW. With L the power of the stopped
logic, the target 20.0 + L <= (70.9 + L) / 2 holds for L up to 30.9 mW, against about
16 mW for the logic on the workload. Leakage is negligible at TT, so the release
changes no threshold.

Measured on release 1.4's final layout (run 035), sign-off's 88.9 mW on the workload
splits into 72.5 mW in the macros (52.5 mW of clock and data pins and the fixed
20.0 mW), 3.5 mW in the clock tree, 8.3 mW sequential and 4.7 mW combinational. By unit,
the CTLE statistics take 4.1 mW, the correlator 2.9 mW, the row reader 2.6 mW and the
capture unit 1.7 mW. Over the whole workload run each macro writes on 39.4% of the
``clk_rx`` edges (2,176 of 5,523) and reads on 30.8% of the ``clk_core`` edges (2,176
of 7,058). These duties are lower than the per-iteration figures above, because the
run begins and ends idle, so the gated workload is estimated at about 55.6 mW before
the gates' own power. The DSP port registers and their 33 clock leaves take 1.36 mW on
the workload (1.5%) and 1.37 mW in the idle window of release 1.5 (5%), which is too
little to justify gating them in this release.

The idle power is measured by ``make idle-power`` (``scripts/idle_power.py`` and
``scripts/idle_power.tcl``) on the window of the locked workload run between the first
DSP cycle of channel data and the write of ``CTRL`` that starts adaptation (389.1 to
408.5 ns). There the engine is stopped after reset and the DSP port streams. Release
1.4 takes 78.5 mW in that window, so the target for release 1.5 is at most 39.3 mW.
