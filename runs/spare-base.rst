Spare base (release 1.3)
========================

Release 1.3 first puts spare cells into release 1.2's final layout, so that
the VERSION register and later changes can be made in metal alone. The plan's
section Spare cells gives the mix, the grid and the ties. ``make
spare-layout`` runs ``flow/spares.tcl`` on release 1.2's final database,
and ``make spare-final`` adds fill and writes the GDS with the release's own
final stage. Release 1.2's build was taken as it stood, and make rebuilt
neither release 1.1 nor release 1.2.

The figures below come from the working tree at 3acb4ea with the spare
changes uncommitted, on four threads. The stage takes 13 s and the final
stage 14 s. Running the stage twice gave the same DEF byte for byte.

The stage
---------

The stage removes the fill, reads the free sites of every row, and puts each
cluster's 21 cells into the free sites nearest its grid point, flip-flops
and the larger gates first, clear of the M5 straps and 5 um clear of the notch. It then ties
every input to the nearest of the cluster's five TIELO cells with room, and
routes only the tie nets. Before anything is routed, ``scripts/spare_report.py``
measures the reach against release 1.2's DEF, and the stage stops if any type
is farther than 30 um from a logic cell. At the end the stage compares every
released cell's place, orientation and master with the start and stops on
any change::

   SPARE: 67279 cells in release 1.2's layout without fill
   SPARE: 313 M5 strap pieces kept clear
   SPARE: 34 clusters
   SPARE: 714 spare cells placed
   SPARE: 170 tie nets, at most 8 loads each
   SPARE REACH PASS: every type within 30 um of every logic cell
   SPARE: 714 cells added, 0 removed, 0 moved or changed

The first run stopped with no free site for a flip-flop of c03, because the
stage took every vertical M5 box of the supply nets as a strap over every
row, the SRAM grid's 1.08 um straps included. Straps now count only for the
rows that they cross. The second run stopped when the tie pins were
connected, because the spares were already dont_touch (ODB-0369). They are
now marked after the ties.

The detailed router started from 99 markers on M2 where the tie wires met
their neighbours, and ended at none after five passes. Its check of the
routed wires found none either.

Spares
------

From ``build/spare/reports/spares.rpt``. Distances are Manhattan, from the
centre of each of the 65,005 logic cells of release 1.2 to the centre of the
nearest spare of the type. Leakage is the Liberty figure at TT with every
input low, the worse output state where it depends on one.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Spares
     - Area (um²)
     - Leakage (nW)
     - Largest distance (um)
   * - inverter
     - ``INVx1``
     - 102
     - 4.46
     - 53.1
     - 25.3
   * - NAND2
     - ``NAND2x1``
     - 102
     - 8.92
     - 38.5
     - 25.0
   * - NOR2
     - ``NOR2x1``
     - 102
     - 8.92
     - 106.3
     - 24.4
   * - AND-OR 2-2
     - ``AO22x1``
     - 68
     - 8.92
     - 50.2
     - 24.9
   * - XNOR2
     - ``XNOR2x1``
     - 68
     - 11.90
     - 149.0
     - 25.5
   * - scan flip-flop
     - ``SDFHx1``
     - 68
     - 24.79
     - 198.1
     - 26.7
   * - tie high
     - ``TIEHIx1``
     - 34
     - 1.49
     - 0.0
     - 26.2
   * - tie low
     - ``TIELOx1``
     - 170
     - 7.44
     - 0.4
     - 24.9
   * - all
     -
     - 714
     - 76.84
     - 595.5
     - 26.7

The 714 spares are 1.10% of the logic cells. Each of the 34 clusters holds
all eight types. A cluster's spares lie within 1.1 to 6.7 um of its centre,
and the widest clusters (c10, c06 and c18) sit in the densest rows. The tie nets carry 3 to
8 loads each, 1,190 pins in all.

``build/spare/reports/spares.csv`` lists every spare for the metal-only
ECO: name, type, cluster, the centre's x and y in um, master, orientation,
and for a TIELO the loads on its net.

