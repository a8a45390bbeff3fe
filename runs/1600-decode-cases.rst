Speed grade decode cases: flush and mid-line frame start in the decode cycle
============================================================================

``cfar_1600`` registers each ``s_axis`` beat at the pins and decodes it in
the next unstalled cycle, so a beat can wait in the port register while
something else reaches the input stage. Two such cases had only been argued:
a flush request that reaches the core while a beat waits there, and a
mid-line frame start that waits there through an output stall. We wrote a
directed testbench for both from the interface document, with expected data
from the grade's copy of the reference model, and ran it on the RTL and on
the final netlist. The stall snapshot run of the grade's bench copy now runs
on the final netlist too.

Runs
----

``tests/decode_cases_tb.sv`` reads the ports alone and holds ``scan_en``
low. Its cases are written at build time by ``scripts/decode_cases.py``,
which builds them with the release's case generator and model from the
grade's sources in ``build/1600/src/model`` (about 2 s, 12 MB, in
``build/1600/decode/cases``). One record kind is added to the usual ones: an
aim record in front of the beats that a flush or an output hold is aimed at.

- ``make 1600-flush-decode``: 14 trials, each a frame of 20 rows and part of
  row 20, so that row 10 is interior and its ring holds the aimed beats.
  After the partial row the stream stops, the bench writes CTRL.FLUSH and
  offers one or two bright aimed beats back to back, so that the request
  reaches the core between two cycles before and three after the transfer
  cycle of the last aimed beat. The write starts on an hclk edge of one
  phase against ``clk`` (16 cycles of 625 ps are five of hclk), so the
  request arrives a fixed 13 cycles after it. The first trial measures that
  lead. The model gives three versions of the expected data, with none, one
  or two aimed beats after the flush, where they are discarded, and the
  bench takes the version that the ports show for each trial.
- ``make 1600-frame-stall``: 25 mid-line frame starts. Each ends row 20 of
  a frame in place of a beat from 64 to 223 and enters, with bright pixels,
  as row 0 of the next frame of 21 rows. Around each, ``m_axis_tready`` is held low
  for 1, 2, 3, 5 or 8 cycles, starting from two cycles before to two after
  the cycle in which the frame start is offered.

Both runs compare every output beat bit for bit with the model, check that
the output payload holds while ``m_axis_tready`` is low, and read STATUS and
a snapshot of PIXELS, DETECTIONS and STALLS at the end. They judge ``s_axis_tready`` in every
cycle:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cycle
     - ``s_axis_tready``
   * - stalled (starts with both output entries full)
     - low
   * - after a mid-line frame start transfers in place of beat c of a line
     - low for 257 - c unstalled cycles: the pad beats and the entry of
       the held beat
   * - from the cycle after a flush request reaches the core
     - low for 1 + P + 2560 unstalled cycles: the flush start, P pad beats
       and ten flush lines
   * - any other, with ENABLE high and the core out of reset
     - high

The holds fall where decided beats stream out, so a beat stands behind every
held one, and a cycle is stalled exactly when a beat was held on ``m_axis``
in the cycle before. STALLS equal to the stalled cycles that the holds give
confirms this for the runs. The interface document states when the ready
falls. The cycle of the flush start and that of the held beat's entry come
from cfar, which the grade follows cycle for cycle: the same testbench run on
release 1.3's RTL at 709.2 ps passed every ready cycle in both runs.

Results
-------

The RTL and the final netlist give the same lines:

.. code-block:: text

   FLUSH DECODE: request cycle less the last aimed transfer cycle, trials by offset: -3:0 -2:2 -1:2 0:4 1:3 2:2 3:1 4:0
   FLUSH DECODE: request in the decode cycle of a waiting beat 5, flush start with a beat waiting 5
   FLUSH DECODE: trials with 0, 1 and 2 aimed beats withheld 10 3 1
   FLUSH DECODE PASS: 75264 output beats bit-exact, every ready cycle as the rules give
   FRAME STALL: holds that stall before the transfer 10, from the decode cycle 5, later in the pad 10
   FRAME STALL: frame start waits in the port register through stalls of length: 1:1 2:1 3:1 5:1 8:1
   FRAME STALL: stall ends in the decode cycle 1, waits through several stalled cycles 4
   FRAME STALL PASS: 139776 output beats bit-exact, every ready cycle as the rules give

