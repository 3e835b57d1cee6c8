Run 013: release 1.0
====================

Run 013 cloned commit ``a0fae5b`` into an empty folder beside the locked limits and
ran ``make signoff SIGNOFF_FLAGS=--release``. The release bars judge the record
against ``runs/signoff.csv`` as run 012 wrote it, allow nothing open, and plant the
faults that are kept for a release as well. The commit differs from run 012's only
in records, documents, the committed hold-buffer table and its generator's first
line, so the flow rebuilt the same layout: the ECO again reported ``0 cells added, 0
cells resized, 0 cells moved`` and every scene's slack equalled run 012's.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
           reset_bvalid_unknown: exited with 2 and printed 'core output unknown'
           floorplan_die_moved: exited with 2 and printed 'FAIL fixed outline'
           scan_input_swapped: exited with 2 and printed 'chains do not shift'
           model_arc_shift: exited with 2 and printed 'dsp_coef[5] min rise'
           handoff_sdc_drop_budget: exited with 2 and printed 'check-handoff-sdc: FAIL'
   PASS  record       20 of 20 items passed
           setup_slack_ns 0.063177, recorded as 0.063177
           hold_slack_ns 0.00578, recorded as 0.00578
           cell_area_um2 7732.1, recorded as 7732.1
   SIGNOFF PASS coua_eqa: 32 passed; not applicable: antenna, levels

Every own check passed (``own-checks: PASS``): floorplan and scan targets, clocks at
SS, TT and FF in both modes, TT hold (+12.0 ps), hold-buffer area (2.57%), SLVT share
(0.11%), utilization, views, the models against flat timing (8,976 arcs, largest
difference 0.91 ps), the hand-off constraints (39 figures a corner in ``func`` and 11
in ``shift``, all equal), the scan shift through all eight chains, the four-state
reset simulation on RTL and netlist, and the bench with its range assertions, also
from all ones and from a random start. ``make bench-wrap`` ran separately on the same
RTL and passed, stepping ``ITERATIONS`` through its wrap in 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 012
     - Run 013
   * - Setup slack, SS ``func``
     - +53.7 ps
     - +63.2 ps
     - +63.2 ps
   * - Hold slack, SS / FF
     - +24.5 / +6.8 ps
     - +20.7 / +5.8 ps
     - +20.7 / +5.8 ps
   * - Hold at TT (own script)
     - +12.9 ps
     - +12.0 ps
     - +12.0 ps
   * - Hold buffers (share of cell area)
     - 4.88%
     - 2.57%
     - 2.57%
   * - Insertion of ``scan_clk`` in ``shift``, SS
     - 302 ps
     - 328 ps
     - 328 ps
   * - Placed cells, cell area
     - 50,249, 7,861.5 um2
     - 49,481, 7,732.1 um2
     - 49,481, 7,732.1 um2
   * - IR drop, worst rail
     - 1.0%
     - 1.06%
     - 1.06%
   * - Die area
     - 18,790.8 um2
     - 18,790.8 um2
     - 18,790.8 um2

Not checked in this run: the DRC deck ran on 40 of the die's 200 windows, and the
markers of the 16 rules that stock blocks also break were not judged, as sign-off does
for ASAP7. ``make bench-wrap`` (``ITERATIONS`` through its wrap, about 15 minutes) is
not part of ``make signoff``, and ran on its own as stated above.
