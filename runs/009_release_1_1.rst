Run 017: release 1.1
====================

Run 017 cloned commit ``4717f96`` into an empty folder beside the locked limits and ran
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``. That builds
release 1.0 from its frozen RTL and scripts and signs it off with the release bars,
runs the project's own checks on it, then builds the CLAMP_COUNT ECO on that database
and signs release 1.1 off with the release bars as well, followed by the own checks on
the ECO layout.

Release 1.0
-----------

The flow rebuilt release 1.0 bit for bit: the final DEF has the same checksum as the
one signed off in run 013, and the closure ECO again reported ``0 cells added, 0 cells
resized, 0 cells moved``. Sign-off judged the record against run 012's figures and
planted six faults, among them the new ``handoff_sdc_unconstrained``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       6 of 6 items passed, 782 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS coua_eqa: 32 passed; not applicable: antenna, levels
   own-checks: PASS

Release 1.1
-----------

In run 017 the ECO stage rebuilt the patch exactly as in run 016 (235 gates copied,
258 cells added, 174 removed, four rounds of the wire check) and its proof passed on
all 21,488 points, but the stage then failed, because ``tee`` could not open the
proof's log in a folder that only the development tree had. Commit ``e7b3717`` makes
the folder. Run 018 pulled that commit into the same checkout and ran ``make
eco-clamp-count-signoff ECO_SIGNOFF_FLAGS=--release``. Make found every stage up to
the proof up to date by content, so the layout signed off is run 017's, and its DEF
has the same checksum as run 016's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       3 of 3 items passed, 548 s
           scan_input_swapped: the command exited with 2 and printed 'chains do not shift'
           clamp_count_pinned_taps: caught by bench:run/test=lms,ctle,seed=5: lms_deadzone:
             CLAMP_COUNT: 0x0038 read 0x00000004, expected 0x00000002
           handoff_sdc_unconstrained: the command exited with 2 and printed 'check_handoff_ports: FAIL shift'
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS coua_eqa_clamp_count: 32 passed; not applicable: antenna, levels
   eco-checks: PASS

The record was judged against run 016's rows, nothing was open, and every goal was met
(258 cells added, 174 removed, 0 moved, 1,163 nets rerouted). The own checks on the ECO
layout passed: floorplan and scan targets, clocks in both modes at SS, TT and FF, TT
hold (+11.9 ps), hold buffers (2,823, 2.56%), views, models (largest difference
0.90 ps), hand-off constraints (every port path timed in both modes at every corner),
the scan shift through the eight chains and the reset simulation on RTL and netlist.

Note that run 018 continued run 017's checkout after a one-line change to the make
include, so release 1.1's sign-off was not repeated from a fresh clone of
``e7b3717``.

Slack by mode and corner
------------------------

Sign-off's worst slack of each scene, release 1.0 from run 017 (equal to run 013) and
release 1.1 from run 016:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - ``func`` SS
     - +63.2 ps
     - +61.1 ps
     - +20.7 ps
     - +20.7 ps
   * - ``func`` TT
     - +194.6 ps
     - +194.6 ps
     - +11.5 ps
     - +11.5 ps
   * - ``func`` FF
     - +220.4 ps
     - +220.4 ps
     - +5.8 ps
     - +5.9 ps
   * - ``shift`` SS
     - +805.7 ps
     - +804.7 ps
     - +20.7 ps
     - +20.7 ps
   * - ``shift`` TT
     - +831.4 ps
     - +831.2 ps
     - +11.5 ps
     - +11.5 ps
   * - ``shift`` FF
     - +846.0 ps
     - +846.0 ps
     - +5.8 ps
     - +5.9 ps

The worst ``func`` setup path at SS is the same in both releases,
``u_ctle_stats.level_delay_sum[0]`` to ``level_sum[19]``, whose cells the patch does not
touch.

Where the 2.1 ps went
---------------------

The path was traced afterwards on the two layouts with ``scripts/compare_paths.tcl``
and ``scripts/compare_paths.py``, once on each layout's own extraction and once on
sign-off's SS extraction of run 017 and run 018. The second gave +62.71 ps and
+60.60 ps, the 2.11 ps that sign-off reported. The path runs through the same pins in
both releases, none of its nets has new wires or loads, and the 12 new flops hang on
other clock leaves (``clknet_leaf_25``, ``34``, ``36``, ``49`` and ``50`` of
``clk_core``).

Replacing the parasitics of groups of nets in one layout with the other's split the
loss (the same split came out in both directions):

.. list-table::
   :header-rows: 1

   * - Cause
     - Slack change, sign-off extraction
   * - ``level_sum[0]`` to ``[5]`` outputs rewired by the ECO to the new read gates
     - -1.55 ps
   * - coupling from rerouted neighbours on the path's data nets
     - -0.67 ps
   * - coupling on the launch and capture clock nets
     - +0.11 ps
   * - total
     - -2.11 ps

The ECO moved the loads of the ``level_sum[0..5]`` QN nets (``_000233_`` to
``_000238_``) from read gates beside the flops to new gates 6 to 10 um away. Those nets
grew from 0.02 to 0.69 fF to 1.04 to 2.31 fF, and their rise slews by 15 to 28 ps.
They are side inputs of the carry chain of the worst path (for example
``_051981_/A`` and ``_051989_/B``), and a full adder's output slew follows its worst
input arc, so carry stages ``_051977_`` to ``_051997_`` became slower although the
path's own arcs did not change. How the 1.55 ps divides among the six nets was
inferred from where they enter the chain, not tried net by net, and the 0.46 ps
between these sessions' absolute slack and sign-off's was not examined.

Bench checks on the patched RTL
-------------------------------

The locked bench with its bound range checks was run afterwards on release 1.1's
patched RTL and patched bench (``make eco-clamp-count-bench-checks``,
``eco-clamp-count-bench-ones``, now part of ``make eco-clamp-count-checks``, and
``make eco-clamp-count-bench-wrap``). All twelve runs of the design file, the three runs
from all ones and random values, and the ``ITERATIONS`` wrap run (19 min 54 s) passed.
A copy of the RTL with the tap walk taken to 36 set off ``a_tap_index_bound`` and made
each target fail. The other four range assertions were not seen to fire on 1.1.
