012: fast grade at 833 ps (release 2.0)
========================================

Release 2.0 is a fast grade of release 1.2 at 1.2 GHz (833 ps), a base-layer respin of the same RTL on the same
outline and pins. The head's ``rtl/`` and ``tb/`` became release 1.2's, with ``knn_flagged`` folded in, and
``LAYOUT=fast`` lays them out with the fast grade's constraints.

Timing plan
-----------

The routed layout of release 1.2 (run 011, final DEF ``188be2c6...``) was timed at 833 ps with the fast grade's
functional constraints, on its OpenROAD extraction, which agrees with sign-off's (review row R13), at SS with
uncertainty and OCV, by ``make stage-timing LAYOUT=eco STAGE_SDC=constraints/knn_scorer_fast_func.sdc``. Each row
is the worst path of the stage:

::

    Stage             Slack(ps)     Data  Cells Cell(ps) Wire(ps)  Startpoint                                Endpoint
    SRAM address          230.8    745.6      7    363.6     47.1  u_input.sram_write_data[62]               g_sram[7]/wd_in[62]
    SRAM read             -73.2   1065.2     14    572.9      7.4  g_sram[5]/rd_out[40]                      g_lane[5].u_lane.magnitude[44]
    L2                    -73.7   1072.5     16    711.6      2.8  g_lane[5].u_lane.magnitude[57]            g_lane[5].u_lane.square[118]
    L3                    -69.9   1079.7     18    723.1      2.8  g_lane[6].u_lane.square[107]              g_lane[6].u_lane.distance[15]
    X                     301.0    663.1      3    280.0     14.9  g_lane[5].u_lane.distance[10]             u_sorter.candidate[257]
    S                     -65.9   1076.0     20    701.6      5.8  u_sorter.candidate[96]                    u_sorter.smallest[60]
    M                       1.9   1007.5     14    625.6      8.2  u_sorter.smallest[20]                     u_merge.list[60]
    score                 -57.2   1071.6     16    689.9      8.1  u_sorter.smallest[20]                     u_threshold.score_dist[5]
    window read data       56.0    818.0      8    434.4     48.7  u_input.sram_write_data[62]               u_regport.g_read_data[7].data[2]
    register port         186.7   1540.8     14    715.4      7.2  s_axi_wvalid                              u_regport.segment_write[3]
    port to core          101.5    847.3      8    567.8     26.6  u_regport.window_byte_enable[9]           u_input.sram_write_data[14]
    pixel pins in          10.1    982.5      7    191.4      2.5  pix_valid                                 u_input.issuing_address
    pix_ready out          72.3    438.3      2     91.6      1.4  u_input.pix_ready                         pix_ready
    score pins out        187.9    489.4      2    127.7      2.9  u_threshold.score_dist[14]                score_dist[14]
    Clock: clk registers mean arrival 228.7 ps; SRAMs from -0.1 to +4.3 ps of it

L1's worst path is the SRAM read. The SRAM's clock-to-output is 240 ps (its typical view with the 10% derate), and
the 14 cells after it take 573 ps. Five stages miss by 57 to 74 ps and the merge holds by 1.9 ps. In every one of
them the path is cell delay, with 3 to 8 ps of wire, and the cells are mostly regular threshold voltage: synthesis
at 941 ps had picked 69% RVT, 25% LVT and 6% SLVT cells, since the longer period did not need faster ones.

The levers, per stage, in the order of use:

* L1 (SRAM read), L2, L3, S, score and the pixel inputs: the threshold voltage of the critical cells, by
  synthesizing at the 833 ps constraints. At SS, an LVT cell takes 19 to 24% less than its RVT twin and an SLVT
  cell 32 to 38% less (``FAx1``, ``AND2x2``, ``INVx1`` and ``AO21x1`` in the kit's Liberty, at the middle of their
  tables), more than the deficit of any stage, which is 5 to 7% of its data arrival time. The SLVT share may reach 32%.
* SRAM read, in reserve: the SRAMs are clocked at the registers' mean arrival, and the address side has 231 ps to
  spare, so their clocks could be moved earlier.
* L3, in reserve: the X stage has 301 ps, the trip across the die, and could take L3's last adder.
* M: the merge loop is one cycle by architecture and is not split. The lever is the threshold voltage too; the
  next group's compare against the list could move into the sort stage if that were not enough.
* Window read data, register port, the crossings and the output pins have 56 ps or more and need nothing.

No RTL change was planned, because the first lever answers every stage, and none was made. Cycle behaviour,
latency (15) and the register map are release 1.2's.

