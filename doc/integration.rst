Integration notes
=================

These notes are for the SoC team that places the four copies of the block.
The ports and registers are specified in the interface document. The
figures are those of release 1.1 unless a section says otherwise. Release
1.4, Release 1.3 and Release 1.2 below give what changed with each release.
One-lane macro ``cfar_x1`` and Faster speed grade ``cfar_1600`` describe the
other two macros.

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3 that are seen at the ports,
and one of x1-v1.0 in ``cfar_x1``. It was made as a functional ECO on
release 1.3's final layout, and ``cfar_x1`` and ``cfar_1600`` take the same
RTL change (see their sections). At the ports:

- A flush request that reaches the core while the output stalls the block
  now holds ``s_axis_tready`` low from the next cycle, through the stall,
  and the flush's count starts with the first unstalled cycle. Release 1.3
  let a waiting frame start transfer in that cycle, and the new frame's
  later beats were discarded.
- A flush request that reaches the core while a flush runs whose own
  request ``ahb_hresetn`` has cleared now keeps the ready low until the
  running flush ends, and the next flush follows at once. The ready stays
  low for 2 + 2560 counted cycles after the running flush's last flush beat,
  or 1 + 2560 when the cycle after that beat is stalled or has ENABLE low.
  Release 1.3 raised the ready for two cycles between the flushes, and the
  frame was lost.
- ``ahb_hreadyout`` is high from the moment ``ahb_hresetn`` is asserted, as
  the interface requires (Transfers). Release 1.3 kept it low until the next
  ``hclk`` edge when the reset fell in a write's wait state or in a refused
  read's first ERROR cycle.
- In ``cfar_x1`` only an unstalled cycle counts as the low-ready cycle that
  follows a high-ready cycle; in x1-v1.0 a stalled cycle after one in which
  no beat entered could stand in for it, so the stalled cycles read from the
  ports came out one short.

Both flush rules stand with the other ready rules in the interface, Input
ready after a mid-line frame start or a flush. A source that follows
``s_axis_tready`` needs no change. The faults, the mends and their tests are
in the run record Release 1.4.

Bus reset arc
~~~~~~~~~~~~~

The mend makes ``ahb_hreadyout`` equal to ``bus_ready || !ahb_hresetn``, so
the Liberty views carry a new combinational arc from ``ahb_hresetn`` to
``ahb_hreadyout``. At SS it takes 74.4 to 93.3 ps with a fast input edge and
only the pin's own load. With 1.0 ns in and 1.0 ns out of a 2.0 ns cycle it
cannot be met as a bus path, so the block's functional constraints declare
this one pair a false path. Every other ``ahb_*`` path keeps its budget.

The reason is written with the constraint. The assertion of the reset has no
clock. At its release the data-phase flip-flops behind the port have been
cleared at the ``hclk`` edges while the reset was low, so ``bus_ready`` is
already high when the reset term falls and ``hreadyout`` does not change.
The RTL assertion ``ready_at_reset_release`` checks the second point in
every bench run. Shift mode times the arc and meets it with 2.74 ns to spare
at SS.

A top that drives ``ahb_hresetn`` from a register on ``hclk`` will find the
arc among its bus paths and should exclude it for the same reason (for
example ``set_false_path -through [get_pins cfar_*/ahb_hresetn] -through
[get_pins cfar_*/ahb_hreadyout]``, with ``cfar_*`` matching the four copies).
The release rule is unchanged, and ``ahb_hresetn`` must still be released on
an ``hclk`` edge.

What stayed
~~~~~~~~~~~

- Outline, notch, pins, supply pins, budgets, modes and reset rules are
  those of release 1.3. The drop-in check passes against release 1.0's
  abstract with the same two notes, and the abstract differs from release
  1.3's only in obstructions over the L.
- VERSION still reads 0x00000103 and ID is unchanged, so software cannot
  tell release 1.4 from release 1.3 by its registers.
- Scan: the ECO added no flip-flop, so the chains are release 1.3's (eight
  chains, the longest 2,316 flip-flops). The 68 spare flip-flops stay on no
  chain.
- Clocks: neither tree changed. At SS the skew is 28.2 ps on ``clk`` and
  13.1 ps on ``hclk`` (28.1 and 13.1 in release 1.3), and the insertion
  figures of Release 1.3 hold to within 0.1 ps.
- The ECO placed 24 cells for the patch and 7 hold and repair buffers and
  removed 14 cells. It moved and resized no released cell and used no spare,
  so every spare but the eight that carry VERSION is still free.
- New views: ``views/`` holds release 1.4's LEF and Liberty, written from
  its final layout, and release 1.3's moved to ``views/release-1.3``.

.. list-table:: Figures before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack at SS
     - +29.7 ps
     - +29.7 ps
   * - hold slack at FF, at SS
     - +6.3 ps, +7.1 ps
     - +6.3 ps, +8.2 ps
   * - worst Liberty setup margin at SS (``s_axis`` inputs)
     - 27.6 ps
     - 28.8 ps
   * - placed cells, spares included
     - 65,719
     - 65,736
   * - cell area
     - 10,419.1 um²
     - 10,420.2 um²
   * - area attribute of the Liberty views
     - 21,426.6 um²
     - 21,427.7 um²
   * - power at TT on the workload (estimate)
     - 133.73 mW
     - 133.73 mW

Release 1.3
-----------

