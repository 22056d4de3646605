# Honeyberry-KNN scorer

`knn_scorer` is the nearest-neighbour outlier scorer of a patterned-wafer inspector's image processor, one per
sensor tap. Each pixel brings eight signed 8-bit test-minus-reference channels and a 5-bit segment code. The block
forms the exact squared Euclidean distance to the 64 reference vectors of that segment, and reports the k-th
smallest (k from 1 to 4 per segment) with a defect flag when it exceeds the segment's threshold. It is an ASAP7
hard macro at 1.0625 GHz (SS, 0.63 V, 100 C): eight distance lanes, eight 256x64 SRAMs, a sorter, a running merge
and an AXI4-Lite register port. A pixel is accepted every 8 cycles and scored exactly 15 cycles later.

![Placed cells of the routed layout coloured by unit, SRAMs outlined, pins as ticks](doc/layout.png)

The cells of the routed layout are coloured by unit, with the eight SRAMs outlined and every signal pin drawn as a
tick. The pixel pins are on the west edge beside the input stage, and the SRAMs stand in two rows of four (0 to 3
in the south, 4 to 7 in the north), each lane in a column just west of its own SRAM. The east column holds the
sorter in the south, the merge and threshold above it beside the score pins, and the register port in the
north-east corner under the AXI4-Lite pins. Grey cells belong to no unit by name (clock tree, repair and hold
buffers, port buffers, and 718 top-level cells that synthesis left outside the units, mostly inverters at flop
outputs). The picture is made by `make doc/layout.png` from the routed layout.

## Status

Release 1.0 is the layout of run 009, built from commit ba5dbc3 by `make signoff` from an empty `build/`. On it,
`signoff run signoff/knn_scorer.toml` gave **SIGNOFF PASS** (29 checks passed, 5 with nothing to judge), `signoff
run signoff/knn_scorer.toml --release` gave **SIGNOFF PASS**, and the project's own checks passed 13 of 13. The
RTL was frozen at commit 0ff476b and changed once since, for the reason that commit 5b4d123 gives (run 006).
Nothing stands in `signoff/pending`. Run records are in [runs/](runs/runs.rst).

Figures marked *estimate* rest on the SRAM's typical-only views: its timing view, derated by 10% at SS and FF,
and its power, to which the specification's 3 mW per SRAM is added.

Open, or not measured:

- Every path into or out of an SRAM is an estimate. The worst are +69.3 ps setup out of SRAM 2 at SS and +17.8 ps
  hold into SRAM 4 at FF; no port arc of the timing models passes through an SRAM.
- Power and static IR drop are estimates for the same reason. The drop is fed over the macro's M9 pins with ideal
  supplies, as a chip's grid would feed it; a bump map of the chip was not modelled.
- The flat-timing script has nothing to judge, because the block is one level with no hardened partition.
- In shift mode every clock gate has its test enable held at 1, and OpenSTA passes no clock edge through such a
  gate. With the integrator's shift constraints it therefore times none of the scan ports' paths (run 009); the
  router's timer and the sign-off's propagate the clock through the gates. The integration notes give the
  change that lets OpenSTA time them. `scan_en` has no arc in either mode's
  models, so its change between shift and capture is not timed by any view.
- The functional and shift models differ by under 0.4 ps (run 008), because the scan flops check D and SI in
  either mode. The functional models therefore ask for up to 110 ps of hold on `scan_in` at SS.
- The ECO stage's clock tree repair counts clock gate and SRAM pins into its skew, so it reroutes 100 to 300
  clock connections for under 1 ps at the registers on the committed placement (run 009 record).
- One mutant survives in some draws: the reset value of the sorter's X-stage valid flag. It changes no output,
  because the next group to reach the merge is always a pixel's first group, which ignores the list.
- The cell count is 18,035, against the plan's 50,000: the plan overestimated the lanes. Eight lanes is the
  largest legal count, so nothing was added.
- 718 cells that synthesis left at the top level, mostly inverters at flop outputs, belong to no unit by name. The
  picture draws them grey, and the specification's size table counts them with the merge and threshold.

