008: clean rebuild against the frozen-outline limits
====================================================

The locked limits changed at RTL freeze: the ``cells`` bound is now 36,000 and a goal holds the die area between
16,300 and 17,400 um\ :sup:`2`. They were copied unchanged (commit c6dade5) and ``make signoff`` ran from an empty
``build/``, with the flow's pinned thread counts (4 for synthesis and placement, 8 from the clock tree on, 8 jobs
for the sign-off command). The target took 19 min 22 s: synthesis and the layout to GDS about 3 min, the sign-off
11 min 30 s, the project's checks the rest.

The rebuild repeats run 007 exactly. The synthesized netlist and the placed DEF are byte for byte those of run 007,
every stage's timing line in the flow's logs is the same, and the record check finds all 20 recorded figures equal
to ``runs/signoff.csv``. Nothing moved, so nothing was recorded again.

Sign-off
--------

``signoff run signoff/knn_scorer.toml -j 8``, in excerpt::

    PASS  size         2 of 2 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  routing      6 of 6 items passed, 351 s
    PASS  clocks       16 of 16 items passed, 592 s
    PASS  drc          3 of 3 items passed, 629 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS knn_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goal items read ``die_area_um2/min: 16862 (at least 16300)`` and ``die_area_um2/max: 16862 (at most 17400)``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Setup at SS (func) / hold at FF
     - +34.9 / +10.4 ps
     - +34.9 / +10.4 ps
   * - Synthesized cells / die area
     - 18,035 / 16,862 um2
     - 18,035 / 16,862 um2
   * - Power on the workload / IR drop
     - 61.8 mW / 0.64%
     - 61.8 mW / 0.64%
   * - clk skew at SS / TT / FF (project's check)
     - 27.5 / 19.2 / 17.5 ps
     - 27.5 / 19.2 / 17.5 ps
   * - Stage spread (routed)
     - 104.8 ps
     - 104.8 ps
   * - Project checks
     - 12 of 12
     - 12 of 12

Not run here: ``--release``, and the shift-mode views, which ``make views`` did not yet write. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and the kit has no antenna rules.

The repeat shows that the flow is deterministic for one netlist. It does not show that the clk skew is robust,
because the same placement gives the same tree. The skew moved from 20.5 to 33.7 ps between runs 005 and 006, whose
netlists differ by one flop.
