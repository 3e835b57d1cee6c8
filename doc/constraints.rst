Timing constraints
==================

Coua-EQA is timed in two modes. In the functional mode (``constraints/func.sdc``)
the DSP port runs on ``clk_rx``, the correlation engine on ``clk_core`` and the
AXI4-Lite slave on ``clk_cfg``, the divided core clock. In the scan shift mode
(``constraints/shift.sdc``) one clock, ``scan_clk``, reaches every flop through
the root clock muxes. Both files are in picoseconds and femtofarads, the units of
the ASAP7 libraries, and both are read unchanged by synthesis, by the layout flow
and by sign-off.

Clocks
------

================  ============  ==================================================
Clock             Period (ps)   Derivation
================  ============  ==================================================
``clk_rx``        1204.4        53.125 GBd / 64 = 830.08 MHz is 1204.7 ps. The line
                                may run 200 ppm fast, which gives 1204.46 ps, and
                                the period is rounded down.
``clk_core``      941.1         1.0625 GHz is 941.18 ps, rounded down.
``clk_cfg``       1882.2        Two core periods. It is created on the ``GCLK`` pin
                                of the divider's clock gate with edges 1, 2 and 5 of
                                ``clk_core``, so it is high for half a core period
                                and rises with every other core edge.
``scan_clk``      10000         100 MHz from the tester, shift mode only.
================  ============  ==================================================

``clk_cfg`` is named on the leaf pin of the clock gate
(``u_divider.u_gate.u_icg/GCLK``), never on the wrapper's module pin, because
sign-off reads the layout flat. ``clk_core`` and ``clk_cfg`` are timed against
each other as ordinary synchronous clocks in both directions.

Uncertainty and variation
-------------------------

The setup uncertainty is 36 ps on ``clk_rx``, 30 ps on ``clk_core``, 55 ps on
``clk_cfg`` and 100 ps on ``scan_clk``, about 3% of each functional period and
1% of the scan period. The hold uncertainty is 10 ps on every clock. Cell and net
delays are derated by 5% early and late. The snapshot SRAM has only a typical
Liberty view, so its cell delays are derated by 10% each way, and every SRAM
timing figure must be read as an estimate.

Port budgets
------------

Each port delay counts from the mean clock arrival at the port registers. Before
the clock tree is built, ``at_mean_arrival`` gives only the clock. Once the tree
is built, it also names a reference register whose arrival is nearest the mean.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
     - Share of the period
   * - ``dsp_sample``, ``dsp_decision``, ``dsp_error`` (in)
     - ``clk_rx``
     - 785
     - 20
     - 65%
   * - ``dsp_coef``, ``dsp_coef_commit`` (out)
     - ``clk_rx``
     - 785
     - -15
     - 65%
   * - ``afe_ctle_peak``, ``cfg_phase`` (out)
     - ``clk_core``
     - 470
     - 0
     - 50%
   * - AXI4-Lite inputs and outputs, ``cfg_irq``
     - ``clk_cfg``
     - 847
     - 0
     - 45%
   * - ``scan_in``, ``scan_en`` (in), ``scan_out`` (out)
     - ``scan_clk``
     - 4000
     - 0
     - 40%

The 785 ps DSP budget is 65.2% of the ``clk_rx`` period, and the -15 ps minimum
output delay is the hold time of the FFE's shadow registers. In shift mode the
functional ports reach flops that ``scan_clk`` clocks, so they are timed against
``scan_clk`` at the same 40%.

Case analysis
-------------

==============  ==========  ==========
Port            ``func``    ``shift``
==============  ==========  ==========
``test_mode``   0           1
``scan_en``     0           1
==============  ==========  ==========

Crossings
---------

``clk_rx`` is asynchronous to ``clk_core`` and ``clk_cfg``. Every crossing path
is bounded on its own by ``set_max_delay -ignore_clock_latency`` and has its hold
check removed by ``set_false_path -hold``. No exception covers a whole clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Bound (ps)
   * - commit request
     - ``u_tap_update.commit_request``
     - ``u_coef_port.u_request_sync.meta``
     - 300
   * - commit bank, 360 bits
     - ``u_tap_update.commit_bank``
     - ``clk_rx`` port registers
     - 941.1
   * - arm request
     - ``u_adapt_ctrl.arm``
     - ``u_capture.u_arm_sync.meta``
     - 941.1
   * - capture settings
     - ``u_adapt_ctrl.holdoff``, ``u_adapt_ctrl.trigger_mode``
     - ``u_capture.holdoff_count``, ``u_capture.software_trigger``
     - 941.1
   * - software trigger
     - ``u_cfg_regs.trigger_level``
     - ``u_capture.u_trigger_sync.meta``
     - 941.1
   * - capture done
     - ``u_capture.done``
     - ``u_adapt_ctrl.u_done_sync.meta``
     - 941.1
   * - rx reset released
     - ``u_rx_reset_sync.rst_n``
     - ``u_adapt_ctrl.u_rx_ready_sync.meta``
     - 941.1
   * - commit acknowledge
     - ``u_coef_port.commit_ack``
     - ``u_tap_update.u_ack_sync.meta``
     - 941.1
   * - ``rx_rst_n``, ``core_rst_n``
     - port
     - reset synchronizers
     - 941.1