Attempt 1: synthesis and layout at 833 ps
-----------------------------------------

Synthesis of ``rtl/`` at the fast constraints gave 18,730 cells (18,722 by sign-off's count, against 18,097 at
941 ps) and chose 30.5% LVT, 59.3% RVT and 10.3% SLVT cells. The floorplan keeps release 1.2's core (3,283 sites by
328 rows, die 181.6 x 92.9 um) and places every pin from ``flow/pins_release_1_2.csv``. The regions are still
sized from each unit's area, so the SRAMs of columns 2 and 3 stand 0.43 um further west than in release 1.2
(103.248 and 141.264 um).

The flow's timing by stage, at SS (flow's extraction after routing):

.. list-table::
   :header-rows: 1

   * - Stage of the flow
     - Setup
     - Hold
     - Note
   * - Placement, before repair
     - -41.5 ps
     - +8.6 ps
     - within 5% of 833 ps (41.65 ps). Worst: ``u_input.score_count[15]``, the core reset's trip to the input
       strip and a ripple carry. Stage spread 78.2 ps.
   * - Clock tree, after repair
     - +10.0 ps
     - +10.1 ps (FF)
     - the setup margin of the repair
   * - Routing
     - +22.8 ps
     - +6.4 ps (FF, shift)
     -
   * - ECO repair and finish
     - +27.8 ps
     - +10.2 ps (FF)
     - stage spread 57.2 ps

Every routed stage of the fast grade takes its parasitics from OpenROAD's extractor set up as sign-off's (review
row R17). On the final layout the flow's and sign-off's extraction give the same slack to 0.1 ps at the worst ten
endpoints (``make worst-paths``):

::

    # setup slack at SS (ps) on: build/fast/pnr/final.spef build/signoff/knn_scorer_fast/parasitics/SS.spef
    u_input.in_flight[1]$_DFF_P_/D                               25.1     25.1
    g_lane[5].u_lane.distance[15]$_DFF_P_/D                      29.3     29.3
    u_input.in_flight[0]$_DFF_P_/D                               31.1     31.1
    g_lane[5].u_lane.distance[9]$_DFF_P_/D                       31.9     31.9
    g_lane[6].u_lane.magnitude[47]$_DFF_P_/D                     32.0     32.0
    g_lane[2].u_lane.square[43]$_DFF_P_/D                        33.2     33.2
    g_lane[5].u_lane.distance[17]$_DFF_P_/D                      34.5     34.5
    g_lane[6].u_lane.square[103]$_DFF_P_/D                       34.8     34.8
    g_lane[7].u_lane.distance[17]$_DFF_P_/D                      35.8     35.8
    u_sorter.smallest[48]$_DFF_P_/D                              37.3     37.3

The flow's own finish report reads +27.8 ps, not +25.1 ps, on the one input path among them: its port delay counts
from the register nearest the mean clock arrival, and the flow's session, with SS and FF loaded, puts that arrival
2.7 ps earlier (245.2 against 247.9 ps) than OpenSTA with SS alone, as sign-off times it. A first pass of the same
layout with the router's extraction after routing read +21.8 ps at the finish, against +25.1 ps by sign-off's
extraction on the same final DEF. The setting was changed before any sign-off run.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 at 833 ps
     - Release 2.0
   * - SRAM address
     - +230.8
     - +284.0
   * - SRAM read, L1
     - -73.2
     - +32.0
   * - L2
     - -73.7
     - +33.2
   * - L3
     - -69.9
     - +29.3
   * - X
     - +301.0
     - +295.9
   * - S
     - -65.9
     - +37.3
   * - M
     - +1.9
     - +90.2
   * - Score register
     - -57.2
     - +37.6
   * - Window read data
     - +56.0
     - +144.8
   * - Register port
     - +186.7
     - +353.6
   * - Port to core (``aclk`` to ``clk``)
     - +101.5
     - +196.9
   * - Pixel pins in
     - +10.1
     - +25.1
   * - ``pix_ready`` out
     - +72.3
     - +87.8
   * - Score pins out
     - +187.9
     - +200.4

Slacks in ps at SS. Paths into and out of an SRAM are estimates. In release 2.0 the SRAMs are clocked 3.7 to 7.2 ps
before the registers' mean arrival.

Cells outside the units
-----------------------

Synthesis leaves cells at the top level that belong to no unit by name, 740 in release 1.2 and 762 here, and the
layout adds its own (repair, hold, clock and scan enable buffers). ``make stage-timing`` gives each to the unit
whose registers its output reaches, following other such cells up to 32 levels, and the README picture colours
them so. In release 1.2, 583 of the 740 serve the threshold stage, where synthesis merged the merge's ranks and
the k select:

