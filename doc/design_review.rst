Design review
=============

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it. Each row below gives the failing case,
its severity, the fix that the design carries, and the test or run that
covers it. The second group came from a later reading of the plan. Every
bench run named below passes on the RTL and on the synthesized and final
netlists, and the layout runs are recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - critical
     - Running range sums with no rebuild: a random start or a guard change
       from 3 to 11 over uniform column sums of 3000 left every later hollow
       S1 off by 24,000.
     - Both sliding sums and their column history restart from zero at the
       first beat of each line.
     - Gate simulation from random starts (sign-off ``gatesim``); bench run
       ``guards`` with a guard change between frames.
   * - DR-2
     - major
     - A commit applied at the frame-start beat reached decisions of row
       H-11 (columns 444 to 501) still in the pipeline.
     - A frame-start flag travels with each beat; every stage switches its
       configuration copy when the flag reaches it.
     - Bench run ``guards``: back-to-back frames with a new guard,
       reciprocal, floor and table committed between them, bit-exact.
   * - DR-3
     - major
     - Zeroing rows before a frame at the SRAM read fails, because words for
       a frame's first beats are prefetched in the previous frame.
     - Zeros are applied where the data meets its beat, by that beat's row
       count.
     - Bench run ``extremes``: a bright frame followed by a dark one.
   * - DR-4
     - major
     - Right-edge decisions waited for the next line, so a gap between lines
       broke the latency bound and the last ten rows of a take never left.
     - The output stage emits columns 502 to 511 right after 500 and 501;
       CTRL.FLUSH feeds ten zero lines at the end of a take.
     - Bench run ``gaps`` (latency of every decision, gaps between lines) and
       the flush at the end of ``workload``.
   * - DR-5
     - major
     - Ports took transfers while their logic was in reset, and a
       synchronized AHB reset lost a write in the first cycle after release.
     - ``s_axis_tready`` is gated by the asynchronously asserted core reset;
       clock gates are open in reset; ``ahb_hresetn`` is used directly as an
       AMBA synchronous reset; each reset has a minimum length of 16 ns.
     - Bench run ``resets``: each reset alone and both together, mid-traffic,
       at minimum length, from a random start, with an access in the first
       cycle after each.
   * - DR-6
     - major
     - A core reset in mid-line, or a wrong ``s_axis_tlast``, shifted every
       later line.
     - The block's own counts rule; after a core reset it discards beats
       until a frame start; a mid-line frame start completes the line with
       zeros; sticky error bits record both.
     - Bench run ``framing``: early and missing TLAST, mid-line TUSER,
       ``rst_n`` in mid-line.
   * - DR-7
     - major
     - A one-cycle error pulse into a 2 ns synchronizer is missed about 65%
       of the time.
     - A level request and acknowledge for each error kind, with the sticky
       bit kept on the fabric side.
     - Bench run ``errors`` at random phases.
   * - DR-8
     - major
     - Three square-root bits a cycle need about 800 ps at SS against about
       560 ps of logic a stage.
     - Two root bits a stage.
     - Routed timing at SS meets with the lane's 10 root stages (runs/);
       latency figure.
   * - DR-9
     - major
     - The bench figures as first defined would fail a correct design.
     - Throughput counts pixels over LANES times cycles with
       ``m_axis_tready`` high; latency excludes stalled cycles.
     - ``bench_pixels_per_lane_cycle`` and ``bench_max_latency_cycles``,
       each seen to fail on a planted fault.
   * - DR-10
     - minor
     - The phase-3 line-buffer read returned a cycle late.
     - The beat right after the phase-3 read takes its first quarter straight
       from the macro output; later quarters wait in a held register.
     - Every bench run (the leaving guard row would slip by a beat without
       it) and the latency figure.
   * - DR-11
     - minor
     - SRAM inputs need 50 ps of hold at every corner, more than a flop's
       clock-to-output at FF.
     - SRAM clock pins are clocked about 40 ps ahead of their drivers, and
       hold buffers cover the rest.
     - Clock-tree report of each SRAM's lead at SS and FF and its hold
       (runs/sram-clock-branches.rst, runs/sram-clock-slew.rst).
   * - DR-12
     - minor
     - A combinational check of ``hwdata`` misses the 2.0 ns period with
       1.0 ns budgets on both sides.
     - Writes are decided from a registered copy of ``hwdata`` after one wait
       state.
     - Bench run ``registers``: refused GUARD and RECIP values, writes while
       a commit is pending.
   * - DR-13
     - minor
     - Frames used as coordinate marks would blind 20 rows at every frame
       boundary.
     - A frame is a take of contiguous lines; the interface document says
       when the host starts one.
     - Specification; bench run ``guards`` across frame boundaries.
   * - DR-14
     - not adopted
     - The size limit of 170,000 cells allows 255,000 synthesized cells, more
       than one sign-off level fits on the machine.
     - No change; the lane count is set from the first synthesis.
     - Cell count of the first synthesis in runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-15
     - major
     - Columns 510 and 511 leave five cycles after 500 and 501, so a
       33-cycle chain gives 38 cycles of latency, not 33, and a longer root
       would pass the plan's table while breaking the bound.
     - The chain to the output register is held to 35 cycles; it takes 34
       (8 front end, 25 threshold, 1 output), so columns 510 and 511 leave
       at 39.
     - Bench latency figure: 39 cycles.
   * - DR-16
     - major
     - Error toggles: two errors in consecutive cycles toggle the flag back
       within 709 ps and are missed; a reset of either side alone makes a
       false edge.
     - Level request held until the fabric acknowledges; events during a
       handshake are sent again; neither reset alone creates an error.
     - Bench run ``errors``: paired events and each reset alone after a
       recorded error.
   * - DR-17
     - major
     - ENABLE and COMMIT in one write cross by separate synchronizers; the
       core can take the frame start before it sees the commit, and the whole
       take detects nothing.
     - ENABLE rises towards the core two ``hclk`` cycles after the commit
       request; both crossings are bounded by ``set_max_delay``.
     - Eight of the nine bench runs start with ENABLE and COMMIT in one
       write; a first frame that missed the commit would detect nothing and
       fail bit-exact.
   * - DR-18
     - major
     - A flush after a partial line left the row's last columns inside and
       caused a false framing error at the next frame start.
     - A flush first completes a partial line with zeros, then feeds ten
       lines, and leaves the column count at zero.
     - Bench run ``gaps``: flush after 100 beats of a line.

Review of the plan as built
---------------------------

