One-lane derivative: first synthesis, placement, route and sign-off
=====================================================================

The first full pass of ``cfar_x1`` (the plan, section One-lane derivative),
from the first synthesis of its patch series to its first whole sign-off run.
Every run used 8 threads of the router. The layout figures below are those of
commit 2ca9edc and later (RTL patch sha256 918aa266...), whose final DEF
(sha256 8d845d0b...) two separate builds made byte for byte.

First synthesis and sizing
--------------------------

The first synthesis of the one-lane RTL (an earlier state of the patch,
sha256 57e12d64..., before it was committed) gave::

   37,847 cells, 12,224 registers, 9.8% SLVT, estimated miss 73 ps (the stall copy to s_axis_tready)

against the plan's 36,000 (5.1% more; the plan's unit split had foreseen
about 39,000). The committed patch synthesizes to 37,839 cells.

The outline was sized once from that netlist, at 62% utilization with the
cells after the scan swap and the macros over the core area:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after the scan swap
     - 6,497 um²
   * - ten macros
     - 11,236 um²
   * - core at 62%
     - 28,602 um² needed; 168.966 x 169.290 um (3,129 sites by 627 rows, 28,604 um²)
   * - die
     - 173.286 x 173.610 um (2.16 um margin, eight rows)

It is fixed in the derivative's flow settings from here on.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - clk WNS at SS, placed
     - What it showed
   * - first floorplan
     - -126.4 ps
     - line-buffer read path: ``read_macro_q[2]`` to a stream register, 5 cells and 4 buffers
   * - second floorplan (rows cut back above the line buffer, spares placed)
     - -235.7 ps
     - SRAM read data to a stream register: AOI22 to NAND3 wire 196 um, NAND3 to register 147 um
   * - read path in a region band (commit 2ca9edc)
     - +8.1 ps, TNS 0
     - within 5% of the 709.2 ps period

The rectangle has rows east of the line buffer where the release had its
notch. The placer pulled the read multiplexer of macros 4 and 5 into that
corner, and the last OR stage of every macro followed it, so read data ran
out to about (128, 168) um and back to the stream registers in the hub: 340
of the 1,236 read-path cells sat there. Release 1.3's placement has the same
path at +159.8 ps. The fix is in the floorplan: the read path (896 gates and
710 registers, traced forward from the SRAM read pins to the first
registers) goes into a region band 3.78 um deep along the line buffer's
lower edge, sized to its area at the placement density. A first band over
the whole hub starved the column logic (-228 ps).

One stage less
~~~~~~~~~~~~~~

The plan budgets one stage less than the released count, by taking the
threshold lane's operand stage out. A patch without it (90 fewer flip-flops,
the reciprocal copy loading with the window register's load beat) passed all
12 bench runs at latency 39. At placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - window sums to digit products
     - window-sum loop
     - clk WNS placed
     - after the tree / final
   * - stage kept (committed)
     - (no such path)
     - +61.7 ps
     - +8.1 ps
     - +23.4 / +23.8 ps
   * - stage removed
     - +45.6 ps
     - +62.7 ps
     - -196.1 ps
     - +20.6 / +22.9 ps
   * - stage removed, old-sum selects formed a stage early
     - (not measured)
     - (not measured)
     - -77.2 ps
     - +7.4 / +25.6 ps

The paths that the removal touches kept their slack, but both placements
missed the placed-timing aim elsewhere, in the column unit: the old-sum
select by column parity fanned out to 114 multiplexer bits through a buffer
chain (-196.1 ps), and with one select pair for each sum formed a stage
early the worst path became the background S2 adder, where an INVxp33 drove
a long wire (147 ps). The committed RTL met the aim, so the stage stays at
this freeze and the right-edge latency is 40 cycles, the specification's
bound. Both trial patches are kept outside the repository.

First route and final
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS (flow extraction): tree, route, ECO, final
     - +23.4, +15.9, +24.0, +23.8 ps
   * - hold at FF, final
     - +8.1 ps
   * - global-route overflow
     - 4 edges over the adjusted capacity, all with free tracks
   * - router violations, route and ECO
     - 0 and 0
   * - hold buffers
     - 1,181 (1,063 at the tree)
   * - final logic cells (spares included, taps and fill not)
     - 42,546, 7,033 um²
   * - utilization: floorplan, placed, final
     - 62.0%, 63.4%, 64.2%
   * - spares
     - 29 clusters of 21 cells (609), each TIEHI on a NAND2 of its cluster; reach at most 28.6 um
   * - scan chains
     - 8 x 1,528 flip-flops; chain 7 holds 258 ``clk`` flip-flops and then the 1,270 ``hclk`` ones
   * - clk insertion at SS, spread
     - 271.2 to 300.8 ps (mean 282.5), 29.7 ps
   * - hclk insertion at SS, spread
     - 173.5 to 205.1 ps (mean 188.1), 31.6 ps
   * - SRAM clock lead at SS (FF)
     - 34.7 to 41.0 ps (12.2 to 18.2 ps) over the ten macros
   * - synthesis to GDS
     - about 65 s

Chain 7 crosses from ``clk`` to ``hclk``. With one set of chains a clock
domain the ``hclk`` chain (1,270) and seven ``clk`` chains (about 1,564)
stay 23% apart, so the eighth chain takes the ``clk`` flip-flops left over
ahead of the ``hclk`` ones. The link runs from the later tree to the earlier
one; the shift-mode constraints time it (the ``clk`` to ``hclk`` hold
exception leaves out the scan inputs of the ``hclk`` registers), and it holds
by +41.7 ps at FF and +102.8 ps at SS in shift mode.

First whole sign-off
--------------------

``signoff run signoff/cfar_x1.toml`` at commit 7d30642, 9 min 19 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed       (lines 99.29%, branches 98.99%)
   PASS  mutants      2 of 2 items passed       (30 of 30, control 20 of 20)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed       (VDD 1.29%, VSS 1.44%)
   PASS  drc          3 of 3 items passed
   PASS  faults       27 of 27 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cfar_x1: run once with --record, and commit it
   figures: bench_latency_cycles=40 bench_pixels_per_lane_cycle=1.0003 synth_cells=37829
            die_area_um2=30084 core_area_um2=28604 cell_area_um2=7033.4 power_mw=101.89
            setup_slack_ns=0.032297 hold_slack_ns=0.007189
   SIGNOFF FAIL cfar_x1 (not signed off): 29 passed; failed: record;
            not applicable: frozen, antenna, rebuilt, levels

Every check that judges the design passed on the first whole run. The one
error is the record of a new level: its figures were then written with
``--record`` (``--only`` on the checks that give them, commit 33a9836), so
the next whole run compares against them. signoff/pending holds no row for
``cfar_x1``.
