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
  ``clk`` cycle and ``s_axi_aresetn`` for at least one ``aclk`` cycle, and ``rst_n`` for at least 8 ``clk``
  cycles at power-up. The outcome of each reset at the ports, including a transfer on the edge where it is first
  sampled, is given in :doc:`interface`.
* At power-up, the scorer's outputs after the first ``clk`` edge that samples ``rst_n`` low follow its power-up
  state, so ``score_valid`` can be 1 for that one cycle, with a score that no pixel gave. The defect merger must
  ignore ``score_valid`` during that cycle of the scorer's power-up reset, or be held in reset with it through
  that edge. From the next edge ``score_valid`` is 0 until the first pixel accepted after the reset is scored.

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
access closes the pixel input for a few cycles, and a pixel already accepted is never delayed. After a
register-port reset, hold the pixel source until the ``SEGMENT`` registers have been written again.

Latency and rate
----------------

A pixel accepted at edge e is scored at edge e+15, always. The merger aligns scores to pixel coordinates by that
fixed delay. Pixels are accepted at most once every 8 cycles (133 Mpixel/s). There is no back-pressure on scores.

From release 1.2 on, firmware can read ``STATUS`` after each swath: ``FLAGGED`` (bit 17) is 1 when any score of the
swath was flagged, and the read clears it. A read issued once the last pixel of the swath has been scored reports
every flagged score of the swath. A register-port reset keeps the flags for the next ``STATUS`` read, and a core
reset drops them. The ``ID`` register reads 0x4B4E0803.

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
   * - ``knn_scorer_scan_enable.rpt``
     - shift
     - SS, FF
     - Insertion delay and spread of the ``scan_en`` tree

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
is the minimum period of ``clk`` (907, 707 and 601 ps at SS, TT and FF in the models of run 011, release 1.2). At TT
and FF, where the SRAM's
delay does not shrink with the corner, the worst register-to-register path started at an SRAM's clock in run
008's models, so those two figures are estimates.

The functional models have no arc at ``scan_en`` or ``scan_in``, because the functional constraints hold both at
0. With ``scan_en`` at 0 the scan data pins of the chains' first flops, the only pins that ``scan_in`` reaches, are
deselected. The equivalence check of the placed netlist with the RTL, run with ``scan_en`` at 0, proves that no
register or output depends on ``scan_in``.

The shift models time ``scan_en`` as data at 100 MHz. Its setup and hold at the scan flops' SE pins and at the clock
gates' test pins are arcs to ``clk``, and to ``aclk`` for chain 7 and the register port's gates, at SS, TT and FF.
Each ``scan_in`` has setup and hold arcs to its chain's clock. The worst figures at 20 ps input transition, from the
models of run 010 (release 1.1; release 1.2 rewires no scan chain), are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_en`` setup
     - ``scan_en`` hold
     - ``scan_in`` hold
   * - SS
     - 384.0 ps
     - 94.8 ps
     - 138.6 ps
   * - TT
     - 266.9 ps
     - 71.3 ps
     - 110.5 ps
   * - FF
     - 205.3 ps
     - 62.7 ps
     - 94.8 ps

Each constraint file names the registers nearest the mean clock arrival, from which its port delays count. In
``knn_scorer_shift.sdc`` ``scan_en`` is free and timed against ``clk`` with an input delay of 0 to 5 ns, so every
clock gate passes the clock in any timer. OpenSTA times every scan port path with the file as delivered, read with
``knn_scorer.v``, ``knn_scorer.spef`` and the kit's libraries of one corner. ``make views`` checks at SS and FF that
each of the 16 ``scan_in`` and ``scan_out`` ports, and ``scan_en``, has a timed setup and a timed hold path. On the
layout of run 011 (release 1.2) the worst slacks were:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``scan_in``
     - +4,754.1 ps
     - +50.8 ps
     - +4,860.9 ps
     - +22.4 ps
   * - ``scan_out``
     - +4,563.3 ps
     - +184.7 ps
     - +4,784.7 ps
     - +91.2 ps
   * - ``scan_en``
     - +4,310.4 ps
     - +128.0 ps
     - +4,612.0 ps
     - +59.6 ps

Fast grade
----------

