Release 1.1
===========

Release 1.1 gives back area and power that release 1.0 (commit 53f12e8)
left on the table, as a drop-in replacement: the same outline, notch, pins
and supply pins, the same function at every port and register, the same
modes, clocks, budgets and locked limits, and no timing margin given away.
Release 1.0 stays the reference; its abstract is kept as
``views/reference/cfar-1.0.lef``.

The figures below come from ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
on the layout of commit 298e8ee, which commit f7a92d4 recorded in
``runs/signoff.csv``, unless a step says otherwise. The later commits up to
the release change documents, the picture and the way the layout scripts
call the router's own commands; the final layout stayed the same byte for
byte (``5_final.def`` and ``5_final.gds`` compared). The release run is at
the end.

Before and after
----------------

Power is at TT on the workload run (14.3 us), grouped by
``scripts/power_groups.py`` from sign-off's per-instance power; the SRAM
group includes the specification's 36 mW stand-in. Every power figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - synthesized cells, without macros
     - 57,835
     - 58,955
     - +1.9%
   * - placed cells (taps and fill aside)
     - 63,864
     - 64,510
     - +1.0%
   * - cell area (um²), goal at most 10,420
     - 10,968
     - 10,276
     - -6.3%
   * - clock network (mW)
     - 11.50
     - 9.98
     - -13.2%
   * - registers (mW)
     - 26.61
     - 24.70
     - -7.2%
   * - logic (mW)
     - 9.71
     - 7.14
     - -26.5%
   * - clock network, registers and logic (mW), goal at most 43.0
     - 47.83
     - 41.82
     - -12.6%
   * - SRAMs (mW), goal no higher
     - 91.95
     - 91.86
     - -0.1%
   * - total (mW), goal at most 135.0
     - 139.78
     - 133.67
     - -4.4%
   * - leakage (mW), goal no higher
     - 1.93
     - 1.89
     - -2.1%
   * - setup at SS (ps), goal at least +21
     - +21.2
     - +29.3
     -
   * - hold at FF (ps), goal at least +3
     - +3.3
     - +6.2
     -
   * - clock buffers ``clk``, ``hclk`` (``clk`` with the 28 SRAM branch buffers)
     - 830, 205
     - 1,183, 188
     -
   * - clock gates
     - 353
     - 384
     -
   * - hold buffers
     - 2,829
     - 1,538
     - -45.6%
   * - setup repair buffers (rebuffer, split, load_slew)
     - 2,041
     - 2,379
     -
   * - wire length (um)
     - 421,146
     - 414,736
     - -1.5%
   * - SLVT share of cells, at most 7.45%
     - 7.45%
     - 2.27%
     -
   * - timing exceptions
     - 8
     - 8
     -

