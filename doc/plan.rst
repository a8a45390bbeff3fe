Piedmont-CFAR plan
==================

Piedmont-CFAR is the two-parameter CFAR ship detector of a SAR processing
SoC. The SoC places four copies, one per range strip. Each copy takes focused,
detected intensity as 512-pixel range lines on a 32-bit AXI4-Stream and
returns, for every pixel, a detection flag and its threshold on a 64-bit
AXI4-Stream to the ship-clustering block. It is closed as one ASAP7 hard
macro at 1.41 GHz at SS, 0.63 V, 100 C, with 14 SRAM macros.

This document is the specification of the implementation: units, memories,
pipeline, clocks and resets, floorplan and power. What is seen at the ports
and registers is in the interface document, which owns every number that
verification needs.

The RTL is frozen at commit 4582e6e, the first commit whose whole sign-off
run passed. A later RTL change needs a reason from a report, a review or a
failing test.

Size and level
--------------

We build the block flat, as one sign-off level named ``cfar`` with
``LANES = 2``. The two nets that matter most for timing, the stall and the
configuration broadcast, reach every lane, so a partition boundary would put
port budgets on exactly those paths. Since the design is one level, no flat
timing script across levels is needed: sign-off times the whole block flat.

The lane count was fixed from the first synthesis (runs/). At about 110,000
synthesized cells one level would no longer fit a sign-off run on the
machine, and the specification accepts one or two lanes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``cfar_input``
     - input register, frame, row and column counts, framing checks, pad
       and flush beats, decision tags
   * - ``cfar_line_buffer``
     - six 256x128 macros holding the last 24 lines; one write and four
       reads each four-beat word period
   * - ``cfar_column_accum``
     - squares, and per-column background and guard sums of p and p² in
       eight 128x64 macros
   * - ``cfar_range_sums``
     - 21-column and G-column sliding sums, hollow sums
   * - ``cfar_threshold``
     - mean, second moment, variance, square root, table index, scale,
       threshold and compare, one instance a lane
   * - ``cfar_output``
     - output register, skid buffer, stall register, right-edge decisions
   * - ``cfar_config``
     - core side of the commit, snapshot, flush, enable and error
       handshakes; staged configuration, shared table, counters
   * - ``cfar_regs``
     - AHB-Lite slave on ``hclk``
   * - ``cfar_sram_256x128``, ``cfar_sram_128x64``, ``cfar_clock_gate``,
       ``cfar_sync``, ``cfar_reset_sync``
     - wrappers for the macros, the clock-gate cell and the synchronizers

Data flow
---------

The CUT at row r and column c uses rows r-10 to r+10 and columns c-10 to
c+10 less the guard square. Its decision is ready once pixel
(r+10, min(c+10, 511)) has been taken. With R the row being taken, each beat
does the work for its two columns:

- The line buffer writes row R and reads rows R-21 (leaving the background),
  R-10+g (entering the guard), R-11-g (leaving the guard) and R-10 (the CUT
  row).
- The column accumulators square the entering and leaving pixels and update
  the background sums over rows R-20 to R and the guard sums over rows
  R-10-g to R-10+g.
- The range unit keeps the 21-column and G-column sliding sums of those
  column sums and subtracts them into the hollow sums. Both restart from zero
  at the first beat of every line, so no error, random start or guard change
  outlives a line.
- Each threshold lane forms the decision, and the output stage adds the ten
  right-edge decisions of each row after columns 500 and 501.

The SRAMs have no reset. Rows before a frame's first row, and the old column
sums on a frame's first row, count as zero. These zeros are applied where the
data meets its beat, by that beat's row count, because words for a frame's
first beats are prefetched during the previous frame.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - line buffer
     - ``fakeram_256x128``
     - 6
     - 24 line slots of 64 words of eight pixels
   * - column background sums
     - ``fakeram7_128x64``
     - 4
     - column c in macro c mod 4, word c div 4; {S2 u37, S1 u21}
   * - column guard sums
     - ``fakeram7_128x64``
     - 4
     - same mapping; {S2 u36, S1 u20}

Row L of the free-running line count lives in slot L mod 24, in macro
(slot mod 6) at word (slot div 6) x 64 + column div 8. The 22 live rows
(R-21 to R) never share a slot. Each row stream needs one 128-bit word every
four beats. The write and the four reads fall on macros at offsets 0, 3, 4,
10-g and 11+g (mod 6) from row R's, so a fixed phase schedule serves every
guard: phase 0 carries the write and the CUT read, phases 1 to 3 one read
each. Reads are prefetched a word ahead, and read data is captured in the
cycle after the read whatever the stall.

The column macros see one read and one write per column and row. At two
lanes, even beats use macros 0 and 1 and odd beats macros 2 and 3. Reads are
issued on the same pair's earlier beat, and writes go back while that pair is
not being read. The schedule is kept by beat count, so input gaps and stalls
never make a read and a write meet on one macro.

Pipeline and latency
--------------------

Latency counts from the input register that takes the last pixel a window
needs to the output register that holds the decision, less stalled cycles.
The specification's bound is 40 cycles. Columns 502 to 511 leave five cycles
after columns 500 and 501, so the chain to the output register is held to
35 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Ends at
   * - line-buffer data for the beat
     - 1
     - 1
   * - byte products, squares, column sum update
     - 4
     - 5
   * - window picks, window deltas, hollow sums
     - 3
     - 8
   * - operands, S x reciprocal (three stages), mean squared (three),
       variance
     - 8
     - 16
   * - square root, two bits a stage (three in the first)
     - 10
     - 26
   * - leading ones and index, table read
     - 3
     - 29
   * - scale x sigma with the add and saturation (three stages), compare
     - 4
     - 33
   * - output register
     - 1
     - 34

Columns 500 and 501 reach the output register in 34 cycles, and columns 510
and 511 in 39, one cycle inside the bound. Under backpressure a decision is
delayed by exactly the cycles in which the block is stalled, so the latency
as the specification counts it stays at 39. The testbench measures 39 in
every run, the backpressured workload included.

A stage has about 560 ps of logic at SS, once the scan flip-flop's
clock-to-output (74 ps), setup, 21 ps of uncertainty and the 5% derate are
taken from 709 ps. One radix-2 square-root step is about 280 ps at SS in
LVT, so two steps fit a stage and three do not.

Stall and configuration broadcast
---------------------------------

One registered stall freezes every pipeline register and SRAM enable in both
lanes. It is set exactly when both entries of the output skid buffer are
full, and it drops ``s_axis_tready`` in the same cycle. Pipeline registers are
frozen by clock gates, one for each stage and lane region of up to about 64
flip-flops, so the stall drives a few hundred gate enables and 14 SRAM
enables. Its copies share one D input and are placed near their loads. The
stall and broadcast paths are ordinary single-cycle paths with no exception.

Registers that load only now and then have gates of their own, whose enable
is the register's load condition, so each holds the same value in every
cycle as with a feedback multiplexer: the column-sum captures (eight gates
on the read of their macro pair), the line-buffer stream words (eight gates
of 64 flip-flops on the stream's read) and pending quarters (six of 32 on
the quarter's turn), the output and skid beats, and in the configuration
unit the staged fields, the snapshot words and the three counters. These
31 gates came in release 1.1, from the power report of release 1.0, where
1,417 such flip-flops on the free clock took 3.1 mW while loading in a few
cycles of each hundred. The block has 384 clock gates; 233 enable
flip-flops with a multiplexer remain, all behind a stall gate or on
``hclk``.

Release 1.2 adds SATURATED as a fourth counter in the configuration unit,
with its own gate and a gated snapshot word like the other three, so the
block has 386 clock gates. Each beat in the output and skid entries carries
one saturated bit for each lane, formed from the decision word before the
output register, so that the output register drives only its ports. The
bit comes from lane 0's edge tag, which now has a register at the decision
stage, since edges fall on whole beats at two lanes. The fabric copy loads
on the snapshot like the other three. Synthesis gives 103 more flip-flops
(17,058). Release 1.2 is an ECO on the layout of release 1.1
(runs/release-1.2.rst).

A committed configuration is staged in core registers when the request
arrives. The frame-start beat that applies it carries a flag, and each
consumer switches its own copy when the flag reaches it: the guard at the
front end, the reciprocal per lane at its multipliers, the shared 64-entry
table at the table read, and the floor per lane at the compare. Decisions
already in flight finish with the configuration they started with.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Domain
   * - ``clk``
     - ``clk``
     - 709.2 ps (1.41 GHz)
     - 5.0 ns
     - streams, pipeline, every SRAM
   * - ``hclk``
     - ``hclk``
     - 2.0 ns (500 MHz)
     - 5.0 ns
     - AHB-Lite registers

- The clocks are asynchronous. Setup uncertainty is 3% of each clock's
  period in each mode (21.3 ps on ``clk`` and 60 ps on ``hclk`` in ``func``,
  150 ps on both in ``shift``), hold uncertainty 8 ps, derates 5% early and
  late, and 10% on the SRAMs, whose Liberty is typical only. Figures that rest on the SRAM models
  are estimates.
- Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
  clocks at 200 MHz). There is no capture mode.
