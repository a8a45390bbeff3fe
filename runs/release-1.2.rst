Release 1.2
===========

Release 1.2 adds the read-only SATURATED register at 0x024: the interior
pixels whose threshold reaches its 16.8 ceiling (T = 0xFFFFFF), counted as
their beats transfer on ``m_axis`` and copied by SNAPSHOT in the same core
cycle as the other three counters. Release 1.1 (commit d499f72) stays the
reference. Its RTL, model, bench, cases and flow scripts are unchanged, and
the change is a functional ECO on its final layout: patches in ``eco/``,
a scripted stage that takes the patched synthesis into the routed database,
and a sign-off configuration of its own (``signoff/cfar_eco.toml``).

The figures below come from the release run at the end, from a fresh clone
of f873cee with an empty build folder, unless a step says otherwise.

Before and after
----------------

Power is at TT on the workload run (14.3 us), grouped by
``scripts/power_groups.py`` from sign-off's per-instance power; the SRAM
group includes the specification's 36 mW stand-in. Every power figure is an
estimate. The cell and net counts are sign-off's ``frozen`` figures against
release 1.1's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells added (``cells_added``), goal at most 1,161
     - -
     - 835
   * - cells removed, resized, moved
     - -
     - 340, 0, 0
   * - nets whose wiring changed (``nets_rerouted``)
     - -
     - 2,081
   * - synthesized cells, without macros
     - 58,955
     - 59,430
   * - cells in the final layout (taps and fill aside)
     - 64,510
     - 65,005
   * - flip-flops
     - 16,955
     - 17,058
   * - clock gates
     - 384
     - 386
   * - cell area (um²), goal at most 10,420
     - 10,276
     - 10,342
   * - setup at SS (ps), goal at least +21
     - +29.3
     - +29.8
   * - hold, worst corner (ps), goal at least +3
     - +6.2 (FF)
     - +5.9 (SS; +6.4 at FF)
   * - clock network (mW)
     - 9.98
     - 10.01
   * - registers (mW)
     - 24.70
     - 24.73
   * - logic (mW)
     - 7.14
     - 7.14
   * - SRAMs (mW)
     - 91.86
     - 91.86
   * - total (mW), goal at most 134.2
     - 133.67
     - 133.73
   * - leakage (mW)
     - 1.891
     - 1.892
   * - router markers (route and ECO reports), deck DRC
     - 0, 0
     - 0, 0
   * - antenna
     - not applicable, the kit has no antenna rules
     - not applicable
   * - static IR drop
     - 1.38%
     - 1.38%
   * - wire length (um)
     - 414,736
     - 420,181
   * - ``clk`` skew at SS, FF (ps)
     - 28.4, 15.7
     - 28.1, 15.7
   * - ``hclk`` skew at SS, FF (ps)
     - 12.4, 10.8
     - 13.3, 10.5
   * - worst Liberty setup margin (``s_axis`` at SS, ps)
     - 28.8
     - 27.3
   * - SLVT share
     - 2.27%
     - 2.34%

The layers, from ``scripts/eco_layers.py`` on the two final DEFs (a net's
wiring on a layer counts as changed when any of its segments or vias there
differs)::

   layer    nets changed  of nets  segments before    after
   M1               1961    69269           187317   188920
   M2               2058    70549           495399   500876
   M3               2012    67356           275679   280360
   M4               1238    19880           107587   110515
   M5                671     8294            67066    68710
   M6                350     4394            24526    24899
   M7                141     2080             4952     5012
   M8                  0        2                4        4
   M9                  0        2                2        2
   cells: 835 added, 340 removed, 0 moved or resized, 66444 unchanged
   fill: 75218 before, 74891 after, 73794 unchanged

Metal changed on M1 to M7, where the touched nets were routed again. M8 and
M9, the power grid and the supply pins did not change. The base layers
changed where the new cells went into gaps between released cells; no
released cell moved, changed size or changed master.