The plan was read again once the layout had signed off, against the
requirements and the interface document only. Each case was worked through;
the fixes below are in the documents, and the design needed none. One case
did not hold on the design and is marked wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-19
     - major
     - A fabric reset during a commit that a frame start has taken, held in a
       stalled pipeline, followed at once by a new commit: the documents did
       not say whether the new commit is staged over the old one or
       acknowledged by it.
     - The core takes one commit at a time: a taken commit completes in
       every stage unacknowledged, and the next request is copied after it
       (interface, Commit).
     - Bench run ``resets``: a fabric reset of 16 ns during a 2,000-cycle
       stall right after the frame start that took the commit, then a new
       commit in the first cycles after release.
   * - DR-20
     - minor
     - The commit and flush completion bounds ignored stalled cycles.
     - Both bounds count only cycles that are not stalled.
     - Specification.
   * - DR-21
     - wrong
     - After an output stall the skid buffer was thought to keep one beat
       until the next input gap, so columns 510 and 511 would take 40
       cycles.
     - None: each decision is delayed by exactly the stalled cycles, and the
       stalled cycles read from the ports equal the STALLS counter.
     - Latency of every decision under backpressure in the workload run:
       39.
   * - DR-22
     - minor
     - The plan and the interface gave the stall's timing in different
       words, one a cycle off the other.
     - One rule in terms of the two output entries.
     - Bench run ``workload``: stalled cycles read from the ports equal
       the STALLS counter (3,190 of 3,190).
   * - DR-23
     - minor
     - 16 ns holds 22 ``clk`` edges, not 23.
     - Interface says 22.
     - Specification; bench reset runs at 16 ns.
   * - DR-24
     - minor
     - A read in the last cycle of a write to the same register: two rules
       gave different values.
     - The read returns the value after every earlier write.
     - Bench run ``registers``.
   * - DR-25
     - minor
     - Refusals did not say whether unused bits count.
     - Only the field counts.
     - Bench run ``registers``: GUARD 0x13, RECIP 0x40001.
   * - DR-26
     - minor
     - A commit reaching the core while a held mid-line frame start is
       padded had no defined outcome.
     - The held beat counts as taken when it enters, after the pad.
     - Bench run ``framing``: COMMIT written right after a frame start
       taken at column 200.
   * - DR-27
     - minor
     - The plan did not say that shift mode opens the clock gates, so a
       stall value shifting through the chain could freeze them.
     - Every gate's test enable is ``scan_en`` (as built).
     - Scan shift simulation through every chain.
   * - DR-28
     - minor
     - The plan gave setup uncertainty for ``clk`` only.
     - 3% of each clock's period in each mode, as the SDC sets.
     - Sign-off ``sdc`` check.
   * - DR-29
     - minor
     - The floorplan mixed die and core coordinates, and its arm width left
       no room for the halos it named.
     - Both frames stated; pairs stand back to back.
     - Floorplan check.

Review of the repository at closure
-----------------------------------

The repository was read once more after sign-off, with the outline frozen,
and the hand-off views were read against the specification. Each finding
below was fixed at its cause or is marked open, and the runs after the fixes
are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-30
     - major
     - The floorplan sized the core from the cell area on every run, so an
       ECO that added 300 um² of cells would grow the die by about 0.7 um
       each way and move the notch and every pin under the SoC floorplan.
     - Die, core margin and notch corner are fixed figures, derived in the
       plan at 62%; the west and south pins come from a fixed list.
     - Floorplan check holds die, core and notch within 1 dbu; planted
       fault ``floorplan_moved_outline``.
   * - DR-31
     - major
     - The VSS rail ended at the notch edge with an end-of-line marker
       against the notch blockage, and the flow check filtered such markers
       out. The clustering block abuts that edge with its own metal.
     - Rows and rails stop 0.108 um short, M1 to M3 routing sees the notch
       grown by its keep-out, the last line-buffer macro moved 0.16 um west,
       and the flow check counts every marker.
     - Route and ECO with 0 markers, unfiltered; floorplan check measures
       every shape and macro against its layer's clearance; planted fault
       ``floorplan_rail_in_notch_clearance``.
   * - DR-32
     - minor
     - Mutants 15 and 91 of the default draw and 0 and 19 of ``--seed 2``
       survived with no record of why.
     - Each is argued in the run record: none changes an output in any
       state the block reaches after a reset of the minimum length. The
       design and the draws are unchanged.
     - runs/mutants.rst; model test ``test_sigma_ceiling``.
   * - DR-33
     - minor
     - The closure report's register row of the middle stall copy ended at
       an SRAM enable, so that copy's register loads were not shown.
     - Register rows time to flip-flop data pins only, and each endpoint is
       classed by its cell.
     - ``make closure`` (+460.8 ps at a register now); planted fault
       ``closure_sram_as_register``.
   * - DR-34
     - minor
     - A one-lane top elaborated without a word, although the memory
       schedules serve two lanes only.
     - The top stops at elaboration for any lane count but two.
     - ``make lanes`` (in CI); the synthesized netlist is unchanged and the
       final database proves equal to the guarded RTL; planted fault
       ``lanes_guard_one_lane``.
   * - DR-35
     - minor
     - Synthesis and layout bar every fractional-drive cell without a
       written reason.
     - The reason and its figure are in the synthesis script and the plan;
       the list is unchanged for release 1.0.
     - runs/dont-use.rst.
   * - DR-36
     - minor
     - No insertion delay, skew, tree cell count or clock-pin slew was
       given for ``clk`` or ``hclk``.
     - ``make clock-tree`` measures them at SS and FF in both modes; the
       plan and the README quote them.
     - ``make clock-tree``, part of ``make signoff``.
   * - DR-37
     - major
     - The abstract copied the notch's routing obstructions into OBS, and
       the writer's grown shapes covered 194 of the 211 signal pins, all 68
       output pins inside one M5 rectangle. The clustering block could not
       have been placed in the notch or reached the output pins.
     - The views session leaves the notch obstructions out, and OBS is
       clipped to the L with a way cut from each pin to its edge.
     - Abstract check in ``make views``; planted fault
       ``abstract_notch_obstruction``.
   * - DR-38
     - major
     - The timing views carried only the earliest and latest clock
       insertion, whose midpoint lies about 25 ps before the mean arrival
       that the port budgets count from.
     - Each view gives the reference register's early and late arrival as
       two clock-pin attributes; the integration notes say how to use them.
     - Liberty check in ``make views`` holds every port arc to its budget
       from that reference; planted fault ``liberty_slow_output``.
   * - DR-39
     - minor
     - The views' clock-to-output arcs carry no OCV derate, while their
       setup and hold arcs do, so outputs read about 5% fast at the top.
     - Closed. The model writer ignores the derates on these arcs, so
       ``make views`` scales their late tables by 1.05 and their early
       tables by 0.95. The top no longer derates the block.
     - Liberty check in ``make views`` holds every budgeted clock-to-output
       arc within 2% of the block's own arrival at each corner (0.7% at
       most on release 1.0); planted fault ``liberty_underated_output``.
   * - DR-40
     - minor
     - It was not known whether the hand-off SPEF, which had no coupling
       capacitors, had dropped them or folded them to ground.
     - Folded at full value: every net's total equals the coupled
       extraction's. The hand-off SPEF now keeps the couplings.
     - runs/final-and-views.rst (69,869 nets compared).
   * - DR-41
     - minor
     - The timing model leaves out the wire from an output's driver to its
       pin. The budgeted outputs are driven from buffers beside their pins,
       but on the 1.0 layout the eight ``scan_out`` arcs lay 6 to 29% (up to
       95 ps) under the block's own timing: the scan re-order after the
       tree had joined each scan port straight to its new chain end.
     - Closed in release 1.1: the re-order rewires the ports' own buffers,
       which stay beside the pins, and the ``scan_out`` arcs now lie within
       0.5 ps of the block's timing. They have no budget and are timed in
       shift mode only.
     - Liberty check prints the ``scan_out`` arcs against the block's
       arrivals without failing on them; sign-off's port-buffer check.
   * - DR-42
     - minor
     - Release 1.1 must drop into the place of release 1.0, but nothing
       compared a new abstract with the released one. On the first 1.1
       layout a via at an output pin also came 0.079 um (M3) and 0.084 um
       (M4) from the notch, nearer than any shape of release 1.0.
     - Closed: ``views/reference/cfar-1.0.lef`` keeps the released abstract,
       and the drop-in check in ``make views`` fails on any change of the
       outline, the notch, a signal or supply pin, and on any shape inside
       the notch or its layer's clearance. The via keeps both clearances
       (0.031 and 0.072 um) and is printed as a note.
     - Drop-in check; planted faults ``drop_in_moved_pin`` and
       ``drop_in_notch_clearance``.