Near the units that the plan names, the largest distance to any type is
24.6 um for ``u_regs`` (a flip-flop), 23.8 um for ``u_config`` and 16.4 um
for ``u_output``. These first figures took only the cells named after each
unit, its registers. With the review fixes below the rows take each unit's
cone, and ``u_regs`` goes to 25.6 um.

Before and after
----------------

Sign-off figures of the spare base come from partial runs of
``signoff/cfar_spare.toml`` (see Sign-off), and release 1.2's from its
release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Spare base
   * - cells added, removed, moved, resized
     - 835, 340, 0, 0 (against release 1.1)
     - 714 (sign-off counts 680), 0, 0, 0
   * - nets whose wiring changed (``nets_rerouted``)
     - 2,081
     - 220
   * - cell area (um²), goal at most 10,500
     - 10,342
     - 10,419
   * - setup at SS (ps), goal at least +21
     - +29.8
     - +29.7
   * - hold, worst corner (ps), goal at least +3
     - +5.9 (SS; +6.4 at FF)
     - +6.0 (SS; +6.4 at FF)
   * - total power at TT (mW), goal at most 134.2
     - 133.73
     - 133.73
   * - leakage (mW)
     - 1.892
     - 1.892
   * - wire length (um)
     - 420,181
     - 420,705
   * - router markers (route and ECO reports)
     - 0, 0
     - 0, 0
   * - flow check setup and hold, over the corners (ps)
     - +25.05, +7.86
     - +24.94, +7.86
   * - ``clk`` skew at SS, FF (ps)
     - 28.1, 15.7
     - 28.1, 15.7
   * - ``hclk`` skew at SS, FF (ps)
     - 13.3, 10.5
     - 13.1, 10.5
   * - SLVT share
     - 2.34%
     - 2.32%

Sign-off counts 680 added cells, because the 34 TIEHI cells connect to
nothing and are not in its netlist. They are in the DEF and the GDS.

The layers, from ``scripts/eco_layers.py`` on the two final DEFs::

   layer    nets changed  of nets  segments before    after
   M1                181    69099           188920   190065
   M2                220    70379           500876   503397
   M3                218    67193           280360   281527
   M4                100    19827           110515   110629
   M5                  1     8214            68710    68704
   M6                  0     4325            24899    24899
   M7                  0     2041             5012     5012
   M8                  0        2                4        4
   M9                  0        2                2        2
   cells: 714 added, 0 removed, 0 moved or resized, 67279 unchanged
   fill: 74891 before, 74680 after, 73544 unchanged

Besides the 170 tie nets, the router moved the wires of 50 neighbours, one
of them on M5. M6 to M9, the clock tree's cells and the supply pins did not
change.

Sign-off
--------

``signoff/cfar_spare.toml`` has the locked limits, release 1.2's patched
design and synthesis, and a ``[frozen]`` table against release 1.2's final
DEF whose ``except`` names ``spare_*``. Partial runs, one at a time::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  frozen       8 of 8 items passed
           note: netlist: frozen.except allows 680 changes
           note: clock_tree: frozen.except allows 68 changes
   PASS  crossings    7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 10 of 52702 compare points rest on 20000 random cycles
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   ERROR goals        7 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.38%, VSS 1.35%)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 93 of the die's 462 windows; --seed draws others
   N/A   antenna      the kit has no antenna rules
   PASS  faults       1 of 1 items passed

The ``clock_tree`` item counts the 68 spare flip-flops as changes, although
their clock pins are tied low, and the except list covers them. The spare
flip-flops need no entry in structure, crossings, constrained, equiv or rtl.
The two goals that failed are the bench's throughput and latency, which
that partial run did not measure. The run with the bench measured them
within their bounds (``bench_latency_cycles=39
bench_pixels_per_lane_cycle=1``). Every goal of the spare configuration
passed: setup 0.029732 ns, hold 0.005975 ns, power 133.73 mW, cell area
10,419 um², and no cell moved or removed. The gate-level runs of the bench
took the final netlist with its spare flip-flops and tie cells.