Release 1.3 adds the read-only VERSION register at 0x028, which exists from
release 1.3 on and reads 0x00000103 (major release 1, minor release 3). On
releases 1.0 to 1.2 the address is unmapped and reads as zero, so software
tells release 1.3 and later apart by a non-zero VERSION; ID is the same in
every release. The block is otherwise release 1.2 at every port: outline,
notch, pins, supply pins, budgets, modes and reset rules, and the drop-in
check passes against release 1.0's abstract with the same two notes.

The release was made as a metal-only change on a spare base. The spare base
adds 714 spare cells (34 clusters: inverters, NAND2, NOR2, AO22, XNOR2,
scan flip-flops, TIEHI and TIELO, all LVT) in release 1.2's fill and moves
no cell; VERSION then uses eight of them. For the SoC:

- New views: release 1.3's LEF and Liberty were written from its final
  layout and have been in ``views/release-1.3`` since release 1.4. Release
  1.2's moved to ``views/release-1.2``. The abstract differs from release
  1.2's in M1 obstructions over the spare cells; in the Liberty views the
  area attribute grows from 21,349.8 to 21,426.6 um² and the arcs move
  slightly. The worst Liberty setup margin is
  27.6 ps on the ``s_axis`` inputs at SS (27.3 in release 1.2).
- Scan: the chains are release 1.2's (eight chains, the longest 2,316
  flip-flops). The 68 spare flip-flops are on no chain (Scan below).
- Clocks: neither tree changed. At SS ``clk`` reaches its 15,788
  flip-flops in 264.6 to 292.8 ps (mean 278.7, skew 28.1) and ``hclk`` its
  1,270 in 168.8 to 181.9 ps (mean 177.7, skew 13.1); at FF 127.9 to 143.6
  and 82.0 to 92.4 ps.
- Power at TT on the workload (estimate) is 133.73 mW, as in release 1.2:
  the spares never switch and leak about 0.6 uW.
- A later change to the block can use the spares that are left: the plan's
  section Spare cells gives their places, reach and capacity. The VERSION
  value itself changes by rewiring ties (plan, Release 1.3 VERSION).

.. image:: images/cfar_metal_layout.png
   :width: 360

The final layout of release 1.3 (``make metal-picture``), drawn from the
working build of commit 79594fa, whose final DEF is the same byte for byte
as that of the release run at da01b24. The six line-buffer macros stand in
the north arm and the eight column-sum macros below them, with the placed
cells in grey, the notch in olive and the 34 spare clusters marked. The
eight spares that carry VERSION are highlighted, and
``images/cfar_metal_layout_detail.png`` shows them near the register file.
``images/cfar_spare_layout.png`` shows the spare base.

Release 1.2
-----------

Release 1.2 adds the read-only SATURATED register at 0x024, which exists
from release 1.2 on. On release 1.0 or 1.1 the address is unmapped and
reads as zero. The ID register did not change, so software cannot tell the
releases apart by it. The block is otherwise the same at every port:
outline, notch, pins, supply pins, budgets, modes and reset rules are
those of release 1.1, and the drop-in check passes against release 1.0's
abstract with the same two notes as release 1.1.

The release was made as a functional ECO on release 1.1's final layout, so
only the new cells, the touched nets and fill changed. For the SoC:

- New views: ``make views`` writes both releases' views, release 1.2's under
  ``build/eco/views/`` from the ECO layout. Release 1.2's are committed in
  ``views/release-1.2`` and release 1.1's in ``views/release-1.1``. The
  Liberty check passes with derated arcs; the worst setup margin is 27.3 ps
  on the ``s_axis`` inputs at SS (28.8 in release 1.1).
- Scan: chain 4 holds 2,316 flip-flops and chain 7 holds 1,270 (2,245 and
  1,238 in release 1.1), so a full shift takes 2,316 cycles. The other
  chains are unchanged.
- Power at TT on the workload (estimate): 133.73 mW, of which the clock
  network takes 10.01, the registers 24.73, the logic 7.14 and the SRAMs
  91.86 (release 1.1: 133.67).
- Insertion delay moved by under 1 ps at the mean, so trees balanced
  against release 1.0 or 1.1 need no change. The figures, measured as in
  Insertion delay below, with release 1.1's in brackets:

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - Skew SS, FF (ps)
   * - ``clk``
     - 15,788
     - 264.6 / 278.7 / 292.8 (264.3 / 278.3 / 292.7)
     - 127.9 / 135.3 / 143.6 (127.9 / 135.1 / 143.6)
     - 28.1, 15.7 (28.4, 15.7)
   * - ``hclk``
     - 1,270
     - 168.7 / 177.6 / 181.9 (168.4 / 176.8 / 180.8)
     - 82.0 / 87.9 / 92.4 (81.5 / 87.6 / 92.3)
     - 13.3, 10.5 (12.4, 10.8)

Faster speed grade ``cfar_1600``
--------------------------------

``cfar_1600`` is release 1.4 for SoCs whose core clock runs at 1.6 GHz. It
drops into the slot of ``cfar``: the outline, notch, pins, supply pins,
layers, port budgets in ps, modes, reset rules, register map and formats are
those of release 1.4, and the drop-in check passes against release 1.0's
abstract with only the MACRO and FOREIGN names differing. ID, SATURATED and
VERSION read as in releases 1.3 and 1.4 (VERSION 0x00000103). Its LEF macro,
Liberty cell and netlist module are named ``cfar_1600``, so it can sit in
one library with ``cfar`` and ``cfar_x1``.