Review of the release 1.2 change
--------------------------------

Release 1.2 adds the read-only SATURATED register at 0x024. We read the RTL
patch before it landed, against the interface document (Registers,
Transfers, Snapshot, Enable, Resets, Requests that meet, Order and latency)
and the plan (Units, Stall and configuration broadcast, Clocks, resets and
modes, Crossings, Verification). The patch carries one interior bit with
each beat through the output and skid entries, taken from lane 0's edge
tag, and compares T with 0xFFFFFF for each lane at the output register.
Suspected faults were tried in a simulation of the patched RTL outside the
bench, which counts saturated interior words from the transferred beats by
their row and column and compares that count with each snapshot. The
released bench passes 13 of 13 on the patched RTL. DR-44 changed the patch
after the review: each lane's saturated bit now travels with the beat. The
runs named in the rows passed on the patch as it landed (runs/release-1.2.rst).

These cases held, so they have no row:

- Snapshot. The counter takes a beat in the cycle after its transfer, as
  DETECTIONS does, and the copy takes the count with that cycle's events.
  All four counters therefore hold the beats transferred before the
  snapshot edge. In simulation, snapshots in mid-traffic under random
  backpressure matched the transferred beats for both counts.
- Core reset in mid-traffic. Both output entries held interior beats when
  ``rst_n`` fell, and the count after the release held only the beats
  transferred after it (568). The two-bit event count and the entries'
  valid bits clear on the core reset, and the interior bit counts only
  behind a valid beat, so nothing from before the reset is counted.
- Fabric reset in mid-traffic. The fabric copy clears and the core count
  goes on. A read of 0x024 and a write to it in the first ``hclk`` cycle
  after each reset get zero (or the kept copy after a core reset) and OKAY,
  with no wait state for the read and one for the write.
- Edges. The interior columns 10 to 501 start and end on beat boundaries,
  and the row and frame terms are common to both lanes, so the two lanes'
  edge bits are equal at ``LANES = 2``. The five right-edge beats are made
  with the bit clear. Saturated bands over the edge columns and rows,
  frames of 16, 24, 25 and 32 rows, two mid-line frame starts and a flush
  gave 39,332 edge words with T = 0xFFFFFF and none counted.
- Lanes and backpressure. Beats with one lane saturated (84) and with both
  (1,449) were counted exactly, including beats held on ``m_axis`` for up
  to 80 ns and beats that passed through the skid entry.
- Clock gates and crossings. The counter gate opens on a nonzero count or
  the core reset, and the copy gate on the snapshot cycle, as for the other
  three counters. Both take ``scan_en`` as test enable. The four-state reset
  check passes on the patched RTL, and the snapshot word is listed with the
  other three as qualified by the acknowledge.
- Register map. Index 9 decodes 0x024, writes to it are ignored, the other
  unmapped addresses still read zero, ID stays 0x0CFA0B02, and the 32-bit
  sum wraps at 2^32.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-43
     - major
     - The released cases cannot check the new count. Only ``extremes``
       transfers saturated interior words (747, with a single beat in which
       one lane alone is saturated), and it runs with ``m_axis_tready``
       high. ``resets`` has none, so no run holds a saturated beat on
       ``m_axis``, passes one through the skid entry or loses one to a core
       reset. A count taken on ``m_axis_tvalid`` alone passes with
       ``m_axis_tready`` high and read 1003 against 710 under backpressure.
       The ``registers`` run still writes 0x024 and expects zero, which now
       passes only because no snapshot has been taken.
     - The model gives each case's SATURATED count, and the bench counts
       the saturated interior pixels of every transferred beat itself. A
       new case has saturated bands over the edge columns and rows and a
       frame of 14 rows, runs under random backpressure, holds
       ``m_axis_tready`` low on saturated pairs, and takes 25 snapshots in
       mid-traffic, each checked against all four counts of one core cycle.
       It resets each domain alone in mid-frame and reads the counters in
       the first cycle after the release, and resets the core while both
       output entries hold saturated interior pairs under a held
       ``m_axis_tready``. The unmapped-address check moves to 0x028.
     - Bench run ``saturated``; the SATURATED check at the end of every
       other run but ``sweep`` (747 in ``extremes``); run ``registers``;
       sign-off coverage and mutants on the patched design.
   * - DR-44
     - minor
     - The compare hangs on the output register, whose outputs drive
       ``m_axis_tdata``. In the synthesized netlist of the patched RTL the
       port net ``m_axis_tdata[5]`` feeds a NAND5xp2 inside the block, and
       the flop outputs of bits 23 and 37 each feed a NOR4xp25, where
       release 1.1 loaded only the two flag bits. The 48 threshold bits gain
       a load on a path with a 250 ps budget, and a load joined beyond a
       port buffer fails sign-off's port-buffer check.
     - Compare ahead of the output register. Each lane's saturated interior
       bit is formed from the incoming decision word and travels with the
       beat in place of the single interior bit (one flop more in each
       entry), so the count reads only those bits and no ``m_axis`` net
       gets a new load.
     - Sign-off ``electrical`` (port buffers) and ``slack`` on the ECO
       layout; the Liberty check's ``m_axis_*`` margins in ``make views``;
       an assertion in the output stage that both lanes' edge bits agree.
   * - DR-45
     - minor
     - The plan (Stall and configuration broadcast) still gives the
       configuration unit three counters, 31 load-condition gates and 384
       clock gates. The interface document (Snapshot, Requests that meet)
       still says that a snapshot copies three counters. The patch adds two
       gates (386) and 101 registers (16,955 to 17,056 after synthesis),
       one of them the lane 0 edge-tag flop at the decision stage, which
       the release 1.1 netlist does not have.
     - Both documents give the four counters and the new gate and register
       counts for release 1.2.
     - Synthesis of the patched RTL as it landed: 103 new flip-flops
       (17,058) and two gates (386 in all), 59,444 cells.

Review of the release 1.3 change
--------------------------------

Release 1.3 adds the read-only VERSION register at 0x028 (0x0000_0103) by a
metal-only ECO, on a spare base that puts 34 clusters of spare cells into
release 1.2's final layout. We read the RTL patch against the interface
document (Registers, Transfers, Resets) and the new section of the plan
(Spare cells) against the requirements, together with the spare stage as
drafted (``flow/spares.tcl``, ``scripts/spare_report.py``), its first layout
and report, the bench patch as drafted and the metal patch script as
drafted.

