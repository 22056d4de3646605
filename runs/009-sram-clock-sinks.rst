009: SRAM clock buffers balanced in the tree
=============================================

Run 008 showed that the flow repeats itself for one netlist, but the clk skew at the registers had moved from
20.5 ps (run 005) to 33.7 ps (run 006) on netlists one flop apart. Each register's clock arrival was traced at SS
through the clock tree stage of run 007, saving the database after each step, and through routing and the ECO.
Arrivals are the midpoint of early and late, as in the project's clock check.

.. list-table::
   :header-rows: 1

   * - Step (run 007 flow and placement)
     - Register arrivals
     - Skew
   * - Tree built, estimated wires
     - 234.7 to 246.3 ps
     - 11.5 ps
   * - SRAM clock buffers hung on the tree
     - 234.7 to 269.8 ps
     - 35.1 ps
   * - End of the clock tree stage (repair, hold buffers)
     - 234.6 to 269.8 ps
     - 35.3 ps
   * - Routed, before the ECO
     - 212.0 to 245.7 ps
     - 33.7 ps
   * - After the ECO's tree repair
     - 212.3 to 239.8 ps
     - 27.5 ps

Only three of the 209 leaf buffers moved when the SRAM buffers were hung, and every other leaf moved by 0.0 ps.
The flow hung each SRAM's buffer on the net that fed the leaf buffer nearest the SRAM's clock pin. Those are short
nets on small buffers, and which one is nearest, and how many SRAMs share it, is decided by placement. In run 007
four SRAM buffers landed on ``clknet_5_13__f_clk`` (one load and 2.7 um of wire before, five loads and 45.2 um
after), whose leaf came 30.3 ps late. The SRAMs themselves came 12 to 34 ps after the registers' mean.

Routing itself moved every leaf by about the same amount. Leaf wires routed 1.3 times their estimated length, 61%
of it on M2 and M3, but each leaf's wire delay changed by -3.1 to +1.2 ps. The clock port's wire to the root
buffer came 13 ps faster when routed, for every register alike. Gated and free branches moved by 19.2 and 21.1 ps.

Fix
---

Each SRAM clock pin now gets its buffer beside the pin before the tree is built, and the tree balances the buffer as
one more sink (3,012 sinks). The nearest-leaf search is gone. No setting changed.

The same netlist was taken through the clock tree, routing and ECO stages on the committed placement and on three
placements drawn with other placement seeds (scratch runs, not part of the flow), with the old and the new clock
tree stage. Figures are from the project's clock check (``make check-layout-timing``) and the flow's timing on extracted
wires.

.. list-table::
   :header-rows: 1

   * - Placement
     - Flow
     - Skew before the ECO, SS / TT / FF
     - Skew at the end, SS / TT / FF
     - Setup SS
     - Hold FF
   * - committed
     - old (run 007)
     - 33.7 / 22.7 / 18.0 ps
     - 27.5 / 19.2 / 17.5 ps
     - +30.4 ps
     - +10.3 ps
   * - committed
     - new
     - 11.5 / 8.5 / 9.0 ps
     - 10.9 / 8.4 / 8.8 ps
     - +37.2 ps
     - +11.5 ps
   * - seed 2
     - old
     - 16.1 / 16.4 / 16.8 ps
     - 11.7 / 9.9 / 11.1 ps
     - +19.9 ps
     - +12.0 ps
   * - seed 2
     - new
     - 11.2 / 8.5 / 9.0 ps
     - 11.1 / 8.6 / 9.0 ps
     - +46.2 ps
     - +9.8 ps
   * - seed 3
     - old
     - 15.8 / 12.8 / 10.8 ps
     - 11.9 / 10.9 / 12.4 ps
     - +23.8 ps
     - +9.8 ps
   * - seed 3
     - new
     - 11.1 / 8.5 / 9.4 ps
     - 10.1 / 8.1 / 8.0 ps
     - +25.8 ps
     - +12.2 ps
   * - seed 4
     - old
     - 12.2 / 10.6 / 10.6 ps
     - 15.3 / 13.0 / 11.4 ps
     - +25.6 ps
     - +11.7 ps
   * - seed 4
     - new
     - 15.1 / 10.6 / 11.5 ps
     - 10.2 / 8.8 / 10.8 ps
     - +35.8 ps
     - +10.1 ps

