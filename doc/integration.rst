Integration notes
=================

Coua-EQA is delivered as one hardened partition, ``coua_eqa``, that abuts the lane's
receive DSP on its west edge. This note lists what you receive and what you must
provide when you place it in the receive lane.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - File
   * - Routed database and DEF
     - ``make final``
     - ``build/final/coua_eqa.odb``, ``build/final/coua_eqa.def``
   * - GDS
     - ``make final``
     - ``build/final/coua_eqa.gds``
   * - Netlist and SPEF
     - ``make final``
     - ``build/final/coua_eqa.v``, ``build/final/coua_eqa.spef``
   * - LEF abstract
     - ``make views``
     - ``build/views/coua_eqa.lef``
   * - Timing models, SS and FF
     - ``make views``
     - ``build/views/coua_eqa_SS.lib``, ``build/views/coua_eqa_FF.lib``
   * - Constraints by mode
     - committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Pin order
     - ``make floorplan``
     - ``build/floorplan/pin_order.csv``
   * - Hold-buffer area by clock pair
     - ``make check-hold-buffers``
     - ``build/final/reports/hold_buffers.rpt``

The SRAM views are the kit's ``fakeregfile_128x64`` abstract and typical Liberty. Every
figure that rests on them (SRAM access and setup, macro power) is an estimate, and
the timing models carry the SRAM's 10% derate.

Each timing model is written from its own session with one corner loaded, from an SDC
without the ``set_driving_cell`` lines, so the fast model carries the fast clock to
output and no driving cell delay is counted twice at the top.

Clocks and resets
-----------------

Drive ``clk_rx`` from the DSP's divided recovered clock into the pin at the middle of
the west edge, and ``clk_core`` from the core PLL into the pin at the middle of the
east edge. ``clk_cfg`` is made inside the block and is not an output. Clock your AXI
master from ``clk_core`` through a clock gate whose enable is ``cfg_phase``, with no
register between them, so that it runs on the ``clk_cfg`` edges. The port budgets
count from the mean clock arrival at the block's port registers, so the top must
balance its own registers against the block's insertion delays (given per domain in
the latest run record in ``runs/``).

``rx_rst_n`` and ``core_rst_n`` may be asserted and released at any time, in either
order. ``doc/interface.rst`` states what each reset does alone.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. For scan shift, set both to
1 and clock ``scan_clk`` at up to 100 MHz. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. Every scan flop has an inverting output, so a chain inverts the data
once per flop; the chain list with each flop's position comes from the layout flow
(``build/place/scan_chains.txt``). Scan capture is not a signed-off mode.

Power
-----

The supply pins are the M7 straps, ``VDD`` and ``VSS``. The static drop within the block
must stay within 3% of the supply on each rail, so the top's own drop budget is what
remains of its total after this share.