## Targets

Figures come from run 009 (layout from commit ba5dbc3) and its sign-off unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 941 ps | setup +37.3 ps at SS, func | sign-off slack |
| Hold | met at SS and FF | +11.6 ps (FF), +29.6 ps (SS), both modes | sign-off slack |
| Shift mode | 10 ns, hold met | setup +4.40 ns, hold +11.6 ps | sign-off slack |
| SRAM paths | met | setup +69.3 ps (SS), hold +17.8 ps (FF), *estimate* | per-stage slack report |
| Placed timing | within 5% of the period before repair | +36.2 ps at SS | flow, placement |
| Latency | at most 22, the same for every pixel | 15 on every pixel | bench, `test=workload` and all runs |
| Throughput | 8 cycles a pixel at 8 lanes | 8 | bench, `test=workload` |
| Lanes | 4 to 8 | 8 | bench, ID register |
| Outline | about 2:1 at 53%; die 16,300 to 17,400 um2 | 181.5 x 92.9 um (16,862 um2), 53% at the floorplan, 57.1% final | sign-off goals, flow |
| Signal layers | M1 to M7, M8/M9 for power | M2 to M7 used | sign-off routing |
| Static IR drop | 2.5% per rail | 0.64% VDD, 0.50% VSS, *estimate* | sign-off ir |
| Power | none | 61.9 mW, of which SRAMs 49.1 mW, *estimate* | sign-off power, `test=workload` |
| SLVT share | at most 32% of cells | 4.1% | `make check-layout` |
| Stage balance | within 140 ps | 110.3 ps spread (L1, L2, L3, S, M, score) | per-stage slack report |
| Data-flop fanout | at most 24 loads | 23 | flop fanout report |
| Clock skew, clk / aclk | 30 ps (own) | 10.9 / 9.7 ps at SS | `make check-layout-timing` |
| Port registers | within 47 ps of the mean arrival | 5.0 ps | sign-off clocks |
| Scan | full scan, 8 chains, no clock mixing | 3,952 flops, 7 chains on clk, 1 on aclk, shift simulation passes | `make check-scan` |
| Reset | no control output unknown after reset | none unknown, RTL and routed netlist | `make check-reset-x` |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 | sign-off mutants |
| Cells | at most 36,000 | 18,035 synthesized | sign-off size |

## Own checks

`make own-checks` runs the checks that the sign-off command does not make, each with a test on damaged inputs that
must fail it. All passed on run 009.

| Check | What it holds | Result on run 009 |
|---|---|---|
| `check-floorplan` | utilization, keep-outs, pin sides, SRAM orientation, scan chains, routing layers | pass |
| `check-layout` | data-flop fanout, SLVT share, routed utilization | 23 loads, 4.1%, 57.1% |
| `check-layout-timing` | clock skew at each corner, stage spread | 10.9 ps at SS, 110.3 ps |
| `check-scan` | a shift simulation through every chain of the routed netlist | 8 chains, 3,952 flops |
| `check-reset-x` | a four-state simulation: no control output unknown after reset, RTL and routed netlist | 953 samples known |
| `views` | the views against the netlist, LEF and DEF, both modes' constraints read back, and the three reports | 31 items, reports pass |
| damaged-input tests | each check above fails on a damaged copy of its input | 7 of 7 |

## Building

The project needs the machine's installed tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command (about 6 minutes): model checks, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off, and the floorplan checks |
| `make finish` | Synthesis and the layout to GDS, each stage redone only when its inputs' content changed |
| `make signoff` | The layout as far as needed, the whole sign-off, then the own checks |
| `make views` | The hand-off views in `build/views/`: LEF, SS/TT/FF Liberty and SDC of each mode, netlist, SPEF, GDS, and the per-stage slack, flop fanout and margin reports |

`build/` holds every generated file and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline, units, memories, clocks, resets, test, floorplan and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule, with the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): clocks, port budgets, start-up, the views, derates, abstract, power and scan.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and the runs that cover them.
