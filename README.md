# Honeyberry-KNN scorer

`knn_scorer` is the nearest-neighbour outlier scorer of a patterned-wafer inspector's image processor, one per
sensor tap. Each pixel brings eight signed 8-bit test-minus-reference channels and a 5-bit segment code. The block
forms the exact squared Euclidean distance to the 64 reference vectors of that segment and reports the k-th
smallest (k from 1 to 4 per segment), with a defect flag when it exceeds the segment's threshold. It is an ASAP7
hard macro (SS, 0.63 V, 100 C) with eight distance lanes, eight 256x64 SRAMs, a sorter, a running merge and an
AXI4-Lite register port. A pixel is accepted every 8 cycles and scored exactly 15 cycles later. One die of
13,457 um2 signs off at both grades: 1.2 GHz (833 ps, 150 Mpixel/s) and 1.0625 GHz (941 ps, 133 Mpixel/s).

<img src="doc/layout_compact_fast.png" width="480" alt="Placed cells of the default layout coloured by unit, SRAMs outlined, pins as ticks">

The default layout (`LAYOUT=compact_fast`, `make doc/layout_compact_fast.png`): SRAMs back to back in pairs, lanes
in the three channels beside them, and the sorter, merge, threshold and register port in the east column.

## Status

Release 3.2 is release 3.1's die, unchanged, with a directed bench that answers the listed mutant survivors, and it
is **signed off at both grades**. Run 016: `make signoff` from an empty `build/` at commit f964d1d rebuilt the final
DEF `63e0dc1a...` and gave SIGNOFF PASS (30 passed) with `signoff/knn_scorer_compact_fast.toml`, and the project's
checks 18 of 18. On that layout, `--release` gave SIGNOFF PASS (30), and the standard grade's
`signoff/knn_scorer_compact_fast_standard.toml` SIGNOFF PASS (29) with and without `--release`.

## Targets

The default die, from run 015 (layout from commit 57f4644) and run 016, at each grade's limits on the compact
outline. Figures marked *estimate* rest on the SRAM's typical-only views.

| Target | Limit | 833 ps (fast grade) | 941 ps (standard grade) | Source |
|---|---|---|---|---|
| Setup | met at SS in both modes | +27.6 ps (`pix_valid` port path) | +65.1 ps | sign-off slack, run 015 |
| Hold | met at SS and FF | +10.6 ps (FF), +32.3 ps (SS) | the same | sign-off slack, run 015 |
| Shift mode | 10 ns, hold met | setup +4.37 ns, hold +10.6 ps | the same | sign-off slack, run 015 |
| Pixel rate | at least 150 Mpixel/s at the fast grade | 150.06 | 132.8 | sign-off goals, run 015 |
| Latency | at most 22 cycles, fixed | 15 | 15 | bench, run 015 |
| Die | 13,490 um2 | 144.882 x 92.880 um, 13,457 um2 | the same | sign-off goals, run 015 |
| Utilization, floorplan / routed | 76% routed ceiling | 67.3% / 72.5% | the same | `make check-layout`, run 015 |
| Pins | release 3.0's abstract | equal, 234 pins | the same | `make check-compact-fast-lef`, run 015 |
| Cells | at most 36,000 | 18,722 | the same | sign-off size, run 015 |
| SLVT share | at most 32% | 6.6% | the same | `make check-layout`, run 015 |
| Stage balance | within 140 ps | 63.4 ps spread | | `make stage-timing`, run 015 |
| Clock skew, clk / aclk | 30 ps | 11.3 / 7.0 ps at SS | the same | `make check-layout-timing`, run 015 |
| Static IR drop | 2.5% per rail | 0.86%, *estimate* | 0.76%, *estimate* | sign-off ir, run 015 |
| Power | none | 70.2 mW, *estimate* | 62.2 mW, *estimate* | sign-off power, run 015 |
| DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | the same | sign-off drc, lvs, run 015 |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | sign-off coverage, run 016 |
| Mutants | 85% of all, 70% in control | 100% / 100% | 100% / 100% | sign-off mutants, run 016 |
| Scan | full scan, 8 chains | 3,970 flops, shift simulation passes | the same | `make check-scan`, run 015 |

