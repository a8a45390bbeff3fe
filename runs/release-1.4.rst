Release 1.4: flush requests, the one-lane ready and hreadyout at a bus reset
============================================================================

Release 1.4 mends four faults that release 1.3, ``cfar_x1`` (x1-v1.0) and
``cfar_1600`` (1600-v1.0) share or, for the third, that the one-lane build
alone has. Two of them lose a whole frame. The mends are one patch set in
``eco/1.4`` applied after release 1.3's, so the three macros take the same
RTL change:

- ``cfar`` release 1.4 is a functional ECO on release 1.3's final layout
  (``make r14-final``, ``signoff/cfar_r14.toml``). Releases 1.1 to 1.3 and
  the spare base are rebuilt as before and keep their final DEFs.
- ``cfar_x1`` and ``cfar_1600`` are new runs of their flows on release
  1.4's sources, with their patch series in ``x1/`` and ``1600/`` rebased
  onto them (x1-v1.1 and 1600-v1.1).

The figures come from the clean run at the end (Runs), unless a line says
otherwise.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - FLUSH written while the output stalls the block: in the first unstalled
       cycle the waiting frame start transfers, the flush then pads its line,
       and the new frame's later beats are discarded (in ``flush_stall`` on
       release 1.3, one row of the new frame left)
     - ``cfar_config`` formed ``flush_go`` from FLUSH_IDLE, the synchronized
       request and ``advance``, so the stall held the request off, and in
       the first unstalled cycle the ready still came from the cycle before
     - ``flush_go`` no longer waits for ``advance``: the input stage's
       pending flag runs on the free clock and holds the ready low from the
       cycle after the request, through the stall
   * - A flush request that reaches the core while a flush runs whose own
       request a fabric reset cleared: the ready rises for two cycles (one in
       ``cfar_x1``) between the flushes and the frame is lost
     - a request was served only from FLUSH_IDLE, which the running flush
       reaches at ``flush_done``, one cycle after the input stage let the
       ready rise
     - ``flush_waiting`` (FLUSH_RUNNING, the earlier request dropped, a new
       one high) holds the ready low, and ``flush_go`` starts the next flush
       in the running one's ``flush_done`` cycle
   * - ``cfar_x1``: after a high-ready cycle in which no beat entered, a
       stalled cycle stood in for the low cycle that must follow, so the
       stalled cycles read from the ports came out one short
     - the one-lane turn was carried across a stall by ``beat_valid``, which
       is set only when a beat entered
     - ``odd_turn_q``, a flip-flop of ``odd_turn_next`` on the free clock,
       carries the turn across the stall
   * - ``hreadyout`` stayed low after an asynchronous assertion of
       ``ahb_hresetn`` until the next ``hclk`` edge
     - ``ahb_hreadyout`` came from the data-phase flip-flops alone, which
       ``ahb_hresetn`` clears only at an edge
     - ``ahb_hreadyout = bus_ready || !ahb_hresetn``, with the assertion
       ``ready_at_reset_release`` and a constraint (below)

In ``cfar_x1`` the ready is low in the cycle after every flush beat anyway,
so the ``flush_waiting`` term of its ready changes nothing at the ports; the
start of the next flush in ``flush_done`` is what closes its gap. The term
stays, since the patch set is shared.

The interface now gives the ready's count for a request that reaches the
core while a flush runs, and says that a request that reaches the core in a
stalled cycle holds the ready low from the next cycle (interface, Input ready
after a mid-line frame start or a flush).

Bus reset to hreadyout
----------------------

