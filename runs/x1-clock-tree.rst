One-lane derivative: hclk word gates, SRAM clock lead and hold buffers
=======================================================================

The first pass of ``cfar_x1`` left the ``hclk`` flip-flops 31.6 ps apart at
SS, over the 30 ps that the tree builder is given, and the SRAM clock pins
about 40 ps ahead of their registers at SS but only 12 to 19 ps at FF, with
1,181 hold buffers in the layout. We traced both on the final layout with
extracted parasitics, one corner a session. ``make x1-clock-leaves`` lists the
registers below every leaf of each tree, and ``make x1-hold-buffers`` follows
each hold buffer to the endpoints that it serves and gives the hold slack of
every SRAM pin group. Both reports are new with this record. Every layout run
here used 4 threads, and the unchanged flow rebuilt the first pass's final
DEF at 4 threads byte for byte (sha256 8d845d0b96d7).

hclk spread
-----------

Cause
~~~~~

The ``hclk`` tree has a root buffer, one BUFx16f and seven second-level
BUFx16f, and below them either a leaf buffer of ungated registers or one of
the 64 gates of the scale table. Each table word is 16 registers behind a
gate of its own, and placement spreads a word over 20 to 64 um (half
perimeter of its registers). Under the 25 um leaf limit the tree builder hung
two to four BUFx6f leaves below 48 of the gates. Those 768 registers sit one
level deeper than the rest, and the leaf report sorts them apart by the cells
above them (B a buffer, G a gate), on the final layout at SS::

   shape        registers   min_ps  mean_ps   max_ps
   B B B B            246    172.8    176.1    182.6
   B B B G            256    175.5    178.5    181.6
   B B B G B          768    183.9    194.4    204.4

Release 1.1 has the same words and the same leaves below 50 of its gates,
but there the tree builder fed those gates about 23 ps earlier than the
others (their clock inputs at 83 to 119 ps at SS, the other gates' at 129 to
134), and its ``hclk`` flip-flops lie within 12.4 ps. In the derivative all 64
gates hang on the second level and get their clock at 118 to 136 ps, so the
words with leaves land a level's delay late.

The sizing pass after the tree cannot pull the deeper words back. ``hclk``
comes late (mean 197.6 ps on the clock stage's estimates against its 184 ps
target), so every cell is aimed at 184 ps and may grow. Six of the seven
second-level buffers were already at their largest size (BUFx16f), and the
deep words still arrived at 194 to 215 ps, while the shallow branches were
held at the target. No SRAM branch hangs on ``hclk``, and the chain 7 link from
``clk`` into the first ``hclk`` register is a data path that needs no hold
buffer.

Fix
~~~

The clock stage takes a list of clocks, ``direct_gate_clocks``. On each of
them, once the tree is built, a gate whose loads are all leaf buffers of
registers, and whose register group fits one cluster (48 registers), loses
those leaves and drives its registers itself. The gate placement step then
puts it in the middle of its registers and the sizing pass sizes it. The
derivative's settings list ``hclk``, and the stage removes 132 leaf buffers
below 48 gates. Release 1.1 lists no clock, and its layout is unchanged
(Released layout below).

Every table word now has one shape, and the remaining spread comes from the
second level. The seven second-level buffers drive 2 to 25 loads each, so the
gates' clock inputs arrive at 123.7 to 138.1 ps at SS, and within a wide word
the far registers come up to 6 ps after the near ones::

   shape        registers   min_ps  mean_ps   max_ps
   B B B B            246    172.0    177.6    184.2
   B B B G           1024    169.7    180.1    188.5

