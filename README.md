# Piedmont-CFAR

Piedmont-CFAR is the two-parameter CFAR ship detector of a SAR processing
SoC, built as one ASAP7 hard macro. Each of the SoC's four copies takes
detected intensity as 512-pixel range lines on a 32-bit AXI4-Stream, compares
every pixel with a threshold formed from the mean and spread of a hollow
21 x 21 window around it, and returns the flag and threshold on a 64-bit
AXI4-Stream. It runs two pixels a cycle at 1.41 GHz, holds the last 24 lines
and the column sums in 14 SRAM macros, and is configured over AHB-Lite. The
block is an L: the northeast corner is left to the clustering block.

![Release 1.3 layout](doc/images/cfar_metal_layout.png)

The final layout of release 1.3, drawn by `make metal-picture` from the
working build that commit 79594fa holds, whose final DEF is the same byte
for byte as that of the release run at da01b24: the six line-buffer macros in the north arm, the eight
column-sum macros below them, the placed cells in grey, the notch in olive,
the 34 spare clusters marked, and the eight spares that carry VERSION
highlighted (`doc/images/cfar_metal_layout_detail.png` shows them near the
register file). `doc/images/cfar_spare_layout.png` shows the spare base.

## Targets and results

Release 1.3's figures, from its release run (`runs/release-1.3.rst`): from
a fresh clone of da01b24, `make signoff` gave SIGNOFF PASS for release 1.1,
release 1.2, the spare base and release 1.3, and every own check passed.
Figures that rest on the SRAM models, whose Liberty is typical only and whose
power is the specification's stand-in, are estimates.

| Target | Specification | Release 1.3 |
|---|---|---|
| Core clock | 1.41 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +29.7 ps at SS, hold +6.3 ps at FF and +7.1 ps at SS, every mode and corner |
| Fabric clock | 500 MHz, asynchronous | met; crossings bounded and listed |
| Ports | 320 ps in, 250 ps out on the streams; 1.0 ns on AHB-Lite | met; worst Liberty setup margin 27.6 ps at SS |
| Modes | functional, and scan shift at 200 MHz | both timed at SS, TT and FF |
| Outline | L, northeast notch about 40% x 45%, die at most 44,400 um² | 211.842 x 209.52 um (44,385 um²), notch 85.2 x 94.5 um from (126.684, 115.02); the abstract matches release 1.0's |
| Routing | M1 to M7, M8 and M9 for power | signal wire on M2 to M7; supply pins on M9 |
| Vt mix | SLVT at most 25% of cells | 2.32% |
| Static IR drop | within 2.5% per rail | 1.38% (estimate) |
| Latency, throughput | at most 40 cycles; a pixel a lane a cycle | 39 cycles; 1.0 under random backpressure |
| Size | 116,000 cells planned | 59,430 synthesized at 1.2, 65,005 logic cells and 714 spares in the layout |
| Power | not specified | 133.7 mW on the workload at TT (estimate) |
| Verification | bench, coverage, mutants | 11 bench runs bit-exact on RTL and netlists; 99.3% lines and branches; mutants 29 of 30 and 19 of 20 (both survivors argued, not proved, in `runs/mutants.rst`) |

## Releases

Each release after 1.1 is laid into the one before it, and `make signoff`
rebuilds all of them from the committed files and signs each one off.

- **Release 1.3** (commit da01b24, tag `v1.3`) adds the read-only VERSION
  register at 0x028, which reads 0x00000103, so that software can tell
  releases apart. It was made in two steps. The spare base puts 34 clusters
  of 21 LVT spare cells into release 1.2's fill, with every input tied low,
  moving no cell (`signoff/cfar_spare.toml`). A metal-only change then binds
  VERSION to eight of those spares and routes 21 nets again. It adds,
  removes, moves or resizes no cell, and leaves fill, M8, M9 and the
  supply pins as they were (`signoff/cfar_metal.toml`). Record:
  `runs/release-1.3.rst`.
- **Release 1.2** (commit f873cee, tag `v1.2`) adds SATURATED at 0x024 by
  a functional ECO on release 1.1's final layout: 835 cells added and 340
  removed, released cells held in place (`signoff/cfar_eco.toml`,
  `runs/release-1.2.rst`).
