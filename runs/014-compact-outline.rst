014: compact outline at 941 ps (release 3.0)
============================================

Release 3.0 lays out ``rtl/`` (revision 0x03) at the standard grade's 941 ps on a die 20% smaller than the
standard die's 181.602 x 92.880 um (16,867 um\ :sup:`2`), as a derivative beside the released dies
(``LAYOUT=compact``). The limit is 13,490 um\ :sup:`2`. The RTL, bench, constraints and port budgets are the
standard grade's.

Plan
----

The height stays at 92.880 um, since the two SRAM rows of 42 um set it, and the width is recovered. The picture
of the standard die shows about 8 um of empty channel behind each SRAM's east face, which has no pins, and 2 um
halos on both sides of every SRAM. The core is 2,603 sites by 328 rows (140.562 x 88.560 um, die 144.882 x
92.880 um, 13,457 um\ :sup:`2`), 680 sites narrower than the standard core, so that the pins that move with the
east edge stay on the 0.432 um grid. Synthesis at 941 ps gave 2,713 um\ :sup:`2` of cells (18,097 cells), so the
floorplan starts at 66.9%. The specification's floorplan section gives the whole plan, and review rows R21 to R26
its risks.

Two floorplans were considered for this core, at the standard floorplan's region density of 0.55:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Width it needs
     - Outcome
   * - Columns: each lane column closed up to its own SRAM, every SRAM's pins facing west
     - 4.00 (input) + 4 x (9.36 + 16.72 + 2 x 2.00) + 20.97 (east) = 145.3 um
     - does not fit the 140.56 um core: the floorplan stage, run with a copy of the compact settings that names
       this arrangement, stops with "a lane does not fit beside its SRAM" (columns of 28.90 um against 30.08 um).
       Not laid out.
   * - Pairs: columns 0 and 1, and 2 and 3, back to back, columns 1 and 3 mirrored
     - 4.00 + 4 x 9.36 + 4 x (16.72 + 2.00) + 20.97 = 137.3 um
     - fits with 3.3 um to spare, which widens the four lane strips of each row to about 10.2 um. Laid out, and
       closed.

The pairs save four halos and give every SRAM pin face its own lane strip, so the columns floorplan would only fit
at a region density of about 0.62 or with narrower halos, and it keeps a dead strip behind every SRAM. The pairs
were laid out first, and since they closed no other outline was tried.

Floorplan of the pairs
----------------------

From the floorplan stage's log::

    Floorplan: core 140.562 x 88.560 um, die 144.882 x 92.880 um, utilization 66.9%
    Floorplan: input strip 4.00 um, SRAM pairs with lane strips of 10.18 um for lanes 9.36 um wide, east strip 20.97 um
    Floorplan: SRAM 0 at (18.144, 2.160) R0
    Floorplan: SRAM 1 at (34.992, 2.160) MY
    Floorplan: SRAM 2 at (76.032, 2.160) R0
    Floorplan: SRAM 3 at (92.880, 2.160) MY
    Floorplan: SRAM 4 at (18.144, 48.696) MX
    Floorplan: SRAM 5 at (34.992, 48.696) R180
    Floorplan: SRAM 6 at (76.032, 48.696) MX
    Floorplan: SRAM 7 at (92.880, 48.696) R180
    Floorplan: region east     (121.76, 2.16) to (142.72, 46.33), 55% full
    Floorplan: region lane0    (6.16, 2.16) to (16.14, 46.16), 51% full
    Floorplan: region lane1    (53.71, 2.16) to (63.87, 46.16), 51% full
    Floorplan: region lane2    (63.87, 2.16) to (74.03, 46.16), 51% full
    Floorplan: region lane3    (111.60, 2.16) to (121.76, 46.16), 51% full
    Floorplan: 232 of 232 pins placed from flow/pins_release_1_2.csv

The SRAMs of a pair stand 0.128 um apart, the remainder of the column grid. Pins of the east half of release 1.2's
list moved 36.720 um west with the east edge, the others kept their places.

Layout
------