We ran the following:

- A test of our own outside the bench, in the simulator, on the patched RTL
  and on release 1.2's. It reads VERSION back to back under core traffic with
  random backpressure, in every ``hclk`` cycle while ``rst_n`` is low and
  after it rises, and with the address phase in the first ``hclk`` cycle after
  each ``ahb_hresetn``. It also writes VERSION with every size, reads it right
  behind a write, and reads every other word address for comparison with
  release 1.2. One four-state run and three runs from random start states
  were made.
- Release 1.2's bench, run ``registers``, on the patched RTL.
- Timing of release 1.2's final database with the flow's extraction and
  SDC, at SS and FF, on the read paths from ``ahb_haddr`` to ``read_data``.
- A what-if on the spare base's database with placement estimates, with a
  spare flip-flop's clock moved onto a released leaf.
- A copy of the spare base with one spare flip-flop clocked and given data,
  run through the spare stage's chain tracing.
- Distances, clearances and counts measured on release 1.2's final DEF and
  on the spare base's DEF and spare list, and Liberty look-ups for the spare,
  tie, leaf and fractional-drive cells at SS, TT and FF.

We only read the spare base's partial sign-off (structure, crossings, frozen,
placement). No sign-off check was run by us, and the VERSION patch had not
been bound or routed when we wrote this, so every figure below for it comes
from release 1.2's database, the spare base and Liberty.

These cases held, so they have no row:

- VERSION read. On the patched RTL, 3,308 reads returned 0x0000_0103 with
  OKAY and no wait state. Of these, 2,073 ran while 3,913 beats left
  ``m_axis`` under random backpressure, and seven had the address phase in
  the first ``hclk`` cycle after ``ahb_hresetn``. Others ran in every
  ``hclk`` cycle during six ``rst_n`` pulses of 16 ns and right after each
  rise. The same test fails all 3,309 checks on release 1.2's RTL. Three
  random start states gave the same result.
- Writes and sizes. A word write to 0x028 ends with OKAY after its one wait
  state and changes nothing. A read right behind it returns 0x0000_0103, and
  byte reads and writes get ERROR.
- Register map. The other 1,017 word addresses that do not depend on traffic
  read the same as in release 1.2, so the decode aliases nowhere. The bench
  patch as drafted reads every word address after the VERSION writes, which
  also catches a decode that answers at 0x02C, 0x068, 0x128 or 0x828.
- Read timing on ``hclk``. On release 1.2's layout the paths from
  ``ahb_haddr`` to ``read_data[0]``, ``[1]`` and ``[8]`` have +358, +360 and
  +182 ps at SS, and the worst read path +131 ps, so even five x1 spares with
  30 um wires fit.
- Spares for VERSION. Cluster c05's two AO22 lie 8.9 to 12.3 um from
  ``read_data[0]`` and ``[1]``, and c06's 14.4 um from ``read_data[8]``. A
  six-literal decode net of the layout (``ahb_haddr[11:8]`` zero, bit 3 one,
  bit 2 zero) is driven 8.4 um from c05.
- Reach. The farthest logic cell is 25.7 um from its nearest grid point, and
  no logic cell lies in the north arm. As placed, every type is within
  26.7 um of every logic cell. The 2,590 cells of the read-data cone, which
  the unit rows of the spare report leave out, are within 22.6 to 25.6 um.
- Notch. The nearest spare is 5.13 um from the notch and the nearest tie wire
  5.17 um.
- Straps. No spare is within 0.1 um of the 313 vertical M5 stripes (nearest
  0.114 um). Note that 16,860 released logic cells lie under a stripe and
  routed clean, so the rule is a margin.
- Ties in the base. 170 TIELO nets carry 3 to 8 loads, 1,190 pins in all
  (35 for each cluster).
- Spare flip-flops in the base. The chains hold 17,054 flip-flops, the
  longest 2,316, and the tree report counts the same 15,788 ``clk`` and 1,270
  ``hclk`` registers as release 1.2. Every spare is placed FIXED.

