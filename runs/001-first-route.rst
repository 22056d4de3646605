001: first routed layout
========================

The flow ran from the placed database through the clock tree, routing, the ECO stage and finishing to a GDS, and the
partial sign-off (slack, electrical, clocks) judged it.

SRAM clock pins
---------------

Each SRAM clock pin loads 25 fF, about fifty flop clock pins. In the first trial the pins joined the nearest leaf
net of the register tree after the tree was built. Two SRAMs then shared a leaf, and their clock arrived at up to
313 ps (SS, late) against 236 ps at the latest flop. The SRAM inputs need 50 ps of hold, so hold repair added 802
buffers, most of them on the write data in front of the SRAM pins. Each SRAM was given a buffer of its own beside the
pin, fed from the net above the nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - SRAM arrival at SS
     - Hold buffers after the tree
   * - On a leaf net
     - up to 313 ps
     - 802
   * - Own buffer on the leaf's feed
     - 210 to 216 ps
     - 557

Sign-off
--------

Slack (36 items) and clocks (16 items) passed, with +37.4 ps setup at SS and +11.7 ps hold at FF. Electrical
failed::

    fail slew/func/SS: 24 pins over; worst u_regport.g_segment[14].threshold_low[5]$_DFF_P_/SE 0.3255 ns (at most 0.32)
    fail slew/shift/SS: 24 pins over; (the same pins)
    fail port_buffers: 34 ports meet logic with no buffer or pad between: pix_valid, s_axi_araddr[0], ...

Diagnosis:

- The scan enable tree was built after the first, wire-length placement. The timing-driven placement then moved
  the register port into its north-east corner, and one leaf buffer was left 73 um west of its 24 scan flops.
  scan_en is constant in both modes, so the flow's repairs never saw the slew on it.
- The flow put no buffer on the ports.

Both are fixed in run 002. The layout itself was clean: no global-route overflow, no router markers, no antenna
violation, and the stage spread at 129.8 ps was inside its 140 ps limit. The data-flop fanout check was not yet
written.
