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
macro of its own with ten SRAMs, and `cfar_1600` is release 1.4 at 1.6 GHz in
the same slot as `cfar`. The plan, the interface, the design review
and the integration notes are in `doc/`, and the run records in `runs/`.

<img src="doc/images/cfar_layout.png" width="280" alt="Final layout of cfar">

Release 1.1's final layout, which releases 1.2 to 1.4 keep: line-buffer
macros in the north arm, column-sum macros below, the notch in olive. The
integration notes show release 1.3, `cfar_x1` and `cfar_1600`.

## Targets and results

Every column's figures come from one clean run of 32c882a, which rebuilt
every level from an empty build folder and signed each one off (runs,
Release 1.4). Figures that rest on the SRAM models are estimates. The two
benches measure throughput differently (interface, One-lane build).

| Target | Specification and limits | Release 1.4 (`cfar`) | `cfar_x1` | `cfar_1600` |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass | pass | pass |
| Core clock | 1.41 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +29.7 ps at SS, hold +6.3 ps at FF and +8.2 ps at SS | setup +22.5 ps at SS, hold +5.1 ps at FF | 1.6 GHz: setup +17.3 ps at SS, hold +6.6 ps at FF |
| Fabric clock | 500 MHz, asynchronous | met, crossings bounded and listed | met, crossings bounded and listed | met, crossings bounded and listed |
| Ports | 320 ps in, 250 ps out on the streams, 1.0 ns on AHB-Lite | met, worst Liberty setup margin 28.8 ps at SS; `ahb_hresetn` to `ahb_hreadyout` not timed as a bus path (integration notes, Bus reset arc) | met, worst Liberty setup margin 25.4 ps at SS; the same reset path | met, worst Liberty setup margin 32.0 ps at SS; the same reset path |
| Modes | functional, and scan shift at 200 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | both timed at SS, TT and FF |
| Outline | L, notch about 40% x 45%, die at most 44,400 um² (`cfar_x1`: rectangle, 30,100 um²) | 211.842 x 209.52 um (44,385 um²), notch 85.2 x 94.5 um, abstract as release 1.0's | 173.286 x 173.610 um (30,084 um²) | release 1.0's L and abstract (44,385 um²) |
| Utilization | 62% at the start | 62% at the floorplan | 62.0% at the floorplan, 63.9% final | 60.9% at the floorplan, 62.7% final |
| Routing | M1 to M7, power on M8 and M9 | signals on M2 to M7, supply pins on M9 | signals on M1 to M7, supply pins on M9 | signals on M2 to M7, supply pins on M9 |
| Vt mix | SLVT at most 25% of cells | 2.33% | 1.74% | 3.47% |
| Static IR drop | within 2.5% a rail | 1.38% (estimate) | 1.20% (estimate) | 1.57% (estimate) |
| Latency | at most 40 cycles | 39 cycles | 40 cycles | 40 cycles |
| Throughput | a pixel a lane a cycle between stalls, on the workload run | 1.0 | 1.0003 | 1.0 |
| Cells | about 85,000 placed; ceiling 116,000 (`cfar_x1`: 72,000) | 59,448 synthesized; 65,022 logic cells and 714 spares placed, 10,420 um² | 37,979 synthesized; 42,570 placed with 609 spares, 7,038 um² | 62,072 synthesized; 66,521 logic cells and 777 spares placed, 10,595 um² |
| Power | not specified | 133.7 mW on the workload at TT (estimate) | 102.0 mW on the workload at TT (estimate) | 151.5 mW on the workload at TT (estimate) |
| Bench | self-checking, bit-exact against the model | 11 runs on RTL and netlists, and directed port runs | 12 runs at one lane on RTL and netlists, and directed port runs | release 1.4's 11 runs at 625 ps on RTL and netlists, and directed port runs |
| Coverage | lines, branches | 99.07%, 98.96% | 99.05%, 98.65% | 99.43%, 99.32% |
| Mutants | over all RTL, in control logic | 29 of 30, 19 of 20 (survivors argued in runs, Mutant survivors) | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 (survivors argued in runs) |
| Scan | shift at 200 MHz through every chain | eight chains, longest 2,316 | eight chains of 1,522 to 1,529 | eight chains, longest 2,261 |

## Releases

Each `cfar` release after 1.1 is laid into the one before it, and
`make signoff` rebuilds and signs off all of them.

A release is named by its commit on this branch. Its name (1.0 to 1.4,
x1-v1.0 and v1.1, 1600-v1.0 and v1.1) is used in these records only, since a clone holds the
branch alone. To build a release, check out its commit in a fresh clone, point `build/` at an
empty folder and run `make signoff THREADS=8`, which builds and signs off
every level that the commit holds. The make target below builds the
release's own final layout and views alone; `signoff run` with the named
configuration then signs it off.

