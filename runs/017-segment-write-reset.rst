017: a SEGMENT write at the first edge of a register-port reset (release 3.3)
==========================================================================

Release 3.3 is the default die (``LAYOUT=compact_fast``) laid out again from ``rtl/`` with one repair in
``knn_regport``. The outline, pins, floorplan settings, constraints and flow are release 3.2's.

The failure
-----------

A ``SEGMENT`` write decided at ``aclk`` edge T has its handshake edge at T+2. When the master's reset arrives between
T and T+2, edge A = T+2 is the first edge that samples ``s_axi_aresetn`` low. ``segment_write`` and the strobes were
loaded at T, and each byte's clock gate opened at A on ``segment_write & strobe`` alone, so the register took the
offered value at A, also when the master had dropped ``awvalid`` and ``wvalid`` there. A pixel accepted at edge A or
A+1 was then scored with the offered k and threshold, against the interface's rule (Register-port reset) that it is
scored with those in force before the reset. ``SEGMENT`` itself reset at A+4 as specified. The window request was
already gated by ``axi_released``, so a window write offered the same way did not reach the memory.

The other actions of the port at a handshake edge were read for the same fault: the window request (gated by
``axi_released``), ``bvalid``, ``rvalid`` and ``bresp`` and the read data's clock gate (``response_open``, the
same term), the access registers (loaded only while the port is idle), and the ``STATUS`` take, whose flagged
scores stay pending for the next ``STATUS`` read as the interface states. None needed a change.

The repair
----------

``rtl/knn_regport.sv``: the byte gates take ``segment_strobe = strobe & {8{axi_released}}``, where ``axi_released``
is ``s_axi_aresetn`` and its last sample, both high. A register write whose handshake edge samples the reset low
therefore has no effect, whether the valids are still high there or not. The file of releases 1.2 to 3.2 is kept as
``eco/release_3_2/knn_regport.sv`` (below).

The bench
---------

``tests/knn_regport_reset_tb.sv`` is an extra bench of every configuration that judges ``rtl/``. Segments 3 and 20
(one in each copy of the write data) hold references at 0, 4, 16 and 36 from the pixel in group 0 and far ones
elsewhere. With ``SEGMENT`` at k = 1 and 0x7FFFF, or at k = 2 and 3, a write of k = 4 and threshold 0 is decided at
T; ``s_axi_aresetn`` falls after T with the valids dropped, or kept through A; and a pixel is accepted at A or at
A+1. The same write without a reset, with the pixel at H and H+1, is the control. 24 cases; each checks the
acceptance edge, that no response comes, the score (distance, flag, segment, latency), ``SEGMENT`` after the reset,
and a pixel after it. Built with ``-DKNN_LANES_4`` it runs the design at four lanes (latency 23).

On the RTL of release 3.2 it fails all 16 reset cases at both lane counts; on ``rtl/`` it passes at both:

::

    make mutant-bench-knn_regport_segment_write_at_reset
    rtl/ passes tests/knn_regport_reset_tb.sv +test=regport_reset: summary: 24 cases, 48 pixels scored
    caught knn_regport_segment_write_at_reset by tests/knn_regport_reset_tb.sv +test=regport_reset: BENCH FAIL: 16 errors, first: ERROR 3229665: pixel accepted at edge 3857: segment 3 distance 36 flag 1, expected 3 0 0
    make mutant-benches-four-lanes
    rtl/ passes tests/knn_regport_reset_tb.sv +test=regport_reset: summary: 24 cases, 48 pixels scored
    caught knn_regport_segment_write_at_reset by tests/knn_regport_reset_tb.sv +test=regport_reset: BENCH FAIL: 16 errors, first: ERROR 3356433: pixel accepted at edge 4001: segment 3 distance 36 flag 1, expected 3 0 0

``tests/mutants/knn_regport_segment_write_at_reset.patch`` turns ``rtl/`` into the RTL of release 3.2, so that
``make mutant-benches`` (eight lanes) and ``make mutant-benches-four-lanes`` (a step of continuous integration)
show the bench failing it. The sign-off's coverage run took the bench: ``BENCH PASS``, 24 cases.

Sign-off
--------

``make signoff`` from an empty ``build/`` at commit f5127f9, in a clean clone, synthesized ``rtl/`` at 833 ps and
laid it out to the final DEF ``a87c96d2...``, then ran the whole sign-off with
``signoff/knn_scorer_compact_fast.toml`` and the project's checks (2,117 s in all). Later commits change no input
of the layout: documents, the Makefile's comments and the layout picture.

::

    PASS  placement    4 of 4 items passed          die 144.882 x 92.880 um, 73.0% of the core
    PASS  size         2 of 2 items passed          19,061 cells, buffers and ties aside
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed        setup +24.5 ps (func, SS), hold +10.0 ps (FF)
    PASS  routing      6 of 6 items passed          215,591 um, 0 violations
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed          lines 100%, branches 100%
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed          70.14 mW on test=workload,period_ns=0.833 at TT
    PASS  ir           2 of 2 items passed          0.859% on VDD, 0.644% on VSS
    PASS  mutants      2 of 2 items passed          30 of 30 all, 20 of 20 control, one set aside by rule
    PASS  faults       2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS knn_scorer_compact_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    project checks: 18 passed, 0 failed