The widest words give up to 57.1 ps of clock slew at SS at their registers
(10 of the 48 words over the flow's 50 ps aim, the widest at 63.5 um).
Sign-off's clock check reads 40.6 ps at TT there, against its limit of 60 ps.

Trials
~~~~~~

Each trial was judged on the clock stage's estimates, where the first pass
read ``hclk`` at 181.5 to 215.1 ps (33.6 ps) and the kept change 180.4 to
201.2 ps (20.8 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - hclk at the clock stage (ps)
     - Outcome
   * - leaves kept where a word spans over 40 um (18 words)
     - 180.4 to 215.5
     - the wide words stay a level deeper; dropped
   * - ICGx6p67DC and ICGx8DC among the gate sizes
     - 181.8 to 208.2
     - their 5.7 fF clock pins slow the second level; dropped
   * - the same two cells only at the gates whose words miss 50 ps
     - 180.0 to 207.0
     - dropped for the same cause
   * - ``hclk`` target 192 ps, and 198 ps
     - 178.7 to 199.4, and 185.8 to 216.4
     - no better than the kept change; dropped
   * - 40 um leaves on both trees, without the change
     - 177.8 to 205.6 (``clk`` 249.7 to 274.7)
     - dropped
   * - 60 um leaves on both trees, without the change
     - 182.2 to 209.4
     - 1,474 hold buffers at the clock stage; dropped
   * - the tree builder's own repair of the tree after the change
     - 180.4 to 201.2
     - no change; dropped

SRAM clock lead
---------------

The lead of a macro is the mean clock arrival of the registers that drive its
inputs, less the arrival at its clock pin, from the late arrivals at SS and
the early ones at FF, one corner a session. On the final layout it is 35.1 to
42.6 ps at SS and 13.2 to 18.5 ps at FF (35.9 to 43.3 and 13.0 to 18.8 ps
after the change). The lead is built of cells, so it shrinks with them from SS
to FF, as the run record on the SRAM clock branches found for ``cfar``.

The lead is not what the hold buffers serve. The worst hold slack at FF of
each SRAM pin group, with the hold buffers in front of that group (a buffer on
the shared write data of the line buffer counts once for each macro):

.. list-table::
   :header-rows: 1

   * - Macro
     - ``addr_in`` (ps)
     - ``wd_in`` (ps), buffers
     - ``we_in`` (ps)
     - ``ce_in`` (ps)
   * - column ``g_macro[0].u_sram_bg``
     - 24.6
     - 9.0, 1
     - 43.5
     - 40.9
   * - column ``g_macro[0].u_sram_gd``
     - 25.3
     - 10.5, 5
     - 44.2
     - 41.6
   * - column ``g_macro[1].u_sram_bg``
     - 10.6
     - 9.5, 6
     - 91.7
     - 34.6
   * - column ``g_macro[1].u_sram_gd``
     - 19.1
     - 11.7, 6
     - 100.5
     - 43.2
   * - line buffer ``g_macro[0]``
     - 44.4
     - 15.8, 14
     - 53.8
     - 72.4
   * - line buffer ``g_macro[1]``
     - 44.9
     - 19.1, 12
     - 57.9
     - 52.0
   * - line buffer ``g_macro[2]``
     - 40.0
     - 22.9, 12
     - 57.5
     - 64.5
   * - line buffer ``g_macro[3]``
     - 40.0
     - 31.0, 12
     - 48.7
     - 63.4
   * - line buffer ``g_macro[4]``
     - 21.5
     - 32.3, 12
     - 33.3
     - 45.4
   * - line buffer ``g_macro[5]``
     - 22.7
     - 34.3, 12
     - 35.1
     - 45.6

These figures come from the flow's extraction. Sign-off reads 2.1 ps less at
the worst pin, ``wd_in[48]`` of ``g_macro[0].u_sram_bg`` (+6.9 ps), which is
also the worst hold of the layout. Only the write data has hold buffers right
in front of it, and five more sit ahead of the logic that forms the addresses.
The SRAM inputs hold 33 distinct hold buffers (36 before the change), and 27
of them sit in front of inputs that keep their hold slack without them.

Setting the lead on the FF arrivals (``sram_lead_arrival min``, 40 ps) was
tried again on this layout. The taps within reach gave leads of -1.1 to
21.1 ps at FF, the layout ended with 1,171 hold buffers, and the flow's
extraction read setup +16.8 ps and hold +6.3 ps, so it was dropped. A larger lead at SS would come
out of the address and enable paths, which keep +35.4 ps (``addr_in``) and
+28.1 ps (``ce_in``, the stall enable) of setup at SS on the flow's
extraction.

Hold buffers
------------

``make x1-hold-buffers`` counts each hold buffer once, in the first group of
the endpoints behind it. A buffer meets without its hold cells where every
input behind it keeps its hold slack, 8 ps uncertainty included, once the
delay of the hold buffers in front of it is taken off.

.. list-table::
   :header-rows: 1

   * - Endpoints served
     - Before
     - Of them, meet without
     - After
     - Of them, meet without
   * - scan links (SI from the previous flip-flop)
     - 536
     - 411
     - 526
     - 404
   * - flip-flop D pins, ``u_range_sums``
     - 249
     - 249
     - 248
     - 248
   * - flip-flop D pins, ``u_config``
     - 122
     - 122
     - 123
     - 123
   * - flip-flop D pins, the threshold lane
     - 77
     - 77
     - 77
     - 77
   * - flip-flop D pins, ``u_input``, ``u_line_buffer``, ``u_column_accum``, ``u_regs``, ``u_output``
     - 72
     - 70
     - 72
     - 62
   * - input stream ports into ``u_input``
     - 69
     - 18
     - 67
     - 8
   * - SRAM inputs
     - 36
     - 28
     - 33
     - 27
   * - ``scan_in`` ports to the first SI
     - 20
     - 1
     - 20
     - 1
   * - chain 7 link from ``clk`` to ``hclk``
     - 0
     - 0
     - 0
     - 0
   * - output ports
     - 0
     - 0
     - 0
     - 0
   * - total
     - 1,181
     - 976
     - 1,166
     - 950

All of them are on ``clk``. Of the 1,181 of the first pass, 1,071 came from the
clock stage, 45 from the route stage and 65 from the ECO stage. Sorted by the
slack of their endpoints without them:

- 976 (83%) sit in front of inputs that meet hold without them. The clock
  stage repairs hold on placement estimates with the form of repair that also
  pads ends which already meet its 5 ps margin: it found 384 ends under the
  margin and inserted 1,063 buffers. Release 1.1 moved the route and ECO
  stages to the form that buffers only the ends under the margin (the run
  record of release 1.1, item 5), and the clock stage kept the old form.
- 136 sit in front of inputs that fail only by the 8 ps hold uncertainty: 116
  scan links, 10 input-stream paths, 8 SRAM inputs and 2 D pins.
- 69 sit in front of inputs that fail by more: 41 input-stream paths and 19
  ``scan_in`` paths, whose budgets start at the mean clock arrival with no
  minimum delay, and 9 scan links.

Missed-only hold repair at the clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock stage now takes ``clock_hold_missed_only``, which the derivative's
settings set. With it the stage buffers only the ends under its 5 ps margin,
as the route and repair stages do, and the release's clock stage keeps its
form. On top of the gates without leaves it gave (``make x1-final
THREADS=8``, then ``make x1-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Endpoints served
     - Buffers
     - Of them, meet without
     - Worst without (ps)
   * - scan links (SI from the previous flip-flop)
     - 489
     - 372
     - -13.8
   * - flip-flop D pins, ``u_range_sums``, ``u_config``, the lane
     - 121, 83, 32
     - 121, 83, 32
     - +2.8, +3.0, +3.0
   * - flip-flop D pins, other units
     - 58
     - 46
     - -9.6
   * - input stream ports into ``u_input``
     - 70
     - 1
     - -13.6
   * - ``scan_in`` ports to the first SI
     - 20
     - 1
     - -27.5
   * - SRAM inputs (``wd_in``, ``addr_in``)
     - 9
     - 4
     - -3.3
   * - total
     - 882
     - 660
     -

The clock stage inserted 438, the route stage 186 and the repair stage 258.
Most of the buffers that "meet without" sit in front of ends that would keep
0 to 5 ps of hold without them, inside the flow's 5 ps margin, so they are
the margin's cost rather than padding. The SRAM leads on the final layout
are 36.8 to 43.7 ps at SS and 14.1 to 19.3 ps at FF, and the SRAM inputs keep
9.1 ps of hold at FF at the worst pin (``wd_in`` of
``u_column_accum.g_macro[0].u_sram_gd``) on the flow's extraction.

The ``clk`` tree moved with the placement of fewer buffers: its flip-flops
lie 30.9 ps apart at SS (267.7 to 298.6 ps), 0.9 ps over the 30 ps aim, and
18.1 ps at FF. The latest leaves hang below one wide gate of 74 registers,
which keeps its leaves because its group does not fit one cluster. The tree
builder's own figure for ``clk`` was 30.2 ps after building and 25.9 ps on
the clock stage's estimates after sizing. Listing ``clk`` among the direct
gate clocks as well was tried and dropped: 52 gates lost 118 leaves, and the
``clk`` spread rose to 42.5 ps with 87 ps of clock slew.

Released layout
---------------

``flow/cts.tcl`` is read by release 1.1's clock stage, whose final layout the
later releases start from. Without ``direct_gate_clocks`` the new step walks
no tree and changes nothing. ``make final THREADS=4`` from an empty
``build/cfar`` with the changed script gave a final DEF with sha256
08461981cc12, the value of every release run since 1.1. Its clock stage log
has no line of the new step.

Figures
-------

Clock figures by ``make x1-clock-tree``, sign-off figures by
``signoff run signoff/cfar_x1.toml --only timing,clocks -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Gates without leaves
     - Release: also missed-only hold repair
   * - ``hclk`` at SS, min / mean / max, spread (ps)
     - 172.8 / 187.7 / 204.4, 31.6
     - 169.7 / 179.6 / 188.5, 18.8
     - 168.4 / 179.2 / 188.3, 19.9
   * - ``hclk`` at FF (ps)
     - 91.4 / 98.6 / 106.4, 14.9
     - 89.8 / 95.2 / 102.3, 12.5
     - 89.2 / 94.9 / 101.9, 12.7
   * - ``clk`` at SS (ps)
     - 271.6 / 283.6 / 301.1, 29.5
     - 269.6 / 281.2 / 298.3, 28.6
     - 267.7 / 280.8 / 298.6, 30.9
   * - ``clk`` at FF (ps)
     - 128.5 / 137.0 / 147.2, 18.7
     - 128.0 / 135.8 / 146.4, 18.4
     - 128.1 / 135.7 / 146.2, 18.1
   * - ``hclk`` buffers, gates
     - 170, 64
     - 38, 64
     - 38, 64
   * - worst ``hclk`` register clock slew at SS (ps)
     - 43.6
     - 57.1
     - 56.2
   * - worst clock-pin slew at TT, sign-off (ps)
     - 34.5
     - 40.6
     - see the release record
   * - SRAM clock pins at SS, FF (ps)
     - 241.4 to 248.5, 115.8 to 124.5
     - 239.7 to 246.9, 114.2 to 124.1
     - 238.9 to 246.5, 114.7 to 123.2
   * - SRAM lead at SS, FF (ps)
     - 35.1 to 42.6, 13.2 to 18.5
     - 35.9 to 43.3, 13.0 to 18.8
     - 36.8 to 43.7, 14.1 to 19.3
   * - hold buffers (clock, route, ECO stage)
     - 1,181 (1,071, 45, 65)
     - 1,166 (1,062, 40, 64)
     - 882 (438, 186, 258)
   * - setup at SS, hold at FF, flow's final check (ps)
     - +23.8, +8.1
     - +21.9, +8.1
     - see the release record
   * - setup at SS, hold at FF, sign-off (ps)
     - +32.3, +7.2
     - +27.1, +6.9
     - +30.5, +6.6
   * - sign-off port skew, ``clk`` and ``hclk`` at SS (ps)
     - 11.6, 15.2
     - 11.5, 6.0
     - see the release record
   * - logic cells (spares in, taps and fill out), area
     - 42,546, 7,033.4 um²
     - 42,497, 7,038.0 um²
     - see the release record
   * - router wire, global-route overflow, router violations
     - 316,900 um, 4 edges, 0
     - 316,648 um, 4 edges, 0
     - see the release record

Sign-off's worst setup path moved from the threshold lane to an input-stream
path (``s_axis_tuser`` to ``u_input.held_pixels_q[25]``); the ``clk`` tree
came out 2 to 3 ps earlier after routing. Sign-off's worst hold is now at
``wd_in[48]`` of ``u_column_accum.g_macro[0].u_sram_bg``.

``make x1-checks THREADS=4`` passed every check (reset check on RTL and
netlist, scan shift through the eight chains, SLVT 2.20%, flow check, closure
paths, clock tree, lane count, floorplan and scan, spare reach, stall mark),
and ``make x1-equiv`` proved the final layout equal to the RTL.

Not run
-------

- The whole sign-off, so neither power, IR drop, the decks, the bench on the
  final netlist nor the record check. The slack figures moved by less than
  the record's 2% of the period, and area and wire by under 0.1%; power was
  not measured.
- Clock slew at TT outside sign-off's clock check, which the flow does not
  load.
- The whole sign-off of the release column, which the release record gives.
