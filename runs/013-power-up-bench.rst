013: the bench at the power-up reset, and the fast grade signed off (release 2.1)
=================================================================================

Release 2.1 signs off release 2.0's fast layout, unchanged, after a correction of the bench at the power-up
reset. No RTL, constraint or layout input changed.

Cause
-----

In run 012 sign-off's ``gatesim`` failed the fast layout's final netlist from its second random power-up state,
in all 12 bench runs, at one sample::

    ERROR cycle 2 (1250): score_valid: after edge 1 is 1, expected 0
    ERROR cycle 2 (1250): score stream: score after edge 1 with no pixel in flight

The bench holds ``rst_n`` low from time zero, so edge 1 is edge l of the power-up reset. The core's in-reset
indicator is a flop (run 006), so the core reset acts on ``score_valid`` from edge l+1, and after edge l the score
register shows what the power-up state held in the last merge stage. The interface delivers a score in flight at
edge l of a core reset in traffic, and no logic can tell a power-up from such a reset at that edge. The bench,
written for a start from zero, judged ``score_valid`` and the score stream from edge l. The same fault shows on the
RTL: with the earlier bench, the RTL in Verilator failed from 5 of 60 random power-up states (2, 7, 21, 41 and 54),
each at edge 1 alone.

The bench's changed lines
-------------------------

The whole bench was read for every output that it judges before its domain's reset has acted:

* ``score_valid``, the score stream and the flag accounting (``check_core``): judged from edge l, where the core
  reset acts from edge l+1. Changed.
* ``score_dist``, ``score_flag`` and ``score_seg``: judged only once the model knows them, from edge l+3, where the
  core's logic reset clears them. Unchanged.
* ``pix_ready``: its register reads ``rst_n`` at the pin, and the interface has it low after edge l. Judged from
  edge l, unchanged.
* ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``: their registers read ``s_axi_aresetn`` at the
  pin, and the interface has them low after the first sampled ``aclk`` edge A (edge 1 in the bench). Judged from
  edge A, unchanged. ``bresp``, ``rresp`` and ``s_axi_rdata`` are judged from A+4, where they are cleared,
  unchanged.
* The rule that the register port's outputs change only at ``aclk`` edges is judged from edge 2; it follows from
  the clocking and holds from any state. Unchanged.

``tests/knn_flagged_reset_tb.sv`` was read for the same fault: it samples no output before edge 32, 16 cycles after
both resets are released, so it judges nothing before a reset has acted, and it was left as it is.

