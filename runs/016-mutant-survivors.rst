016: the mutant survivors answered (release 3.2)
================================================

Release 3.2 is release 3.1's die, rebuilt unchanged, with a directed bench that answers the mutants that survived
sign-off's draws with seeds 5 to 11. ``rtl/``, the locked bench, the constraints, the flow and every layout are as
in release 3.1. Each survivor was read cycle by cycle at the block's pins, at the SRAMs' pins and at the clock gates'
enables. Where it breaks a rule that can be stated to chip integration, the rule went into the specification and
the bench judges it. The one that breaks none stays listed.

Rules and the bench
-------------------

The specification now states three rules:

* *Memories*: the SRAM schedule. A pixel accepted at edge a enables all eight SRAMs in the cycles after edges a+1 to
  a+8. A window access with handshake edge H enables its own SRAM once, in the cycle after edge H+2, or right behind
  the last read of a pixel still reading then, and a window write once more, with the write enable, two cycles
  later. No other cycle enables an SRAM.
* *Memories*: the address pins hold while every SRAM is disabled.
* *Test and clock gating*: each datapath gate (each lane's pixel copy, L1, L2 and L3, the sorter's two, the merge's,
  the threshold lookup and the pixel settings) is enabled only while a pixel is in flight, for ``GROUPS`` cycles a
  pixel (one for the copy, lookup and settings), and is disabled from edge l+3 of a core reset until the next pixel.

