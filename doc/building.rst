Building and testing
====================

Coua-EQA is built from its RTL to the hand-off views by make, and every target writes
into ``build/``.

Tools
-----

You need the installed ``signoff`` command (the project's sign-off), the four design
tools named in `tools/README.rst <../tools/README.rst>`__, OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the ASAP7 platform under ``$FLOW_HOME``. Make ``build/`` a link
to a scratch folder if you want the products outside the checkout.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``
     - synthesis at SS (``build/synth/lanes64/``)
   * - ``make place``
     - floorplan, power grid, scan, placement and placed timing
   * - ``make final``
     - clock trees, routing, fill, the closure ECO, final DEF, netlist, SPEF, GDS and pictures
   * - ``make eco``
     - the closure ECO alone, with its report (``build/final/reports/eco.rpt``)
   * - ``make views``
     - LEF, timing models and the hand-off folder ``build/handoff``
   * - ``make equiv``
     - equivalence of the last netlist with the RTL
   * - ``make own-checks``
     - the project's own checks on the final layout
   * - ``make view-only VIEW=FF``
     - one view (``SS``, ``FF`` or ``abstract``) written again from the final database as it stands
   * - ``make check-views-only``
     - the views check on the views as they stand, rebuilding nothing
   * - ``make check-scene-mix``
     - each mode and corner timed alone and all together; fails when paths between registers differ
   * - ``make ci``
     - the test command: what CI runs (see below)
   * - ``make eco-clamp-count``
     - release 1.1: the CLAMP_COUNT ECO on the release 1.0 database, with its report
   * - ``make eco-clamp-count-views``
     - release 1.1's hand-off folder ``build/eco/clamp_count/handoff``
   * - ``make eco-clamp-count-signoff``
     - release 1.1's sign-off and the project's own checks on its layout
   * - ``make grade-1g25-build``
     - the 1.25 GHz grade: synthesis, layout and hand-off folder ``build/grade_1g25/handoff``
   * - ``make grade-1g25-<target>``
     - any target above on the grade, for example ``grade-1g25-place`` or ``grade-1g25-views``
   * - ``make grade-1g25-signoff``
     - the grade's sign-off and the project's own checks on its layout
   * - ``make spare-build``
     - the production base: synthesis, layout with spare cells, spare report and hand-off folder ``build/spare/handoff``
   * - ``make spare-<target>``
     - any target above on the base, for example ``spare-place`` or ``spare-views``
   * - ``make lp-build``
     - release 1.5, the low-power configuration: its patched sources, synthesis, layout with the macro clock gates and spare cells, spare report and hand-off folder ``build/lp/handoff``
   * - ``make lp-<target>``
     - any target above on release 1.5's layout, for example ``lp-place`` or ``lp-gated-pins-cts``
   * - ``make lp-checks``
     - release 1.5's own checks: every check of the base, the gated pins, the gate checker in the benches and its planted fault, the gates' mutants, the macro model's read hold, the gate activity and the idle power
   * - ``make lp-signoff``
     - release 1.5's sign-off, then its own checks
   * - ``make spare-report``
     - the spare report on every stage and the final DEF, and the picture of the spare groups
   * - ``make spare-signoff``
     - the base's sign-off and the project's own checks on its layout
   * - ``make eco-clamp-irq-map``
     - release 1.4: the spare map and the setup budget before routing (``build/eco/clamp_irq/map/``)
   * - ``make eco-clamp-irq``
     - release 1.4: routing in metal, final database, GDS and proof
   * - ``make eco-clamp-irq-views``
     - release 1.4's hand-off folder ``build/eco/clamp_irq/handoff``
   * - ``make irq-<target>``
     - any target above on release 1.4's layout, for example ``irq-check-layout``
   * - ``make eco-clamp-irq-signoff``
     - release 1.4's sign-off and the project's own checks on its layout
   * - ``make signoff``
     - the whole flow from a clean build: release 1.0, release 1.1, the grade, the base and release 1.4, each signed off and checked (``SIGNOFF_DESIGNS`` names fewer: ``1.0 1.1 1g25 spare irq``)

Continuous integration
----------------------

``make ci`` is the test command, and ``.ci/run`` runs it from a fresh clone with an empty
``HOME``. What it runs of each design:

.. list-table::
   :header-rows: 1

   * - Design
     - In CI
   * - Release 1.0
     - model tests; ``signoff --only lock,design,bench,mutants,coverage``; synthesis and placement with a gate on unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies; equivalence of the placed netlist; ``signoff --early`` on the placed DEF; floorplan and scan check
   * - Release 1.1
     - the ECO's patches applied, the patched model's tests, ``signoff --only lock,design,bench``
   * - Grade 1.25 GHz
     - ``signoff --only lock,design,bench`` at 0.8 ns; synthesis and placement with the floorplan and scan check
   * - Production base
     - synthesis, spare insertion and placement with the supply gate, the floorplan and scan check (8 chains, spare flops left out) and the spare report through placement
   * - Release 1.4
     - the fix's patches applied on release 1.1's, the patched model's tests, ``signoff --only lock,design,bench``; the mapping step is left out, because its recipe taps nets of the base's final layout, which CI does not build
   * - Release 1.5
     - the gates' patch applied on release 1.4's, the patched model's tests, ``signoff --only lock,design,bench``; its layout, own checks and mutants run in ``make lp-signoff`` and ``make signoff``, outside CI

CI ends with a count of passed and failed checks. These are the times of ``.ci/run``
from a fresh clone with an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Checks passed / failed
     - Beside
   * - ``1b06cf2``
     - 619 s
     - 8 / 0
     - nothing else running
   * - ``81b6eed``
     - 992 s
     - 12 / 0
     - the builds of a release run
   * - ``b66cf47``
     - 979 s
     - 13 / 0
     - the builds of a release run
   * - ``12c4470``, release 1.4's release commit
     - 966 s
     - 13 / 0
     - run 031's builds and sign-offs on a new machine
   * - ``e5cc2bc``, which adds run 031's record
     - 888 s
     - 13 / 0
     - nothing else running
   * - ``341aa1b``, which adds runs 033 and 034
     - 931 s
     - 13 / 0
     - nothing else running
   * - ``7dc16d9``, release 1.5 signed off with the record
     - 874 s
     - 14 / 0
     - the builds and sign-off of a fresh clone's release 1.5 run
   * - ``7b3a22b``, release 1.5's release commit
     - 485 s
     - 14 / 0
     - nothing else running, on run 039's machine

A whole ``make signoff`` builds release 1.0, the grade, the base and release 1.5 two at a
time, then signs off the six designs one at a time, with the ECOs of releases 1.1 and
1.4 built during release 1.0's sign-off and each design's own checks during the next
sign-off.
Each sign-off takes 20 to 40 minutes, about 20 in run 039, whose whole run took 2 h 17 min.