- ``rst_n`` is asserted asynchronously and released through a two-flop
  synchronizer whose output asserts at once. That output opens every clock
  gate, so the gated control flops see their synchronous reset. A second
  synchronizer, released on the same edge, gates ``s_axis_tready`` beside
  the input stream pins.
- Every clock gate's test enable is ``scan_en``, so in shift mode every gate
  is open and a stall value shifting through the chains freezes nothing.
- ``ahb_hresetn`` is released on an ``hclk`` edge and is used directly as a
  synchronous reset of the fabric registers.
- Datapath flip-flops carry no reset. Control flip-flops use the reset
  synchronously, because ASAP7 scan flip-flops have no asynchronous reset.
  Only the two core reset synchronizer flip-flops stay off the scan chains.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - commit, snapshot and flush requests
     - fabric to core
     - two-flop synchronizer, four-phase handshake
   * - their acknowledges
     - core to fabric
     - two-flop synchronizer
   * - ENABLE
     - fabric to core
     - two-flop synchronizer
   * - line and framing error requests and acknowledges
     - both
     - two-flop synchronizers, four-phase handshake
   * - GUARD, RECIP, FLOOR, TABLE
     - fabric to core
     - qualified by the commit request (held while it is high)
   * - counter snapshot words
     - core to fabric
     - qualified by the snapshot acknowledge
   * - ``rst_n``
     - into the core
     - reset synchronizer

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency``
with its hold check removed. There is no clock group and no blanket false
path.

Cells
-----

Synthesis maps to the kit's LVT cells, with SLVT for combinational cells
only. Flip-flops without a scan twin, the scan flip-flops and the clock gates
are barred, because the scan step and the RTL's gate wrapper place those.
From release 1.1 synthesis may use the kit's fractional-drive logic cells
(``*xp*``, ``*x1p*``), which carry a third to a half of the input
capacitance of x1 and are about 1.7 to 1.9 times slower at the median net
load. Their four HB delay cells stay barred. Release 1.0 barred all 63 of
them, as the kit platform's default does; a trial with them free everywhere
(runs/, Fractional-drive cells) gave 4.9% less cell area but failed
sign-off's electrical check: an INVxp33 that repair put into the
scan-enable tree drove 421 ps at SS against the 320 ps limit, and most
ports got an HB1xp67 delay cell as their buffer.

The rule that frees them keeps them off exactly those nets:

- The layout stages bar every fractional cell, so every buffer that
  placement, the tree and repair insert (port, hold, repair and clock
  buffers), and every cell that repair resizes for slew or timing, is full
  drive.
- After the scan swap, the floorplan stage walks the trees of ``scan_en``,
  ``rst_n`` and ``ahb_hresetn`` from their ports and from the reset
  synchronizers' outputs through every buffer and inverter, and gives each
  fractional cell there, and each fractional driver of a net of more than
  eight loads, the smallest full-drive size of its function
  (``flow/drive.tcl``).
- Repair then lifts any net whose slew at SS would exceed the limit with
  full-drive cells only.

Freeing the cells raised the SLVT share at synthesis from 8.3 to 12%. The
ECO stage therefore gives each SLVT cell back its LVT twin of the same
footprint wherever its paths keep 25 ps of setup slack at SS, most slack
first, which needs no new wire (``flow/vt.tcl``).

Floorplan
---------

The outline was sized once, at RTL freeze, from the synthesized netlist at
62% utilization, counting cells (after the scan swap) and macros over the L's
own core area. The figures below were computed then and are now fixed in the
flow settings, so a change of synthesis settings, the scan swap or an ECO
moves neither the die nor the notch. The floorplan stage prints the
utilization that the netlist reaches in the fixed L and stops when it is over
the 72% allowed after placement. The die is a rectangle whose northeast
corner (40% of the width by 45% of the height) is notched out for the
clustering block. The notch carries a full placement and routing blockage
and lies outside the L's core area.

- The core must also be wide enough for the north arm to hold the three
  line-buffer pairs with their channels: three pairs of 16.72 um macros with
  8 um channels and halos need 124.5 um, and the arm is 60% of the core
  width, so the core is at least 207.5 um wide. Neighbouring pairs stand
  back to back about 0.07 um apart, and the 1 um halo only keeps rows clear
  of the macros, so the arm needs exactly that width.
  At 57,400 cells this and the area give a core of 207.522 x 205.200 um
  inside a die of 211.842 x 209.520 um (a 2.16 um margin, eight rows). The
  notch starts at (126.684, 115.020) in die coordinates, (124.524, 112.860)
  in core coordinates, which leaves an L core area of 34,919 um² and 62.0%
  utilization at the start (runs/).
- The north arm holds the six line-buffer macros upright in three pairs, each
  pair facing a shared channel with its pins. The channels were cut from
  8.01 to 7.96 um (one site) once the outline was fixed, so that the east
  macro of the last pair stands 0.18 um from the notch, clear of the M4
  clearance below. They are flipped top to
  bottom, so the clock pin at the top of each pin edge lies at the hub.
- The eight column macros sit below the arm in two rows of four, facing in
  pairs, with the column update logic (the hub) between them and the line
  buffer. The input stream pins are on the west edge beside the hub.
- The lanes run east along the south band. The output stream pins are on the
  inner edge below the notch, from the inner corner eastwards, so the stall
  register sits at the corner of the L nearest the SRAM arm.
- The AHB-Lite, clock, reset and scan pins are on the south edge.
- The pin placer set the west and south pins at RTL freeze, and their
  positions are read from a fixed list since. The placer starts from a trial
  placement of the cells, so a new run would move the pins with any change
  of the netlist or the rows. The output pins are placed by their own rule
  on the inner edge, which depends only on the power grid.

Notch clearance
~~~~~~~~~~~~~~~

The clustering block abuts the notch with its own metal, which may be of any
width. Every wire, via and pin shape of ours therefore keeps the largest
spacing that the technology LEF asks on its layer from the notch edge, both
the west edge and the south edge:

.. list-table::
   :header-rows: 1

   * - Layers
     - Clearance (um)
     - Rule
   * - M1 to M3
     - 0.031
     - end-of-line keep-out, forward extension
   * - M4 to M7
     - 0.072
     - spacing beside metal wider than 0.025 um
   * - M8, M9
     - 1.0
     - spacing beside metal 1 um wide at a parallel run of 1.8 um
   * - V1, V2
     - 0.018
     - cut spacing
   * - V3 to V6
     - 0.034
     - cut spacing
   * - V7
     - 0.046
     - cut spacing
   * - V8
     - 0.057
     - cut spacing

- The rows that reach the notch stop two sites (0.108 um) short of its west
  edge, and their M1 and M2 rails end with them. Twice the M2 clearance is
  needed, because the rail end keeps its own end-of-line keep-out from the
  grown obstruction below.
- While pdngen, the router and the ECO stage draw metal, the notch
  obstruction on M1 to M3 is grown by the clearance. On M4 to M9 the router
  and pdngen take the notch obstruction for wide metal, and their spacing
  table gives the clearance. The grown obstructions are removed before each
  stage writes its database, so the abstract shows the notch alone.
- A macro's obstructions and pins reach its outline, so the check counts
  each macro's box on every layer its abstract uses.
- The output pins are the only shapes excused. They stand on M5, 0.1 um short
  of the notch's south edge.
- The floorplan check measures every shape against the notch, on the placed
  layout in CI and on the final layout at sign-off, and the flow check counts
  every router marker, those against the notch included.

Clock tree
----------

One tree from ``clk`` drives every core register, and one from ``hclk`` the
fabric registers. The SRAM clock pins are not on
the macro tree that the tree builder would make: each SRAM gets its own
branch from an early tap of the register tree, with a buffer at the tap and a
second buffer beside the macro's clock pin. The SRAM inputs need 50 ps of
hold at every corner, more than a flip-flop's clock-to-output at FF, so the
branches clock each SRAM ahead of the registers that drive it (34 to 78 ps at
SS, 16 to 38 ps at FF), and hold repair covers the rest. The chains are
re-ordered by leaf cluster after the tree, which cut the hold buffers on scan
inputs from 3,011 to 427.

