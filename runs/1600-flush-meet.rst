Input ready rules and a flush that meets a held frame start
===========================================================

The interface document gave when ``s_axis_tready`` falls after a mid-line
frame start or a flush request, and not when it rises. It now states both in
Input ready after a mid-line frame start or a flush, one table for ``cfar``
and ``cfar_1600``, with a row for a flush request that meets a held mid-line
frame start (Requests that meet). A new directed run of the decode testbench
aims a flush request at every cycle of such a wait, and runs on release
1.3's RTL, on the grade's RTL and on the grade's final netlist. No RTL,
limit, layout setting or released final DEF changed.

Rules as written
----------------

Cycles are counted only where they are not stalled and ENABLE is high at the
core; stalled cycles and cycles with ENABLE low hold the count. c is the
beat in whose place a mid-line frame start transfers (the beats of its line
already transferred), and P the beats that the current line of a frame still
lacks after the beats transferred up to the cycle in which the flush request
reaches the core.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Event
     - Cycles low
     - First cycle counted
   * - mid-line frame start transfers in place of beat c
     - 257 - c
     - after the transfer
   * - flush request reaches the core, no frame start held
     - 1 + P + 2560
     - after the request
   * - flush request reaches the core in a held frame start's transfer
       cycle or in the cycle of any of its pad beats but the last
     - 257 - c + 2560
     - after the transfer
   * - the same, in the cycle of the last pad beat
     - 258 - c + 2560
     - after the transfer

The rise is in the cycle after the last counted one. The grade registers the
beat at the pins and decodes it a cycle later, but a mid-line frame start
enters there as its line's first pad beat, so every count is the same as in
``cfar`` when it starts from the transfer at the pins.

What agrees with them
~~~~~~~~~~~~~~~~~~~~~

- The decode testbench (``tests/decode_cases_tb.sv``) judges
  ``s_axis_tready`` in every cycle by these four rows, and its three runs
  pass on the three designs below. Before this change it held the first two
  rows only; the last two are new with the new run.