The figures below are those of 1600-v1.1, a fresh synthesis and layout of
the grade on release 1.4's sources (run record Release 1.4), read from its
final layout and its sign-off run. The design and closure of the grade are
in the run records Speed grade: placed gate, first whole sign-off, RTL
freeze and closure, and Release 1600-v1.0 of the faster speed grade. The
clean run of 32c882a rebuilt the same final layout and signed it off.

.. image:: images/cfar_1600_layout.png
   :width: 360

The final layout of 1600-v1.1 in release 1.0's L with its own spare
clusters, drawn at commit 32c882a (``make 1600-picture``, final DEF sha256
364ab23c344f...).

.. list-table:: What differs from release 1.4
   :header-rows: 1

   * - Item
     - Release 1.4
     - ``cfar_1600``
   * - ``clk``, func
     - 709.2 ps, 21.3 ps setup uncertainty
     - 625 ps, 18.75 ps setup uncertainty
   * - latency, largest (last right-edge beat)
     - 39 cycles
     - 40 cycles, at the bound
   * - input stream
     - decode behind the pins
     - each beat is registered at the pins and decoded in the next cycle,
       and ``s_axis_tready`` behaves cycle for cycle as in release 1.4
   * - power at TT on the workload (estimate)
     - 133.73 mW
     - 151.47 mW: 104.05 in the SRAMs, 11.13 clock, 28.07 registers, 8.22
       logic
   * - SRAM power for IR drop
     - 4 mW a 256x128, 1.5 mW a 128x64
     - 4.54 mW and 1.71 mW (40.9 mW in all)
   * - IR drop (estimate)
     - within 2.5%
     - 1.57% (11.0 mV), within 2.5%
   * - cells, SLVT share
     - 59,448 synthesized
     - 62,072 synthesized, 67,298 placed with the spares, 3.5% SLVT
   * - spares
     - 714 cells in 34 clusters, laid into release 1.2's fill
     - 777 LVT cells in 37 clusters, placed with the first layout, each
       TIEHI on one input of its cluster
   * - Liberty setup margin at SS, least
     - 28.8 ps (``s_axis`` inputs)
     - 32.0 ps (``m_axis`` outputs), ``s_axis`` inputs 110.7 ps
   * - arc from ``ahb_hresetn`` to ``ahb_hreadyout`` at SS (Release 1.4)
     - 74.4 to 93.3 ps
     - 141.0 to 168.2 ps

A frame start now meets a commit in the cycle in which it is decoded, one
cycle after its transfer, so a commit request that reaches the core in the
transfer cycle applies at that frame start (interface document, Faster speed
grade). The host's rule for a commit is unchanged. The flush rules and the
bus reset arc of release 1.4 apply to the grade as to ``cfar``, and the top
treats the arc in the same way.

Clocks at 1.6 GHz
~~~~~~~~~~~~~~~~~

- The SoC drives ``clk`` at 625 ps and ``hclk`` at 2.0 ns, and both at
  5.0 ns in shift mode, with the port budgets of ``cfar`` in ps: 320 ps on
  ``s_axis_*``, 250 ps on ``m_axis_*`` and 1.0 ns on ``ahb_*``, counted from
  the mean clock arrival at the block's registers.
- At SS the ``clk`` flip-flops see 260.5 to 289.8 ps of insertion (mean
  276.0) and the ``hclk`` ones 161.7 to 188.4 ps (mean 175.8). At FF they
  see 123.8 to 141.3 ps and 79.5 to 94.3 ps (``make 1600-clock-tree``, late
  arrivals at SS and early ones at FF).
- The 14 SRAM clock pins see 227.9 to 269.2 ps at SS and 114.1 to 130.3 ps
  at FF. Each is clocked 5.6 to 50.3 ps (SS) and 1.3 to 20.4 ps (FF) before
  the mean arrival at the registers that drive its inputs.
- Hold inside the block is +6.6 ps at FF at sign-off. A top that times the
  block flat should leave that margin, as for ``cfar``.
- Scan: eight chains, seven of 2,255 to 2,261 ``clk`` flip-flops and chain
  7 of the 1,270 ``hclk`` ones, shifted at 5.0 ns.

The views' reference arrivals, from which the port budgets count, are below
(ps, early / late).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 218.49 / 259.63
     - 160.91 / 187.45
     - 126.55 / 148.46
   * - ``hclk``
     - 129.25 / 153.43
     - 97.23 / 114.77
     - 79.03 / 92.65

Views
~~~~~

``make 1600-views`` writes the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and SDC from the final layout, one corner a session. LEF and Liberty
are committed in ``views/`` as ``cfar_1600.lef`` and ``cfar_1600_*.lib``.
The abstract, Liberty, drop-in and library checks pass. The 102 budgeted
clock-to-output arcs lie within 1.45% of the block's own arrivals (the
check allows 2%), every budgeted port keeps its margin at every corner, and
the three macros' views share one library's names, bus types and units.

One-lane macro ``cfar_x1``
--------------------------

``cfar_x1`` is the same detector at one lane. It is a separate macro from
``cfar``, not a setting of it. Its LEF macro, Liberty cell and netlist module
are named ``cfar_x1``, so both macros can sit in one library of the SoC. It is
not a drop-in for ``cfar``, because its outline and pins differ.

The figures in this section are those of x1-v1.1, a fresh synthesis and
layout of the one-lane macro on release 1.4's sources (run record Release
1.4), read from its final layout and its sign-off, which passed. The design
is described in the run record Release x1-v1.0 of the one-lane derivative,
and the sizing in the run record of its first pass (One-lane derivative:
first synthesis, placement, route and sign-off).