One case is not settled. The spare base's partial sign-off counts 680 added
cells for 714 spares. The 34 TIEHI cells, whose outputs are open, stand in
its netlist without pins. Whether the frozen check of release 1.3 counts a
TIEHI that the patch connects as an added cell (its goal is ``cells_added``
at most 0) will show on the metal ECO's first frozen run.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-46
     - minor
     - Release 1.2's run ``registers`` writes 0x028 and expects zero as an
       unmapped address. On the patched RTL it fails ("register 028 reads
       00000103, expected 00000000"). The RTL patch is committed, and until
       a bench patch for release 1.3 exists its bench is release 1.2's.
     - The bench patch moves that check to 0x02C and reads every word
       address against its expected value, as drafted. It lands with or
       before any CI step of release 1.3.
     - Bench run ``registers`` on the patched RTL. The new VERSION checks
       fail on release 1.2's RTL.
   * - DR-47
     - major
     - The plan says the mix follows the changes this block has had or can
       expect, but gives no capacity. A read term takes an AO22 for each bit
       and a cluster holds two. Bound nearest first, a 32-bit term finds
       seven AO22 within 30 um of their flip-flops, the 13th at 45 um and the
       32nd at 87 um. Within 30 um of release 1.2's counter there are 13
       flip-flops and 13 XNOR2, and the die holds 68 spare flip-flops where
       release 1.2 added 103. The third AO22 lies up to 45.6 um from a logic
       cell, and the second cluster of any type up to 49 um, beyond the 30 um
       that the plan assumes in Using a spare.
     - The plan gives the capacity around ``u_regs``, ``u_config`` and
       ``u_output`` as measured (seven to twelve read bits and about twelve
       counter bits within 30 um) and says that a larger change is a
       base-layer ECO. Using a spare is derived for the second cluster
       (about 50 um). The spare report adds the distance to the n-th spare
       of each type for the sizes that the plan names.
     - Spare report (``make spare-reach``) on the spare base's final DEF,
       capacity table for the block and the three unit cones (count within
       30 um, 1st to 12th nearest, nearest in another cluster).
   * - DR-48
     - major
     - The plan times only a spare's output. Each patch input taps a released
       net and adds up to 30 um of wire and a pin (5.8 fF) to a driver that
       a metal-only ECO cannot resize. Of the 2,590 read-cone cells 1,200 are
       fractional drive, and an xp33 driver reaches the 320 ps slew limit at
       about 9 fF at SS. The SATURATED decode (``eco_net_061535_``, INVxp67,
       21 loads, 13.2 fF) is at 248 ps at SS now, and with such a tap Liberty
       gives 335 ps.
     - Using a spare gets an input rule. A patch takes each input from the
       nearest equal net whose driver stays under the slew limit at SS with
       the tap, or through a spare inverter pair beside the driver. The
       metal stage reports each tapped net's driver, load and slew before
       routing.
     - Sign-off ``electrical`` and ``slack`` on the release 1.3 layout, and
       the metal stage's report of tapped nets.
   * - DR-49
     - minor
     - The plan says that a gate in a data path only helps hold. VERSION's
       select is a new path from ``ahb_haddr``, whose minimum input delay is
       0, to ``read_data[0]``, ``[1]`` and ``[8]``. These need 30.6, 29.1
       and 20.1 ps of data delay at FF for zero slack, and 3 ps more for the
       goal. The shortest such path, an input buffer, one spare NOR2 and the
       AO22, gives about 35 ps with the early derate, 2 ps over the goal at
       ``read_data[0]``.
     - The plan says that every new path from a port or register is timed
       for hold at SS and FF, gives this budget, and names an inverter pair
       (about 10 ps at FF) as the remedy.
     - Sign-off ``slack`` on the release 1.3 layout, and the metal stage's
       timing of each changed register and tapped net, which stops the
       stage below +3 ps of hold (+60.4 to +102.6 ps at
       ``read_data[0]``, ``[1]`` and ``[8]``, the worse of SS and FF).
   * - DR-50
     - minor
     - A patch on a ``clk`` path "must take the nearest cluster". An x1
       spare beside its load still costs 39 to 55 ps at SS (5.8 fF), more
       than release 1.2's worst slack of +29.8 ps and well over the 8.8 ps
       above the +21 ps goal. The distance does not decide whether it fits.
     - A ``clk`` patch is bound by its path's own slack. The metal stage
       times each patched path with the chosen spare before routing and binds
       only where setup stays at +21 ps or more.
     - The metal stage's timing of each patched path, and sign-off
       ``slack``.
   * - DR-51
     - major
     - A spare flip-flop joins the nearest leaf net of its clock. The worst
       hold at SS in our timing of release 1.2 is +9.5 ps at
       ``g_lane[0].u_threshold.root_stage[6].root[12]``, whose BUFx4 leaf
       holds 15 registers. With ``spare_c05_sdfh_0`` (25 um away) on that
       leaf, hold there falls by 8.7 ps at SS and 3.9 ps at FF (placement
       estimates), to about +0.9 ps, and the leaf slew rises from 34 to
       47 ps. With ``spare_c04_sdfh_0`` (12 um) it falls by 4.7 ps. Release
       1.2 saw the same effect (up to 10 ps on ``hclk`` leaves).
     - A spare flip-flop takes a leaf only where the leaf's registers keep
       their hold and setup goals with the leaf's delay computed with the
       spur at SS and FF. A BUFx8 or larger leaf is preferred, because
       Liberty gives it about half the delay change of a BUFx4 for the same
       spur. The release lists the flip-flop under ``[frozen]`` except with
       its reason.
     - ``make clock-tree`` and sign-off ``slack`` on a layout that uses a
       spare flip-flop. Release 1.3 uses none, so the rule rests on our
       what-if on the spare base and is not yet tested by a layout.
   * - DR-52
     - minor
     - The chain check excuses a spare flip-flop while its scan enable is on
       a TIELO. A copy of the spare base with ``spare_c05_sdfh_0`` clocked by
       ``clknet_leaf_22_hclk`` and fed from a live net still passed ("spare
       flip-flops with scan enable tied low: 68"), so a used flip-flop left
       off the chains goes unseen. The plan allows that.
     - The check excuses a spare flip-flop only when its clock and its scan
       enable are both on a TIELO net. The plan drops the choice to leave a
       used flip-flop off the chains. It joins its leaf's chain, and the
       integration notes give the new chain lengths.
     - Planted faults ``spare_flop_off_chain`` and
       ``spare_flop_off_chain_floorplan`` of the spare configuration: the
       copy above fails ``make scan-shift`` and ``make spare-floorplan``,
       and both pass on the spare base.
   * - DR-53
     - minor
     - The limit of 8 loads for each tie cell is checked only on nets named
       ``spare_*``. Liberty gives TIEHIx1 and TIELOx1 no max_capacitance,
       max_fanout or timing arc, so sign-off's electrical check cannot see
       their load either. The metal ECO names its nets ``version_*`` or
       ``eco13_*`` and puts its value bits on a cluster's one TIEHI, whose
       loads then no check counts.
     - The spare report counts the loads of every TIEHI and TIELO cell by
       master, whatever its net's name, and runs in the release 1.3 checks.
     - Spare report (``make spare-reach``), which counts every tie cell by
       master; planted fault ``spare_tie_overload`` (nine loads on the TIEHI
       of c05 through a net named ``version_one``); on the release 1.3
       layout ``make metal-ties`` in its checks, with planted fault
       ``metal_tie_overload``.
   * - DR-54
     - minor
     - Several figures of the plan differ from the layout and Liberty. Spares
       lie up to 6.7 um from their cluster's centre (c10), where the reach
       budget allows 4.2 um. At 11.5 fF, SS and a 20 ps input slew the x1
       spares take 67 to 85 ps on their slower edge (AO22x1 85 ps), not 54
       to 82, and 60 um of wire adds about 10 ps of its own RC. An inverter
       pair in one cluster gives about 10 to 11 ps at FF, not 13. The unit
       rows of the spare report count only the named registers of each
       unit.
     - The plan quotes the measured spread and keeps the real-distance check
       as the rule, gives the delays with the wire's RC, and says what the
       unit rows cover (or the report classes cells by cone).
     - Spare report (cluster spread, unit cones); Liberty look-ups at SS
       and FF recorded in runs/spare-base.rst.

Review of the one-lane derivative plan
--------------------------------------

The derivative ``cfar_x1`` is the release 1.3 detector at one lane, with four
``fakeram_256x64`` column memories and a rectangular outline. We read the
plan (One-lane derivative ``cfar_x1``), the interface document (One-lane
build) and the integration notes (One-lane macro ``cfar_x1``) against the
requirements, and counted stages and schedules in the released RTL with the
release 1.2 and 1.3 patches. We also read the released bench, the
constraints, the flow scripts and the derivative's draft sign-off
configuration, and looked up the three SRAM abstracts and Liberty models.

We ran only these: ``git diff d499f72 -- rtl/`` (empty), the release 1.2 and
1.3 RTL patches applied in turn to a copy of ``rtl/`` (both apply cleanly),
and LEF and Liberty look-ups. No simulation, synthesis or layout of the
derivative exists yet, so every area, distance and flip-flop count below is
an estimate from the plan's figures and release 1.2's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-55
     - major
     - The one-lane rule in the interface document (Stalled cycles) gives
       how many cycles of a low-ready run are stalled, but not which ones.
       Latency subtracts only the stalled cycles before the cycle in which a
       beat is first presented. Take beat A held on ``m_axis`` in cycle 0,
       with beat B entering the skid entry and an input transfer in the same
       cycle. In cycle 1 the block is stalled and ``m_axis_tready`` is high,
       so A leaves and B moves up. Cycle 2 is the first unstalled cycle after
       the transfer, so ``s_axis_tready`` is low in it. The run (cycles 1
       and 2) is stalled first. B is first presented in cycle 2, so its
       window ends with cycle 1 and holds that run's one stalled cycle. A
       bench that puts the unstalled cycle first, as "low in the first
       unstalled cycle after each transfer" suggests, counts none and reads
       B's latency one cycle high. The plan gives 39 cycles, or 40 if the
       operand stage stays, against a bound of 40.
     - The interface document gives the position. A cycle can be stalled
       only after a cycle that held a beat on ``m_axis`` (``tvalid`` high,
       ``tready`` low), because the skid entry fills only behind a held beat
       and empties only when that beat moves. In each run, the unstalled
       cycle is the one after a cycle that held no beat. When every cycle of
       the run follows a held beat, it is the first cycle. The bench marks
       stalls cycle by cycle by this rule.
     - Workload run of the derivative's bench on the RTL, with the bench's
       stall mark compared each cycle with ``u_output``'s stall register by
       a check bound in for simulation only. The released STALLS check
       (``stall_count_check``) must pass at one lane. A planted fault in the
       bench copy that marks the first cycle of each run unstalled must
       fail that comparison.
   * - DR-56
     - major
     - ``signoff/cfar_x1.toml`` times the derivative with
       ``constraints/cfar_func.sdc``. Its port file gives the 10% SRAM derate
       only to ``*/fakeram_256x128`` and ``*/fakeram7_128x64``, so the four
       ``fakeram_256x64`` macros would be timed at 5%. That is about 11 ps
       short on their 218 ps clock-to-output, and the stall to
       column-memory enable is one of the closure paths. The
       ``fakeram7_128x64`` pattern also matches no cell of the derivative,
       and the CI flow check fails on a constraint that matches nothing.
       ``x1/design.json`` names ``constraints/cfar_x1_func.sdc``, which does
       not exist. The released constraints must stay byte for byte.
     - The derivative gets its own functional and shift SDC and port file
       that derate ``fakeram_256x128`` and ``fakeram_256x64``.
       ``signoff/cfar_x1.toml``, ``x1/design.json`` and the flow settings all
       name those files.
     - CI flow check of ``cfar_x1`` with no unmatched constraint. The
       closure report of ``cfar_x1`` shows the 1.10 late derate on a
       ``fakeram_256x64`` ``ce_in`` path. Sign-off ``timing`` of
       ``cfar_x1``.
   * - DR-57
     - minor
     - Without the operand stage, the range unit's window register also
       drives the digit products. The same flip-flops close the
       window-sum loop (``window_sum2`` plus ``delta_sum2``, 41 bits, back
       into itself). Each bit then goes from about 3 loads to about 12: its
       adder, and both rows of all five digit products spread over the
       multiplier array. The plan decides from the digit-product stage's
       slack alone. The window-sum loop can fail after the decision has been
       taken, because buffering or moving the register toward the
       multipliers slows the loop. The lane's side pipeline (tag, CUT pixel,
       mean and mean-log delays, ``side[19]`` table load) must also lose one
       stage.
     - The decision at the first placement takes the worst setup slack at
       SS of both stages, the window-sum loop and the digit products fed
       from it. The stage goes only if both keep the +21 ps goal. The RTL
       change shortens the side pipeline with the data.
     - The run record of the derivative's first placement gives both
       slacks. Bench runs ``guards`` and ``sweep`` at one lane, bit-exact
       across a reciprocal change at a frame start.
   * - DR-58
     - minor
     - For ``cfar``, every shape keeps the technology's spacing from the
       notch (0.031 um on M1 to M3, 0.072 um on M4 to M7, 1.0 um on M8 and
       M9). That is because the clustering block abuts there with its own
       metal, which may be of any width. In ``cfar_x1`` the same block abuts
       the east edge, and the plan carries no such rule there. Rows and
       straps stay 2.16 um inside, but nothing keeps the router off the
       outermost M4 to M7 tracks of the margin, within 0.072 um of the
       edge. The floorplan check measures against the notch only.
     - The Outline and floorplan section gives the east edge the notch's
       clearances, with the output pins as the only excused shapes. The
       router and the ECO stage see the east edge as an obstruction grown
       by the clearance.
     - Floorplan check of ``cfar_x1`` against the east edge, on the placed
       layout in CI and on the final layout. A planted fault with one M4
       wire 0.05 um from the east edge must fail it.
   * - DR-59
     - minor
     - The plan places spares in the derivative's first layout "by the
       Spare cells rule" with the TIEHI connected. The released spare stage
       (``flow/spares.tcl``) cannot do that. It starts from a routed
       database, fixes cfar's cluster rows at y = 14, 42, 68, 90 and 110 um,
       keeps 5 um from the notch, and ties every input low with the TIEHI
       left open. The plan says the derivative uses cfar's stages with its
       own settings, and a released script stays byte for byte.
     - The plan names a spare step of the derivative, at placement before
       routing. Its grid is derived from the derivative's rows, and it wires
       each TIEHI to one input of the cluster's three NAND2. The spare
       report runs on the derivative's final DEF.
     - ``make``'s spare report for ``cfar_x1`` (reach of every type within
       30 um, 3 loads on every TIEHI, at most 8 on any tie). Sign-off's
       structure check counts no added cell when a patch takes a TIEHI.
   * - DR-60
     - minor
     - The derivative's budgets hold the ``clk`` chains within 10% of each
       other. No check judges chain lengths: the floorplan check judges only
       membership, clock, ends and synchronizer stages. Release 1.2's ECO
       showed that chains drift after the stitch, when chain 4 grew from
       2,245 to 2,316.
     - The derivative's floorplan check fails when the longest ``clk``
       chain exceeds the shortest by more than 10%. It reports the
       ``hclk`` chain apart.
     - Floorplan check of ``cfar_x1`` in CI. A planted fault that moves 200
       flip-flops from chain 0 to chain 1 must fail it.