Before the tree is built, the clock stage resizes every clock gate from the
RTL's ICGx2 to ICGx5. The cell has the same function and clock pin load, and
drives a register group, or one level of leaves, without a root buffer
below it. Leaves aim at 50 ps at SS, about 35 ps at TT. After the tree,
each buffer and gate takes the size that centres its registers' arrivals on
the target, with their clock slew inside the leaf limit, and a delay cell
beside the root takes the size that brings the mean insertion delay back to
that of release 1.0, which the SoC top is balanced against. No tap net takes
more than two SRAM branches. The run record on clock tree power gives the
causes and the trials.

The figures below were measured by ``make clock-tree`` on the final layout
of release 1.1 (commit f7a92d4, the layout of its sign-off run), with
extracted parasitics and one session for each mode and corner; release
1.0's figures follow in brackets. Arrivals count from the edge at the clock
port. Neither SDC sets a source latency, so none is included. They are the
late arrivals at SS and the early ones at FF, derates included. Skew is the
spread of arrivals over the clock's flip-flops; the tree builder was given
a 30 ps target, on its own estimate without derates, and the sizing after
it aims each clock's mean at release 1.0's. The SRAM and clock-gate clock
pins are listed apart, because they sit earlier on the tree by design. The
``func`` and ``shift`` modes give the same figures, since they differ only
in the periods and in ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk`` SS
     - ``clk`` FF
     - ``hclk`` SS
     - ``hclk`` FF
   * - flip-flop clock pins
     - 15,717
     - 15,717
     - 1,238
     - 1,238
   * - insertion delay, min / mean / max (ps)
     - 264.3 / 278.3 / 292.7 (262.6 / 276.4 / 293.0)
     - 127.9 / 135.1 / 143.6 (132.1 / 139.7 / 150.3)
     - 168.4 / 176.8 / 180.8 (171.8 / 175.6 / 178.7)
     - 81.5 / 87.6 / 92.3 (83.8 / 86.3 / 88.7)
   * - skew over the flip-flops (ps)
     - 28.4 (30.4)
     - 15.7 (18.2)
     - 12.4 (6.9)
     - 10.8 (4.9)
   * - SRAM clock pins, 14 on ``clk`` (ps)
     - 231.7 to 270.1
     - 115.3 to 135.0
     - none
     - none
   * - clock-gate clock pins (ps)
     - 167.4 to 235.6
     - 82.3 to 115.6
     - 83.1 to 133.8
     - 41.4 to 67.1
   * - clock buffers, clock gates
     - 1,183, 320 (830, 289)
     - 1,183, 320
     - 188, 64 (205, 64)
     - 188, 64
   * - worst slew at a register or SRAM clock pin (ps)
     - 51.3 (44.8)
     - 30.0 (28.0)
     - 46.7 (30.1)
     - 28.8 (20.0)
   * - worst slew on the tree (ps)
     - 66.6 (76.9)
     - 42.8 (41.1)
     - 46.7 (53.2)
     - 28.8 (34.4)

The trees hold no inverters. The ``clk`` buffer count includes the 28 buffers
of the SRAM branches. Most leaves are BUFx4 with about 16 registers each,
where release 1.0 had BUFx8 and BUFx12 leaves of about 25: more buffers, a
fifth less energy a register, and 1.0 mW less in the clock network at TT.
The leaves aim at 50 ps at SS; sign-off's own clock check holds every clock
pin to 60 ps at TT and passes. The ``hclk`` skew is wider than in release
1.0, because its 25 um leaves split the table words' registers; the mean
arrival is release 1.0's within 1.2 ps.

Power
-----

The grid has rails on M1 and M2, straps up to a mesh on M8 and M9, and the
block's supply pins on M9. No signal or clock goes above M7. Static IR drop is
held to 2.5% of each rail, 17.5 mV at TT, with the SRAMs counted at 4 mW for
each 256x128 macro and 1.5 mW for each 128x64 macro (36 mW in all).

Spare cells
-----------

Release 1.3 puts spare cells into release 1.2's final layout, as a change of
the base layers that leaves the function as it is. A later change can then be
made in metal alone: the metal-only ECO takes its gates from the spares, and
the base layers stay as they are.

Expected changes
~~~~~~~~~~~~~~~~

The mix follows the late changes that this block has had or can expect, most
of them in the register file (``u_regs``), the configuration unit
(``u_config``) and the output stage (``u_output``):

- a counter bit, with an XNOR2 for the sum, a NAND2 and an inverter for the
  carry, and a flip-flop
- a decode of one more register address, with NAND2 and NOR2 terms over the
  ten word-address bits and inverters
- a term into a read multiplexer, an AO22 for each data bit
- a register bit, with a flip-flop and an AO22 as its load multiplexer.

Release 1.3's VERSION register is the first such change. It needs a decode
of word address 0x00A and constant terms into bits 0, 1 and 8 of the read
data, about ten gates on ``hclk``.

Each cluster holds the same set:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Cell
     - Per cluster
     - Use
   * - ``INVx1``
     - 3
     - inversions in decodes and carries, or a pair as a hold delay
   * - ``NAND2x1``
     - 3
     - decode and carry terms, or an inverter with the TIEHI on one input
   * - ``NOR2x1``
     - 3
     - decode terms, or an inverter with one input left low
   * - ``AO22x1``
     - 2
     - read terms and load multiplexers, or an AND2 with one pair left low
   * - ``XNOR2x1``
     - 2
     - counter sums and compares
   * - ``SDFHx1``
     - 2
     - register and counter bits, on the design's own scan flip-flop
   * - ``TIEHIx1``
     - 1
     - a constant one; release 1.3 found that a patch cannot use it
       without counting as an added cell (see Release 1.3 VERSION), so a
       patch takes its one from a spare inverter on a TIELO
   * - ``TIELOx1``
     - 5
     - the ties of the cluster's 35 inputs, at most 8 on each

Every spare is LVT and full drive. The fractional cells (``NAND2xp5``,
``NOR2xp33``, ``XNOR2xp5``) are smaller, but a spare can end up driving
100 um of wire (see Using a spare). Even at 60 um (11.5 fF with pins), SS and
a 20 ps input slew, ``NOR2xp33`` takes 177 ps with a 386 ps slew, over the
320 ps limit, where the x1 gates take 67 to 85 ps on their slower edge with
at most 142 ps of slew. Full drive also keeps the layout's rule that every
cell that a layout step places is full drive.

Count and area
~~~~~~~~~~~~~~

The final layout of release 1.2 holds 65,005 logic cells (taps and fill
aside), so 1% is 650. We place 34 clusters of 21 cells: 510 spare gates and
flip-flops and 204 tie cells, 714 in all (1.1%).

- A cluster takes 2.26 um² of cell area, 76.8 um² for the 34. That is 0.74%
  of release 1.2's 10,342 um², inside the 1.5% (155 um²) allowed, and leaves
  the cell area at about 10,419 um² against the spare base's goal of 10,500.
- With every input low, a cluster leaks about 17.5 nW at TT (Liberty), so
  the spares add about 0.6 uW to the block's 1.89 mW of leakage. They never
  switch.

Grid and reach
~~~~~~~~~~~~~~

The L's rows form three bands. The north arm holds only line-buffer macros
and has none.

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
     - y (um)
   * - south band, under the lanes
     - 2.16 to 209.68
     - 2.16 to 55.08
   * - east block, beside the column macros
     - 86.18 to 209.68
     - 55.08 to 102.60
   * - hub, below the line buffer
     - 2.16 to 209.68, and to 126.58 above y = 114.75
     - 102.60 to 120.96

The clusters stand on a staggered grid over these bands. Cluster rows are at
y = 14 and 42 um in the south band and 68 and 90 um in the east block, each
about a quarter of its band from the band's edge, and at 110 um in the
middle of the hub.
Along each row the clusters are 26 um apart, from x = 10 um in the first,
third and fifth rows and from x = 23 um in the second and fourth, so each
row sits half a pitch off the rows beside it. The six grid points that fall
over the column macros are dropped, which leaves 34 clusters. They are
numbered ``c00`` to ``c33`` row by row, from the south row and from west to
east.

