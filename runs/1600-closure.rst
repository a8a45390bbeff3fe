Speed grade: placed gate, first whole sign-off, RTL freeze and closure
=======================================================================

``cfar_1600`` after its two RTL changes (the plan, section Faster speed
grade), from the placed gate to the first whole sign-off at 625 ps. Every
layout run used 8 threads of the router; a run from synthesis to the GDS
takes about 4 minutes.

RTL freeze
----------

The grade's RTL is frozen at commit 4b5fedd (``1600/rtl.patch``, sha256
3831f4df...), the RTL of the first whole sign-off below. Its two changes and
the paths that called for them:

.. list-table::
   :header-rows: 1

   * - Change
     - Path that called for it (trial, placed, SS)
     - After the change
   * - port register for the ``s_axis`` beat, decode one cycle later
     - ``s_axis_tuser`` to ``u_input.busy_q``, -86.1 ps, 70 failing ends
     - input stream +81.6 ps placed; ``s_axis`` Liberty setup margin 2.2 to
       68.1 ps at SS
   * - STALLS in a 4-bit low part with a registered carry (DR-S1)
     - ``u_output.stall_copy_local`` to ``u_config.stalls[31]``: +30.2 ps
       at 709.2 ps in releases 1.2 and 1.3, about -51.5 ps at 625 ps; +77.6
       ps placed and +28.7 ps final in the trial's own layout
     - +237.5 ps placed; the worst stall row is now a gate enable
       (+114.7 ps final)

Latency is 40 cycles, at the bound. No other unit changed, and the square
root keeps two bits a stage. A later RTL change needs a reason from a report,
a review or a failing test.

Placed gate
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - WNS / TNS at SS, placed
     - Cause
   * - trial, release 1.3's RTL
     - -86.1 / -2,111.8 ps
     - input decode behind the pins (runs/, trial record)
   * - grade's RTL
     - -315.5 ps
     - one OAI221xp5 at 504 ps of slew after legalization moved cells up to
       27 um; 41 nets over their slew limit
   * - a second slew repair after legalization
     - -95.9 ps
     - weak drivers on stretched nets in the column update, for setup repair
   * - spare clusters placed with the floorplan
     - -26.4 / -119.4 ps
     - within the 31 ps gate

The clock stage (tree, then setup repair on placement estimates, still before
the first route) met timing at SS in every run after the RTL change.