``tests/knn_sram_gates_tb.sv`` judges them. It reads inside the design through probes bound to the SRAM macro and
to the clock-gate cell, which find their SRAM, lane and unit from the instance path, so the same bench runs on the
hierarchical RTL and on sign-off's flattened mutant netlist. ``+test=window_sram`` loads segment 1 with 128 window
writes, makes 32 more accesses on an idle input, then 64 offered while a pixel stream of segment 1 runs, and compares every SRAM's enable,
write enable and address with the schedule in every cycle (224 accesses timed, window requests sampled 0 to 7 edges
after a pixel's acceptance: 6, 5, 3, 4, 5, 5, 6 and 12 times). ``+test=clock_gates`` counts each gate's enabled
cycles over 15 pixels alone and in bursts, then makes 40 core resets of 1, 3, 5, 7 and 9 cycles at every phase of a
pixel stream, and requires every gate disabled in each cycle in which no pixel is in flight. Both runs take 0.15 s.
The bench is an extra bench of every configuration that judges ``rtl/``.

``make mutant-benches`` applies each patch of ``tests/mutants/`` that names a bench to a copy of ``rtl/`` and
requires that bench to fail it and to pass ``rtl/``. In the rehearsal of continuous integration on a clean clone
of commit 68fd524, in excerpt:

::

    rtl/ passes tests/knn_sram_gates_tb.sv +test=window_sram: summary: window_sram, 3738 cycles checked, 0 with no pixel in flight, 224 window accesses timed, 111 pixels
    rtl/ passes tests/knn_sram_gates_tb.sv +test=clock_gates: summary: clock_gates, 4789 cycles checked, 2464 with no pixel in flight, 128 window accesses timed, 255 pixels
    caught knn_input_window_waiting_inverted by tests/knn_sram_gates_tb.sv +test=window_sram: BENCH FAIL: 70 errors, first: ERROR 1928625: cycle 2312: SRAM enables 00000000, expected 00000100
    caught knn_sorter_candidate_valid_reset by tests/knn_sram_gates_tb.sv +test=clock_gates: BENCH FAIL: 206 errors, first: ERROR 1687599: cycle 2023: sorter smallest gate 0 enable 1 with no pixel in flight (last acceptance 2017, core reset 2020 to 2020)
    mutant benches: 9 of 9 mutants caught

Given a patch and a bench that does not catch it (``knn_input_stage_first_reset`` against ``+test=clock_gates``),
the script fails: ``FAIL knn_input_stage_first_reset survives``, ``0 of 1 mutants caught``, exit 1.

Each survivor
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Mutant (patch in ``tests/mutants/``)
     - Draws
     - What it changes
     - Answer
   * - ``window_waiting`` held with the request (``knn_input_window_waiting_hold``)
     - seed 5 (108, control)
     - The window read repeats in every cycle while the request stands, and a write's read-modify-write repeats on
       the same word.
     - Window schedule; ``+test=window_sram`` fails it (705 errors, first at the first window access).
   * - ``window_waiting`` inverted in ``window_waiting & issuing`` (``knn_input_window_waiting_inverted``)
     - seed 6 (control)
     - A request waiting behind a pixel drops and takes up its wait on alternate edges, so its read comes one
       cycle after the pixel's last read at half of the phases. The response stays within the interface's bound.
     - Window schedule; ``+test=window_sram`` fails it (70 errors).
   * - ``window_waiting & issuing`` dropped (``knn_input_window_waiting_issuing_dropped``)
     - seed 10 (4)
     - The same as the inverted term.
     - Window schedule; ``+test=window_sram`` fails it (70 errors).
   * - ``window_idle`` blind to the busy steps (``knn_input_window_idle_busy``)
     - seed 11 (17)
     - The request is taken again during the access's read and merge steps, which repeats the SRAM cycles.
     - Window schedule; ``+test=window_sram`` fails it (663 errors).
   * - ``window_idle`` blind to ``window_done`` (``knn_input_window_idle_done``)
     - seed 11 (103, control)
     - The access starts again once done, while the request stands.
     - Window schedule; ``+test=window_sram`` fails it (198 errors).
   * - SRAM address loaded from the window word whenever no pixel issues (``knn_input_sram_address_window``)
     - seed 11 (99, control)
     - The address pins take the window word in idle cycles, while every SRAM is disabled.
     - Address hold; ``+test=window_sram`` fails it (357 errors).
   * - ``issue_valid`` stuck at 1 (``knn_input_issue_valid_stuck``)
     - seed 9 (0), seed 11 (26)
     - The stage valid flags are set in every cycle, so the lanes', sorter's and merge's gates open between
       pixels. No output changes.
     - Clock gates; ``+test=clock_gates`` fails it (61,012 errors, from the first idle cycle).
   * - ``issue_valid`` set in every cycle after the core reset (``knn_input_issue_valid_held``)
     - seed 9 (12)
     - As above, after the reset.
     - Clock gates; ``+test=clock_gates`` fails it (60,930 errors).
   * - ``candidate_valid`` set through the core reset (``knn_sorter_candidate_valid_reset``)
     - seed 10 (106, control)
     - The sorter's output gate opens while the reset is held and the merge's list gate after it; the merge folds
       one stale group, which the next pixel's first group drops.
     - Clock gates; ``+test=clock_gates`` fails it (206 errors, at a core reset of one cycle in a pixel stream).
   * - ``stage_first``'s core reset removed (``knn_input_stage_first_reset``)
     - seed 5 (104, control), seed 9 (98, control)
     - The first flags of the pixels that the reset drops shift out during the reset and at most three cycles
       after it, with their valid flags clear. The sorter's candidate and output registers and the merge read a
       first flag only beside its valid flag (the merge's ``first_group`` is ``in_valid & in_first``, and its list
       and the threshold's registers load only on valid groups), so no pin, SRAM cycle or gate enable changes.
     - No rule is broken, so no bench: listed. The equivalence checker gave no answer again (below).

Equivalence of the stage_first mutant
-------------------------------------

The equivalence checker was given the mutant once more: its netlist, synthesized from a patched copy of
``rtl/`` with the project's synthesis script (35 s), against ``rtl/``, both designs compared after ``rst_n`` and
``s_axi_aresetn`` are held low for 8 cycles, the SRAMs compared at their pins, and the synthesis stages as hints. ``tools/README.rst`` gives the jobs.

* With the budget doubled to 7,200 s: no answer (exit 2) at 4,709 s, when the search for a relation between the
  registers used up its share. The checker noted that the reset leaves registers unset, and that the claim may
  hold if those registers may take any value chosen after the reset.
* With the registers that no reset sets taken so, and a budget of 3,600 s: no answer (exit 2) at 2,411 s, with
  no relation between the registers found.
* With ``rst_n`` held high after the power-up reset, so that later core resets are excluded: refused (exit 4),
  since ``rst_n`` would be both held and the reset.

The mutant stays listed, not proved equivalent.

Draws
-----

Sign-off's draws were made again with the bench in the configurations (``signoff run CONFIG --only mutants --seed
N``), the old seeds 5, 6, 9, 10 and 11 and the new seeds 12 and 13 with ``signoff/knn_scorer_compact_fast.toml``,
and the new seeds with ``signoff/knn_scorer_compact_fast_standard.toml`` too. The two grades' configurations run the
same benches on the same RTL and differ only in the period, and they drew the same mutants with the same verdicts.
Counts are caught of drawn, with the mutants proved equivalent or set aside replaced.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Draw
     - All modules
     - Control
     - Mutants the new bench caught first, and survivors
   * - seed 5
     - 30 of 30
     - 19 of 20
     - 108 (``window_waiting`` held) by ``window_sram``. Survivor 104, ``stage_first``'s core reset removed.
   * - seed 6
     - 30 of 30
     - 20 of 20
     - 109 (``window_waiting`` inverted) by ``window_sram``.
   * - seed 9
     - 30 of 30
     - 19 of 20
     - 0 and 12 (``issue_valid`` stuck at 1, and set after the reset) by ``clock_gates``. Survivor 98, the
       ``stage_first`` mutant.
   * - seed 10
     - 30 of 30
     - 20 of 20
     - 4 (``window_waiting & issuing`` dropped) by ``window_sram``; 106 (``candidate_valid`` through the reset)
       and 109 (a lane's ``square_valid`` set through the reset) by ``clock_gates``.
   * - seed 11
     - 30 of 30
     - 20 of 20
     - 17 and 103 (``window_idle`` blind) and 99 (the address from the window word) by ``window_sram``; 26
       (``issue_valid`` stuck at 1) by ``clock_gates``.
   * - seed 12, both grades
     - 30 of 30
     - 20 of 20
     - 10 and 29 (lanes' stage valid flags set through the reset) by ``clock_gates``. No survivor.
   * - seed 13, both grades
     - 30 of 30
     - 20 of 20
     - 0 (``issue_valid`` set through the reset), 28 and 29 (a lane's ``square_valid`` stuck at 1, and its reset
       removed) by ``clock_gates``; 7 (an SRAM address bit inverted at SRAM 7) by ``window_sram``. No survivor.

Every draw put its ``knn_flagged`` mutants among the 30 over all modules (one each, two with seed 5), and each was
caught. None fell among the control mutants, so that item stays listed. At a release only the design's own bench
counts; by it alone, the lowest shares were 86.7% of all (seed 13) and 80% of control (seed 11), above the bars
of 85% and 70%. The sign-off's own draw in the clean run below caught 30 of 30 and 20 of 20 with one mutant
set aside by rule.

Sign-off
--------

``make signoff`` from an empty ``build/`` at commit f964d1d, in a clean clone, synthesized ``rtl/`` at 833 ps and
rebuilt the layout to the final DEF ``63e0dc1a...``, release 3.1's, then ran the whole sign-off with
``signoff/knn_scorer_compact_fast.toml`` and the project's checks (2,925 s in all). Commits after f964d1d change no
input of the layout or of the sign-off: documents, the tools' README, and an optional setting of the
equivalence script whose default job is unchanged.

::

    PASS  placement    4 of 4 items passed          die 144.882 x 92.880 um, 72.5% of the core
    PASS  slack        36 of 36 items passed        setup +27.6 ps (func, SS, pix_valid), hold +10.6 ps (FF)
    PASS  routing      6 of 6 items passed          212,283 um, 0 violations
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed          lines 100%, branches 100%
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed          70.23 mW on test=workload,period_ns=0.833 at TT
    PASS  ir           2 of 2 items passed          0.859% on VDD
    PASS  mutants      2 of 2 items passed          30 of 30 all, 20 of 20 control, one set aside by rule
    PASS  faults       2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS knn_scorer_compact_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    project checks: 18 passed, 0 failed

The project's checks read as in run 015 (SLVT 6.6%, 72.5% of the core, ``clk`` skew 11.3 ps at SS, stage spread
63.4 ps, 8 chains in the scan simulation, 953 output samples known after reset, the abstract equal to release
3.0's). On the same layout:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/knn_scorer_compact_fast.toml --release``
     - SIGNOFF PASS, 30 passed, record 23 of 23
     - 1,206 s
   * - ``signoff run signoff/knn_scorer_compact_fast_standard.toml`` (``knn_scorer_compact-fast``)
     - SIGNOFF PASS, 29 passed, record 22 of 22; setup +65.1 ps at 941 ps
     - 1,089 s
   * - ``signoff run signoff/knn_scorer_compact_fast_standard.toml --release``
     - SIGNOFF PASS, 29 passed, record 22 of 22
     - 932 s

At a release the extra benches do not count: the sign-off's own draw is then judged by the locked bench alone, and
it still caught every mutant drawn. The figures of ``runs/signoff.csv`` were not written again, since the layout and
its figures are release 3.1's, and the record checks passed against them.

In the same clean clone, ``make finish LAYOUT=fast`` rebuilt the fast die to ``65baa910...`` (245 s), ``make
eco-synth eco LAYOUT=eco`` release 1.1's base layers to ``d2e78f44...`` and release 1.2's final DEF to
``188be2c6...`` (694 s), and ``make check-compact-fast-lef`` among the project's checks rebuilt release 3.0's die
to ``f1f0ed6e...``, all as released. The rehearsal of continuous integration on a clean clone of commit 68fd524,
with an empty ``HOME``, passed 21 of 21 steps in 19 min 22 s.

Not run
-------

* The SRAM schedule is not checked across a core reset or a register-port reset, where a window access may end
  with ``SLVERR``. ``+test=clock_gates`` makes its resets with no window access. The gates of the input stage, the
  window data, the score register and the register port are not judged by the clock-gate rule (review row R38).
* No equivalence proof was tried for the mutants that the bench now catches.
* Releases 1.2, 2.1 and 3.0 were not signed off again. Their configurations (``signoff/knn_scorer_eco.toml``,
  ``signoff/knn_scorer_fast.toml``, ``signoff/knn_scorer_fast_standard.toml``, ``signoff/knn_scorer_compact.toml``)
  now hold the new bench, and release 1.2's the three earlier directed benches as well, which were run in none of
  their sign-offs. Their layouts were not rebuilt in this release, since no input of them changed.
