Runs
====

One row per layout run that decided something. Setup slack is the worst at SS, hold the worst over SS and FF in
both modes, all on extracted wires of the final layout. Overflow counts global-route edges over their real
capacity, and DRC counts the router's own markers after the last detailed route. Area is the standard-cell area
without fill, and utilization counts cells, taps and SRAMs over the core.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 8 10 9 7 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `001-first-route <001-first-route.rst>`_
     - GDS
     - +31.0
     - 0
     - +11.8
     - 0
     - 0
     - 3,142 um2, 57.1%
   * - `002-scan-enable-and-ports <002-scan-enable-and-ports.rst>`_
     - GDS
     - +20.3
     - 0
     - +12.1
     - 0
     - 0
     - 3,175 um2, 57.3%
   * - `003-register-copies <003-register-copies.rst>`_ (withdrawn)
     - GDS
     - +34.1
     - 0
     - +12.2
     - 0
     - 0
     - 3,193 um2, 57.4%
   * - `004-rtl-register-copies <004-rtl-register-copies.rst>`_
     - GDS
     - +38.6
     - 0
     - +11.2
     - 0
     - 0
     - 3,263 um2, 57.2%
   * - `005-clock-skew-bound <005-clock-skew-bound.rst>`_
     - GDS, sign-off
     - +34.9
     - 0
     - +10.2
     - 0
     - 0
     - 3,278 um2, 57.3%
   * - `006-score-reset-flop <006-score-reset-flop.rst>`_
     - GDS, sign-off (project clock check failed)
     - +34.6
     - 0
     - +10.4
     - 0
     - 0
     - 3,307 um2, 57.5%
   * - `007-routed-clock-tree <007-routed-clock-tree.rst>`_
     - GDS, sign-off
     - +30.4
     - 0
     - +10.3
     - 0
     - 0
     - 3,283 um2, 57.3%
   * - `008-clean-rebuild <008-clean-rebuild.rst>`_
     - GDS, sign-off, project checks
     - +30.4
     - 0
     - +10.3
     - 0
     - 0
     - 3,283 um2, 57.3%
   * - `009-sram-clock-sinks <009-sram-clock-sinks.rst>`_
     - GDS, sign-off, release, project checks
     - +37.2
     - 0
     - +11.5
     - 0
     - 0
     - 3,247 um2, 57.1%
   * - `010-spares-revision-scan-enable <010-spares-revision-scan-enable.rst>`_
     - GDS, sign-off, release, project checks
     - +28.5
     - 0
     - +12.9
     - 0
     - 0
     - 3,341 um2, 57.7%
   * - `011-flagged-metal-eco <011-flagged-metal-eco.rst>`_
     - metal-only ECO, GDS, sign-off, release, project checks
     - +34.3
     - 0
     - +12.8
     - 0
     - 0
     - 3,341 um2, 57.7%
   * - `012-fast-grade <012-fast-grade.rst>`_
     - GDS, sign-off of both grades (open: gatesim), project checks
     - +25.4
     - 0
     - +10.2
     - 0
     - 0
     - 3,366 um2, 57.8%
   * - `013-power-up-bench <013-power-up-bench.rst>`_
     - GDS, sign-off of both grades and of release 1.2, project checks
     - +25.4
     - 0
     - +10.2
     - 0
     - 0
     - 3,366 um2, 57.8%
   * - `014-compact-outline <014-compact-outline.rst>`_
     - GDS, sign-off, project checks
     - +26.0
     - 0
     - +12.7
     - 0
     - 0
     - 3,302 um2, 72.2%
   * - `015-compact-fast <015-compact-fast.rst>`_
     - GDS, sign-off of both grades, project checks
     - +27.6
     - 0
     - +10.6
     - 0
     - 0
     - 3,348 um2, 72.5%
   * - `016-mutant-survivors <016-mutant-survivors.rst>`_
     - GDS, sign-off of both grades, release, project checks
     - +27.6
     - 0
     - +10.6
     - 0
     - 0
     - 3,348 um2, 72.5%
   * - `017-segment-write-reset <017-segment-write-reset.rst>`_
     - GDS, sign-off of both grades, release, project checks
     - +24.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,404 um2, 73.0%

The partial sign-off (slack, electrical and clocks) read +37.4 ps setup and +11.7 ps hold on run 001, and +23.4 ps
and +12.2 ps on run 002. Runs 001 and 002 start from different netlists, because the RTL changed between them. The
whole sign-off passed on runs 005 to 010. Run 008 rebuilt run 007 from an empty build folder and repeated it
exactly. Run 009, rebuilt the same way, is release 1.0. Run 010 is release 1.1, with spare cells, the revision in
tie cells and ``scan_en`` timed in shift mode, and runs/signoff.csv holds its figures. Its setup and hold here come
from the project's margins report on the flow's extraction; sign-off read +34.3 ps and +12.8 ps. Run 011 is release 1.2: the
fix of ``STATUS.FLAGGED`` in metal and vias on run 010's base layers, which the flow rebuilt byte for byte. Its
figures come from OpenROAD's extraction, which agrees with sign-off's to 0.1 ps on its worst paths, and the global
route of the fix's touched nets ended with no overflow. Run 012 is release 2.0, the fast grade: release 1.2's RTL laid out at
833 ps on release 1.2's outline and pins, with every routed stage on OpenROAD's extraction. Its WNS is at 833 ps;
the same die reads +62.9 ps against the standard grade's 941 ps. Run 013 is release 2.1: run 012's layout rebuilt from an
empty build folder to the same final DEF, signed off with the bench corrected at the power-up reset. Run 014 is
release 3.0, the compact derivative: ``rtl/`` at 941 ps on a die of 144.882 x 92.880 um (13,457 um2) with the SRAMs
in back-to-back pairs, on extracted wires as in run 012. Run 015 is release 3.1: ``rtl/`` synthesized for 833 ps on release
3.0's compact die and pins, signed off at both grades. Its WNS is at 833 ps; the same die reads +65.1 ps against the
standard grade's 941 ps. Run 016 is release 3.2: run 015's layout rebuilt from an empty build folder to the same
final DEF, signed off with the directed bench of the SRAM cycles and clock gates. Run 017 is release 3.3: ``rtl/``
with the register port's repair laid out again on release 3.2's die, outline, pins and flow, signed off at both
grades; its global route ended with 4 edges over the adjusted capacity and none over the real one.
