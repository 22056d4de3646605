# Honeyberry-KNN scorer

`knn_scorer` is the nearest-neighbour outlier scorer of a patterned-wafer inspector's image processor, one per
sensor tap. Each pixel brings eight signed 8-bit test-minus-reference channels and a 5-bit segment code. The block
forms the exact squared Euclidean distance to the 64 reference vectors of that segment, and reports the k-th
smallest (k from 1 to 4 per segment) with a defect flag when it exceeds the segment's threshold. It is an ASAP7
hard macro (SS, 0.63 V, 100 C) with eight distance lanes, eight 256x64 SRAMs, a sorter, a running merge and an
AXI4-Lite register port. A pixel is accepted every 8 cycles and scored exactly 15 cycles later. `STATUS.FLAGGED`
tells firmware whether any pixel was flagged since its last read. The standard grade runs at 1.0625 GHz (941 ps,
133 Mpixel/s) and the fast grade of releases 2.0 and 2.1 at 1.2 GHz (833 ps, 150 Mpixel/s), with the same function,
pins and outline.

![Placed cells of the routed layout coloured by unit, SRAMs outlined, pins as ticks](doc/layout.png)

The cells of the fast grade's routed layout (run 012, rebuilt unchanged in run 013) are coloured by unit, with the
eight SRAMs outlined, the spare cells in magenta and every signal pin drawn as a tick. The pixel pins are on the
west edge beside the input stage, and the SRAMs stand in two rows of four (0 to 3 in the south, 4 to 7 in the
north), each lane in a column just west of its own SRAM. The east column holds the sorter in the south, the merge
and threshold above it beside the score pins, and the register port in the north-east corner under the AXI4-Lite
pins. Cells that belong to no unit by name (clock tree, repair and hold buffers, and the cells that synthesis left
at the top level) take the colour of the unit whose registers their outputs reach, as `make stage-timing` assigns
them. The 57 grey cells are the core reset's and those whose outputs reach only pins or spare cells.
The picture is made by `make doc/layout.png` from the routed layout.

## Status

Release 2.1 is the fast grade **signed off**: release 2.0's layout, unchanged, judged by the bench corrected at the
power-up reset. Its layout is run 013, built from commit 23afcc6 by `make signoff` from an empty `build/`, with the
final DEF `65baa910...`, the same as release 2.0's (run 012). That sign-off gave SIGNOFF PASS (30 passed). The
commits after it add a directed bench, the mutant proofs' job and documents, and change no input of the layout. At
commit 0c4a0a4, on the same layout:

- `signoff run signoff/knn_scorer_fast.toml`: SIGNOFF PASS (29 passed, with `--record`)
- `signoff run signoff/knn_scorer_fast.toml --release`: SIGNOFF PASS (30 passed)
- `signoff run signoff/knn_scorer_fast_standard.toml`, the die against the standard grade's limits at 941 ps
  (`knn_scorer-fast`): SIGNOFF PASS (28 passed, with `--record`)
- `make signoff LAYOUT=eco`, release 1.2 rebuilt from an empty `build/` to both released digests, with
  `signoff/knn_scorer_eco.toml` (`knn_scorer-eco`): SIGNOFF PASS (30 passed)

The project's own checks passed 17 of 17 on the fast layout. The figures of both fast-die runs are recorded in
`runs/signoff.csv`. Run records are in [runs/](runs/runs.rst).

`LAYOUT` chooses what `make signoff` and the own checks judge: `fast` (the default) is release 2.1 (the layout of
release 2.0), `eco` is release 1.2 (run 011 at commit 5861a95, revision 0x03, signed off), `base` is release 1.1
(run 010 at commit 1bd5678, revision 0x02), and `respin` lays out `rtl/` at 941 ps as a base-layer respin that is
not a release. Release 1.0 is run 009 at commit 6ef9f56 (revision 0x01). `make signoff LAYOUT=eco` still rebuilds
release 1.2 from an empty `build/`, and checks both its base layers and its final DEF against the released
digests.

Changed since release 2.0:

- The bench judged `score_valid` and the score stream from the first `clk` edge of the power-up reset, edge l,
  where the outputs still follow the power-up state: the core reset acts on them from edge l+1, because the
  in-reset indicator is a flop. Sign-off's `gatesim` failed release 2.0's final netlist there from one of its
  four power-up states. `tb/knn_scorer_tb.sv` now judges them from edge l+1 of the power-up reset (8 lines added),
  and every other output and every reset in traffic as before (run 013 lists the changed lines and the reading of
  the whole bench). The specification, [doc/interface.rst](doc/interface.rst) and the integration notes state
  the power-up case: the defect merger must ignore `score_valid` in the cycle after the first edge of the
  scorer's power-up reset, or be held in reset through that edge (review row R20).
- `make bench-starts` (a step of `make ci`) runs the bench on the RTL from all ones and 64 random power-up states.
  A planted fault, the score register without the in-reset indicator (`tests/faults/`), must fail it at edge l+1
  and fail `gatesim` on its synthesized netlist; both are `[[fault]]` entries of the fast grade's sign-off.
