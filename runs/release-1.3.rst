Release 1.3
===========

Release 1.3 adds the read-only VERSION register at 0x028, which reads
0x00000103: bits 15:8 the major release, bits 7:0 the minor. It was made in
two steps on release 1.2's final layout (commit f873cee), which stays as it
is, as do releases 1.1 and 1.2 with their sources and builds:

- The spare base (``make spare-layout spare-final``, ``flow/spares.tcl``)
  puts 34 clusters of spare cells into release 1.2's fill and routes only
  their tie nets. It changes no function and moves no cell. Its sign-off
  configuration is ``signoff/cfar_spare.toml``; the step's own record is
  ``runs/spare-base.rst``.
- The metal-only change (``make metal-layout metal-final``,
  ``flow/metal_eco.tcl``) binds the VERSION patch (``eco/1.3``) to eight of
  those spares and routes again only the nets whose pins changed. No cell is
  added, removed, moved or resized, and fill, M8, M9 and the supply pins
  stay. Its sign-off configuration is ``signoff/cfar_metal.toml``; the
  step's own record is ``runs/metal-only-eco.rst``.

The figures below come from the release run at the end, from a fresh clone
of da01b24 (release 1.3) with an empty build folder, by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 52 minutes, unless a line says otherwise.

To build release 1.3, check out da01b24 in a fresh clone, point ``build/``
at an empty folder and run ``make signoff THREADS=8``, which builds and
signs off every level that the commit holds. ``make metal-final`` at that
commit builds the release's own layout alone. The release is named by
its commit, since a clone holds the branch alone.

Before and after
----------------

