# Piedmont-CFAR

Piedmont-CFAR is the two-parameter CFAR ship detector of a SAR processing
SoC, built as an ASAP7 hard macro. Each of the SoC's four copies of `cfar`
takes detected intensity as 512-pixel range lines on a 32-bit AXI4-Stream,
compares every pixel with a threshold formed from the mean and spread of a
hollow 21 x 21 window around it, and returns the flag and threshold on a
64-bit AXI4-Stream. It decides two pixels a cycle at 1.41 GHz, holds the
last 24 lines and the column sums in 14 SRAM macros, and is configured over
AHB-Lite. The block is an L, with the northeast corner left to the
clustering block. `cfar_x1` is the same detector at one lane, a rectangular
macro of its own with ten SRAMs. The plan, the interface, the design review
and the integration notes are in `doc/`, and the run records in `runs/`.

<img src="doc/images/cfar_layout.png" width="280" alt="Final layout of cfar">

The final layout of release 1.1, on which releases 1.2 and 1.3 were laid
without moving a cell: line-buffer macros in the north arm, column-sum macros
below them, the notch in olive (`make doc/images/cfar_layout.png`). The
integration notes show the layouts of release 1.3 and `cfar_x1`.

## Targets and results

The `cfar` column is release 1.3's release run. The `cfar_x1` column is the
clean-checkout sign-off at its RTL freeze, renewed at its release. Figures
that rest on the SRAM models are estimates. The two benches measure
throughput differently (interface, One-lane build).

| Target | Specification and limits | Release 1.3 (`cfar`) | `cfar_x1` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass (release run of da01b24) | pass (clean-checkout run of b7f4c7e) <!-- x1 --> |
| Core clock | 1.41 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +29.7 ps at SS, hold +6.3 ps at FF and +7.1 ps at SS | setup +32.3 ps at SS, hold +7.2 ps at FF <!-- x1 --> |
| Fabric clock | 500 MHz, asynchronous | met, crossings bounded and listed | met <!-- x1 --> |
| Ports | 320 ps in, 250 ps out on the streams, 1.0 ns on AHB-Lite | met, worst Liberty setup margin 27.6 ps at SS | met <!-- x1 --> |
| Modes | functional, and scan shift at 200 MHz | both timed at SS, TT and FF | both timed <!-- x1 --> |
| Outline | L, notch about 40% x 45%, die at most 44,400 um² (`cfar_x1`: rectangle, 30,100 um²) | 211.842 x 209.52 um (44,385 um²), notch 85.2 x 94.5 um, abstract as release 1.0's | 173.286 x 173.610 um (30,084 um²) |
| Utilization | 62% at the start | 62% at the floorplan | 62.0% at the floorplan, 64.2% final <!-- x1 --> |
| Routing | M1 to M7, power on M8 and M9 | signals on M2 to M7, supply pins on M9 | signals on M1 to M7, supply pins on M9 |
| Vt mix | SLVT at most 25% of cells | 2.32% | 2.45% <!-- x1 --> |
| Static IR drop | within 2.5% a rail | 1.38% (estimate) | 1.44% (estimate) <!-- x1 --> |
| Latency | at most 40 cycles | 39 cycles | 40 cycles <!-- x1 --> |
| Throughput | a pixel a lane a cycle between stalls, on the workload run | 1.0 | 1.0003 <!-- x1 --> |
| Cells | about 85,000 placed; ceiling 116,000 (`cfar_x1`: 72,000) | 59,450 synthesized; 65,005 logic cells and 714 spares placed, 10,419 um² | 37,829 synthesized; 42,546 placed with 609 spares, 7,033 um² <!-- x1 --> |
| Power | not specified | 133.7 mW on the workload at TT (estimate) | 101.9 mW (estimate) <!-- x1 --> |
| Bench | self-checking, bit-exact against the model | 11 runs on RTL and netlists | 12 runs at one lane <!-- x1 --> |
| Coverage | lines, branches | 99.30%, 99.31% | 99.29%, 98.99% <!-- x1 --> |
| Mutants | over all RTL, in control logic | 29 of 30, 19 of 20 (survivors argued in runs, Mutant survivors) | 30 of 30, 20 of 20 <!-- x1 --> |
| Scan | shift at 200 MHz through every chain | eight chains, longest 2,316 | eight chains of 1,528 <!-- x1 --> |

## Releases

Each `cfar` release after 1.1 is laid into the one before it, and
`make signoff` rebuilds and signs off all of them.

- **Release 1.0** (commit 53f12e8, tag `v1.0`) is the first signed-off
  layout, and its abstract is the one every later release must match.
- **Release 1.1** (commit d499f72, tag `v1.1`, `signoff/cfar.toml`)
  replaced release 1.0 in every copy with the same outline, pins, function
  and budgets. Fractional-drive cells, 31 more clock gates, a resized clock
  tree and fewer hold buffers gave 6.3% less cell area and 4.4% less power.
- **Release 1.2** (commit f873cee, tag `v1.2`, `signoff/cfar_eco.toml`)
  adds SATURATED at 0x024 by a functional ECO on release 1.1's final
  layout. It adds 835 cells and removes 340, and holds the released cells in
  place.
