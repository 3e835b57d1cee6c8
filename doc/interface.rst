Coua-EQA interface
==================

Coua-EQA is seen by three neighbours: the lane's receive DSP on the west edge, the
analog front end on the north edge, and the switch's control processor through a
32-bit AXI4-Lite slave on the south edge. This document gives every port and register,
the effect of each reset, and the outcome wherever two requests meet on one address
or resource. It is written so that a testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period timed
     - Source and relation
   * - ``clk_rx``
     - 830.08 MHz
     - 1.2044 ns
     - DSP's divided recovered clock, asynchronous to ``clk_core``
   * - ``clk_core``
     - 1.0625 GHz
     - 0.9411 ns
     - switch core PLL
   * - ``clk_cfg``
     - 531.25 MHz
     - 1.8823 ns
     - made inside the block from ``clk_core`` by a clock gate, rises on every
       second ``clk_core`` rising edge
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - tester, used only while ``test_mode`` is 1

The 1.25 GHz speed grade (release 1.2, ``coua_eqa_1g25``) runs two of the clocks
faster. Apart from these clocks and the port budgets on them, given below the port
table, everything in this document holds for the grade. Counts of clock edges and
cycles stay the same counts, so on ``clk_core`` and ``clk_cfg`` they take less time.

.. list-table::
   :header-rows: 1

   * - Clock in the 1.25 GHz grade
     - Frequency
     - Period timed
   * - ``clk_core``
     - 1.25 GHz
     - 0.8 ns
   * - ``clk_cfg``
     - 625 MHz
     - 1.6 ns

Release 1.3, the production base, has release 1.1's clocks, ports and registers.
Release 1.4 adds only the interrupt source ``clamp_hit`` (see Interrupt), and
everything else in this document holds for both. Release 1.5 is release 1.4 with
lower power (see Release 1.5).

The AXI4-Lite ports are timed on ``clk_cfg``, which is not an output of the block.
``cfg_phase`` tells the integrator which ``clk_core`` edges are ``clk_cfg`` edges: it
is high exactly in the ``clk_core`` cycles that end on a ``clk_cfg`` rising edge. Use
it directly, without another register, as the enable of a clock gate on ``clk_core``
for the AXI master. The master is then clocked on the next ``clk_core`` edge, which
is a ``clk_cfg`` edge.

Both resets are active low and asserted asynchronously at the port. Inside the block
each passes a two-stage synchronizer and two more registers, so assertion and release
are both timed against the domain's clock. All counts below are of rising edges of the
domain's clock and may be one more when the port changes close to an edge. Each count
gives the edge on which the domain's internal reset changes. Registers take their
reset values on the next edge, and first load new values on the edge after the one on
which the logic leaves reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic enters reset
     - Logic leaves reset
     - Effect of this reset alone
   * - ``rx_rst_n``
     - on the 2nd ``clk_rx`` edge after the fall
     - on the 4th ``clk_rx`` edge after the rise
     - A capture in progress is abandoned and ``done`` falls. Nothing is written to
       the snapshot memory and the DSP inputs are ignored. ``dsp_coef`` is cleared to
       zero and ``dsp_coef_commit`` is held low. The core side sees
       ``STATUS.rx_in_reset`` and starts no capture or commit until it falls. An
       iteration that is waiting for a capture or a commit continues once the rx
       logic leaves reset, with a complete fresh capture or a complete commit.
   * - ``core_rst_n``
     - AXI ready and valid outputs and ``cfg_irq`` low at once; the ``clk_cfg``
       divider stops on the 2nd ``clk_core`` edge after the fall, the rest of the
       core logic enters reset on the same edge
     - the divider restarts on the 4th ``clk_core`` edge after the rise, the other
       ``clk_core`` and ``clk_cfg`` registers leave reset 4 ``clk_core`` cycles later,
       and the AXI outputs return on the ``clk_cfg`` edge after that, 10 or 11
       ``clk_core`` edges after the rise
     - Every register of the adaptation engine, the AXI slave and the register file
       returns to its reset value. An iteration in progress is abandoned. The rx side
       sees ``arm`` fall and abandons its capture. ``dsp_coef`` keeps the last
       committed set. A commit in flight either completes with the whole commit bank
       or does not happen, because the commit bank has no reset and does not change
       until the rx side has acknowledged.
   * - ``test_mode`` = 1
     - 
     - 
     - Both synchronized resets are forced inactive, and ``scan_clk`` clocks every
       register.

