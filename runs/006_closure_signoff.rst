Runs 010 to 012: whole sign-off at the fixed outline
=====================================================

Each run cloned the repository into an empty folder beside the locked limits and ran
``make signoff``, which synthesizes, lays out, runs the closure ECO, writes the views
and the hand-off folder, runs the whole sign-off and then the project's own checks.
The locked limits now hold the die area (18,790 to 18,791 um2) and the snapshot
correlation time (at most 144 core cycles) as goals.

Run 010 (commit ``039ca38``, the flow of run 009 with both hold-buffer fixes) passed
every check but two:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   FAIL  record       19 of 20 items passed
           fail cell_area_um2: 7682.7, recorded as 7861.5 (within 157)

The ECO had changed nothing, so its start and its result were the same file, which
the frozen check refuses. The check now starts from the routed layout before fill
(commit ``2658da0``), so fill and the ECO are what it judges. The record failed
because the fixes moved the cell area, and runs 011 and 012 renewed it.

Run 011 (commit ``2658da0``) also carried the RTL change that stops the tap walk at
the last tap. The new netlist routed with one hold miss in ``shift`` (-6.9 ps), and
the ECO closed it: 367 HB1xp67 cells added, 696 nets rerouted with no router
violation, hold +7.0 ps at FF after it. Sign-off passed (``SIGNOFF PASS coua_eqa: 31
passed; not applicable: antenna, levels, record``), and so did every own check. Its
clock report showed the insertion of ``scan_clk`` in ``shift`` at 342 ps at SS,
against the 350 ps limit. The layout showed why: timing repair had pulled the
``clk_core`` root mux from the east edge to x = 30 um in the pin channel, so scan_clk
reached the core tree late, and the balancing delayed the rx tree by four buffers to
match. The muxes are now locked beside their ports once legal (commit ``86d9a44``).
A trial that split scan_clk beside the core mux instead made the core tree later in
``shift`` (382 ps mean against 351), so the split stays midway.

Run 012 (commit ``86d9a44``) is the run of record, made with ``--record``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed
           bench_snapshot_cycles 133 (at most 144), die_area_um2 18791 (18790 to 18791)
   PASS  faults       4 of 4 items passed
           reset_bvalid_unknown, floorplan_die_moved, scan_input_swapped,
           handoff_sdc_drop_budget each made its check fail
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coua_eqa: 31 passed; not applicable: antenna, levels, record
   own-checks: PASS

The ECO found every scene within its margins and reported ``0 cells added, 0 cells
resized, 0 cells moved``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 012
   * - Setup slack, SS ``func``
     - +53.7 ps
     - +63.2 ps
   * - Hold slack, SS / TT / FF
     - +24.5 / +12.9 / +6.8 ps
     - +20.7 / +12.0 / +5.8 ps
   * - Hold buffers (share of cell area)
     - 4,516, 382.4 um2 (4.88%)
     - 2,830, 198.3 um2 (2.57%)
   * - of them at the DSP input port registers
     - 2,009
     - 1,305
   * - Insertion SS, ``clk_rx`` / ``clk_core`` / ``clk_cfg``
     - 239 / 258 / 240 ps
     - 272 / 259 / 244 ps
   * - Insertion of ``scan_clk`` in ``shift``, SS
     - 302 ps
     - 328 ps
   * - Skew SS, ``clk_rx`` / ``clk_core`` / ``clk_cfg`` / ``shift``
     - 33.5 / 24.1 / 4.1 / 33.5 ps
     - 36.7 / 26.1 / 9.5 / 40.9 ps
   * - Placed cells, cell area
     - 50,249, 7,861.5 um2
     - 49,481, 7,732.1 um2
   * - Synthesized cells
     - 42,441
     - 42,481
   * - Global-route overflow, router violations, DRC
     - 35, 0, 0
     - 11, 0, 0
   * - IR drop, VDD / VSS
     - 1.0%
     - 0.94% / 1.06%
   * - Power on the workload, TT
     - 89.5 mW
     - 88.8 mW (SRAMs 72.5 mW)
   * - Coverage, lines / branches
     - 98.5% / 97.2%
     - 98.5% / 97.3%
   * - Mutants, all / control
     - 100% / 85%
     - 100% / 85%