::

    Unit        By name  Synthesis   Layout    Total
    input           800         25      654     1479
    lane0 .. 7     1367 to 1396 each, 0 to 22 of synthesis, 63 to 231 of the layout
    merge            77          0       11       88
    regport        2727         53      600     3380
    sorter         1830          0      287     2117
    threshold       764        583      224     1571
    total         17472        740     2933    21145

The same table for release 2.0 (``build/fast/pnr/checks/stages_knn_scorer_fast_func.units.rpt``), where 604 of
the 762 serve the threshold stage::

    Unit        By name  Synthesis   Layout    Total
    input           792         18      578     1388
    lane0 .. 7     1436 to 1464 each, 0 to 35 of synthesis, 71 to 285 of the layout
    merge            77          0       11       88
    flagged           3          6       10       19
    regport        2727         55      572     3354
    sorter         1871          0      233     2104
    threshold       733        604      186     1523
    reset, port, spare 224 by name, 41 of the layout
    total         18038        762     2750    21550

Outline and pins
----------------

The fast grade's core is release 1.2's (3,283 sites by 328 rows), and the floorplan places each of the 232 signal
pins from ``flow/pins_release_1_2.csv``, which ``scripts/pin_list.py`` writes from release 1.2's routed DEF (``make
pin-list LAYOUT=eco``). ``make check-fast-lef`` compares the fast grade's abstract with release 1.2's, which it
builds from the fix's layout, pin by pin, and fails a copy with one pin shape moved by a site.

Sources and release 1.2
-----------------------

``rtl/`` and ``tb/`` now hold release 1.2's RTL and bench, and ``tb/`` equals the locked bench (``signoff lock``:
LOCK PASS, 13 locked files). Release 1.1's sources are made in ``build/base/src`` by applying the fix's patches in
reverse, and ``sha256sum -c`` against ``eco/flagged/base_sources.sha256`` must pass before synthesis. The fix's
final DEF is checked against ``eco/flagged/eco_final_def.sha256`` after the splice. ``make eco LAYOUT=eco`` from an
empty build folder rebuilt both layouts to their released digests in 12 minutes, and every clean run of release 2.0
did so again, where ``check-fast-lef`` makes release 1.2's abstract::

    ECO: base layout digest d2e78f44037239c2372895228cd18b48ac013d72504f921e348c415b777fbcfe, as released
    ECO: final DEF 188be2c62aedd764..., as released

The first run of ``check-fast-lef`` failed: the make of release 1.2 that it starts inherited the fast grade's
``GRADE_SETTINGS`` from the environment, so the base layers were laid out with the fast core, pins and extraction,
and the edit stage stopped because the change list made from them differed from the committed one. Every layout
but the fast one now sets the variable empty (commit 3c0a84f). The stage stamps hash the files that a stage reads,
not the environment, so the wrongly built base stayed up to date by its stamps until its folder was removed. Since
the fix the Makefile sets the variable for every layout, and the grade's files are among the stamped inputs of the
fast layout alone.

Each of the three digest checks failed once on a damaged input: a changed digest line and a changed line in
``rtl/knn_lane.sv`` both stopped the recovery of the sources, and a line added to the final DEF failed its check.

Bench on netlists
-----------------

Sign-off's ``gatesim`` runs the locked bench on the synthesized and the final netlist from three random starts and
from all ones. The synthesized netlist passes all 48 runs. The final netlist passes from the first and third
random starts and from all ones, and fails every one of the 12 bench runs from the second start, at one sample::

    ERROR cycle 2 (1250): score_valid: after edge 1 is 1, expected 0
    ERROR cycle 2 (1250): score stream: score after edge 1 with no pixel in flight

The bench holds ``rst_n`` low from time zero, so edge 1 is the first edge that samples it low, edge l of the
interface's core reset. At edge l the interface still delivers a score that is in flight, because the in-reset
indicator is a flop and ``score_valid`` is low only from edge l+1. The random start puts a score in flight, and the
final netlist delivers it. The bench, written for a start from zero, expects none. A design that dropped the score
at edge l would break the delivery rule that the bench's ``test=core_reset`` holds in mid-traffic, and no logic can
tell a power-up from a core reset at that edge, since only the ``rst_n`` pin is known there. The release 1.2 layout
passed from the same starts (run 011), so its random states held no score in flight at edge 1. The bench is locked,
so the item is listed in ``signoff/pending`` for ``knn_scorer_fast`` and ``knn_scorer-fast``, and no run was made to
find a layout whose random state passes.