The mend gives a path from the ``ahb_hresetn`` pin through one gate to
``ahb_hreadyout``. With the AHB-Lite budgets of 1.0 ns in and 1.0 ns out in a
2.0 ns cycle it cannot be met as a bus path: the first ECO run without an
exception missed it by 192.9 ps at SS. The assertion of the reset has no
clock, and at its release the data-phase flip-flops behind the port were
cleared at the ``hclk`` edges while the reset was low, so ``hreadyout`` is
high on both inputs of the gate and does not change. The RTL assertion
``ready_at_reset_release`` (``!ahb_hresetn |=> bus_ready`` on ``hclk``) holds
the second point in every bench run. ``constraints/cfar_bus_reset.sdc`` puts
one false path from ``ahb_hresetn`` to ``ahb_hreadyout``, read by the
functional SDCs of release 1.4, ``cfar_x1`` and ``cfar_1600``; every other
path keeps its bus budget. The timing views carry the arc (``ahb_hresetn`` to
``ahb_hreadyout``; at SS with a fast input edge and the pin's own load, 74.4
to 93.3 ps on release 1.4, where the ECO put one gate beside the port
buffer, and 141 to 183 ps on the derivatives' fresh layouts), so a top can
time it as it sees fit. Shift mode keeps the path timed, and meets it
with the shift period's margin.

Tests
-----

Each fault has runs of the project's own benches that fail on the RTL before
the mend and pass after it. The decode bench (``tests/decode_cases_tb.sv``)
and the one-lane port bench (``tests/x1_cases_tb.sv``) are port-only and
compare every output beat bit-exactly with the model.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run (targets)
     - Before the mend (release 1.3; the grade and one-lane RTL of fc05902)
     - Release 1.4, ``cfar_1600``, ``cfar_x1``
   * - ``flush_stall``: FLUSH during an output stall, six trials, whole and
       100-beat last lines (``r14-``, ``1600-``, ``1600-...-netlist``,
       ``x1-flush-stall``)
     - FAIL on all three: "s_axis_tready 1, expected 0 (not stalled, 2561
       unstalled cycles of pad or flush left)"; one-lane: "the frame start
       transferred 0 unstalled cycles after the hold"
     - PASS; the ready low for exactly 1 + P + 2560 unstalled cycles (one
       lane: 1 + 2(P + 2560), judged against its lower bound)
   * - ``flush_twice`` / ``flush_rerun``: ``ahb_hresetn`` 300 to 2,300
       cycles into a flush, then FLUSH again
     - FAIL: "s_axis_tready 1, expected 0 (cycle 2622 of the low run, 5184
       expected)"; one-lane: "the frame start transferred after 5101 counted
       cycles, before two flushes could end"
     - PASS; the low run exactly 2 + 2560 cycles longer than with ENABLE
       alone
   * - ``idle_ready`` (``x1-idle-ready``): tvalid gaps, 50% backpressure,
       stalled cycles read from the ports against STALLS
     - FAIL: "STALLS counted 4086 stalled cycles, s_axis_tready shows 3975",
       0 hits of the idle, stall, unstalled case
     - PASS: 4141 against 4141, the case hit 65 times
   * - ``bus_reset_ready`` / ``bus_reset``: ``ahb_hresetn`` 0.1 to 1.8 ns
       into a write's wait state or a refused read's first ERROR cycle
     - FAIL: "hreadyout 0 0.05 ns after ahb_hresetn fell"
     - PASS
   * - ``registers`` run of the release 1.4 bench (sign-off's bench on all
       three macros): four bus resets in data-phase cycles
     - FAIL with the reset term undone: "bus reset: hreadyout 0 0.05 ns after
       ahb_hresetn fell 0.40 ns into the write's wait state"
     - PASS

The bench change came from sign-off's mutants on the first 1.4 layout:
survivor 108, ``ahb_hresetn`` stuck at 1 in ``hreadyout``'s reset term,
lived because the released bench never reset the bus with ``hreadyout`` low.

Planted faults, each run by hand on a fresh clone and then by sign-off's
``faults`` check in the clean run: ``tests/faults/mend_fault.py`` undoes one
mend (``stall-wait``, ``waiting-ready``, ``reset-ready`` on release 1.4 and
the grade; ``stall-wait``, ``idle-start``, ``turn-valid``, ``reset-ready`` on
``cfar_x1``), and each makes its run fail with its CHECK FAIL line. Undoing
``waiting-ready`` alone on ``cfar_x1`` passes ``x1-flush-rerun``, as said
above, so its fault plants ``idle-start`` instead.

Release 1.4 ECO
---------------

The patched RTL is synthesized with release 1.3's script and constraints.
A first synthesis with release 1.4's own constraints renamed two registers
(``write_wait`` and ``error_first`` mapped without their synchronous reset),
which made the patch 2 new registers, 24 changed and 42 logic cells; with
release 1.3's constraints the registers keep their names and kinds.

``scripts/eco_patch.py`` now also changes an output whose function differs,
at its port buffer's input (``hreadyout``), and ``flow/functional_eco.tcl``
takes a name prefix (``r14``), since release 1.2's ECO had used the
``eco_*`` names that the first run collided with. Releases 1.2 to 1.3 were
rebuilt with both changes on a fresh clone and their final DEFs are the
released ones.

