Speed grade: trial at 625 ps with release 1.3's RTL
====================================================

The first run of ``cfar_1600`` (the plan, section Faster speed grade) takes
release 1.3's sources with only the top renamed, synthesizes them against the
grade's constraints (``clk`` at 625 ps, 18.75 ps setup uncertainty) and places
them in release 1.0's L with the release's stages: scan flip-flops, clock gates,
5% OCV derates (10% on the SRAMs) and the uncertainty in, ideal clocks, no setup
repair and no threshold-voltage recovery. It is commit 82df55b, run with 8
threads.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 60,663, 17,058 of them registers; 16.0% SLVT
   * - placed cells (logic, after scan swap, port buffers and repair of slew and load)
     - 62,942; 8,293 SLVT (13.2%)
   * - placed density
     - 61.5% of the L core (21,486 um² of cells and macros over 34,919 um²)
   * - WNS / TNS at SS, placed
     - -86.1 ps / -2,111.8 ps, 107 failing endpoints

Worst path of each stage
------------------------

From ``make 1600-stages`` on the placed database (placement estimates, SS).
A path is put into the stage of its endpoint, or of its start for the stall
and the configuration broadcast.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ps
     - Failing ends
     - Worst path
   * - input stream
     - -86.1
     - 70
     - ``s_axis_tuser`` to ``u_input.busy_q``
   * - column update
     - -26.4
     - 9
     - ``u_column_accum.difference_beat[0]`` to ``gd_sum1[18]`` of lane 0
   * - table read
     - -15.2
     - 1
     - ``index[0]`` to ``scale[9]`` of lane 1
   * - hollow sums
     - -11.4
     - 13
     - ``u_range_sums.delta_first`` to ``window_sum2[40]`` of lane 1
   * - multipliers
     - -10.2
     - 8
     - ``square_part[0]`` to ``group_sum[28]`` of lane 0
   * - square root
     - -8.4
     - 3
     - ``root_stage[6]`` remainder to ``root_stage[7]`` triple
   * - scale and compare
     - -3.8
     - 3
     - ``scale[7]`` to ``scaled_part[20]``
   * - SRAM inputs
     - +11.3
     - 0
     - ``u_input.beat_guard_half[0]`` to ``ce_in`` of line-buffer macro 0
   * - line-buffer read
     - +60.9
     - 0
     - ``rd_out[22]`` of macro 0 to ``lb_leave_gd[22]``
   * - stall and broadcast
     - +77.6
     - 0
     - ``u_output.stall_copy_local`` to ``u_config.stalls[31]``
   * - output and skid buffer
     - +95.2
     - 0
     - ``m_axis_tready`` to ``u_output.stall_copy_front``

The input stream is the one stage far outside the 31 ps gate. Its 70 failing
ends are all paths from ``s_axis_tuser`` (and the other stream inputs) through
the column and frame decode of ``cfar_input`` into its state registers: after
the 320 ps input budget, the port buffer and the wire from the west pins, the
decode has about 230 ps at SS and takes about 320. Every other stage misses by
26 ps or less with no setup repair yet.

The same netlist through the whole flow
---------------------------------------

To see what repair alone reaches, the unchanged netlist was taken on through
the clock tree, routing, the repair stage (with threshold-voltage recovery)
and the GDS, and timed by sign-off (``slack``, ``clocks``, ``electrical``,
``sdc``, ``constrained``; all passed):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
   * - clock tree (flow estimate)
     - -27.7 ps, TNS -298.5 ps
   * - routing (extracted, per stage)
     - input stream +4.0 ps, column update +2.4, scale +4.9, the rest +8 or more
   * - sign-off
     - setup +6.2 ps at SS (``s_axis_tuser`` to ``u_input.busy_q``), hold +5.1 ps at FF

With repair the input stream stays the binding path, 6 ps from failing, and
the stall copy into the STALLS counter is the worst stall row, +28.7 ps on the
final layout once the recovery has taken back every SLVT cell that left 25 ps.
The input stream therefore gets its register at the pins.
