Run 002: first placement
========================

The netlist of run 001 at ``LANES`` = 64 was placed on the first floorplan (``make
place`` at commit ``9374fd3``): die 94.23 um by 188.46 um, 54.0% utilization with scan
flops, 56.3% after placement, two macro columns at a pitch of 34.56 um. Timing at SS
in ``func`` with 5% OCV and the specified uncertainties:

.. code-block:: text

   clock          wns_ns     tns_ns   failing
   clk_rx          0.240      0.000         0
   clk_core       -0.096     -0.098         2
   clk_cfg         0.243      0.000         0

The -96 ps path starts at the scan lockup latch ``scan_lockup_1_0`` (clocked by
``clk_rx``) and ends at the SI pin of ``u_tap_update.commit_bank[6]``. The SI pin
keeps its setup check in ``func`` although ``scan_en`` is 0, so the latch to SI path
is timed as a synchronous ``clk_rx`` to ``clk_core`` path. It is a crossing like any
other and needs the same bound (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``), added in the constraints after stitching.

The worst logic path, -2 ps, ran from ``u_ctle_stats.lf_group[35]`` to
``u_ctle_stats.lf_beat[12]``, a ripple of about twelve full adders that adds the
eight lane groups of one beat. The sum is now split over two pipeline stages
(commit ``7733fa3``), at one cycle more of ``stats_done`` latency.

Global routing of this placement left 12 tracks of overflow on 12 M6 edges, the
worst in the pin channel at mid-height (106%). It was not routed further.

Not checked in this run: hold, clock trees, routing, equivalence of the placed
netlist.
