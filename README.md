# Honeyberry-KNN scorer

`knn_scorer` is the nearest-neighbour outlier scorer of a patterned-wafer inspector's image processor, one per
sensor tap. Each pixel brings eight signed 8-bit test-minus-reference channels and a 5-bit segment code. The block
forms the exact squared Euclidean distance to the 64 reference vectors of that segment, and reports the k-th
smallest (k from 1 to 4 per segment) with a defect flag when it exceeds the segment's threshold. It is an ASAP7
hard macro (SS, 0.63 V, 100 C) with eight distance lanes, eight 256x64 SRAMs, a sorter, a running merge and an
AXI4-Lite register port. A pixel is accepted every 8 cycles and scored exactly 15 cycles later. `STATUS.FLAGGED`
tells firmware whether any pixel was flagged since its last read. The standard grade runs at 1.0625 GHz (941 ps,
133 Mpixel/s) and the fast grade of releases 2.0 and 2.1 at 1.2 GHz (833 ps, 150 Mpixel/s), with the same function,
pins and outline. The compact derivative of release 3.0 is the standard grade on a die 20% smaller, and release
3.1 lays out the fast grade on that die, so that one compact die serves both grades.

![Placed cells of the routed layout coloured by unit, SRAMs outlined, pins as ticks](doc/layout.png)

The cells of the fast grade's routed layout (run 012, rebuilt unchanged in run 013) are coloured by unit, with the
eight SRAMs outlined, the spare cells in magenta and every signal pin drawn as a tick. The pixel pins are on the
west edge beside the input stage, and the SRAMs stand in two rows of four (0 to 3 in the south, 4 to 7 in the
north), each lane in a column just west of its own SRAM. The east column holds the sorter in the south, the merge
and threshold above it beside the score pins, and the register port in the north-east corner under the AXI4-Lite
pins. Cells that belong to no unit by name (clock tree, repair and hold buffers, and the cells that synthesis left
at the top level) take the colour of the unit whose registers their outputs reach, as `make stage-timing` assigns
them. The 57 grey cells are the core reset's and those whose outputs reach only pins or spare cells.
The picture is made by `make doc/layout.png LAYOUT=fast` from the routed layout.