One core period is shorter than the period of either receiving clock, so a value
that crosses reaches its synchronizer within one cycle of the receiving clock, and
the latencies counted in the specification hold. The held data (commit bank and
capture settings) is launched together with its request and is loaded on the
third ``clk_rx`` edge after the request at the earliest, after two synchronizer
stages and the load enable. It therefore has at least two ``clk_rx`` periods
(2408.8 ps) to settle, against its bound of 941.1 ps.

The commit request has the tighter bound of 300 ps because it sets the commit
latency. Counting one edge lost to metastability, the port registers load on the
fourth ``clk_rx`` edge after the bank copy, so the latency is at most
0.3 + 4 x 1.2044 = 5.12 ns, within the limit of five ``clk_rx`` periods (6.02 ns).

Checking the constraints
------------------------

You can hold a netlist or a placed DEF to these constraints with
``signoff run signoff/coua_eqa.toml --early FILE``, which checks the budgets,
uncertainties, derates, drivers, loads and exceptions in both modes. A crossing
that lost its bound shows up in synthesis as a path between ``clk_rx`` and a core
clock with a required time near zero, in ``build/synth/lanesN/clocks.txt``.

Hand-off constraints
--------------------

Chip integration times the block with constraints that stand alone, because its
timer can't read ``/opt/signoff/sdc.tcl``, the sign-off file that the committed
files source for ``at_mean_arrival``.
``make handoff-sdc`` writes them from the committed files and the routed layout
in ``build/final`` (database and SPEF), one file per mode:

=====================================  ============================
File                                   Made from
=====================================  ============================
``build/handoff/func.sdc``             ``constraints/func.sdc``
``build/handoff/shift.sdc``            ``constraints/shift.sdc``
=====================================  ============================

Each file begins with a line that names the generator and its inputs. The
``source`` of that file is left out, and every ``at_mean_arrival`` is replaced by
the clock and the register clock pin that it picks, so each budget reads
``-clock CLOCK -reference_pin [get_pins {PIN}]`` with the full pin name. Every
other line is kept as committed, with its comment. The rule reads whatever
``build/final`` holds and never starts the layout, so run ``make final`` first.

The reference is the register nearest the mean arrival of the clock's rising edge,
midway between early and late, at one corner. Sign-off times one corner per
session, so that register can differ between SS, TT and FF. Where it does, each
budget of that clock becomes a ``switch`` on the Tcl variable ``timing_corner``,
with one line per corner. You must set ``timing_corner`` to ``SS``, ``TT`` or
``FF`` before you read such a file, or it stops with an error. Note that no single
register can stand in for the three, however close its arrival. The common path
pessimism removed on a port path depends on where the reference branches off the
tree, and a register within 0.5 ps of the right arrival moved the slack of the
``clk_core`` outputs by 8 ps.

The references are those that ``at_mean_arrival`` picks in the place-and-route tool, and
the check below holds the files to that reading. Its version for OpenROAD
also counts the falling-edge registers into the mean, so on the same layout it can
pick other registers, and port paths then read a few picoseconds apart (up to
2.9 ps at SS in ``func``).

Clock gates held open in ``shift``
----------------------------------

OpenSTA passes no rising edge through an integrated clock gate whose ``SE`` or
``ENA`` input is held at 1. The Liberty model of the ASAP7 gate (``ICGx*``) then
selects a conditional ``CLK`` to ``GCLK`` arc, which is falling only, and switches
the plain arc off. In ``shift`` the case analysis on ``scan_en`` holds ``SE`` of all
11 gates at 1, so in a plain OpenSTA session the registers behind them get no clock.
Their port paths go untimed, and so does every budget that counts from one of them,
without an error. The place-and-route tool passes the edge and shows neither.

