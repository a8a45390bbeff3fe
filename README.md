# Piedmont-CFAR

Piedmont-CFAR is the two-parameter CFAR ship detector of a SAR processing
SoC, built as one ASAP7 hard macro. Each of the SoC's four copies takes
detected intensity as 512-pixel range lines on a 32-bit AXI4-Stream, compares
every pixel with a threshold formed from the mean and spread of a hollow
21 x 21 window around it, and returns the flag and threshold on a 64-bit
AXI4-Stream. It runs two pixels a cycle at 1.41 GHz, holds the last 24 lines
and the column sums in 14 SRAM macros, and is configured over AHB-Lite.

![Routed layout](doc/images/cfar_layout.png)

The block is an L: the northeast corner is left to the clustering block. The
six line-buffer macros stand in the north arm, the eight column-sum macros
below them, and the two threshold lanes run along the south band.

## Targets and results

STATUS_TABLE

## Documents

- `doc/interface.rst`: ports, registers and every rule the testbench checks.
- `doc/plan.rst`: units, memories, pipeline, clocks, floorplan and power.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for the SoC team.
- `runs/`: the table of layout and sign-off runs and a record of each run
  that decided something.
- `tools/README.rst`: the tools behind each step, and their versions.

## Building

The project needs the sign-off command `signoff`, the OpenROAD flow scripts'
ASAP7 platform (`$FLOW_HOME`), OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. The
Makefile takes every step from the RTL to the hand-off views:

| Target | Result |
|---|---|
| `make synth` | netlist at SS |
| `make floorplan place cts route final` | layout stages, a database and DEF each, GDS at the end |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make ci` | the test command that CI runs |

Results go to `build/`. A stage is redone when the content of its inputs
changes.

## Tests

The test command is `make ci`. It runs the model's self-test, sign-off's
lock, design and bench checks, the flow at full size through detailed
routing, sign-off's early check on the placed layout, the equivalence proof of
the last netlist against the RTL, and the floorplan and scan check.
`.ci/run` installs what it needs and calls it.