.. image:: images/cfar_x1_layout.png
   :width: 360

The final layout of x1-v1.1, drawn at commit 32c882a (``make x1-picture``,
final DEF sha256 7f218469fbd4...). The line-buffer macros stand along the
north edge and the column macros below their west end, with the hub and the
read-path band between them and the lane to the east.

.. list-table:: What differs from ``cfar``
   :header-rows: 1

   * - Item
     - ``cfar`` (release 1.4)
     - ``cfar_x1``
   * - lanes, pixels decided a cycle between stalls
     - 2
     - 1
   * - beats taken on ``s_axis``
     - one a cycle
     - at most every other cycle
   * - decided beats presented on ``m_axis``
     - one a cycle
     - at most every other cycle, the right-edge beats one a cycle
   * - ID bits 7:0
     - 2
     - 1
   * - latency at the right edge, bound 40 cycles
     - 39 cycles
     - 40 cycles
   * - outline
     - L, die 211.842 x 209.52 um, notch from (126.684, 115.02)
     - rectangle, die 173.286 x 173.610 um
   * - edge where the clustering block abuts
     - the two notch edges
     - the east edge
   * - input stream pins
     - M4, west edge
     - M4, west edge, centred on the hub
   * - output stream pins
     - M5, inner edge below the notch, 0.1 um short of it
     - M4, middle of the east edge, reaching the edge
   * - SRAMs
     - six ``fakeram_256x128``, eight ``fakeram7_128x64``
     - six ``fakeram_256x128``, four ``fakeram_256x64``
   * - SRAM power for IR analysis
     - 36 mW
     - 32 mW
   * - scan chains
     - eight, one clock each, longest 2,316
     - eight, seven of 1,529 and chain 7 of 1,522 from ``clk`` into
       ``hclk``
   * - spares
     - 714 in 34 clusters, added in release 1.2's fill, TIEHI unconnected
     - 609 in 29 clusters, placed with the first layout, each TIEHI on a NAND2
   * - synthesized cells
     - 59,448
     - 37,979
   * - power at TT on the workload (estimate)
     - 133.73 mW
     - 102.00 mW
   * - clock trees
     - mean arrivals held to release 1.0's
     - its own, not balanced against ``cfar``

Function and rates
~~~~~~~~~~~~~~~~~~

The ports, port widths, registers, formats, clocks, modes, reset rules and
port budgets are those of ``cfar`` release 1.4. A beat still carries two
pixels on each stream, even column in the low half. ID bits 7:0 read 1, and
VERSION reads 0x00000103 as in releases 1.3 and 1.4, so software tells the
two macros apart by ID. The interface document's section One-lane build
specifies the ports. In normal operation:

- The block takes a beat on ``s_axis`` at most every other cycle.
  ``s_axis_tready`` is low in the first unstalled cycle after each cycle in
  which it was high, so a stream of one beat every two cycles runs at the
  full rate of one pixel a cycle.
- Decided beats are presented on ``m_axis`` at most every other cycle. The
  five right-edge beats (columns 502 to 511) leave one a cycle right after
  the beat of columns 500 and 501. After backpressure, a beat held in the
  second output entry follows the one ahead of it in the next cycle.
- Latency is counted as for ``cfar`` and is at most 40 cycles. The decisions
  for columns 500 and 501 reach the output register 35 cycles after the last
  beat of their line, and the last right-edge beat follows at 40, the bound.
  The threshold lane's operand stage was kept at the RTL freeze, because the
  placements without it missed the placed-timing aim in the column unit
  (first-pass record, One stage less). Sign-off's bench measured 40 cycles
  on x1-v1.1.
- The derivative's testbench reports throughput on its workload run, under
  random output backpressure, as ``FIGURE pixels_per_lane_cycle``. It
  divides the output pixels (two a beat) by the lane count times the cycles
  from the first output beat that transfers to the last, less the stalled
  cycles among them. A stalled cycle is read by the rule of the interface
  document's section Stalled cycles. The run must reach 1.0, and gave 1.0003.
  The released bench divides by the cycles with ``m_axis_tready`` high
  instead, which cannot fail at one lane, so the two figures do not compare.

Outline and pin edges
~~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle without a notch. It was sized once from the
first synthesis and fixed at the RTL freeze: 37,847 cells, whose 6,497 um²
after the scan swap and the 11,236 um² of the ten macros need 28,602 um² of
core at 62%. The die is 173.286 x 173.610 um (30,084 um², within the limit of
30,100 um²) and the core 168.966 x 169.290 um (3,129 sites by 627 rows),
2.16 um inside the die on every side. On x1-v1.1 utilization is 62.0% at
the floorplan and 64.1% on the final layout (sign-off).
The die, core, rows, macro places and pin places are fixed in the flow
settings, so later netlist changes move none of them.

Each pin group sits in port order around a centre on its edge, one pin every
four routing tracks, 0.084 um deep into the die. Signals route on M1 to M7.
The pin positions will be read off the release's abstract.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Layer
     - Edge
     - Centre
   * - ``s_axis_*``
     - 36
     - M4
     - west
     - the hub, between the column macros and the line buffer
   * - ``m_axis_*``
     - 68
     - M4
     - east
     - the middle of the edge, beside the output stage
   * - ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``hclk``,
       ``ahb_hresetn``, the other ``ahb_*``, ``scan_out``, west to east
     - 107
     - M5
     - south
     - the middle of the edge