The cell and net counts are sign-off's ``frozen`` figures against release
1.3's final DEF. Power is at TT on the workload run and, like IR drop, an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells added (goal at most 36, 1.5 times the patch), removed, moved,
       resized
     - 0, 0, 0, 0 (against the spare base)
     - 31 (the patch's 20 logic cells and 4 inverters, 6 hold buffers and 1
       buffer of the repair), 14, 0, 0
   * - nets whose wiring changed (``nets_rerouted``)
     - 21
     - 388
   * - synthesized cells, without macros
     - 59,450
     - 59,448
   * - cells in the layout, taps and fill aside (714 spares among them)
     - 65,719
     - 65,736
   * - cell area (um²), goal at most 10,440
     - 10,419
     - 10,420
   * - setup at SS (ps), goal at least +21
     - +29.7
     - +29.7
   * - hold at FF, SS (ps), goal at least +3
     - +6.3, +7.1
     - +6.3, +8.2
   * - worst Liberty setup margin at SS (ps)
     - 27.6 (``s_axis`` inputs)
     - 28.8 (``s_axis`` inputs)
   * - power (mW), goal at most 134.2
     - 133.73
     - 133.73
   * - IR drop (estimate)
     - 1.38%
     - 1.38%
   * - router markers, deck DRC
     - 0, 0
     - 0, 0

The worst setup and hold paths are release 1.3's, untouched by the patch.
The ECO's flow check read +25.66 ps of setup and +8.08 ps of hold over the
corners on its extracted wires.

The derivatives' new runs
-------------------------

Both flows ran unchanged on the new sources, so their outlines, floorplans,
spare clusters and settings are those of their first releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - x1-v1.0
     - x1-v1.1
     - 1600-v1.0
     - 1600-v1.1
   * - setup at SS (ps)
     - +30.5
     - +22.5
     - +17.6
     - +17.3
   * - hold at FF (ps)
     - +6.6
     - +5.1
     - +4.8
     - +6.6
   * - synthesized cells
     - 37,829
     - 37,979
     - 60,729
     - 62,072
   * - cells placed, with the spares
     - 42,195 (609 spares)
     - 42,570 (609 spares)
     - 65,346 and 777 spares
     - 66,521 and 777 spares
   * - cell area (um²)
     - 7,000
     - 7,038
     - 10,488
     - 10,595
   * - utilization, floorplan and final
     - 62.0%, 64.0%
     - 62.0%, 63.9%
     - 60.6%, 62.4%
     - 60.9%, 62.7%
   * - SLVT share
     - 2.34%
     - 1.74%
     - 5.02%
     - 3.47%
   * - worst Liberty setup margin at SS (ps)
     - 28.0
     - 25.4 (``s_axis`` inputs)
     - 44.7
     - 32.0 (``m_axis`` outputs)
   * - ``clk`` flip-flop spread at SS (ps), aim 30
     - 30.9
     - 30.6
     - 33.4
     - 29.3
   * - SRAM leads at SS (ps), aim 40
     - -
     - -
     - 16.3 to 81.5
     - 5.6 to 50.3
   * - widest ``hclk`` clock slew at SS (ps), aim 50
     - 56
     - 52.9
     - -
     - -
   * - power at TT (mW), IR drop
     - 101.8, 1.43%
     - 102.0, 1.20%
     - 151.5, 1.57%
     - 151.5, 1.57%
   * - scan chains
     - eight of 1,528
     - eight of 1,522 to 1,529
     - eight, longest 2,261
     - eight, longest 2,261

The grade's synthesis gave 1,343 more cells for a change of a few gates:
the run is a fresh synthesis, and its timing-driven mapping went another way
at 625 ps. Its setup and hold margins and its power stayed where they were.
The setup margin of ``cfar_x1`` fell by 8 ps for the same reason; it stays
positive in every mode at every corner, which is what sign-off asks.

Runs
----

Working builds, in order:

- The first ECO run (before the exception) missed setup by 192.9 ps on the
  reset's path to ``hreadyout`` alone. The run synthesized with release
  1.4's constraints gave the two renamed registers (above). The third, with
  release 1.3's, is the release layout.
- Sign-off of release 1.4 on the working build: SIGNOFF PASS, 30 checks,
  before its faults were listed. Its mutants left survivor 108 (above).
