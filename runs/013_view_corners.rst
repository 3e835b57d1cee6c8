Runs 033 and 034: timing views and scenes with several corners
===============================================================

Sign-off's guide to closing (``signoff help closing``) says to write a partition's
timing view for each corner in a run of its own, because with several corners loaded
the fast view gets the slow delays and hides hold misses at the top. ``flow/views.tcl``
has loaded one corner in each view session since the first hand-off views, and its
comment gives the same reason. These two runs show that the project's checks catch a
view written the other way, and measure whether the flow's repair sessions, which load
both modes at SS, TT and FF together, see in each scene what a session of that scene
alone sees.

Both ran in the checkout of run 031 (a fresh clone of release 1.4's commit ``12c4470``,
moved forward to each run's commit by ``git``), on the layouts that run 031 built and
signed off, with nothing rebuilt.

What a view with two corners carries
------------------------------------

Before the fault was written, ``flow/views.tcl`` was run by hand, in copies that load
two corners (not committed), to write the FF model of the base's final database from
run 031, and the project's views check (``scripts/check_views.py``) read each result
beside the released SS model:

.. list-table::
   :header-rows: 1

   * - Cells loaded in the FF session
     - FF model
     - Views check
   * - FF alone (the flow)
     - equal to the released FF model, byte for byte
     - PASS
   * - SS, then FF
     - FF's delays; nominal 0.63 V and 100 C under the name ``PVT_0P77V_0C``
     - FAIL: FF Liberty is not at ``PVT_0P77V_0C``
   * - FF, then SS
     - FF's conditions; the SS clock to output, ``dsp_coef`` 343.5 to 432.6 ps, as in the SS model
     - FAIL: ``dsp_coef`` clock to output is not faster at FF on 360 bits

The second case is the one that the guide describes: the model names the fast corner
and carries the slow clock to output, so a timer at the top would see hold slack that
is not there. In these two sessions the model writer took the delays from the cells
read last and the nominal conditions from the library read first.

Run 033: the planted view fault
-------------------------------

Commit ``56fffcd`` adds the fault ``views_corner_mix`` to ``signoff/coua_eqa.toml``:
``tests/faults/views_corner_mix.patch`` makes ``flow/views.tcl`` load the SS cells after
the view's own corner, ``make view-only VIEW=FF`` writes the FF model again from the
final database as it stands, and ``make check-views-only`` checks the views as they
stand, so the fault needs no rebuilt layout. ``signoff run signoff/coua_eqa.toml --only
faults`` (release 1.0's layout) gave::

   PASS  faults       5 of 5 items passed, 667 s
           note: 2 faults are planted only at a release
   views_corner_mix: the command exited with 2 and printed 'clock to output is not faster at FF'

In the planted copy the FF model carried ``dsp_coef`` clock to output of 335.1 to
409.7 ps, equal to the SS model's; without the patch the check passed with 195.8 to
229.9 ps at FF.

Run 034: each scene alone and all scenes together
-------------------------------------------------

``make check-scene-mix`` (``scripts/scene_mix.tcl`` and ``scripts/scene_mix.py``,
commit ``778c215``) reads the final database and SPEF in seven sessions: one for each
mode and corner alone, and one that defines all six scenes, as the clock-tree, routing
and ECO stages do before their repairs. For every scene, capture clock and delay it
writes the worst slack of three classes of paths: between registers, from inputs and to
outputs. Between registers, where only the cells' corner enters, the shared session
must agree within 0.01 ps; the port paths are listed and not judged, because their
budgets count from a reference register that the constraints' mean-arrival procedure
picks when they are read, once per mode in a shared session and once per corner in a
session of one scene. ``make check-scene-mix-planted`` makes one FF hold figure between
registers 2 ps worse in the shared table and the check fails on it alone (release 1.0
and the base).

.. list-table:: Run 034, worst differences between the shared session and the sessions of one scene
   :header-rows: 1

   * - Layout (run 031)
     - Between registers, setup and hold (24 figures)
     - Port figures that differ (of 48)
     - Largest port difference, setup / hold
   * - Release 1.0
     - 0.0000 ps
     - 14
     - 15.16 / 13.68 ps
   * - Release 1.1
     - 0.0000 ps
     - 14
     - 15.29 / 14.08 ps
   * - Grade 1.25 GHz
     - 0.0000 ps
     - 15
     - 18.49 / 7.77 ps
   * - Production base
     - 0.0000 ps
     - 6
     - 8.07 / 8.32 ps
   * - Release 1.4
     - 0.0000 ps
     - 6
     - 8.04 / 8.30 ps

Release 1.0, the grade and the base ran through their make targets (``make
check-scene-mix``, ``make grade-1g25-check-scene-mix``, ``make spare-check-scene-mix``)
and release 1.4 through ``make irq-check-scene-mix``; release 1.1 ran by hand with
its ECO's final and analysis folders given to ``make check-scene-mix``, since it has no
such pattern target. Each took 43 to 58 s with two threads a session.

So the repair sessions time the cells of each scene at that scene's corner: the trap
of the view sessions does not reach them. Their port budgets do differ. For
``afe_ctle_peak[3]`` at SS in release 1.0 the shared session counts the output budget
from ``u_ctle_stats.group_sum[38]`` (clock at 1157.09 ps), a session of SS alone from
``u_row_reader.row_data[290]`` (1172.25 ps), so setup is 15.2 ps lower and hold 12.2 ps
higher in the shared session. Every hold figure of run 034 in which the shared session
is the more optimistic by more than 0.01 ps, which a repair could leave unfixed:

.. list-table::
   :header-rows: 1

   * - Layout
     - Scene and paths
     - Hold alone / together (ps)
   * - Release 1.0
     - ``func`` SS, ``clk_core`` outputs
     - +82.45 / +94.69
   * - Release 1.0
     - ``func`` TT, ``clk_core`` outputs
     - +59.06 / +64.28
   * - Release 1.0
     - ``func`` FF, ``clk_core`` outputs
     - +44.23 / +45.38
   * - Release 1.0
     - ``shift`` TT, ``scan_clk`` outputs
     - +22.85 / +35.38
   * - Release 1.0
     - ``shift`` FF, ``scan_clk`` outputs
     - +14.02 / +23.77
   * - Release 1.1
     - ``func`` SS, ``clk_core`` outputs
     - +82.96 / +95.37
   * - Release 1.1
     - ``func`` TT, ``clk_core`` outputs
     - +59.58 / +64.80
   * - Release 1.1
     - ``func`` FF, ``clk_core`` outputs
     - +44.66 / +45.80
   * - Release 1.1
     - ``shift`` TT, ``scan_clk`` outputs
     - +22.36 / +35.31
   * - Release 1.1
     - ``shift`` FF, ``scan_clk`` outputs
     - +17.34 / +23.71
   * - Grade 1.25 GHz
     - ``func`` SS, ``clk_core`` outputs
     - +88.39 / +93.53
   * - Grade 1.25 GHz
     - ``func`` TT, ``clk_core`` outputs
     - +56.77 / +64.54
   * - Grade 1.25 GHz
     - ``shift`` SS, ``scan_clk`` inputs
     - +7.93 / +8.77
   * - Grade 1.25 GHz
     - ``shift`` TT, ``scan_clk`` inputs
     - +2.59 / +7.33
   * - Grade 1.25 GHz
     - ``shift`` FF, ``scan_clk`` inputs
     - +8.38 / +8.58
   * - Production base
     - ``func`` SS, ``clk_core`` outputs
     - +122.13 / +130.45
   * - Production base
     - ``func`` FF, ``clk_core`` outputs
     - +58.61 / +65.10
   * - Release 1.4
     - ``func`` SS, ``clk_core`` outputs
     - +122.13 / +130.43
   * - Release 1.4
     - ``func`` FF, ``clk_core`` outputs
     - +58.61 / +65.10

The grade's scan inputs are the only ones of these within 10 ps of the limit. At TT in
``shift`` a session of TT alone reads +2.59 ps there (the project's TT check gives the
grade +2.6 ps in ``shift``) and the shared session +7.33 ps on the same final layout, above the grade's 3 ps hold margin, so a repair that saw the
latter had no reason to add delay. That is a likely cause, not found before, of the
grade's thin TT hold in ``shift``; the repair sessions' own figures, on their own
parasitics, were not read again. The worst input hold of ``clk_rx``, the DSP ports,
whose budgets are the tightest, agrees in every scene of every layout. Sign-off's
reading of the budgets is right at every corner, as its guide says, the project's own
timing checks read the constraints in a session of one corner, and every layout passes
both. The flow's stages are left as they are, because changing them would change the
released layouts; a later layout could read each scene's constraints with that scene's
arrivals before repair. From the commit that adds this record, ``make own-checks`` and
the own checks of the other four designs run ``check-scene-mix`` too.