Reach is the Manhattan distance from a cell's centre to the nearest spare,
because a patch wire follows the routing grid. On release 1.2's final
layout the farthest logic cell lies 25.7 um from its nearest grid point. The
specification allows 30 um to a cluster that holds every type, which would
leave 4.3 um for the spread of a cluster around its point. The clusters as
placed spread 1.1 to 6.7 um from their centres (c10 the widest), so the
grid alone does not bound the reach. The rule is therefore the real
distance. The spare stage measures it from every one of the 65,005 logic
cells to the nearest spare of each type, and fails when any type is farther than 30 um.
The largest is 26.7 um.

The spare report gives the same figure for the cone of ``u_regs``,
``u_config`` and ``u_output``. A cone holds the unit's registers and clock
gates, which keep the unit's name through synthesis, and the logic in their
fan-in up to the next register, macro or port. Clock, scan-enable and
scan-input pins are not followed, so the clock tree and the chains stay
out. The cones hold 4,290, 5,060 and 400 cells, of which 1,334, 2,399 and
151 are registers and clock gates.

Capacity
~~~~~~~~

A patch often needs several spares of one type in one place: a read term
takes an AO22 for each bit, and a counter takes a flip-flop and an XNOR2 for
each bit. For every logic cell the spare report counts the spares of each
type within 30 um, and gives the distance to the n-th nearest spare of each
type (n = 1, 2, 4, 8 and 12) and to the nearest one in another cluster than
the nearest. The table gives the worst cell of the ``u_regs`` and
``u_config`` cones, and of the whole block, over the types of each row.
``u_output`` lies nearer the grid than both.

.. list-table::
   :header-rows: 1

   * - Types
     - Within 30 um, units / block
     - Other cluster (um), units / block
     - 4th nearest (um), units / block
     - 8th nearest (um), units / block
   * - ``INV``, ``NAND2``, ``NOR2``
     - 3 / 3
     - 36.7 / 46.0
     - 36.7 / 46.0
     - 45.4 / 70.1
   * - ``AO22``, ``XNOR2``, ``SDFH``
     - 2 / 2
     - 36.5 / 48.2
     - 40.8 / 49.1
     - 55.8 / 99.0
   * - ``TIEHI``
     - 1 / 1
     - 38.7 / 46.4
     - 52.8 / 95.2
     - 79.6 / 124.6

At the median cell of a unit, 6 to 7 of each three-per-cluster type, 4 to 5
of each two-per-cluster type and 2 TIEHI lie within 30 um.

A patch may reach to the second cluster, 50 um, which covers the nearest
spare in another cluster from every logic cell. Within it, a change at one
place in ``u_regs`` or ``u_config`` finds at least eight each of INV, NAND2
and NOR2, four each of AO22, XNOR2 and SDFH, and two TIEHI. Elsewhere in the
block it finds four of each gate and two TIEHI. A change that needs more
of a type at one place, such as a read term over more than four bits whose
registers sit together, is a base-layer ECO. A change spread over several
places is counted place by place.

Placement
~~~~~~~~~

- Spares go only into sites that fill holds in release 1.2, nearest first
  around their grid point, once the fill is removed. No released cell
  moves.
- No spare is placed within 5 um of the notch edges. A tie wire then stays
  far outside the notch clearances (0.031 to 1.0 um by layer), which the
  floorplan check measures on the final layout.
- No spare is placed under an M5 strap. The grid drops a via stack from each
  M5 strap to the M2 rails at every row, which takes the M3 and M4 tracks
  above a cell's pins. The placer checked pin access for the released cells
  there, but the spares are set by script, so they keep 0.1 um clear of each
  strap, read from the database.
- Spares are named ``spare_cNN_TYPE_K`` (for example ``spare_c07_nand2_1``
  and ``spare_c07_tielo_0``), and their tie nets ``spare_cNN_low_K``. Every
  spare is dont_touch and fixed in place.

Ties
~~~~

Every input of every spare is tied low, to the nearest of its cluster's five
TIELO cells that has room, with at most 8 pins on each. Outputs stay open,
and the TIEHI's output too until a patch uses it. We tie low rather than
high for three reasons:

- The flip-flop's clock must stay low, and its scan enable low so that it
  would take D. D and the scan input are tied low with them.
- The expected patches use the OR-type spares partly: an AO22 with one pair
  left low is an AND2 (a decode gating a data bit into the read
  multiplexer), and a NOR2 or an XNOR2 with one input left low is an
  inverter. A NAND2 used as an inverter takes a logic one, which a spare
  inverter on a TIELO gives (the open TIEHI cannot serve; see Release 1.3
  VERSION).
- Leakage does not decide it: the logic of a cluster leaks 11.7 nW at TT
  with every input low and 10.7 nW with every input high.

The tie nets are the only nets that the spare stage routes. A metal-only ECO
that uses a spare cuts its pins from the tie net and leaves the other pins
on it.

Liberty gives ``TIEHIx1`` and ``TIELOx1`` no max_capacitance, max_fanout or
timing arc, so the sign-off's electrical check does not see their load. The
spare report counts the loads of every TIEHI and TIELO cell, found by its
master whatever its net is called, and fails above 8. A patch that renames
a tie net or puts its constants on the TIEHI stays counted. Release 1.2's
own 89 tie cells carry 1 to 4 loads.

Spare flip-flops, scan and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 68 spare flip-flops are clocked by nothing. Their clock pins are tied
low, so they are not sinks of either tree, and the tree of release 1.2 keeps
every cell, place and sink. Their scan inputs and scan enables are tied low
and their outputs are open, so they are on no chain, and the chains keep
their lengths (2,316 flip-flops in the longest). A never-clocked flip-flop
holds an unknown value in four-state simulation, which reaches nothing
because its output is open.

The chain checks (the scan shift and the floorplan check) count a
``spare_*`` flip-flop apart only while it is unused, with its clock and scan
enable on a TIELO, its D and scan input on a tie cell, and its output open.
Every other scan flip-flop must be on a chain.

A metal-only ECO that uses a spare flip-flop stitches it into the chain of
the leaf that clocks it, and the integration notes give the new chain
lengths. The leaf is chosen by hold, not by nearness. A spur of up to 30 um
adds about 5 fF to the leaf buffer and delays every register on the leaf.
In the design review's estimate (DR-51), a 25 um spur on a BUFx4 leaf with
15 registers lowered their worst hold by 8.7 ps at SS and 3.9 ps at FF, and
a 12 um spur by 4.7 ps at SS.

- A leaf takes a new sink only when every register on it has at least
  +12 ps of hold at SS and at FF beforehand, the +3 ps goal and 9 ps for the
  spur. A leaf within 9 ps of the goal takes none.
- A BUFx8 or larger leaf is preferred. For 5 fF more on a 12 fF leaf at SS,
  Liberty gives a BUFx4 6.6 ps more delay and a BUFx8 3.6 ps. Of the 1,225
  leaf buffers, 145 are BUFx8 or larger.
- Once the flip-flop is bound, setup and hold of the leaf's registers and of
  the flip-flop's own paths are timed at SS and FF with the spur. The
  release lists the flip-flop under the ``[frozen]`` except list with its
  reason, because the clock tree gains a sink.

Using a spare
~~~~~~~~~~~~~

- A patch gate may take a spare in the second cluster, up to 50 um from
  the patch (see Capacity), with its load as far on the other side. That is
  100 um of wire, 17.3 fF at 0.173 fF/um or 18.4 fF with pins. At SS with a
  20 ps input slew the x1 gates then take 100 to 120 ps on their slower
  edge (``AO22x1`` 120 ps) with at most 222 ps of slew, and the flip-flop
  155 ps from clock to output. The wire's own RC, at 32.3 ohm/um, adds about
  32 ps. From the nearest cluster (60 um of wire, 11.5 fF) the gates take 67
  to 85 ps and the wire about 12 ps. These figures put the whole wire at the
  driver, which overstates the gate delay a little.
- The register file's read data is on ``hclk`` (2.0 ns), which takes that
  easily.
- A patch on a ``clk`` path (709 ps, +29.8 ps of setup at SS in release 1.2)
  is bound by its path's own slack, not by nearness. An x1 spare beside its
  load still takes 39 to 55 ps at SS with 30 um of wire (5.8 fF), more than
  that slack. The metal stage times each patched path at SS and FF with the
  chosen spare before routing, and binds only where setup stays at the
  +21 ps goal or above. A change that no binding fits is a base-layer ECO.