With the new stage the final skew at SS lies between 10.1 and 11.1 ps on all four placements, against 11.7 to
27.5 ps before, and routing adds under 2 ps to the tree's own skew. The router left no violation on any of the
eight layouts. What remains before the ECO is the tree's balance of gated against free branches: the input stage's
gated branch was the latest on seed 4 (15.1 ps), which the ECO's tree repair evens out. That repair judges by a
skew that counts clock gate and SRAM pins as well, so it reroutes 100 to 300 clock connections each time for a
gain of under 1 ps at the registers on the committed placement.

Clean rebuild and sign-off
--------------------------

``make signoff`` ran from an empty ``build/`` at commit ba5dbc3, with the pinned thread counts, in 21 min 1 s. It
rebuilt every stage, passed the whole sign-off and then the project's checks, 13 of 13. Its sign-off, in excerpt::

    PASS  size         2 of 2 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 164 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  clocks       16 of 16 items passed, 442 s
    PASS  drc          3 of 3 items passed, 562 s
    PASS  ir           2 of 2 items passed, 607 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... cell_area_um2=3247.1 wire_length_um=2.3502e+05 power_mw=61.924 period_ns=0.941 setup_slack_ns=0.037335 hold_slack_ns=0.011631 ...
    SIGNOFF PASS knn_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against run 007's figures, within 2%. This layout's figures were then written into
