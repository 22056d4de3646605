010: spare cells, revision by metal and a timed scan enable (release 1.1)
=========================================================================

Release 1.1 prepares the base layers for fixes in metal and vias alone, and times ``scan_en`` in the shift views.
This run is its layout. It differs from run 009 in four ways:

- 25 spare groups and 8 spare scan flops are placed FIRM after the first global placement (``flow/spare_cells.tcl``).
- The ``ID`` revision comes from tie cell pairs, placed FIRM beside the gates that read them
  (``flow/revision_cells.tcl``, RTL ``knn_revision``, revision 0x02).
- Shift mode leaves ``scan_en`` free and functional mode holds ``scan_in`` at 0.
- The ECO stage no longer evens out the routed clock tree, and the RTL has more copies of three registers.

Spare cells
-----------

From ``make check-spares`` on the routed layout (``build/pnr/checks/spares.rpt``). Positions are the lower left
corners of each group's row, in um. Each group holds seven gates and a tie cell, and the area counts all of them::

    Region   Groups Gates Flops Area um2  Group positions (um)
    input         1     7     1     1.18  (3.3, 53.5)
    lane0         2    14     0     1.63  (22.0, 14.6) (16.3, 32.7)
    lane1         2    14     1     2.00  (57.6, 13.8) (57.3, 32.7)
    lane2         2    14     0     1.63  (96.3, 14.3) (98.3, 34.0)
    lane3         2    14     1     2.00  (136.5, 14.3) (134.6, 33.8)
    lane4         2    14     1     2.00  (20.3, 57.5) (18.7, 78.8)
    lane5         2    14     0     1.63  (56.2, 57.8) (57.1, 78.6)
    lane6         2    14     1     2.00  (96.9, 58.0) (95.0, 78.6)
    lane7         2    14     0     1.63  (136.5, 57.5) (131.1, 78.0)
    east          4    28     1     3.63  (160.5, 8.9) (176.3, 18.1) (168.6, 30.8) (166.4, 41.3)
    regport       4    28     2     3.99  (164.1, 51.6) (172.0, 61.8) (173.0, 73.7) (173.0, 85.0)
    total        25   175     8    23.33

That is 208 cells: 175 gates, 25 tie cells and 8 flops, 6 on ``clk`` and 2 on ``aclk``. They are 1.0% of the
21,137 placed cells and 0.7% of the cell area (3,340.6 um2). The regions held 833 (input), 1,366 to 1,397 (each
lane), 3,284 (east) and 2,777 (register port) cells at the first placement, so the largest-remainder share of 25
gave them 1, 2, 4 and 4 groups. The check found every spare at its place, FIXED, with every gate input on its
group's tie net and every gate output open. The spare flops reach their clock ports through the tree's buffers
(7 on ``clk``, 5 on ``aclk``), take ``scan_en`` on SE, and drive the next flop of their chain.

Revision tie cells
------------------

Each pair abuts in one row, and exactly one cell is loaded. Placed beside the read data registers before the
timing-driven placement, three of the reading gates ended 30 um from their pair, so the pairs are placed after that
placement, beside the reader. Distances are edge to edge, from ``make check-spares``::

    PASS revision.bit0: low cell loaded, pair at (163.836, 90.180), 0.00 um from u_regport._2214_
    PASS revision.bit1: high cell loaded, pair at (162.702, 90.180), 1.19 um from u_regport._2266_
    PASS revision.bit5: low cell loaded, pair at (160.542, 49.680), 0.00 um from u_regport._2474_
    PASS revision.bit7: low cell loaded, pair at (160.542, 84.240), 0.00 um from u_regport._2578_

Flop fanout
-----------

The first synthesis with the revision cells moved loads between the copies of three registers, and the fanout
check failed. The copies were raised in the RTL (review R9). From ``make check-layout``:

