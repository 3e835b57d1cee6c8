Runs 007 and 008: whole sign-off of a clean rebuild
===================================================

Both runs cloned the repository into an empty folder beside the locked limits and ran
``make signoff``, which synthesizes, lays out, writes the views, runs the whole
sign-off (``signoff run signoff/coua_eqa.toml -j 8``) and then the project's own
checks. The RTL is that of commit ``701d9df`` in both.

Run 007 (commit ``19eca75``) rebuilt everything in about 12 minutes and routed clean.
Sign-off took 30 minutes and failed three checks, every other one passing:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail latch: 2 latches not listed under [[allow]]: scan_lockup_1_0, scan_lockup_7_0
           fail unread_input: cfg_wdata[28], cfg_wdata[29], cfg_wdata[30], cfg_wdata[31]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 387 crossings with no [[crossing]] entry
   FAIL  record       (no runs/signoff.csv yet)

The two lockup latches and the four data bits that no register has are now listed
with their reasons, and each crossing with its scheme (commit ``d3863cc``): the
handshakes and the trigger and reset-state levels into synchronizers, the commit bank
and the capture settings as data qualified by a synchronized request, and the two
resets. The shift constraints of run 007 already gave the DSP inputs their 20 ps
minimum, which cut the hold buffers from 4,839 (run 006) to 4,516, 4.88% of the cell
area.

Running CI on run 007's placement showed eight chain-head scan inputs unconstrained in
the placement gate, because ``scan_in`` had a bound but no arrival in ``func``. It now
starts on ``clk_core``, and the gate passes.

Run 008 (commit ``eb0c174``) repeated the rebuild with ``--record``, which wrote
``runs/signoff.csv``. Every check passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS coua_eqa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
   * - Setup slack, SS ``func``
     - +43.8 ps
     - +53.7 ps
   * - Hold slack, worst corner
     - +6.7 ps
     - +6.8 ps (FF), +12.9 ps at TT (own script)
   * - Hold buffers
     - 4,839, 5.39%
     - 4,516, 4.88%
   * - Placed cells
     - 48,889
     - 50,249
   * - Router violations, DRC
     - 0, not run
     - 0, 0

The project's own checks all passed on run 008 (``make own-checks``). Not checked:
the DRC deck ran on 40 of the die's 200 windows, and 19,575 markers of 16 rules that
stock blocks also break were not judged, as sign-off does for ASAP7.
