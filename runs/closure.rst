Closure evidence
================

The requirements ask for two closure items. Both are shown on the layout of
commit 4582e6e, whose whole sign-off run (``make signoff``) gave SIGNOFF PASS.

Stall-enable and broadcast paths
--------------------------------

``make closure`` times, on the final layout with extracted parasitics at SS
and with the functional SDC (5% derates, 10% on the SRAMs, 21.3 ps setup
uncertainty), the worst path from each stall register copy to the clock-gate
enables, SRAM enables and registers it drives, and from the staged and
active configuration into both lanes and the front end. None of these paths
has an exception: each is a single-cycle path. Every slack is positive.

.. code-block:: text

   STALL: each copy to the clock-gate enables, SRAM enables and registers it reaches
   u_output.stall_copy_front$_SDFF_PP0_ -> clock gates          279.35 ps  u_input.u_gate_beat.u_cell/ENA
   u_output.stall_copy_front$_SDFF_PP0_ -> SRAM enables         238.15 ps  u_line_buffer.g_macro[3].u_sram.u_macro/ce_in
   u_output.stall_copy_front$_SDFF_PP0_ -> registers            150.32 ps  u_input.busy_q$_SDFF_PP1_/D
   u_output.stall_copy_lanes$_SDFF_PP0_ -> clock gates          237.20 ps  g_lane[1].u_threshold.u_gate_sum2.u_cell/ENA
   u_output.stall_copy_lanes$_SDFF_PP0_ -> SRAM enables       no such load
   u_output.stall_copy_lanes$_SDFF_PP0_ -> registers            353.08 ps  u_config.commit_state[0]$_SDFFE_PP0P_/D
   u_output.stall_copy_local$_SDFF_PP0_ -> clock gates        no such load
   u_output.stall_copy_local$_SDFF_PP0_ -> SRAM enables       no such load
   u_output.stall_copy_local$_SDFF_PP0_ -> registers             72.45 ps  u_config.snapshot_stalls[31]$_DFFE_PP_/D
   u_output.stall_copy_middle$_SDFF_PP0_ -> clock gates         217.87 ps  u_column_accum.g_lane[0].u_gate_linear.u_cell/ENA
   u_output.stall_copy_middle$_SDFF_PP0_ -> SRAM enables        241.15 ps  u_column_accum.g_macro[1].u_sram_gd.u_macro/ce_in
   u_output.stall_copy_middle$_SDFF_PP0_ -> registers           241.15 ps  u_column_accum.g_macro[1].u_sram_gd.u_macro/ce_in
   
   BROADCAST: staged and active configuration into both lanes and the front end
   staged reciprocal -> lane copies                             456.44 ps  g_lane[1].u_threshold.recip[9]$_SDFFE_PP0P_/D
   staged floor -> lane copies                                  474.75 ps  g_lane[1].u_threshold.floor_level[6]$_SDFFE_PP1P_/D
   staged guard -> front end                                    386.59 ps  u_input.beat_guard_half[0]$_DFF_P_/D
   active table -> lane table reads                             268.06 ps  g_lane[1].u_threshold.scale[12]$_DFF_P_/D
   staged table -> active table                                 487.79 ps  u_config.g_active[13].group_value[10]$_SDFF_PP0_/D
   
   SS, OCV derates 5% (10% on the SRAMs), setup uncertainty 21.3 ps, single-cycle paths

The ``local`` copy drives only the STALLS counter and its snapshot, and the
``lanes`` copy the lanes' clock gates, so they reach no SRAM.

Sustained run under backpressure
--------------------------------

The bench's ``workload`` run feeds one frame of 48 lines without gaps, holds
``m_axis_tready`` low in random cycles, flushes at the end, and checks every
output beat bit-exact against the reference model. It passes on the RTL and,
in sign-off's ``gatesim`` check, on the synthesized and final netlists from
three random starts and from all ones. Its figures::

   figures: bench_pixels_per_lane_cycle=1 bench_latency_cycles=39

One pixel a lane a cycle is the specification's throughput, and 39 cycles is
within its 40-cycle latency bound. The latency is measured in the runs
without backpressure, on every decision.
