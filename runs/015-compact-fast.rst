015: compact die at the fast grade (release 3.1)
================================================

Release 3.1 lays out ``rtl/`` (revision 0x03) synthesized for the fast grade's 833 ps on release 3.0's compact
outline and pins (``LAYOUT=compact_fast``), so that one die of 144.882 x 92.880 um (13,457 um\ :sup:`2`) serves
both grades. It is judged against the fast grade's compact limits (``signoff/knn_scorer_compact_fast.toml``, level
``knn_scorer_compact_fast``, die at most 13,490 um\ :sup:`2`) and, as the same die, against the standard grade's
compact limits (``signoff/knn_scorer_compact_fast_standard.toml``, ``knn_scorer_compact-fast``). The RTL, the
locked bench and the constraints of both grades are unchanged.

Plan
----

The specification's section *Compact outline at the fast grade* gives the timing plan by stage, from the fast die
at 833 ps (run 013) and the compact die at 941 ps (run 014), and review rows R28 to R33 the risks. In short: the
arithmetic stages are cell-bound on both dies, so at 833 ps their slack follows the 833 ps netlist, near the fast
die's; the outline changes only the wire shares, under 65 ps in every stage; the tightest new path is the window
read data (``clk`` to ``aclk``), which has 108 ps less than at 941 ps and missed by 13.3 ps at placement on the
fast die. The 833 ps netlist starts at 67.3% of the compact core. The plan is release 3.0's floorplan unchanged:
its arrangement, regions, densities, halos, pins, power grid and spares, and the same routed ceiling of 76%.

The first layout of the plan (trial, in the working build folder) closed, so no second attempt was needed. Its
placement (paths, congestion markers and trial global route) and clock tree were read before routing; the route
stage runs global and detailed routing in one step, and its global route was read after it. The clean rebuild
below repeated the layout to the same final DEF.

Floorplan
---------

``flow/settings_compact.tcl`` serves both compact layouts; only the constraints differ. The floorplan script sizes
the lane strips from the lanes' cells, which are 2.4% larger in the 833 ps netlist (230.0 to 232.9 um\ :sup:`2` a
lane against 225.6 to 226.6), so the middle channel is one column-grid step (0.432 um) narrower and SRAM columns
2 and 3 stand 0.432 um further west than on release 3.0's die, at x 75.600 and 92.448 um. The pins are where
release 3.0 has them::

    Floorplan: cells 2762.2 um2, macros 5617.9 um2 (8)
    Floorplan: core 140.562 x 88.560 um, die 144.882 x 92.880 um, utilization 67.3%
    Floorplan: input strip 4.00 um, SRAM pairs with lane strips of 10.15 um for lanes 9.62 um wide, east strip 21.08 um
    Floorplan: SRAM 2 at (75.600, 2.160) R0
    Floorplan: SRAM 3 at (92.448, 2.160) MY
    Floorplan: 232 of 232 pins placed from flow/pins_release_1_2.csv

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
     - -24.7 ps
     - +8.6 ps
     - one endpoint below zero, the window read data into ``u_regport.g_read_data[7].data[1]``; 5% of the
       period is 41.65 ps. Trial global route: 11 edges over the derated capacity after 6 extra passes, none over the real one, tightest area 100%. Stage
       spread 71.3 ps
   * - Clock tree, before repair
     - -117.2 ps
     - -52.4 ps
     -
   * - Clock tree, repaired
     - +8.8 ps
     - +10.1 ps
     - 381 hold buffers in the repair
   * - Global route, repaired
     - +17.7 ps
     - +11.1 ps
     - no overflow after 5 extra passes, tightest area 100% of what detailed routing can fill, 0.0% of the
       die above
   * - Detailed route
     - +28.9 ps
     - +3.2 ps (FF, shift)
     - 0 violations, 0 antenna violations
   * - Repair on the routed layout
     - +26.9 ps
     - +10.6 ps
     - 84 nets changed, stage spread 52.3 ps

The stages from the floorplan to the finished database took 174 s in the trial, and the GDS merge about a minute. At placement
the worst path was the one the plan named: ``u_input.sram_write_data[61]`` through an inverter and three
placement buffers with 242 ps of slew at its start, into the register port's read data, 24.7 ps short. The repair
after the clock tree sized the bus, and the routed stage table reads +191.5 ps for it.

The placement's congestion markers (``4_place_congestion.rpt``, trial global route) are 11 gcell edges one track
over the derated capacity, none over the real one: in the band between the SRAM rows in the middle channel (x 49
to 51 um, y 44 to 48 um), at the west channel's edge beside SRAM 4's pins (x 18 um, y 50 to 52 um), and in the
east strip where the sorter meets the register port (x 133 to 138 um, y 48 to 49 um). The global route of the
route stage ended with no overflow, its tightest area in the east strip at (131.1, 51.3) um. The picture shows
each lane in its channel and the east strip as on release 3.0's die; 46 of its 21,393 logic cells (0.2%) belong
to no unit and are drawn grey.

The stage table on the final layout (``make stage-timing LAYOUT=compact_fast``), at SS:

::

    Stage             Slack(ps)     Data  Cells Cell(ps) Wire(ps)  Endpoint
    SRAM address          236.4    721.4      4    311.4     38.7  g_sram[3].u_sram.u_macro/wd_in[33]
    SRAM read              68.5    910.9     15    446.6      3.3  g_lane[5].u_lane.magnitude[15]$_DFF_P_/D
    pixel broadcast       241.5    707.7      4    331.6     23.8  g_lane[7].u_lane.pixel_copy[34]$_DFF_P_/D
    L2                     52.1    923.2     16    587.1      2.9  g_lane[6].u_lane.square[29]$_DFF_P_/D
    L3                     55.3    938.6     18    594.8      2.8  g_lane[3].u_lane.distance[15]$_DFF_P_/D
    X                     382.7    573.6      3    215.5     19.3  u_sorter.candidate[245]$_DFF_P_/D
    S                      64.5    917.2     16    585.7      4.9  u_sorter.smallest[75]$_DFF_P_/D
    M                     115.5    852.4     14    505.2      7.4  u_merge.list[69]$_DFF_P_/D
    score                  55.2    923.3     16    570.5      2.9  u_threshold.score_flag$_DFFE_PP_/D
    window read data      191.5    694.8      5    313.2     37.3  u_regport.g_read_data[6].data[3]$_DFF_P_/D
    register port         376.3   1362.8     14    526.0      5.7  u_regport.segment_write[7]$_SDFF_PP0_/D
    port to core          171.6    788.4      8    498.6     25.1  u_input.sram_address[6]$_DFFE_PP_/D
    pixel pins in          27.0    958.5      5    184.8      3.2  u_input.in_flight[0]$_DFF_P_/D
    pix_ready out         103.9    388.7      2     86.8      2.3  pix_ready
    score pins out        214.3    444.8      2     86.7      5.2  score_flag

Against the plan: every arithmetic stage has more slack than on the fast die (L1 +68.5 against +32.0, L2 +52.1
against +33.2, L3 +55.3 against +29.3, S +64.5 against +37.3), with no more than 4.9 ps of wire; the window read
data kept +191.5 ps where the plan expected about +90 ps, because the routed repair sized the bus that the plan
took as it stood on the fast die; the pixel broadcast (+241.5 ps), the lanes' paths to the sorter (+382.7 ps) and
the score pins (+214.3 ps) kept the margins the plan expected. The worst path of the die is again ``pix_valid``
into the input stage (+27.0 ps by the flow, +27.6 ps by sign-off), set by the port budget of 65% of the period
outside the macro. The clock tree reaches ``clk``'s 3,015 registers in 204.4 to 215.7 ps at SS (skew 11.3 ps) and
the SRAMs' clock pins in 204.2 to 211.1 ps.

Sign-off
--------

``make signoff LAYOUT=compact_fast`` from an empty ``build/`` at commit 57f4644 (a clean clone) rebuilt
synthesis at 833 ps and the layout to the final DEF ``63e0dc1a...``, the same as the trial layout's, ran the
whole sign-off with ``signoff/knn_scorer_compact_fast.toml`` and then the project's checks, 45 minutes in all:

::

    PASS  placement    4 of 4 items passed          die 144.882 x 92.880 um, 72.5% of the core
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed        setup +27.6 ps (func, SS, pix_valid), hold +10.6 ps (FF)
    PASS  routing      6 of 6 items passed          212,283 um, 0 violations
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed          lines 319 of 319, branches 74 of 74
    PASS  power        4 of 4 items passed          70.23 mW on test=workload,period_ns=0.833 at TT
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed          0.859% on VDD, 0.644% on VSS
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed          30 of 30 all, 20 of 20 control
    PASS  goals        7 of 7 items passed          die_area_um2 13457 (at most 13490), 150.06 Mpixel/s
    PASS  faults       2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS knn_scorer_compact_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's checks passed 18 of 18. On this die they read:

::

    PASS floorplan.utilization: 67.3% of a 140.56 x 88.56 um core (cells 2761.1 um2, macros 5617.9 um2)
    PASS pins.heights: 97 pixel and score pins of flow/pins_release_1_2.csv, 0 at another height: []
    PASS fanout.data_flops: 3970 flops, most loads 22 at u_input.issuing$_DFFE_PP_ (limit 24), 0 over: []
    PASS cells.slvt_share: 1419 of 21351 cells are SLVT, 6.6% (limit 32%)
    PASS cells.utilization: 72.5% of the core with taps and macros, cells 3345.9 um2 (ceiling 76%)
    PASS clocks.clk.SS: 3015 registers, insertion 204.4 to 215.7 ps (mean 211.5), skew 11.3 ps (limit 30)
    PASS clocks.aclk.SS: 955 registers, insertion 148.9 to 155.8 ps (mean 152.8), skew 7.0 ps (limit 30)
    PASS stages.spread: 63.4 ps over L1, L2, L3, S, M, score (limit 140 ps)
    SCAN PASS: 8 chains, 1926 shifts
    RESET-X PASS: 953 output samples known, resets of 8 clk and 1 aclk cycles, 64 idle cycles
    PASS spares.regions: 11 unit regions, without a group: none; groups in no unit region: none
    PASS pins.places: 87 pins in place, 145 moved -36.720 um with the east edge, 0 elsewhere: []
    PASS abstract: 234 pins, outline and blockages equal
    PASS the abstract comparison fails a copy with one pin shape moved by a site
    own checks: 18 passed, 0 failed