Own checks
----------

``make spare-checks`` on the final layout::

   SCAN SHIFT PASS: 8 chains return a 2348-bit pattern at 5.0 ns (seed 1)
   XCHECK PASS: control outputs known at all 1716 clock edges after reset (seed 1)
   VT SHARE PASS: SLVT is 2.32% of cells, within 25%
   FLOW CHECK PASS
   CLOSURE PATHS PASS
   CLOCK TREE PASS
   Floorplan check: all passed
   SPARE REACH PASS: every type within 30 um of every logic cell

The first run of the floorplan check failed::

   FAIL 17054 flip-flops on chains, 68 scan flip-flops on none

The scan shift counts flip-flops on no chain in the same way, and was
changed before its first run on the spare base. Both now count a flip-flop
named ``spare_*`` apart when a tie cell holds its scan enable low. With the
scan enable of ``spare_c00_sdfh_0`` cut from its tie net in a copy of the
final DEF, the scan shift failed as it should::

   scan flip-flops: 17055, on chains: 17054; spare flip-flops with scan enable tied low: 67
   SCAN SHIFT FAIL: 1 scan flip-flops are on no chain

The reset check ran on the netlist that the scan shift writes from the final
DEF, spare flip-flops and tie cells included. ``make spare-equiv`` proved the
final database equal to release 1.2's patched RTL with exit 0, and
``tools/README.rst`` keeps the verdict line.

The reach check fails on a copy of the final DEF without cluster c18. That
is the fault ``spare_cluster_missing`` of the spare configuration, which
sign-off's faults check ran ("the command exited with 2 and printed 'SPARE
REACH FAIL'"). By hand::

   FAIL type inv lies 30.8 um from _093514_, over 30.0 um
   ...
   SPARE REACH FAIL

Without c00 the worst type lies 46.4 um away. Without c22 the check still
passes, because c21, c23 and c31 cover its cells.

Review fixes
------------

The design review of release 1.3 (DR-47 and DR-51 to DR-54) found the
report's unit rows, the tie check and the chain checks too narrow, and
several figures of the plan off. ``flow/spares.tcl`` did not change, so the
layout did not either. The changes are:

- ``scripts/spare_report.py`` classes logic cells by cone. A unit's cone is
  its named registers and clock gates and the logic in their fan-in, up to
  the next register, macro or port, without following clock, scan-enable or
  scan-input pins.
- The report adds a capacity table for the block and each cone. It counts
  the spares of each type within 30 um of a cell, and gives the distance to
  the 1st, 2nd, 4th, 8th and 12th nearest spare and to the nearest spare in
  another cluster.
- The tie limit is checked on every TIEHI and TIELO cell, found by its
  master, on whatever net its output drives. Release 1.2's 89 tie cells are
  counted too.
- The scan shift's chain tracing and the floorplan check count a spare
  flip-flop apart only while its clock and scan enable are on a TIELO, its
  D and scan input on a tie cell, and its output open. ``make
  spare-floorplan`` runs the floorplan check on the spare base alone, for
  ``spare-checks`` and for a planted fault.
- Three planted faults join the spare configuration.

Commands, on four threads::

   make spare-layout spare-final spare-checks THREADS=4
   signoff run signoff/cfar_spare.toml --only frozen,structure,equiv,placement,routing,slack,electrical,power,faults -j 4 --out build/signoff-spare-r2

The report's change was enough for make to rerun the stage (17 s). It wrote
``4_eco.def`` byte for byte as before, and the final stage did not run again,
because the stage database's sum was unchanged. ``5_final.def``,
``5_final.gds`` and ``reports/spares.csv`` have the same SHA-256 as before
the fixes. ``spare-checks`` took 1 min 24 s with the stage::

   scan flip-flops: 17054, on chains: 17054; unused spare flip-flops: 68
   SCAN SHIFT PASS: 8 chains return a 2348-bit pattern at 5.0 ns (seed 1)
   XCHECK PASS: control outputs known at all 1716 clock edges after reset (seed 1)
   VT SHARE PASS: SLVT is 2.32% of cells, within 25%
   FLOW CHECK PASS
   CLOSURE PATHS PASS
   CLOCK TREE PASS
   PASS 0 plain flip-flops left unswapped, 17054 scan flip-flops and 68 unused spare flip-flops
   Floorplan check: all passed
   spare tie cells: 204 (34 TIEHI, 170 TIELO), loads from 0 to 8, 1190 pins in all
   released tie cells: 89 (3 TIEHI, 86 TIELO), loads from 1 to 4, 92 pins in all
   SPARE REACH PASS: every type within 30 um of every logic cell, every tie cell at most 8 loads