Trials that were dropped
------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - SRAM clock lead aim 30 ps instead of 40
     - SRAM inputs +44.5 ps at route against +44.4; 900 hold buffers
       against 893. No gain, so the aim stays 40 ps.
   * - SRAM taps on nets of 2 fF and three branches a tap (as in
       ``cfar_x1``)
     - leads 5.9 to 43.9 ps at SS against 4.4 to 43.6; dropped
   * - hold repair at the clock stage on every end (the release's)
     - 1,190 hold buffers, 928 of them in front of ends that met hold
       without them; the grade repairs only the ends that miss (893)

At 625 ps the SRAM inputs keep 28.0 ps of setup at SS on the final layout,
so the lead is chosen for hold alone. The leads come out wherever the taps
of the register tree lie: on the layout before the spares went in, five of
the six line-buffer macros led their registers by only 4 to 7 ps at SS,
because no tap within the branch reach arrived earlier than their
write-word registers and the branch itself adds about 60 ps. On the final
layout they lead by 16.3 to 46.9 ps and the column macros by 30.4 to 81.5
ps (``make 1600-sram-leads``). The write-data pins take the hold buffers
that a short lead leaves (11 at FF on the final layout, 146 before).

Router markers
--------------

With the spares in, one layout left two M2 end-of-line markers at the pins
of ``u_line_buffer.lb_cut[7]`` after the router's six rounds. The route stage
now pads the cells named in leftover markers by a site, legalizes them and
routes their nets again (``marker_rounds`` in the grade's settings). The
layouts since then had no marker after the router's own rounds, so the step
ran once on a planted marker only, where it padded the cell and routed
without error.

Liberty arcs
------------

The grade's first views failed the Liberty check on one arc: the early
clock-to-output of ``m_axis_tuser`` at FF read 178.5 ps against 182.2 ps in
the block (2.03%, over the 2% tolerance). The block's figure was the
arrival of the path of least slack, which starts at ``output_valid``; the
earliest path starts at ``output_beat[64]`` and arrives at 178.6 ps. Paths
to one port get different credit for the clock path that they share with
the reference register, so least slack is not earliest arrival. The views
stage now takes the earliest and latest arrival over every path to each
port. The grade's arcs are then within 0.26% of the block at every corner,
and every released view rebuilt byte for byte with its checks passing.

First whole sign-off
--------------------

``signoff run signoff/cfar_1600.toml`` on the working build of commit
3d30a76 (the frozen RTL, with the spares and the marker step), 40 min with
4 jobs beside other runs:

.. code-block:: text

   SIGNOFF FAIL cfar_1600 (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels
   figures: bench_latency_cycles=40 bench_pixels_per_lane_cycle=1 synth_cells=60729
   die_area_um2=44385 core_area_um2=24654 cell_area_um2=10488 power_mw=151.46
   period_ns=0.625 setup_slack_ns=0.01759 hold_slack_ns=0.004829

Every check that judges the design passed. ``record`` failed because a new
level has no row in runs/signoff.csv; a run with ``--record`` wrote it.
``rebuilt`` was not applicable because the views were committed after it.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Result (sign-off unless stated)
   * - setup, func
     - +17.6 ps at SS, +135.3 at TT, +167.6 at FF
   * - hold, func
     - +4.8 ps at FF, +10.1 at TT, +12.9 at SS
   * - setup and hold, shift
     - +3,157.6 ps at SS; +4.8 ps at FF
   * - port budgets
     - ``clocks`` and ``constrained`` pass; Liberty margins at SS:
       ``s_axis`` inputs 68.1 ps, ``m_axis_tready`` 40.5 ps, ``m_axis``
       outputs 92.3 ps
   * - slew, capacitance, fanout
     - ``electrical`` 13 of 13
   * - IR drop
     - 1.57% (11.0 mV), limit 2.5%
   * - DRC, LVS
     - pass (the deck on 93 of 462 windows; LVS traces metal to the
       cells' pins)
   * - SLVT share
     - 5.02% of 66,123 cells (own check)
   * - clock spread, SS
     - ``clk`` 33.4 ps, over the 30 ps aim; ``hclk`` 25.0 ps
   * - SRAM leads
     - 16.3 to 81.5 ps at SS, 7.4 to 39.8 ps at FF
   * - hold buffers at FF
     - 1,103, of which 597 on scan links, 129 between the input ports and
       the port register, 11 at SRAM write data (``make 1600-hold-buffers``)
   * - utilization over the L
     - 62.4% final (own floorplan check, at most 72%)
   * - own checks
     - ``make 1600-checks``, ``1600-stalls``, ``1600-stall-snapshots``:
       all pass

The ``clk`` spread is set by the line buffer's two write-word gates, 64
registers each, which the tree builder hung a level deeper with three leaves
each; they arrive at 294 to 297 ps at SS, 8 ps after every other leaf. On
the layouts before the spares went in the spread was 25.2 to 25.9 ps. It is
an aim of the tree, not a limit, and sign-off's clock checks pass.

Power at TT on the workload at 625 ps is 151.46 mW (estimate): 104.03 mW
in the SRAMs, 11.34 mW in the clock network, 28.03 mW in registers and
8.06 mW in logic. Release 1.3 reads 133.73 mW at 709.2 ps.

Closure evidence at 625 ps
--------------------------

``make 1600-closure`` on the final layout, SS with OCV, setup uncertainty
18.75 ps, each row checked to be a single-cycle path of one ``clk`` period:

.. list-table::
   :header-rows: 1

   * - Stall copy
     - Clock gates
     - SRAM enables
     - Registers
   * - ``stall_copy_front``
     - +157.8 ps
     - +251.2 ps
     - +79.0 ps
   * - ``stall_copy_lanes``
     - +90.4 ps
     - no such load
     - +285.9 ps
   * - ``stall_copy_local``
     - +250.2 ps
     - no such load
     - +214.4 ps
   * - ``stall_copy_middle``
     - +129.5 ps
     - +193.9 ps
     - +343.7 ps

The broadcast rows read +319.3 (reciprocal), +390.3 (floor), +321.1 (guard),
+175.6 (active table into the lane table reads) and +383.4 ps (staged into
active table). The sustained backpressured workload at 625 ps is bit-exact,
with latency 40 and 1.0 pixel a lane a cycle between stalls (sign-off's
bench), and the stall-snapshot run passes (runs/, bench record of the grade).
