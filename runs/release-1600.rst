Release 1600-v1.0 of the faster speed grade
============================================

``cfar_1600`` is release 1.3 at 1.6 GHz in the slot of ``cfar``: release
1.3's sources with the patch series in ``1600/``, a fresh synthesis and
layout in release 1.0's L, and its own views. Its RTL has been frozen since
commit 4b5fedd. Releases 1.0 to 1.3 and ``cfar_x1`` stay as they are.

The release commit is 85faac9. Its figures come from the
clean-checkout run at the end of this record unless a line names another
run. The steps before it are in the run records of the grade's trial, bench
and closure.

To build release 1600-v1.0, check out 85faac9 in a fresh clone, point ``build/``
at an empty folder and run ``make signoff THREADS=8``, which builds and
signs off every level that the commit holds. ``make 1600-final 1600-views`` at that
commit builds the release's own layout alone. The release is named by
its commit, since a clone holds the branch alone.

Clean-checkout run
------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of cb9fecc
with an empty build folder took 88 min 35 s (CI ran beside it for the first
43 min). It rebuilt every level from the committed files:

.. code-block:: text

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_metal: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_x1: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL cfar_1600 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The grade's ``faults`` check caught 44 of its 45 planted faults. For
``g1600_stalls_carry_late`` it reported that the command prints "STALLS
CHECK FAIL" without the fault too. Commit ef154d5 first took the cause to be
a missing copy of the grade's sources and made ``make 1600-stalls`` build
them when they are missing; the grade's whole sign-off, run again in the
same clean build folder, failed the same item. The clean copy's log showed
the real cause: make echoed the simulator rule, whose fall-back line holds
the text "STALLS CHECK FAIL", before the run printed STALLS CHECK PASS.
Commit 85faac9 stops the echo. Both commits change only that target, and
the step that builds missing sources stays, since a fresh copy needs it.

The grade's whole sign-off was then run again at 85faac9 with ``--record``
in the same clean build folder, where the layout, views and every other
output are those of the clean run of cb9fecc (the two commits change only
the STALLS target). It took 22 min 9 s:

.. code-block:: text

   SIGNOFF PASS cfar_1600: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  faults       45 of 45 items passed
   PASS  rebuilt      4 of 4 items passed
   figures: bench_latency_cycles=40 bench_pixels_per_lane_cycle=1 synth_cells=60729
   die_area_um2=44385 core_area_um2=24654 cell_area_um2=10488 power_mw=151.46
   period_ns=0.625 setup_slack_ns=0.01759 hold_slack_ns=0.004829

Its figures are the ``cfar_1600`` rows of runs/signoff.csv. No whole
``make signoff`` ran at 85faac9 itself.

Every project check passed on all six layouts in the clean run: reset,
scan shift, SLVT share, flow, closure, clock tree, lanes, floorplan and
scan, spare reach, the released bench runs in the project's simulator
(27 of 30, ``resets`` failing as expected on each release), the SATURATED
wrap, the one-lane stall mark, and the grade's STALLS, stall-snapshot and
SRAM-lead runs. Final DEFs (sha256, first twelve digits), each the same as
the working build's:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF
   * - release 1.1 (``cfar``)
     - 08461981cc12
   * - release 1.2 (``cfar_eco``)
     - 967fdb4cb182
   * - spare base (``cfar_spare``)
     - 5ce43c54857a
   * - release 1.3 (``cfar_metal``)
     - 2b9bd9f6fb2a
   * - ``cfar_x1``
     - fbb2744b32c1
   * - ``cfar_1600``
     - ed2d4c4f7ef7

The released DEFs are those of their releases, byte for byte. The grade's
views rebuilt byte for byte against the committed ones (``rebuilt``).


Continuous integration
----------------------

``.ci/run`` on a fresh clone of befb3e9 with an empty HOME, alone on the
machine, ended with "38 passed, 0 failed" in 18 min 59 s, within the 30 min
aim. It adds the grade's sign-off of lock, design, bench, coverage and
mutants, its STALLS and stall-snapshot runs, placement, the early check,
routing with the repair stage, the flow and floorplan checks and the
equivalence proof. An earlier run of cb9fecc beside the clean-checkout run
passed the same 38 steps in 42 min 38 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cfar_1600``
     - Release 1.3
   * - setup at SS, func
     - +17.6 ps at 625 ps (+135.3 at TT, +167.6 at FF)
     - +29.7 ps at 709.2 ps
   * - hold at FF, func; shift
     - +4.8 ps; +4.8 ps (+12.9 and +10.1 at SS and TT)
     - +6.3 ps
   * - die, core, utilization
     - 211.842 x 209.52 um (44,385 um²), L core 34,919 um²; 60.6% at the
       floorplan, 62.4% final
     - the same outline; 62% at the floorplan
   * - cells, SLVT share
     - 60,729 synthesized; 65,346 logic cells and 777 spares placed,
       10,488 um²; 5.02% SLVT
     - 59,450 synthesized, 10,419 um², 2.32% SLVT
   * - power at TT on the workload (estimate)
     - 151.46 mW: SRAM 104.03, clock 11.34, registers 28.03, logic 8.06
     - 133.73 mW
   * - IR drop (estimate)
     - 1.57% (11.0 mV)
     - 1.38%
   * - clock spread at SS (FF)
     - ``clk`` 33.4 ps (17.9), ``hclk`` 25.0 ps (12.4)
     - ``clk`` 28.1 ps, ``hclk`` 13.1 ps
   * - SRAM leads
     - 16.3 to 81.5 ps at SS, 7.4 to 39.8 ps at FF
     - 8.9 to 46.5 ps at SS
   * - hold buffers at FF
     - 1,103
     - not counted by cause
   * - latency, throughput
     - 40 cycles, 1.0 pixel a lane a cycle
     - 39 cycles, 1.0
   * - closure evidence, SS with OCV
     - stall rows +79.0 to +343.7 ps, broadcast +175.6 to +390.3 ps, all
       single-cycle
     - timed at 709.2 ps
   * - coverage, mutants
     - lines 99.66%, branches 99.66%; 29 of 30, 18 of 20
     - 99.30%, 99.31%; 29 of 30, 19 of 20
   * - Liberty setup margin at SS, least
     - 44.7 ps (``m_axis_tready``)
     - 27.6 ps (``s_axis`` inputs)