``runs/signoff.csv`` (``--only size,placement,routing,slack,power,exceptions --record``), and ran the release
bars on the same layout, which compare against them (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 009
   * - Setup at SS (func), sign-off
     - +34.9 ps
     - +37.3 ps
   * - Hold at FF / SS, sign-off
     - +10.4 / +23.8 ps
     - +11.6 / +29.6 ps
   * - Shift setup at SS
     - +4.40 ns
     - +4.40 ns
   * - clk skew at SS / TT / FF (project's check)
     - 27.5 / 19.2 / 17.5 ps
     - 10.9 / 8.4 / 8.8 ps
   * - clk mean insertion at SS
     - 224.8 ps
     - 210.3 ps
   * - SRAM clock pins at SS
     - 224.9 to 246.2 ps
     - 204.4 to 213.2 ps
   * - Port register skew (sign-off clocks)
     - 11.7 ps
     - 5.0 ps
   * - Stage spread (routed)
     - 104.8 ps
     - 110.3 ps
   * - Cell area / routed utilization
     - 3,283 um2 / 57.3%
     - 3,247 um2 / 57.1%
   * - Wire length
     - 237,376 um
     - 235,020 um
   * - Power on the workload (estimate)
     - 61.8 mW
     - 61.9 mW
   * - IR drop VDD / VSS (estimate)
     - 0.64 / 0.50%
     - 0.64 / 0.50%
   * - Most loads of a data flop / SLVT share
     - 23 / 4.5%
     - 23 / 4.1%

The synthesized netlist and the placement are those of runs 007 and 008, since neither changed.

Clock skew on the clean rebuild
-------------------------------

The clean rebuild repeats the figures of the trial run on the committed placement to the tenth of a picosecond
(clk skew 10.9 / 8.4 / 8.8 ps at SS / TT / FF, aclk 9.7 / 8.3 / 8.9 ps), and the project's clock check passes at every
corner. The project's clock check's lines::

    PASS clocks.clk.SS: 3004 registers, insertion 203.6 to 214.5 ps (mean 210.3), skew 10.9 ps (limit 30), clock slew up to 42.7 ps, SRAMs 204.4 to 213.2 ps
    PASS clocks.aclk.SS: 948 registers, insertion 126.9 to 136.7 ps (mean 131.7), skew 9.7 ps (limit 30), clock slew up to 37.3 ps

Margins at release
------------------

From ``build/views/knn_scorer_margins.rpt`` (``make views``), timed by OpenSTA on the final netlist and its
parasitics with the committed constraints. Cell and wire are the data path's delays, skew is what the launch and
capture clocks cost, and port is the delay outside the block::

    WORST SETUP PATHS (SS, func)
    Rank    Slack Stage SRAM     Cell   Wire   Skew   Port  Dominant    Startpoint -> Endpoint
       1    +37.2 -     -       192.1    4.3   33.2  613.5  cell delay  pix_valid -> u_input.in_flight[1]$_DFF_P_/D
       2    +39.0 -     -       197.1    4.4   33.7  613.4  cell delay  pix_valid -> u_input.pix_ready$_DFF_P_/D
       3    +39.6 -     -       186.6    1.8   37.1  613.5  cell delay  pix_valid -> u_input.issuing_address$_DFFE_PP_/D
       4    +40.8 -     -       193.4    4.0   33.7  613.4  cell delay  pix_valid -> u_input.in_flight[0]$_DFF_P_/D
       5    +41.0 L3    -       814.1    1.7   17.2    0.0  cell delay  g_lane[1].u_lane.square[40]$_DFF_P_ -> g_lane[1].u_lane.distance[17]$_DFF_P_/D

    WORST HOLD PATHS (FF, func)
       1    +11.9 -     -        32.6    1.2   12.9    0.9  cell delay  s_axi_wdata[14] -> u_regport.g_segment_data[1].data[14]$_DFF_P_/D
       2    +12.2 -     -        32.9    1.1   12.8    0.9  cell delay  s_axi_wdata[18] -> u_regport.g_segment_data[1].data[18]$_DFF_P_/D
       3    +12.2 -     -        33.0    1.3   12.9    0.8  cell delay  s_axi_wdata[9] -> u_regport.g_segment_data[1].data[9]$_DFF_P_/D
       4    +12.3 -     -        33.1    1.0   12.9    0.9  cell delay  s_axi_wdata[12] -> u_regport.g_segment_data[1].data[12]$_DFF_P_/D
       5    +12.4 -     -        32.7    1.3   12.6    0.6  cell delay  s_axi_wdata[7] -> u_regport.g_segment_data[1].data[7]$_DFF_P_/D

    WORST HOLD PATHS (FF, shift)
       1    +14.0 -     -        37.1    0.1    9.3    0.0  cell delay  u_input.word_select[45]$_DFF_P_ -> u_input.word_select[37]$_DFF_P_/SI
       2    +14.9 -     -        36.0    0.2   13.0    0.7  cell delay  s_axi_rready -> u_regport.s_axi_rvalid$_SDFF_PP0_/D
       3    +15.1 -     -        36.0    0.2   13.0    0.8  cell delay  s_axi_bready -> u_regport.s_axi_bvalid$_SDFF_PP0_/D
       4    +17.8 -     -        37.0    0.1    4.8    0.0  cell delay  u_input.word_select[44]$_DFF_P_ -> u_input.word_select[49]$_DFF_P_/SI
       5    +18.0 -     -        36.9    0.1    5.0    0.0  cell delay  u_input.word_select[51]$_DFF_P_ -> u_input.word_select[55]$_DFF_P_/SI

No SRAM starts or ends any of these fifteen paths, so none is an estimate. Sign-off reads the same worst paths at
+37.3 ps (setup) and +11.6 ps (hold at FF); its hold figure differs from this session's by 0.3 ps.

The worst setup paths run from the ``pix_valid`` pin, whose budget leaves 329 ps of the cycle, through the input
stage's acceptance logic (192 ps of cells) into flops at the west edge. Their skew term is the capture flop's
early clock against the reference register's mean arrival, and half of it is the 5% derate on the clock paths. The next
step would be to give those few capturing flops a later clock (useful skew of about 20 ps) where their own
launching paths allow it, and to move the acceptance gates nearer the pin. Neither was tried, since no limit fails.
The worst hold paths are the AXI write data into the ``SEGMENT`` registers, where the hold buffers carry the path
against 12.9 ps of skew between the port's reference register and the capturing flops.

Stage slack and fanout at release
---------------------------------

From ``build/views/knn_scorer_stage_slack.rpt`` and ``knn_scorer_fanout.rpt`` (``make views``)::

    Stage  Endpoints  Slack(ps)  Worst endpoint
    L1           512       69.3  g_lane[2].u_lane.magnitude[7]$_DFF_P_/D
    L2           968       69.2  g_lane[1].u_lane.square[59]$_DFF_P_/D
    L3           152       41.0  g_lane[1].u_lane.distance[17]$_DFF_P_/D
    X            304      376.4  u_sorter.candidate[78]$_DFF_P_/D
    S             76       42.5  u_sorter.smallest[62]$_DFF_P_/D
    M             76      151.4  u_merge.list[60]$_DFF_P_/D
    score         26       55.7  u_threshold.score_dist[7]$_DFFE_PP_/D
    PASS stage balance: spread 110.3 ps over L1, L2, L3, S, M, score (limit 140 ps), from L3 at 41.0 ps to M at 151.4 ps

    Rank Loads Direct  SI Chain Position  Flop
       1    23      2   1     6      223  u_sorter.out_first[1]$_DFF_P_
       2    21     11   1     1      195  g_lane[0].u_lane.magnitude[53]$_DFF_P_
       3    21     11   1     1      129  g_lane[1].u_lane.magnitude[29]$_DFF_P_
    Register                       Flops Expected On chains Most loads
    sorter first flag                  3        3         3         23
    input issue flag                   2        2         2         20
    port reset indicator               5        5         5         20
    PASS fanout: 3952 data flops, most loads 23 at u_sorter.out_first[1]$_DFF_P_ (limit 24), 0 over; 1104 copy flops, 1104 on scan chains

The spread runs from L3 to the merge, whose one-cycle insertion keeps 151.4 ps. The fanout margin is one load, on a
copy of the sorter's first flag.

SRAM clocking
-------------

From ``build/views/knn_scorer_stage_slack.rpt``. Each SRAM's clock arrival against the mean of the 74 flops that
drive its address, enable and write inputs and the 128 that capture its read data, and the worst slack into and out
of it. Every slack here rests on the SRAM's typical-only view and is an estimate::

    SRAM CLOCKING (SS, func)
    SRAM                         Clock Drivers   Mean  Offset Captures   Mean  Offset  Setup in  Hold in Setup out Hold out
    g_sram[0].u_sram.u_macro    213.2*      74  212.5   +0.7*      128  213.7   -0.5*   +434.8*   +90.1*   +142.7*  +200.7*
    g_sram[2].u_sram.u_macro    212.8*      74  212.5   +0.3*      128  211.9   +0.9*   +393.9*  +109.8*    +69.3*  +210.8*
    g_sram[7].u_sram.u_macro    204.4*      74  212.6   -8.2*      128  210.8   -6.5*   +293.6*  +175.0*   +111.7*  +195.5*

    SRAM CLOCKING (FF, func)
    g_sram[4].u_sram.u_macro    122.0*      74  126.0   -4.0*      128  125.6   -3.6*   +676.1*   +17.8*   +366.7*  +188.9*
    g_sram[7].u_sram.u_macro    121.2*      74  126.1   -4.8*      128  124.7   -3.4*   +594.0*   +51.8*   +362.2*  +195.8*

Over the eight SRAMs the clock pins lie -8.2 to +0.9 ps from their flops' mean at SS and -4.8 to +3.4 ps at FF
(run 007: up to +19.3 ps at SS). The worst setup out of an SRAM is +69.3 ps (SRAM 2, into lane 2's L1 registers),
and the worst hold into one +17.8 ps at FF (SRAM 4).

Release bars
------------

``signoff run signoff/knn_scorer.toml --release -j 8`` on the same layout, after the record above, took 9 min 27 s
and passed (``report.json``: verdict PASS, release true)::

    PASS  slack        36 of 36 items passed, 121 s
    PASS  lvs          7 of 7 items passed, 145 s
    PASS  routing      6 of 6 items passed, 241 s
    PASS  bench        16 of 16 items passed, 447 s
    PASS  clocks       16 of 16 items passed, 496 s
    PASS  drc          3 of 3 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS knn_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not judged
---------------------

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge: nothing is frozen for an ECO, no view is
committed, the block has no hardened partition, and the project lists no fault of its own. The kit has no antenna
rules. The seed placements of the trial runs were not signed off; only the project's clock, layout and scan checks ran on
them. The views and the three reports were made by ``make views`` within the project's checks of the clean rebuild.