Sign-off
--------

``make signoff`` from an empty ``build/`` at commit 382a7c0 is run 012: synthesis and layout in 4 minutes, then
sign-off and the project's checks, 56 minutes in all beside other sign-off runs. The fast layout came out with the same
final DEF (``65baa910...``) in all three builds made with the final flow, two of them from an empty ``build/``.
Sign-off passed every check but ``gatesim``, which is open, and the project's checks passed 17 of 17, with
``check-fast-lef`` rebuilding release 1.2 to both digests::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  gatesim      12 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       23 of 23 items passed
    figures: ... period_ns=0.833 setup_slack_ns=0.025358 hold_slack_ns=0.010243 ... power_mw=70.691 ...
      pixel_rate_mpixel_s=150.06
    SIGNOFF OPEN knn_scorer_fast (not signed off): 28 passed; open: gatesim

The rows of both names in ``runs/signoff.csv`` were written by ``--record`` on an earlier clean build with the same
final DEF, before the directed bench was added; both of those runs ended SIGNOFF OPEN with 27 checks passed and
``gatesim`` open. On the layout of run 012, coverage (319 of 319 lines, 74 of 74 branches) and mutants (30 of 30,
20 of 20) include the directed bench, and the release bars fail on the open item alone::

    signoff run signoff/knn_scorer_fast.toml --release
    FAIL  gatesim      12 of 24 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL knn_scorer_fast (not signed off): 28 passed; failed: gatesim

``signoff run signoff/knn_scorer_fast_standard.toml`` on the layout of run 012 ended the same way::

    SIGNOFF OPEN knn_scorer-fast (not signed off): 28 passed; open: gatesim

Against the standard grade's limits the same die reads +62.9 ps of setup at SS, where the pixel inputs bind,
because their 612 ps budget outside grows by 70.5 ps while the period grows by 108 ps. Power is 62.6 mW at
1.0625 GHz and the static drop 0.65% (estimates).

Mutants
-------

Sign-off's own draw caught 30 of 30 mutants and 20 of 20 in control logic. Two more draws of the fast layout's
configuration (``--only mutants --seed 4`` and ``--seed 5``) looked again for a ``knn_flagged`` mutant among the
control ones: in both, the ``knn_flagged`` mutants fell among the 30 over all modules (one with seed 4, two with
seed 5), so the control share is still not shown to cover it. Seed 4 caught every mutant. Seed 5 left three alive
(29 of 30 and 18 of 20, above the bars):

* ``knn_flagged.sv:37``, ``seen_or_new`` stuck at 1 in ``pending``'s set term, so every ``STATUS`` read sets
  ``pending``. The locked bench drops a ``STATUS`` response by a register-port reset only while a flagged score is
  pending, so the false ``pending`` was never read. ``tests/knn_flagged_reset_tb.sv``, an extra bench of both
  configurations, drops responses 0 to 3 ``aclk`` cycles after the handshake with no score, with a flagged score
  and after it was reported, and reads ``STATUS`` again each time. It passes on ``rtl/``, fails the mutant at 8
  reads, and the seed 5 draw with it caught the mutant.
* ``knn_input.sv:218``, the core reset of ``stage_first`` removed. The first flags of the pixels in flight then
  shift out by edge l+7 instead of being cleared at l+3, while ``stage_valid`` is cleared, and the sorter and merge
  act on a first flag only beside a valid group. The first group of a pixel accepted after the reset reaches the
  last stage at edge m+9 at the earliest. No pin shows it, and a bench may
  not look inside the design, so no test answers it.
* ``knn_input.sv:132``, ``window_waiting`` held for as long as the window request is. The window read then repeats
  every cycle until the request falls, on the same word, and a write merges the same bytes into it again.
  ``pix_ready`` follows the request alone, so no pin shows the repeated SRAM cycles either.

The last two are listed as survivors that no bench at the pins can catch; neither was proved equivalent.

Not run
-------

* No RTL change was made, so no change needed an equivalence proof against release 1.2's RTL. The fast grade's
  placed netlist was proved equal to ``rtl/`` by ``make eq-layout`` in the test command.
* The levers held in reserve (earlier SRAM clocks, L3's last adder moved into the X stage, the merge's next-group
  compare in the sort stage) were not tried, since the first attempt met 833 ps; no second or third attempt was
  made.
* No layout was run to look for a random state that passes ``gatesim``.
* Release 1.1 (``LAYOUT=base``) was rebuilt to its digest as the base of release 1.2, and not signed off again.
  ``LAYOUT=respin`` was not rebuilt.
