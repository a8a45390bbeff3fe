Clean-checkout sign-off at the derivative's RTL freeze
========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit
b7f4c7e (the RTL freeze of ``cfar_x1`` and its checks) with an empty build
folder, in 63 min 31 s. It rebuilt every released layout and the derivative
from the committed files and signed each one off:

.. code-block:: text

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_metal: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_x1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed on all five layouts, and the target ended
with exit 0. ``record`` is not applicable in a run with ``--record``: the
run wrote the figures, and the three of ``cfar_x1`` that the first record
had not covered (die, core and cell area) were committed from it
(326cdeb).

Final DEFs (sha256, first twelve digits), the same as the working builds':

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF
     - Same as
   * - release 1.1 (``build/cfar``)
     - 08461981cc12
     - every release run since 1.1
   * - release 1.2 (``build/eco``)
     - 967fdb4cb182
     - the release 1.3 run
   * - spare base (``build/spare``)
     - 5ce43c54857a
     - the release 1.3 run
   * - release 1.3 (``build/metal``)
     - 2b9bd9f6fb2a
     - the release 1.3 run
   * - ``cfar_x1`` (``build/x1``)
     - 8d845d0b96d7
     - the working build of 2ca9edc and later

``cfar_x1``'s part of the run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       29 of 29 items passed
   figures: bench_latency_cycles=40 bench_pixels_per_lane_cycle=1.0003 synth_cells=37829
            die_area_um2=30084 core_area_um2=28604 cell_area_um2=7033.4 power_mw=101.89
            setup_slack_ns=0.032297 hold_slack_ns=0.007189 timed_endpoints=51852

and of its own checks: reset check on RTL and netlist, scan shift through
the eight chains, SLVT 2.45%, flow check, closure paths, clock tree, lane
count, floorplan and scan check (east edge included), spare reach and the
stall mark, all passed. The released RTL shows no change since release 1.1
(``git diff d499f72 -- rtl/`` is empty).

CI
--

``.ci/run`` on a fresh clone of 326cdeb (the freeze with the recorded
figures) with an empty HOME: "28 passed, 0 failed" in 11 min 27 s on eight
threads, the derivative's lock, design, bench, coverage and mutants, its
flow through detailed routing and the repair step, the early, flow and
floorplan checks and its equivalence proof included.
