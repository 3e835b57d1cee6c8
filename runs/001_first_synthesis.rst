Run 001: first synthesis and the choice of LANES
================================================

The whole RTL was synthesized at SS with LVT cells and SLVT allowed, once with
``LANES`` = 64 and once with 32 (``make synth LANES=64`` and ``LANES=32`` at commit
``9374fd3``). Registers are kept, so the counts include every pipeline register.

.. list-table::
   :header-rows: 1

   * - LANES
     - Instances
     - Cell area (um2)
     - SLVT share
     - Worst slack clk_core / clk_rx / clk_cfg (ps)
   * - 64
     - 40,658
     - 6,013
     - 1.6%
     - -69 / +162 / -14
   * - 32
     - 29,824
     - 4,429
     - 1.5%
     - -32 / +162 / +50

The count at 64 lies nearest 50,000 instances, and scan, the clock trees and repair
add about a fifth, so ``LANES`` stays 64. A snapshot is then correlated in 133 core
cycles from the first row read.

The synthesis-level misses on ``clk_core`` came from unbuffered high fanout (the
``ctle_stats`` multiplier control with a fanout of 81, the sequencer state into the
register file) and from the ripple sums of the CTLE energies. The fanout is left to
placement repair; run 002 shows which path remained.