- Each patch input taps a released net and adds up to 30 um of wire
  (5.2 fF) and the spare's pin (0.36 to 1.46 fF) to that net's driver, which
  a metal-only change cannot resize. Of the 65,005 logic cells, 29,867 are
  fractional drive, and an xp33 driver reaches the 320 ps slew limit at
  about 9 fF at SS. A patch therefore takes each input from the nearest net
  of equal value whose driver stays under 320 ps at SS with the tap,
  preferring a full-drive driver. Where none lies within reach, it taps
  through a spare inverter pair placed beside the driver, which then sees
  one ``INVx1`` pin (0.6 fF) and a short stub. Every tapped net is timed
  with its tap before routing, for its slew at SS and the setup and hold of
  its released loads, and the metal stage reports each tapped net's driver,
  load and slew.
- A gate added to an existing data path only adds delay, so hold gets
  better there. A patch can also make a new path, such as VERSION's select
  from ``ahb_haddr``, whose minimum input delay is 0: it needs about 30 ps
  of data delay at FF for zero hold slack at ``read_data[0]``. Every new
  path from a port or register is therefore timed for hold at SS and FF
  with the +3 ps goal, and a pair of spare inverters is the remedy. The
  VERSION patch kept +60 to +103 ps (the worse of SS and FF).
- A spare flip-flop can miss hold at FF on a short path to a released
  register, as new registers did in release 1.2 (21 hold buffers for 103
  flip-flops). A metal-only ECO cannot add cells, so a pair of spare
  inverters serves as the delay, 10 to 12 ps at FF with 1 fF on its output
  and more with wire.

Release 1.3 VERSION
-------------------

VERSION (0x028) reads 0x00000103 in release 1.3. The change is metal-only on
the spare base: the patch lives in spare cells that the base already holds,
and only their nets are routed again. Three bits of the read-data register
(``u_regs.read_data`` bits 0, 1 and 8) are set in the new value, so only
their data inputs change. The patch was built in three steps:

- The equivalence checker compares the spare base with the synthesis of the
  release 1.3 RTL, register by register. It names the three data inputs and
  gives a witness for each.
- ``scripts/metal_patch.py`` simulates both netlists over every value of
  the witness's leaves. Each input differs only under one product of 18
  port literals, a word read (``ahb_hsel``, ``ahb_hready`` and
  ``ahb_htrans[1]`` high, ``ahb_hsize`` = 2, ``ahb_hwrite`` low,
  ``ahb_hresetn`` high) of word address 0x00A, and the old input is 0 there.
- The select (``version_select``) is built by two NAND2 and one NOR2 from
  four nets that the layout already has: the read strobe, two partial
  address decodes and one pair of address bits. Each changed bit then takes
  an AO22 in front of its flip-flop, ``D = old & 1 | select & value``,
  whose keep pin (A2) and value pin (B2) sit on a logic 1 of the AO22's own
  cluster: a spare inverter whose input is on one of the cluster's TIELO
  cells. The cluster's TIEHI is left open, because sign-off counts a tie
  cell that had no connection as an added cell.

A later value is set the same way, bit by bit:

- A bit that goes from 1 to 0 keeps its AO22, and its value pin moves from
  the cluster's logic 1 to one of the cluster's TIELO nets. Only those two
  nets are routed again, inside the cluster.
- A bit that goes from 0 to 1 takes one more free AO22 near its flip-flop,
  wired like the three above, and ``version_select`` gains one load. The
  layout stage does this by itself from the new RTL.
- The stage would handle a bit that goes from 1 to 0 by stacking a second
  AO22 and an inverter on the first, so the tie is moved by a short edit of
  the database instead.

Release 1.4 flush and bus-reset mends
-------------------------------------

Release 1.4 changes the flush control and ``hreadyout`` and nothing else, so
VERSION still reads 0x00000103. The patch set in ``eco/1.4`` follows release
1.3's, and the derivatives take it before their own series.

- The flush start pulse (``flush_go``) no longer waits for an advance cycle.
  The input stage's pending flag runs on the free clock, so a request that
  reaches the core during an output stall holds ``s_axis_tready`` low from
  the next cycle, and the flush starts with the first unstalled cycle.
- A request that the fabric raises again while a flush runs, after a fabric
  reset dropped the running flush's own request, is held as
  ``flush_waiting``. It keeps the ready low and starts the next flush in the
  running flush's ``flush_done`` cycle.
- ``ahb_hreadyout`` is ``bus_ready || !ahb_hresetn``. The reset's path to the
  port is a false path in the functional constraints. Its assertion has no
  clock, and at its release ``bus_ready`` is already high (assertion
  ``ready_at_reset_release``), so the port does not change then.
- In ``cfar_x1`` the one-lane turn is carried across a stall by a flip-flop
  of its own (``odd_turn_q``), so the cycle after an idle high-ready cycle is
  low even when a stall comes between.

The release is a functional ECO on release 1.3's final layout, like release
1.2's on release 1.1's. The patch is synthesized with release 1.3's
constraints, so the registers keep their names, and it takes the changed
register inputs and ``hreadyout`` at its port buffer. ``cfar_x1`` and
``cfar_1600`` are new runs of their own flows on release 1.4's sources.

Verification
------------

- A bit-exact reference model of the ports, written from the interface
  document, checks its hollow sums against a brute-force window sum.
- The top-level testbench plays cases written by the model and checks every
  output beat in order, the AHB responses, the reset rules and the
  counters. It has nine runs: ``workload``, ``guards``, ``extremes``,
  ``gaps``, ``framing``, ``errors``, ``resets``, ``sweep`` and
  ``registers``. The release 1.2 bench, a patch on the released one, adds
  the SATURATED checks and a tenth run, ``saturated``.
- Sign-off runs the testbench on the RTL and on the synthesized and final
  netlists from random starts, measures coverage, and draws mutants.
- The mutant runs in runs/ catch 29 of 30 mutants and 19 of 20 in control
  logic with the default draw, and 28 of 30 and 20 of 20 with seed 2. Each
  of the four survivors is shown there to change no output. Sigma never
  exceeds 0x7FFF8, which the model's tests check for every reciprocal.
- The project's own scripts add a four-state reset check, the SLVT share, a
  scan shift through every chain, the floorplan and scan targets, and the
  flow check that CI applies after routing.

One-lane derivative ``cfar_x1``
-------------------------------

After release 1.3 we build a second macro, ``cfar_x1``: the same detector at
``LANES = 1``, the other lane count that the specification accepts. It
decides one pixel a cycle, half the rate of ``cfar``, with four 256x64
column memories in place of the eight 128x64 and a rectangular outline
without the notch.

It keeps from ``cfar``:

- the ports and their widths, with two pixels a beat on both streams
- the register map of release 1.3, SATURATED and VERSION included
- the formats, both clocks, the ``func`` and ``shift`` modes and the port
  budgets
- the static IR-drop limit of 2.5% a rail, routing on M1 to M7 with power on
  M8 and M9, and the Vt rule (SLVT on at most 25% of cells)
- the latency bound of 40 core cycles

ID bits 7:0 read 1. VERSION reads 0x00000103, as in release 1.3, so
software tells the two macros apart by ID. The interface document's section
One-lane build gives what else differs at the ports.

Level and names
~~~~~~~~~~~~~~~

- ``cfar_x1`` is a flat sign-off level of its own. Its top module is
  ``cfar_x1``, the ``cfar`` design at one lane, so the LEF macro, the
  Liberty cell and the netlist carry that name. Both macros can sit in one
  library of the SoC.
- Its sign-off configuration (``signoff/cfar_x1.toml``) includes the level's
  locked limits (``signoff/cfar_x1.limits.toml``). These hold the clocks,
  port budgets, IR limit, layers and goals of ``cfar``, the SRAM powers below
  and a ceiling of 72,000 cells. The die joins them at the RTL freeze.
- Clock names (``clk``, ``hclk``), mode names and port prefixes are those of
  ``cfar``. The flow's stages are those of ``cfar``, with settings and a
  floorplan script of the derivative's own.

Source and patches
~~~~~~~~~~~~~~~~~~

The released RTL stays as it is. A ``generate`` on the lane count written
into the released files would rename every instance inside it and move the
context lines of the released patches. Release 1.1 would then no longer
rebuild to its final DEF, the frozen table of release 1.2 would find renamed
macros, and the patches of releases 1.2 and 1.3 would stop applying (DR-X2).

The derivative's changes are therefore a patch series of their own. The build
copies the released RTL to ``build/x1/src`` and applies the patches of
releases 1.2 to 1.4 and then the derivative's, as it does for the ECOs. The
same holds for the bench, the model and the test cases. ``make signoff`` still
rebuilds release 1.1 to the same final DEF and signs off releases 1.1 and 1.2,
the spare base, release 1.3 and release 1.4 as before.