The ``clk_cfg`` registers see at least two ``clk_cfg`` edges while in reset, because
the divider restarts four core cycles before them. No AXI transfer completes on an
edge that resets the slave: the ready and valid outputs are forced low by a register
that the reset clears asynchronously and that is set only on the first ``clk_cfg``
edge after the slave's own reset has ended. A master that holds ``cfg_awvalid`` or
``cfg_arvalid`` high through a core reset sees the ready rise after that edge, and its
transfer is accepted on the next ``clk_cfg`` edge, against reset values.

Ports
-----

Every port register sits at its pin with no logic between the pin and the register.
Every input is driven by the equivalent of ``BUFx4_ASAP7_75t_L`` and every output
drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget max / min
     - Meaning
   * - ``clk_rx``
     - in
     - 1
     - 
     - west
     - 
     - DSP clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - west
     - 
     - rx reset, active low
   * - ``dsp_sample``
     - in
     - 448
     - ``clk_rx``
     - west
     - 785 / 20 ps
     - ``[7i+6:7i]`` is lane i's two's-complement sample (-64 to 63)
   * - ``dsp_decision``
     - in
     - 128
     - ``clk_rx``
     - west
     - 785 / 20 ps
     - ``[2i+1:2i]`` is lane i's PAM4 level, 0 to 3
   * - ``dsp_error``
     - in
     - 64
     - ``clk_rx``
     - west
     - 785 / 20 ps
     - ``[i]`` is 1 when lane i's equalized sample lies above its decided level
   * - ``dsp_coef``
     - out
     - 360
     - ``clk_rx``
     - west
     - 785 / -15 ps
     - ``[10k+9:10k]`` is FFE tap k, signed
   * - ``dsp_coef_commit``
     - out
     - 1
     - ``clk_rx``
     - west
     - 785 / -15 ps
     - high for one cycle in which the FFE loads all of ``dsp_coef``
   * - ``clk_core``
     - in
     - 1
     - 
     - east
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - 
     - core reset, active low
   * - ``afe_ctle_peak``
     - out
     - 5
     - ``clk_core``
     - north
     - 470 / 0 ps
     - CTLE peaking code, 0 to 31
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[15:0]``
     - 
     - 
     - ``clk_cfg``
     - south
     - 847 / 0 ps
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``
     - 
     - 
     - ``clk_cfg``
     - south
     - 847 / 0 ps
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``
     - 
     - 
     - ``clk_cfg``
     - south
     - 847 / 0 ps
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[15:0]``
     - 
     - 
     - ``clk_cfg``
     - south
     - 847 / 0 ps
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     - 
     - 
     - ``clk_cfg``
     - south
     - 847 / 0 ps
     - AXI4-Lite read data
   * - ``cfg_phase``
     - out
     - 1
     - ``clk_core``
     - south
     - 470 / 0 ps
     - high in the ``clk_core`` cycle that ends on a ``clk_cfg`` edge
   * - ``cfg_irq``
     - out
     - 1
     - ``clk_cfg``
     - south
     - 847 / 0 ps
     - interrupt, level, active high
   * - ``scan_clk``, ``test_mode``
     - in
     - 1 each
     - 
     - south
     - 
     - scan clock and test mode
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - ``scan_clk``
     - south
     - 4.0 ns / 0 (shift)
     - scan enable and chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south
     - 4.0 ns / 0 (shift)
     - chain outputs

In the 1.25 GHz grade the budgets on ``clk_core`` and ``clk_cfg`` keep their share of
the faster clocks. The DSP and scan budgets are unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget max / min, releases 1.0, 1.1 and 1.3 to 1.5
     - Budget max / min, 1.25 GHz grade
   * - ``afe_ctle_peak``, ``cfg_phase``
     - 470 / 0 ps
     - 400 / 0 ps
   * - AXI4-Lite ports, ``cfg_irq``
     - 847 / 0 ps
     - 720 / 0 ps

Lane i of a DSP cycle is symbol 64t + i, so lane 0 is the earliest symbol of the cycle.
In functional use ``test_mode`` and ``scan_en`` are 0. While ``test_mode`` is 1, ``clk_rx``
and ``clk_core`` are ignored and ``scan_clk`` clocks every register, the ``clk_cfg`` ones on each
of its rising edges because the divider's clock gate is then held open. With ``scan_en`` at 0 the
registers load their functional values, but the core takes a register command (``COMMAND``,
``COEF`` or ``CTLE_CTRL.peak``) only when it is accepted on a ``scan_clk`` edge after which
``cfg_phase`` is low, and drops it otherwise, although the write is answered OKAY.