- **Release 1.3** (commit da01b24, tag `v1.3`) adds the read-only VERSION
  register at 0x028 (0x00000103). A spare base (`signoff/cfar_spare.toml`)
  put 34 clusters of 21 LVT spares into release 1.2's fill without moving a
  cell, and a metal-only change (`signoff/cfar_metal.toml`) then bound
  VERSION to eight of them and routed 21 nets again.
- **x1-v1.0** (commit RELEASE_COMMIT, tag `x1-v1.0`) is the first release of
  `cfar_x1`: release 1.3's sources with the patch series in `x1/`, four
  256x64 column macros in place of the eight 128x64, and the output stream
  on the east edge (`signoff/cfar_x1.toml`). Its RTL is frozen at commit
  33a9836, and the clean-checkout `make signoff` of commit b7f4c7e gave
  SIGNOFF PASS for it and every `cfar` level. <!-- x1 -->

## Open

None of these is a sign-off check.

- Spares: the nearest free AO22 lies 36.2 um from the farthest register-file
  cell, over the spare base's 30 um, since release 1.3 used both of cluster
  c05 (`make metal-ties`; plan, Spare cells).
- The spare base leaves its TIEHI cells unconnected, and sign-off's frozen
  check counts one as added once a change connects it, so a metal-only change
  takes its logic one from a spare inverter on a TIELO.
- The metal-only patch script handles only a register input that takes a
  constant under one product term. A VERSION bit that goes from 1 to 0 is a
  hand edit of the ties (plan, Release 1.3 VERSION). The rule for clocking a
  spare flip-flop is not yet tried on a layout.
- The SATURATED wrap at 2^32 runs only in a preloaded copy of the bench
  (`make saturated-wrap`), since sign-off's bench may not reach inside the
  design.
- In the project's own four-state simulator (`make sim-released`, tools,
  Simulator) every released bench run passes except `resets`, whose released
  assertions judge the pipeline before its first reset and fail until
  `rst_n` falls. The released RTL stays frozen, so those three runs are listed
  as expected failures. The derivative's copy of the RTL disables the
  assertions while their terms are unknown, and all its 12 runs pass there.
- Scan chain 4 holds 2,316 flip-flops and chain 7 holds 1,270 since release
  1.2.
- With no OVERLAP layer in the technology LEF, the abstract cannot mark the
  L, and the SoC team keeps the notch clear by hand. A via at `m_axis_tdata[5]`
  stands 0.079 um (M3) and 0.084 um (M4) from the notch, outside the
  clearances but nearer than any shape of release 1.0.
- `cfar_x1`: the right-edge latency is 40 cycles, at the bound, since the
  operand stage stayed at the freeze. Its `clk` flip-flops lie 30.9 ps apart
  at SS, 0.9 ps over the tree's 30 ps aim, and the widest `hclk` table words
  see 56 ps of clock slew at SS, over the leaves' 50 ps aim (runs,
  One-lane derivative: hclk word gates). The stall-mark check runs only in
  the project's simulator. A metal-only change on its connected TIEHIs is
  untried.
- SRAM-based figures are estimates (typical Liberty only, derated 10%, power
  and IR drop). Power comes from a run without cell delays, so glitch power
  is left out.
- `hclk` skew is 13.1 ps at SS (6.9 in release 1.0), and the worst Liberty
  setup margin 27.6 ps (38.0 in release 1.0).
- 233 enable flip-flops remain, behind a stall gate or on `hclk`.

## Building and tests

The project needs the sign-off command `signoff`, the OpenROAD flow scripts'
ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout, ImageMagick, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps. Results go to `build/`, one folder a
level. A stage is redone when the content of its inputs changes.

| Target | Result |
|---|---|
| `make synth`, `make floorplan place cts route eco final` | release 1.1, netlist and then each layout stage to GDS |
| `make eco-layout eco-final`, `make spare-layout spare-final`, `make metal-layout metal-final` | release 1.2, the spare base and release 1.3, each on the one before |
| `make x1-src x1-synth x1-final`, `make x1-checks` | `cfar_x1` from its patched sources to GDS, and its own checks |
| `make views` | every release's LEF, Liberty, netlist, SPEF and SDC, with the abstract, Liberty and drop-in checks |
| `make signoff` | every level rebuilt to GDS, `signoff` on each configuration, and the project's own checks |
| `make metal-layers`, `make metal-picture`, `make spare-picture`, `make x1-picture` | the layers that release 1.3 changed, and the pictures |

A level is signed off only when `signoff` prints SIGNOFF PASS for it in
`make signoff` and the project's own checks pass.

The test command is `make ci THREADS=8`, which `.ci/run` runs with an empty
HOME. After the model's self-test, the cases against their generator, every
released bench run in the project's simulator and the lane-count check, it takes every level at full size through detailed routing
(the spare base with fill, `cfar_x1` through the repair step). Each level but
the spare base gets sign-off's lock, design and bench checks, the flow check
and the equivalence proof, release 1.1 and `cfar_x1` also coverage, mutants
and the early and floorplan checks, and the SATURATED wrap runs. On a fresh
clone of 326cdeb the last line read "28 passed, 0 failed" (11 min 27 s).