Synthesis gave 19,094 cells against 18,730 for release 3.2's RTL with the same script: 5 more in the register
port, and 355 more in the lanes, where the timing-driven mapping took another course (slack at synthesis on ``clk``
+132.8 ps against +98.4 ps). The project's checks, in excerpt:

::

    PASS floorplan.utilization: 67.6% of a 140.56 x 88.56 um core (cells 2795.0 um2, macros 5617.9 um2)
    PASS cells.slvt_share: 827 of 22051 cells are SLVT, 3.8% (limit 32%)
    PASS cells.utilization: 73.0% of the core with taps and macros, cells 3402.3 um2 (ceiling 76%)
    PASS clocks.clk.SS: 3015 registers, insertion 234.2 to 254.3 ps (mean 246.5), skew 20.1 ps (limit 30)
    PASS clocks.aclk.SS: 955 registers, insertion 136.8 to 146.7 ps (mean 143.2), skew 10.0 ps (limit 30)
    PASS stages.spread: 75.5 ps over L1, L2, L3, S, M, score (limit 140 ps)
    PASS abstract: 234 pins, outline and blockages equal

On the same layout, in the same clone, one at a time:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/knn_scorer_compact_fast.toml --record``
     - SIGNOFF PASS, 29 passed (record not applicable: written)
     - 1,044 s
   * - ``signoff run signoff/knn_scorer_compact_fast.toml --release``
     - SIGNOFF PASS, 30 passed, record 23 of 23
     - 1,145 s
   * - ``signoff run signoff/knn_scorer_compact_fast_standard.toml --record`` (``knn_scorer_compact-fast``)
     - SIGNOFF PASS, 28 passed (record written); setup +62.0 ps at 941 ps
     - 938 s
   * - ``signoff run signoff/knn_scorer_compact_fast_standard.toml --release``
     - SIGNOFF PASS, 29 passed, record 22 of 22
     - 783 s

``runs/signoff.csv`` holds the figures of both ``--record`` runs. Against release 3.2 (run 016): setup +24.5 ps
(was +27.6) at 833 ps and +62.0 ps (was +65.1) at 941 ps, hold +10.0 ps (was +10.6), 215,591 um of wire (was
212,283), 70.14 mW at 1.2 GHz and 62.13 mW at 1.0625 GHz (were 70.23 and 62.21), static IR drop on VDD 0.859% and
0.761% (estimates, as before). The ``clk`` tree's skew at SS rose from 11.3 to 20.1 ps and its mean insertion from
211.5 to 246.5 ps, within the 30 ps limit. At a release the extra benches do not count; the sign-off's own draw,
judged by the locked bench alone, still caught 30 of 30 and 20 of 20 at both grades.

Released layouts
----------------

Releases 1.2 to 3.2 share one RTL, ``rtl/`` with ``eco/release_3_2/knn_regport.sv``. ``RTL_RELEASE=3.2`` builds
the layouts ``fast``, ``compact`` and ``compact_fast`` from it in ``build/release_3_2/``, and release 1.2's fix
(``LAYOUT=eco``) and the recovery of release 1.1's sources use it. In one build folder, with the Makefile of commit
f5127f9 (the commits after it up to these runs change documents only):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Command
     - Final DEF
     - Release
   * - ``make finish LAYOUT=compact_fast RTL_RELEASE=3.2``
     - ``63e0dc1a...``
     - 3.1 and 3.2
   * - ``make finish LAYOUT=fast RTL_RELEASE=3.2``
     - ``65baa910...``
     - 2.0 and 2.1
   * - ``make finish LAYOUT=compact RTL_RELEASE=3.2``
     - ``f1f0ed6e...``
     - 3.0
   * - ``make eco-synth eco LAYOUT=eco``
     - ``d2e78f44...`` (base), ``188be2c6...``
     - 1.1 and 1.2

All are the released digests.

The rehearsal of continuous integration on a clean clone of commit f128448, with an empty ``HOME``, ran
``.ci/run``: ``make ci`` passed 22 of 22 steps (the new ``mutant-benches-four-lanes`` among them) in 1,061 s.

Not run
-------

* ``tests/knn_regport_reset_tb.sv`` runs on the RTL only. Sign-off's gate-level simulation runs the locked bench;
  the equivalence check of the routed netlist with ``rtl/`` (``equiv``, 6 of 6) is what ties the layout to the
  repaired RTL. A trial of the new bench on the routed netlist with the cell models and no delays raced at the
  clock edges (the control cases failed as well) and was not pursued.
* The four-lane design is simulated, not synthesized or laid out.
* ``ID`` still reads 0x4B4E0803, since the locked bench holds it, so firmware cannot tell release 3.3 from 3.2.
* Releases 1.2, 2.1, 3.0, 3.1 and 3.2 were not signed off again. Their configurations judge ``rtl/``, which is
  now release 3.3's, so a sign-off of their layouts would compare them with the repaired RTL.