Memories at one lane
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - line buffer
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - 6
     - as in ``cfar``: 24 line slots of 64 words of eight pixels
   * - column background sums
     - ``fakeram_256x64``, 16.72 x 42.0 um
     - 2
     - column c in macro c mod 2, word c div 2; {S2 u37, S1 u21}
   * - column guard sums
     - ``fakeram_256x64``
     - 2
     - same mapping; {S2 u36, S1 u20}

The line buffer is unchanged. Each row stream still needs one 128-bit word
every four beats, which at one lane is every eight cycles. Its schedule is
kept by beat count, so it serves both lane counts, and for every guard from
3 to 11 a macro sees at most two accesses in eight cycles.

The column unit updates one column a cycle. The column that leaves the
difference stage reads the word of column c+2, which lies on its own macro,
and the column that leaves the update stage writes its word back. The two
stages are adjacent, so they hold consecutive columns or a bubble, and
consecutive columns lie on different macros. A line has an even number of
columns, so this holds across line ends too. A read and a write therefore
never meet on one macro, whatever the gaps and stalls. The parity comes from
the column count, not from a cycle count.

At full rate each 256x64 takes one read and one write every two cycles, so
one access a cycle. That is the rate of each 128x64 at two lanes, for the
same bits in half the macros. As in ``cfar``, read data is captured in the
cycle after the read whatever the stall and held until its column uses it,
and the zeros for rows before a frame are applied where the data meets its
column, by that column's row count.

The kit's ``fakeram_256x64`` model ORs a write into the stored word and
drives X while disabled, as its 256x128 model does. We write our own model
of it, as for the other two macros (DR-X4).

The ten macros cover 11,236 um² (six of 1,404.5 um² and four of
702.2 um²). For IR analysis we count 4 mW for each 256x128, the
specification's figure and now an upper bound at half the access rate, and
2 mW for each 256x64. The 2 mW is the 128x64's 1.5 mW at the same access
rate, raised for twice the depth. The SRAMs then draw 32 mW in all.

Beats and pixels
~~~~~~~~~~~~~~~~

- The block takes a beat at most every other cycle. ``s_axis_tready`` is low
  in the first unstalled cycle after each transfer, and pad and flush beats
  keep the same spacing.
- The line buffer works on whole beats, as in ``cfar``. The column unit
  sends the two pixels of a beat down the lane in consecutive unstalled
  cycles, even column first. A stall between them holds the odd pixel.
- A pixel's column is twice the beat index plus its place in the beat (0 for
  the even pixel, 1 for the odd one). The released edge test in the input
  unit forms it as the lane count times the beat index plus the lane, which
  is wrong at one lane.
- The output stage pairs the decisions. The even pixel's decision waits in a
  pairing register, and the beat enters the output register with the odd
  pixel's decision.
- State that ``cfar`` keeps per lane is kept per pixel of a beat, two of each
  at either lane count: the decision word and the saturated bit of each output
  and skid entry, and the edge tag that travels with the beat. The even
  pixel's bits are formed in the pairing register. PIXELS adds two for every
  beat, DETECTIONS counts both flags of a beat, and SATURATED counts every
  saturated interior pixel (DR-X3).
- Decided beats are presented at most every other cycle. The five constant
  right-edge beats (columns 502 to 511, T = 0xFFFFFF, no detection) leave
  one a cycle right after the beat of columns 500 and 501, as in ``cfar``.
- After backpressure, a beat held in the skid entry follows the one ahead of
  it in the next cycle.

The right-edge beats cannot meet the next line's decisions. The first beat
of the next line that decides a pixel (beat 5) is taken 12 cycles after the
last beat of the line at the earliest, and its decisions reach the output
register at least 46 cycles after that last beat. The right-edge beats have
left by cycle 40.

Pipeline and latency at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage counts are those of the released RTL (releases 1.2 and 1.3 add no
stage). The odd pixel of a beat enters the column unit one cycle after the
even one, so it ends every stage a cycle later. Cycles count from the input
register that takes the beat, and stalled cycles are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stages
     - Even pixel ends at
     - Odd pixel ends at
   * - input register
     - 0
     - 0
     - 0
   * - line buffer (window register)
     - 1
     - 1
     - 1
   * - column sums (byte products, squares, differences, update)
     - 4
     - 5
     - 6
   * - range sums (picks, deltas, window sums)
     - 3
     - 8
     - 9
   * - threshold lane: operands, S x reciprocal (3), mean squared (3),
       variance
     - 8
     - 16
     - 17
   * - threshold lane: square root
     - 10
     - 26
     - 27
   * - threshold lane: log of sigma, table index, table read
     - 3
     - 29
     - 30
   * - threshold lane: scale x sigma (2), threshold, compare
     - 4
     - 33
     - 34
   * - pairing and output register
     - 1
     - 35
     - 35

The decisions for columns 500 and 501 thus reach the output register 35
cycles after the last beat of their line is taken, and the last right-edge
beat follows five cycles later, at 40. That is the specification's bound
with no margin, so we plan one stage less:

- The threshold lane's operand stage registers the window sums again beside
  the lane's copy of the reciprocal. It is there so that the reciprocal
  broadcast reaches the multipliers of two lanes within a cycle.
- With one lane the range unit's window register can feed the digit
  products directly, and the lane's reciprocal copy loads with the window
  register instead. Interior decisions then take 34 cycles and the last
  right-edge beat 39.
- The stage goes only if placed timing allows it. The decision is taken at
  the first placement of the derivative, from the setup slack at SS of the
  digit-product stage fed straight from the window register, and is
  recorded in that run's record and under RTL freeze below. If the stage
  stays, latency is 40.
- At the first placement the stage stayed (RTL freeze below): without it
  the digit products and the window-sum loop kept +45.6 and +62.7 ps, but
  the placements missed the placed-timing aim in the column unit (-196.1
  and -77.2 ps), where the committed RTL placed at +8.1 ps. Latency is
  therefore 40 cycles at the right edge and 35 in the interior.

Stall and broadcast
~~~~~~~~~~~~~~~~~~~

One registered stall freezes every pipeline register and SRAM enable, with
the pairing register among them, as in ``cfar``. Its copies share one D
input and are placed toward their loads: the input and line-buffer copy
along the lower edge of the line buffer, the middle copy at the column
macros and the range unit, and the lane copy in the lane. On this floorplan
the farthest SRAM enable lies about 190 um (Manhattan) from the stall
register. The stall and broadcast paths stay single-cycle paths without an
exception, and their report at SS with OCV is closure evidence as for
``cfar``.

The reciprocal and floor have one copy in the single lane, and the shared
table has one read multiplexer.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle. The clustering block abuts its east edge. The
floorplan follows the data from west to east.

- The input stream pins are on the west edge, the output stream pins at the
  middle of the east edge, and the AHB-Lite, clock, reset and scan pins on
  the south edge.
- The six line-buffer macros stand upright along the north edge from the
  northwest corner, in three pairs that each face a shared channel of about
  8 um with their pins. They take 124.5 um of width, as in ``cfar``, and are
  flipped so that the clock and enable pins lie at their lower end.
- The four column macros stand upright below the west end of the line
  buffer, in two facing pairs (about 83 um wide), beside the input stream
  pins. The column unit and the line buffer's stream registers (the hub) sit
  between them and the line buffer. Line buffer, hub and column macros take
  about 147 um of the height.
- The lane (range unit and threshold chain) runs east from the hub, below
  the line buffer and east of the column macros. The output stage, skid
  buffer and stall register sit at the middle of the east edge beside the
  output pins, level with the lower edge of the line buffer.
- The AHB-Lite slave sits along the south edge with its pins. The active
  configuration and the table sit between the slave and the lane's table
  read.
- The clustering block abuts the east edge with metal of any width, so our
  shapes keep there each layer's clearance of the released notch edge. The
  output pins on M4 reach the edge, and the router's wire inside a pin
  counts as part of it.

The placer keeps the floorplan's rule but not every detail of the last
two items. On the final layout of the release, the range unit runs along
the south edge below the column macros, the lane's stages climb the east
strip from the square root (155, 37 um) to the compare (164, 129 um), and
the output stage sits beside its pins at (167, 94 um). The AHB-Lite slave
and the configuration sit in the middle of the east strip, not along the
south edge, because the 1,024-bit table path (register file, staged table,
active table, lane table read, about 3,000 flip-flops) pulls them towards
the lane's table stage. Cells fill 50.6% of the free sites. At the
placer's density target of 0.70 about 4,000 um2 of sites stay empty, most
of it between the column macros and the east strip (x 100 to 115 um,
y 45 to 70 um), where nothing pulls cells. That area is not the read-path
band, a spare cluster, a blockage or a halo. A placement at a target of
0.55 filled it and gained no timing (+18.5 ps against +15.9 ps after
routing), so the floorplan is kept (``make x1-density``).