East-edge abutment
~~~~~~~~~~~~~~~~~~

The clustering block abuts the east edge, where ``cfar`` has its notch, and
may put its own metal of any width on that edge. Every shape of ``cfar_x1``
therefore keeps the notch's clearance from the east edge on each layer
(Notch abutment below). The output pins on M4 are the one exception: they
reach the edge, so the clustering block joins them there, and the router's
wire inside a pin counts as part of it. Each flow step that draws metal
holds an obstruction of each layer's clearance along the edge while it runs,
open on M4 from 0.5 um below the output pins to 0.5 um above them, and
removes it before it writes the layout. Rows and straps stay 2.16 um inside
the edge.

The floorplan check measures every wire, via, special wire, pin and macro
against the east edge on the placed layout in CI and on the final layout,
and fails below any clearance (design review, DR-58). On the final layout
of x1-v1.1:

.. list-table::
   :header-rows: 1

   * - Layers
     - Clearance from the east edge (um)
     - Nearest shape on the final layout (um)
   * - M1
     - 0.031
     - 2.160
   * - M2, M3
     - 0.031
     - 0.067, 0.072 (pin access of the output nets)
   * - M4
     - 0.072
     - 2.174, besides the output pins and the 136 router wire and via
       boxes inside them
   * - M5 to M7
     - 0.072
     - 2.166 or more
   * - M8, M9
     - 1.0
     - 4.626
   * - V1 to V8
     - 0.018 to 0.057
     - 0.072 (V2, V3) or more

Supply and power
~~~~~~~~~~~~~~~~

The power grid is that of ``cfar``, built by the same script: rails on M1
and M2 along the rows, straps on M5, M6 and M7, and a mesh on M8 and M9
that starts at the core edge. The supply pins ``VDD`` and ``VSS`` lie on
M9, as in ``cfar``. Static IR drop is held within 2.5% of each rail, with
4 mW for each of the six 256x128 macros and 2 mW for each of the four
256x64 macros (32 mW in all). Sign-off measured 1.19% on VDD and 1.20% on
VSS (estimates). The SoC's budget must leave the block that share.

Power at TT on the workload run is 102.00 mW (estimate), 7.27 mW of it in
the clock network. It rests on the SRAM models and leaves out
glitches, as for ``cfar``.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

- Clocks, resets and budgets are as for ``cfar`` (Clocks and resets below).
  Its clock trees are its own and are not balanced against ``cfar``. At SS
  the ``clk`` flip-flops see 264.0 to 294.6 ps of insertion (mean 278.5)
  and the ``hclk`` ones 160.1 to 183.1 ps (mean 171.8), and at FF 124.7 to
  144.9 ps and 79.3 to 92.9 ps (``make x1-clock-tree``, late arrivals at SS
  and early ones at FF, derates included). The ten SRAM clock pins see
  232.8 to 266.0 ps at SS and 115.0 to 128.4 ps at FF. The views' reference
  arrivals are in Views below.
- Scan: eight chains. Chains 0 to 6 hold 1,529 ``clk`` flip-flops each.
  Chain 7 starts with 252 ``clk`` flip-flops and ends with the 1,270
  ``hclk`` ones (1,522 in all), so in shift mode both clock ports take the
  tester's clock, as in ``cfar``, and ``scan_out[7]`` is timed against
  ``hclk``. The one link from ``clk`` to ``hclk`` runs from the later tree
  to the earlier one and needs no lockup latch. Shift mode times it with
  every other path, and no hold path in shift mode has less than +5.1 ps at
  FF or +13.8 ps at SS.
- Spares: 29 clusters of 21 LVT cells (609) were placed with the first
  layout, each TIEHI driving one input of its cluster's first NAND2, so a
  later change of ``cfar_x1`` can be made in metal alone (plan, Spares from
  the first layout).

Views
~~~~~

``make x1-views`` writes the hand-off set of ``cfar_x1`` under
``build/x1/views/`` from its final layout, one corner a session and from
constraints without ``set_driving_cell``, as for ``cfar``: ``cfar_x1.lef``,
``cfar_x1_ss.lib``, ``cfar_x1_tt.lib``, ``cfar_x1_ff.lib``, ``cfar_x1.v``,
``cfar_x1.spef`` and ``cfar_x1.sdc``. The GDS is the final layout's,
``build/x1/5_final.gds``. The LEF and Liberty views are committed in
``views/`` beside those of ``cfar`` (``make x1-update-views``), and the
derivative's sign-off fails when they differ from a new build.

The abstract is 173.286 x 173.61 um. The input stream's 36 pins lie on the
west edge and the output stream's 68 pins on the east edge, both on M4, and
the other 107 pins on the south edge on M5. ``VDD`` and ``VSS`` are on M9.
The obstructions keep each layer's east-edge clearance, except on M4 between
the output pins, where they reach the edge as the pins do, so that the top's
router cannot pass between the pins.

The clock-to-output arcs are derated as for ``cfar``. The reference
arrivals that the port budgets count from are below (ps, early / late).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 215.89 / 253.68
     - 159.87 / 184.52
     - 126.68 / 146.22
   * - ``hclk``
     - 125.67 / 146.62
     - 94.41 / 109.90
     - 76.16 / 89.45

