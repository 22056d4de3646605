011: STATUS.FLAGGED by a metal-only ECO (release 1.2)
=====================================================

Release 1.2 adds ``STATUS.FLAGGED`` and revision 0x03 in metal and vias alone, on the base layers of release 1.1.
``make signoff`` rebuilt the release 1.1 layout from an empty ``build/`` at commit 5861a95, checked its final DEF
against the released digest, applied the change list to 20 spare cells, routed the touched nets with every other
wire held, and signed the result off as ``knn_scorer-eco``.

Base layout
-----------

The flow rebuilt release 1.1 byte for byte three times in this work, from empty build folders:

::

    ECO: base layout digest d2e78f44037239c2372895228cd18b48ac013d72504f921e348c415b777fbcfe, as released

The digest is committed in ``eco/flagged/base_final_def.sha256``, and the edit stage stops on any other.

Change list
-----------

``eco/flagged/change_list.py`` finds the signals by their registers and ports in the base layout, and gives each
gate of the fix the nearest free spare of its kind to the cells that it joins. It takes a net of the base layout
only where that net's wires lie in M1 to M4, and no spare of a group whose tie net runs higher, so that the fix
changes no mask above M4. ``READ_STATUS`` has no net in those layers in either polarity besides the flop's own
``QN`` net, which runs on M4, so M4 is the lowest top layer that the fix can have. The list, as committed:

.. include:: ../eco/flagged/change_list.csv
   :literal:

Spares taken and left, from ``make check-spares``:

::

    Region   Groups Gates Flops Taken Area um2  Group positions (um)
    input         1     7     1     0     1.18  (3.3, 53.5)
    lane0         2    14     0     0     1.63  (22.0, 14.6) (16.3, 32.7)
    lane1         2    14     1     0     2.00  (57.6, 13.8) (57.3, 32.7)
    lane2         2    14     0     0     1.63  (96.3, 14.3) (98.3, 34.0)
    lane3         2    14     1     1     2.00  (136.5, 14.3) (134.6, 33.8)
    lane4         2    14     1     0     2.00  (20.3, 57.5) (18.7, 78.8)
    lane5         2    14     0     0     1.63  (56.2, 57.8) (57.1, 78.6)
    lane6         2    14     1     0     2.00  (96.9, 58.0) (95.0, 78.6)
    lane7         2    14     0     0     1.63  (136.5, 57.5) (131.1, 78.0)
    east          4    28     1     8     3.63  (160.5, 8.9) (176.3, 18.1) (168.6, 30.8) (166.4, 41.3)
    regport       4    28     2    11     3.99  (164.1, 51.6) (172.0, 61.8) (173.0, 73.7) (173.0, 85.0)
    total        25   175     8    20    23.33

188 spares are left: 158 gates, 25 tie cells and 5 flops (4 on ``clk`` in the input strip and lanes 1, 4 and 6, one
on ``aclk`` in the register port). The register port has 17 of its 28 gates left, and the east strip 20 of 28. The
check holds every one of them tied and open as in release 1.1, and each taken one to the nets that the list gives.

Masks
-----

The fix changes M1, V1, M2, V2, M3, V3 and M4, and sign-off's ``frozen`` check holds M5 to M9 and V4 to V8 as they
were (its ``layers`` key lists the layers held).

- M1 and V1: every pin that a net gains or loses is reached by a new via on the cell's M1 pin, and a cut tie net
  loses its M1 stubs at the taken spares.
- M2, V2 and M3: the new nets and the branches, on the routing grid above the cells.
- V3 and M4: branches from nets whose wires already run on M4 (``READ_STATUS_N``, ``READ_TAKEN_N``, ``RREADY``,
  the scan net of the east flop), and the longer runs, such as ``status_taken`` to lane 3.

A net that only gains pins keeps every wire and gets a branch. A net that loses a pin (the tie nets of the taken
spares, the read data bit's D net, the revision bit's low net) is routed again whole, within the same layers.

From sign-off's ``frozen`` check, against the final DEF of release 1.1::

    pass ports, pins, pin_order, outline, placement, clock_tree, base_layers : 0 changes
    pass layer/M5 ... layer/M9, layer/V4 ... layer/V8 : 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37

The edit stage made 17 nets, cut and routed again 9, and branched 11. Of the 38 touched nets, 37 carry wires; the
low tie net of revision bit 0 is left with its cell's pin alone. The router's own checker found no violation in the
spliced layout, and sign-off's routing check none either.

Equivalence
-----------

