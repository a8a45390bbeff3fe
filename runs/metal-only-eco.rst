Release 1.3: the metal-only change
==================================

Release 1.3 adds the read-only VERSION register at 0x028, which reads
0x00000103. The change is metal-only on the spare base, release 1.2's final
layout with 34 clusters of spare cells: spare cells that the base already
holds take the patch, and only their nets are routed again. No cell is
added, removed, moved or resized, fill stays, and M8, M9, the supply pins
and the clock tree's wires do not change. The RTL change is
``eco/1.3/rtl.patch``, applied after release 1.2's patches by
``make metal-src``.

The figures come from the working build while the stage was written. The
spare base is the spare stage's output (``5_final.def`` sha256
5ce43c54857a365c), which the committed ``flow/spares.tcl`` reproduces byte
for byte. The 1.3 final DEF is sha256 2b9bd9f6fb2a4916. The whole sign-off
of the release and its figures are in ``runs/release-1.3.rst``.

Before and after
----------------

Timing and power are sign-off's, from partial runs of
``signoff/cfar_metal.toml`` (``--only slack,power`` on the spare base). Power
is at TT on the workload, an estimate. The read-data endpoints are the
flow's extraction, from the same script on both databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base
     - Release 1.3
   * - spares bound, of 714
     - 0
     - 8
   * - cells added, removed, moved, resized (goal 0 each)
     - -
     - 0, 0, 0, 0
   * - nets whose wiring changed (``nets_rerouted``)
     - -
     - 21
   * - setup at SS (ps), goal at least +21
     - +29.7
     - +29.7
   * - hold at SS, FF (ps), goal at least +3
     - +6.0, +6.4
     - +7.1, +6.3
   * - total power (mW), goal at most 134.2
     - 133.733
     - 133.733
   * - leakage (mW)
     - 1.892
     - 1.892
   * - router markers (route and ECO reports)
     - 0, 0
     - 0, 0
   * - ``read_data[0]`` setup at SS, hold at FF (ps)
     - +358.1, +36.5
     - +252.8, +64.2
   * - ``read_data[1]`` setup at SS, hold at FF (ps)
     - +360.1, +30.1
     - +244.6, +60.4
   * - ``read_data[8]`` setup at SS, hold at FF (ps)
     - +182.4, +82.5
     - +139.7, +82.2

The worst hold at SS is at ``scan_in[4]`` in both. Its input delay counts
from the mean clock arrival, which moved by 0.4 ps with the new wires'
coupling; no clock net was routed again.

The layers, from ``make metal-layers`` (``scripts/eco_layers.py`` on the
two final DEFs)::

   layer    nets changed  of nets  segments before    after
   M1                 21    69107           190065   190074
   M2                 21    70387           503397   503404
   M3                 21    67201           281527   281587
   M4                 21    19840           110629   110759
   M5                 18     8228            68704    68781
   M6                  6     4329            24899    24923
   M7                  3     2044             5012     5017
   M8                  0        2                4        4
   M9                  0        2                2        2
   cells: 0 added, 0 removed, 0 moved or resized, 67993 unchanged
   fill: 74680 before, 74680 after, 74680 unchanged

Wiring changed on M1 to M7, for exactly the 21 nets that the stage routed
again.

The patch
---------

The equivalence checker compares the spare base's netlist with the
synthesis of the release 1.3 RTL, registers paired by name and ``scan_en``
held low (``make metal-differences``). It names the data inputs of
``u_regs.read_data`` bits 0, 1 and 8, the bits that are set in 0x0103, and
gives one witness for each. Random simulation would not find these: a read
of word 0x00A with the strobe conditions comes up once in 2^18 patterns.

``scripts/metal_patch.py`` keeps the witness leaves whose flip alone ends
the difference, and simulates both netlists over every value of those, with
all other registers and ports at four random backgrounds::

   patch: version_select is the product of 18 literals, from 4 layout nets
   patch:   port:ahb_hready port:ahb_hresetn port:ahb_hsel !port:ahb_hsize[0] port:ahb_hsize[1]
            !port:ahb_hsize[2] port:ahb_htrans[1] !port:ahb_hwrite from 2 equal nets (true)
   patch:   !port:ahb_haddr[10] !port:ahb_haddr[11] !port:ahb_haddr[2] port:ahb_haddr[3]
            !port:ahb_haddr[8] !port:ahb_haddr[9] from 1 equal nets (true)
   patch:   !port:ahb_haddr[6] !port:ahb_haddr[7] from 1 equal nets (true)
   patch:   !port:ahb_haddr[4] port:ahb_haddr[5] from 2 equal nets (true)
   patch: 3 gates for the selects, 3 inputs changed: u_regs.read_data[0]$_SDFF_PP0_/D = 1,
          u_regs.read_data[1]$_SDFF_PP0_/D = 1, u_regs.read_data[8]$_SDFF_PP0_/D = 1