At SS the worst Liberty setup margin is 25.4 ps, on the ``s_axis`` inputs,
and at FF the worst hold margin is 6.8 ps, on the ``ahb`` inputs. The 102
budgeted clock-to-output arcs lie within 0.24% of the block's own arrivals
at every corner. The eight ``scan_out`` outputs have no budget. The arc from
``ahb_hresetn`` to ``ahb_hreadyout`` (Release 1.4) takes 152.8 to 183.1 ps
at SS, and the top treats it as for ``cfar``.
``make x1-views`` ends with three checks: the abstract (size, pin edges and
layers, obstructions, east-edge clearances, supply pins), the Liberty
(budgets against the margin and the block's own arrivals) and the library.
The library check holds the macro, FOREIGN, Liberty library and cell names
apart from those of ``cfar`` release 1.4, and requires shared bus types and
defines to match, both LEFs to use one technology LEF's layers and units,
and each corner's views to share one operating point. ``cfar`` and
``cfar_x1`` can therefore sit in one library. The check does not compare
``lu_table_template`` names, which each Liberty keeps to itself.

The SRAM Liberty is typical only, so every figure that rests on it (macro
timing, insertion through the SRAM branches, power and IR drop) is an
estimate. The figures above are those of the x1-v1.1 layout.

Views
-----

``make views`` writes the hand-off set under ``build/cfar/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cfar.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M9,
       obstructions over the L only
   * - ``cfar_ss.lib``, ``cfar_tt.lib``, ``cfar_ff.lib``
     - timing models, each written in a session with one corner loaded
   * - ``cfar.v``
     - routed netlist, with scan
   * - ``cfar.spef``
     - parasitics of the routed block, with coupling capacitances
   * - ``cfar.sdc``
     - the functional constraints of the views session, without the port
       drivers
   * - ``5_final.gds`` (one level up)
     - the merged layout; the SRAM macros are black boxes without layout

The LEF and the three Liberty views are also committed under ``views/``.
``make update-views`` copies a checked build there, and sign-off fails when
the committed copies differ from a new build. The netlist, SPEF and GDS stay
build products. ``views/reference/cfar-1.0.lef`` is the abstract of release
1.0, kept byte for byte as it was released. ``make views`` ends with three
checks, and fails with any of them:

- the abstract check, which holds the abstract to the outline and pin edges
  below;
- the Liberty check, which holds every ``s_axis_*``, ``m_axis_*`` and
  ``ahb_*`` arc of each view to the port budgets (see Clocks and resets),
  and each of their clock-to-output arcs to the block's own timing (see
  Timing views);
- the drop-in check, which compares the abstract with that of release 1.0.

The SRAM Liberty is typical only, and the SRAM models are behavioural. Every
figure that rests on them (macro timing, power, IR drop) is an estimate.

The Liberty views leave out path exceptions that name ``-through`` or ``-to``
points, so they can be tighter than the block itself at the crossings.
The timing views are written from an SDC without ``set_driving_cell``,
because the top times its own drivers.

Drop-in
~~~~~~~

Every copy of the block in the SoC was placed and routed on the abstract of
release 1.0, so a later release must fit the same place. The drop-in check
fails on any difference from that abstract in:

- the macro's ``SIZE``, ``ORIGIN``, ``CLASS``, ``SYMMETRY`` and ``FOREIGN``,
  and the library's bus and divider characters;
- the name, direction, use and shapes (layer, size and position) of every
  signal and supply pin.

Obstructions over the L may change with the layout, within the promise of
Notch abutment below: the check fails on any shape of the new abstract
inside the notch, from the fixed corner (126.684, 115.02), or inside its
layer's clearance from the notch, or outside the outline. It reads the
corner and the clearances from the flow settings, and first holds the
release 1.0 abstract to them. A shape nearer to the notch than any of the
release 1.0 abstract, which was free from (126.576, 114.92), is printed as a
note. Antenna figures are not compared.

On release 1.1 two such notes stand: the M3 and M4 shapes of the via that
joins an output pin from below reach 0.079 and 0.084 um from the notch's
south edge, outside the 0.031 and 0.072 um clearances of M3 and M4.

Outline and pins
----------------

The block is an L inside a rectangular die: the northeast corner is notched
out for the clustering block, and the notch carries a full placement and
routing blockage inside the block. The abstract leaves the notch free on
every layer, because it is the clustering block's area. Its obstructions
cover only the L, and every signal pin has a clear way to its edge on its
own layer, at least one minimum spacing wide on each side. The kit's
technology LEF defines no OVERLAP layer, so the abstract cannot mark the L
with OVERLAP shapes. The top must treat the notch as free area by hand.

The die is 211.842 x 209.52 um and the notch runs from (126.684, 115.02) to
the northeast corner, in die coordinates. The die, the notch and the pin
positions are fixed and do not follow later changes of the netlist.

Notch abutment
~~~~~~~~~~~~~~

The clustering block may put its own metal of any width on the notch edge.
Every shape of the block keeps at least the clearance below from both notch
edges, so the clustering block can draw up to the edge itself:

.. list-table::
   :header-rows: 1

   * - Layers
     - Clearance from the notch (um)
     - Nearest shape on the final layout (um)
   * - M1, M2
     - 0.031
     - 0.108 (rail ends)
   * - M3, M4
     - 0.031, 0.072
     - 0.079, 0.084 (the via that joins ``m_axis_tdata[5]`` from below)
   * - M5
     - 0.072
     - 0.073 (the wire of ``m_axis_tdata[5]``); the output pins stop 0.100
       short, see below
   * - M6, M7
     - 0.072
     - 0.722, 1.249
   * - M8, M9
     - 1.0
     - 1.224, 1.000
   * - V1 to V8
     - 0.018 to 0.057
     - 0.084 (V3 and V4 of the same via) or more

