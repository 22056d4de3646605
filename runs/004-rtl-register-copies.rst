004: register copies in the RTL
===============================

Record 003 showed that copies made by the layout met the fanout limit but left the equivalence check without an
answer. The copies now stand in the RTL (commit "Copy the registers that drove more than 24 loads"), where
synthesis keeps them under their own names and the checker pairs them.

- The sorter's X stage is registered twice. A near copy feeds the compares within its own half of the lanes and
  the one-hot select, a far copy the compares with the other half. A split into a compare copy and a select copy
  left the compare copy at 23 loads.
- The input stage's segment, issue flag and word select, the reset copies, the threshold stage's settings and
  the register port's read select and byte enables have copies, each serving a fixed share of the loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 004
   * - Flops
     - 3,692
     - 3,952
   * - Synthesized cells
     - 17,636
     - 18,086
   * - Most loads of a data flop (routed)
     - 35
     - 21
   * - Flops over 24 loads
     - 78
     - 0
   * - Setup / hold at SS and FF (flow)
     - +20.3 / +12.1 ps
     - +38.6 / +11.2 ps
   * - Stage spread
     - 102.1 ps
     - 101.9 ps

The clock check then failed: the clk tree's skew at SS was 33.5 ps against the 30 ps limit of the project's clock check (insertion 192.1 to
225.6 ps). Run 005 answers it.