DSP coefficient port
~~~~~~~~~~~~~~~~~~~~

``dsp_coef`` changes only in the cycle in which ``dsp_coef_commit`` is high, and it
then carries a complete set of 36 coefficients from one commit. ``dsp_coef_commit`` is
high for exactly one ``clk_rx`` cycle per commit. It rises on the fourth ``clk_rx`` edge
after the core copies the working bank into the commit bank at the latest, so a commit
reaches the FFE within 0.3 ns plus four ``clk_rx`` periods, inside the limit of five.
After ``rx_rst_n`` the port reads zero until the next commit.

AXI4-Lite slave
---------------

The slave takes one write and one read at a time, and a write and a read may be in
progress together. Write address and write data may arrive in either order or
together; the write takes effect on the ``clk_cfg`` edge on which the later of the two
is accepted, and ``cfg_bvalid`` is driven high from the next edge, so the master first
samples it on the second edge after acceptance. A register read drives ``cfg_rvalid``
high from the edge after ``cfg_arvalid`` is accepted, and a snapshot word within 8
``clk_cfg`` cycles. ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` are high whenever the slave can take that channel, also before a
valid arrives.

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). SLVERR is returned for an
address that is not word-aligned, an address outside the map, and the refused
accesses listed with each register. A refused write changes nothing. A read that
returns SLVERR has ``cfg_rdata`` = 0. ``cfg_wstrb`` selects the bytes written in
read-write registers. In ``COMMAND``, ``TRIGGER`` and ``IRQ_STATUS`` a bit acts only
if its byte is strobed.

When a read and a write are accepted on the same ``clk_cfg`` edge, the read returns
the value from before the write. Reads of reserved bits return 0. From release 1.4
on, reserved bits must be written 0. Earlier releases ignore them, but a release can
give a reserved bit a function, as release 1.4 does with bit 2 of ``IRQ_ENABLE`` (see
Interrupt). A write to a read-only register or to a ``SNAPSHOT`` address returns OKAY
and changes nothing.

Register commands (``COMMAND``, ``COEF`` and ``CTLE_CTRL.peak`` writes) reach the
core logic on the first ``clk_core`` edge after the accepting ``clk_cfg`` edge, and
the engine leaves idle only on such edges.

Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x45514131``
     - block identifier
   * - ``0x0004``
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``, [1] ``hold``
   * - ``0x0008``
     - ``COMMAND``
     - WO, reads 0
     - 
     - [0] ``start``, [1] ``commit``
   * - ``0x000C``
     - ``STATUS``
     - RO
     - ``0x00000008`` then ``0x00000000`` once the rx side is out of reset
     - [0] ``busy``, [1] ``snapshot_valid``, [2] ``readback_ready``, [3]
       ``rx_in_reset``, [6:4] ``state``
   * - ``0x0010``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``iteration_done``, [1] ``commit_done``, [2] ``clamp_hit`` (release 1.4 on)
   * - ``0x0014``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] one enable for each ``IRQ_STATUS`` bit ([2] from release 1.4)
   * - ``0x0018``
     - ``ITERATIONS``
     - RO
     - 0
     - [15:0] completed iterations, wraps
   * - ``0x001C``
     - ``CORR_CYCLES``
     - RO
     - 0
     - [15:0] core cycles of the last completed correlation (133 at ``LANES`` 64),
       updated in state 2 when the totals are valid
   * - ``0x0020``
     - ``CAPTURE``
     - RW
     - 0
     - [15:0] ``holdoff`` in ``clk_rx`` cycles, [16] ``trigger_mode`` (0 at once, 1
       software trigger)
   * - ``0x0024``
     - ``TRIGGER``
     - RW
     - 0
     - [0] ``level``
   * - ``0x0028``
     - ``UPDATE``
     - RW
     - ``0x01FF0000``
     - [5:0] ``step``, [13:8] ``leak``, [24:16] ``clamp``
   * - ``0x002C``
     - ``DEADZONE``
     - RW
     - 0
     - [13:0] ``deadzone``
   * - ``0x0030``
     - ``CTLE_TARGET``
     - RW
     - ``0x00000100``
     - [11:0] ``target``, [27:16] ``hysteresis``, both in units of 1/256
   * - ``0x0034``
     - ``CTLE_CTRL``
     - RW
     - ``0x00001000``
     - [0] ``ctle_enable``, [12:8] ``peak`` (reads the code on ``afe_ctle_peak``)
   * - ``0x0038``
     - ``CLAMP_COUNT``
     - RO
     - 0
     - [5:0] adapted taps that the clamp limited in the last update (release 1.1 on)
   * - ``0x0040``
     - ``HF_ENERGY``
     - RO
     - 0
     - [19:0] high-frequency energy of the last snapshot
   * - ``0x0044``
     - ``LF_ENERGY``
     - RO
     - 0
     - [19:0] low-frequency energy of the last snapshot
   * - ``0x0050`` + 4d
     - ``LEVEL_SUM[d]``
     - RO
     - 0
     - signed sum of the samples decided to level d (0 to 3), 20 bits, sign-extended
   * - ``0x0060`` + 4d
     - ``LEVEL_COUNT[d]``
     - RO
     - 0
     - [13:0] number of symbols decided to level d
   * - ``0x0100`` + 4k
     - ``COEF[k]``
     - RW
     - 0
     - [9:0] working-bank tap k (0 to 35), signed, sign-extended on read
   * - ``0x0200`` + 4k
     - ``CORR[k]``
     - RO
     - 0
     - C[k] of the last snapshot, 15 bits signed, sign-extended
   * - ``0x8000`` + 0x400 p + 8 r + 4 h
     - ``SNAPSHOT``
     - RO
     - 
     - half h (0 low, 1 high) of row r (0 to 127) of bit plane p (0 to 9)

The ``state`` field reads 0 idle, 1 waiting for a capture, 2 correlating, 3 updating,
4 committing. State 2 ends when the CTLE statistics are also complete, 27 core cycles
after the correlation that ``CORR_CYCLES`` counts, so it lasts 160 core cycles (289 at
``LANES`` 32).

``snapshot_valid`` is 1 while the snapshot memory holds a complete capture. It rises
when the engine enters state 2 and falls when the next capture is armed or on a core
reset. An rx reset leaves it unchanged.

``CLAMP_COUNT`` exists from release 1.1. Release 1.0 answers SLVERR at ``0x0038``, so
firmware that serves both reads it once while ``STATUS.busy`` is 0: OKAY means release
1.1 or later. The register counts the 34 adapted taps (every tap but 3 and 4) whose
value after the step and the leak lay outside -``clamp`` to +``clamp`` before the clamp
was applied, with ``clamp`` the iteration's shadowed copy of ``UPDATE.clamp``. A value
equal to +``clamp`` or -``clamp`` is not counted. For example, with ``clamp`` 100, taps
at 101, -101 and 100 after the leak give a count of 2.

The count is written once in each iteration, on the ``clk_core`` edge on which the last
tap's update completes, one edge before ``STATUS.state`` moves from 3 to 4. The engine
is busy then and stays busy through the commit, so a read that returns OKAY always
returns the count of one complete update, or 0 if no update has completed since the
core reset. Check ``ITERATIONS`` or ``IRQ_STATUS.iteration_done`` to tell the two
apart. ``COMMAND.commit``, ``COEF`` writes and snapshot readback leave it unchanged.

Adaptation sequence
~~~~~~~~~~~~~~~~~~~

An iteration runs: arm a capture, wait for ``done``, correlate the 128 rows together
with the CTLE statistics, update the working bank, commit it, and count the iteration.
``IRQ_STATUS.iteration_done`` is then set. An iteration's own commit does not set
``commit_done``, which belongs to ``COMMAND.commit``. The engine starts an iteration when it is
idle and either ``CTRL.enable`` is 1 or a ``COMMAND.start`` is pending, provided
``CTRL.hold`` is 0, the rx side is out of reset, no readback is in progress and the rx
side's ``done`` has been seen low. With ``enable`` set it starts the next one at once.

When the engine arms a capture it copies ``CAPTURE``, ``UPDATE``, ``DEADZONE``,
``CTLE_TARGET`` and ``CTLE_CTRL.ctle_enable`` into shadow registers, and the iteration
uses only those copies. A write to any of these registers therefore takes effect at
the next capture, and a write during an iteration never changes it.

After the synchronized ``arm``, the rx side waits ``holdoff`` ``clk_rx`` cycles. With
``trigger_mode`` 0 it then starts writing; with ``trigger_mode`` 1 it waits until the
synchronized ``TRIGGER.level`` is 1. It writes 128 consecutive DSP cycles to rows 0 to
127 and raises ``done``. ``arm`` rises on the ``clk_core`` edge on which the engine
leaves idle. With ``trigger_mode`` 0, row 0 is the DSP cycle sampled on the
(``holdoff`` + 4)th ``clk_rx`` edge after ``arm`` rises. With ``trigger_mode`` 1, row 0
is sampled on the later of the (``holdoff`` + 5)th ``clk_rx`` edge after ``arm`` rises
and the 3rd ``clk_rx`` edge after the ``clk_cfg`` edge that writes ``TRIGGER.level``
to 1. Each of these edges may be one later when the signal changes close to a
``clk_rx`` edge. A DSP cycle is written to the snapshot memory on the second
``clk_rx`` edge after it is presented at the pins, within the limit of three.
``TRIGGER.level`` is cleared by the block on the ``clk_cfg`` edge on which ``STATUS``
first reads state 2, so each software capture needs its own trigger. A ``TRIGGER``
write on the same edge as that clear wins.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``SNAPSHOT`` read while ``STATUS.readback_ready`` is 0
     - SLVERR. ``readback_ready`` is 1 only while the engine is idle, ``CTRL.hold`` is
       1 and ``snapshot_valid`` is 1, so a readback never meets a capture or the
       correlator on the snapshot's read port.
   * - ``CTRL.hold`` cleared, or ``COMMAND.start`` written, while a ``SNAPSHOT`` read
       is in progress
     - The next capture is armed only after ``cfg_rvalid`` of that read has risen. The
       word stays on ``cfg_rdata`` until the handshake, however long ``cfg_rready``
       stays low.
   * - ``CORR``, ``HF_ENERGY``, ``LF_ENERGY``, ``LEVEL_SUM``, ``LEVEL_COUNT`` or
       ``CLAMP_COUNT`` read while ``STATUS.busy`` is 1
     - SLVERR. Results are read between iterations, usually with ``CTRL.hold`` set.
   * - ``COEF`` write while ``busy`` is 1
     - SLVERR, and the working bank is unchanged. Reads are always served and return
       the working bank.
   * - ``CTLE_CTRL.peak`` written while ``busy`` is 1
     - SLVERR, and the whole register is unchanged. While idle the write sets the
       code on ``afe_ctle_peak``.
   * - ``COMMAND.start`` while ``busy`` is 1, ``hold`` is 1 or ``rx_in_reset`` is 1
     - SLVERR, ignored.
   * - ``COMMAND.commit`` while a commit or an iteration is in flight, or while
       ``rx_in_reset`` is 1
     - SLVERR, ignored. While idle the working bank is copied into the commit bank on
       the first ``clk_core`` edge after the accepting ``clk_cfg`` edge, and the engine
       is busy in state 4 until the commit handshake ends;
       ``IRQ_STATUS.commit_done`` is then set.
   * - ``COMMAND`` with both ``start`` and ``commit``
     - SLVERR, ignored.
   * - ``TRIGGER.level`` written to 1 while ``rx_in_reset`` is 1
     - SLVERR, and the level stays 0.
   * - ``CAPTURE``, ``UPDATE``, ``DEADZONE``, ``CTLE_TARGET``, ``ctle_enable``
       written during an iteration
     - OKAY. The value is used from the next capture on.
   * - ``rx_rst_n`` asserted while the engine waits for ``done``
     - The capture is abandoned. When the rx side leaves reset it sees ``arm`` still
       high and captures a fresh window after ``holdoff``.
   * - ``rx_rst_n`` asserted during a commit
     - ``dsp_coef`` clears. When the rx side leaves reset it loads the complete
       commit bank if the request is still high, and acknowledges.
   * - ``core_rst_n`` asserted in an iteration before its update has completed
     - The iteration is abandoned and ``CLAMP_COUNT`` reads 0, its reset value, until
       the next update completes.
   * - ``rx_rst_n`` asserted while an iteration waits for its capture
     - ``CLAMP_COUNT`` keeps the previous iteration's count. The iteration continues
       once the rx logic leaves reset, and its update writes the new count.
   * - ``core_rst_n`` asserted on the cycle ``arm`` falls after ``done``, or during a
       commit
     - The next iteration after reset arms only once the old ``done`` or acknowledge
       has been seen low, so it correlates a fresh window and commits new
       coefficients.

Interrupt
~~~~~~~~~

``cfg_irq`` is high when any ``IRQ_STATUS`` bit is set together with its
``IRQ_ENABLE`` bit. It is registered on ``clk_cfg`` from the values that both
registers take on the same edge, so it changes on the edge that sets or clears a bit
or writes an enable. Writing 1 to an ``IRQ_STATUS`` bit clears it. When a bit is set
and cleared on the same edge, it stays set. A core reset clears both registers, and
``rx_rst_n`` leaves them unchanged.

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
     - Set on the ``clk_cfg`` edge that takes
     - Releases
   * - 0
     - ``iteration_done``
     - the end of an iteration, after its own commit, within 20 ns of the rise of
       ``dsp_coef_commit``
     - all
   * - 1
     - ``commit_done``
     - the end of a commit started by ``COMMAND.commit``, within 20 ns of the rise of
       ``dsp_coef_commit``
     - all
   * - 2
     - ``clamp_hit``
     - the end of an iteration whose ``CLAMP_COUNT`` is not 0
     - 1.4 on

``clamp_hit`` tells firmware that the clamp limited taps, so that it need not read
``CLAMP_COUNT`` after every iteration. It is set on the edge that sets
``iteration_done``, also when ``iteration_done`` is still set from an earlier
iteration, and it tests the count that the ending iteration wrote. It records an
event rather than a level, so once cleared it stays clear until another iteration
ends with a count other than 0, even while ``CLAMP_COUNT`` still holds the old count.
A software commit, ``COEF`` writes and snapshot readback never set it. After an
iteration that the clamp limited, ``IRQ_STATUS`` reads ``0x5`` if it read 0 before.

In releases 1.0 to 1.3, bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 and a
write to it is ignored with an OKAY response, so ``cfg_irq`` has two sources. To tell
release 1.4 from earlier ones, write ``IRQ_ENABLE`` with bit 2 set (byte 0 strobed)
and read it back. Bit 2 reads 1 from release 1.4 on and 0 before. The
``CLAMP_COUNT`` probe above tells release 1.0 from releases 1.1 to 1.3. On release
1.4 the probe enables ``clamp_hit``, so write the enables that you want afterwards.

Firmware written for earlier releases that sets reserved bits enables the new source
without serving it. For example, firmware that writes ``IRQ_ENABLE`` as
``0xFFFFFFFF`` and clears only bits 0 and 1 of ``IRQ_STATUS`` sees ``cfg_irq`` held
high by ``clamp_hit`` after the first iteration that the clamp limited.

Snapshot readback
~~~~~~~~~~~~~~~~~

Bit plane p holds one bit of every symbol: planes 0 to 6 are sample bits 0 to 6,
planes 7 and 8 are decision bits 0 and 1, and plane 9 is the error sign. Bit i of a
row is lane i, and row r is the r-th DSP cycle of the window, so the low word (h = 0)
of row r holds lanes 0 to 31. A read of a plane above 9 returns SLVERR.


Release 1.5
-----------

Release 1.5, ``coua_eqa_lp``, gates the clocks of the snapshot SRAMs inside the block,
so that each macro is clocked only on the edges on which it is written or read. A
neighbour sees no difference from release 1.4. The die, the LEF pins and their order
(``doc/handoff/pin_order.csv``), the clocks, the resets, the DSP, AFE, AXI4-Lite and
scan protocols and every port budget above are release 1.4's.

The register map is release 1.4's, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2
(``clamp_hit``) included, and ``ID`` reads the same value. The probes under Interrupt
therefore find release 1.4, and firmware written for release 1.4 runs unchanged.
Capture and snapshot readback keep their behaviour and timing. A DSP cycle is written
on the second ``clk_rx`` edge after it is presented, ``CORR_CYCLES`` reads the same
count, and a ``SNAPSHOT`` read returns the same data, or SLVERR in the same cases,
within 8 ``clk_cfg`` cycles.

Only the power differs. On the workload at TT the goal is at most 66 mW, against
release 1.4's 88.9 mW, and with the engine stopped and the DSP port streaming it is at
most half of release 1.4's figure. The derivation and the measured figures are in
*Coua-EQA specification*, section Gated snapshot clocks.