Release 2.0 is a fast grade at 1.2 GHz, and release 2.1 the same layout signed off: ``clk`` at 833 ps and ``aclk``
at 1,666 ps, with the same pins, outline, abstract and cycle behaviour as release 1.2, so a chip can take either
grade into the same floorplan, merger delay and firmware. A scorer then takes a pixel every 8 cycles, 150 Mpixel/s, and sixteen take 2.4 Gpixel/s. The same die
was also signed off against the standard grade's limits and constraints at 941 ps. The port budgets keep their
shares of the period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the macro, fast grade
   * - ``pix_*``
     - 541.5 ps in and out (65% of 833 ps, rounded up to 0.1 ps)
   * - ``score_*``
     - 374.9 ps out (45%)
   * - ``s_axi_*``
     - 664.8 ps in and out (39.9% of the 1,666 ps ``aclk`` period)
   * - ``rst_n``, ``scan_*``
     - 50% of the period of their clock

``make views LAYOUT=fast`` writes the fast grade's views into ``build/fast/views/``: the same
files as above, with the functional models and ``knn_scorer.sdc`` at 833 ps and the shift models and
``knn_scorer_shift.sdc`` at 10 ns, each Liberty file at SS, TT and FF made in a session with one corner loaded.
The models of run 012 give ``clk`` a minimum period of 803.7, 650.8 and 567.7 ps at SS, TT and FF (estimates, as
above), and ``aclk`` 669.9, 460.0 and 341.7 ps.

The scan arcs of the fast grade's shift models, run 012, are the worst over the clock transitions of each table at
20 ps on the scan port (``scripts/scan_arcs.py``), so they are not comparable with the table above:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_en`` setup
     - ``scan_en`` hold
     - ``scan_in`` hold
   * - SS
     - 353.7 ps
     - 127.1 ps
     - 186.7 ps
   * - TT
     - 247.1 ps
     - 95.3 ps
     - 134.1 ps
   * - FF
     - 187.7 ps
     - 77.0 ps
     - 107.3 ps

OpenSTA times every one of the 17 scan ports with ``knn_scorer_shift.sdc`` as delivered: on the layout of run 012
the worst setup and hold slacks over them are +4,322.6 and +38.4 ps at SS, and +4,625.0 and +13.5 ps at FF.

Abstract
--------

The macro is 181.602 x 92.880 um. The LEF blocks every routing layer from M1 to M9, and the threshold-voltage
layers, over the whole outline, so the chip routes no signal over the macro. Signal pins are on M4 (west and east
edges) and M5 (north and south edges).

Power and ground are pins on M8 and M9, the macro's top mesh. On M9 the straps run north-south, 1.6 um wide, with
VDD and VSS each every 10.8 um (16 VDD and 17 VSS shapes). On M8 they run east-west at the same width and pitch.
The chip's M9 straps must continue the macro's on that pitch, since no layer lies above M9 to join them from.

Compact derivative
------------------