- The released bench (sign-off's bench) does not measure the rise. It
  treats the cycles from a mid-line frame start until the next beat is
  taken, and from a FLUSH write until STATUS.FLUSH_BUSY reads clear, as
  neither stalled nor wrong, and outside them requires the ready high in
  every cycle with a beat offered and no output beat held. The rules agree
  with that: FLUSH_BUSY clears only after the last flush beat has crossed
  to ``hclk``, which is after the ready has risen. We read the bench for
  this; no run was added to it.
- The model (``model/cfar_model.py``) has no cycles. It gives the beats that
  the rules count: a mid-line frame start pads its line with 256 - c zero
  beats, a flush pads the open line and adds ten lines of 256, and in the
  new run's cases a held beat enters after both.

No disagreement was found, so the document names none.

The new run
-----------

``make 1600-flush-meet`` (grade RTL), ``make 1600-flush-meet-netlist``
(grade final netlist) and ``make metal-flush-meet`` (release 1.3's RTL, top
``cfar``) run ``+test=flush_meet`` of the decode testbench. The cases come
from ``scripts/decode_cases.py`` and the design's own model copy.

- A plain flush at the start and one at the end measure how many cycles
  after a FLUSH write on one ``hclk`` phase the request reaches the core
  (the cycle before the ready falls). Both gave 13 on all three designs,
  and the run fails if they differ.
- 18 trials. Each ends row 20 of a frame of 21 rows with a mid-line frame
  start in place of beat c. The bench writes FLUSH on an edge of the
  measured phase and offers the frame start so that the request reaches the
  core k cycles after its transfer. It fails if the frame start does not
  transfer in the planned cycle or the write misses its edge.

  .. list-table::
     :header-rows: 1

     * - c
       - pad beats
       - k (request cycle less the transfer cycle)
     * - 250
       - 6
       - 0, 1, 2, 3, 4, 5, 6 (every cycle of the wait)
     * - 255
       - 1
       - 0, 1 (every cycle of the wait)
     * - 100
       - 156
       - 0, 1, 2, 13, 78, 155, 156
     * - 64
       - 192
       - 0, 192

  k = 0 is the transfer cycle, k = 1 the grade's decode cycle of the held
  beat (the first pad beat's cycle), and k = 256 - c the last pad beat's
  cycle.
- Expected data: the model run of the partial line, a flush and the next
  frame, with FRAME_ERROR set by the mid-line start. Every output beat is
  compared bit for bit, the output payload must hold under backpressure (the
  run has none), and STATUS, PIXELS, DETECTIONS and STALLS are read at the
  end.
- The run fails when no request hits the transfer cycle, the cycle after
  it, or the last pad beat's cycle, or when no frame start met a request in
  every cycle of its wait.

Results
~~~~~~~

All three designs print the same lines:

.. code-block:: text

   FLUSH MEET: PIXELS 212000, DETECTIONS 137, STALLS 0; the model gives 212000 and 137, the holds 0 stalled cycles
   FLUSH MEET: 18 trials, request 13 cycles after the FLUSH write (measured 2 times), 107520 output beats checked
   FLUSH MEET: request in the transfer cycle 4, the cycle after it 3, the last pad beat's cycle 4, between 8
   FLUSH MEET: every cycle of the wait met for frame starts in place of beat: 250 255
   FLUSH MEET PASS: 107520 output beats bit-exact, every ready cycle as the rules give

.. list-table::
   :header-rows: 1

   * - Design
     - Target
     - Verdict
     - Time
   * - release 1.3's RTL (``cfar``)
     - ``make metal-flush-meet``
     - FLUSH MEET CHECK PASS
     - 3.9 s
   * - grade RTL (``cfar_1600``)
     - ``make 1600-flush-meet``
     - FLUSH MEET CHECK PASS
     - 4.1 s with the cases written
   * - grade final netlist
     - ``make 1600-flush-meet-netlist``
     - FLUSH MEET CHECK PASS
     - 12.5 s

No case failed, so there is no miss. The runs were made at commit 5292b46
on the working build, whose final databases are those of the clean run of
4528616. ``make 1600-checks THREADS=4`` on that build passed with the new
netlist run in it (120 s, beside sign-off's ``faults`` check).

Release 1.3's run keeps the bench's 625 ps ``clk``: the run writes FLUSH on
an ``hclk`` edge of one phase, which needs a whole number of ``clk`` cycles
in five ``hclk`` cycles, and the RTL has no delays, so the period sets only
the request's lead, which the run measures. The other two decode runs were
also run by hand on release 1.3's RTL at 625 ps, and both passed with the
same lines as on the grade (their labels name the grade's port register,
but they count cycles alike). They are not targets, since their hit counts
are about the grade's decode cycle.

Planted fault
~~~~~~~~~~~~~

``g1600_flush_meet_held_dropped`` (``tests/faults/decode_fault.py
meet-dropped``) clears the held frame start when a flush starts during its
pad, on a fresh copy of the grade's sources.

- ``make 1600-flush-meet`` fails with FLUSH MEET CHECK FAIL (4,295 errors,
  3,785 of them in ``s_axis_tready``; the first is a ready that rises a
  cycle early in trial 1, and the frames after each dropped beat are lost).
- On the same copy these pass: sign-off's bench (``--only bench``, 15 of 15
  items), ``make 1600-flush-decode``, ``1600-frame-stall``, ``1600-stalls``
  and ``1600-stall-snapshots``. Only the new run catches it.
- The same fault on release 1.3's RTL (a copy of ``build/metal/src``,
  by hand) fails ``make metal-flush-meet`` too (4,547 errors, 4,036 in
  ``s_axis_tready``). It is not a sign-off fault of ``cfar_metal``.
- Sign-off's ``faults`` check on ``cfar_1600`` alone, in its own folder, at
  commit a4574b0 on the working build: **53 of 53 items passed** (332 s).
  The new item reads "the command exited with 2 and printed 'FLUSH MEET
  CHECK FAIL'".

Case files in a project copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``faults`` run, at 83bb16f, failed 7 of 53 items: every decode
fault's command failed without its fault, with "no case records". The
working build then held the decode case files, and sign-off's copy of a
project over 3 GB leaves out built files over 1 MB. The copy kept each
``.stim`` file (under 1 MB), which was the make target, and lacked the
``.exp`` files, so make did not write the cases again. The clean run of
4528616 did not meet this, because its ``faults`` check ran before any
decode run had written cases. Every case file that the runs read is now a
make target (one grouped rule), so a folder that lacks any of them is
written again. With that the rerun above passed 53 of 53.

CI
--

``1600-flush-meet`` and ``metal-flush-meet`` are CI steps after
``1600-frame-stall``. ``.ci/run`` on a fresh clone of 506031f with an empty
HOME, alone on the machine, ended "42 passed, 0 failed" in 19 min 30 s;
both new steps printed FLUSH MEET CHECK PASS. ``make signoff`` runs
``1600-flush-meet`` after the grade's other decode runs, ``metal-flush-meet``
in ``metal-checks`` and ``1600-flush-meet-netlist`` in ``1600-checks``.

Clean run
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
8f7a98a with an empty build folder, alone on the machine, ended with exit 0
in 74 min 30 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Faults
     - Final DEF (sha256, first 12)
   * - ``cfar``
     - SIGNOFF PASS, 30 passed
     - 18 of 18
     - 08461981cc12
   * - ``cfar_eco``
     - SIGNOFF PASS, 31 passed
     - 3 of 3
     - 967fdb4cb182
   * - ``cfar_spare``
     - SIGNOFF PASS, 30 passed
     - 4 of 4
     - 5ce43c54857a
   * - ``cfar_metal``
     - SIGNOFF PASS, 31 passed
     - 4 of 4
     - 2b9bd9f6fb2a
   * - ``cfar_x1``
     - SIGNOFF PASS, 30 passed
     - 35 of 35
     - fbb2744b32c1
   * - ``cfar_1600``
     - SIGNOFF PASS, 30 passed
     - 53 of 53
     - ed2d4c4f7ef7

Every final DEF equals the release's and the working build's. The
figures that ``--record`` wrote equal those in runs/signoff.csv, so the file
did not change; the six rows ``meet-clean-signoff-*`` in runs/runs.csv repeat
them. The three flush-meet runs each printed FLUSH MEET CHECK PASS in it,
with every other own check passing. The README's Sign-off row still names
the clean run of 4528616.

Not covered
-----------

- A flush request that reaches the core in the cycle in which the held beat
  enters, or later, meets the new frame. The rules treat it as an ordinary
  flush with P = 255; no run aims at it.
- The run has no output backpressure, so no stall falls inside a meet.
- One ``hclk`` phase a seed, as in the other decode runs.
- The new run is not an extra bench of sign-off's coverage and mutants.
- The netlist run has no timing, and the RTL assertions are not in it.
