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

Release 3.3 is the default die laid out again with one repair of the register port: a register write whose
handshake falls on the first `aclk` edge that samples `s_axi_aresetn` low has no effect (review R39), and it is
**signed off at both grades**. Run 017: `make signoff` from an empty `build/` at commit f5127f9 built the final DEF
`a87c96d2...` and gave SIGNOFF PASS (30 passed) with `signoff/knn_scorer_compact_fast.toml`, and the project's
checks 18 of 18. On that layout, `--release` gave SIGNOFF PASS (30), and the standard grade's
`signoff/knn_scorer_compact_fast_standard.toml` SIGNOFF PASS with and without `--release` (28 with `--record`, 29
with `--release`); `runs/signoff.csv` holds both grades' figures of this layout.

## Targets

The default die, release 3.3, from run 017 (layout from commit f5127f9), at each grade's limits on the compact
outline. Figures marked *estimate* rest on the SRAM's typical-only views.

| Target | Limit | 833 ps (fast grade) | 941 ps (standard grade) | Source |
|---|---|---|---|---|
| Setup | met at SS in both modes | +24.5 ps (`pix_valid` port path) | +62.0 ps | sign-off slack, run 017 |
| Hold | met at SS and FF | +10.0 ps (FF), +32.7 ps (SS) | the same | sign-off slack, run 017 |
| Shift mode | 10 ns, hold met | setup +4.33 ns, hold +10.0 ps | the same | sign-off slack, run 017 |
| Pixel rate | at least 150 Mpixel/s at the fast grade | 150.06 | 132.8 | sign-off goals, run 017 |
| Latency | at most 22 cycles, fixed | 15 | 15 | bench, run 017 |
| Die | 13,490 um2 | 144.882 x 92.880 um, 13,457 um2 | the same | sign-off goals, run 017 |
| Utilization, floorplan / routed | 76% routed ceiling | 67.6% / 73.0% | the same | `make check-layout`, run 017 |
| Pins | release 3.0's abstract | equal, 234 pins | the same | `make check-compact-fast-lef`, run 017 |
| Cells | at most 36,000 | 19,061 | the same | sign-off size, run 017 |
| SLVT share | at most 32% | 3.8% | the same | `make check-layout`, run 017 |
| Stage balance | within 140 ps | 75.5 ps spread | | `make stage-timing`, run 017 |
| Clock skew, clk / aclk | 30 ps | 20.1 / 10.0 ps at SS | the same | `make check-layout-timing`, run 017 |
| Static IR drop | 2.5% per rail | 0.86%, *estimate* | 0.76%, *estimate* | sign-off ir, run 017 |
| Power | none | 70.1 mW, *estimate* | 62.1 mW, *estimate* | sign-off power, run 017 |
| DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | the same | sign-off drc, lvs, run 017 |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | sign-off coverage, run 017 |
| Mutants | 85% of all, 70% in control | 100% / 100% | 100% / 100% | sign-off mutants, run 017 |
| Scan | full scan, 8 chains | 3,970 flops, shift simulation passes | the same | `make check-scan`, run 017 |

## Releases

| Release | `LAYOUT` | Layout built from commit | Run | Final DEF |
|---|---|---|---|---|
| 3.3, the `SEGMENT` write at a register-port reset repaired | `compact_fast` | f5127f9 | 017 | `a87c96d2...` |
| 3.2, release 3.1 with the SRAM and clock-gate bench | `compact_fast`, `RTL_RELEASE=3.2` | f964d1d | 016 | `63e0dc1a...` |
| 3.1, both grades on the compact die | `compact_fast`, `RTL_RELEASE=3.2` | 57f4644 | 015 | `63e0dc1a...` |
| 3.0, the standard grade on the compact die | `compact`, `RTL_RELEASE=3.2` | a723b8f | 014 | `f1f0ed6e...` |
| 2.1 and 2.0, both grades on the standard die | `fast`, `RTL_RELEASE=3.2` | 23afcc6 | 013, 012 | `65baa910...` |
| 1.2, the metal-only `STATUS.FLAGGED` fix | `eco` | 5861a95 | 011 | `188be2c6...` |
| 1.1, the base layers of the fix | `base` | 1bd5678 | 010 | `d2e78f44...` |
| 1.0 | none | 6ef9f56 | 009 | |

Every released layout rebuilt to its final DEF with the Makefile of commit f5127f9 (run 017). Each release's figures,
pictures and checks are in [doc/releases.rst](doc/releases.rst), and every run in [runs/](runs/runs.rst).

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
- Releases 1.0 to 3.2 carry the `SEGMENT` fault that release 3.3 repairs, and `ID` (held at 0x4B4E0803 by the
  locked bench) does not tell releases 1.2 to 3.3 apart. The configurations of releases 1.2 to 3.2 judge `rtl/`,
  now release 3.3's, so they were not signed off again; `base` and `respin` are not signed off. `LAYOUT=fast` and
  `LAYOUT=compact` without `RTL_RELEASE=3.2` lay out `rtl/` on the older dies, and neither is a release
  ([runs/017](runs/017-segment-write-reset.rst)).
- The register-port reset bench runs on the RTL only, at eight lanes in sign-off and at four in `make ci`.
- The `scan_en` tree spreads 228 ps at SS on the standard die, left as built ([doc/releases.rst](doc/releases.rst)).

## Building, testing and sign-off

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, KLayout,
Verilator and Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/`
holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | The test command (22 steps in 17 min 41 s on a clean clone of commit f128448): model checks, the bench from 65 power-up states, the mutant benches at eight and four lanes, coverage and mutants, and the default, fast and compact layouts through placement with their early sign-off, equivalence and floorplan checks |
| `make signoff` | The layout as far as its inputs changed, `signoff run signoff/knn_scorer_compact_fast.toml`, then the project's checks (`make own-checks`); `signoff run signoff/knn_scorer_compact_fast_standard.toml` judges the same die at the standard grade |
| `make finish LAYOUT=... RTL_RELEASE=3.2` | An earlier release's layout in `build/release_3_2/`: `compact_fast` (3.1, 3.2), `compact` (3.0), `fast` (2.0, 2.1); `make eco-synth eco LAYOUT=eco` builds releases 1.1 and 1.2 |
| `make mutant-benches` | Each patch of `tests/mutants/` that names a bench, applied to a copy of `rtl/`, must fail that bench, which must pass `rtl/`; `make mutant-benches-four-lanes` runs the register-port reset bench at four lanes |
| `make views` | LEF, Liberty and SDC of each mode, netlist, SPEF and GDS in `build/compact_fast/views/` |

## Documents

- [doc/specification.rst](doc/specification.rst): pipeline, units, memories and their cycles, clocks and clock
  gating, resets, test, floorplan and size.
- [doc/interface.rst](doc/interface.rst): ports, registers and every cycle rule at the pins.
- [doc/integration.rst](doc/integration.rst): clocks, port budgets, start-up, views, abstract, power and scan.
- [doc/design_review.rst](doc/design_review.rst): the review's cases, their fixes and what covers them.
- [doc/releases.rst](doc/releases.rst): the releases, their figures and pictures.