The change (commit f20ae80, 8 lines added, none removed)::

    +  int        power_up_edge;             // the first edge that samples rst_n low, 0 before it
    ...
    +    power_up_edge = 0;                                           (model_init)
    ...
         if (smp_pix_ready !== exp_pix_ready)
           fail("pix_ready", ...);
    +    // At the power-up reset the score outputs show the power-up state after edge l, and the core reset acts on
    +    // them from edge l+1 (pix_ready from edge l)
    +    if (power_up_edge == 0 || n - 1 < power_up_edge + 1)
    +      return;
         if (smp_score_valid !== exp_score_valid)
    ...
         rst_seen[n % 64] = (smp_rst_n === 1'b1);
    +    if (power_up_edge == 0 && !rst_seen[n % 64])
    +      power_up_edge = n;

Only the first reset of a run moves the edge: resets in traffic keep every expectation, among them the delivery of
the score that falls on edge l in ``test=core_reset``. ``eco/bench_power_up.patch`` holds the same diff, and the
recovery of release 1.1's sources takes it out first, so that they still match ``eco/flagged/base_sources.sha256``.

A design that the corrected bench must fail
-------------------------------------------

``tests/faults/power_up_score_valid.patch`` takes the core's in-reset indicator out of the score register
(``score_valid <= last_group``), so that a score held by the power-up state is presented after edge l+1.

* On the RTL: ``make bench-starts`` (``scripts/bench_starts.sh``) runs the bench's workload on the RTL in Verilator
  from all ones and random power-up states 1 to 64. ``rtl/`` passes from all 65. The planted fault fails from 5
  (15, 19, 35, 47 and 51), at edge 2 (edge 3 from state 19), ``score_valid: after edge 2 is 1, expected 0`` and a
  score with no pixel in flight.
* In ``gatesim``: on the fault's synthesized netlist, sign-off's ``gatesim`` fails ``test=core_reset`` from all
  four states, at the core reset in traffic (``score_valid: after edge 4604 is 1``). The power-up itself was not
  caught there: from sign-off's three random states and all ones the netlist held no score at edge l+1, so its
  ``test=workload`` passes.

Both are ``[[fault]]`` entries of ``signoff/knn_scorer_fast.toml``, so every sign-off of the fast grade plants the
fault in a copy and sees both fail (``faults``, 2 of 2 items).

``gatesim`` before and after
----------------------------

* Run 012, earlier bench: 12 of 24 items passed. The 12 synthesized-netlist items passed from every state; the 12
  final-netlist items failed from the second random state, at edge 1.
* Before the new sign-off, run 012's gate-level runs of the final netlist (``65baa910...``) were repeated from the
  command files beside their logs, with the corrected bench: 48 of 48 runs (12 runs, from random states 1 to 3 and
  all ones) passed.
* Run 013: 24 of 24 items passed, on both netlists from every state.

Coverage and mutants with the corrected bench
---------------------------------------------

Run 013's sign-off: lines 100% (319 of 319), branches 100% (74 of 74); mutants 30 of 30 over all modules and 20 of
20 in control logic (one more proved equivalent, one set aside).

More draws (``--only mutants --seed N``) were made to look for a ``knn_flagged`` mutant in the control share. With
seeds 6, 7 and 8 the ``knn_flagged`` mutants again fell among the 30 over all modules, so that item stays listed.
The three draws, made with the benches of the previous commit, left survivors that no run reached:

* seed 6: a clock gate of ``SEGMENT`` 9's byte 0 on the inverted ``aclk``, so that the byte updates one edge early
  (all); the byte strobe of ``K_MINUS_1`` stuck at 1 in ``SEGMENT`` 20's gate enable (control); the merge's
  first-group term ``~in_first[i]`` stuck at 1 (control); ``window_waiting`` inverted in
  ``window_waiting & issuing`` (control);
* seed 7: bit 11 of ``STATUS.SCORES`` stuck at 0 (all);
* seed 8: the byte strobe of ``K_MINUS_1`` stuck at 1 in ``SEGMENT`` 1's gate enable (all).

``tests/knn_config_paths_tb.sv``, a directed bench beside the locked one and an extra bench of both fast-die
configurations, answers five of them: every byte lane of every ``SEGMENT`` register written with its strobe low and
read back; ``SEGMENT`` writes on every segment and byte lane while pixels of that segment stream, with the
handshake moved through every phase of the pixel spacing (113 pixels accepted one edge before a handshake), each
score checked against the settings in force at its acceptance edge; pixels whose four nearest references are in
group 0 after pixels whose list falls before, between and after theirs, at k = 1 to 4; ``STATUS.SCORES`` read at
4,095, 4,096, 8,191 and 8,192 scores. It passes on ``rtl/`` (8,192 pixels, 3.7 s). With it the draws with seeds 7
and 8 leave no survivor, and seed 6 one: ``window_waiting`` inverted, which lets the window access wait one more
cycle behind a pixel. The locked bench on that mutant's RTL passes, with window latencies of 6 to 12 clk edges in
``test=axi_reset`` against 6 to 10 on ``rtl/``; the interface allows 12 ``aclk`` cycles (24 clk edges). It changes the response edge only
within the interface's bound, so no test can fail it without judging a latency that the interface leaves free. It
is listed.

Equivalence of the surviving knn_input mutants
----------------------------------------------

The two control mutants of ``knn_input`` that survived the draw with seed 5 (run 012) are in ``tests/mutants/``.
``make eq-mutant-NAME`` applies a patch to a copy of ``rtl/``, synthesizes it, proves the netlist equal to the
mutated copy, then tries to prove it equal to ``rtl/`` at the ports, with the SRAMs compared at their pins:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Netlist against its own RTL
     - Against ``rtl/``, any power-up state
     - Against ``rtl/``, both after the power-up reset
   * - ``stage_first``'s core reset removed
     - equal (exit 0, 15 s)
     - no answer (exit 2, 545 s): no relation between the registers found
     - no answer (exit 2): budget used up (3,600 s); no port showed a difference
   * - ``window_waiting`` held with the window request
     - equal (exit 0, 14 s)
     - not equal (exit 1, 39 s) at ``g_sram[2].u_sram.u_macro.ce_in``
     - not equal (exit 1, 36 s) at ``g_sram[1].u_sram.u_macro.ce_in``

The proofs from any power-up state were made with ``tools/eq_mutant.sh`` of commit 23afcc6, whose proof against
``rtl/`` used the job of every other proof (mode replace, no reset); the checker then asked for the reset to be
named, and the script of the release compares both designs after it (``EQ_MODE=reset``). Neither is proved
equivalent. The second changes the SRAMs' pins: it repeats the window's read and write cycles
on the same word, which the proof counts as outputs, because the macros are compared at their pins. A proof at the
block's ports alone would need the SRAMs as logic; the equivalence checker refused the memory model in the
netlist (exit 3, a word-level cell with parameters), so that proof was not made. Both stay listed as survivors, with
these outcomes.

Sign-off
--------

``make signoff`` from an empty ``build/`` at commit 23afcc6 rebuilt the fast layout in 4 minutes; its final DEF is
``65baa910...``, equal to run 012's. That sign-off gave SIGNOFF PASS (30 passed, ``faults`` 2 of 2), and the own
checks passed 17 of 17. Commits after it changed no input of the layout (a directed bench, the mutant proofs'
job, the documents), so the release's sign-off runs were made at the release's commit on that layout:

::

    signoff run signoff/knn_scorer_fast.toml --record            (17 min)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed          30 of 30 all, 20 of 20 control
    PASS  coverage     3 of 3 items passed          lines 319 of 319, branches 74 of 74
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS knn_scorer_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    signoff run signoff/knn_scorer_fast.toml --release           (17 min)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS knn_scorer_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/knn_scorer_fast_standard.toml --record   (13 min)
    SIGNOFF PASS knn_scorer-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The runs with ``--record`` wrote the same figures as ``runs/signoff.csv`` already held for ``knn_scorer_fast`` and
``knn_scorer-fast``, so the file is unchanged: setup +25.4 ps at SS at 833 ps (+62.9 ps at 941 ps), hold
+10.2 ps, power 70.7 mW (62.6 mW at 941 ps), 150.06 Mpixel/s, 18,722 cells by synthesis.

Release 1.2 is judged by the same bench. In a clone at commit 0c4a0a4 with an empty ``build/``, ``make eco-synth eco
LAYOUT=eco`` rebuilt release 1.1's sources to ``eco/flagged/base_sources.sha256`` (with the bench's correction
taken out first), the base layers to ``d2e78f44...`` and the fix's final DEF to ``188be2c6...``, both as released,
in 13 minutes, and ``make signoff LAYOUT=eco`` then went on to the sign-off in the same folder::

    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS knn_scorer-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks of ``LAYOUT=eco`` passed 17 of 18: ``eq-eco``, the equivalence of the fix's edited netlist with
the release 1.2 RTL, ends with no answer (exit 2) as in run 011, and stays listed in ``signoff/pending``, so
``make signoff LAYOUT=eco`` exits with an error for that check alone. ``eq-eco-synth`` and ``check-eco-lef``
passed.

Not run
-------

* No RTL, constraint or layout change was made, so no new layout attempt and no RTL equivalence against release
  1.2's RTL were needed; the fast layout's placed netlist is proved equal to ``rtl/`` by ``make eq-layout`` in the
  test command.
* The power-up fault was not seen at the power-up in ``gatesim``, because none of sign-off's states held a score at
  edge l+1 of its synthesized netlist. On that netlist with the kit's Verilog cell models, Verilator changed the
  register port's outputs between ``aclk`` edges from every start, which sign-off's gate-level simulation (with
  models from Liberty) does not; the cause was not traced, and ``make bench-starts`` runs the RTL alone.
* The equivalence of the ``window_waiting`` mutants at the block's ports alone was not decided.
* The directed benches are not run in ``gatesim``, which runs the design's own bench.
* ``LAYOUT=base`` and ``LAYOUT=respin`` were not signed off again. The layout picture was not drawn again: the final
  DEF is run 012's.