| Release | Commit | Target at that commit | Sign-off configuration |
|---|---|---|---|
| 1.0 | 53f12e8 | `make final views` | `signoff/cfar.toml` |
| 1.1 | d499f72 | `make final views` | `signoff/cfar.toml` |
| 1.2 | f873cee | `make eco-final` | `signoff/cfar_eco.toml` |
| 1.3 | da01b24 | `make metal-final` | `signoff/cfar_metal.toml` |
| x1-v1.0 | 13a0d96 | `make x1-final x1-views` | `signoff/cfar_x1.toml` |
| 1600-v1.0 | 85faac9 | `make 1600-final 1600-views` | `signoff/cfar_1600.toml` |
| 1.4 | 32c882a | `make r14-final r14-views` | `signoff/cfar_r14.toml` |
| x1-v1.1 | 32c882a | `make x1-final x1-views` | `signoff/cfar_x1.toml` |
| 1600-v1.1 | 32c882a | `make 1600-final 1600-views` | `signoff/cfar_1600.toml` |

- **Release 1.0** (commit 53f12e8) is the first signed-off
  layout, and its abstract is the one every later release must match.
- **Release 1.1** (commit d499f72, `signoff/cfar.toml`)
  replaced release 1.0 in every copy with the same outline, pins, function
  and budgets. Fractional-drive cells, 31 more clock gates, a resized clock
  tree and fewer hold buffers gave 6.3% less cell area and 4.4% less power.
- **Release 1.2** (commit f873cee, `signoff/cfar_eco.toml`)
  adds SATURATED at 0x024 by a functional ECO on release 1.1's final
  layout. It adds 835 cells and removes 340, and holds the released cells in
  place.
- **Release 1.3** (commit da01b24) adds the read-only VERSION
  register at 0x028 (0x00000103). A spare base (`signoff/cfar_spare.toml`)
  put 34 clusters of 21 LVT spares into release 1.2's fill without moving a
  cell, and a metal-only change (`signoff/cfar_metal.toml`) then bound
  VERSION to eight of them and routed 21 nets again.
- **x1-v1.0** (commit 13a0d96, `signoff/cfar_x1.toml`) is
  the first release of `cfar_x1`: release 1.3's sources with the patch
  series in `x1/`, four 256x64 column macros in place of the eight 128x64,
  and the output stream on the east edge. Its RTL is frozen at 33a9836. The
  release adds the outline goal, table-word gates that drive their
  registers (`hclk` spread 19.9 ps from 31.6), hold repair only where the
  margin is missed (882 hold buffers from 1,181) and its views (runs,
  Release x1-v1.0).
- **1600-v1.0** (commit 85faac9, `signoff/cfar_1600.toml`)
  is the first release of `cfar_1600`, release 1.3 at 1.6 GHz in the slot
  of `cfar`: release 1.3's sources with the patch series in `1600/` (a port
  register at the `s_axis` pins, and STALLS counted in a 4-bit low part with
  a registered carry), a fresh synthesis and layout in release 1.0's L with
  37 spare clusters from the first layout, and its views. Its
  RTL is frozen at 4b5fedd (runs, Speed grade closure and Release
  1600-v1.0).
- **Release 1.4** (commit 32c882a, `signoff/cfar_r14.toml`) mends a FLUSH
  written while the output stalls the block, a flush requested again while
  a flush runs, and `hreadyout` at an asynchronous `ahb_hresetn`. It is a
  functional ECO on release 1.3's final layout: the patch set in `eco/1.4`,
  31 cells added (24 of them the patch) and 14 removed, every released cell
  in place, and the same abstract (runs, Release 1.4).
- **x1-v1.1** and **1600-v1.1** (commit 32c882a) are new runs of both
  derivatives' flows on release 1.4's sources with their patch series
  rebased, so they carry the same mends; `cfar_x1` also keeps its one-lane
  ready low after an idle high-ready cycle across a stall. Their views in
  `views/` are these runs'.

## Open

None of these is a sign-off check.

- `cfar` spares: the nearest free AO22 lies 36.2 um from the farthest
  register-file cell, over the spare base's 30 um (plan, Spare cells). A
  metal-only change takes its logic one from a spare inverter on a TIELO,
  since sign-off's frozen check counts a connected TIEHI as added. The
  metal-only patch script handles only a register input that takes a
  constant under one product term, and clocking a spare flip-flop is untried.
- The SATURATED wrap at 2^32 runs only in a preloaded copy of the bench
  (`make saturated-wrap`), since sign-off's bench may not reach inside.
- In the project's own simulator (`make sim-released`; tools, Simulator)
  every released bench run passes except `resets`, whose released assertions
  judge the pipeline before its first reset. Those four runs (releases 1.1 to
  1.4) are listed as expected failures, since the released RTL stays frozen,
  and the summary takes a listed failure only before the run's first `rst_n`
  assertion (runs, Expected failures of the simulator runs held to the first
  reset).
- `cfar`: scan chain 4 holds 2,316 flip-flops and chain 7 holds 1,270;
  `hclk` skew is 13.1 ps at SS (6.9 in release 1.0), and the worst Liberty
  setup margin 28.8 ps (38.0); 233 enable flip-flops remain, behind a stall
  gate or on `hclk`.
- VERSION reads 0x00000103 in release 1.4 and in both derivatives, as in
  release 1.3, so software cannot tell release 1.4 from 1.3 by a register.
