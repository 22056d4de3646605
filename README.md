# Honeyberry-KNN scorer

`knn_scorer` is the nearest-neighbour outlier scorer of a patterned-wafer inspector's image processor, one per
sensor tap. Each pixel brings eight signed 8-bit test-minus-reference channels and a 5-bit segment code. The block
forms the exact squared Euclidean distance to the 64 reference vectors of that segment, and reports the k-th
smallest (k from 1 to 4 per segment) with a defect flag when it exceeds the segment's threshold. It is an ASAP7
hard macro at 1.0625 GHz (SS, 0.63 V, 100 C): eight distance lanes, eight 256x64 SRAMs, a sorter, a running merge
and an AXI4-Lite register port. A pixel is accepted every 8 cycles and scored exactly 15 cycles later. `STATUS.FLAGGED` tells
firmware whether any pixel was flagged since its last read.

![Placed cells of the routed layout coloured by unit, SRAMs outlined, pins as ticks](doc/layout.png)

The cells of the routed layout of release 1.2 are coloured by unit, with the eight SRAMs outlined, the spare cells in
magenta, the 20 spares that the fix took in cyan, and every signal pin drawn as a tick. The pixel pins are on the west edge beside the input stage, and the SRAMs stand in
two rows of four (0 to 3 in the south, 4 to 7 in the north), each lane in a column just west of its own SRAM. The
east column holds the sorter in the south, the merge and threshold above it beside the score pins, and the register
port in the north-east corner under the AXI4-Lite pins. Grey cells belong to no unit by name (clock tree, repair and
hold buffers, port buffers, and the cells that synthesis left outside the units, mostly inverters at flop outputs).
The picture is made by `make doc/layout.png` from the routed layout and the fix's change list.

## Status

Release 1.2 is the layout of run 011, built from commit 5861a95 by `make signoff` from an empty `build/`: the
release 1.1 layout, rebuilt and checked against its released digest, with `STATUS.FLAGGED` and revision 0x03 made in
metal and vias alone (M1 to M4 and V1 to V3) from 20 of its spare cells. No cell was added, removed, resized or
moved. On it, `signoff run signoff/knn_scorer_eco.toml` gave **SIGNOFF PASS** (29 checks passed, with `--record`
for the new name's first rows), and `signoff run signoff/knn_scorer_eco.toml --release` gave **SIGNOFF PASS** (30
passed). The project's own checks passed 17 of 18; the one that failed, `eq-eco`, is the open item below. The ID register reads revision 0x03. Run records are in
[runs/](runs/runs.rst).

`LAYOUT` chooses what `make signoff` and the own checks judge: `eco` (the default) is release 1.2, `base` is release
1.1 (the layout that the flow builds from `rtl/`, on which the fix is made), and `respin` lays out the release 1.2 RTL
from scratch, as a base-layer respin that is not a release. Release 1.1 is run 010 at commit 1bd5678 (revision 0x02),
and the flow of this commit still rebuilds its final DEF byte for byte. Release 1.0 is run 009 at commit 6ef9f56
(revision 0x01).

Changed since release 1.1:

- `STATUS` bit 17, `FLAGGED`, reports scores given with `score_flag` 1, read-to-clear. Every flagged score is
  reported by exactly one `STATUS` read whose data the master takes. A register-port reset loses none, and a core
  reset drops those not yet reported. The cycle rules are in the interface, the registers in the specification.
- The RTL change after freeze is a patch, `eco/flagged/rtl.patch`, applied to a copy of `rtl/`, which stays the
  RTL of the base layers. The bench change is `eco/flagged/bench.patch` on a copy of `tb/`. Reason in the commit and
  the review table (R10 to R12, R14).
- The ECO stages (`flow/metal_eco*.tcl`, `make eco`) apply the generated change list `eco/flagged/change_list.csv`
  to the spares by name, and route only the touched nets, with every other wire held. `make check-spares` knows
  the change list.
- The ECO's parasitics come from OpenROAD's extractor, set up as sign-off's: the router's own read the worst path
  5.8 ps slower than sign-off on release 1.1 (review table R13).

Figures marked *estimate* rest on the SRAM's typical-only views: its timing view, derated by 10% at SS and FF,
and its power, to which the specification's 3 mW per SRAM is added.

Open, or not measured:

- The equivalence checker gives no answer (exit 2) on the ECO's edited netlist against the release 1.2 RTL: the
  read data registers of bits 0 and 17, whose logic the fix changes, stay undecided. Sign-off's equivalence proves
  the final netlist equal to the release 1.2 synthesis at every register, and the checker proves that synthesis
  equal to the RTL. Listed in `signoff/pending`.
- Every path into or out of an SRAM is an estimate (per-stage slack report, run 011).
- Power and static IR drop are estimates for the same reason. The drop is fed over the macro's M9 pins with ideal
  supplies, as a chip's grid would feed it; a bump map of the chip was not modelled.
- The flat-timing script has nothing to judge, because the block is one level with no hardened partition.
- The `scan_en` tree spreads its arrivals over 247 ps at SS (run 011), and 216 SE pins sit behind a third level. Shift
  timing meets with 4.19 ns to spare, so the tree was left as built.
- The cell count is about 18,100 by the sign-off's count, against the plan's 50,000: the plan overestimated the
  lanes. Eight lanes is the largest legal count, so nothing was added.
- About 800 cells that synthesis left at the top level, mostly inverters at flop outputs, belong to no unit by
  name. The picture draws them grey.
- The respin layout (`make finish LAYOUT=respin`) was built through GDS once and not signed off.

## Targets