Insertion on ``clk_rx`` rose by 33 ps, because the rx tree is now balanced against a
core tree whose root stays at the east edge. Every insertion and skew stays well
inside its limit.

Hold buffers by endpoint group
------------------------------

``make hold-buffer-groups`` on run 012 (``doc/handoff/hold_buffer_groups.rst`` has the
whole report):

.. code-block:: text

   Endpoint group            Buffers  Area (um2)  Share (%)  func FF  func+shift FF  shift FF
   DSP input port registers  1305     102.63      1.33       1305     0              0
   capture write stage       0        0.00        0.00       0        0              0
   scan paths                253      15.02       0.19       0        237            16
   rest                      1272     80.64       1.05       181      484            607
   total                     2830     198.29      2.57       1486     721            623

Every buffer is set at FF. At the DSP input port registers, two HB cells a bit give
43 ps at FF, while the check after routing needs 6 ps on average there: clock 7 ps
after the mean, 14 ps of OCV between the reference's and the register's clock paths,
5.6 ps of hold time and 10 ps of uncertainty, against the 20 ps minimum input delay
and 11 ps of wire and driver. The repair at the clock tree, on estimated wires,
over-delivers. The minimum, the uncertainty and the budgets stay as they are.

Worst paths
-----------

Taken from a timing session on run 012's routed database and its extraction
(``report_checks -group_path_count 1``), in ps.

Setup at SS in ``func``, ``clk_core``, slack +59.7 (sign-off +63.2):

.. code-block:: text

   Startpoint: u_ctle_stats.level_delay_sum[0]$_DFF_P_
   Endpoint: u_ctle_stats.level_sum[19]$_DFF_P_
     264.2 ^ u_ctle_stats.level_delay_sum[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1065.9 v u_ctle_stats.level_sum[19]$_DFF_P_/D   data arrival
    1158.9 ^ u_ctle_stats.level_sum[19]$_DFF_P_/CLK
     -30.0 clock uncertainty, +13.8 reconvergence, -17.1 setup time
      59.7 slack (MET)

The level-mean accumulator of the CTLE statistics bounds it: a carry chain through 11
full adders and the sum logic after it, launched behind the pipeline's clock gate and
captured behind the accumulator's gate, whose clock arrives 46 ps earlier.

Setup at SS in ``func``, the other groups: ``clk_rx`` +156.2 (``dsp_sample[354]`` to
its port register, the 785 ps input budget), ``clk_cfg`` +148.6 (``cfg_awaddr[7]`` to
``u_cfg_regs.capture_holdoff[8]``, the 847 ps input budget and the address decode),
the commit request crossing +146.4 against its 300 ps bound, and the reset recovery
path into ``u_cfg_axi.output_enable`` +741.8.

Hold at FF, worst in each mode:

.. code-block:: text

   shift, scan_clk, slack +6.5:
   Startpoint: u_ctle_stats.quad_sum[139]$_DFF_P_
   Endpoint: u_ctle_stats.quad_count[93]$_DFF_P_ (SI)
     164.4 ^ quad_sum[139]/CLK via u_ctle_stats.u_pipeline_gate, leaf 34
     197.1 v quad_count[93]/SI   data arrival
     194.1 ^ quad_count[93]/CLK via u_ctle_stats.u_pipeline_gate, leaf 43
     +10.0 uncertainty, -19.9 reconvergence, +6.3 hold time
       6.5 slack (MET)

   func, clk_core, slack +6.5: the same scan neighbours, whose SI hold check also
   stands in func; clk_rx +7.3 (u_capture.port_planes[171] to [618], SI);
   clk_cfg +7.1 (u_cfg_axi.held_data[15] to [14], SI)

The worst hold paths of both modes are scan neighbours that share a clock gate but
sit on different leaves. A QN to SI connection with no logic and 30 ps of OCV on the
unshared leaves bound them, and the repair leaves them at its margin.

Not checked in these runs: the DRC deck ran on 40 of the die's 200 windows, and 19,846
markers of 16 rules that stock blocks also break were not judged, as sign-off does
for ASAP7. The faults planted only at a release (the shifted model arc) did not run.