Power by group and unit (before is release 1.1's sign-off run, after the
1.2 run)::

   group                           cells        mW    cells        mW    change
                                            before              after
   clock network                    1755     9.981     1763    10.007    +0.026
   registers                       16955    24.699    17058    24.728    +0.029
   logic: other                    41403     5.535    41759     5.535    +0.001
   logic: hold buffers              1538     0.364     1559     0.366    +0.002
   logic: repair buffers            2379     1.128     2386     1.129    +0.001
   logic: resized and remapped       290     0.070      290     0.070    +0.000
   logic: port buffers               190     0.039      190     0.039    -0.000
   SRAM                               14    55.857       14    55.856    -0.000
   clock + registers + logic       64510    41.815    65005    41.874    +0.059
   all                             64524    97.672    65019    97.731    +0.059
   leakage (mW) 1.891 before, 1.892 after
   sign-off figures before: clock 9.981, sequential 24.699, combinational 7.135, macro 91.857, total 133.672
   sign-off figures after: clock 10.007, sequential 24.728, combinational 7.139, macro 91.856, total 133.731
   
   registers by unit (cells, mW)
   g_lane[0]                        3373     6.470     3374     6.472    +0.002
   g_lane[1]                        3318     6.391     3318     6.394    +0.003
   u_range_sums                     3197     6.177     3197     6.175    -0.002
   u_column_accum                   2202     3.986     2202     3.985    -0.000
   u_line_buffer                    1037     1.039     1037     1.039    -0.000
   u_input                           149     0.250      149     0.250    -0.000
   u_regs                           1238     0.139     1270     0.159    +0.020
   u_output                          143     0.135      149     0.141    +0.006
   u_config                         2294     0.105     2358     0.105    +0.000
   u_stream_reset_sync                 2     0.004        2     0.004    +0.000
   u_reset_sync                        2     0.004        2     0.004    +0.000

Steps, each at its cause
------------------------

1. Frozen base
~~~~~~~~~~~~~~

``rtl/``, ``model/``, ``tb/``, ``tests/cases`` and the flow scripts of
release 1.1 are unchanged since d499f72. ``make`` rebuilt release 1.1 in the
release run, and its final DEF is the same byte for byte as that of the
release 1.1 run (sha256 08461981cc12d2a3). The GDS has the same size and the same
8,942,797 records; the 251 that differ are the library and cell headers
(BGNLIB, BGNSTR), which carry the date. Release
1.1's sign-off passed again on it with its own views, which now stand in
``views/release-1.1``.

2. Patches and review
~~~~~~~~~~~~~~~~~~~~~

``eco/rtl.patch`` adds the counter to the configuration unit with its own
gate and a gated snapshot word, the fabric copy and the read entry to the
register file, and one saturated bit per lane to each beat of the output
and skid entries. The review before it landed (design review, Review of the
release 1.2 change) found three faults:

- DR-43: the released cases could not check the count; the bench patch and
  a new case followed.
- DR-44: the first patch compared T at the output register, which loaded 48
  of the ``m_axis_tdata`` nets; the compare moved ahead of the register.
- DR-45: the plan and the interface document still said three counters.

``eco/model.patch`` gives the model's SATURATED count and a new generated
case, ``saturated``, whose files are in ``eco/cases``. ``eco/bench.patch``
adds the checks and the run (40 snapshots in mid-traffic, each compared
with all four counts of one core cycle, and a core reset while both output
entries hold saturated interior pairs under a held ``m_axis_tready``), and
changes one released check: run
``registers`` (task ``register_checks``) wrote 0x024 and expected zero as an
unmapped address, and now uses 0x028. It also takes the case folder from a
plusarg, so that the patched bench reads the patched cases. Sign-off on the
patched design::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.30%, branches 99.30%)
   PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20)
   note: survivor 14 (all): cfar_threshold.sv:510: bit 19 of 'sigma_at_scale & ...' stuck at 0
   note: survivor 91 (control): cfar_threshold.sv:112: u_range_sums.win_valid stuck at 1