![Placed cells of the compact die's routed layout, drawn as above](doc/layout_compact.png)

The compact die (run 014, drawn at the same scale of pixels to width) keeps the standard die's height and its
pixel and score pins. Its SRAMs stand back to back in pairs, columns 1 and 3 mirrored so that their pins face east,
and three lane channels remain: lanes 0 and 4 beside the input stage, lanes 1, 2, 5 and 6 in the middle channel
between the pin faces of the two pairs, and lanes 3 and 7 beside the east column. The picture is made by
`make doc/layout_compact.png LAYOUT=compact`.

![Placed cells of the compact die at the fast grade, drawn as above](doc/layout_compact_fast.png)

The compact die at the fast grade (run 015, release 3.1) has release 3.0's floorplan, pins and regions with the
833 ps netlist. The floorplan script sizes the lane strips from the lanes' cells, which are 2.4% larger, so SRAM
columns 2 and 3 stand one column-grid step (0.432 um) further west. The picture is made by `make
doc/layout_compact_fast.png`.

## Status

Release 3.1 is the compact die at the fast grade, **signed off at both grades**: `rtl/` (revision 0x03)
synthesized for 833 ps on release 3.0's die of 144.882 x 92.880 um (13,457 um2, limit 13,490 um2) and pins.
Its layout is run 015, built from commit 57f4644 by `make signoff LAYOUT=compact_fast` from an empty `build/`,
with the final DEF `63e0dc1a...`. The first layout of the plan closed, so no other attempt was needed.

- `make signoff LAYOUT=compact_fast` (`signoff/knn_scorer_compact_fast.toml`, level `knn_scorer_compact_fast`, the
  fast grade's limits on the compact outline): SIGNOFF PASS (30 passed, record 23 of 23), and
  the project's checks passed 18 of 18 (45 minutes in all)
- `signoff run signoff/knn_scorer_compact_fast.toml --release` on that layout: SIGNOFF PASS (30 passed)
- The same die against the standard grade's compact limits and constraints
  (`signoff/knn_scorer_compact_fast_standard.toml`, `knn_scorer_compact-fast`): SIGNOFF PASS (29 passed), and with
  `--release` SIGNOFF PASS (29 passed)

Its figures are recorded in `runs/signoff.csv`, and [runs/015](runs/015-compact-fast.rst) gives the plan, the
layout's stages, the stage table and the sign-off excerpts. The run records are in [runs/](runs/runs.rst). Against
the fast die (run 013) and the compact die at 941 ps (run 014), all from sign-off:

| Figure | Compact at 833 ps, run 015 | Fast die, run 013 | Compact at 941 ps, run 014 |
|---|---|---|---|
| Die | 144.882 x 92.880 um, 13,457 um2 | 181.602 x 92.880 um, 16,867 um2 | 144.882 x 92.880 um, 13,457 um2 |
| Utilization, floorplan / final | 67.3% / 72.5% | 53.4% / 57.8% | 66.9% / 72.2% |
| Cell area | 3,348 um2 | 3,366 um2 | 3,302 um2 |
| Wire length | 212,283 um | 241,708 um | 213,644 um |
| Power on the workload at TT at 833 / 941 ps, *estimate* | 70.2 / 62.2 mW | 70.7 / 62.6 mW | not run / 61.9 mW |
| Static IR drop on VDD at 833 / 941 ps, *estimate* | 0.86 / 0.76% | 0.73 / 0.65% | not run / 0.76% |
| SLVT share | 6.6% | 6.9% | 2.5% |
| Worst setup at SS, 833 ps | +27.6 ps | +25.4 ps | not timed (synthesized for 941 ps) |
| Worst setup at SS, 941 ps | +65.1 ps | +62.9 ps | +26.0 ps |
| Worst hold (FF) | +10.6 ps | +10.2 ps | +12.7 ps |

The worst setup path at both periods is `pix_valid` into the input stage, a port path set by its budget of 65% of
the period outside the macro. The compact die at 941 ps (release 3.0) reads less setup slack at 941 ps than
release 3.1 because its netlist was synthesized for 941 ps.

`LAYOUT` chooses what `make signoff` and the project's checks judge. `compact_fast` is the default: it is the scorer a
chip takes, because it signs off at both grades on the smaller die, 20% less area than the fast die for each
scorer, with the same abstract as release 3.0 pin for pin (`make check-compact-fast-lef`), so a chip that planned
release 3.0 takes it without a change. The layouts of the releases:

| Release | `LAYOUT` | Run | Layout built from commit | Final DEF |
|---|---|---|---|---|
| 3.1, both grades on the compact die | `compact_fast` | 015 | 57f4644 | `63e0dc1a...` |
| 3.0, the standard grade on the compact die | `compact` | 014 | a723b8f | `f1f0ed6e...` |
| 2.1 and 2.0, both grades on the standard die | `fast` | 013 (2.1) and 012 (2.0) | 23afcc6 (run 013) | `65baa910...` |
| 1.2, the metal-only `STATUS.FLAGGED` fix | `eco` | 011 | 5861a95 | `188be2c6...` |
| 1.1, the base layers of the fix (revision 0x02) | `base` | 010 | 1bd5678 | `d2e78f44...` |
| 1.0 (revision 0x01) | none | 009 | 6ef9f56 | |

`respin` lays out `rtl/` at 941 ps on the standard outline as a base-layer respin that is not a release. With the
flow of release 3.1, from empty build folders at commit 57f4644, `make finish LAYOUT=fast` rebuilt the
fast die to `65baa910...`, `make eco-synth eco LAYOUT=eco` release 1.1's base layers to `d2e78f44...` and release
1.2's final DEF to `188be2c6...`, and `make signoff LAYOUT=compact_fast` rebuilt release 3.0's die to
`f1f0ed6e...` for the comparison of the abstracts, all as released.

Release 3.0 stays as signed off in run 014 (`signoff/knn_scorer_compact.toml` SIGNOFF PASS with and without
`--release`), and release 2.1 as signed off in run 013 at commit 29baaf3 and again, with the sorter's bench, at
commit 2a045e8 (`signoff/knn_scorer_fast.toml` and `signoff/knn_scorer_fast_standard.toml` SIGNOFF PASS). The fast
die's planted faults now name `LAYOUT=fast`, since the default changed; with them,
`signoff run signoff/knn_scorer_fast.toml --only faults` passed 2 of 2 on the fast die rebuilt to `65baa910...`.

Changed since release 3.0:

- `LAYOUT=compact_fast`: synthesis of `rtl/` at 833 ps and release 3.0's floorplan (`flow/settings_compact.tcl`),
  placement, clock tree, routing, the repair stage on the routed layout, GDS and views in `build/compact_fast/`,
  and its picture `doc/layout_compact_fast.png`. No flow script or setting changed.
- Two sign-off configurations for the one die: `signoff/knn_scorer_compact_fast.toml` with the locked
  `signoff/knn_scorer_compact_fast.limits.toml`, and `signoff/knn_scorer_compact_fast_standard.toml` with the
  locked `signoff/knn_scorer_compact.limits.toml`.
- `make check-compact-fast-lef` compares the abstract with release 3.0's, pin by pin, and fails a copy with one
  pin moved; the compact pin check and the compact floorplan targets hold for it too.
- The default `LAYOUT` is `compact_fast`. Continuous integration places and checks the default layout, the fast
  die and the compact die at 941 ps.
- The specification gives the timing plan by stage (Floorplan, *Compact outline at the fast grade*), and review
  rows R28 to R33 its risks, each answered by run 015.
- No RTL, bench or constraint changed.

Figures marked *estimate* rest on the SRAM's typical-only views: its timing view, derated by 10% at SS and FF,
and its power, to which the specification's 3.4 mW per SRAM at 1.2 GHz (3 mW at 941 ps) is added.

Open, or not measured:

- The equivalence checker gives no answer (exit 2) on release 1.2's edited netlist against the release 1.2 RTL
  (`eq-eco`, `LAYOUT=eco`). Sign-off's equivalence proves that netlist equal to the release 1.2 synthesis at every
  register, and the checker proves the synthesis equal to the RTL.
- No draw of sign-off's mutants has yet put a `knn_flagged` mutant among the 20 control mutants, so the control
  share is not shown to cover it. In the draws with seeds 4 to 11 (runs 012 to 014), those mutants fell among the
  30 over all modules, where each was caught.
- Three control mutants of `knn_input` survive the draws and are not proved equivalent (run 013):
  `stage_first`'s core reset removed (seed 5; the equivalence checker gives no answer within an hour, from any
  power-up state or after the reset); `window_waiting` held while the window request is (seed 5; not equal at the
  SRAMs' pins, where it repeats the window's SRAM cycles; the block's ports alone were not compared, because the
  checker refuses the SRAM model as logic); and `window_waiting` inverted in `window_waiting & issuing` (seed 6;
  the window response comes up to one `aclk` cycle later, within the interface's bound, so no test can fail it
  without judging a latency that the interface leaves free). No bench at the pins has failed any of them.
- Two more mutants of `knn_input` survive the draw with seed 9 over all modules (run 014), and one of them the draw
  with seed 11: `issue_valid` held at 1, and held at 1 after the core reset alone. Either keeps the lane, sorter and merge registers loading
  between pixels, and the next pixel's first group discards what they loaded, so no output should change; only
  the clock gates open more often. The equivalence checker gave no answer (exit 2, 2,378 s) on the second against
  `rtl/` after the power-up reset (`make eq-mutant-knn_input_issue_valid_held`), so neither is proved. The draw's
  third survivor is the `stage_first` mutant above.
- The draws with seeds 10 and 11 (run 014) leave five more mutants of the window engine and the sorter, none
  proved equivalent. Without the `window_waiting & issuing` term, a window access starts up to one `clk` cycle
  later, within the interface's bound. With `window_idle` blind to the busy steps or to `window_done`, the access
  repeats on the same word while the request stands, and reads or writes the same data. With the SRAM address
  loaded from the window word whenever no pixel is issuing, the address changes only while the SRAMs are
  disabled. With the sorter's `candidate_valid` set through the core reset, the merge folds one stale group after
  the reset, which the first pixel's first group drops. No bench at the pins has failed any of them.
- The planted power-up fault is caught at the power-up on the RTL, and in `gatesim` only at a core reset in
  traffic: none of sign-off's four power-up states put a score at edge l+1 of its synthesized netlist.
- Every path into or out of an SRAM is an estimate, and so are power and static IR drop. The drop is fed over the
  macro's M9 pins with ideal supplies; a bump map of the chip was not modelled.
- The flat-timing script has nothing to judge, because the block is one level with no hardened partition.
- The `scan_en` tree spreads its arrivals over 228 ps at SS (run 012). Shift timing meets with 4.32 ns to spare,
  so the tree was left as built.
- The cell count is about 18,700 by the sign-off's count, against the plan's 50,000: the plan overestimated the
  lanes. Eight lanes is the largest legal count, so nothing was added.
- Release 3.0's compact die (`LAYOUT=compact`, synthesized for 941 ps) was not timed at the fast grade's 833 ps;
  release 3.1 is the compact die for both grades. Only one compact floorplan was laid out, because it closed. The other one considered, each lane column closed up to its own
  SRAM with every SRAM's pins facing west, needs 145.3 um of core width at the region density of 0.55 against the
  140.6 um of the outline, so the floorplan stage stops on it (run 014); it was not laid out at a higher density.
- Release 1.2 was not signed off again in releases 3.0 and 3.1, release 2.1 not with `--release`, and release 3.0
  not again in release 3.1; their layouts were rebuilt to their released digests. The respin layout (`make finish LAYOUT=respin`) was built through GDS once in
  release 1.2 and not signed off, and `LAYOUT=base` was not signed off again.

## Targets

Figures come from run 013 (release 2.1, layout from commit 23afcc6, the same final DEF as run 012's) and its
sign-off at commit 0c4a0a4, in the fast grade at 833 ps and, for the same die, in the standard grade at 941 ps,
for the compact die at 941 ps from run 014 (release 3.0, layout from commit a723b8f), and for the compact die at
both grades from run 015 (release 3.1, layout from commit 57f4644), unless another source is named. The grade's
limits hold for each compact die, with the compact outline.

| Target | Limit (fast / standard) | Fast grade, 833 ps | Standard grade, 941 ps | Compact, 941 ps | Compact, both grades: 833 ps / 941 ps | Source |
|---|---|---|---|---|---|---|
| Clock | 833 ps / 941 ps | setup +25.4 ps at SS, func | +62.9 ps | +26.0 ps | setup +27.6 ps / +65.1 ps at SS, func | sign-off slack |
| Hold | met at SS and FF | +10.2 ps (FF), +21.6 ps (SS), both modes | the same | +12.7 ps (FF), +35.7 ps (SS), both modes | +10.6 ps (FF), +32.3 ps (SS), both modes | sign-off slack |
| Shift mode | 10 ns, hold met | setup +4.32 ns, hold +10.2 ps, `scan_en` timed | the same | setup +4.34 ns, hold +12.7 ps | setup +4.37 ns, hold +10.6 ps | sign-off slack |
| Pixel rate | at least 150 Mpixel/s (fast) | 150.06 | 132.8 | 132.8 | 150.06 / 132.8 | sign-off goals |
| Placed timing | within 5% of the period before repair | -41.5 ps at SS (5% is 41.65 ps) | | +2.9 ps at SS | -24.7 ps at SS (one endpoint) | flow, placement |
| Latency | at most 22, the same for every pixel | 15 on every pixel | 15 | 15 | 15 | bench, all runs |
| Throughput | 8 cycles a pixel at 8 lanes | 8 | 8 | 8 | 8 | bench, `test=workload` |
| Lanes | 8 (fast), 4 to 8 | 8 | 8 | 8 | 8 | bench, ID register |
| Outline | die of release 1.2 | 181.6 x 92.9 um (16,867 um2), 53.4% at the floorplan, 57.8% final | the same | 144.9 x 92.9 um (13,457 um2, limit 13,490), 66.9% at the floorplan, 72.2% final | 144.9 x 92.9 um (13,457 um2, limit 13,490), 67.3% at the floorplan, 72.5% final | sign-off goals, flow |
| Pins | release 1.2's, pin by pin | equal | equal | release 1.2's, the east half moved 36.720 um west (`make check-compact-lef`) | release 3.0's, pin by pin (`make check-compact-fast-lef`) | `make check-fast-lef` |
| Signal layers | M1 to M7, M8/M9 for power | M2 to M7 used | the same | M2 to M7 used | M2 to M7 used | sign-off routing |
| Static IR drop | 2.5% per rail | 0.73%, *estimate* | 0.65%, *estimate* | 0.76%, *estimate* | 0.86% / 0.76%, *estimate* | sign-off ir |
| Power | none | 70.7 mW at 1.2 GHz, of which SRAMs 55.4 mW, *estimate* | 62.6 mW | 61.9 mW, of which SRAMs 49.0 mW, *estimate* | 70.2 mW / 62.2 mW, of which SRAMs 55.3 / 49.0 mW, *estimate* | sign-off power, `test=workload` |
| SLVT share | at most 32% of cells | 6.9%; TT leakage 29.7 uW, of which SLVT adds 16.1 uW over LVT | the same | 2.5%; TT leakage 15.3 uW, of which SLVT adds 4.6 uW | 6.6% | `make check-layout` |
| Stage balance | within 140 ps | 60.9 ps spread (L1, L2, L3, S, M, score) | | 95.0 ps spread | 63.4 ps spread | `make check-layout-timing` |
| Data-flop fanout | at most 24 loads | 22 | the same | 23 | 22 | flop fanout report |
| Clock skew, clk / aclk | 30 ps (own) | 14.6 / 7.1 ps at SS | the same | 8.8 / 6.6 ps at SS | 11.3 / 7.0 ps at SS | `make check-layout-timing` |
| Port registers | within 5% of the period of the mean arrival (41.7 ps; 47 ps at 941 ps) | 11.2 ps | the same | 5.8 ps | 6.4 ps | sign-off clocks |
| Scan | full scan, 8 chains, no clock mixing | 3,970 flops (8 spare), 7 chains on clk, 1 on aclk, shift simulation passes | the same | 3,970 flops (8 spare), the same chains, shift simulation passes | 3,970 flops (8 spare), the same chains, shift simulation passes | `make check-scan` |
| Spare cells | about 1% of the cells, every unit region | 208 cells, none taken | the same | 208 cells, none taken | 208 cells, none taken | `make check-spares` |
| Reset | no control output unknown after reset | none unknown, RTL and routed netlist | the same | none unknown | none unknown | `make check-reset-x` |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | the same | 0 judged markers, LVS clean | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 85% of all, 70% in control | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | sign-off mutants |
| Bench on netlists | passes from every start | 24 of 24 items: both netlists, 12 runs, 4 starts | the same | 24 of 24 items | 24 of 24 items at each grade | sign-off gatesim |
| Bench from power-up states | (own) | RTL, workload run: 65 of 65 starts | | |  | `make bench-starts` |
| Planted faults | each caught | 2 of 2: the power-up fault fails `make bench-starts` and `gatesim` | | 2 of 2 | 2 of 2 (fast grade's configuration) | sign-off faults |
| Cells | at most 36,000 | 18,722 synthesized | the same | 18,097 synthesized | 18,722 synthesized | sign-off size |

## Project checks

`make own-checks` runs the checks that the sign-off command does not make, each with a test on damaged inputs that
must fail it. With `LAYOUT=fast` they judge the fast grade's layout and add the stage timing and the comparison of
its abstract with release 1.2's. With `LAYOUT=compact` they judge the compact die against its own outline targets
and add the stage timing and `check-compact-lef`. With `LAYOUT=compact_fast`, the default, they judge release
3.1 against the compact outline's targets and add the stage timing, `check-compact-lef` and
`check-compact-fast-lef`. With `LAYOUT=eco` they judge release 1.2 and add its three checks of the fix.

| Check | What it holds | Result on run 013 (fast) | Result on run 014 (compact) | Result on run 015 (compact, both grades) |
|---|---|---|---|---|
| `check-floorplan` | utilization, keep-outs, pin sides, SRAM orientation, scan chains, routing layers; for the compact die also its height and the pixel and score pin heights | pass, 63 items | pass, 63 items | pass, 63 items |
| `check-layout` | data-flop fanout, SLVT share and its leakage, routed utilization (62% ceiling, 76% on the compact die) | 22 loads, 6.9%, 57.8% | 23 loads, 2.5%, 72.1% | 22 loads, 6.6%, 72.5% |
| `check-layout-timing` | clock skew at each corner, stage spread | 14.6 ps at SS, 60.9 ps | 8.8 ps at SS, 95.0 ps | 11.3 ps at SS, 63.4 ps |
| `check-scan` | a shift simulation through every chain of the routed netlist | 8 chains, 3,970 flops | 8 chains, 3,970 flops | 8 chains, 3,970 flops |
| `check-reset-x` | a four-state simulation: no control output unknown after reset, RTL and routed netlist | 953 samples known | 953 samples known | 953 samples known |
| `check-spares` | every spare as placed and tied, none taken | 23 items | 23 items | 23 items |
| `views` | the views against the netlist, LEF and DEF, both modes' constraints read back, the scan arcs, the 16 scan port paths in OpenSTA, and the four reports | pass, 39 items | pass, 39 items | pass, 39 items |
| `stage-timing` | the worst path of every stage, the SRAM paths, the pixel broadcast (from release 3.0), crossings and pins at SS, and each cell's unit | 17 groups | 18 groups | 18 groups |
| `check-fast-lef` | the fast abstract equals release 1.2's, pin by pin | 234 pins, outline and blockages equal; fails a copy with one pin moved | |  |
| `check-compact-lef` | the compact abstract keeps release 1.2's pin list, the east half moved with the east edge | | 232 signal pins, 87 in place and 145 moved 36.720 um; fails a copy with one pin moved | 232 signal pins, 87 in place and 145 moved 36.720 um; fails a copy with one pin moved |
| `check-compact-fast-lef` | the abstract of release 3.1 equals release 3.0's, pin by pin | | | 234 pins, outline and blockages equal; fails a copy with one pin moved |
| damaged-input tests | each check above fails on a damaged copy of its input | 8 of 8 | 8 of 8, and 2 more damages of the compact floorplan | 8 of 8, and the 2 damages of the compact floorplan |

## Building

The project needs the machine's installed tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command (about 13 minutes; 20 steps in 12 min 45 s on a clean clone of commit 95b282b): model checks, the bench on the RTL from 65 power-up states, the bench with coverage and mutants, the default layout's flow through placement (the compact die at both grades) with its checks, equivalence of the placed netlist, the early sign-off, and the floorplan and spare cell checks, then the placement of the fast die and of release 3.0's compact die, each with its early sign-off, floorplan and spare cell checks |
| `make bench-starts` | The bench's workload run on the RTL from all ones and 64 random power-up states (`BENCH_STARTS=`) |
| `make eq-mutants` | Sequential equivalence proofs of the mutants in `tests/mutants/` against `rtl/`, about an hour each |
| `make finish` | Synthesis and the layout to GDS, each stage redone only when its inputs' content changed |
| `make signoff` | The layout as far as needed, the whole sign-off, then the project's checks; by default release 3.1 at the fast grade (`signoff run signoff/knn_scorer_compact_fast_standard.toml` judges the same die at the standard grade); `LAYOUT=fast` signs off release 2.1, `LAYOUT=compact` release 3.0, `LAYOUT=eco` release 1.2 and `LAYOUT=base` release 1.1 |
| `make views` | The hand-off views in `build/compact_fast/views/` (`build/fast/views/` for release 2.1, `build/compact/views/` for release 3.0, `build/views/` for release 1.2): LEF, SS/TT/FF Liberty and SDC of each mode, netlist, SPEF, GDS, and the per-stage slack, flop fanout and margin reports |
| `make stage-timing` | The stage table and the unit of every cell; `STAGE_SDC=` times the layout at another period |
| `make eco LAYOUT=eco` | Release 1.2: the base layers of release 1.1 and the metal-only fix, through its GDS in `build/eco/` |

`build/` holds every generated file and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline and the fast grade's timing plan, units, memories,
  clocks, resets, test, floorplan (the compact outline and its timing plan at the fast grade too) and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule, with the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): clocks, port budgets, start-up, the views of both grades, derates,
  abstract, the compact derivative's abstract, the compact die at both grades, power and scan.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and the runs that cover them.
- [eco/flagged/](eco/flagged/): the fix of release 1.2: RTL and bench patches, the design file of release 1.1's
  sign-off, the change list with its generator, and the digests of release 1.1's sources, its base layout and the
  fix's final layout.
