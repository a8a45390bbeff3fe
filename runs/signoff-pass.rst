Sign-off passes
===============

``make signoff`` rebuilt nothing (every stage's inputs were unchanged), ran
the whole sign-off on the final layout and then the project's own checks.
The run at f5b8f1e, with the same RTL and layout as 4582e6e, where it first
passed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        13 of 13 items passed, 77 s
   PASS  macros       11 of 11 items passed, 92 s
   PASS  crossings    7 of 7 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 188 s
   PASS  corners      11 of 11 items passed, 191 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  rtl          7 of 7 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 430 s
   PASS  clocks       16 of 16 items passed, 431 s
   PASS  constrained  19 of 19 items passed, 431 s
   PASS  sdc          21 of 21 items passed, 431 s
   PASS  power        4 of 4 items passed, 455 s
   PASS  routing      6 of 6 items passed, 466 s
   PASS  gatesim      18 of 18 items passed, 488 s
   PASS  ir           2 of 2 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  drc          3 of 3 items passed, 621 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 104 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=39 bench_pixels_per_lane_cycle=1 synth_cells=57835 die_area_um2=44385 core_area_um2=24654 cell_area_um2=10972 wire_length_um=4.1958e+05 power_mw=139.57 period_ns=0.7092 setup_slack_ns=0.020977 hold_slack_ns=0.008589 timed_endpoints=71422 exceptions=8 excepted_endpoints=4784 max_delays_ns=5.7092
   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks on the same layout::

   XCHECK PASS: control outputs known at all 1716 clock edges after reset (seed 1)
   XCHECK PASS: control outputs known at all 1716 clock edges after reset (seed 1)
   SCAN SHIFT PASS: 8 chains return a 2277-bit pattern at 5.0 ns (seed 1)
   VT SHARE PASS: SLVT is 7.56% of cells, within 25%
   FLOW CHECK PASS
   CLOSURE PATHS PASS
   Floorplan check: all passed

The first four-state check runs on the RTL and the second on the
synthesized netlist. Sign-off does not check the hand-off views, which are
built by ``make views`` and not committed, so ``rebuilt`` has nothing to
compare. No one-lane build was run, because the RTL supports two lanes only.
