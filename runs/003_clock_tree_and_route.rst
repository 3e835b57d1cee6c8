Runs 003 to 006: clock trees and routing
========================================

These runs took the placed netlist of run 002, with the RTL fixes of commits
``7733fa3`` and ``701d9df``, through the clock trees and routing (``make cts``, ``make
global-route``, ``make route``, ``make final``, flow of commit ``15b4c45``).

Run 003 repaired hold against a phantom -330 ps. The shift constraints had been read
before the shift scenes existed, so the scan port delays counted from an ideal clock,
and hold repair stopped at its buffer limit with -103 ps left and setup at -124 ps.
Defining the scenes by mode and corner before reading either SDC (``flow/corners.tcl``)
gave run 004: +54 ps setup, +5 ps hold, 5,403 hold buffers.

Run 005 routed with 1,737 violations, 1,717 of them at x = 33.26 um, the pin edge of
macro column B. An M5 track lies over those M4 pins, and the router dropped vias from
it onto neighbouring pins. Column A's pins have no M5 track over them. Blocking V4 and
M5 over each macro's pin strip took the same global route to no violations.

Run 006 is the first clean layout. Two SRAM clock pins had been hung on a gated leaf
in run 005, which would have stopped their reads; the search now keeps to ungated
leaves. The 25 fF SRAM clock pins had also raised the clock-pin slew at TT to 87 ps
against 60; each SRAM clock pin now has its own buffer. Sign-off's timing groups on
run 006 (``signoff run ... --only slack,electrical,clocks``):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   setup_slack_ns 0.0438, hold_slack_ns 0.0067

.. list-table::
   :header-rows: 1

   * - Figure (run 006, own checks)
     - Value
     - Limit
   * - Insertion, clk_rx / clk_core / clk_cfg at SS
     - 176-210 / 215-245 / 221-225 ps
     - 350 / 350 / 420 ps
   * - Skew, clk_rx / clk_core / clk_cfg at SS
     - 34 / 30 / 4.5 ps
     - 80 ps
   * - Skew over all flops in shift, SS / TT / FF
     - 48 / 36 / 29 ps
     - 80 ps
   * - TT hold, func and shift
     - +12.6 ps
     - 0
   * - Hold buffers
     - 394.3 um2, 5.39% (rx to rx 4.19%)
     - 8%
   * - SLVT share
     - 0.38%
     - 25%
   * - Utilization with taps and macros
     - 59.3%
     -

About 2,650 of the 4,839 hold buffers sat in front of the DSP input port flops, most
of them for the shift constraints, which timed the DSP inputs with a zero minimum
against ``scan_clk``. The DSP keeps its 20 ps minimum in shift, so the shift
constraints now use it (commit ``19eca75``); the next run shows the effect.

Not checked on run 006: equivalence of the routed netlist (the checker's synthesis
hints no longer match once the clock nets are split, and it ended undecided), the
whole sign-off, and a rebuild from a clean checkout. Run 006 was built with make told
to keep the placed files of an earlier run, so it is not reproducible as it stands.
