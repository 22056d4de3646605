# Honeyberry-KNN scorer

`knn_scorer` is the nearest-neighbour outlier scorer of a patterned-wafer inspector's image processor, one per
sensor tap. Each pixel brings eight signed 8-bit test-minus-reference channels and a 5-bit segment code. The block
forms the exact squared Euclidean distance to the 64 reference vectors of that segment, and reports the k-th
smallest (k from 1 to 4 per segment) with a defect flag when it exceeds the segment's threshold. It is an ASAP7
hard macro at 1.0625 GHz (SS, 0.63 V, 100 C): eight distance lanes, eight 256x64 SRAMs, a sorter, a running merge
and an AXI4-Lite register port. A pixel is accepted every 8 cycles and scored exactly 15 cycles later.

![Placed cells of the routed layout coloured by unit, SRAMs outlined, pins as ticks](doc/layout.png)

The cells of the routed layout are coloured by unit, with the eight SRAMs outlined, the spare cells in magenta and
every signal pin drawn as a tick. The pixel pins are on the west edge beside the input stage, and the SRAMs stand in
two rows of four (0 to 3 in the south, 4 to 7 in the north), each lane in a column just west of its own SRAM. The
east column holds the sorter in the south, the merge and threshold above it beside the score pins, and the register
port in the north-east corner under the AXI4-Lite pins. Grey cells belong to no unit by name (clock tree, repair and
hold buffers, port buffers, and the 804 top-level cells that synthesis left outside the units, mostly inverters at
flop outputs). The picture is made by `make doc/layout.png` from the routed layout.

## Status

Release 1.1 is the layout of run 010, built from commit 1bd5678 by `make signoff` from an empty `build/`. On
it, `signoff run signoff/knn_scorer.toml` gave **SIGNOFF PASS** (29 checks passed, 5 with nothing to judge), `signoff
run signoff/knn_scorer.toml --release` gave **SIGNOFF PASS**, and the project's own checks passed 15 of 15. The ID
register reads revision 0x02. Run records are in [runs/](runs/runs.rst).

Release 1.0 is the layout of run 009 at commit 6ef9f56 (revision 0x01). It still builds from that commit: `make
finish` there rebuilt its layout through GDS on this machine, with the flow's final slack of run 009 (run 010
record).

Changed since release 1.0:

- 25 groups of spare gates and 8 spare scan flops (208 cells, 23.3 um2) stand in every unit region in proportion to
  its cells, tied off, FIRM and dont_touch, and named for a fix in metal and vias alone. The flops are on the scan
  chains. The plan is in the specification's floorplan part, and `make check-spares` holds the layout to it.
- The revision field of `ID` comes from pairs of tie cells behind a wrapper, placed beside the gates that read
  them, so that any value can be set in metal and vias. RTL change after freeze, reason in the commit and in the
  review table (R7).
- `scan_en` is timed in shift mode: the shift models carry its setup and hold arcs to `clk` and `aclk` at SS, TT
  and FF, and the integrator's shift constraints time all 16 scan port paths in OpenSTA as delivered. The
  functional constraints hold `scan_in` at 0, so the functional models carry no `scan_in` arcs.
- The ECO stage no longer evens out the routed clock tree. Judged at the registers it gained nothing on two of
  three placements (review table R8, run 010).
- The sorter's first flag, the core's in-reset indicator and the read data reset have more copies, because the
  synthesis after the revision change put 27 loads on one copy. Most loads are now 21 of 24. RTL change after
  freeze (R9).

Figures marked *estimate* rest on the SRAM's typical-only views: its timing view, derated by 10% at SS and FF,
and its power, to which the specification's 3 mW per SRAM is added.

Open, or not measured:

- Every path into or out of an SRAM is an estimate (per-stage slack report, run 010).
- Power and static IR drop are estimates for the same reason. The drop is fed over the macro's M9 pins with ideal
  supplies, as a chip's grid would feed it; a bump map of the chip was not modelled.
- The flat-timing script has nothing to judge, because the block is one level with no hardened partition.
- The `scan_en` tree spreads its arrivals over 252 ps at SS. A slew repair put one buffer inside the tree, which
  gives 216 SE pins a third level. Shift timing meets with 4.19 ns to spare, so the tree was left as built.
- The cell count is 18,106 by the sign-off's count, against the plan's 50,000: the plan overestimated the lanes.
  Eight lanes is the largest legal count, so nothing was added.
- 804 cells that synthesis left at the top level, mostly inverters at flop outputs, belong to no unit by name. The
  picture draws them grey, and the specification's size table counts them with the merge and threshold.
