002: scan enable tree and port buffers
======================================

Run 001 failed the electrical check on the slew at 24 scan-enable pins and on 34 ports without a buffer. This run
builds the scan enable tree on the timing-driven placement and buffers the ports.

Fix
---

- scan_en is kept whole through the timing-driven placement, so that the placer's own repairs leave it alone. The
  tree is then built on that placement, one BUFx4 for each group of 24 sinks along a column snake, and kept as
  built (168 buffers in two levels).
- Every input and output port gets a buffer before the first repair. The clock ports and scan_en, whose first
  loads are the trees' buffers, are left out.

The netlist also changed between the runs (RTL fixes), so the timing figures are not a like-for-like comparison.

Result
------

The partial sign-off passed all three groups (``SIGNOFF PARTIAL``, 3 passed)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.941 setup_slack_ns=0.023411 hold_slack_ns=0.012204

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - SE pins over the slew limit (SS)
     - 24, worst 325.5 ps against 320 ps
     - 0
   * - Ports without a buffer
     - 34
     - 0
   * - Setup slack at SS, sign-off
     - +37.4 ps
     - +23.4 ps
   * - Hold slack at FF, sign-off (both modes)
     - +11.7 ps
     - +12.2 ps
   * - Setup slack at SS, flow
     - +31.0 ps
     - +20.3 ps
   * - Clock skew and port skew, sign-off
     - 28.5 ps, 15.0 ps
     - 24.3 ps, 13.4 ps

The flow's own figures stay within 3 ps of sign-off's on setup and within 1 ps on hold. The worst setup paths end
in the input stage's group counter (u_input.group[2], +20.3 ps). Hold repair added 660 buffers over the clock tree,
global route and ECO stages, most of them in front of the SRAM data pins.

The project's checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Stage spread (L1, L2, L3, S, M, score)
     - 109.1 ps at SS, limit 140 ps. L3 is the lowest at +57.0 ps and M the highest at +166.1 ps. X, the transport
       stage, has +344.3 ps.
   * - Clock skew at the registers
     - clk 24.1, 18.6 and 17.7 ps and aclk 14.6, 10.3 and 9.3 ps at SS, TT and FF, limit 30 ps
   * - Insertion delay (mean, SS)
     - clk 202.6 ps, aclk 136.4 ps
   * - SLVT share
     - 9.0% of 20,111 cells, limit 32%
   * - Utilization
     - 57.3% with taps and SRAMs, ceiling 62%
   * - Data-flop fanout
     - **fails**: 78 flops over 24 loads, up to 35 (u_input.issuing, u_input.segment[4])

Sign-off's layout groups ran on the same layout, one at a time: placement, grid, routing (no router marker, open
or short) and macros passed, and antenna is not applicable to the kit. LVS passed with the SRAMs as black boxes
taken by their LEF pins. DRC passed on 38 of the die's 190 windows, with 25,737 markers in the 12 rules that stock
blocks also break, which sign-off does not judge.

The fanout failure is taken up in run 003. Not run here: power, IR drop and the groups that judge the RTL, the
testbench and the constraints.