- **Release 1.1** (commit d499f72, tag `v1.1`) replaced release 1.0 in every
  copy, with the same outline, pins, function and budgets: fractional-drive
  cells in synthesis, 31 more clock gates, a resized clock tree and fewer
  hold buffers, for 6.3% less cell area and 4.4% less power
  (`signoff/cfar.toml`, `runs/release-1.1.rst`).
- **Release 1.0** (commit 53f12e8, tag `v1.0`) is the first signed-off
  layout (`runs/release-1.0.rst`).

## One-lane derivative `cfar_x1`

`cfar_x1` is the same detector at one lane, hardened as a macro of its own:
the release 1.3 sources with the patch series in `x1/` applied to a copy,
four 256x64 column macros in place of the eight 128x64, ten SRAMs in all, and
a rectangle of 173.286 x 173.610 um with the input stream on the west edge
and the output stream on the east edge (plan, section One-lane derivative).
Its RTL is frozen at commit 33a9836 (plan, RTL freeze). The first whole
sign-off run (`signoff/cfar_x1.toml`, commit 7d30642, `runs/x1-first-pass.rst`)
passed every check that judges the design, 29 of them, and failed only the
record of the new level, whose figures were then recorded. From a fresh
clone of b7f4c7e, `make signoff` then gave SIGNOFF PASS for `cfar`,
`cfar_eco`, `cfar_spare`, `cfar_metal` and `cfar_x1` and passed every own
check in 63 minutes, with release 1.1's final DEF the same byte for byte
(`runs/x1-freeze-clean-signoff.rst`):

| Figure | `cfar_x1` at its RTL freeze |
|---|---|
| Timing | setup +32.3 ps at SS, hold +7.2 ps at FF, every mode and corner |
| Latency, throughput | 40 cycles (the bound; the operand stage stayed); 1.0003 pixels a lane a cycle |
| Size | 37,829 synthesized cells (plan: 36,000); 42,546 cells in the layout without taps and fill, 609 spares among them; 62% at the floorplan |
| Power, IR drop | 101.9 mW on the workload at TT; 1.44% (estimates) |
| Verification | 12 bench runs at one lane bit-exact on RTL and netlists; 99.29% lines, 98.99% branches; mutants 30 of 30 and 20 of 20 |
| Scan | eight chains of 1,528 flip-flops |

![cfar_x1 layout](doc/images/cfar_x1_layout.png)

The final layout of `cfar_x1` at commit 33a9836 (`make x1-picture`): the
line-buffer macros along the north edge, the column macros below their west
end with the hub and the read-path band between, and the lane to the east.

## Open

None of these is a sign-off check.

- Spares: after release 1.3 used both AO22 of cluster c05, the nearest free
  AO22 lies 36.2 um from the farthest register-file cell, over the spare
  base's 30 um (`make metal-ties` reports the reach that is left). A change
  larger than the plan's capacity near a unit is a base-layer ECO (plan,
  Spare cells).
- The spare TIEHI cells have no connection in the spare base, and sign-off's
  frozen check counts such a cell as added once a change connects it, so a
  metal-only change takes its logic one from a spare inverter on a TIELO.
- The patch script of the metal-only change handles a register input that
  takes a constant under one product term; any other change stops it. A
  VERSION bit that goes from 1 to 0 is a hand edit of the ties (plan,
  Release 1.3 VERSION). The rule for clocking a spare flip-flop is not yet
  tried on a layout.
- The SATURATED wrap at 2^32 runs only in the project's preloaded copy of
  the bench (`make saturated-wrap`), since sign-off's bench may not reach
  inside the design.
- The locked bench starts each configuration write as a forked call that
  reads the next stimulus record in the project's own simulator, and the
  released assertions judge state before the first reset, so `guards`,
  `extremes`, `framing` and `resets` fail there on every release and pass in
  sign-off's simulator (`tools/README.rst`). The derivative's copies fix
  both; the released bench and RTL stay as locked and released.
- Scan chain 4 holds 2,316 flip-flops and chain 7 holds 1,270 since release
  1.2.