The equivalence checker ran on the edited netlist before any routing, against the release 1.2 RTL, with scan held
off, and ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    hints: ladder: budget-exhausted: 2 compare points are not decided: _4407_[0]@1, _4411_[1]@1

The two points are the read data registers of bits 0 and 17, whose logic the fix changes. Scratch runs of 8 to 9
minutes each, on this and earlier versions of the fix, ended the same way with the register map of the hints
extended to the three spare flops, with the middle stages of the hints left out, and with no hints. A run with the
resets named had no answer after 13 minutes and was stopped. The revision change alone (bit 0 read from the high
tie cell, no other change) ended the same way, also with the tie cells' outputs given as supplies. On the release 1.1 layout
with its own RTL the same job passes in about 90 s, and with the revision alone changed in the RTL it finds the
difference at ``s_axi_rdata[0]``. The miss stays listed in ``signoff/pending`` (``eq-eco``).

What was proved: sign-off's ``equiv`` proves the routed netlist equal to the release 1.2 synthesis, all 3,967
registers' next states, 68 outputs and 600 SRAM inputs, and ``make eq-eco-synth`` proves that synthesis equal to the
RTL. Sign-off's ``rtl`` check matches the routed netlist to the RTL by proof at 3,847 registers and over 64 random
runs of 20,000 cycles at the other 120 (lane adders, as in release 1.1).

Timing
------