Each input takes the value 1 under the same select, and the old input is 0
there. We did not synthesize the patch with the spare types alone. The
select is one product term, which two NAND2 and one NOR2 build from four
layout nets (the read strobe, two partial address decodes and one pair of
address bits), and each bit needs one gate, ``D = old & 1 | select & value``.
That gate is an AO22 whose value pin (B2) is tied inside its own cluster, so
a later value is a change of that tie. A mapping by synthesis would have
folded the constant into the logic and lost that pin.

Binding
-------

``flow/metal_eco.tcl`` gives each gate of the patch a first place (the
registers' gates at their flip-flop and old driver, the select tree at the
mean of its pins) and takes the nearest free spare of its type. The spares
used, all in clusters c05 and c06 at the south edge below the register
file::

   spare              master   cluster  drives                load            um
   spare_c05_ao22_0   AO22x1   c05      version_read_data_0   read_data[0]   8.9
   spare_c05_ao22_1   AO22x1   c05      version_read_data_1   read_data[1]  12.3
   spare_c06_ao22_1   AO22x1   c06      version_read_data_8   read_data[8]  14.7
   spare_c05_nor2_2   NOR2x1   c05      version_select        c06 AO22      23.9
   spare_c05_nand2_1  NAND2x1  c05      version_select_2      NOR2           2.9
   spare_c05_nand2_2  NAND2x1  c05      version_select_1      NOR2           3.0
   spare_c05_inv_0    INVx1    c05      version_one_c05       c05 AO22s      1.9
   spare_c06_inv_0    INVx1    c06      version_one_c06       c06 AO22       2.8

The distance is from the spare to its farthest load, centre to centre. By
type: three AO22, two NAND2, one NOR2 and two INV. The longest new net is
``version_select`` (27.3 um routed), which reaches the AO22 of bit 8 in the
next cluster; the others are 1.8 to 14.8 um.

The first partial sign-off failed one goal::

   fail cells_added: 2 (at most 0)

Every TIEHI of the spare base is open, and sign-off counts a tie cell that
had no connection as an added cell once it drives a pin. The two were the
TIEHI cells of c05 and c06, which then fed the AO22s' keep and value pins;
the instance lists of the two netlists were the same. The stage now takes a
logic 1 from a free spare inverter of the cluster whose input is already on
a TIELO (``version_one_c05``, ``version_one_c06``), unless the cluster's
TIEHI drives a net already, and the goal passes. The inverters' inputs stay
on their TIELO, so no tie cell's load grows.

Taps and timing
---------------

The stage times the patch twice, on placement estimates after binding and
on extracted wires after routing, and stops if a changed register misses
+21 ps of setup or +3 ps of hold, or a tapped net misses those or the 320 ps
slew limit. After routing (``reports/metal_patch_timing.rpt``; setup at SS,
hold the worse of SS and FF, in ps)::

   tap                driver         master                 load   slew   setup   hold
   eco_net_055014_    eco_098041_    NOR2xp33_ASAP7_75t_L   4.53  168.0   457.0   82.5
   eco_net_051924_    eco_095256_    INVxp33_ASAP7_75t_L    4.21  156.0    83.6   89.8
   _024293_           _069366_       NOR2x2_ASAP7_75t_L    12.25   80.2   129.2   61.8
   net1442            rebuffer1442   BUFx3_ASAP7_75t_L     14.53   72.3   206.3   68.9
   eco_net_064449_    eco_106432_    AOI31xp33_ASAP7_75t_L  2.21  101.5   252.8   64.2
   eco_net_064414_    eco_106399_    AOI31xp33_ASAP7_75t_L  2.47  108.8   244.6   60.4
   eco_net_064403_    eco_106388_    AOI31xp33_ASAP7_75t_L  2.95  133.5   139.7  102.6

The load is the net's capacitance in fF at SS with the tap, the slew the
worst at any of its pins.
Two of the select's taps have fractional-drive drivers. The stage prefers a
full-drive driver within 30 um, and neither term has one, so they take 168
and 156 ps of slew, under the limit. No timing or hold repair was needed,
so none was run.

Routing
-------

The stage routes again the 21 nets whose pins changed: the four select
terms, the three old data nets, the six new nets, the two logic-1 nets and
the six TIELO nets that the bound spares left. The global router follows
the edits incrementally, on M2 to M7, so nothing is drawn on M8 or M9.

The first route moved a via stack of a clock leaf,
``clknet_leaf_0__018286_``, by one track (0.036 um on M2 to M4) beside
the AO22 of bit 8, to make room. The stage now holds every net that the
patch does not touch as a special net while the detailed router runs,
since the router takes special wiring as fixed. The route then changed
exactly the 21 nets, with 0 markers. Where holding everything leaves
markers, a second pass holds only the clock nets; that was not needed here.

The stage also checks that every cell keeps its name, master, place and
orientation, and stops otherwise::

   METAL: 714 spares in 34 clusters
   METAL: 8 spares bound: 3 for the selects, 3 for the registers, 2 as a logic 1
   METAL: 21 nets routed again
   METAL: 142673 cells, none added, removed, moved or resized