- `tests/knn_config_paths_tb.sv`, a directed bench beside the locked one: `SEGMENT` strobes and the edge at which
  a `SEGMENT` write applies on every segment and byte lane, `STATUS.SCORES` through 8,192 scores, and the merge's
  first group after a nearer pixel. It answers five survivors of the mutant draws with seeds 6 to 8.
- `make eq-mutants` tries sequential equivalence proofs of the mutants listed in `tests/mutants/` against `rtl/`.
- No RTL, constraint or layout input changed. Release 1.1's sources are still recovered to their digests, by
  taking the bench's correction (`eco/bench_power_up.patch`) out first.

Figures marked *estimate* rest on the SRAM's typical-only views: its timing view, derated by 10% at SS and FF,
and its power, to which the specification's 3.4 mW per SRAM at 1.2 GHz is added.

Open, or not measured:

- The equivalence checker gives no answer (exit 2) on release 1.2's edited netlist against the release 1.2 RTL
  (`eq-eco`, `LAYOUT=eco`). Sign-off's equivalence proves that netlist equal to the release 1.2 synthesis at every
  register, and the checker proves the synthesis equal to the RTL.
- No draw of sign-off's mutants has yet put a `knn_flagged` mutant among the 20 control mutants, so the control
  share is not shown to cover it. In the draws with seeds 4 to 8 (runs 012 and 013), those mutants fell among the
  30 over all modules.
- Three control mutants of `knn_input` survive the draws and are not proved equivalent (run 013):
  `stage_first`'s core reset removed (seed 5; the equivalence checker gives no answer within an hour, from any
  power-up state or after the reset); `window_waiting` held while the window request is (seed 5; not equal at the
  SRAMs' pins, where it repeats the window's SRAM cycles; the block's ports alone were not compared, because the
  checker refuses the SRAM model as logic); and `window_waiting` inverted in `window_waiting & issuing` (seed 6;
  the window response comes up to one `aclk` cycle later, within the interface's bound, so no test can fail it
  without judging a latency that the interface leaves free). No bench at the pins has failed any of them.
- The planted power-up fault is caught at the power-up on the RTL, and in `gatesim` only at a core reset in
  traffic: none of sign-off's four power-up states put a score at edge l+1 of its synthesized netlist.
- Every path into or out of an SRAM is an estimate, and so are power and static IR drop. The drop is fed over the
  macro's M9 pins with ideal supplies; a bump map of the chip was not modelled.
- The flat-timing script has nothing to judge, because the block is one level with no hardened partition.
- The `scan_en` tree spreads its arrivals over 228 ps at SS (run 012). Shift timing meets with 4.32 ns to spare,
  so the tree was left as built.
- The cell count is about 18,700 by the sign-off's count, against the plan's 50,000: the plan overestimated the
  lanes. Eight lanes is the largest legal count, so nothing was added.
- The respin layout (`make finish LAYOUT=respin`) was built through GDS once in release 1.2 and not signed off;
  `LAYOUT=base` was not signed off again.

## Targets

