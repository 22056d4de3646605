003: register copies in the layout (withdrawn)
==============================================

The data-flop fanout check of run 002 found 78 flops over the limit of 24 loads, counted through buffers and
inverters:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops over 24
     - Most loads
   * - u_sorter.candidate[*]
     - 53
     - 28
   * - u_input.word_select[*]
     - 19
     - 32
   * - u_input.segment[*]
     - 3
     - 35
   * - u_core_reset.logic_reset[*]
     - 2
     - 31
   * - u_input.issuing
     - 1
     - 35

Trial
-----

Copying these flops in the layout was tried first. After the first global placement, each flop with more than 22 sink pins
was copied until every copy drove at most 22 of them, with its sinks cut into groups along the wider side of their
spread. The copies took the same clock, data and scan enable, were placed amid their groups and were stitched into
the chains like any other flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - With copies
   * - Flops, copies among them
     - 3,692
     - 3,793 (101)
   * - Most loads of a data flop
     - 35
     - 23
   * - Setup slack at SS, flow
     - +20.3 ps
     - +34.1 ps
   * - Hold slack, flow
     - +12.1 ps
     - +12.2 ps
   * - Stage spread
     - 102.1 ps
     - 84.1 ps

Layout and timing were fine, but the equivalence check of the placed netlist against the RTL gave no answer
(exit 2, "no relation between the registers was found"). The same happened with the sorter's copies alone, and
with the check's other register modes. A copy may power up unlike its original, which the RTL cannot do, and the
check then cannot relate them.

Decision
--------

The copies were taken out of the flow, because the layout's netlist must stay provably equal to the RTL. The
registers above need copies in the RTL, where the equivalence check pairs them by name and synthesis keeps them.
Until then the fanout check fails on run 002's layout, and the fanout report lists every flop with its load count.
