Runs 014 to 016: the CLAMP_COUNT ECO
====================================

Release 1.1 adds ``CLAMP_COUNT`` as a functional ECO on release 1.0's final database
(``make eco-clamp-count``, ``signoff/coua_eqa_clamp_count.toml``). These runs took the
ECO stage from its first layout to a sign-off with the record written.

Patch size and targets
----------------------

The patched RTL synthesizes to 42,555 cells and 9,788 registers against the release's
42,491 and 9,776, so the patch adds exactly the 12 flops of the tally and the count.
The two netlists differ in structure at 3,727 register inputs, because synthesis
rebuilds the correlator, CTLE and bank logic slightly differently from one run to the
next. An ABC miter of both netlists, with registers, macros and ports as shared
inputs, proves 3,698 of them equal, which leaves 29 changed inputs: ``cfg_rdata[5:0]``,
``cfg_rresp[1]``, ``cfg_bresp[1]``, ``coef_index[5:0]``, ``coef_value[9:0]`` and
``peak_value[4:0]``. The last 22 change because the write decode now accepts
``0x0038`` (review finding E1).

The goals of the ECO's configuration were set from ``cones.rpt`` before the layout
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``cells_removed``
     - exactly 174
     - the gates that only the 29 replaced cones read, hold buffers included
   * - ``cells_added``
     - at most 287
     - 234 copied gates and 12 flops, plus one repair cell for each of the 41 new or
       changed register inputs
   * - ``cells_moved``
     - 0
     - every released cell is locked
   * - ``nets_rerouted``
     - at most 1,357
     - the 905 nets that the edit list connects or disconnects (246 new, 611
       released, 4 for each new flop), and one released net that the router may
       move for every two of them

One released gate later had to be copied instead of taken over (run 015 below), so
the patch copies 235 gates.

Run 014: names and a port
-------------------------

The first sign-off of the ECO layout failed in four places.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 43 of 57074 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_araddr[3]
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 9791 registers' next states differ from the synthesised netlist: u_cfg_axi.cfg_rdata[3]
   FAIL  gatesim      12 of 24 items passed

The 12 new flops were created with plain brackets in their names, while the released
names are stored escaped, so the DEF named them as bus bits and the 43 nets on their
pins lost their parasitics. The flops are now created with escaped names. A copied
gate sat directly on ``cfg_araddr[3]``, which the release reads only through an
inverter, so the stage now gives such a port a buffer of its own. The ``cfg_rdata[3]``
miss remained after both fixes.

Run 015: a rewired gate
-----------------------

Run 015 passed parasitics, electrical, slack and frozen, and failed equivalence on
``cfg_rdata[3]`` again. A miter of the patched netlist and the ECO layout found the
case in 0.01 s, and tracing it led to the released gate ``_049937_``: the patch took
over its output as ``NOT u_rx_ready_sync.q``, as the synthesized netlist has it, but
the release's repair had rewired its input to the inverter ``rebuffer1052``, so in
the layout the gate gives the register's value itself. The name was kept, and the
function at the name was not. Every released net that the patch takes over is now
proved equal to its synthesized original on a miter of the released netlist and the
layout: 368 of 369 were, and the one that was not is copied. A new stage,
``eco/prove_layout.py``, then proves all 21,488 register inputs and outputs of the
ECO layout equal to the patched netlist before sign-off. Run against the release's
netlist instead, it fails on exactly the 29 changed inputs.

Two findings of the development runs went into the stage as well. After the
incremental route, 9,554 nets that the patch had not touched had new wires, mostly
because the router redrew pin stubs on M1 and small patches. ``eco/keep_wires.py``
gives every such net its released wires back, unless the routing check then finds a
violation on it, and repeats until the check is clean: 984 nets keep new wires,
instead of 10,438. And copied gates are minimum size, so the patch missed setup by
122 ps at SS on the AXI write decode before repair. Repair on the patch alone,
sizing only, with released cells and nets marked dont-touch, brought it to +51.4 ps
on global routes.