- No metal-only revision has been made on these base layers yet, so the spares and the revision cells have not been
  used in a fix.

## Targets

Figures come from run 010 (layout from commit 1bd5678) and its sign-off unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 941 ps | setup +34.3 ps at SS, func | sign-off slack |
| Hold | met at SS and FF | +12.8 ps (FF), +40.0 ps (SS), both modes | sign-off slack |
| Shift mode | 10 ns, hold met | setup +4.19 ns, hold +12.8 ps, `scan_en` timed | sign-off slack |
| SRAM paths | met | setup +31.8 ps out of SRAM 5 (SS), hold +20.8 ps into SRAM 0 (FF), *estimate* | per-stage slack report |
| Placed timing | within 5% of the period before repair | +27.9 ps at SS | flow, placement |
| Latency | at most 22, the same for every pixel | 15 on every pixel | bench, `test=workload` and all runs |
| Throughput | 8 cycles a pixel at 8 lanes | 8 | bench, `test=workload` |
| Lanes | 4 to 8 | 8 | bench, ID register |
| Outline | about 2:1 at 53%; die 16,300 to 17,400 um2 | 181.6 x 92.9 um (16,867 um2), 53% at the floorplan, 57.7% final | sign-off goals, flow |
| Signal layers | M1 to M7, M8/M9 for power | M2 to M7 used | sign-off routing |
| Static IR drop | 2.5% per rail | 0.64%, *estimate* | sign-off ir |
| Power | none | 62.3 mW, of which SRAMs 49.1 mW, *estimate* | sign-off power, `test=workload` |
| SLVT share | at most 32% of cells | 2.1% | `make check-layout` |
| Stage balance | within 140 ps | 73.7 ps spread (L1, L2, L3, S, M, score) | per-stage slack report |
| Data-flop fanout | at most 24 loads | 21 | flop fanout report |
| Clock skew, clk / aclk | 30 ps (own) | 14.6 / 7.7 ps at SS | `make check-layout-timing` |
| Port registers | within 47 ps of the mean arrival | 7.6 ps | sign-off clocks |
| Scan | full scan, 8 chains, no clock mixing | 3,967 flops (8 of them spare), 7 chains on clk, 1 on aclk, shift simulation passes | `make check-scan` |
| Spare cells | about 1% of the cells, every unit region | 208 cells (1.0% of 21,137 placed), 25 groups, 6 flops on clk and 2 on aclk | `make check-spares` |
| Reset | no control output unknown after reset | none unknown, RTL and routed netlist | `make check-reset-x` |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of all, 70% in control | 100% and 100% | sign-off mutants |
| Cells | at most 36,000 | 18,106 synthesized | sign-off size |

## Own checks

`make own-checks` runs the checks that the sign-off command does not make, each with a test on damaged inputs that
must fail it. All passed on run 010.

| Check | What it holds | Result on run 010 |
|---|---|---|
| `check-floorplan` | utilization, keep-outs, pin sides, SRAM orientation, scan chains, routing layers | pass |
| `check-layout` | data-flop fanout, SLVT share, routed utilization | 21 loads, 2.1%, 57.7% |
| `check-layout-timing` | clock skew at each corner, stage spread | 14.6 ps at SS, 73.7 ps |
| `check-scan` | a shift simulation through every chain of the routed netlist | 8 chains, 3,967 flops |
| `check-reset-x` | a four-state simulation: no control output unknown after reset, RTL and routed netlist | 953 samples known |
| `check-spares` | every spare and revision tie cell in place, tied, open, on its clock and chain | 23 items |
| `views` | the views against the netlist, LEF and DEF, both modes' constraints read back, the scan arcs, the 16 scan port paths in OpenSTA, and the four reports | pass |
| damaged-input tests | each check above fails on a damaged copy of its input | 8 of 8 |

## Building

The project needs the machine's installed tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command (about 6 minutes): model checks, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off, and the floorplan and spare cell checks |
| `make finish` | Synthesis and the layout to GDS, each stage redone only when its inputs' content changed |
| `make signoff` | The layout as far as needed, the whole sign-off, then the own checks |
| `make views` | The hand-off views in `build/views/`: LEF, SS/TT/FF Liberty and SDC of each mode, netlist, SPEF, GDS, and the per-stage slack, flop fanout and margin reports |

`build/` holds every generated file and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline, units, memories, clocks, resets, test, floorplan and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule, with the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): clocks, port budgets, start-up, the views, derates, abstract, power and scan.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and the runs that cover them.
