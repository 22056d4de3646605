007: routed clock tree evened out
=================================

In run 006 the clk tree came out of routing with 33.7 ps of skew among its registers at SS, against 20.5 ps in
run 005 with the same settings. The tree builder's bound holds on estimated wires only, and routing moves the
arrivals by 10 to 20 ps depending on the placement. The ECO stage now evens out the routed tree (the router's own
tree repair, called from the tools' hook file) before its timing repair, and the four-state reset check follows
the interface's new rule for ``score_valid``.

The tool's own figures for the repair, which count the SRAM clock pins and the gated branches too::

    Routed: skew of clk 52.3 ps, of aclk 24.5 ps, ... setup slack 34.6 ps, hold slack 9.8 ps
    Round 1 kept: skew of clk 47.5 ps, of aclk 22.4 ps, ... setup slack 31.5 ps, hold slack 1.4 ps
    Round 2 undone: skew of clk 47.7 ps, of aclk 23.1 ps, ...

.. list-table::
   :header-rows: 1

   * - Figure (the project's clock check, registers only)
     - Run 006
     - Run 007
   * - clk skew at SS / TT / FF
     - 33.7 / - / - ps
     - 27.5 / 19.2 / 17.5 ps
   * - clk insertion at SS
     - 212.0 to 245.7 ps
     - 212.3 to 239.8 ps
   * - aclk skew at SS
     - -
     - 9.7 ps
   * - Setup at SS / hold at FF (flow)
     - +34.6 / +10.4 ps
     - +30.4 / +10.3 ps
   * - Stage spread (routed)
     - 98.4 ps
     - 104.8 ps

The repair cost 4 ps of setup and widened the stage spread by 6 ps, both well inside their limits. The figures
of the whole sign-off on this layout follow.

Sign-off
--------

The whole sign-off ran on this layout (`signoff run signoff/knn_scorer.toml -j 8 --record`, 11 min 35 s). Its
report, in excerpt::

    signoff 1.6d: knn_scorer (block, asap7); logs in /var/cache/knn_build/signoff/knn_scorer
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  macros       7 of 7 items passed, 47 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   13 of 13 items passed, 139 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  corners      11 of 11 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 173 s
    PASS  routing      6 of 6 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  crossings    2 of 2 items passed, 334 s
    PASS  exceptions   3 of 3 items passed, 402 s
    PASS  constrained  19 of 19 items passed, 402 s
    PASS  clocks       16 of 16 items passed, 402 s
    PASS  sdc          21 of 21 items passed, 403 s
    PASS  bench        16 of 16 items passed, 442 s
    PASS  rtl          7 of 7 items passed, 570 s
    PASS  power        4 of 4 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  drc          3 of 3 items passed, 647 s
    PASS  ir           2 of 2 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 688 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=8 bench_cycles_per_pixel=8 bench_workload_start_ns=2925.1 bench_workload_end_ns=10747 bench_latency_cycles=15 synth_cells=18035 die_area_um2=16862 core_area_um2=15695 cell_area_um2=3283.3 wire_length_um=2.3738e+05 power_mw=61.817 period_ns=0.941 setup_slack_ns=0.034931 hold_slack_ns=0.010445 timed_endpoints=17486 exceptions=2 excepted_endpoints=0 pixel_period_excess_cycles=0 latency_excess_cycles=-7 latency_spread_cycles=0
    SIGNOFF PASS knn_scorer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report.json: setup +34.9 ps (func, SS), hold +10.4 ps (FF) and +23.8 ps (SS), shift mode
setup +4.40 ns, clock skew 28.2 ps, port skew 11.7 ps, clock slew 28.9 ps at TT, power 61.8 mW (SRAMs 49.1 mW),
IR drop 0.64% (4.5 mV), 0 router violations, 0 judged DRC markers (26,143 in rules that stock blocks break
too), 18,035 synthesized cells, 3,952 registers, coverage 100% of lines and branches, mutants 100% and 100%.