Each run fails when a named case is never hit. Times with ``THREADS=4``,
each target on its own, with the cases already written (writing them adds
about 2 s to the first decode target):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Final netlist
   * - Flush in the decode cycle
     - PASS, 1.1 s
     - PASS, 9.0 s
   * - Mid-line frame start through a stall
     - PASS, 1.2 s
     - PASS, 9.8 s
   * - Stall snapshots
     - PASS, 1.2 s
     - PASS, 9.1 s

Repeated runs varied by up to 3 s on the netlist.

The RTL runs join CI after ``1600-stalls`` and add about 5 s to it. The
netlist runs (``1600-flush-decode-netlist``, ``1600-frame-stall-netlist``
and ``1600-stall-snapshots-netlist``) join ``make 1600-checks``. Each writes
the netlist again from ``build/1600/5_final.odb`` with the router, with the
scan outputs kept, and the cell models from the kit's RVT Verilog as the
scan shift run does (under 1 s together). The netlist runs without timing,
so timing stays with sign-off's analysis. The RTL assertions, among them the
grade's ``port_beat_alone``, are not in the netlist and are checked on the
RTL alone. The stall snapshot check now passes over the simulator's closing
count of cell model warnings when it looks for the bench's last line.

Planted faults
--------------

The RTL faults damage the input stage of a fresh copy of the grade's
sources (``tests/faults/decode_fault.py``). The netlist faults damage the
final database in place, and the runs read it through the exported netlist.
Each was run by hand, the build line and then the command, and each command
passes on the clean copy.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Fault
     - Run
     - First failing line
   * - ``g1600_flush_decode_dropped_beat``: the beat that waits as the
       flush starts is not entered
     - flush decode
     - frame 1 row 10 column 242: expected 003ba251, got 000633ca (117
       errors, PIXELS 147034 against 147044)
   * - ``g1600_flush_decode_early_ready``: the ready rises with the last
       flush beat
     - flush decode
     - s_axis_tready 1, expected 0 (not stalled, 1 unstalled cycles of pad
       or flush left), once a trial
   * - ``g1600_frame_stall_late_decode``: a mid-line frame start that
       waited through a stall is decoded a cycle late
     - frame stall
     - s_axis_tready 0, expected 1, in the five trials that wait through a
       stall
   * - ``g1600_frame_stall_early_ready``: the ready rises as the held beat
       enters
     - frame stall
     - s_axis_tready 1, expected 0, once a mid-line frame start
   * - ``1600_flush_decode_netlist_port_bit``: bit 8 of the port register
       on a tie-low net
     - flush decode, netlist
     - frame 0 row 10 column 10: expected 0008b07d, got 0008a955
   * - ``1600_frame_stall_netlist_port_gate_open``: the port register's
       clock gate held open
     - frame stall, netlist
     - frame 0 row 10 column 310: expected 00069bc9, got 0006957e
   * - ``1600_stall_snapshots_netlist_port_gate_open``: the same
     - stall snapshots, netlist
     - STALLS 2, the ports give 0 to 0 in the cycles of the other counts

The four RTL faults pass all eleven released runs of the grade's bench and
the stall snapshot run, so only the new runs catch them. The early-ready
faults change no data: a beat taken a cycle early waits in the port
register and enters in order, so only the ready rules catch them. The port
bit fault also fails the other two netlist runs. The held-open gate passes
the flush run, which has no stall, and fails the other two.

Open points
-----------

- The interface document gave when the ready falls but not the cycle in
  which it rises after a flush or a mid-line frame start. It now states both
  (Input ready after a mid-line frame start or a flush).
- A flush while a held mid-line frame start waits to enter (Requests that
  meet) was not among these runs. A later run covers it (run record Input
  ready rules and a flush that meets a held frame start).
- Each run uses one hclk phase, the seed's. Another phase moves the lead of
  the flush request, which the first trial measures.
- The decode runs are not an extra bench of sign-off's coverage and
  mutants, as the stall snapshot run is, so no mutant is judged by them.