The output pins stand on M5 below the notch's south edge and stop 0.1 um
short of it, so the clustering block reaches them from the notch. The
figures are read by the floorplan check on the final layout of release
1.1, which fails below any clearance. Release 1.0 kept 0.182 um on M3 and
M4 and 0.100 um on M5; release 1.1 comes nearer on those layers at one
output pin's via and wire, still outside every clearance.

Pins
~~~~

Signal pins are on M4 (west edge) and M5 (south and inner edges). Signals
route on M2 to M7. M8 and M9 carry the block's power mesh, and its supply
pins lie on M9. The table is read off the committed abstract; positions are
pin centres along the edge, in die coordinates. West pins are 0.084 um deep,
south pins 0.084 um tall, and the output pins 0.4 um tall, from y = 114.52
to 114.92 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Layer
     - Edge
     - Position (um)
   * - ``s_axis_tready``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 4
     - M4
     - west
     - y = 101.868 to 102.156
   * - ``s_axis_tdata``
     - 32
     - M4
     - west
     - y = 115.884 to 120.204
   * - ``m_axis_tdata``
     - 64
     - M5
     - inner edge below the notch
     - x = 128.172 to 147.084, 0.24 um pitch or more
   * - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tuser``, ``m_axis_tvalid``
     - 4
     - M5
     - inner edge below the notch
     - x = 147.324 to 148.044
   * - ``clk``
     - 1
     - M5
     - south
     - x = 93.900
   * - ``hclk``
     - 1
     - M5
     - south
     - x = 124.236
   * - ``rst_n``, ``ahb_hresetn``
     - 2
     - M5
     - south
     - x = 119.820, 124.716
   * - ``ahb_*`` other than ``ahb_hresetn``
     - 86
     - M5
     - south
     - x = 2.220 to 126.636
   * - ``scan_en``
     - 1
     - M5
     - south
     - x = 116.844
   * - ``scan_in``, ``scan_out``
     - 16
     - M5
     - south
     - x = 3.852 to 4.620, 31.404 to 32.460

Clocks and resets
-----------------

- ``clk`` (1.41 GHz) and ``hclk`` (500 MHz) are asynchronous. Each enters on
  the south edge and drives one tree inside the block.
- The port budgets of the specification (320 ps on ``s_axis_*``, 250 ps on
  ``m_axis_*``, 1.0 ns on ``ahb_*``) count from the clock arrival at the
  register nearest the mean arrival of its clock, as the constraints do.
- ``rst_n`` is asynchronous and synchronized inside. ``ahb_hresetn`` must be
  released on an ``hclk`` edge, as AMBA requires.

Each reset must be held low for at least 16 ns with both clocks running,
whether it is asserted alone or with the other:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Release inside the block
   * - ``rst_n``
     - 16 ns (22 ``clk`` cycles)
     - two ``clk`` edges after it rises
   * - ``ahb_hresetn``
     - 16 ns (8 ``hclk`` cycles)
     - on the ``hclk`` edge that samples it high

Insertion delay
~~~~~~~~~~~~~~~

The top balances its own trees against these arrivals at the block's
registers, measured from the edge at the block's clock pin by
``make clock-tree`` on the final layout of release 1.1, with extracted
parasitics and derates (late at SS, early at FF). Both modes give the same
figures. The clock stage sizes the trees so that each clock's mean arrival
stays that of release 1.0, given in brackets, against which the SoC's trees
were balanced: ``clk`` within 1.9 ps at SS and 4.6 ps at FF, ``hclk``
within 1.2 and 1.3 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - Skew SS, FF (ps)
   * - ``clk``
     - 15,717
     - 264.3 / 278.3 / 292.7 (262.6 / 276.4 / 293.0)
     - 127.9 / 135.1 / 143.6 (132.1 / 139.7 / 150.3)
     - 28.4, 15.7 (30.4, 18.2)
   * - ``hclk``
     - 1,238
     - 168.4 / 176.8 / 180.8 (171.8 / 175.6 / 178.7)
     - 81.5 / 87.6 / 92.3 (83.8 / 86.3 / 88.7)
     - 12.4, 10.8 (6.9, 4.9)

The 14 SRAM clock pins are clocked earlier on purpose (231.7 to 270.1 ps at
SS, 115.3 to 135.0 ps at FF). The Liberty views give the block's own
insertion as their clock tree arcs, and the reference register's arrival as
attributes (see Timing views).

Timing views
------------

A timing model has no place for the budgets' reference. Its clock tree arcs
give only the earliest and latest insertion over every sink, SRAMs included,
and without derates, and their midpoint lies about 25 ps before the mean
arrival at SS. Each Liberty view therefore carries the reference register's
early and late arrival at its corner as two attributes of the clock pins:

.. list-table::
   :header-rows: 1

   * - Attribute of ``clk`` and ``hclk``
     - Use at the top
   * - ``reference_arrival_early``
     - the neighbour's capture edge for the block's outputs (setup), and its
       launch edge for the block's inputs (hold)
   * - ``reference_arrival_late``
     - the neighbour's launch edge for the block's inputs (setup), and its
       capture edge for the block's outputs (hold)