Cases that held
~~~~~~~~~~~~~~~

- Column memories. In every cycle the difference stage holds column c and
  the update stage holds c-1 or a bubble. The read of c+2 falls on macro
  c mod 2 and the write of c-1 on the other macro. Columns 510 and 511 read
  words 0 and 1 of the next line on macros 0 and 1, while 509 and 510 write
  on 1 and 0. A macro's capture loads only in the cycle after an unstalled
  read. It holds c+2's word until c+2 leaves the difference stage at least
  two cycles later, and the next read of that macro is issued on that same
  edge. A stall gates both the enable and ``read_done``. At full rate each
  256x64 takes one access a cycle, as each 128x64 does at two lanes.
- Frame starts. Zeros for rows before a frame come from the beat's row
  count (``lb_clear_bg`` at row 0, ``keep_*`` in the line buffer). So a
  word prefetched in the previous frame, or never read after a core reset,
  is never used. The first beat taken after a reset or flush is a frame
  start at column 0.
- Line buffer at one lane. ``read_done_q`` is high only in the cycle after a
  read. The next beat leaves at least two cycles later, so the phase-0
  bypass of the leaving-guard word never selects. By then the direct
  quarters hold the new word, and the pending quarters load from
  ``pending_q``. Each of the five streams still makes one access in four
  beats, and each beat makes at most one access per macro
  (``one_access_a_macro``).
- Serialisation. The window register holds a beat for two unstalled cycles
  and loads the next beat on the edge that sends the odd pixel. A stall
  between the pixels freezes both, with the pairing register. Duplicate
  load flags on both pixels are harmless. ``config_applied`` is read only
  in the applying state and staging happens only in the idle state, so the
  second ``table_load`` and ``config_applied`` a cycle later change nothing.
