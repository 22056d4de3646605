006: the score's reset from a flop
===================================

Run 005 met timing after repair, but its placed database, before any timing repair, had its worst setup slack on
one path::

    Stage  Endpoints  Slack(ps)  Worst endpoint
    S             76       36.5  u_sorter.smallest[68]$_DFF_P_/D
    score         26      -60.6  u_threshold.score_valid$_DFF_P_/D
    Spread over L1, L2, L3, S, M, score: 204.6 ps (limit 140 ps)

The path ran from the ``rst_n`` pin on the south edge to ``score_valid`` at the east edge. The pin's budget leaves
470 ps of the 941 ps cycle, and the wire crosses the die. ``score_valid`` and the ``SCORES`` count took the pin
itself so that a score falling on the edge that first samples the reset would be dropped.

Fix
---

Both now take the ``core_in_reset`` flop alone (commit "Take the score's reset from the core's indicator flop, not
the rst_n pin"). The score that falls on the first sampled edge is delivered, and every later one is dropped as
before. The interface and the bench's reset model say so, and the bench's 12 runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Setup at placement (SS, before repair)
     - -60.6 ps
     - +36.2 ps
   * - Stage spread at placement
     - 204.6 ps
     - 89.1 ps
   * - Setup at SS / hold at FF, routed (flow)
     - +34.9 / +10.2 ps
     - +34.6 / +10.4 ps
   * - Most loads of a data flop
     - 21
     - 23
   * - Cell area, utilization
     - 3,278 um2, 57.3%
     - 3,307 um2, 57.5%

The whole sign-off passed on this layout (28 checks, setup +39.1 ps, hold +10.2 ps). Two of the project's checks failed: the
clk tree's skew at SS was 33.7 ps against the 30 ps limit of the project's clock check, and the four-state reset check still held
``score_valid`` to the old rule, known from the first sampled edge, and found it unknown there for one sample.
Run 007 answers both.