Both are in ps from the clock edge at the block's clock pin, and each view
declares them with ``define``. A top whose neighbours are clocked at these
arrivals gets the budgets of the specification. Release 1.1's values lie
within 5.3 ps of release 1.0's at every corner (run record of release 1.1),
and the Liberty check holds every port arc of the new views to the budgets
themselves, so a top clocked for release 1.0 keeps its budgets to within
that difference.

Every view carries the block's own OCV derates at its corner (0.95 early
and 1.05 late on cells and wires, 0.90 and 1.10 on the SRAMs), as the block
is timed:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Derates
   * - setup and hold of the inputs, pulse width and period of the clocks
     - included by the model writer
   * - clock-to-output, late tables
     - 1.05, applied by ``make views``
   * - clock-to-output, early tables
     - 0.95, applied by ``make views``
   * - clock tree (``min_clock_tree_path``, ``max_clock_tree_path``)
     - none; ``reference_arrival_early`` and ``_late`` include them
   * - output transitions
     - none, because a slew is never derated

The model writer leaves the clock-to-output arcs at nominal delay, so
``make views`` scales their delay tables afterwards, and each view's first
lines say so. The Liberty check compares every ``s_axis_*``, ``m_axis_*``
and ``ahb_*`` clock-to-output arc, at an ideal clock edge and 5 fF, with the block's own early and late arrival at that corner. Each must
lie within 2%; on the layout of release 1.0 all lay within 0.7%, and on
that of release 1.1 within 0.3%. An
output path through an SRAM, whose derate is 10%, would show there too. The
top must not derate the block again: give the block's cell a derate of 1.0
(for example ``set_timing_derate -cell_delay -early 1.0 [get_lib_cells
cfar/cfar]``, and the same with ``-late``).

The model writer leaves out the wire from each output's driver to its pin,
and the wire's load on the driver. Every output, the scan outputs included,
is driven by its own buffer beside its pin, and the arcs agree with the
block's own arrivals within 0.3% for the budgeted outputs and 0.5 ps for the
scan outputs, which have no budget and are timed in shift mode only (DR-41).

Parasitics
----------

``cfar.spef`` holds each net's resistors, ground capacitances and coupling
capacitances to the block's other nets, from the kit's one set of extraction
rules. The timing views are written from an extraction that folds each
coupling into ground capacitance at full value. Each net's total capacitance
is the same in both forms, so a top that ignores the couplings sees the
loads that the views were timed with.

Scan
----

Chains 0 to 6 hold ``clk`` flip-flops and chain 7 holds ``hclk``
flip-flops. They are stitched by location and invert, because the kit's scan
flip-flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Inversions
   * - 0 to 5
     - ``clk``
     - 2,245 each
     - 2,245 to 2,267
   * - 6
     - ``clk``
     - 2,243
     - 2,245
   * - 7
     - ``hclk``
     - 1,238
     - 1,238

A chain's inversions count the scan flip-flops' inverted outputs and the
inverters between them, so a pattern leaves a chain inverted when the count
is odd. The shift rules are:

- ``scan_en`` is held high for the whole shift, and low in functional use.
- Both clocks run at 200 MHz (5.0 ns) during shift. The scan ports get 1.0 ns
  input and output budgets in shift mode.
- The flip-flops of the two ``rst_n`` synchronizers are on no chain. Every
  other flip-flop takes its scan input while ``scan_en`` is high, whatever
  the resets do.
- Every clock gate's test enable is ``scan_en``, so every gate is open
  during shift.
- There is no capture mode. The chains are flushed through by ``make
  scan-shift``, which shifts a pattern through every chain of the final
  netlist.

From release 1.3 the layout also holds 68 spare scan flip-flops
(``spare_cNN_sdfh_K``, ``SDFHx1``), two in each spare cluster. Their clock,
D, scan input and scan enable are tied low and their outputs are open, so
they are on no chain, sink no clock tree and never change state. The chains
and the shift length above stay as they are. A later release that uses a
spare flip-flop joins its clock pin to a leaf of its clock and stitches it
into that leaf's chain, and its notes give the new chain lengths. The scan
shift and the floorplan check count a spare apart only while its clock and
scan enable are on a TIELO, its D and scan input on a tie cell and its
output open, and fail on any other flip-flop that is on no chain.

Power
-----

Power of one copy at TT on the workload run (``test=workload``, 14.3 us of
traffic at 1.41 GHz and 500 MHz), from the activity of that run on the final
layout, as sign-off measured it for release 1.1 at commit f7a92d4 and for
release 1.0. ``scripts/power_groups.py`` groups sign-off's per-instance
power: the clock network is every buffer and gate on a clock net. Every
figure is an estimate: the activity has no glitches, and the SRAM figure
rests on the macros' Liberty plus the specification's stand-in of 4 mW for
each 256x128 macro and 1.5 mW for each 128x64 macro (36 mW in all).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - clock network
     - 11.50
     - 9.98
   * - registers
     - 26.61
     - 24.70
   * - logic
     - 9.71
     - 7.14
   * - clock network, registers and logic
     - 47.83
     - 41.82
   * - SRAMs (Liberty, plus 36.0 stand-in)
     - 91.95
     - 91.86
   * - total
     - 139.78
     - 133.67
   * - of which leakage
     - 1.93
     - 1.89

Each group includes its share of the leakage. Four copies draw about
535 mW on this workload (559 mW with release 1.0).

The block's static IR drop is held within 2.5% of the supply at the
typical corner, with 4 mW for each 256x128 macro and 1.5 mW for each 128x64
macro. The SoC's own drop adds to this, so the SoC budget must leave the
block its share.