Each stage's worst slack, from the flow's logs (extraction set up as sign-off's on the routed stages):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold (worst of SS and FF, both modes)
     - Other
   * - Placement
     - +2.9 ps
     - +8.6 ps
     - trial global route: no overflow after 4 extra passes, tightest area 98%
   * - Clock tree, before repair
     - -59.0 ps
     - -48.9 ps
     - 
   * - Clock tree, repaired
     - +16.7 ps
     - +10.2 ps
     - 373 hold buffers in the repair, stage spread 93.2 ps
   * - Global route, repaired
     - +22.1 ps
     - +11.9 ps
     - tightest area 100% of what detailed routing can fill, 0.0% of the die above
   * - Detailed route
     - +23.9 ps
     - +11.5 ps
     - 0 violations, 0 antenna violations
   * - Repair on the routed layout
     - +25.3 ps
     - +12.7 ps
     - 52 nets changed, 72.3% placed

The layout took under 4 minutes from the floorplan to GDS. The fast die at the same stages started from -41.5 ps
at placement (at 833 ps), and its global route had its tightest area at 102%, with 0.1% of the die above 100%.
The compact die's wire is 12% shorter (213,644 against 241,708 um), because the lanes moved closer to the input
stage and to the east strip and the dead channels are gone.

The stage table on the final layout (``make stage-timing LAYOUT=compact``), at SS:

::

    Stage             Slack(ps)     Data  Cells Cell(ps) Wire(ps)  Endpoint
    SRAM address          333.9    732.8      6    373.4     15.1  g_sram[6].u_sram.u_macro/wd_in[6]
    SRAM read              44.7   1040.3     17    565.1      6.2  g_lane[4].u_lane.magnitude[63]$_DFF_P_/D
    pixel broadcast       243.1    805.3      5    455.0     25.5  g_lane[1].u_lane.difference_valid$_DFF_P_/D
    L2                     39.1   1055.1     17    700.4      3.1  g_lane[6].u_lane.square[59]$_DFF_P_/D
    L3                     31.9   1057.3     18    727.6      1.4  g_lane[3].u_lane.distance[10]$_DFF_P_/D
    X                     418.9    645.3      3    240.3     40.6  u_sorter.candidate[83]$_DFF_P_/D
    S                      57.4   1041.8     16    711.9      4.7  u_sorter.smallest[34]$_DFF_P_/D
    score                  38.9   1062.5     15    714.1      3.7  u_threshold.score_dist[5]$_DFFE_PP_/D
    pixel pins in          25.4   1040.7      6    197.0      2.8  u_input.in_flight[0]$_DFF_P_/D

Every stage is cell-bound: the longest wire share is the 40.6 ps of the lanes' distances to the sorter, which has
more than 400 ps to spare. The worst path of the die is ``pix_valid`` into the input stage, a port path whose
budget of 612 ps outside the macro sets it, and not the floorplan. The clock tree reaches ``clk``'s 3,015
registers in 205.4 to 214.3 ps at SS (skew 8.8 ps) and the SRAMs' clock pins in 211.7 to 217.1 ps.

Sign-off
--------

``make signoff LAYOUT=compact`` from an empty ``build/`` at commit a723b8f rebuilt synthesis and the layout
(about 4 minutes of layout), to the final DEF ``f1f0ed6e...``, the same as that of the first compact layout, and then ran the whole sign-off with ``signoff/knn_scorer_compact.toml`` (19 minutes):

::

    PASS  placement    4 of 4 items passed          die 144.882 x 92.880 um, 72.2% of the core
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed        setup +26.0 ps (func, SS), hold +12.7 ps (FF)
    PASS  routing      6 of 6 items passed          213,644 um, 0 violations
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed          lines 319 of 319, branches 74 of 74
    PASS  power        4 of 4 items passed          61.88 mW on test=workload at TT
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed          0.763% on VDD, 0.569% on VSS
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed          30 of 30 all, 20 of 20 control
    PASS  goals        6 of 6 items passed          die_area_um2 13457 (at most 13490)
    PASS  faults       2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS knn_scorer_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sorter's directed bench then joined the configuration (commit cf14472). At commit 9015aa1, on the same layout
and in the same folder:

::

    signoff run signoff/knn_scorer_compact.toml              (22 min)
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS knn_scorer_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/knn_scorer_compact.toml --release    (19 min)
    SIGNOFF PASS knn_scorer_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures in ``runs/signoff.csv`` are those of the first compact sign-off (``--record``), made on a layout of
the sources of commit 93ff755 before the routed utilization ceiling joined the compact settings. That layout had
the same final DEF, and this run's ``record`` check found every figure within 2%.

The project's checks then passed 17 of 17 (37 minutes for the whole target). On the compact outline they read:

::

    PASS floorplan.utilization: 66.9% of a 140.56 x 88.56 um core (cells 2713.0 um2, macros 5617.9 um2)
    PASS floorplan.height: die height 92.880 um, core width over height 1.59
    PASS macros.sram1.row: orient FN, bottom 2.160 against core bottom 2.160, FIXED
    PASS pins.heights: 97 pixel and score pins of flow/pins_release_1_2.csv, 0 at another height: []
    PASS fanout.data_flops: 3970 flops, most loads 23 at u_sorter.out_first[1]$_DFF_P_ (limit 24), 0 over: []
    PASS cells.slvt_share: 509 of 20728 cells are SLVT, 2.5% (limit 32%)
    PASS cells.utilization: 72.1% of the core with taps and macros, cells 3299.9 um2 (ceiling 76%)
    PASS clocks.clk.SS: 3015 registers, insertion 205.4 to 214.3 ps (mean 211.2), skew 8.8 ps (limit 30)
    PASS stages.spread: 95.0 ps over L1, L2, L3, S, M, score (limit 140 ps)
    RESET-X PASS: 953 output samples known, resets of 8 clk and 1 aclk cycles, 64 idle cycles
    PASS spares.regions: 11 unit regions, without a group: none; groups in no unit region: none
    PASS pins.places: 87 pins in place, 145 moved -36.720 um with the east edge, 0 elsewhere: []
    own checks: 17 passed, 0 failed

The floorplan check's two new damages (a pixel pin one row higher, SRAM 1 turned to face west) are caught, as
are its seven earlier ones.

Against the fast die judged at 941 ps and release 1.2, all from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, run 014
     - Fast die at 941 ps, run 013
     - Release 1.2, run 011
   * - Die area
     - 13,457 um\ :sup:`2`
     - 16,867 um\ :sup:`2`
     - 16,867 um\ :sup:`2`
   * - Utilization, floorplan / final
     - 66.9% / 72.2%
     - 53.4% / 57.8%
     - 53.1% / 57.7%
   * - Cell area
     - 3,302 um\ :sup:`2`
     - 3,366 um\ :sup:`2`
     - 3,341 um\ :sup:`2`
   * - Wire length
     - 213,644 um
     - 241,708 um
     - 238,950 um
   * - Power on the workload at TT (estimate)
     - 61.9 mW
     - 62.6 mW
     - 62.3 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 0.76 / 0.57%
     - 0.65% on VDD
     - 0.64 / 0.50%
   * - Worst setup at SS
     - +26.0 ps
     - +62.9 ps
     - +34.3 ps
   * - Worst hold at FF
     - +12.7 ps
     - +10.2 ps
     - +12.8 ps

The IR drop is about a sixth higher. The same current reaches the cells over 13 M9 straps of each rail instead
of 16 and 17, which is taken to be the cause; the drop map was not analysed further. The fast die reads more setup slack at 941 ps because its netlist was synthesized for 833 ps.

Released layouts
----------------

The floorplan script and the clock tree stage changed for the compact die: the SRAM places and orientations come
from a table that the standard arrangement fills as before, and an SRAM clock buffer goes east of its pin when the
SRAM is mirrored. With the flow of commit 93ff755, ``make finish`` rebuilt the fast layout to its released final
DEF ``65baa910...``, and ``make eco-synth eco LAYOUT=eco`` rebuilt release 1.1's base layers to ``d2e78f44...``
and release 1.2's fix to ``188be2c6...``, as released (15 minutes for both). The floorplan check passed 63 items
and its damaged copies 8 of 8 on the rebuilt fast layout, with the checks' new settings and outline options.

Mutant draw with seed 9
-----------------------

A draw of sign-off's mutants with ``--seed 9`` (``signoff run signoff/knn_scorer_fast.toml --only mutants --seed
9``) left four survivors: 27 of 30 over all modules and 19 of 20 in the control share, above the bars of 85% and
70%.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 14 (all)
     - ``knn_sorter.sv``: ``precedes[7][2]`` stuck at 1 in lane 2's count of the lanes ahead of it in pair 3
     - caught by the new ``tests/knn_sorter_ranks_tb.sv`` (review row R27)
   * - 0 (all)
     - ``knn_input.sv``: ``issue_valid`` stuck at 1
     - survives; listed
   * - 12 (all)
     - ``knn_input.sv``: ``issuing`` stuck at 1 in the logic of ``issue_valid``, so that it is set after the core
       reset
     - survives; listed, and tried by ``make eq-mutant-knn_input_issue_valid_held``
   * - 98 (control)
     - ``knn_input.sv``: the core reset of ``stage_first`` removed
     - survives; the mutant of run 013, listed

