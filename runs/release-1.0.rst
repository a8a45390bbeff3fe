Release 1.0
===========

Release 1.0 is commit 53f12e8 on the main branch. A fresh clone of it with an
empty build folder ran ``make signoff`` and then ``make views`` on 8
threads: synthesis, every layout stage, the hand-off views with their
checks, the whole sign-off, and the project's own checks on the same
layout. The sign-off took 14 minutes 22 seconds from the empty folder, and
``make views`` then found the views up to date and passed its checks again.

To build release 1.0, check out 53f12e8 in a fresh clone, point ``build/``
at an empty folder and run ``make signoff THREADS=8``, which builds and
signs off every level that the commit holds. ``make final views`` at that
commit builds the release's own layout alone. The release is named by
its commit, since a clone holds the branch alone.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  bench        13 of 13 items passed, 77 s
   PASS  macros       11 of 11 items passed, 81 s
   PASS  crossings    7 of 7 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  corners      11 of 11 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 272 s
   PASS  rtl          7 of 7 items passed, 432 s
   PASS  exceptions   3 of 3 items passed, 464 s
   PASS  constrained  19 of 19 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 466 s
   PASS  sdc          21 of 21 items passed, 466 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  power        4 of 4 items passed, 516 s
   PASS  gatesim      18 of 18 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 586 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  drc          3 of 3 items passed, 647 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       15 of 15 items passed, 84 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=39 bench_pixels_per_lane_cycle=1 synth_cells=57835 die_area_um2=44385 core_area_um2=24654 cell_area_um2=10968 wire_length_um=4.2115e+05 power_mw=139.78 period_ns=0.7092 setup_slack_ns=0.021249 hold_slack_ns=0.003332 timed_endpoints=71422 exceptions=8 excepted_endpoints=4784 max_delays_ns=5.7092
   SIGNOFF PASS cfar: 31 passed; not applicable: frozen, antenna, levels

The record check compared the main figures with ``runs/signoff.csv``, which
the closure run at 6f3555b wrote, and found all 17 within their bounds. The
rebuilt check found the committed LEF and Liberty views equal to the ones
just built.

Project checks
--------------

Each check's verdict line, with its main figure from the same log::

   ABSTRACT CHECK PASS        no OBS over the notch; 211 pins on their edges, each with a clear way out
   LIBERTY CHECK PASS         every port arc of the SS, TT and FF views within its budget
   XCHECK PASS                RTL and synthesized netlist, control outputs known at all 1716 edges after reset
   SCAN SHIFT PASS            8 chains return a 2277-bit pattern at 5.0 ns
   VT SHARE PASS              SLVT is 7.45% of cells, within 25%
   FLOW CHECK PASS            0 router markers, setup +15.27 ps, hold +4.13 ps
   CLOSURE PATHS PASS         worst stall-copy path +70.86 ps
   CLOCK TREE PASS            clk skew 30.4 ps at SS over 15,717 flip-flops
   LANES CHECK PASS           two lanes elaborate, one and three stop
   Floorplan check: all passed  die, core and notch at their fixed figures; every shape at its notch clearance

The Liberty check's worst margins, from ``make views``::

   view          ports     dir      count  setup ps   hold ps
   cfar_ss.lib   s_axis_*  input       35      38.0      20.9
   cfar_ss.lib   s_axis_*  output       1     107.5     118.1
   cfar_ss.lib   m_axis_*  input        1     102.0      24.4
   cfar_ss.lib   m_axis_*  output      67      97.4      48.7
   cfar_ss.lib   ahb_*     input       36     424.4      23.4
   cfar_ss.lib   ahb_*     output      34     517.9      82.7
   cfar_tt.lib   s_axis_*  input       35     129.7      13.8
   cfar_tt.lib   s_axis_*  output       1     185.9      82.8
   cfar_tt.lib   m_axis_*  input        1     190.1      15.5
   cfar_tt.lib   m_axis_*  output      67     191.7      31.6
   cfar_tt.lib   ahb_*     input       36     569.4      15.1
   cfar_tt.lib   ahb_*     output      34     638.2      55.9
   cfar_ff.lib   s_axis_*  input       35     174.8      11.0
   cfar_ff.lib   s_axis_*  output       1     230.2      61.7
   cfar_ff.lib   m_axis_*  input        1     237.1      10.4
   cfar_ff.lib   m_axis_*  output      67     244.5      20.1
   cfar_ff.lib   ahb_*     input       36     648.2       7.9
   cfar_ff.lib   ahb_*     output      34     704.4      40.2
   LIBERTY CHECK PASS

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 2b14830 (the same design and flow as the
release, whose later commits change documents only), with an empty HOME, ended with ``10 passed, 0 failed`` in 5 minutes
55 seconds on 8 threads.

Not run
-------

- The ``--release`` form of sign-off was not run.
- The views were not timed at a top level, and the coupled SPEF was not
  read by a crosstalk analysis.