Part of the capacity table of ``build/spare/reports/spares_final.rpt``
(fewest and median count within 30 um, then the largest distance in um)::

   group     type   within 30     n=1    n=2    n=4    n=8   n=12  other cluster
   block     ao22     2    5    24.9   26.1   46.4   97.8  115.0           45.6
   block     sdfh     2    5    26.7   29.0   49.1   99.0  114.5           48.2
   block     tiehi    1    3    26.2   46.4   95.2  124.6  150.9           46.4
   u_regs    inv      3    6    22.8   23.1   36.3   45.3   53.6           36.3
   u_regs    ao22     2    4    23.0   23.9   37.1   52.5   70.4           36.2
   u_regs    sdfh     2    4    25.6   26.4   40.8   55.8   71.4           35.7
   u_config  ao22     2    4    22.7   24.2   36.9   51.4   70.8           35.5

The plan's section Capacity takes its table and the limits of a metal-only
change from here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - After
   * - unit rows, cells (``u_regs``, ``u_config``, ``u_output``)
     - 1,334, 2,399, 165 named cells
     - 4,290, 5,060, 400 cells in the cones
   * - farthest unit cell from any type (um)
     - 24.6, 23.8, 16.4
     - 25.6, 23.8, 16.4
   * - tie cells checked
     - 170 nets named ``spare_*``
     - 293 cells by master (204 spare, 89 released)
   * - spare flip-flops counted apart
     - 68 (scan enable tied low)
     - 68 (every input tied, output open)

Planted faults
~~~~~~~~~~~~~~

The design review's case for DR-52 is ``spare_c05_sdfh_0`` clocked from
``clknet_leaf_22_hclk`` and fed live data, with its scan enable still on
its tie net. ``tests/faults/spare_flop_live.tcl`` makes it in a copy of the
final database, and takes D from the data net of the first ``u_regs``
register on that leaf (``_063479_``). The chain tracing as it stood at
c9f30d5 still passed on that copy::

   scan flip-flops: 17054, on chains: 17054; spare flip-flops with scan enable tied low: 68

The new tracing and the floorplan check fail on it::

   scan flip-flops: 17055, on chains: 17054; unused spare flip-flops: 67
   SCAN SHIFT FAIL: 1 scan flip-flops are on no chain
   FAIL 17054 flip-flops on chains, 1 scan flip-flops on none
   Floorplan check: 1 failed

For DR-53, ``tests/faults/spare_tie_overload.py`` moves nine tied inputs of
cluster c05 onto the cluster's TIEHI through a new net ``version_one``, in
a copy of the final DEF. The report fails on it::

   spare tie cells: 204 (34 TIEHI, 170 TIELO), loads from 0 to 9, 1190 pins in all
   FAIL tie cell spare_c05_tiehi_0 (TIEHIx1_ASAP7_75t_L) drives 9 loads on net version_one, over 8
   SPARE REACH FAIL

Both are faults of the spare configuration (``spare_flop_off_chain``,
``spare_flop_off_chain_floorplan`` and ``spare_tie_overload``), with
``spare_cluster_missing`` from before. Sign-off planted each in a copy and
saw the command fail with its line, and pass on a clean copy.

Sign-off
~~~~~~~~

