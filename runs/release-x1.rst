Release x1-v1.0 of the one-lane derivative
==========================================

``cfar_x1`` is release 1.3's detector at one lane, a rectangular macro of
173.286 x 173.610 um with ten SRAMs, built from release 1.3's sources and the
patch series in ``x1/``. Its RTL has been frozen since commit 33a9836. This
release adds the outline goal to its limits, settles the open items of its
first pass at their cause, and adds its hand-off views. Releases 1.0 to 1.3
stay as they are.

The release commit is 13a0d96. Its figures come from the
clean-checkout run at the end of this record unless a line names another run.

To build release x1-v1.0, check out 13a0d96 in a fresh clone, point ``build/``
at an empty folder and run ``make signoff THREADS=8``, which builds and
signs off every level that the commit holds. ``make x1-final x1-views`` at that
commit builds the release's own layout alone. The release is named by
its commit, since a clone holds the branch alone.

Limits and bench
----------------

The derivative's limits gained the outline goal, ``die_area_um2`` at most
30,100 um², from the die fixed at the freeze. The die is 30,084 um², and
sign-off's ``goals`` check passes.

The bench now takes a configuration write's number when its fork is reached.
The same hunk left ``x1/bench.patch``, which no longer applied, and the
patched one-lane bench is the same file as before (sha256 dc036585...).

``make sim-released`` then ran every bench run of the released levels in the
project's own four-state simulator on the released RTL with the new bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - ``workload``, ``guards``, ``extremes``, ``gaps``, ``framing``,
       ``errors``, ``sweep``, ``registers``
     - pass
     - pass
     - pass
   * - ``saturated``
     - not a run
     - pass
     - pass
   * - ``version``
     - not a run
     - not a run
     - pass
   * - ``resets``
     - fails, expected
     - fails, expected
     - fails, expected

The summary reads ``SIM RELEASED PASS: 30 runs, 27 passed, 3 failed as
expected``. ``guards``, ``extremes`` and ``framing``, which failed on the
fork race, now pass on every release. ``resets`` fails only on the released
assertions ``one_access_a_macro`` and ``edge_slots_empty``, at every ``clk``
edge before ``rst_n`` first falls (75.8 ns on releases 1.1 and 1.2, 152.4 ns
on 1.3), and its bench ends with BENCH PASS. The released RTL stays frozen,
so those three runs are listed as expected failures with their reason. The
summary fails on a missing verdict, an unlisted failure or a listed run that
passes, and was seen to fail on the old bench (``SIM RELEASED FAIL: 30 runs,
18 passed``) and on damaged logs. The derivative's 12 runs pass there too.
CI and ``make signoff`` now run the target.

Closure at the fixed outline
----------------------------

hclk spread
~~~~~~~~~~~

The tree builder hung leaves below 48 of the 64 table-word gates on
``hclk``, a level deeper than the rest of the tree, and did not feed those
gates earlier as it does in ``cfar``. The derivative's clock stage now lets
each gate whose group fits one cluster drive its registers itself, and the
``hclk`` flip-flops lie within 19.9 ps at SS (31.6 before). The widest
words see 56 ps of clock slew at SS, over the leaves' 50 ps aim, and
sign-off's clock check reads at most 40.1 ps at TT against its 60 ps limit.
The run record "One-lane derivative: hclk word gates, SRAM clock lead and
hold buffers" has the per-leaf arrivals and the trials that were dropped.

SRAM clock lead and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final layout the SRAM clock pins lead their registers by 36.8 to
43.7 ps at SS and 14.1 to 19.3 ps at FF. The lead is built of cells and
shrinks with them. The worst hold slack at the SRAM inputs at FF is 9.1 ps
on the flow's extraction (``wd_in`` of a column macro). Sign-off reads
+6.6 ps at the worst pin of the layout. The address, write-enable and
chip-enable pins keep 9.6 to 89.9 ps with no hold buffer in front of them,
and the write data has 9 of the 882 hold buffers.