- The kit's technology LEF defines no OVERLAP layer, so the abstract cannot
  mark the L; the SoC team keeps the notch clear by hand. A via at
  `m_axis_tdata[5]` stands 0.079 um (M3) and 0.084 um (M4) from the notch,
  outside the promised clearances but nearer than any shape of release 1.0.
- `cfar_x1`: the right-edge latency is 40 cycles, at the bound, since the
  operand stage stayed at the freeze; SRAM clock leads are 34.7 to 41.0 ps
  at SS but 12.2 to 18.2 ps at FF; `hclk` spread is 31.6 ps at SS, over the
  flow's 30 ps aim; the stall-mark check runs only in the project's
  simulator, whose random backpressure differs from sign-off's; a
  metal-only change on its connected TIEHIs is untried; it has no views yet
  (they come with its release).
- Figures that rest on the SRAM models are estimates (typical Liberty only,
  derated 10%; power and IR drop). Power comes from a run without cell
  delays, so glitch power is left out.
- `hclk` skew is 13.1 ps at SS (6.9 in release 1.0), and the worst Liberty
  setup margin 27.6 ps (38.0 in release 1.0).
- 233 enable flip-flops remain, behind a stall gate or on `hclk`.

## Documents

- `doc/interface.rst`: ports, registers and every rule the testbench checks.
- `doc/plan.rst`: units, memories, pipeline, clocks, floorplan, power and
  spare cells.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for the SoC team, with what each release
  changed.
- `runs/`: the table of layout and sign-off runs, a record of each run that
  decided something, and one for each release.
- `views/`: release 1.3's LEF and Liberty at SS, TT and FF; earlier
  releases' in `views/release-1.1` and `views/release-1.2`; release 1.0's
  abstract, which every later one must match, in `views/reference/`.
- `eco/`: the patches of release 1.2, and of release 1.3 in `eco/1.3`.
- `tools/README.rst`: the tools behind each step, and their versions.

## Building

The project needs the sign-off command `signoff`, the OpenROAD flow scripts'
ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout and ImageMagick (for the
pictures), and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. Results go to `build/`: release 1.1 in `build/cfar`,
1.2 in `build/eco`, the spare base in `build/spare` and 1.3 in
`build/metal`. A stage is redone when the content of its inputs changes.

| Target | Result |
|---|---|
| `make synth`, `make floorplan place cts route eco final` | release 1.1: netlist, then each layout stage, GDS at the end |
| `make eco-layout eco-final` | release 1.2: the functional ECO on release 1.1's final database |
| `make spare-layout spare-final` | the spare base on release 1.2's final database |
| `make metal-layout metal-final` | release 1.3: the metal-only change on the spare base |
| `make views` | every release's LEF, Liberty, netlist, SPEF and SDC, with the abstract, Liberty and drop-in checks |
| `make signoff` | every release's sign-off and the project's own checks on each layout |
| `make metal-layers`, `make metal-picture`, `make spare-picture` | the layers that release 1.3 changed; the pictures |
| `make x1-src`, `make x1-synth`, `make x1-final`, `make x1-checks` | `cfar_x1`: patched sources, netlist, layout to GDS in `build/x1`, own checks |
| `make saturated-wrap` | the SATURATED wrap at 2^32 in a preloaded copy of the bench |
| `make ci` | the test command that CI runs |

## Tests

The test command is `make ci`. It runs the model's self-test, the check of
the committed cases against their generator, the lane-count check, and
sign-off's lock, design, bench, coverage and mutant checks. It then runs the
flow at full size through detailed routing, the early check, the flow check
and the equivalence proof of release 1.1, and the floorplan check. It ends
with each later layout through detailed routing: release 1.2's ECO, the
spare base (with fill) and release 1.3's metal-only change. Releases 1.2 and
1.3 each get sign-off's lock, design and bench checks of their
configuration, the flow check and the equivalence proof, and the SATURATED
wrap runs too. `cfar_x1` then gets sign-off's lock, design, bench, coverage
and mutant checks, its flow through detailed routing and the repair step, the early check, the
flow and floorplan checks and the equivalence proof. The last line counts the passed and failed steps. `.ci/run`
installs what it needs and calls it; on a fresh clone of 326cdeb with an
empty HOME it gave "28 passed, 0 failed" in 11 min 27 s on eight threads.