Sizing
~~~~~~

We size the outline once, from the first synthesis of the derivative, at
62% utilization. The count takes the cells after the scan swap and the
macros over the rectangle's core area. The die, core, rows, macro places and
pin places are then fixed in the flow settings, so later netlist changes
move none of them. As for ``cfar``, the floorplan stage prints the
utilization that the netlist reaches and stops above the 72% allowed after
placement.

The figures below are plan estimates until that synthesis:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - synthesized cells
     - about 36,000
     - 40% fewer than release 1.2's 59,430, as the specification expects
   * - cell area
     - about 6,300 um²
     - release 1.2's 0.174 um² a cell
   * - macro area
     - 11,236 um²
     - ten macros
   * - core area at 62%
     - about 28,300 um²
     - (6,300 + 11,236) / 0.62
   * - core, die
     - about 168 um square, die about 172 um
     - 2.16 um margin (eight rows), as in ``cfar``

The 40% may be optimistic. Release 1.1's synthesized netlist (58,955 cells),
with each unnamed cell given to the unit of the first register that it
drives, holds about 20,200 cells a lane: 14,800 in a threshold lane, 4,000
in a lane of the column unit and 1,500 in a lane of the range unit. Taking
one lane from release 1.2 would leave about 39,000 cells (34% fewer) and a
core near 29,100 um² (about 171 um square). Both fit the floorplan above,
which needs at least 124.5 um of width for the line buffer and 147 um of
height for the macro stack, and the first synthesis decides.

Spares from the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative holds spare cells from its first layout, by the Spare cells
rule of this plan: the same cluster of 21 LVT full-drive cells, a staggered
grid, at most 30 um from every logic cell to a spare of each type, at most 8
loads on a tie cell, no spare under a strap, the same names, and every spare
fixed and dont_touch. The flow places them in the first layout, so a later
change of ``cfar_x1`` can be made in metal alone. At the density of ``cfar``,
one cluster for about 700 um² of logic area, the derivative takes about 25
clusters (525 cells, about 57 um² of cell area), an estimate until the
floorplan is fixed.

One rule differs. Each cluster's TIEHI is connected in the base layout,
where it drives one input of the cluster's first NAND2 spare, whose other
input stays on a TIELO; the other two NAND2 spares have both inputs on a
TIELO. Sign-off counts a tie cell that had no
connection in the base as an added cell, so in release 1.3 a patch could not
take its logic one from the TIEHI (see Release 1.3 VERSION). With the TIEHI
connected, a patch takes its one from that net, and a NAND2 used as an
inverter keeps its TIEHI input.

Scan, clocks and power
~~~~~~~~~~~~~~~~~~~~~~

- The scan ports keep their widths. Chains are stitched by location after
  global placement. With one set a clock domain the ``hclk`` chain (1,270
  flip-flops) and seven ``clk`` chains (about 1,564 each) would stay 23%
  apart, so chains 0 to 6 hold ``clk`` flip-flops and chain 7 takes the
  ``clk`` flip-flops left over ahead of the ``hclk`` ones. All eight are
  balanced within 10% (1,528 each at the RTL freeze). The one link from
  ``clk`` to ``hclk`` runs from the later tree to the earlier one and needs
  no lockup latch; the shift-mode constraints time its hold, which the
  ``clk`` to ``hclk`` exception leaves in for the scan inputs of the
  ``hclk`` registers.
- One tree from ``clk`` on the south edge drives the core registers, and one
  from ``hclk`` the fabric registers. Each SRAM has its own branch from an
  early tap of the register tree, so its clock pin is about 40 ps ahead of
  the registers that drive it. The 256x64 asks 50 ps of setup and hold at
  every corner, like the 256x128, which is more than a flip-flop's
  clock-to-output at FF. Hold repair covers the rest. The lead is built of
  cells and shrinks with them, to 13 to 19 ps at FF on the final layout,
  where sign-off reads at least 6.9 ps of hold at the SRAM inputs.
- Each of the 64 scale-table words on ``hclk`` is driven by its own gate,
  with no leaf below it. Placement spreads a word's 16 registers over 20 to
  64 um, and under the 25 um leaf limit the tree builder hangs leaves below
  48 of the gates, a level deeper than the rest of the tree. Unlike in
  ``cfar`` it does not feed those gates earlier. The derivative's clock
  stage takes the leaves out again, so the ``hclk`` flip-flops lie
  within 19.9 ps at SS instead of 31.6. The widest words see up to 56 ps of
  clock slew at SS, over the 50 ps that the leaves aim at, and 40 ps at TT.
- The derivative's clock stage repairs hold only at the ends under its
  margin, as the route and repair stages do. The clock stage of ``cfar``
  also pads ends that meet it, which gave 976 of the first pass's 1,181 hold
  buffers; the derivative ends with 882.
- The power grid is that of ``cfar``: rails on M1 and M2, straps up to a mesh
  on M8 and M9, and the supply pins on M9. Static IR drop is held to 2.5% of
  each rail with the 32 mW of SRAM power above.
- The cell rules of ``cfar`` apply, fractional-drive cells and the SLVT
  share included.

Derivative budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - cells
     - about 36,000 synthesized (39,000 by the unit split above); ceiling
       72,000 in the limits
   * - macro area
     - 11,236 um² (ten macros)
   * - core area at 62%
     - about 28,300 um²
   * - SRAM power for IR
     - 4 mW a 256x128, 2 mW a 256x64, 32 mW in all
   * - static IR drop
     - 2.5% of each rail
   * - latency
     - 40 cycles (39 planned)
   * - throughput
     - one pixel a cycle between stalls
   * - SRAM clock lead
     - about 40 ps ahead of the driving registers
   * - scan
     - eight chains, ``clk`` chains within 10% of each other

Verification at one lane
~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench is written for two lanes. The derivative's testbench is
a copy that make patches, changed by someone other than the RTL's author. It
sets the lane count, reads stalled cycles by the one-lane rule of the
interface document, counts the counters by pixel, and prints the throughput
figure below. Every released run (``workload``, ``guards``, ``extremes``,
``gaps``, ``framing``, ``errors``, ``resets``, ``sweep``, ``registers``,
``saturated`` and ``version``) runs at one lane, on the RTL and on the
synthesized and final netlists with our 256x64 model, and a twelfth run,
``pairs``, holds beats with both, only the even and only the odd pixel
saturated. Coverage and mutants run at one lane too. The bench copy also
takes each configuration number when its fork is reached, so all twelve runs
pass in the project's simulator as well as in sign-off's.

The throughput figure (``FIGURE pixels_per_lane_cycle``) divides the output
pixels by the lane count times the cycles from the first output beat to the
last, less the stalled cycles. A correct design gives 1.0 at either lane
count, and the workload run must reach 1.0. The released figure divides by
the cycles with ``m_axis_tready`` high, which cannot fail at one lane because
the output is idle every other cycle. With ``m_axis_tready`` low in 40% of
cycles, a lane that idles a cycle after every beat (2/3 pixel a cycle) reads
about 1.07 there (DR-X1).

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
   * - throughput at one lane
     - workload run; a planted fault that idles the lane a cycle a beat
       fails the goal
   * - saturated pixels counted by pixel
     - run ``pairs`` with both, only the even and only the odd pixel of a
       beat saturated, against the model
   * - 256x64 model
     - every run bit-exact on the RTL and the netlists
   * - released designs unchanged
     - ``make signoff`` rebuilds release 1.1 to the same final DEF (sha256
       compared) and passes releases 1.1 and 1.2, the spare base and release
       1.3; the released RTL files show no change since release 1.1

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 33a9836: the patch series of
x1/ (RTL patch sha256 918aa266...) on the sources of release 1.3, with the
released stage count, so latency is 40 cycles at the right edge and 35 in
the interior. Its first whole sign-off run (commit 7d30642, the same RTL)
passed every check that judges the design and failed only the record of the
new level, whose figures were then recorded; the clean-checkout
``make signoff`` of commit b7f4c7e then signed it off (SIGNOFF PASS, 29
checks) with the released configurations. The outline was sized from the
first synthesis (37,847 cells; 6,497 um² after the scan swap and 11,236 um²
of macros need 28,602 um² of core at 62%) and is fixed at a die of
173.286 x 173.610 um and a core of 168.966 x 169.290 um. A later RTL change
needs a reason from a report, a review or a failing test. Release 1.4's
mends were such a change (x1-v1.1, commit 32c882a): the series was rebased
onto release 1.4's sources, and its input stage now carries the one-lane
turn across a stall.