- Right edge. Beat 5 of the next line is taken at least 12 cycles after
  beat 255, and its decisions arrive at cycle 46 (47 with the operand
  stage). The five edge beats enter by cycle 39 (40), so
  ``edge_slots_empty`` holds. Under backpressure a burst beat waits only in
  stalled cycles, because a beat that meets a held one enters the skid
  entry and stalls the block from the next cycle. The last edge beat's
  latency therefore stays at 39 (40).
- Latency table. From the RTL, the window register is at 1 and part,
  square, difference and update at 2 to 5. Pick, delta and window are at 6
  to 8, threshold stages 1 to 25 at 9 to 33 (operands 1, digits and groups
  2 and 3, mean 4, mean squared 5 to 7, variance 8, root 9 to 18, log,
  index and table 19 to 21, scale x sigma 22 and 23, threshold 24, compare
  25), and the output register at 34. Releases 1.2 and 1.3 add no stage
  (1.2 puts saturated bits beside the beat, 1.3 changes only the register
  file). At one lane the odd pixel adds one cycle, which gives 35 and the
  last edge beat 40, as in the plan's table.
- Throughput figure. A correct lane takes 512 unstalled cycles for each
  line's 512 pixels. The window ends on the fifth right-edge beat, so over
  M lines it reads M x 512 / (M x 512 - 7) and stays at or above 1.0 unless
  the last beat waits over 7 unstalled cycles. A lane that idles one cycle
  a beat reads 0.67. One lost cycle a line fails once the window spans 8
  lines or more.
- Counters. The released ``cfar_config`` adds LANES to PIXELS for each beat
  counted, which is one at one lane. The counters are checked against case
  files written by the model, so run ``registers`` catches a count of one
  a beat.
- Sizing. The macros cover 6 x 1,404.48 + 4 x 702.24 = 11,235.8 um² (LEF
  16.72 x 84.0 and 16.72 x 42.0 um), and (6,300 + 11,236) / 0.62 =
  28,284 um², 168.2 um square. At cfar's density at freeze (10,334 um² for
  57,400 cells, 0.180 um² a cell), 36,000 cells give 28,570 um² (169 um)
  and 39,000 cells 29,100 um² (171 um). The line buffer needs 124.5 um of
  the width, and 84 + 21 + 42 = 147 um of the height goes to line buffer,
  hub and column macros. That leaves about 3,500 um² of rows in each of
  four regions: the south band, the hub, east of the column macros, and
  the northeast. The lane's cells (about 55% of the estimate, 3,600 um²)
  fit the two east regions at about 50%. The register file and
  configuration cones of release 1.2 (9,350 cells, about 1,600 um²) fit
  the south band.
- Pins. The west edge takes 36, the east edge 68 and the south edge 107
  (86 AHB-Lite, 4 clocks and resets, 17 scan), about 1.6 um a pin on the
  south edge at 168 um.
- Stall reach. The 256x64 has ``ce_in`` at the top of its pin edge (y 41.4
  of 42 um). The farthest enable, on the westmost column macro, lies about
  151 + 22 = 173 um from the stall register at the middle of the east edge,
  within the plan's 190 um. In ``cfar`` the copies reach their SRAM
  enables with +229.6 ps (front) and +287.6 ps (middle) at SS.
- Scan. Chain 7 holds the ``hclk`` flip-flops, 1,270 with the register map
  unchanged. All eight chains within 10% would need 8,000 to 9,900 ``clk``
  flip-flops, against about 11,200 estimated, which one set per domain
  cannot reach. The plan claims the 10% for the ``clk`` chains only, and
  the strip split gives them within a few flip-flops of each other. The
  longest chain falls from 2,316 to about 1,600.
- TIEHI rule. Three NAND2 inputs go on the TIEHI and 32 inputs on five
  TIELO cells (40 allowed). A bit set as VERSION's were takes two ones, so
  a TIEHI serves two more bits (3 + 4 = 7 loads). That is what c05 needed
  in release 1.3.
- SRAM timing and IR drop. The three fakeram models have the same internal
  power tables, 50 ps setup and hold and 218 ps clock-to-output. At the
  same access rate a 256x64 therefore draws what a 128x64 does, and 2 mW is
  an upper figure. The column macros' power density falls from 4.2 to
  2.8 uW/um² (1.5 mW over 361 um² against 2 mW over 702 um²). Those
  macros held cfar's worst drop, 1.39% on VDD. SRAM power falls from 36 to
  32 mW.
- Released design. ``rtl/`` shows no change since release 1.1, and the
  release 1.2 and 1.3 RTL patches apply in order to a copy.

Plan review findings carried into the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 26 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-X1
     - major
     - At one lane the output is idle every other cycle, so the released
       throughput figure (pixels over cycles with ``m_axis_tready`` high)
       cannot fail. A lane that idles a cycle after every beat reads about
       1.07.
     - The bench divides output pixels by LANES times the cycles from the
       first to the last output beat, less the stalled cycles.
     - Workload run at one lane reaching 1.0, and a planted fault that
       idles the lane a cycle a beat failing the throughput goal. To be run.
   * - DR-X2
     - major
     - A ``generate`` on LANES in the released files renames instances, so
       release 1.1's final DEF changes and release 1.2's frozen table finds
       renamed macros. Editing released files also moves the context of the
       1.2 patch.
     - The released RTL stays frozen. The derivative is a patch series of
       its own, applied after the released patches to a copy in
       ``build/x1/src``.
     - ``make signoff`` from a clean checkout rebuilds release 1.1 to the
       same final DEF (sha256) and passes releases 1.1 and 1.2, the spare
       base and release 1.3. To be run. ``rtl/`` shows no change since
       release 1.1 (checked with ``git diff d499f72``).
   * - DR-X3
     - minor
     - The saturated bit is kept per lane in each output and skid entry. At
       one lane a beat with both thresholds clamped adds 1 instead of 2,
       and 0 when only the even one saturates.
     - Per-pixel bits sized per pixel of a beat. The even pixel's bit is
       formed in the pairing register.
     - A one-lane bench run ``saturated`` with both, only the even and only
       the odd pixel of a beat saturated, against the model. To be run.
   * - DR-X4
     - minor
     - The kit's ``fakeram_256x64`` model ORs a write into the stored word
       and drives X while disabled.
     - The project's own model of the 256x64.
     - Every bench run at one lane bit-exact on the RTL and on the
       synthesized and final netlists with that model. To be run.

Status at the derivative's RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What ran for each row by the RTL freeze (the plan, section RTL freeze), and
what did not.