Release 3.0 is a compact derivative of the standard grade, for chips that place many scorers. It has the same RTL
(revision 0x03), ports, cycle behaviour, latency, port budgets and constraints as the standard grade at 941 ps, on
a die of 144.882 x 92.880 um (13,457 um\ :sup:`2`, 20.2% less than the standard die's 16,867 um\ :sup:`2`).
Sixteen scorers take 54,600 um\ :sup:`2` less. The height is the standard die's, and the die is 36.720 um
narrower. The LEF blocks the same layers over the whole outline, with signal pins on the same layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Against the standard die
   * - West
     - ``pix_*`` (71)
     - the same places
   * - East
     - ``score_*`` (26)
     - the same heights, on the east edge at x = 144.882 um
   * - North
     - ``s_axi_*`` and ``aclk`` (116)
     - each 36.720 um further west, from x 122.652 to 135.132 um (159.372 to 171.852 um on the standard die)
   * - South
     - ``clk``, ``rst_n``, ``scan_in[5:0]``, ``scan_out[7:0]``
     - the same places
   * - South
     - ``scan_en``, ``scan_in[7:6]``
     - 36.720 um further west, at x 114.108, 140.220 and 140.316 um

The pixel and score wiring of the chip therefore does not change, and the AXI4-Lite wiring keeps its place against
the east edge. The north edge is 36.720 um shorter, so a row of compact dies packs 36.720 um tighter than a row of
standard dies. ``make check-compact-lef LAYOUT=compact`` holds the abstract to these places.

The M9 supply straps keep the 10.8 um pitch and 1.6 um width, with 13 VDD and 13 VSS shapes (16 and 17 on the
standard die), and the M8 straps are as on the standard die. ``make views LAYOUT=compact`` writes the derivative's
views into ``build/compact/views/``. In the models of run 014, ``clk`` has a minimum period of 909.2, 701.9 and
596.0 ps at SS, TT and FF, and ``aclk`` 739.3, 500.8 and 363.5 ps (estimates, as above). The mean clock arrival
at the registers is 211.2, 157.2 and 127.0 ps for ``clk`` and 145.8, 106.8 and 85.1 ps for ``aclk``. One compact
scorer takes 61.9 mW on the workload at TT (run 014, an estimate), and its static IR drop inside the macro is
0.76% on VDD and 0.57% on VSS, with ideal supplies at the M9 pins.

Compact die at both grades
--------------------------

Release 3.3 (``LAYOUT=compact_fast``, the default) is the compact die laid out for the fast grade's 833 ps and
signed off at both grades, so that one compact abstract carries both: a chip places it at 1.2 GHz with ``aclk`` at
1,666 ps and the fast grade's port budgets, or at 1.0625 GHz with ``aclk`` at 1,882 ps and the standard grade's,
with the same revision (0x03), function and cycle behaviour. Releases 3.1 and 3.2 are an earlier layout of the
same die; release 3.3 differs from them at the ports only in that a register write whose handshake falls on the
first ``aclk`` edge of a register-port reset has no effect (:doc:`interface`, Register-port reset). ``ID`` does
not tell releases 3.0 to 3.3 apart. The LEF of release 3.3 equals release 3.0's in size, blockages and every pin's
place, layer and direction (``make check-compact-fast-lef``, run 017), so a chip swaps releases 3.0 to 3.3, or one
grade for the other, without a change to its floorplan or routing. The M9 and M8 supply pins are those of release
3.0.

``make views`` writes release 3.3's views into ``build/compact_fast/views/``, with the functional models and
``knn_scorer.sdc`` at 833 ps. A chip at the standard grade reads the same models under its own clocks: in the
models of run 017, ``clk`` has a minimum period of 795.3, 633.6 and 546.9 ps at SS, TT and FF, and ``aclk``
710.0, 484.3 and 357.4 ps (estimates, as above), under both grades' periods at every corner. The mean clock
arrival at the registers is 246.5, 181.8 and 145.8 ps for ``clk`` and 143.2, 104.9 and 83.5 ps for ``aclk``.

Power and IR drop
-----------------

On the default die (release 3.3, run 017), one copy takes 70.1 mW on the bench's sustained workload at TT at 1.2
GHz, of which 55.3 mW are the SRAMs, and 62.1 mW at 1.0625 GHz, of which 49.0 mW. Leakage is 1.0 mW. Sixteen copies
take about 1.12 W at 1.2 GHz and 1.0 W at 1.0625 GHz. These are estimates: the SRAM share holds the specification's
3.4 mW per SRAM at 1.2 GHz (3 mW at 1.0625 GHz) and the SRAM's typical-only view.

The static IR drop inside the macro, with the supplies held ideal at the M9 pins, is 0.86% on VDD (6.0 mV) and 0.64%
on VSS at 1.2 GHz, and 0.76% and 0.57% at 1.0625 GHz (estimates). The limit is 2.5% per rail from the chip's supply
to the cells, so the chip's own grid may drop up to 1.64% on VDD to the macro's pins at 1.2 GHz and 1.74% at 1.0625
GHz.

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
   * - 0 and 3
     - ``clk``
     - 430 each
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 431 each
   * - 7
     - ``aclk``
     - 955

``scan_en`` reaches the SE pins of the 3,970 scan flops (3,962 registers and eight spare flops) and the test pins
of the 172 clock gates through a buffer tree of 181 buffers. The chains and the table are those of the default
die, release 3.3 (run 017); the table gives the tree's insertion delay from the ``scan_en`` pin, the earliest and
latest arrival over both edges, with extracted parasitics. The figures carry no derate and assume a 20 ps
transition at the pin. ``knn_scorer_scan_enable.rpt`` gives them with the pins that set them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest
     - Latest
     - Spread
   * - SS
     - scan flops
     - 135.2 ps
     - 315.1 ps
     - 179.9 ps
   * - SS
     - clock gates
     - 141.9 ps
     - 303.1 ps
     - 161.2 ps
   * - FF
     - scan flops
     - 75.4 ps
     - 185.3 ps
     - 109.9 ps
   * - FF
     - clock gates
     - 79.9 ps
     - 177.8 ps
     - 97.8 ps
