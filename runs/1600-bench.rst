Speed grade bench: carried faults, stall snapshots, coverage and mutants
========================================================================

The bench of ``cfar_1600`` is release 1.3's, with the module under test
renamed and ``clk`` at 625 ps, and it may not change. We carried release
1.3's planted faults into the grade's configuration, added a run of our own
for the STALLS counter that the grade's RTL patch splits, and ran coverage
and mutants twice: on release 1.3's sources with only the rename, and on the
grade's RTL patch (a port register in front of the input decode, and STALLS
as four low bits with a registered carry into the upper 28).

Carried faults
--------------

Each fault makes the grade's sources again (``make 1600-src``) and damages
the copy. The two released faults that are patches against ``rtl/`` became
``tests/faults/output_stage_fault.py``, which finds its places by pattern
rather than by line, and the other scripts run unchanged on the grade's
path. ``signoff run signoff/cfar_1600.toml --only faults -j 4`` caught all
nine on both sources, in about 4 min a run. Lines from the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Fault
     - Caught by
     - Line
   * - ``g1600_bench_latency_two_output_stages``
     - ``test=gaps``
     - latency 42 cycles (41 on release 1.3's sources)
   * - ``g1600_bench_throughput_gap_after_right_edge``
     - ``test=workload``
     - s_axis_tready low with a beat offered and no output beat held before
   * - ``g1600_eco_saturated_held_beat``
     - ``test=saturated``
     - SATURATED reads 608, the ports give 447 in the cycle of the other
       counters
   * - ``g1600_eco_saturated_edge_pixels``
     - ``test=saturated``
     - SATURATED reads 5487, the ports give 447 in the cycle of the other
       counters
   * - ``g1600_eco_saturated_entries_kept``
     - ``test=saturated``
     - frame 3 row 0 beat 0: expected tlast 0 tuser 1, got 0 0
   * - ``g1600_version_value``
     - ``test=version``
     - VERSION in traffic reads 00000102
   * - ``g1600_version_alias``
     - ``test=registers``
     - register 02c reads 00000103, expected 00000000
   * - ``g1600_stall_snapshot_late_count``
     - ``make 1600-stall-snapshots``
     - STALLS 257 of a snapshot in a long stall fits no core cycle
   * - ``g1600_stall_snapshot_carry_missed``
     - ``make 1600-stall-snapshots``
     - STALLS 98560 of a snapshot in a long stall fits no core cycle

Stall snapshots
---------------

``make 1600-stall-snapshots`` runs a copy of the grade's bench in the
simulator on the released workload case, with ``m_axis_tready`` otherwise
high. The copy holds the output for 256 or 512 stalled cycles at a time and
aims one counter snapshot into each hold, at every offset from 0 to 256,
and at the last stalled cycle of a 256-cycle stall and the cycle after it.
Each hold is released so that its stall ends on a multiple of 256 stalled
cycles, so the offsets also give every low byte of STALLS. A carry out of a
low part of any width up to 8 bits therefore meets a snapshot in its own
cycle and in the next, inside a stall and where a stall ends on it.

A snapshot must fit exactly one core cycle of the counts that the ports give.
Inside a stall only STALLS moves, so the snapshot's cycle is aimed from the
hclk edge of its write, with a lead measured first in steady streaming,
where PIXELS gives the cycle, for each of 16 phases of that edge against
``clk``. A snapshot counts towards a target only where the ports put it in
the aimed cycle. The check needs no knowledge of the low part's width.

On both sources the run passed, in about 1.4 s:

.. code-block:: text

   STALL SNAPSHOTS: 274 snapshots in 274 stalls of up to 512 cycles, 16 phase snapshots, 274 attempts
   STALL SNAPSHOTS: offsets 257 of 257, STALLS low bytes 256 of 256, stall end on a carry 1 and after it 1, 0 mismatches, 15 off the aimed cycle
   STALL SNAPSHOT PASS: 274 snapshots, every offset and STALLS low byte reached
   STALL SNAPSHOT CHECK PASS

Release 1.3's sources gave 273 snapshots with 14 off the aimed cycle. The
workload case's own STALLS check then agreed with the ports (100,096
stalled cycles on the patched RTL, 99,840 on release 1.3's sources).

The two planted faults change the top around ``u_config``, so that they
do not depend on the counter's structure. A stall fed to the counter a cycle
late fails at the first stalled cycle, where PIXELS has moved and STALLS has
not. A snapshot that misses a carry out of 8 low bits fails at offset 255.
We also tried the patched counter itself, damaged by hand. With the
registered carry left out of the unstalled sum, the snapshot in the cycle
after a stall that ended on a carry read 16 short (100080, the ports give
100086 to 100096). With it left out of the stalled sum, the snapshot at
offset 16 read 16 short. Both copies pass all eleven released runs, and the
carry fault of the configuration does too. The late stall fails the
released ``saturated`` run as well, where one of its 40 snapshots happened to
fall on a stall's first cycle. The copy of the bench is therefore also an
extra bench of the grade's configuration, and coverage and mutants run it.

The summary failed on a missing log, a log cut before the verdict, an
appended simulator exit and a run whose stimulus ended before every target
was reached.

Coverage and mutants
--------------------

``make 1600-ci-signoff THREADS=4`` runs ``signoff run signoff/cfar_1600.toml
--only lock,design,bench,coverage,mutants -j 4``. The last run on the
patched RTL had the stall snapshot run as an extra bench. It gave the same
figures as without it, since no drawn mutant needed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's sources
     - Patched RTL
   * - Bench items, latency, throughput
     - 15 of 15, 39, 1.0
     - 15 of 15, 40, 1.0
   * - Lines covered
     - 850 of 856 (99.3%)
     - 873 of 876 (99.7%)
   * - Branches covered
     - 286 of 288 (99.3%)
     - 292 of 293 (99.7%)
   * - Mutants, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Mutants, control
     - 19 of 20 (95%)
     - 18 of 20 (90%)

In ``cfar_config``, release 1.3's sources left out the commit state
machine's branch for a commit taken while idle and the flush state machine's
default arm, and the patched RTL only that default arm. The survivors, with
the default draw:

- all 14, ``g_lane[1].u_threshold.scale_digit[6].scaled_part``, bit 19 of
  sigma stuck at 0 (both sources). Sigma never reaches bit 19, as the record
  Mutant survivors shows for its mutant 15.
- control 91, ``g_lane[1].u_threshold.recip``, ``win_valid`` stuck at 1 in
  ``win_valid && win_tag[TAG_LOAD]`` (both sources). A load tag never travels
  without a valid beat, as shown there. The patch's input stage still makes
  the tag as ``frame_start & commit_ready``, and a frame start still enters.
- control 111, ``g_lane[1].u_threshold.side[14].valid`` stuck at 1 (patched
  RTL only, in this draw). It is the record's mutant 19 at stage 14 instead
  of 19. Lane 1's ``dec_valid`` and ``table_load`` are left open in the top,
  so only the floor copy at stage 23 sees the forced valid, and it loads only
  with a load tag. Tags move one stage a cycle while the core reset holds the
  side gates open, so the minimum reset of 16 ns (more than 25 cycles at 625 ps)
  flushes every tag that was in flight. After the reset a load tag comes only
  with a valid beat.

No test can tell these three from the design, so the bench stays as it is.
A second draw on the patched RTL (``--only mutants --seed 2``) caught 28 of
30 and 20 of 20, with two of the record's survivors again (GUARD bit 0 stuck
at 1, and ``side[19].valid`` stuck at 1). It drew two mutants of the split
counter (the carry's select inverted, a bit of the upper part's reset value
inverted), and the released runs caught both.

Open points
-----------

- The aim rests on a snapshot taking as long inside a stall as in streaming.
  A design whose snapshot waited on the counter's state would miss its aimed
  cycles, and the check would then fail on targets left out rather than pass.
- The stall snapshot run also runs on the final netlist (``make
  1600-stall-snapshots-netlist``, part of ``make 1600-checks``), where it
  passes (run record Speed grade decode cases). It has not run on the
  synthesized netlist.
- 15 of 274 snapshots landed a cycle off their aim, at phases near a bin
  edge. They are still checked, and their target is tried again.