The fix's own paths, from ``make eco-timing`` on the ECO's parasitics (the same figures as on sign-off's). Setup is
at SS and hold at FF, each the worst path into or out of the named flops:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - into ``seen`` (``spare_east_2_flop``)
     - +452.7 ps from ``read_status``
     - +48.5 ps from ``read_taken``
   * - into ``taken_before`` (``spare_lane3_1_flop``)
     - +503.9 ps from ``read_status``
     - +41.5 ps from ``read_taken``
   * - into ``pending`` (``spare_regport_1_flop``)
     - +358.2 ps from ``score_valid``
     - +91.9 ps from the core's in-reset indicator
   * - into read data bit 17
     - +181.5 ps, window data (as in 1.1); +405.4 ps from ``seen``
     - +84.5 ps from ``read_status``
   * - out of ``taken_before`` into ``seen``
     - +622.9 ps or more
     - +50.7 ps

Against run 010, from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (release 1.1)
     - Run 011 (release 1.2)
   * - Setup at SS (func)
     - +34.3 ps
     - +34.3 ps, the same path
   * - Hold at FF / SS
     - +12.8 / +40.0 ps
     - +12.8 / +40.0 ps
   * - Shift setup at SS
     - +4.19 ns
     - +4.19 ns
   * - Port register skew, clk at SS
     - 7.6 ps
     - 5.6 ps
   * - Power on the workload (estimate)
     - 62.3 mW
     - 62.3 mW
   * - IR drop VDD / VSS (estimate)
     - 0.64 / 0.50%
     - 0.64 / 0.50%
   * - Wire length
     - 238,284 um
     - 238,950 um
   * - Most loads of a data flop
     - 21
     - 21

The first layout of the fix (a scratch run with the buffers left out) held ``status_taken`` into the ``clk`` spare
flops by 1.1 and 2.9 ps at FF. The two delay gates brought that to +41.5 and +48.5 ps (review table R14).

Timing correlation
------------------

In run 010 the flow's margins report read +28.5 ps on lane 5's L2 where sign-off read +34.3 ps. Both read the same
path at the same corner, with the same netlist, constraints and derates, and the difference was the parasitics.
Timed in OpenSTA with each SPEF in turn, the release 1.1 layout gives +28.5 ps with the router's extraction and
+34.3 ps with sign-off's. OpenROAD's extractor, with the platform's via resistances and process corner 0 as sign-off
sets them up, gives +34.3 ps from the same DEF, and the router's own extractor with those settings still gives
+28.5 ps, so the cause is the extractor and not the via resistance, corner or derate. In run 009 the worst paths
happened to lie where the two agree. The ECO's parasitics now come from OpenROAD's extractor (``flow/extract.tcl``).

The ten worst setup endpoints of release 1.2 at SS, from ``make eco-timing``:

.. list-table::
   :header-rows: 1

   * - Endpoint (start)
     - Flow (OpenROAD extraction)
     - Router's extraction
     - Sign-off's SPEF
   * - ``g_lane[5].square[118]`` (``magnitude[57]``)
     - +34.3
     - +28.5
     - +34.3
   * - ``g_lane[5].square[119]`` (``magnitude[57]``)
     - +34.8
     - +28.9
     - +34.8
   * - ``g_lane[5].magnitude[44]`` (SRAM 5)
     - +34.8
     - +31.8
     - +34.8
   * - ``g_lane[1].magnitude[34]`` (SRAM 1)
     - +35.2
     - +32.0
     - +35.2
   * - ``g_lane[1].magnitude[37]`` (SRAM 1)
     - +35.7
     - +32.6
     - +35.7
   * - ``g_lane[6].magnitude[7]`` (SRAM 6)
     - +36.3
     - +33.8
     - +36.3
   * - ``g_lane[7].square[29]`` (``magnitude[9]``)
     - +36.6
     - +31.0
     - +36.6
   * - ``g_lane[5].magnitude[53]`` (SRAM 5)
     - +36.8
     - +33.3
     - +36.8
   * - ``g_lane[6].distance[15]`` (``square[107]``)
     - +38.1
     - +30.5
     - +38.1
   * - ``g_lane[4].magnitude[63]`` (SRAM 4)
     - +38.1
     - +34.9
     - +38.1

Slacks in ps. Paths out of an SRAM are estimates. The base stages keep the router's extraction, because a change
there would rebuild the release 1.1 layout differently.

Sign-off
--------

``make signoff`` from an empty ``build/`` at commit 5861a95 (base layout 5 min, edit and equivalence run 10 min,
routing and finishing 1 min, sign-off 12 min) passed every check but ``record``, which had no row for the new
name ``knn_scorer-eco`` yet. ``signoff run signoff/knn_scorer_eco.toml --record`` on the same layout then passed
and wrote the rows, and ``--release`` passed on it too::

    PASS  frozen       17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed
    figures: ... cells_added=0 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=37 ...
    SIGNOFF PASS knn_scorer-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/knn_scorer_eco.toml --release`` on the same layout (``report.json``: verdict PASS, release
true)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS knn_scorer-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the ``make signoff`` run passed 15 of 18. ``eq-eco`` is the listed miss above. ``check-spares``
failed to read the change list's rename row and ``check-eco-lef`` compared the abstracts byte for byte, where the
fix's lists the supply pins first. Both were faults of the checks, mended at commits 03ed01b and 1429519, and
``make own-checks`` then ran again on the same layout: 17 of 18 passed, ``eq-eco`` failing as listed. From it::

    PASS spares.changes: 20 spares taken, 63 pins listed; not spares: none; pins off their listed net: none
    PASS spares.gate_inputs: 158 unused gates; inputs open: none; inputs off the group's tie net: none
    PASS fanout.data_flops: 3967 flops, most loads 21 at g_lane[2].u_lane.magnitude[37]$_DFF_P_ (limit 24)
    PASS clocks.clk.SS: 3013 registers, insertion 221.5 to 235.1 ps (mean 228.7), skew 13.6 ps (limit 30)
    SCAN PASS: 8 chains, 1924 shifts
    RESET-X PASS: 953 output samples known, resets of 8 clk and 1 aclk cycles, 64 idle cycles
    PASS abstract: 234 pins, outline and blockages equal
    own checks: 17 passed, 1 failed

``eq-eco-synth`` passed on its run of the ``make signoff`` pass, whose inputs had not changed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

Not run or not judged
---------------------

- The direct equivalence of the edited netlist with the RTL (above).
- Mutants: the 30 drawn over all modules include one in ``knn_flagged`` (caught), and the 20 in control logic
  include none of it in this draw. Two more draws, ``--only mutants`` with ``--seed 2`` and ``--seed 3``, passed
  both bars and each drew one more mutant of ``knn_flagged`` among the 30 (``~core_in_reset`` stuck at 0 in the
  logic of ``flagged``, and ``score_valid & score_flag`` stuck at 0), both caught by ``test=axi_reset``. None of the
  three draws put a mutant of ``knn_flagged`` among the 20 in control logic, so that share is not shown to cover
  it.
- The models' ``scan_en`` and ``scan_in`` arc figures in the integration notes are run 010's; the scan port slacks
  and the minimum periods there are run 011's.
- The respin layout, ``make finish LAYOUT=respin``, was built once through GDS from the release 1.2 RTL: the flow's
  final timing read +37.4 ps setup at SS and +12.2 ps hold at FF on the router's extraction. It was not signed off.
- Release 1.0 was rebuilt from its commit 6ef9f56 in a separate work tree by ``make finish``, through GDS, with the
  flow's final slack of run 009 (+37.2 ps setup at SS, +11.5 ps hold at FF). Its sign-off was not run again.
- No chip-level check of the fix was made: the integrator's timing of the new models was not repeated here.