``make check-compact-fast-lef`` built release 3.0's abstract from its own layout in the same empty build folder
(``make LAYOUT=compact``, which rebuilt release 3.0's final DEF ``f1f0ed6e...``) and found release 3.1's equal to
it: size, blockages, and every pin's place, layer and direction, the supply pins too. It fails a copy with one
pin shape moved by a site.

The figures in ``runs/signoff.csv`` for ``knn_scorer_compact_fast`` and ``knn_scorer_compact-fast`` are those of
the sign-offs with ``--record`` on the trial layout (commit 005cd07 for the configurations), which had the same
final DEF; the ``record`` check of this run found every figure within 2%.

Then, in the same folder on the same layout:

::

    signoff run signoff/knn_scorer_compact_fast.toml --release            (SIGNOFF PASS, release true)
    SIGNOFF PASS knn_scorer_compact_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/knn_scorer_compact_fast_standard.toml
    SIGNOFF PASS knn_scorer_compact-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/knn_scorer_compact_fast_standard.toml --release
    SIGNOFF PASS knn_scorer_compact-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the standard grade's 941 ps the same die reads setup +65.1 ps at SS (again ``pix_valid`` into the input
stage) and hold +10.6 ps at FF, 62.2 mW on the workload at TT and a static drop of 0.76% on VDD and 0.57% on VSS.

Compared
--------

All from sign-off, against the fast die (run 013) and the compact die at 941 ps (run 014):

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact at both grades, run 015
     - Fast die, run 013
     - Compact at 941 ps, run 014
   * - Die area
     - 13,457 um\ :sup:`2`
     - 16,867 um\ :sup:`2`
     - 13,457 um\ :sup:`2`
   * - Utilization, floorplan / final
     - 67.3% / 72.5%
     - 53.4% / 57.8%
     - 66.9% / 72.2%
   * - Cell area
     - 3,348 um\ :sup:`2`
     - 3,366 um\ :sup:`2`
     - 3,302 um\ :sup:`2`
   * - Wire length
     - 212,283 um
     - 241,708 um
     - 213,644 um
   * - Power on the workload at TT, 833 / 941 ps (estimate)
     - 70.2 / 62.2 mW
     - 70.7 / 62.6 mW
     - not run / 61.9 mW
   * - Static IR drop on VDD, 833 / 941 ps (estimate)
     - 0.86 / 0.76%
     - 0.73 / 0.65%
     - not run / 0.76%
   * - SLVT share (project's check)
     - 6.6%
     - 6.9%
     - 2.5%
   * - Worst setup at SS, 833 ps
     - +27.6 ps
     - +25.4 ps
     - not timed
   * - Worst setup at SS, 941 ps
     - +65.1 ps
     - +62.9 ps
     - +26.0 ps
   * - Worst hold at FF
     - +10.6 ps
     - +10.2 ps
     - +12.7 ps

The compact die at both grades costs 46 um\ :sup:`2` more cells than release 3.0's and 0.6% less wire, and
keeps 2.2 ps more setup slack at 833 ps than the fast die on 20% less area. Its static drop at 1.2 GHz is 18%
above the fast die's, from the same current over 13 M9 straps of each rail instead of 16 and 17, and 2.5% is
the limit.

Released layouts
----------------

No flow script or setting changed in this release. From empty build folders at commit 57f4644, ``make finish
LAYOUT=fast`` rebuilt the fast die to its released final DEF ``65baa910...`` and ``make eco-synth eco
LAYOUT=eco`` release 1.1's base layers to ``d2e78f44...`` and release 1.2's fix to ``188be2c6...`` (20 minutes in
all), and the sign-off run above rebuilt release 3.0's compact die to ``f1f0ed6e...``. ``LAYOUT=compact_fast`` is
now the default; the fast die's planted faults name ``LAYOUT=fast`` in ``signoff/knn_scorer_fast.toml``, and
``signoff run signoff/knn_scorer_fast.toml --only faults`` passed 2 of 2 with them on the fast die rebuilt to
``65baa910...``.

Not run
-------

* No second attempt: the first layout of the plan closed at 833 ps, so the levers of the plan (the repair
  stage's margins, the lane regions' density, the place of the register port's read mux) were not tried.
* The trial layout ran before the plan was committed; the plan's figures come from runs 013 and 014 only.
* Releases 1.2, 2.1 and 3.0 were not signed off again; their layouts were rebuilt to their released digests.
* The standard grade's configuration on this die has no planted faults, as for the fast die; the planted
  faults run in ``signoff/knn_scorer_compact_fast.toml``.
* The mutant survivors listed in the README (runs 013 and 014) were not drawn again with other seeds in this
  release; the draw of this run's sign-offs caught 30 of 30 and 20 of 20.

