005: clock skew bound
=====================

Run 004's clk tree spread its registers' arrivals over 33.5 ps at SS, against the 30 ps limit of the project's clock check.
The tree builder's own bound was 25 ps, and repair and routing widened the result by some 10 ps. The
bound was set to 15 ps and the layout rerun from the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - clk skew at SS / TT / FF
     - 33.5 / 25.2 / 20.2 ps
     - 20.5 / 16.3 / 14.5 ps
   * - clk mean insertion at SS
     - 204.8 ps
     - 211.8 ps
   * - aclk skew at SS
     - 10.3 ps
     - 8.6 ps
   * - Setup at SS / hold at FF (flow)
     - +38.6 / +11.2 ps
     - +34.9 / +10.2 ps
   * - Stage spread
     - 101.9 ps
     - 80.2 ps

The tighter tree cost 7 ps of insertion and 4 ps of setup slack. This layout is the one that the whole sign-off
judged.

Lookup path
-----------

The k and threshold lookup beside the register port takes the segment from the input stage at the west edge. Its
worst setup slack at SS is +106.8 ps on the placed database and +130.0 ps on the routed one with its extracted
parasitics, from ``u_input.segment_lookup`` and ``u_input.segment`` to ``u_threshold.lookup_threshold``.

Sign-off
--------

The whole sign-off ran on this layout (`signoff run signoff/knn_scorer.toml -j 8 --record`, 11 min 38 s). Its
report, in excerpt::

    signoff 1.6d: knn_scorer (block, asap7); logs in /var/cache/knn_build/signoff/knn_scorer
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  macros       7 of 7 items passed, 45 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 133 s
    PASS  electrical   13 of 13 items passed, 133 s
    PASS  corners      11 of 11 items passed, 135 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 154 s
    PASS  crossings    2 of 2 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 461 s
    PASS  bench        16 of 16 items passed, 464 s
    PASS  exceptions   3 of 3 items passed, 464 s
    PASS  constrained  19 of 19 items passed, 465 s
    PASS  clocks       16 of 16 items passed, 465 s
    PASS  sdc          21 of 21 items passed, 465 s
    PASS  routing      6 of 6 items passed, 541 s
    PASS  power        4 of 4 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  ir           2 of 2 items passed, 637 s
    PASS  drc          3 of 3 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 692 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=8 bench_cycles_per_pixel=8 bench_workload_start_ns=2925.1 bench_workload_end_ns=10747 bench_latency_cycles=15 synth_cells=18078 die_area_um2=16867 core_area_um2=15700 cell_area_um2=3278.2 wire_length_um=2.3447e+05 power_mw=62.085 period_ns=0.941 setup_slack_ns=0.036474 hold_slack_ns=0.010186 timed_endpoints=17486 exceptions=2 excepted_endpoints=0 pixel_period_excess_cycles=0 latency_excess_cycles=-7 latency_spread_cycles=0
    SIGNOFF PASS knn_scorer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report.json: setup +36.5 ps (func, SS), hold +10.2 ps (FF), clock skew 21.7 ps, port skew
13.6 ps, clock slew 22.1 ps at TT, power 62.1 mW, IR drop 0.64%, 0 router violations, 0 judged DRC markers
(25,931 in rules that stock blocks break too), 18,078 synthesized cells.
