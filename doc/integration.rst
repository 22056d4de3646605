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

Power and test
--------------

Power and ground enter on the M8 and M9 mesh. The signal layers are M1 to M7 only, so the chip may route over the
macro on M8 and M9 alone. Scan has eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``, shifted at
100 MHz with ``scan_en`` high and both clocks from the tester with the same edges.