Run 016: the record
-------------------

Run 016 ran ``make eco-clamp-count-signoff ECO_SIGNOFF_FLAGS=--record`` on the layout of
commit ``880e037`` and wrote the ECO's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coua_eqa_clamp_count: 31 passed; not applicable: antenna, levels, record
   figures: cells_added=258 cells_removed=174 cells_resized=0 cells_moved=0 nets_rerouted=1163

Every goal was met: 258 cells added (235 copied gates, 12 flops, one port buffer, one
buffer from repair of slew and 9 hold buffers, all on new nets), the 174 swept gates
removed, no released cell moved, and 1,163 nets rerouted by sign-off's count. The
stage's own list has 984 nets with new wires: 711 that the patch connects and 273
released neighbours that the routing check kept on their new wires. Sign-off also
counts nets whose fill or patch shapes changed.

The ECO report (``build/eco/clamp_count/final/reports/eco_clamp_count.rpt``) lists
every register with a changed cone, every copied and swept cell with its reason, every
flop with its clock leaf and scan neighbour, and every rerouted net with its reason.
Its summary:

.. code-block:: text

   registers added 12
   registers with a changed cone 29
   cells copied from the patched netlist 235
   nets of the patched netlist found in the released layout 371
   cells removed 174
   chain lengths 1221 to 1228 flops
   258 cells added, 174 removed, 0 resized, 0 moved
   patched:  func_ss   setup  -117.1 ps
   repaired: func_ss   setup    53.4 ps, hold    21.7 ps
   eco: every scene within its margins and no electrical violation, so no repair is run

The project's own checks on the ECO layout passed: clocks at SS, TT and FF in both
modes, TT hold (+11.9 ps), hold buffers (2,823, 2.56%), SLVT share (0.11%),
utilization (58.19%), views, models against flat timing (largest difference 0.90 ps
over 8,976 arcs), hand-off constraints (every port path of both modes timed at SS,
TT and FF), the scan shift through all eight chains (1,221 to 1,228 flops) and the
four-state reset simulation on the patched RTL and netlist. The floorplan check
first failed on placed utilization, because it counted the row fill of a finished
layout (95.5%); with fill left out it passes at 58.19%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 013)
     - Release 1.1 (run 016)
   * - Setup slack, SS ``func``
     - +63.2 ps
     - +61.1 ps
   * - Hold slack, SS / FF (sign-off)
     - +20.7 / +5.8 ps
     - +20.7 / +5.9 ps
   * - Hold slack, TT (own script)
     - +12.0 ps
     - +11.9 ps
   * - Placed cells, cell area
     - 49,481, 7,732.1 um2
     - 49,565, 7,744.5 um2
   * - Hold buffers
     - 2,830, 198.3 um2 (2.57%)
     - 2,823, 197.9 um2 (2.56%)
   * - Insertion SS, ``clk_rx`` / ``clk_core`` / ``clk_cfg`` / ``scan_clk``
     - 272 / 259 / 244 / 328 ps
     - 272 / 260 / 245 / 328 ps
   * - Skew SS, ``clk_rx`` / ``clk_core`` / ``clk_cfg`` / ``shift``
     - 36.7 / 26.1 / 9.5 / 40.9 ps
     - 36.7 / 26.3 / 9.5 / 40.8 ps
   * - IR drop, VDD / VSS
     - 0.94% / 1.06%
     - 0.94% / 1.06%
   * - Power on the workload, TT
     - 88.8 mW
     - 88.9 mW
   * - Coverage, lines / branches
     - 98.5% / 97.3%
     - 98.8% / 97.7%

Sixteen of the 2,830 hold buffers went with the swept cones, and the patch added 9 of
its own on new nets. The new flops hang on five ``clk_core`` leaves, at most four on
one, and the insertion and skew of ``clk_core`` moved by less than 1 ps.