The final stage found no gap to fill (``Placed 0 filler instances``).

Sign-off and own checks
-----------------------

Partial sign-off of the 1.3 layout (``build/signoff-metal-c``)::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 7 of 52702 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   ERROR goals        7 of 10 items passed
   figures: wire_length_um=4.2082e+05 power_mw=133.73 period_ns=0.7092 setup_slack_ns=0.029732
     hold_slack_ns=0.00631

The goals of the release 1.3 configuration all pass (setup, hold, power and
the four cell counts). The three errors are the locked limits' bench
throughput, latency and die area, which only the bench and size checks
measure and which the partial run left out. A second partial run
(``build/signoff-metal-d``)::

   PASS  rebuilt      4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

Static IR drop is 1.38% on VDD and 1.35% on VSS (estimates), as on the
spare base.

``make metal-ci-signoff`` (lock, design, bench with the release 1.3 bench
patch)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed

``make ci`` on the working build, with the four release 1.3 steps added
(``metal-layout``, ``metal-ci-signoff``, ``metal-check-flow``,
``metal-equiv``), ended with "18 passed, 0 failed". On a fresh clone of
the release, with the spare steps and the wrap added, it gave "21 passed,
0 failed" (``runs/release-1.3.rst``).

``make metal-equiv`` proved the final netlist equal to the release 1.3 RTL
(exit 0, ``scan_en`` held low). The same job on the spare base ends
NOT-EQUIVALENT at ``ahb_hrdata[0]``.

``make metal-checks``::

   XCHECK PASS: control outputs known at all 1716 clock edges after reset (seed 1)   (RTL, synthesis)
   scan flip-flops: 17054, on chains: 17054; unused spare flip-flops: 68
   SCAN SHIFT PASS: 8 chains return a 2348-bit pattern at 5.0 ns (seed 1)
   VT SHARE PASS: SLVT is 2.32% of cells, within 25%
   PASS worst setup slack over the corners 24.91 ps
   PASS worst hold slack over the corners 7.71 ps
   FLOW CHECK PASS
   CLOSURE PATHS PASS
   CLOCK TREE PASS
   LANES CHECK PASS
   Floorplan check: all passed

The chains are release 1.2's: eight chains of 2,245, 2,245, 2,245, 2,245,
2,316, 2,245, 2,243 and 1,270 flip-flops. The spare report on the 1.3 DEF
also passes (every tie cell at most 8 loads; 1,172 tie pins, 18 fewer than
on the spare base).

``make metal-views`` passed its abstract, Liberty and drop-in checks, with
the same two drop-in notes as release 1.2 (the via at ``m_axis_tdata[5]``,
0.079 and 0.084 um from the notch). ``make metal-update-views`` copied the
views into ``views/``. They differ from release 1.2's by the spare base: the
abstract's M1 obstructions and the Liberty area (21,349.8 to 21,426.6 um²)
and arcs.

The next value
--------------

Both ways of changing the value were tried on copies of the 1.3 layout,
outside the project:

- 1 to 0: the value pin of bit 8's AO22 moved from ``version_one_c06`` to a
  TIELO net of c06, and the two nets were routed again with every other net
  held. Wiring changed for those two nets on M1 to M5 only, with 0 router
  markers, and equivalence proved the result equal to the RTL with
  VERSION = 0x00000003.
- 0 to 1: the RTL with VERSION = 0x00000113, through the difference step
  and the layout stage, with the 1.3 layout as the start. The checker named
  bit 4 alone; the patch found ``version_select`` in the layout as one
  term, bound one more AO22 (``spare_c06_ao22_0``) on ``version_one_c06``,
  and routed 5 nets. With every other net held the router left one short
  beside that AO22, and the second pass, with the clock nets alone held,
  routed clean and moved one signal neighbour. Setup on bit 4 was +133.2 ps
  at SS, and equivalence proved it equal to that RTL.

For a bit that goes from 1 to 0 the stage would stack a second AO22 and an
inverter on the first, so that case is a short edit of the database.

Not checked, or weak
--------------------

- The whole sign-off ran later on the working build and at release
  (``runs/release-1.3.rst``); the partial runs above came first.
- The patch script handles a change in which each changed register input
  takes a constant under one product term of ports and registers. Anything
  else stops it with a message, and the equivalence proof at the end is the
  only check that nothing else changed.
- The witness leaves are the checker's. A select leaf missing from the
  witness would stop the script, since the difference then depends on the
  random backgrounds. The polarity of a register leaf is not exercised
  here, because the select reads ports only.
- When the patch misses its timing, the stage stops; it does not try
  another spare.
- The plan's spare table first gave the TIEHI as the patch's constant one.
  Used so, it fails the ``cells_added`` goal, so the stage leaves it open,
  and the plan now says so.