Figures come from run 011 (release 1.2, layout from commit 5861a95) and its sign-off unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 941 ps | setup +34.3 ps at SS, func | sign-off slack |
| Hold | met at SS and FF | +12.8 ps (FF), +40.0 ps (SS), both modes | sign-off slack |
| Shift mode | 10 ns, hold met | setup +4.19 ns, hold +12.8 ps, `scan_en` timed | sign-off slack |
| SRAM paths | met | setup +34.8 ps out of SRAM 5 (SS), hold +19.4 ps into SRAM 0 (FF), *estimate* | per-stage slack report |
| FLAGGED paths | met | setup +358.2 ps at SS, hold +41.5 ps at FF, into the spare flops | `make eco-timing` |
| Metal-only fix | no cell added, removed, resized or moved | 0, 0, 0, 0; 37 nets rerouted; M1 to M4 and V1 to V3 changed, M5 to M9 and V4 to V8 held | sign-off frozen |
| Placed timing | within 5% of the period before repair | +27.9 ps at SS (base layout) | flow, placement |
| Latency | at most 22, the same for every pixel | 15 on every pixel | bench, `test=workload` and all runs |
| Throughput | 8 cycles a pixel at 8 lanes | 8 | bench, `test=workload` |
| Lanes | 4 to 8 | 8 | bench, ID register |
| Outline | about 2:1 at 53%; die 16,300 to 17,400 um2 | 181.6 x 92.9 um (16,867 um2), 53% at the floorplan, 57.7% final | sign-off goals, flow |
| Signal layers | M1 to M7, M8/M9 for power | M2 to M7 used | sign-off routing |
| Static IR drop | 2.5% per rail | 0.64%, *estimate* | sign-off ir |
| Power | none | 62.3 mW, of which SRAMs 49.1 mW, *estimate* | sign-off power, `test=workload` |
| SLVT share | at most 32% of cells | 2.1% | `make check-layout` |
| Stage balance | within 140 ps | 75.6 ps spread (L1, L2, L3, S, M, score) | per-stage slack report |
| Data-flop fanout | at most 24 loads | 21 | flop fanout report |
| Clock skew, clk / aclk | 30 ps (own) | 13.6 / 8.0 ps at SS | `make check-layout-timing` |
| Port registers | within 47 ps of the mean arrival | 5.6 ps | sign-off clocks |
| Scan | full scan, 8 chains, no clock mixing | 3,967 flops (8 spare, 3 of them taken by the fix), 7 chains on clk, 1 on aclk, shift simulation passes | `make check-scan` |
| Spare cells | about 1% of the cells, every unit region | 208 cells; 20 taken by the fix, 188 left (158 gates, 5 flops) | `make check-spares` |
| Reset | no control output unknown after reset | none unknown, RTL and routed netlist | `make check-reset-x` |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of all, 70% in control | 100% and 100% | sign-off mutants |
| Cells | at most 36,000 | 18,097 synthesized (release 1.2 RTL) | sign-off size |

## Own checks

`make own-checks` runs the checks that the sign-off command does not make, each with a test on damaged inputs that
must fail it. With `LAYOUT=eco` they judge the fix's layout and add three checks of the fix.

| Check | What it holds | Result on run 011 |
|---|---|---|
| `check-floorplan` | utilization, keep-outs, pin sides, SRAM orientation, scan chains, routing layers | pass, 63 items |
| `check-layout` | data-flop fanout, SLVT share, routed utilization | 21 loads, 2.1%, 57.7% |
| `check-layout-timing` | clock skew at each corner, stage spread | 13.6 ps at SS, 75.5 ps |
| `check-scan` | a shift simulation through every chain of the routed netlist | 8 chains, 3,967 flops |
| `check-reset-x` | a four-state simulation: no control output unknown after reset, RTL and routed netlist | 953 samples known |
| `check-spares` | every unused spare as in release 1.1, every taken spare listed in the change list and on its nets | 24 items |
| `views` | the views against the netlist, LEF and DEF, both modes' constraints read back, the scan arcs, the 16 scan port paths in OpenSTA, and the four reports | pass, 39 items |
| `eq-eco` | the equivalence checker on the edited netlist against the release 1.2 RTL | no answer (exit 2), listed in `signoff/pending` |
| `eq-eco-synth` | the equivalence checker on the release 1.2 synthesis against its RTL | equivalent |
| `check-eco-lef` | the fix's abstract equals the base layout's, pin by pin | pass, and fails a copy with one pin shape moved |
| damaged-input tests | each check above fails on a damaged copy of its input | 8 of 8 |

## Building

The project needs the machine's installed tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command (about 7 minutes): model checks, the release 1.2 bench with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off, and the floorplan and spare cell checks |
| `make finish` | Synthesis and the base layout to GDS, each stage redone only when its inputs' content changed |
| `make eco` | The metal-only fix on the base layout, through its GDS in `build/eco/` |
| `make signoff` | The layout as far as needed, the whole sign-off, then the own checks; `LAYOUT=base` signs off release 1.1 |
| `make views` | The hand-off views in `build/views/`: LEF, SS/TT/FF Liberty and SDC of each mode, netlist, SPEF, GDS, and the per-stage slack, flop fanout and margin reports |

`build/` holds every generated file and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline, units, memories, clocks, resets, test, floorplan and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule, with the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): clocks, port budgets, start-up, the views, derates, abstract, power and scan.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and the runs that cover them.
- [eco/flagged/](eco/flagged/): the fix of release 1.2: RTL and bench patches, the design file of its sign-off, the
  change list with its generator, and the digest of the base layout.