Power is at TT on the workload run, grouped by ``scripts/power_groups.py``
from sign-off's per-instance power; the SRAM group includes the
specification's 36 mW stand-in, and every power figure is an estimate. Cell
and net counts are sign-off's ``frozen`` figures, each against the column
before it. Distances are Manhattan, from the centre of each of the 65,005
logic cells to the nearest free spare of the type (``scripts/spare_report.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Spare base
     - Release 1.3
   * - spares: INV, NAND2, NOR2, AO22, XNOR2, SDFH, TIEHI, TIELO (all LVT)
     - -
     - 102, 102, 102, 68, 68, 68, 34, 170 (714)
     - used by VERSION: 2 INV, 2 NAND2, 1 NOR2, 3 AO22
   * - clusters
     - -
     - 34, each with every type
     - 34; c05 has no free AO22 left
   * - largest distance to a free spare, by the types above (um)
     - -
     - 25.3, 25.0, 24.4, 24.9, 25.5, 26.7, 26.2, 24.9
     - 25.3, 25.0, 24.4, 36.2, 25.5, 26.7, 26.2, 24.9
   * - spare area (um²), at most 1.5% of 10,342 (155)
     - -
     - 76.84 (0.74%)
     - 76.84
   * - spare leakage at TT, inputs low (nW, Liberty)
     - -
     - 595.5
     - 590.5 for the free ones
   * - cells in the layout (taps and fill aside)
     - 65,005
     - 65,719
     - 65,719
   * - cells added, removed, moved, resized
     - 835, 340, 0, 0 (against 1.1)
     - 680, 0, 0, 0 (714 placed; the 34 TIEHI have no connection and are not counted)
     - 0, 0, 0, 0 (goal 0 each)
   * - nets whose wiring changed (``nets_rerouted``)
     - 2,081 (against 1.1)
     - 220 (170 tie nets and 50 neighbours)
     - 21
   * - nets with changed wiring on M1, M2, M3, M4, M5, M6, M7
       (``scripts/eco_layers.py``)
     - -
     - 181, 220, 218, 100, 1, 0, 0
     - 21, 21, 21, 21, 18, 6, 3
   * - wiring changed on M8, M9, and the supply pins
     - no
     - no
     - no (sign-off ``frozen``, ``layers``)
   * - fill cells
     - 74,891
     - 74,680
     - 74,680, unchanged
   * - cell area (um²), goal at most 10,500 for the spare base
     - 10,342
     - 10,419
     - 10,419
   * - setup at SS (ps), goal at least +21
     - +29.8
     - +29.7
     - +29.7
   * - hold at SS, FF (ps), goal at least +3
     - +5.9, +6.4
     - +6.0, +6.3
     - +7.1, +6.3
   * - power (mW), goal at most 134.2
     - 133.73
     - 133.73
     - 133.73
   * - clock network, registers, logic, SRAM (mW)
     - 10.01, 24.73, 7.14, 91.86
     - 10.01, 24.73, 7.14, 91.86
     - 10.01, 24.73, 7.14, 91.86
   * - leakage (mW)
     - 1.892
     - 1.893
     - 1.893
   * - router markers at the end of the stage
     - 0
     - 0
     - 0
   * - sign-off DRC and LVS
     - pass
     - pass
     - pass
   * - static IR drop, worst rail (estimate)
     - 1.38%
     - 1.38%
     - 1.38%
   * - scan chains
     - 8, longest 2,316
     - same; 68 spare flip-flops on none
     - same
   * - clock trees
     - see the integration notes
     - unchanged
     - unchanged (``clock_tree`` kept)

The registers group includes the 68 spare flip-flops from the spare base
on, and the logic group the spare gates; they never switch. The spare base
moves setup and hold by well under a picosecond where its tie wires pass
beside released nets.

Report lines behind each step
-----------------------------

The spare stage (``build/spare/logs/spare_layout.log``)::

   SPARE: 67279 cells in release 1.2's layout without fill
   SPARE: 313 M5 strap pieces kept clear
   SPARE: 34 clusters
   SPARE: 714 spare cells placed
   SPARE: 170 tie nets, at most 8 loads each
   SPARE: 714 cells added, 0 removed, 0 moved or changed

The reach and tie check on the spare base's final DEF
(``make spare-reach``)::

   SPARE REACH PASS: every type within 30 um of every logic cell, every tie cell at most 8 loads

The metal-only change (``build/metal/logs/metal_layout.log``); the
equivalence checker first named the data inputs of ``read_data`` bits 0, 1
and 8 as the only differences::

   patch: version_select is the product of 18 literals, from 4 layout nets
   patch: 3 gates for the selects, 3 inputs changed: u_regs.read_data[0]$_SDFF_PP0_/D = 1,
          u_regs.read_data[1]$_SDFF_PP0_/D = 1, u_regs.read_data[8]$_SDFF_PP0_/D = 1
   METAL: 8 spares bound: 3 for the selects, 3 for the registers, 2 as a logic 1
   METAL: 21 nets routed again
   METAL: 142673 cells, none added, removed, moved or resized

The layers that it changed (``make metal-layers``)::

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

Sign-off, each configuration with its own limits, goals and faults::

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_metal: 31 passed; not applicable: antenna, levels, record

In the release 1.3 run: ``frozen`` 11 of 11 (ports, pins, pin order,
outline, placement, base layers with fill, clock tree, and M8, V7, M9, V8
held to the spare base), ``goals`` 10 of 10, ``faults`` 4 of 4
(``version_value``, ``version_alias``, ``saturated_no_wrap``,
``metal_tie_overload``), ``bench`` 15 of 15 (11 runs), coverage 99.30% of
lines and 99.31% of branches, mutants 29 of 30 and 19 of 20, ``equiv`` and
``rtl`` against the patched RTL. The spare base's run passed ``frozen`` 8
of 8 with ``spare_*`` excepted, and ``faults`` 4 of 4
(``spare_cluster_missing``, ``spare_flop_off_chain``,
``spare_flop_off_chain_floorplan``, ``spare_tie_overload``).

The project's own checks on the two new layouts, all passed::

   SCAN SHIFT PASS: 8 chains return a 2348-bit pattern at 5.0 ns (seed 1)      (each layout)
   PASS 0 plain flip-flops left unswapped, 17054 scan flip-flops and 68 unused spare flip-flops
   XCHECK PASS: control outputs known at all 1716 clock edges after reset (seed 1)
   VT SHARE PASS: SLVT is 2.32% of cells, within 25%
   FLOW CHECK PASS, CLOSURE PATHS PASS, CLOCK TREE PASS, Floorplan check: all passed
   SPARE TIES PASS: every tie cell at most 8 loads; reach of the free spares reported above, not judged
   WRAP PASS: preload fffffffe, 40 snapshots, first after the wrap 000001bf

``make views`` (in ``make signoff``) passed the abstract, Liberty and
drop-in checks on all three releases' views, and sign-off's ``rebuilt``
check found release 1.3's committed views equal to the new build.

CI (``.ci/run`` with an empty HOME, ``make ci``) on a fresh clone of
da01b24 ended with "21 passed, 0 failed" in 8 min 40 s. It took the spare
base and release 1.3 through detailed routing (the spare base with fill),
and proved the routed 1.3 netlist equal to the patched RTL::

   Verdict: EQUIVALENT (exit 0)

The final DEFs of the spare base (sha256 5ce43c54857a365c) and of release
1.3 (2b9bd9f6fb2a4916) are the same byte for byte as the working build's,
and release 1.1's (08461981cc12d2a3) as every release run's since 1.1.

What failed or went unchecked
-----------------------------

- The reach of the spare base holds over every logic cell (26.7 um at
  most). After release 1.3 used both AO22 of c05, the nearest free AO22 lies
  36.2 um from ``u_regs.pixels[29]``; ``make metal-ties`` reports this and
  does not judge it, since the 30 um rule belongs to the spare base.
- Sign-off's ``frozen`` check counts 680 added cells for the spare base's
  714: the 34 TIEHI cells have no connection there and are not counted. A
  metal-only change that connects one is then counted as adding it (the
  first partial sign-off of release 1.3 failed ``cells_added: 2 (at most
  0)``), so the patch takes its logic one from a spare inverter on a TIELO,
  and the TIEHI cells stay unused.
- The patch script handles a register input that takes a constant under
  one product term. A VERSION bit that goes from 1 to 0 is a hand edit of
  the ties; both ways of a value change were tried on copies of the 1.3
  layout and proved equal to their RTL, outside the release.
- No spare flip-flop is used, so the rule for clocking one (DR-51) rests on
  the review's what-if on the spare base.
- The wrap of SATURATED at 2^32 runs in the project's preloaded copy of the
  bench (``make saturated-wrap``: the counter wraps from 0xFFFFFFFE and the
  first snapshot reads 0x000001BF), not in sign-off's bench, which may not
  reach inside the design. Planted fault ``saturated_no_wrap`` (a counter
  that stops at 0xFFFFFFFF) fails it.
- The mutant draw put no mutant in the VERSION decode; the planted faults
  ``version_value`` and ``version_alias`` cover it. The two survivors are
  release 1.1's, argued in ``runs/mutants.rst``.
- With both resets together, VERSION is not read in the first cycle after
  ``rst_n`` rises, since the bus is busy with the fabric reset's own
  transfers then; it is read there with ``rst_n`` alone.
- The project's own simulator fails four runs of the bench (``guards``,
  ``extremes``, ``framing``, ``resets``) on release 1.2's and 1.3's RTL,
  where sign-off's simulator passes them all; the cause was not found. The
  new ``registers`` and ``version`` runs pass in both.
- The spare-cell delays in the plan are Liberty look-ups made with scratch
  timing scripts outside the project.
- Power comes from a run without cell delays (glitch power left out), and
  the SRAM figures are estimates, as in earlier releases.