The generator therefore looks for every clock gate that carries a clock and has an
input held at 1 in the mode, and writes ``set_case_analysis 0`` on that input after
the committed case analysis, with the reason in a comment. The gate then takes its
plain arc, the only one with a rising edge, and the registers behind it are clocked
as in silicon. The other enable input must be left free, because with both inputs
constant the arc stays conditional, and the generator stops with an error if it is
not. The committed ``shift.sdc`` keeps ``SE`` at 1, and ``func.sdc`` holds no gate,
so its hand-off file gets no such lines.

With ``SE`` at 0 the setup and hold checks on ``ENA`` use the gate's tables for
``SE`` low instead of its default ones. They are not cut by a false path, because
OpenSTA times the default checks with ``SE`` at 1 as well, so the release adds no
check. On the release layout the smallest ``ENA`` hold slack in ``shift`` at SS is
169 ps either way, far above the 21 ps worst hold slack of ``scan_clk``.

Checking the hand-off constraints
---------------------------------

``make check-handoff-sdc`` times the routed netlist and its SPEF once with the
committed file and once with the hand-off file, in a fresh session for each mode
and corner (SS, TT and FF, four sessions at a time). Each session collects the
worst setup and hold slack of every path group, of every capture clock, of every
pair of launch and capture clocks, and of the paths from the inputs and to the
outputs of each clock. The check prints both sets side by side and fails on a
difference over 1 ps, on a figure that only one set has, and on any warning or
error while a file is read.

The place-and-route tool passes the held gates, so this comparison can't see a
port path that OpenSTA leaves untimed. ``scripts/check_handoff_ports.tcl``
therefore reads each hand-off file in a plain OpenSTA session as well, with only
the netlist, the SPEF and the file, and sorts every port path into one of four
classes, once for setup and once for hold. A port path is a pair of an input and a register or
macro pin that it reaches, or of a register or macro and an output that it
reaches.

=================  ============================================================
Class              Meaning
=================  ============================================================
``timed``          the pair has a path with a check
``false``          a ``set_false_path`` of the file covers the pair
``unclocked``      the register gets no active clock edge in OpenSTA, so no
                   port budget can time it
``unconstrained``  anything else, for example a budget that counts from a pin
                   without an arrival, or a port with no budget
=================  ============================================================

Any unclocked or unconstrained port path fails the check, and the first pair of
each port bus is printed with its class. On the release layout the counts are the
same at SS, TT and FF:

======  =====  =======  ======  =========  =============
Mode    Check  Timed    False   Unclocked  Unconstrained
======  =====  =======  ======  =========  =============
func    setup  4436     0       0          0
func    hold   4416     20      0          0
shift   setup  4436     0       0          0
shift   hold   4432     4       0          0
======  =====  =======  ======  =========  =============

Without the release of the held gates, the port paths of the registers behind
them go unclocked in ``shift``. They are the AXI4-Lite inputs and outputs, the
coefficient outputs, four ``scan_in`` chain heads and five ``scan_out`` chain
tails. At SS and TT the reference of ``scan_clk`` is such a register too, so every
other budget of ``shift`` is left unconstrained as well.

To check a copy, for example one from which you deleted a budget, give its folder
in ``HANDOFF_SDC_DIR`` and a scratch folder for the logs in ``HANDOFF_SDC_CHECK_DIR``::

    make check-handoff-sdc HANDOFF_SDC_DIR=/tmp/dropped HANDOFF_SDC_CHECK_DIR=/tmp/dropped/check

To write and check the files of another layout, name its database, netlist and
SPEF, and give it its own folders so that the release's files stay as they are::

    make handoff-sdc check-handoff-sdc \
        HANDOFF_SDC_DB=build/eco/clamp_count/final/coua_eqa.odb \
        HANDOFF_SDC_NETLIST=build/eco/clamp_count/final/coua_eqa.v \
        HANDOFF_SDC_SPEF=build/eco/clamp_count/final/coua_eqa.spef \
        HANDOFF_DIR=build/eco/clamp_count/handoff HANDOFF_SDC_WORK=build/eco/clamp_count/handoff_sdc

Two planted faults show that the check fails:

==========================================  ==================================================
Patch in ``tests/faults/``                  Result
==========================================  ==================================================
``handoff_sdc_drop_budget.patch``           drops the minimum input delay of the DSP inputs,
                                            so the hold figure of the inputs to ``clk_rx`` is
                                            missing and 640 hold port paths are unconstrained
                                            in each mode and corner
``handoff_sdc_unconstrained.patch``         leaves the held gates of ``shift`` as they are,
                                            so 3778 setup and 3778 hold port paths are
                                            unclocked at FF, and at SS and TT 4019 of each
                                            are unconstrained and 413 unclocked
==========================================  ==================================================