With the new bench in ``signoff/knn_scorer_compact.toml``, the same draw (``--only bench,mutants --seed 9``) caught
mutant 14 by ``knn_sorter_ranks_tb`` and left the other three. Mutants 0 and 12 keep ``issue_valid``, and so the
valid flags of the lanes, the sorter and the merge, set between pixels. The SRAMs' enables come from ``issuing``
and stay as they were. The lane, sorter and merge registers then load stale data between pixels, the merge folds
it into its list after a pixel's last group, and the next pixel's first group drops that list, so no score,
flag or register read should change. ``make eq-mutant-knn_input_issue_valid_held`` proved mutant 12's netlist
equal to its own RTL (exit 0, 12 s), and against ``rtl/`` after the power-up reset gave no answer (exit 2, 2,378
s: no relation between the registers found within the budget). Neither mutant is proved equivalent, and both are
listed.

Two more draws with the compact configuration, which holds every directed bench (``--only mutants --seed 10`` and
``--seed 11``), passed the bars and left these survivors, none proved equivalent and all listed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Survivors
   * - seed 10
     - 29 of 30 (1 more proved equivalent), control 19 of 20 (1 set aside)
     - 4: ``window_waiting & issuing`` stuck at 0 in ``window_waiting``'s logic, so that a window access starts up
       to one ``clk`` cycle later, within the interface's bound; 106 (control): ``candidate_valid`` set through
       the core reset, so that the merge folds one stale group after the reset, which the next pixel's first
       group drops
   * - seed 11
     - 28 of 30, control 18 of 20 (1 more proved equivalent)
     - 17 and 103 (control): ``window_idle`` blind to the busy steps or to ``window_done``, so that the access
       repeats on the same word while the request stands and reads or writes the same data; 26: ``issue_valid``
       stuck at 1, as mutant 0 of seed 9; 99 (control): the SRAM address loaded from the window word whenever no
       pixel is issuing, which changes the address only while the SRAMs are disabled

Each draw put one ``knn_flagged`` mutant among the 30 over all modules, and each was caught; none fell in the
control share.

Not run
-------

* The columns floorplan was only sized by the floorplan stage, not laid out.
* The compact die was not timed at the fast grade's 833 ps.
* Release 1.2 was not signed off again, and release 2.1 not with ``--release``; their layouts were rebuilt to
  their digests. With the sorter's bench, at commit 2a045e8 on the rebuilt fast layout,
  ``signoff/knn_scorer_fast.toml`` passed again (SIGNOFF PASS, 30 passed), and so did
  ``signoff/knn_scorer_fast_standard.toml`` (``knn_scorer-fast``, SIGNOFF PASS, 29 passed).
* No equivalence proof was tried for the survivors of the draws with seeds 10 and 11.