Both survivors are release 1.1's (``runs/mutants.rst``); the draw put no
mutant into the new logic. The new checks fail on the released RTL
(``saturated``: 25 errors, "SATURATED reads 0, the ports give 447 in the
cycle of the other counters"), and the three planted faults of the ECO
configuration (a held beat counted while offered, edge pixels counted, the
output and skid entries kept through a core reset) fail run ``saturated``.
The bench before its last case missed the third; the core-reset case was
added for it.

3. The patch
~~~~~~~~~~~~

``scripts/eco_patch.py`` works out the patch between the layout's own
netlist (written from release 1.1's final database, with its scan flops,
repair and hold buffers) and the patched synthesis. A first version hashed
the structure of each register's cone against release 1.1's synthesized
netlist, and found 8,919 registers changed: the new synthesis is the same
function but not the same structure anywhere. The patch now simulates both
netlists on the same 4,096 random values at their registers, ports and
macros, and takes a net from the layout where its function and the
registers and ports that it reads are equal (or the complement, through one
inverter). A register whose input reads a new register counts as changed,
because the read of 0x024 is too rare for random values to show it::

   patch: 105 registers and gates added, 32 changed, 669 logic cells, 32 pins reconnected,
     16 inputs taken through an inverter

The 32 changed registers are ``u_regs.read_data``. The patch's own
synthesized cell count is 774 (669 logic cells, 103 flip-flops and two
gates), against 475 more cells in the whole synthesized netlist, because
the new read-data cone is copied where its structure differs from the old
one. The ``cells_added`` goal is 1.5 times the 774. Two earlier runs of the
stage, on the layout recorded at 526fe40, took 684 logic cells with the
same inputs as far as we know; the cause was not found. The script now
gives the same patch under four Python hash seeds, and the release run gave
the same layout as the working build.

4. Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/functional_eco.tcl`` reads release 1.1's final database, removes the
fill, builds the patch, and places the new cells with every released cell
locked. Each decision was taken on a run of the stage:

- Cells placed at the mean of their pins and legalized spread the counter's
  carry chain over 11 um and missed setup by 25 ps at the flow's
  extraction. Global placement of the new cells alone, from those places,
  gave +23.5 ps.
- A function that the layout has in several places was first taken at its
  source. For the core reset that is the synchronizer's output, and the
  new loads slowed the whole reset tree to the clock-gate enables (+3.4 ps).
  The nearest of the equal nets is now taken.
- New flip-flops first went one by one ahead of the nearest released scan
  flip-flop, and got 132 hold buffers on their scan links. Each leaf's new
  flip-flops now form one segment, and the ECO adds 21 hold buffers.
- The new gates first copied their neighbour's sizes, and the snapshot word
  arrived 47 ps late at SS (``clk`` skew 62.6 ps). Each new gate and leaf
  now takes the smallest sizes within 2 ps of its neighbour's mean arrival.
- The 32 fabric-copy flip-flops first joined released ``hclk`` leaves, and
  made those leaves' registers up to 10 ps later (``hclk`` skew 22.1 ps,
  13.3 ps now).
  A group of eight or more new registers now gets a leaf buffer of its own
  beside the nearest leaf.
- The two new gates first hung on the leaf that clocks the configuration
  unit's other gates, whose registers then arrived up to 4 ps later
  (``clk`` skew 32.7 ps, 28.4 in release 1.1). They now share a buffer of
  their own beside that leaf's driver, on the tree net above it, sized to
  the arrival at the gate beside them: ``clk`` skew 28.2 ps.

The stage's own report::

   ECO: 66784 cells in the released layout without fill
   ECO: 789 cells of the patch, 105 of them registers and clock gates
   ECO: 376 inputs taken from the nearest of several equal nets
   ECO: 32 register pins take new cones; 340 cells of the old cones removed
   ECO: 6 buffers ahead of and behind the new clock gates and beside released leaves
   ECO: eco_clkbuf_gate1 as BUFx3_ASAP7_75t_L for 2 new gates, 1.7 ps from the clock arrival
     211.0 ps of the gate beside them
   ECO: u_config.u_gate_saturated.u_cell as ICGx3_ASAP7_75t_L with 2 BUFx6f_ASAP7_75t_L leaves,
     0.2 ps from the mean arrival 288.3 ps of its neighbour's registers
   ECO: u_config.u_gate_snapshot_saturated.u_cell as ICGx3_ASAP7_75t_L with 2 BUFx6f_ASAP7_75t_L leaves,
     0.3 ps from the mean arrival 292.3 ps of its neighbour's registers
   ECO: eco_clkbuf_leaf6 as BUFx8_ASAP7_75t_L for 32 registers, 1.9 ps from the mean arrival
     187.6 ps of the leaf beside it
   ECO: 103 new flip-flops stitched into the chains of their clocks in 10 segments
   ECO: 1529 nets routed again

Its count of 789 cells includes the 15 inverters made while the patch's
cells were wired; the 16th came with a nearest-net choice. The arrivals
there are placement estimates, which read about 10 to 17 ps later than
extraction. The 835 added cells are the 774 of the patch, 16 inverters,
6 clock buffers, 21 hold buffers and 18 setup and slew buffers of the
repair. The stage routes 1,529 nets again; sign-off's 2,081 also count the
neighbours whose wires the detailed router moved.

5. Routing and repair
~~~~~~~~~~~~~~~~~~~~~

Only the touched nets lose their wires. The global router follows the
edits from the start of the stage and routes them again, the detailed
router keeps every other wire, and the repair on extracted parasitics runs
with every released cell locked and held as it is. The first ECO sign-off
read the new registers' nets without parasitics, because their names lacked
the escaped brackets of the rest of the database::

   ERROR power        0 of 1 items passed
     error run: the parasitics do not fit the layout (net u_regs.saturated\[24\]$_SDFFE_PP0P_ not found)

and three released cells had moved by one site during repair. Both were
mended before the layout above.

6. Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the release run, for the ECO configuration::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 340 changes
           note: clock_tree: frozen.except allows 111 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       3 of 3 items passed
   figures: synth_cells=59430 cell_area_um2=10342 wire_length_um=4.2018e+05 power_mw=133.73
     setup_slack_ns=0.029763 hold_slack_ns=0.005853
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record

The ``[frozen]`` except list names the 111 changes of the clock tree (103
sinks, two gates and six buffers) by pattern, and the 340 removed
cells by name, written by ``make eco-except`` from the stage's cell report.
Added logic and repair cells change none of the kept items, and sign-off
refuses a name that matches no change, so they are not listed.

The project's own checks on the ECO layout (``make eco-checks``)::

   XCHECK PASS: control outputs known at all 1716 clock edges after reset (seed 1)   (patched RTL, ECO synthesis)
   SCAN SHIFT PASS: 8 chains return a 2348-bit pattern at 5.0 ns (seed 1)
   VT SHARE PASS: SLVT is 2.34% of cells, within 25%
   PASS worst setup slack over the corners 25.05 ps
   PASS worst hold slack over the corners 7.86 ps
   FLOW CHECK PASS
   CLOSURE PATHS PASS
   CLOCK TREE PASS
   LANES CHECK PASS
   Floorplan check: all passed

``make eco-equiv`` proved the ECO's final netlist equivalent to the patched
RTL, with ``scan_en`` held low (exit 0; the verdict line is in
``tools/README.rst``).

``make views`` passed its abstract, Liberty and drop-in checks on the ECO
views, with the same two drop-in notes as release 1.1 (the via at
``m_axis_tdata[5]``, 0.079 and 0.084 um from the notch).

The closure paths moved a little: the stall copy to the stall counter is at +30.2 ps (+31.6 in release 1.1),
and the active table into the lane table reads at +216 ps (+224). Released paths through the
ECO's region lost up to 10 ps at SS where the router moved their wires to
make way and where the tree net above the new gates' buffer took its load:
on the path from a lane's index register to its table read, the two last
nets grew from 3.17 and 2.88 fF to 3.43 and 3.02 fF, and the launch clock
came 2.4 ps later.

Release run
-----------

A fresh clone of f873cee (release 1.2), with an empty build folder,
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 23 minutes on eight
threads. It rebuilt release 1.1 from its sources, ran its sign-off and own
checks, applied the ECO and ran the ECO's sign-off and the same checks:

To build release 1.2, check out f873cee in a fresh clone, point ``build/``
at an empty folder and run ``make signoff THREADS=8``, which builds and
signs off every level that the commit holds. ``make eco-final`` at that
commit builds the release's own layout alone. The release is named by
its commit, since a clone holds the branch alone.

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record

A first release run, at 69ff1f9, had passed the same way (setup +29.7 ps,
hold +6.5 ps, 861 cells added), with the two new gates on their
neighbour's leaf (``clk`` skew 32.7 ps) and without the bench case for a
core reset behind held entries. Both followed, and the release moved to
f873cee.

With ``--record`` the record check writes ``runs/signoff.csv`` rather than
comparing it; the release 1.1 rows came out as before, and the release 1.2
rows were committed from this run. The ECO's databases and DEFs were the
same byte for byte as those of the recording run in the working build
(``4_eco.def`` and ``5_final.def`` compared). ``make eco-equiv`` then ran
on the clone's build.

``.ci/run`` on a fresh clone of d4d72fb, with an empty HOME, ended with
"14 passed, 0 failed" in 6 min 15 s: the ten steps of release 1.1, then
the ECO through detailed routing (the same ``4_eco.def`` byte for byte),
sign-off's lock, design and bench checks of the ECO configuration
(``SIGNOFF PARTIAL cfar_eco: 3 passed``), the ECO's flow check (setup
+25.10 ps, hold +7.86 ps on the routed database) and its equivalence with
the patched RTL (exit 0).

Not checked, or weaker than before
----------------------------------

- The wrap of SATURATED at 2^32 is not simulated; it rests on the 32-bit
  counter, built like the other three.
- The bench's four-counter check is exact only in runs without gaps near
  backpressure, as the new run is built.
- Run ``sweep`` compares no counts at the snapshot crossing's cycles.
- Scan chain 4 now holds 2,316 flip-flops (2,245 before) and chain 7 holds
  1,270 (1,238), since the new flip-flops join the nearest chain of their
  clock; shift takes 71 more cycles.
- The patch works out changed registers from random simulation and from the
  registers that their inputs read; only the equivalence proofs show that
  nothing else changed. Both passed.