Faster speed grade ``cfar_1600``
--------------------------------

The grade is release 1.4's design (release 1.3's before 1600-v1.1) with
``clk`` at 625 ps (1.6 GHz), with the same function, ports, registers, port
budgets in ps and latency bound. Its sources are release 1.4's with a patch
series of the grade's own, which the
build applies to a copy in ``build/1600/src`` after the released patches, as
for ``cfar_x1``. A stage has about 480 ps of logic at SS.

RTL changes at 625 ps
~~~~~~~~~~~~~~~~~~~~~

The first trial placed release 1.3's RTL unchanged at 625 ps (SS, OCV,
uncertainty, ideal clocks, no setup repair) with a WNS of -86.1 ps. Most
stages missed by 4 to 26 ps, which layout repair is expected to recover, so
their RTL is unchanged. The square root keeps two bits a stage. Two paths
needed the RTL, and the grade's patch changes only these.

Input stream. The worst path ran from ``s_axis_tuser`` through the column
and frame decode into ``u_input.busy_q`` (-86.1 ps), and 70 ends in the
input unit failed (pad, held beat, counts, history, slot and row). After the
320 ps input budget there is no room for that decode.

- The beat (``tdata``, ``tvalid``, ``tlast``, ``tuser``) is now taken by a
  port register (``u_input.port_*``) whose D pins are wired straight to the
  port buffers. The decode runs on that copy in the next cycle, and the old
  input register becomes the beat register behind it. This adds one stage.
- The port register's clock gate closes only while a taken beat waits for
  its decode, which happens in a stall and, for a mid-line frame start, while
  ENABLE is low. ``s_axis_tready`` is low in both cases.
- ``s_axis_tready`` keeps its single AND of flip-flop outputs, and it behaves
  cycle for cycle as in release 1.3. After a mid-line frame start the ready
  must fall in the next cycle, before the copy is decoded. One term of the
  busy flag therefore still starts at the pins: ``tvalid`` and ``tuser``
  with the ready and the line's open state after this cycle. Without it the
  block takes one more beat and holds it through the pad, and the framing
  run of the testbench fails.
- A mid-line frame start enters as the first pad beat of its line when it
  is decoded, so the pad and the held beat keep release 1.3's cycles. A flush
  may start in the cycle that decodes the last taken beat, which keeps
  release 1.3's order.
- A taken beat is decoded in the next advance cycle even if ENABLE has
  fallen, because it was taken while ENABLE was high. A mid-line frame start
  waits for ENABLE, like any pad beat.
- The PIXELS snapshot adds the pixels of a beat that waits in the port
  register, so a snapshot still holds every beat transferred up to its
  cycle.

STALLS counter (DR-S1). The worst stall path of releases 1.2 and 1.3 runs
from the local stall copy into the 32-bit STALLS increment
(``u_output.stall_copy_local`` to ``u_config.stalls[31]``). It was +30.2 ps
routed at 709.2 ps, about -51.5 ps at 625 ps, and +77.6 ps in the trial's
placement.

- The count is split into a 4-bit low part and a 28-bit upper part. The
  stall reaches only the low part's clock gate, a carry flip-flop and the
  snapshot's select.
- The carry out of the low part is registered and added to the upper part
  in the next cycle, on a clock gate of its own.
- The snapshot value is formed from registers for both values of the stall,
  with the registered carry and, for a stalled cycle with the low part at
  15, this cycle's carry. The stall selects one of the two. The two carries
  never come together, because the low part is zero in the cycle after a
  carry, so the upper part gains at most one.
- A snapshot therefore holds every stalled cycle up to and including its own,
  and the count wraps at 2^32 as before.

On the grade's final layout the local copy reaches the count and the
snapshot with +214.4 ps, and the least stall row is +79.0 ps (Layout at
625 ps below).

Results at placement (SS, OCV, uncertainty, ideal clocks, no setup repair):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Path
     - Release 1.3 RTL
     - Grade RTL
   * - input stream row
     - -86.1 ps, 70 failing
     - +81.6 ps, none failing
   * - ``s_axis_*`` to the port register
     - decode in front
     - +174.3 ps
   * - ``s_axis_tuser`` and ``tvalid`` to ``busy_q``
     - -86.1 ps (``tuser``)
     - +130.1 ps
   * - ``s_axis_tready``
     - +17.3 ps
     - +62.2 ps
   * - local stall copy to the STALLS count and snapshot
     - +77.6 ps
     - +237.5 ps
   * - stall and broadcast row
     - +77.6 ps
     - +206.8 ps

The worst input-stream path is now internal (``column_q`` to ``busy_q``).
The other rows move with the placement although their RTL is unchanged. At
the grade's placement the column update shows -315.5 ps, where an
OAI221xp5 in the column unit drives 13.8 fF at a slew of 504 ps that the
placement's repair left, and the hollow sums and table read show -15.4 and
-17.0 ps. These are for the layout's repair steps (Layout at 625 ps below).

Latency is 35 cycles for columns 500 and 501 and 40 for the last
right-edge beat, at the bound (release 1.3: 34 and 39). Synthesis gives
60,743 cells, 17,095 of them flip-flops, and 388 clock gates.

Verification of the grade's RTL:

- Release 1.3's eleven runs on the grade's sources in the simulator: every
  run ends with BENCH PASS, and ``resets`` fails only the released
  assertions that judge the pipeline before its first reset. The workload
  gives a latency of 40 cycles, 1.0 pixel a lane cycle, and STALLS equal to
  the 3,155 stalled cycles read at the ports.
- The sign-off bench passes all eleven runs, with latency 40 and 1.0 pixel a
  lane cycle.
- ``make 1600-stalls`` runs a directed bench of the configuration unit
  alone, since the released runs do not catch a snapshot in the cycle of a
  low carry (the planted fault below passes all of them). About 5,700
  snapshots are checked against a reference count, among them about 200 in
  a cycle with a carry out of the low part, 190 in the cycle after one, and
  snapshots across the wrap at 2^32. The fault ``stalls_carry_late``, which
  drops this cycle's carry from the snapshot, fails it with 195 errors.
- No released run has a flush request reach the core while a beat waits in
  the port register, and none stalls while a mid-line frame start waits
  there, because the testbench applies backpressure to the workload,
  saturated and version runs alone. Two directed runs of our own cover both.
  ``make 1600-flush-decode`` aims the request at every cycle from two
  before to three after the transfer of one or two beats, and ``make
  1600-frame-stall`` holds the output for 1 to 8 cycles around 25 mid-line
  frame starts. Both compare every output beat with the model and judge
  ``s_axis_tready`` in every cycle. They pass on the RTL and on the final
  netlist, and fail on four planted faults that pass every released run
  (run record Speed grade decode cases).

Layout at 625 ps
~~~~~~~~~~~~~~~~

The grade is laid out by the release's stages in release 1.0's L, with
these settings of its own (``flow/1600/settings.tcl``):

- Spares: 37 clusters of 21 LVT cells on the staggered grid of
  ``cfar_x1`` (rows 24 um apart, clusters 26 um apart), placed and fixed
  with the floorplan, 5 um clear of the notch. Every spare type lies within
  the 30 um reach of release 1.3 from every logic cell (24.6 um at most).
- Placement: a second slew repair after legalization. Legalization moved
  cells up to 27 um and left 41 nets over their slew limit, the worst an
  OAI221xp5 at 504 ps (-315.5 ps on the column update).
- Clock stage: hold repair only at the ends under the margin, as in
  ``cfar_x1``.
- Routing: a marker clean-up that pads the cells named in the router's
  leftover markers and routes their nets again.

The SRAM clock lead keeps its aim of 40 ps at SS. At 625 ps the SRAM
inputs keep 28.0 ps of setup on the final layout, so the lead serves hold
alone; an aim of 30 ps gained no setup and added hold buffers. The leads
that the taps give are 16.3 to 81.5 ps at SS and 7.4 to 39.8 ps at FF.

The placed WNS at SS is -26.4 ps, within the 31 ps gate, and the clock stage
meets timing before the first route. The RTL is frozen at commit 4b5fedd,
whose first whole sign-off passed every check that judges the design.
Sign-off reads +17.6 ps of setup at SS and +4.8 ps of hold at FF; the
figures by class are in the run record of the grade's closure.