Power by group and unit, as ``scripts/power_groups.py`` printed it (before
is release 1.0's sign-off run, after the 1.1 run)::

   group                           cells        mW    cells        mW    change
                                            before              after
   clock network                    1388    11.499     1755     9.981    -1.518
   registers                       16955    26.613    16955    24.699    -1.914
   logic: other                    40264     7.547    41403     5.535    -2.012
   logic: hold buffers              2829     0.555     1538     0.364    -0.191
   logic: repair buffers            2041     1.536     2379     1.128    -0.409
   logic: resized and remapped       212     0.048      290     0.070    +0.022
   logic: port buffers               175     0.029      190     0.039    +0.010
   SRAM                               14    55.954       14    55.857    -0.097
   clock + registers + logic       63864    47.827    64510    41.815    -6.011

   registers by unit (cells, mW)
   u_line_buffer                    1037     1.893     1037     1.039    -0.854
   u_column_accum                   2202     4.384     2202     3.986    -0.399
   u_config                         2294     0.443     2294     0.105    -0.338
   u_output                          143     0.266      143     0.135    -0.131

Steps, each at its cause
------------------------

1. Fractional-drive cells (commits 3ea5706, 6569aa8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis frees the fractional-drive logic cells and keeps their HB delay
cells barred; the layout stages keep every fractional cell barred, and
``flow/drive.tcl`` holds the scan-enable and reset trees and every net of
more than eight loads to full drive (plan, Cells). On the 1.0 RTL::

   synthesis: cells 60443, slvt_share 0.120 (1.0: 57849, 0.083)
   Full drive: 27 nets in the scan-enable and reset trees, 20 buffers and inverters;
     4 fractional cells swapped there, 166 more for fanout over 8, 1 with no full-drive size left to repair
   PASS  electrical   13 of 13 items passed
   figures: cell_area_um2=10524 setup_slack_ns=0.029419 hold_slack_ns=0.008571

The 174 port buffers were 160 BUFx2, 5 BUFx3, 5 BUFx4 and 4 BUFx6f, and no
HB cell was left in the layout. Freeing the cells raised SLVT at synthesis,
so the ECO stage gives SLVT cells back their LVT twins where their paths
keep 25 ps at SS (``flow/vt.tcl``)::

   Threshold recovery: 6455 SLVT cells with 25.0 ps or more, 5096 swapped to LVT, 1359 kept
   VT SHARE PASS: SLVT is 2.04% of cells (9.69% before the recovery)

Logic power fell 1.9 mW and cell area 4.1%.

2. Clock gates for the load-enable registers (commit 0642f03)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance power of release 1.0 showed a clocked scan
flip-flop at about 1.6 uW and one behind a closed gate at about 0.2 uW, and
1,417 load-enable flip-flops on the free clock at 3.1 mW while loading in a
few cycles of each hundred: the column captures (0.93 mW), the line-buffer
stream words and pending quarters (1.6 mW), the output and skid beats, and
the configuration unit's staged fields, snapshot words and counters. Each
group got a ``cfar_clock_gate`` whose enable is the register's own load
condition (plan, Stall and configuration broadcast): 31 gates, 384 in all.
Enable flip-flops with a feedback multiplexer fell from 1,650 to 233.

On this RTL the bench passed 13 of 13, coverage passed, and mutants gave 29
of 30 and 19 of 20 (28 of 30 and 20 of 20 with ``--seed 2``), with the same
survivors as release 1.0 (``runs/mutants.rst``); no extra bench was needed.
Equivalence proved the new RTL against its own netlist and against the
release 1.0 netlist (registers free, ``scan_en`` held low), which shows that
every register keeps its value in every cycle. Registers fell 1.9 mW
(table above).

3. Port buffers held (commit 9aa1b69)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout of the gated RTL failed sign-off's electrical check::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]

The scan re-order after the tree joined each scan port straight to its new
chain end and the old port buffer was removed as unloaded; here the chain
end also fed logic. The re-order now rewires the ports' own buffers, which
are ``dont_touch`` from placement on. This also closed DR-41: the scan
outputs' Liberty arcs now lie within 0.5 ps of the block's timing.

4. Clock tree (commits 6c98e43, ac61607, 2b3f169)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/clock-power.rst`` has the causes with their numbers: leaves at the
libraries' 33 ps clocked about 25 registers with BUFx8 and BUFx12 cells,
whose own energy hardly depends on the load, and a BUFx12 root sat under 60
ICGx2 gates. The gates are now ICGx5, leaves aim at 50 ps at SS with up to
48 registers within 25 um, and after the tree each buffer and gate takes
the size that brings each clock's mean insertion back to release 1.0's,
which the SoC top is balanced against. Clock network 11.50 to 9.98 mW;
``make clock-tree`` at SS: ``clk`` 264.3 / 278.3 / 292.7 ps, skew 28.4
(1.0: 262.6 / 276.4 / 293.0, 30.4), ``hclk`` 168.4 / 176.8 / 180.8 ps, skew
12.4 (1.0: 171.8 / 175.6 / 178.7, 6.9).

5. Hold buffers (commit a992edc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of release 1.0's 2,829 hold buffers, 1,181 came from the clock stage and
1,648 from the route stage; 2,397 served functional D pins and 402 scan
inputs (``runs/clock-power.rst``). The route stage found 25 ends under its
5 ps margin and inserted 1,658 hold buffers, and the ECO stage, with one end
under its margin, inserted 1,324, because both padded every end near the
margin. Both stages now give hold cells only to the ends that miss the
margin. With the ECO margin at 5 ps sign-off then read +1.2 ps at FF, from
``scan_in[3]`` to a lane's first SI, 4.5 ps under the flow's own figure; at
8 ps the ECO stage added 95 buffers and sign-off read +7.1 ps. The release
layout has 1,538 hold buffers.

6. Views (commits 6f70803, 298e8ee)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views' clock-to-output arcs now carry the block's derate
(DR-39, ``runs/views-derate.rst``), and the drop-in check compares each new
abstract with release 1.0's. It failed once on the first 1.1 layout, at a
via 0.079 um (M3) and 0.084 um (M4) from the notch, inside the corner that
the 1.0 abstract left free but outside the clearances that the integration
notes promise; the check now holds the fixed notch and its layer clearances
and prints such shapes as notes (DR-42). ``make views`` on the release
layout::

   ABSTRACT CHECK PASS
   cfar_ss.lib   s_axis_*  input       35      28.8      35.2
   cfar_ff.lib   ahb_*     input       36     607.1       8.5
   cfar_ss.lib   102 budgeted clock-to-output arcs within 0.28% of the block
   LIBERTY CHECK PASS
   note: OBS M3 RECT 129.348 114.611 129.366 114.941 lies 0.079 um from the notch, ...
   note: OBS M4 RECT 129.337 114.528 129.421 114.936 lies 0.084 um from the notch, ...
   DROP-IN CHECK PASS

The worst Liberty margins are 28.8 ps of setup on the ``s_axis`` inputs at
SS (1.0: 38.0) and 8.5 ps of hold on the ``ahb`` inputs at FF (1.0: 7.9).
The reference arrivals that the views carry for the top moved by at most
5.3 ps:

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` early / late (ps), 1.0 then 1.1
     - ``hclk`` early / late (ps), 1.0 then 1.1
   * - SS
     - 222.18 / 260.14, 222.87 / 259.92
     - 127.34 / 151.40, 131.95 / 156.66
   * - TT
     - 165.63 / 191.57, 161.99 / 189.41
     - 95.62 / 112.77, 98.77 / 116.10
   * - FF
     - 133.19 / 152.70, 128.24 / 148.09
     - 77.68 / 90.05, 80.28 / 92.86

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 298e8ee::

   PASS  goals        10 of 10 items passed
   PASS  faults       18 of 18 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=58955 die_area_um2=44385 cell_area_um2=10276 wire_length_um=4.1474e+05
     power_mw=133.67 setup_slack_ns=0.029338 hold_slack_ns=0.006245 exceptions=8 core_power_mw=41.815
   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record

Every project check passed on the same layout: XCHECK PASS (RTL and
netlist), SCAN SHIFT PASS (8 chains, 2277-bit pattern), VT SHARE PASS
(2.27%), FLOW CHECK PASS (setup +25.86 ps, hold +8.09 ps, 0 router markers),
CLOSURE PATHS PASS, CLOCK TREE PASS, LANES CHECK PASS, and the floorplan
check (all passed).

Release run
-----------

Release 1.1 is commit d499f72 on the main branch. A fresh clone of it with an
empty build folder ran ``make signoff THREADS=8`` and then ``make views
THREADS=8``, from 19:07 to 19:20. The final DEF was the same byte for byte
as that of the recording run. Every sign-off check ran::

To build release 1.1, check out d499f72 in a fresh clone, point ``build/``
at an empty folder and run ``make signoff THREADS=8``, which builds and
signs off every level that the commit holds. ``make final views`` at that
commit builds the release's own layout alone. The release is named by
its commit, since a clone holds the branch alone.

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       18 of 18 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cfar: 31 passed; not applicable: frozen, antenna, levels

(The other 18 passing checks are left out here.) The project's checks on
the same layout: XCHECK PASS twice, SCAN SHIFT PASS, VT SHARE PASS (2.27%),
FLOW CHECK PASS, CLOSURE PATHS PASS, CLOCK TREE PASS, LANES CHECK PASS,
``Floorplan check: all passed``, and then ``make views``: ABSTRACT CHECK
PASS, LIBERTY CHECK PASS, DROP-IN CHECK PASS.

``.ci/run`` on a fresh clone of 8b7bee8, whose commits after d499f72 change
documents and run records only, with an empty ``HOME``: ``10 passed, 0
failed`` in 5 minutes 40 seconds.

What was not done
-----------------

- The 233 enable flip-flops that remain sit behind a stall gate or on
  ``hclk``; gating them again on their own load condition was not tried.
- ``hclk`` skew is 12.4 ps at SS against 6.9 in release 1.0; its mean
  arrival is release 1.0's within 1.2 ps.
- No gate-level power with glitches was run; every power figure is an
  estimate on zero-delay activity.