The partial run on the same layout::

   PASS  placement    4 of 4 items passed, 39 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  frozen       8 of 8 items passed, 131 s
           note: netlist: frozen.except allows 680 changes
           note: clock_tree: frozen.except allows 68 changes
   PASS  electrical   13 of 13 items passed, 253 s
   PASS  slack        42 of 42 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  routing      6 of 6 items passed, 459 s
   PASS  faults       4 of 4 items passed, 35 s
   figures: ... cell_area_um2=10419 ... power_mw=133.73 period_ns=0.7092 setup_slack_ns=0.029732 hold_slack_ns=0.005975
   SIGNOFF PARTIAL cfar_spare (not signed off): 9 passed

The figures are those of the first runs above.

Liberty figures
~~~~~~~~~~~~~~~

The plan's delays of a spare were looked up again with OpenSTA's delay
calculator, on a netlist of one cell of each kind, LVT, with a 20 ps input
slew and the load as a lumped capacitance. The wire's own RC is the Elmore
delay of the platform's signal wire (32.3 ohm/um, 0.173 fF/um) with 1.1 fF
of pins at its end. The netlist and script were scratch files and are not
in the project.

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
   * - x1 gates at SS, 11.5 fF (60 um), slower edge
     - 67 (``NOR2x1``) to 85 ps (``AO22x1``), slew at most 142 ps
   * - x1 gates at SS, 18.4 fF (100 um), slower edge
     - 100 (``NOR2x1``) to 120 ps (``AO22x1``), slew at most 222 ps;
       ``SDFHx1`` clock to output 155 ps
   * - x1 gates at SS, 5.8 fF (30 um)
     - 38.5 (``INVx1``) to 55.4 ps (``AO22x1``)
   * - wire RC, 60 and 100 um
     - 12 and 32 ps
   * - ``NOR2xp33`` at SS, 11.5 fF
     - 177 ps, slew 386 ps
   * - xp33 at SS, load at 320 ps of slew
     - 9.0 fF (``INVxp33``, 314 ps) to 9.5 fF (``NOR2xp33``, 320 ps)
   * - ``INVx1`` pair at FF, 1 fF, 10 and 20 ps input slew
     - 10.2 to 10.5 ps, and 11.4 to 12.4 ps
   * - leaf buffer at SS, 12 to 17 fF, 30 ps input slew
     - ``BUFx4`` 6.6 ps more, ``BUFx8`` 3.6 ps more

Not checked, or weaker than before
----------------------------------

- No whole sign-off was run, and coverage, mutants and record were not run
  on the spare configuration. ``make views`` was not run on the spare base,
  whose configuration has no ``[[rebuilt]]`` entry.
- The DRC deck ran on 93 of 462 windows, drawn by sign-off. Which spare
  clusters they covered was not established.
- No patch was laid onto the spares. The cost of a distant spare (67 to
  85 ps at SS over 60 um of wire, 100 to 120 ps over 100 um) is read from
  the Liberty tables with a lumped load, not timed on the layout.
- The capacity table counts spares around one cell at a time. A change
  spread over many registers was not bound spare by spare, and two patches
  near each other share the same spares.
- The rules of the plan for tapped inputs, ``clk`` patches and the clocking
  of a spare flip-flop are for the metal stage to apply and report. None of
  them runs on the spare base, which has no patch.
- The reach is measured between cell centres. A patch's pins can lie up to
  about 1 um farther.
- Several clusters spread wider than the 4.3 um that the grid leaves (up to
  6.7 um at c10). The reach still holds by 3.3 um, the narrowest margin being
  the flip-flops near ``output3329`` at the south edge.
- Sign-off's ``cells_added`` leaves out the 34 TIEHI cells, and the spare
  configuration sets no goal on it.
- The scan shift and floorplan checks exempt spare flip-flops only with
  every input tied and the output open. The bad inputs tried are an untied
  scan enable and a live clock and D (with the scan enable tied). A live
  scan input alone was not tried.
- The tie check runs on the DEF that it is given. The metal ECO's checks
  must run it on release 1.3's DEF for the limit to hold there.
- A spare flip-flop powers up in an unknown state and never changes. Its
  output is open, so nothing reads it until a patch gives it a clock.
