Run 009: hold buffers, the ECO stage and the fixed outline
===========================================================

Run 009 is a set of rebuilds from the placed database of run 008's flow, each in a
build folder of its own (``make BUILD=... final``), made to find what sets the hold
buffers and to try the closure ECO before either went into the flow. The outline
was fixed at run 008's values first (commit ``4a41f2b``), and the floorplan stage
then wrote the same geometry, macro slots and pins, so the placed database did not
change.

Where the hold buffers come from
--------------------------------

``make hold-buffer-groups`` on a rebuild of run 008's flow sorted its 4,516 hold
buffers (382.4 um2, 4.88% of the cell area) by endpoint group and by the scene whose
check sets each one. Every buffer was set at FF. The 2,009 in front of the DSP input
port registers (about three per bit, a BUFx2, BUFx2, BUFx4 chain of 38 ps at FF) were
all set in ``shift``, and 1,367 more sat on scan paths.

The hold check of a DSP port register, at FF in ``shift``, adds up to about 20 ps
beyond the 20 ps minimum input delay:

.. code-block:: text

   port register clock after the mean     +8.9 ps
   OCV on both clock paths, no CRPR      +16.6 ps   (reference and capture branch apart)
   library hold time                      +5.6 ps
   hold uncertainty                      +10.0 ps
   minimum input delay and driver        -20.8 ps

The budget counts from a reference register, and the reference and the port
register share only the root of the tree, so the 5% derate applies to both whole
clock paths with no reconvergence credit. That term is set by the constraints and
the derate, which stay. Two causes were in the flow's hands:

- The dont-use pattern ``*xp*`` also barred the HB delay cells, so hold repair built
  its delays from plain buffers. An HB4xp67 gives about twice the delay of a BUFx4 of
  the same width.
- Scan neighbours were ordered by location alone, so consecutive flops usually sat
  behind different clock gates. None of the 1,096 buffered scan neighbour pairs
  shared a clock leaf, and each shift hold check paid OCV on two unshared branches.

Both were fixed at their cause: the delay cells are freed during hold repair alone
(commit ``126a538``), and each scan group is ordered by the driver of its clock
(the clock gate, or the root for ungated flops) before location (commit ``039ca38``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 flow
     - HB cells freed
     - and scan order by gate
   * - Hold buffers after the clock tree
     - 3,741
     - 2,367
     - 1,104
   * - Hold buffers, routed
     - 4,516
     - 3,476
     - 2,193
   * - of them at the DSP input port registers
     - 2,009
     - 1,091
     - 714
   * - of them on scan paths
     - 1,367
     - 1,418
     - 290
   * - Hold-buffer area, share of cell area
     - 382.4 um2, 4.88%
     - 241.0 um2, 3.11%
     - 160.1 um2, 2.09%
   * - Setup / hold at global route (flow)
     - +43.0 / -5.7 ps
     - +44.1 / -12.3 ps
     - +43.2 / -5.8 ps
   * - Setup / hold after detailed route (flow)
     - +50.4 / +6.8 ps
     - +53.0 / +6.5 ps
     - +48.2 / +7.7 ps
   * - Global-route overflow, gcell edges
     - 35
     - 43
     - 22
   * - Placed cells, cell area
     - 50,249, 7,861.5 um2
     - 50,095, 7,784.8 um2
     - 48,750, 7,682.7 um2

With the scan order, the DSP port buffers are set in ``func`` rather than ``shift``,
and the rest of the scan-path buffers nearly vanish. The chains still pass the
floorplan and scan check (8 chains of 1,221 to 1,222 flops, 2 lockup latches).

The ECO stage
-------------

``flow/eco.tcl`` was first run on run 008's finished layout with its margins at zero.
Every scene met its margins and no slew or capacitance failed, so it wrote the final
files unchanged and reported ``0 cells added, 0 cells resized, 0 cells moved``. To
show the repair path, it was run once more on a copy with a hold margin of 12 ps:

.. code-block:: text

   eco: before: func_ff   setup   224.6 ps, hold     6.8 ps
   eco: rerouting 2616 nets
   eco: 0 router violations after the ECO route
   eco: 1308 cells added, 0 cells resized, 0 cells moved
   eco: after:  func_ff   setup   224.6 ps, hold    12.0 ps
   eco: after:  func_ss   setup    50.4 ps, hold    33.0 ps

Routed cells were locked, so only the new buffers were placed, and the incremental
route left no violation. That trial ran before the delay cells were freed, so its
buffers are BUFx2.

Not checked in run 009: sign-off did not run on any of these rebuilds. Run 010 is the
whole sign-off of the flow with both fixes.