## Releases

| Release | `LAYOUT` | Layout built from commit | Run | Final DEF |
|---|---|---|---|---|
| 3.2, release 3.1 with the SRAM and clock-gate bench | `compact_fast` | f964d1d | 016 | `63e0dc1a...` |
| 3.1, both grades on the compact die | `compact_fast` | 57f4644 | 015 | `63e0dc1a...` |
| 3.0, the standard grade on the compact die | `compact` | a723b8f | 014 | `f1f0ed6e...` |
| 2.1 and 2.0, both grades on the standard die | `fast` | 23afcc6 | 013, 012 | `65baa910...` |
| 1.2, the metal-only `STATUS.FLAGGED` fix | `eco` | 5861a95 | 011 | `188be2c6...` |
| 1.1, the base layers of the fix | `base` | 1bd5678 | 010 | `d2e78f44...` |
| 1.0 | none | 6ef9f56 | 009 | |

Each release's figures, pictures and checks are in [doc/releases.rst](doc/releases.rst), and every run in
[runs/](runs/runs.rst).

## Open

- One mutant of sign-off's draws survives: `stage_first`'s core reset removed (seeds 5 and 9). It changes no pin,
  SRAM cycle or gate enable and is not proved equivalent ([runs/016](runs/016-mutant-survivors.rst), review R37).
- No draw has put a `knn_flagged` mutant among the control mutants (seeds 4 to 13); each that fell among all
  modules was caught ([runs/016](runs/016-mutant-survivors.rst)).
- The equivalence checker gives no answer on release 1.2's edited netlist (`signoff/pending`, row `eq-eco`).
- Every path into or out of an SRAM, power and IR drop are estimates on the SRAM's typical-only views.
- The SRAM schedule is not judged across resets, and the input, window, score and register-port gates are not
  judged by the clock-gate rule ([runs/016](runs/016-mutant-survivors.rst)).
- The planted power-up fault shows in gate-level simulation only at a core reset in traffic, and the standard
  grade's configuration has no planted faults ([doc/releases.rst](doc/releases.rst)).
- Releases 1.2, 2.1 and 3.0 were not signed off again since their releases; `base` and `respin` are not signed
  off. The `scan_en` tree spreads 228 ps at SS, left as built ([doc/releases.rst](doc/releases.rst)).

## Building, testing and sign-off

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/`
holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | The test command (21 steps in 19 min 22 s on a clean clone of commit 68fd524): model checks, the bench from 65 power-up states, the mutant benches, coverage and mutants, and the default, fast and compact layouts through placement with their early sign-off, equivalence and floorplan checks |
| `make signoff` | The layout as far as its inputs changed, `signoff run signoff/knn_scorer_compact_fast.toml`, then the project's checks (`make own-checks`); `signoff run signoff/knn_scorer_compact_fast_standard.toml` judges the same die at the standard grade |
| `make signoff LAYOUT=...` | An earlier release: `fast` (2.1), `compact` (3.0), `eco` (1.2), `base` (1.1) |
| `make mutant-benches` | Each patch of `tests/mutants/` that names a bench, applied to a copy of `rtl/`, must fail that bench, which must pass `rtl/` |
| `make views` | LEF, Liberty and SDC of each mode, netlist, SPEF and GDS in `build/compact_fast/views/` |

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline, units, memories and their cycles, clocks and clock
  gating, resets, test, floorplan and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule at the pins.
- [doc/integration.rst](doc/integration.rst): clocks, port budgets, start-up, views, abstract, power and scan.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and what covers them.
- [doc/releases.rst](doc/releases.rst): the releases, their figures and pictures.
