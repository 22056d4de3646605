Integration notes
=================

These notes are for the chip that places 16 copies of ``knn_scorer``, one per sensor tap. Ports, registers and
every cycle rule are in :doc:`interface`.

Clocks and resets
-----------------

* ``clk`` runs at 1.0625 GHz. ``aclk`` is ``clk`` divided by two in the chip's clock generator and must rise with
  every other rising edge of ``clk``.
* ``aclk`` must reach its pin within 20 ps of ``clk`` at its pin, early or late, at every corner. The macro's
  crossings were timed with that allowance and no more.
* Both resets are synchronous to their own clock and may be applied alone. Apply ``rst_n`` for at least one
  ``clk`` cycle and ``s_axi_aresetn`` for at least one ``aclk`` cycle. The outcome of each reset at the ports,
  including a transfer on the edge where it is first sampled, is given in :doc:`interface`.

Port budgets
------------

The macro was signed off with these delays outside it, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside the macro
   * - ``pix_*``
     - west
     - 612 ps in and out (65% of 941 ps)
   * - ``score_*``
     - east
     - 425 ps out (45%)
   * - ``s_axi_*``
     - north
     - 750 ps in and out of the 1,882 ps ``aclk`` period
   * - ``rst_n``, ``scan_*``
     - south
     - 50% of the period of their clock

Inputs were driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF.

Start-up
--------

The reference memories have no reset value. After power-up, software writes every reference of every segment that
pixels will use, over the register window, then sets k and the threshold of each segment (they reset to k = 1 and
0x7FFFF, which never flags), and only then lets pixels in. References can be reloaded between swaths. Each window
access closes the pixel input for a few cycles, and a pixel already accepted is never delayed.

Latency and rate
----------------

A pixel accepted at edge e is scored at edge e+15, always. The merger aligns scores to pixel coordinates by that
fixed delay. Pixels are accepted at most once every 8 cycles (133 Mpixel/s). There is no back-pressure on scores.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the routed layout. Every timing model and both
constraint files were made in a session with one corner loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
     - Use
   * - ``knn_scorer.lef``
     - any
     - any
     - Abstract for placement and routing: outline, pins, blockages
   * - ``knn_scorer_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - functional
     - SS, TT, FF
     - Timing models for the chip's functional timing
   * - ``knn_scorer_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - shift
     - SS, TT, FF
     - Timing models for the chip's scan shift timing
   * - ``knn_scorer.sdc``
     - functional
     - all
     - The macro's constraints, for flat timing of the chip with the netlist and SPEF
   * - ``knn_scorer_shift.sdc``
     - shift
     - all
     - The same for scan shift
   * - ``knn_scorer.v``, ``knn_scorer.spef``
     - any
     - one RC set
     - Routed netlist and its extracted parasitics, for flat timing and gate-level simulation
   * - ``knn_scorer.gds``
     - any
     - any
     - Layout for the chip's GDS merge; the SRAMs are black boxes to be merged with the chip's SRAM views
   * - ``knn_scorer_stage_slack.rpt``, ``_fanout.rpt``, ``_margins.rpt``
     - functional, shift
     - SS, FF
     - Per-stage slack with the SRAM clocking, flop fanout with the register copies, worst paths

Timing models
-------------

The models carry the macro's own 5% OCV on every setup, hold, pulse-width and minimum-period figure, and the
SRAM's 10% derate where an SRAM path sets such a figure. Their clock-to-output and clock-tree-path figures carry
no derate, since the model writer leaves it off those arcs. The chip should therefore apply its cell-delay derate
to the macro's instances, which scales the clock-to-output arcs, and no check derate on them, which would count the
macro's 5% twice. In a test top around the shift model at SS (run 008), ``set_timing_derate -cell_delay 1.05``
scaled the ``scan_out[5]`` clock-to-output from 470.8 to 494.4 ps and left the ``scan_in`` hold figure unchanged.

The SRAM has a typical-only view, so figures that rest on it are estimates. No port arc passes through an SRAM,
because every input meets a register first and every output leaves one. The one figure that an SRAM path can set
is the minimum period of ``clk`` (901, 697 and 600 ps at SS, TT and FF in run 009). At TT and FF, where the SRAM's
delay does not shrink with the corner, the worst register-to-register path started at an SRAM's clock in run
008's models, so those two figures are estimates.

The functional and shift models of run 008 differ by less than 0.4 ps, in the clock pins' figures only, because the scan
flops check D and SI whatever ``scan_en`` is. The functional models therefore also ask for up to 110 ps of hold on
``scan_in`` at SS. ``scan_en`` is held by case analysis in both modes and has no arc, so its change between shift
and capture is timed by neither view.

Each constraint file names the registers nearest the mean clock arrival, from which its port delays count. In
shift mode every clock gate has its test enable ``scan_en`` held at 1. OpenSTA passes no clock edge through an
integrated clock gate whose enable is held at 1, so with ``knn_scorer_shift.sdc`` it leaves the gated registers
untimed, and with them the scan ports' paths: on run 009's views it timed none of the 16 paths at ``scan_in`` and
``scan_out``. The router's timer, in which the file was read back, and the sign-off's timer propagate the clock
through the gates. For flat shift timing in OpenSTA, hold the scan flops' SE pins at 1 in place of the ``scan_en``
port (``set_case_analysis 1`` on the SE pins of the SDFH cells). The gates' test pins then stay free and pass the
clock, and the tool adds gating checks from ``scan_en`` to them. On run 009's views at SS that timed all 16 scan
port paths, with the gating checks the worst setup (+4.33 ns) and +29.1 ps the worst hold.

Abstract
--------

The macro is 181.548 x 92.880 um. The LEF blocks every routing layer from M1 to M9, and the threshold-voltage
layers, over the whole outline, so the chip routes no signal over the macro. Signal pins are on M4 (west and east
edges) and M5 (north and south edges).

Power and ground are pins on M8 and M9, the macro's top mesh. On M9 the straps run north-south, 1.6 um wide, with
VDD and VSS each every 10.8 um (16 VDD and 17 VSS shapes). On M8 they run east-west at the same width and pitch.
The chip's M9 straps must continue the macro's on that pitch, since no layer lies above M9 to join them from.

Power and IR drop
-----------------

One copy takes 61.9 mW on the bench's sustained workload at TT (run 009), of which 49.1 mW are the SRAMs and
12.9 mW the logic and its clock tree. Leakage is 1.0 mW of the total. The SRAM share is an estimate, since it
holds the 3 mW per SRAM that the specification assumes (24.0 mW) and 25.1 mW from the SRAM's typical-only view.
Sixteen copies take about 0.99 W.

The static IR drop inside the macro is 0.64% of VDD (4.5 mV) and 0.50% on VSS, with the supplies held ideal at the
M9 pins. The limit is 2.5% per rail from the chip's supply to the cells, so the chip's own grid may drop up to 1.86%
on VDD to the macro's pins.

Test
----

Scan has eight chains, shifted at 100 MHz with ``scan_en`` high and both clocks from the tester with the same
edges. The scan flops have an inverting output, so each flop inverts the chain's data. The test program takes the
polarity of each chain from the netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 5
     - ``clk``
     - 429 each
   * - 6
     - ``clk``
     - 430
   * - 7
     - ``aclk``
     - 948