.. list-table::
   :header-rows: 1

   * - Register
     - Run 009
     - Revision only
     - Run 010
   * - ``u_sorter.out_first``
     - 3 copies, 23 loads at most
     - 3 copies, 27 loads at most
     - 5 copies, 15 loads at most
   * - ``u_axi_reset.logic_reset``, read data
     - 4 replicas
     - 4 replicas, 26 loads at most
     - 8 replicas, 14 loads at most
   * - ``u_core_reset.in_reset``
     - 1 copy
     - 1 copy, 25 loads
     - 2 copies, 13 and 11 loads
   * - Most loads of any data flop
     - 23
     - 27
     - 21 (``g_lane[2].u_lane.magnitude[37]``)

Routed clock tree repair
------------------------

The ECO stage evened out the routed tree with the router's own repair, judged by a skew that counts clock gate and
SRAM pins. It was judged at the registers instead, by ``make check-layout-timing``, with the step and without it, on
the netlist before the fanout copies (committed placement, and placements drawn with seeds 2 and 3 in scratch runs)
and on this run's netlist. Flow slack is the 8_finish figure.

.. list-table::
   :header-rows: 1

   * - Placement
     - ECO tree repair
     - clk skew SS / TT / FF
     - aclk skew at SS
     - Setup SS (flow)
   * - committed
     - with, round undone
     - 9.6 / 8.2 / 9.9 ps
     - 9.1 ps
     - +41.8 ps
   * - committed
     - without
     - 9.6 / 8.2 / 9.9 ps
     - 9.1 ps
     - +41.8 ps
   * - seed 2
     - with, two rounds kept
     - 10.9 / 9.1 / 9.6 ps
     - 6.2 ps
     - +24.3 ps
   * - seed 2
     - without
     - 12.6 / 7.9 / 9.2 ps
     - 8.4 ps
     - +27.4 ps
   * - seed 3
     - with, round undone
     - same as without
     - same
     - +19.9 ps
   * - run 010 netlist
     - with, one round kept
     - 14.7 / 10.1 / 9.2 ps
     - 8.0 ps
     - +24.2 ps
   * - run 010 netlist
     - without (this run)
     - 14.6 / 10.0 / 8.3 ps
     - 7.7 ps
     - +28.4 ps

The step changed nothing at the registers on two placements, and where it kept rounds it gained at most 2.2 ps at
SS while losing up to 1.2 ps at TT and FF and 3 to 4 ps of setup. Each kept round changed 88 to 258 clock cells and
connections, which a metal-only fix on these base layers must not do. The step was removed (review R8).

Scan enable in the views
------------------------

The shift models at SS, TT and FF carry setup and hold arcs of ``scan_en`` to ``clk`` and ``aclk``, and of each
``scan_in`` to its chain's clock. The functional models carry no arc at ``scan_en`` or ``scan_in``. OpenSTA, with the
integrator's shift constraints as delivered, timed 34 of 34 setup and hold paths of the 16 scan ports and
``scan_en`` at SS and FF. From ``make views``::

    PASS sdc.shift.scan_ports.SS: 34 of 34 setup and hold paths timed, worst setup 4299.3 ps, worst hold 48.2 ps; untimed []
    PASS sdc.shift.scan_ports.FF: 34 of 34 setup and hold paths timed, worst setup 4607.0 ps, worst hold 20.4 ps; untimed []
    PASS reports.scan_enable_tree: 4139 SE pins, insertion 140.8 to 392.7 ps at SS (spread 251.9), 81.6 to 237.4 ps at FF (spread 155.8)

The slew repair put one buffer (``load_slew2047``) on the level-1 net ``scan_en_net_1_175`` of the tree, which
gives the 216 SE pins behind nine of its buffers a third level. Shift setup keeps 4.19 ns (sign-off) and hold at the
SE pins keeps +61.2 ps at FF, so the tree was left as built.

Clean rebuild and sign-off
--------------------------