.. list-table::
   :header-rows: 1

   * - ID
     - Status
   * - DR-55
     - Done. The one-lane bench reads stalled cycles from the ports by the
       rule of the interface document and corrects a guess a few cycles
       later. In sign-off's workload run the 831 stalled cycles it reads
       equal STALLS, and every run measures latency 40. Sign-off's bench may not
       reach inside the design, so ``make x1-stall-mark`` (part of
       ``x1-checks``) runs a copy of it in the simulator. The copy records
       ``u_output``'s stall register (``stall_copy_local``) in every cycle
       and compares it at the end of the run with the bench's settled mark,
       in every cycle that the bench reads. Stalled cycles with no beat
       offered lie outside that reading and are not compared (215 in
       ``workload``, 214 of them during flush lines). The simulator draws
       other backpressure than sign-off's, and its four runs with random
       backpressure pass with these figures:

       - ``workload``: 25,339 cycles compared, 778 stalled
       - ``saturated``: 70,796 compared, 1,889 stalled
       - ``version``: 31,270 compared, 606 stalled
       - ``pairs``: 26,430 compared, 848 stalled

       Built by hand in sign-off's simulator, the copy also passes these
       four runs with sign-off's backpressure (831 stalled cycles compared
       in ``workload``).

       Planted fault ``x1_stall_mark_first_unstalled`` takes the first low
       cycle after each take as the unstalled one. It fails all four runs
       at the first low-ready run whose first cycle follows a held beat
       (cycle 6,561 of ``workload``). STALLS still agrees with the count read at the
       ports (778), and the measured latency rises to 41, which the
       bench's bound also fails.
   * - DR-56
     - Done. ``constraints/cfar_x1_func.sdc`` and ``cfar_x1_shift.sdc``
       name both macro types for the port constraints' derate; the sign-off
       configuration, the design description and the flow name them.
       Sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``slack``
       passed on the first whole run. The derate on a 256x64 enable path
       in the closure report was not looked at.
   * - DR-57
     - Done as a decision: without the operand stage the digit products
       kept +45.6 ps and the window-sum loop +62.7 ps at placement, but the
       placement missed the aim in the column unit, so the stage stays
       (run record of the derivative's first pass). The reciprocal-change
       runs that the removal would need do not apply.
   * - DR-58
     - Done. The floorplan check of ``cfar_x1`` measures every wire, via,
       special wire, pin and macro against the east edge on each layer, with
       the output pins on M4 excused. A router end on M4 whose part within
       the clearance lies inside its own output pin counts as that pin (136
       wire and via boxes on the final layout). On the final layout the
       output nets' pin access comes nearest, at 0.067 um on M2, 0.072 um on
       M3 and 0.072 um on V2 and V3. Every other layer keeps at least
       1.939 um (M4), and M8 and M9 keep 4.626 um. The placed layout keeps
       at least 2.160 um on every layer. The planted fault
       ``x1_wire_at_east_edge`` (an M4 wire 0.05 um from the edge) fails
       the check with M4 at 0.050 um against 0.072.
   * - DR-59
     - Done but for the last case. The derivative's spare step places 29
       clusters before global placement, fixed and dont_touch, with each
       TIEHI on the first NAND2 of its cluster (one load, not three); the
       spare report passes (reach at most 28.6 um, at most 8 loads a tie),
       and the floorplan check fails on the planted fault
       ``x1_tiehi_open``. That sign-off counts no added cell when a change
       takes a connected TIEHI is untested until a metal-only change of
       ``cfar_x1``.
   * - DR-60
     - Done. The floorplan check prints every chain's length and fails when
       the eight chains are more than 10% apart; planted fault
       ``x1_unbalanced_chain`` (1,228 against 1,828) fails it.
   * - DR-X1
     - Done. Workload run at one lane: 1.0003. Planted fault
       ``x1_idle_lane`` fails the workload run at 0.7245.
   * - DR-X2
     - Done. ``rtl/`` shows no change since release 1.1 (``git diff d499f72
       -- rtl/`` is empty). ``make signoff`` on a fresh clone of b7f4c7e
       gave SIGNOFF PASS for ``cfar``, ``cfar_eco``, ``cfar_spare``,
       ``cfar_metal`` and ``cfar_x1``, with release 1.1's final DEF the same
       byte for byte (sha256 08461981...; runs/x1-freeze-clean-signoff.rst).
   * - DR-X3
     - Done. Run ``pairs`` at one lane: 504 beats left with both, 26 with
       only the even and 30 with only the odd pixel saturated, against the
       model. Planted fault ``x1_even_saturated`` fails it.
   * - DR-X4
     - Done. All twelve bench runs pass on the RTL, and sign-off's
       ``gatesim`` (24 of 24) on the synthesized and final netlists, with
       the project's 256x64 model.

Review of the faster speed grade
--------------------------------

The speed-grade section of the architecture plan was reviewed against the
requirements and the released design's documents and records, for faults in
ordinary operation, at limits and mode changes, and against the budgets.
Each finding below has its test or run on the grade as built.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, and result
   * - DR-S1
     - major
     - The worst stall path of releases 1.2 and 1.3 is the local copy into
       the STALLS counter, +30.2 ps at 709.2 ps, so about -51.5 ps at 625 ps,
       and the closure evidence would fail.
     - STALLS counts in a 4-bit low part that the stall reaches, with the
       carry out registered and added to the upper 28 bits in the next
       cycle. The snapshot is formed from registers for both values of the
       stall and the stall selects one, so a snapshot holds every stalled
       cycle up to and including its own.
     - Closure report at 625 ps, SS with OCV: every copy and load-kind row
       single-cycle and positive, the least +79.0 ps, and the local copy
       into STALLS +214.4 ps (runs/, closure record of the grade). The
       stall-snapshot run aims a snapshot at every offset of 256-cycle
       output holds and at the cycles of a low-part carry; it passes, and
       fails on a count a cycle late and on a missed carry. The directed
       counter bench (``make 1600-stalls``) checks 5,717 snapshots, 195 of
       them in a carry cycle, and fails with 195 errors when this cycle's
       carry is dropped.
   * - DR-S2
     - major
     - A bench copy with only the module renamed drops the bench, model and
       case patches of releases 1.2 and 1.3, so SATURATED and VERSION are
       never checked and their planted faults pass.
     - The grade's bench is release 1.3's, eleven runs, renamed, with
       ``clk`` at 625 ps; release 1.3's bench faults are carried into the
       grade's configuration.
     - ``saturated`` and ``version`` pass on the RTL and on the synthesized
       and final netlists (sign-off's ``bench`` and ``gatesim``). The
       seven carried faults (latency, throughput, three SATURATED and two
       VERSION) each fail their run.
   * - DR-S3
     - minor
     - At 709.2 ps the workload's activity would run the core at 88% of
       the grade's rate beside SRAM figures scaled to 1.6 GHz.
     - The bench copy sets ``clk`` to 625 ps; reset lengths stay in ns.
     - Sign-off's power and IR drop come from the workload at 625 ps:
       151.46 mW and 1.57% (release 1.3: 133.73 mW at 709.2 ps).
   * - DR-S4
     - minor
     - A LEF equal to release 1.0's but for the macro name cannot pass: a
       fresh layout has its own obstructions, and FOREIGN differs with the
       name.
     - The drop-in check against release 1.0's abstract holds SIZE, ORIGIN,
       CLASS, SYMMETRY and every pin, judges obstructions by the notch and
       its clearances, and excepts only the MACRO and FOREIGN names
       (``--macro cfar_1600``).
     - ``make 1600-check-drop-in`` passes on the grade's LEF; a copy with
       ``m_axis_tvalid`` one M5 track east fails it (planted fault
       ``1600_drop_in_moved_pin``), as does a FOREIGN origin moved by
       0.1 um.