Figures come from run 013 (release 2.1, layout from commit 23afcc6, the same final DEF as run 012's) and its
sign-off at commit 0c4a0a4, in the fast grade at 833 ps and, for the same die, in the standard grade at 941 ps,
unless another source is named.

| Target | Limit (fast / standard) | Fast grade, 833 ps | Standard grade, 941 ps | Source |
|---|---|---|---|---|
| Clock | 833 ps / 941 ps | setup +25.4 ps at SS, func | +62.9 ps | sign-off slack |
| Hold | met at SS and FF | +10.2 ps (FF), +21.6 ps (SS), both modes | the same | sign-off slack |
| Shift mode | 10 ns, hold met | setup +4.32 ns, hold +10.2 ps, `scan_en` timed | the same | sign-off slack |
| Pixel rate | at least 150 Mpixel/s (fast) | 150.06 | 132.8 | sign-off goals |
| Placed timing | within 5% of the period before repair | -41.5 ps at SS (5% is 41.65 ps) | | flow, placement |
| Latency | at most 22, the same for every pixel | 15 on every pixel | 15 | bench, all runs |
| Throughput | 8 cycles a pixel at 8 lanes | 8 | 8 | bench, `test=workload` |
| Lanes | 8 (fast), 4 to 8 | 8 | 8 | bench, ID register |
| Outline | die of release 1.2 | 181.6 x 92.9 um (16,867 um2), 53.4% at the floorplan, 57.8% final | the same | sign-off goals, flow |
| Pins | release 1.2's, pin by pin | equal | equal | `make check-fast-lef` |
| Signal layers | M1 to M7, M8/M9 for power | M2 to M7 used | the same | sign-off routing |
| Static IR drop | 2.5% per rail | 0.73%, *estimate* | 0.65%, *estimate* | sign-off ir |
| Power | none | 70.7 mW at 1.2 GHz, of which SRAMs 55.4 mW, *estimate* | 62.6 mW | sign-off power, `test=workload` |
| SLVT share | at most 32% of cells | 6.9%; TT leakage 29.7 uW, of which SLVT adds 16.1 uW over LVT | the same | `make check-layout` |
| Stage balance | within 140 ps | 60.9 ps spread (L1, L2, L3, S, M, score) | | `make check-layout-timing` |
| Data-flop fanout | at most 24 loads | 22 | the same | flop fanout report |
| Clock skew, clk / aclk | 30 ps (own) | 14.6 / 7.1 ps at SS | the same | `make check-layout-timing` |
| Port registers | within 5% of the period of the mean arrival (41.7 ps; 47 ps at 941 ps) | 11.2 ps | the same | sign-off clocks |
| Scan | full scan, 8 chains, no clock mixing | 3,970 flops (8 spare), 7 chains on clk, 1 on aclk, shift simulation passes | the same | `make check-scan` |
| Spare cells | about 1% of the cells, every unit region | 208 cells, none taken | the same | `make check-spares` |
| Reset | no control output unknown after reset | none unknown, RTL and routed netlist | the same | `make check-reset-x` |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | the same | sign-off drc, lvs |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 85% of all, 70% in control | 100% and 100% | 100% and 100% | sign-off mutants |
| Bench on netlists | passes from every start | 24 of 24 items: both netlists, 12 runs, 4 starts | the same | sign-off gatesim |
| Bench from power-up states | (own) | RTL, workload run: 65 of 65 starts | | `make bench-starts` |
| Planted faults | each caught | 2 of 2: the power-up fault fails `make bench-starts` and `gatesim` | | sign-off faults |
| Cells | at most 36,000 | 18,722 synthesized | the same | sign-off size |

## Own checks

`make own-checks` runs the checks that the sign-off command does not make, each with a test on damaged inputs that
must fail it. With `LAYOUT=fast` they judge the fast grade's layout and add the stage timing and the comparison of
its abstract with release 1.2's. With `LAYOUT=eco` they judge release 1.2 and add its three checks of the fix.

| Check | What it holds | Result on run 013 |
|---|---|---|
| `check-floorplan` | utilization, keep-outs, pin sides, SRAM orientation, scan chains, routing layers | pass, 63 items |
| `check-layout` | data-flop fanout, SLVT share and its leakage, routed utilization | 22 loads, 6.9%, 57.8% |
| `check-layout-timing` | clock skew at each corner, stage spread | 14.6 ps at SS, 60.9 ps |
| `check-scan` | a shift simulation through every chain of the routed netlist | 8 chains, 3,970 flops |
| `check-reset-x` | a four-state simulation: no control output unknown after reset, RTL and routed netlist | 953 samples known |
| `check-spares` | every spare as placed and tied, none taken | 23 items |
| `views` | the views against the netlist, LEF and DEF, both modes' constraints read back, the scan arcs, the 16 scan port paths in OpenSTA, and the four reports | pass, 39 items |
| `stage-timing` | the worst path of every stage, the SRAM paths, crossings and pins at SS, and each cell's unit | 17 groups |
| `check-fast-lef` | the fast abstract equals release 1.2's, pin by pin | 234 pins, outline and blockages equal; fails a copy with one pin moved |
| damaged-input tests | each check above fails on a damaged copy of its input | 8 of 8 |

## Building

The project needs the machine's installed tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command (about 8 minutes): model checks, the bench on the RTL from 65 power-up states, the bench with coverage and mutants, the fast grade's flow through placement with its checks, equivalence of the placed netlist, the early sign-off, and the floorplan and spare cell checks |
| `make bench-starts` | The bench's workload run on the RTL from all ones and 64 random power-up states (`BENCH_STARTS=`) |
| `make eq-mutants` | Sequential equivalence proofs of the mutants in `tests/mutants/` against `rtl/`, about an hour each |
| `make finish` | Synthesis and the layout to GDS, each stage redone only when its inputs' content changed |
| `make signoff` | The layout as far as needed, the whole sign-off, then the own checks; `LAYOUT=eco` signs off release 1.2 and `LAYOUT=base` release 1.1 |
| `make views` | The hand-off views in `build/fast/views/` (`build/views/` for release 1.2): LEF, SS/TT/FF Liberty and SDC of each mode, netlist, SPEF, GDS, and the per-stage slack, flop fanout and margin reports |
| `make stage-timing` | The stage table and the unit of every cell; `STAGE_SDC=` times the layout at another period |
| `make eco LAYOUT=eco` | Release 1.2: the base layers of release 1.1 and the metal-only fix, through its GDS in `build/eco/` |

`build/` holds every generated file and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline and the fast grade's timing plan, units, memories,
  clocks, resets, test, floorplan and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule, with the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): clocks, port budgets, start-up, the views of both grades, derates,
  abstract, power and scan.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and the runs that cover them.
- [eco/flagged/](eco/flagged/): the fix of release 1.2: RTL and bench patches, the design file of release 1.1's
  sign-off, the change list with its generator, and the digests of release 1.1's sources, its base layout and the
  fix's final layout.
