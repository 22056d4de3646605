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

The whole sign-off passes: `signoff run signoff/knn_scorer.toml` gave **SIGNOFF PASS** (28 checks passed, 5 not
applicable) on the layout of run 007, built from commit 06c60fd, and the project's own checks (`make
own-checks`, with their damaged-input tests) pass on the same layout. The RTL was frozen at commit 0ff476b and
changed once since, for the reason that commit 5b4d123 gives (run 006). Nothing stands in `signoff/pending`.

Open, or not measured:

- The SRAM has a typical-only timing view, so every path through it is an estimate, derated by 10% at SS and FF.
  SRAM power is the 3 mW per macro that the specification assumes, on top of its Liberty figures.
- Static IR drop is fed over the macro's M9 block pins, as a chip's grid would feed it; a bump map of the chip
  was not modelled.
- One mutant survives in some draws: the reset value of the sorter's X-stage valid flag. It changes no output,
  because the next group to reach the merge is always a pixel's first group, which ignores the list.
- The cell count is 18,035, against the plan's 50,000: the plan overestimated the lanes. Eight lanes is the
  largest legal count, so nothing was added.
- The hand-off timing models come for functional mode (`scan_en` at 0) and shift mode (`scan_en` at 1). The two
  sets differ by less than 0.4 ps, in the clock pins' figures only, because the scan flops' checks at D and SI hold
  whatever `scan_en` is. `scan_en` has no arc in either set. The 5% derates of the constraints are in the setup,
  hold, pulse-width and period figures, but not in the clock-to-output and insertion delays, which the chip's own
  derates must cover.

## Targets

Figures come from the sign-off run on run 007 (commit 06c60fd) unless another source is named. Run records are in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 941 ps | setup +34.9 ps at SS, func | sign-off, run 007 |
| Hold | met at SS and FF | +10.4 ps (FF), +23.8 ps (SS), both modes | sign-off, run 007 |
| Shift mode | 10 ns, hold met | setup +4.40 ns, hold +10.4 ps | sign-off, run 007 |
| Placed timing | within 5% of the period before repair | +36.2 ps at SS | flow, run 007 placement |
| Latency | at most 22, the same for every pixel | 15 on every pixel | bench, `test=workload` and all runs |
| Throughput | 8 cycles a pixel at 8 lanes | 8 | bench, `test=workload` |
| Lanes | 4 to 8 | 8 | bench, ID register |
| Outline | about 2:1 at 53% | 181.5 x 92.9 um die, 53% at the floorplan, 57.3% final | flow, run 007 |
| Signal layers | M1 to M7, M8/M9 for power | M2 to M7 used | sign-off routing |
| Static IR drop | 2.5% per rail | 0.64% (4.5 mV) | sign-off ir |
| Power | none | 61.8 mW, of which SRAMs 49.1 mW | sign-off power, `test=workload` |
| SLVT share | at most 32% of cells | 4.5% | `make check-layout`, run 007 |
| Stage balance | within 140 ps | 104.8 ps spread (L1, L2, L3, S, M, score) | `make check-layout-timing`, run 007 |
| Data-flop fanout | at most 24 loads | 23 | `make check-layout`, run 007 |
| Clock skew, clk / aclk | 30 ps (own) | 27.5 / 9.7 ps at SS | `make check-layout-timing`, run 007 |
| Port registers | within 30 ps of the mean arrival | 11.7 ps | sign-off clocks |
| Scan | full scan, 8 chains, no clock mixing | 3,952 flops, 7 chains on clk, 1 on aclk, shift simulation passes | `make check-scan`, run 007 |
| Reset | no control output unknown after reset | none unknown, RTL and routed netlist | `make check-reset-x`, run 007 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off, run 007 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants |
| Cells | about 50,000 planned | 18,035 synthesized | sign-off size |

## Building

The project needs the machine's installed tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command (about 6 minutes): model checks, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off, and the floorplan checks |
| `make finish` | Synthesis and the layout to GDS, each stage redone only when its inputs' content changed |
| `make signoff` | The layout as far as needed, the whole sign-off, then the own checks |
| `make views` | The hand-off views in `build/views/`: LEF, SS/TT/FF Liberty and SDC of each mode, netlist, SPEF, GDS |

`build/` holds every generated file and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline, units, memories, clocks, resets, test, floorplan and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule, with the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): clock skew allowance, port budgets, start-up.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and the runs that cover them.