``make signoff`` ran from an empty ``build/`` at commit 1bd5678 in 18 min 14 s. It rebuilt every stage, passed the
whole sign-off and then the project's checks, 15 of 15, the spare check and its damaged-input test among them. Its
``final.def`` is byte for byte the one of the trial run that the figures above and ``runs/signoff.csv`` came from.
Its sign-off, in excerpt::

    PASS  size         2 of 2 items passed, 29 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 90 s
    PASS  routing      6 of 6 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  clocks       16 of 16 items passed, 271 s
    PASS  gatesim      24 of 24 items passed, 387 s
    PASS  drc          3 of 3 items passed, 390 s
    PASS  ir           2 of 2 items passed, 411 s
    PASS  mutants      2 of 2 items passed, 443 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=18106 cell_area_um2=3340.6 wire_length_um=2.3828e+05 power_mw=62.291 setup_slack_ns=0.034339 hold_slack_ns=0.012828 timed_endpoints=21661 ...
    SIGNOFF PASS knn_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of ``runs/signoff.csv`` were written from the trial run of the same layout with ``--only
size,placement,routing,slack,power,exceptions --record`` and ``--only constrained --record``, because shift mode
now times 21,661 endpoints against 17,486 and the cell area grew by 2.9%.

Release bars
------------

``signoff run signoff/knn_scorer.toml --release -j 8`` on the same layout took 7 min 32 s and passed
(``report.json``: verdict PASS, release true)::

    PASS  slack        36 of 36 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  routing      6 of 6 items passed, 193 s
    PASS  clocks       16 of 16 items passed, 224 s
    PASS  bench        16 of 16 items passed, 286 s
    PASS  drc          3 of 3 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 446 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS knn_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 009:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Setup at SS (func), sign-off
     - +37.3 ps
     - +34.3 ps
   * - Hold at FF / SS, sign-off
     - +11.6 / +29.6 ps
     - +12.8 / +40.0 ps
   * - Shift setup at SS, sign-off
     - +4.40 ns
     - +4.19 ns (now with ``scan_en`` and the capture paths)
   * - Worst setup path, the project's margins report (flow's SPEF)
     - +37.2 ps
     - +28.5 ps, L2 of lane 5
   * - clk skew at SS / TT / FF (project's check)
     - 10.9 / 8.4 / 8.8 ps
     - 14.6 / 10.0 / 8.3 ps
   * - Port register skew (sign-off clocks)
     - 5.0 ps
     - 7.6 ps
   * - Stage spread, routed (per-stage slack report)
     - 110.3 ps
     - 73.7 ps
   * - Synthesized cells (sign-off size)
     - 18,035
     - 18,106
   * - Cell area / utilization, floorplan and routed
     - 3,247 um2 / 53%, 57.1%
     - 3,341 um2 / 53%, 57.7%
   * - Wire length
     - 235,020 um
     - 238,284 um
   * - Power on the workload (estimate)
     - 61.9 mW
     - 62.3 mW
   * - IR drop VDD / VSS (estimate)
     - 0.64 / 0.50%
     - 0.64 / 0.50%
   * - Most loads of a data flop / SLVT share
     - 23 / 4.1%
     - 21 / 2.1%

Sign-off reads the worst setup at +34.3 ps on a path from the input stage's window data into the register port's
read data (``clk`` to ``aclk``), while the project's margins report, on the flow's own extraction, reads +28.5 ps on lane 5's
L2 stage. In run 009 the two agreed within 0.1 ps. The stage table at placement reads 160 ps of spread, against
73.7 ps once routed: it is taken before the clock tree and repair, and no limit applies there.

Not run or not judged
---------------------

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and the kit has no antenna rules. The seed
placements were not signed off; only the project's clock check and the flow's timing ran on them. No fix has yet been made
with the spares or the revision cells, so that a metal-only change on these base layers routes clean is not shown
here. The 4-lane build was synthesized for the size table and not laid out.

Release 1.0 was rebuilt from its commit 6ef9f56 in a separate work tree, from an empty build folder, by ``make
finish`` (synthesis and layout through GDS), to show that it still builds. The flow's final timing read +37.2 ps
setup at SS and +11.5 ps hold at FF, as in run 009. Its sign-off was not run again.