Of the first pass's 1,181 hold buffers, 1,071 came from the clock stage, and
976 sat in front of ends that met hold without them, because the clock
stage used the form of repair that also pads ends above its margin. 136
served ends that failed only by the 8 ps hold uncertainty and 69 ends that
failed by more, mostly input-stream and ``scan_in`` paths. Neither the lead
nor the uncertainty accounts for most of them. The derivative's clock stage
now buffers only the ends under the margin, as the route and repair stages
do, and the layout holds 882. Taps chosen on the FF arrivals were tried and
dropped (setup +16.8 ps on the flow's extraction, 1,171 buffers).

Placement density
~~~~~~~~~~~~~~~~~

``make x1-density`` maps cell area by unit over 10 um bins. Cells fill 50.6%
of the free sites. The sparse area between the column macros and the east
strip (x 100 to 115 um, y 45 to 70 um, bins at 2 to 25%) is the placer's
headroom at its 0.70 density target, since nothing there pulls cells. It is
not the read-path band (3.8 um deep, 80% full), a spare cluster, a blockage
or a macro halo. The lane runs from the hub along the south edge through the
range unit, then climbs the east strip to the compare and back to the output
stage beside its pins, and the AHB-Lite slave and configuration sit in the
middle of the east strip, pulled by the 1,024-bit table path. A placement at
a target of 0.55 filled the area and gained no timing (+18.5 ps against
+15.9 ps after routing), so the floorplan is kept and the plan now says
where the units were placed.

Closure evidence at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make x1-closure`` times the stall and broadcast paths on the final layout
at SS with extracted parasitics, 5% OCV (10% on the SRAMs) and 21.3 ps of
setup uncertainty. Each row now reads its capture time back from the timer
and fails unless the path is captured one ``clk`` period later, so an
exception that reached it would fail the row (seen with a two-cycle path on
the staged reciprocal). Worst setup slack a row (ps):

.. list-table::
   :header-rows: 1

   * - Source
     - Clock-gate enables
     - SRAM enables
     - Registers
   * - ``stall_copy_front``
     - 182.8
     - 304.8
     - 143.2
   * - ``stall_copy_middle``
     - 242.5
     - 317.2
     - 407.6
   * - ``stall_copy_lanes``
     - 263.8
     - none
     - 280.6
   * - ``stall_copy_local``
     - 219.6
     - none
     - 32.2 (``u_config.stalls[31]``)
   * - staged reciprocal, floor, guard
     - -
     - -
     - 489.3, 475.5, 467.4
   * - active table to the lane's table read
     - -
     - -
     - 255.9
   * - staged table to active table
     - -
     - -
     - 484.3

The sustained backpressured workload (sign-off's bench, run ``workload``)
checked 12,288 output beats bit-exact against the model with 0 errors, with
831 stalled cycles read from the ports, and measured 19,454 pixels in 19,448
cycles without a stall (``pixels_per_lane_cycle`` 1.0003) and a latency of
40 cycles. While backpressure is on, the bench lowers ``m_axis_tready`` in
about 24.6% of cycles, a figure read from the bench and not measured.

Before and after
~~~~~~~~~~~~~~~~

The first column is the clean-checkout run at the freeze (b7f4c7e), the
second this release's. Clock figures are by ``make x1-clock-tree``, late
arrivals at SS and early ones at FF with derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze
     - Release
   * - setup at SS, hold at FF, sign-off (ps)
     - +32.3, +7.2
     - +30.5, +6.6
   * - ``hclk`` flip-flops at SS, spread (ps)
     - 172.8 to 204.4, 31.6
     - 168.4 to 188.3, 19.9
   * - ``clk`` flip-flops at SS, spread (ps)
     - 271.6 to 301.1, 29.5
     - 267.7 to 298.6, 30.9
   * - spread at FF, ``clk`` and ``hclk`` (ps)
     - 18.7, 14.9
     - 18.1, 12.7
   * - SRAM lead at SS, FF on the final layout (ps)
     - 35.1 to 42.6, 13.2 to 18.5
     - 36.8 to 43.7, 14.1 to 19.3
   * - hold buffers
     - 1,181
     - 882
   * - ``hclk`` buffers
     - 170
     - 38
   * - cell area, sign-off (um²)
     - 7,033.4
     - 7,000.0
   * - utilization, sign-off
     - not recorded
     - 64.0%
   * - power at TT on the workload, estimate (mW)
     - 101.89
     - 101.84
   * - static IR drop, estimate
     - 1.44%
     - 1.43%
   * - routed wire (um)
     - 316,478
     - 316,577

Hand-off views
--------------

``make x1-views`` writes the LEF, the Liberty at SS, TT and FF, the netlist,
the SPEF and the SDC of ``cfar_x1`` from its final layout, one corner a
session, through the release's views stage. The GDS is the final layout's.
The LEF and Liberty are committed in ``views/``, and sign-off's ``rebuilt``
check compares them with each build. Three checks run on every call:

- The abstract check reads the die, pin edges and layers and the east
  edge's clearances from the settings. It found a 173.286 x 173.61 um
  abstract, 36 ``s_axis`` pins on the west edge and 68 ``m_axis`` pins on
  the east edge on M4, 107 pins on the south edge on M5, obstructions on M1
  to M7 that keep the east-edge clearances (except between the output pins
  on M4), and ``VDD`` and ``VSS`` on M9.
- The Liberty check holds the derated clock-to-output arcs to the block's
  own arrivals (102 budgeted arcs within 0.24% at every corner) and the port
  budgets to the Liberty margin: worst setup margin 28.0 ps at SS on the
  ``s_axis`` inputs, worst hold margin 8.4 ps at FF on the ``ahb`` inputs.
- The library check holds the macro, FOREIGN, Liberty library and cell names
  apart from release 1.3's views, and requires matching bus types and
  defines, one technology LEF's layers and units, and one operating point a
  corner, so ``cfar`` and ``cfar_x1`` can sit in one library.

Each check was seen to fail on a damaged copy (an M5 shape at the east edge,
a pin moved to M5, FF arcs without derate, a LEF macro or Liberty library
renamed ``cfar``, a bus type one bit narrower), and six of these stand as
planted faults in the derivative's sign-off (35 of 35 caught). SRAM-based
figures in the views rest on typical-only SRAM Liberty and are estimates.
Release 1.3's views rebuilt byte for byte. The record "Hand-off views of
cfar_x1" has the details.

Clean-checkout run
------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
13a0d96 with an empty build folder took 76 min 19 s. It rebuilt every
released layout and the derivative from the committed files, with the views,
and signed each one off:

.. code-block:: text

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_metal: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_x1: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed on the five layouts (reset check on RTL and netlist,
scan shift, SLVT share, flow check, closure paths, clock tree, lane count,
floorplan and scan, spare reach and ties, stall mark, the SATURATED wrap, the
views' abstract, Liberty, drop-in and library checks, and ``SIM RELEASED
PASS: 30 runs, 27 passed, 3 failed as expected``). ``record`` is not
applicable in a run with ``--record``, and the figures it wrote were
committed (d0a8651). Final DEFs (sha256, first twelve digits):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF
     - Same as
   * - release 1.1 (``build/cfar``)
     - 08461981cc12
     - every release run since 1.1
   * - release 1.2 (``build/eco``)
     - 967fdb4cb182
     - the release 1.3 run
   * - spare base (``build/spare``)
     - 5ce43c54857a
     - the release 1.3 run
   * - release 1.3 (``build/metal``)
     - 2b9bd9f6fb2a
     - the release 1.3 run
   * - ``cfar_x1`` (``build/x1``)
     - fbb2744b32c1
     - the working build of f37bf3c

``cfar_x1``'s part of the run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       35 of 35 items passed
   figures: bench_latency_cycles=40 bench_pixels_per_lane_cycle=1.0003 synth_cells=37829
            die_area_um2=30084 core_area_um2=28604 cell_area_um2=7000 wire_length_um=3.1658e+05
            power_mw=101.84 setup_slack_ns=0.030525 hold_slack_ns=0.006646

Sign-off also read setup +174.9 ps at FF and hold +16.4 ps at SS, a
utilization of 64.0%, 42,195 placed cells, 1.29% and 1.43% of static IR
drop on VDD and VSS, 7.23 mW in the clock network, 28.5 ps of clock skew,
40.1 ps of worst clock slew at TT and 11.0 ps of port skew, with 0 router
and 0 DRC violations. Coverage is 99.29% of lines and 98.99% of branches,
and every mutant was killed.

A first clean-checkout run, of commit e0ca0f4, stopped in release 1.1's
``faults`` check: its 18 copies of the project filled the disk ("No space
left on device"), so 15 planted faults could not run and the check failed,
while the other 29 checks of ``cfar`` passed. Old run folders were removed
(103 GB free) and the run was made again on the next commit, which changes
documents only.

CI
--

``env HOME=$(mktemp -d) bash .ci/run`` on a fresh clone of d0a8651 (the
release commit and its sign-off record) ended with "29 passed, 0 failed" in
13 min 4 s, within the 30-minute aim. The new step ``sim-released`` read
``SIM RELEASED PASS: 30 runs, 27 passed, 3 failed as expected``.

Not checked, and weaknesses
---------------------------

- The ``clk`` flip-flops lie 30.9 ps apart at SS, 0.9 ps over the tree's
  30 ps aim, and the widest ``hclk`` words see 56 ps of clock slew at SS,
  over the leaves' 50 ps aim. Sign-off's clock checks pass.
- Latency stays at 40 cycles, the bound.
- The stall-mark check runs only in the project's simulator, whose random
  backpressure gives 778 stalled cycles in the workload against sign-off's
  831.
- Nothing times a top from the derivative's netlist, SPEF and SDC. The
  library check does not compare ``lu_table_template`` names, which each
  Liberty keeps to itself.
- A metal-only change that takes a connected TIEHI is untried.
- Random two-state start states before the first reset are not covered by
  the derivative's form of the assertions.