- The path from `ahb_hresetn` to `ahb_hreadyout` (one gate; 74 to 93 ps at SS
  in release 1.4's Liberty views, 141 to 183 ps in the derivatives') is a
  false path in the block's functional
  constraints, with its reason and the assertion `ready_at_reset_release`;
  a top that times it against `hclk` will see it fail the bus budgets.
- The release 1.4 mends' directed runs run on the RTL of release 1.4 and
  `cfar_x1`, and on the grade's RTL and final netlist without timing, in the
  project's simulator only; the release 1.4 runs keep the decode bench's
  625 ps clock. The interface gives the `s_axis_tready` counts of
  `cfar_x1`, but `x1-flush-stall` holds the one-lane flush only to a lower
  bound of 2(P + 2560) - 1 cycles (it measured 1 + 2(P + 2560), the count
  with a one-cycle flush start), and no one-lane run counts the ready after a
  mid-line frame start, a meet or a second flush. In `cfar_x1` the waiting
  request's ready term is masked by the one-lane turn and no run can see it
  (runs, Release 1.4).
- The interface's bounds on the crossings (COMMIT_PENDING after the
  acknowledge's round trip, SNAPSHOT_READY, an error bit with a second
  handshake, a SNAPSHOT or FLUSH behind a closing handshake) are derived from
  the RTL with every synchronizer taking its extra cycle. No bench holds the
  design to them, and no simulation gives a synchronizer that extra cycle.
- With no OVERLAP layer in the technology LEF, the abstract cannot mark the
  L, and the SoC team keeps the notch clear by hand. A via at `m_axis_tdata[5]` stands 0.079 um (M3) and 0.084 um (M4) from
  the notch, outside the clearances but nearer than any shape of release 1.0.
- `cfar_x1`: latency is 40 cycles, at the bound. Its `clk` flip-flops lie
  30.6 ps apart at SS, 0.6 ps over the tree's 30 ps aim, and the widest
  `hclk` words see 52.9 ps of clock slew at SS, over the leaves' 50 ps aim.
  The stall-mark check runs only in the project's simulator. A metal-only
  change on a connected TIEHI is untried (runs, Release x1-v1.0).
- `cfar_1600`: latency is 40 cycles, at the bound. The SRAM leads come out
  at 5.6 to 50.3 ps at SS against the 40 ps aim. The STALLS, stall-snapshot and
  decode runs run only in the project's simulator, the STALLS run on the RTL
  alone and the others on the RTL and the final netlist without timing. The
  decode runs use one `hclk` phase a seed; the flush-meet run has no stall
  inside a meet and no request in or after the held beat's entry cycle
  (runs, Speed grade decode cases, and Input ready rules and a flush that
  meets a held frame start). The router's marker
  clean-up has run only on a planted marker. One busy-flag term of the input
  unit still starts at the pins (two gates), and a commit that reaches the
  core in a frame start's transfer cycle applies at that frame start
  (interface, Faster speed grade).
- The sign-off bench's half clock period is rounded to 1 ps, so in the
  project's simulator its clock runs at 710 ps for `cfar` and 626 ps for
  `cfar_1600` (measured over 1,000 cycles). Results counted in cycles are not
  affected. Sign-off's own runs were not measured.
- SRAM-based figures are estimates (typical Liberty only, derated 10%, power
  and IR drop). Power comes from a run without cell delays.

## Building and tests

The project needs the sign-off command `signoff`, the OpenROAD flow scripts'
ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout, ImageMagick, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps. Results go to `build/`, one folder a
level, and a stage is redone when the content of its inputs changes.

| Target | Result |
|---|---|
| `make final`, `make eco-final spare-final metal-final r14-final` | releases 1.1 to 1.4 to GDS, each on the one before |
| `make r14-checks` | release 1.4's own checks, its directed runs among them |
| `make x1-final`, `make x1-checks` | `cfar_x1` from its patched sources to GDS, and its own checks |
| `make 1600-final`, `make 1600-checks` | `cfar_1600` from its patched sources to GDS, and its own checks |
| `make views`, `make x1-views`, `make 1600-views` | LEF, Liberty, netlist, SPEF and SDC of every release, with their checks |
| `make signoff` | every level rebuilt to GDS, `signoff` on each, and the project's own checks |

A level is signed off only when `signoff` prints SIGNOFF PASS for it in
`make signoff` and the project's own checks pass.

The test command is `make ci THREADS=8`, which `.ci/run` runs with an empty
HOME. It runs the model's self-test, the cases, every released bench run in
the project's simulator and the lane-count check, then takes every level at
full size through detailed routing, with sign-off's lock, design and bench
checks, the flow check and the equivalence proof, and for release 1.1,
`cfar_x1` and `cfar_1600` also coverage, mutants and the early and floorplan
checks, with the grade's STALLS, stall-snapshot and decode runs, the
flush-meet run on the grade's and release 1.3's RTL, and the directed runs
of release 1.4's mends on the RTL of release 1.4, `cfar_x1` and `cfar_1600`.
On a fresh clone of b5be167 the last line read "57 passed, 0 failed"
(21 min 13 s).