- Sign-off of ``cfar_x1`` on its new run: SIGNOFF PASS, 39 of 39 faults.
- Sign-off of ``cfar_1600`` on its new run failed ``faults`` on
  ``g1600_stalls_carry_late``: "the command fails without the fault:
  tests/stalls_count_tb.sv:39: error: cfar_config has no port advance". The
  STALLS bench instantiates ``cfar_config`` and still wired the input that
  release 1.4 removed, so ``make 1600-stalls`` failed on the clean design.
  The bench was mended (55a65e4), and every other check had passed.

The release run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh
clone of 32c882a with an empty build folder, alone on the machine, exit 0
in 108 min 47 s.

.. code-block:: text

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_metal: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_r14: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_x1: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_1600: 30 passed; not applicable: frozen, antenna, levels, record
   SIM RELEASED PASS: 41 runs, 37 passed, 4 failed as expected

.. list-table::
   :header-rows: 1

   * - Level
     - Faults
     - Coverage (lines, branches)
     - Mutants (all, control)
     - Final DEF (sha256, first twelve digits)
   * - release 1.1, 1.2, spare base, 1.3
     - 18, 3, 4, 4 of as many
     - as before
     - as before
     - 08461981cc12, 967fdb4cb182, 5ce43c54857a, 2b9bd9f6fb2a (the released ones)
   * - release 1.4
     - 4 of 4
     - 99.07%, 98.96%
     - 29 of 30, 19 of 20 (survivors 14 and 91, argued in Mutant survivors)
     - d60b6830f493
   * - ``cfar_x1``
     - 39 of 39
     - 99.05%, 98.65%
     - 30 of 30, 20 of 20
     - 7f218469fbd4
   * - ``cfar_1600``
     - 56 of 56
     - 99.43%, 99.32%
     - 29 of 30, 19 of 20 (the same two survivors)
     - 364ab23c344f

Every own check of ``make signoff`` passed, among them all directed runs of
the mends (on release 1.4, the grade's RTL and final netlist, and
``cfar_x1``), the earlier decode and flush-meet runs, the STALLS and
stall-snapshot runs, the reset check, scan shift and floorplan checks on all
seven layouts. The three final DEFs of release 1.4 and the derivatives
equal the working builds', and ``--record`` wrote the same figures that
runs/signoff.csv holds, so that file did not change.

CI (``.ci/run`` with an empty HOME, fresh clones, alone on the machine):

- aa68845: "56 passed, 1 failed" in 34 min 28 s. ``r14-equiv`` failed: its
  sub-make passed release 1.4's constraint list, which changed the synthesis
  stamp, so the patched RTL was synthesized again with release 1.4's SDC
  (59,329 cells, ``write_wait`` and ``error_first`` of another kind), and the
  proof of the routed ECO database against the RTL found no relation between
  the registers within its budget ("Verdict: INCONCLUSIVE (exit 2)"). The
  checks now keep release 1.3's constraint list and still time the layout
  with the release's SDC (bec16bf). ``make r14-equiv`` then gave EQUIVALENT
  (exit 0) in 24 s without synthesis, and ``make r14-checks`` passed again in
  1 min 27 s. ``make signoff`` was not affected: the clean run synthesized
  release 1.4 once.
- bec16bf: "17 passed, 1 failed" in 8 min 52 s. ``metal-layout`` stopped at
  the differences step ahead of release 1.3's metal-only change: the
  equivalence checker, on inputs equal byte for byte to every other run's,
  listed only the eight scan outputs and marked its list as cut short, so the
  hook refused it ("differences: the report is cut short"). Seven runs by
  hand on the same inputs listed all eleven points. The stage now compares
  once more on a cut-short list and fails on a second one (31b587a), tried
  with a stand-in checker that cuts its first list short and with one that
  cuts every list short.
- b5be167: "57 passed, 0 failed" in 21 min 13 s. The second comparison was
  not needed. Every directed run of the mends passed in it, on release 1.4,
  ``cfar_x1`` and the grade.

Not covered
-----------

- The directed runs run only in the project's simulator; sign-off's bench
  carries only the bus-reset checks of the ``registers`` run.
- The interface gives no ready counts for a flush in ``cfar_x1``, so its
  flush runs hold the count only to its lower bound.
- The release 1.4 directed runs use the decode bench's 625 ps clock, and no
  netlist run of release 1.4 or ``cfar_x1`` was made.
- VERSION is unchanged (0x00000103), so software cannot tell release 1.4
  from release 1.3.
