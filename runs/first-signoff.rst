First whole sign-off runs
=========================

Two whole runs of the sign-off command on the routed block, both on the
57,400-cell netlist with the 25-stage threshold lane. The first ran at commit
a44c3d4 plus the fill fix (04289f7), the second at 55b717d with the CUT
delay, the stream reset synchronizer and the port buffers.

First run
---------

Most layout and timing checks passed at once: DRC, LVS, routing, equivalence,
slack (+20 ps setup, +4.5 ps hold over every mode and corner) and the clock
tree. What failed:

- Every bench run but ``registers`` failed on the detection flag::

     ERROR 4902.195 ns test=workload: frame 0 row 10 column 88: expected 000a92f4, got 010a92f4

  The threshold was right and the flag wrong. The line buffer gives the CUT
  row at the entering columns 2b and 2b+1, while the beat decides columns
  2b-10 and 2b-9, and the range unit passed the CUT pair on undelayed, so
  every pixel was compared on pixel (r, c+10). A five-entry history shifted by
  beat now holds the pair. Coverage, mutants, gate simulation, power and IR
  could not run until then.
- ``crossings``: the reset synchronizer's first stage fed both the second
  stage and a stream copy of it. The stream copy now has its own pair of
  flip-flops. The core acknowledges were listed under the names of the state
  registers, not of the acknowledge flip-flops.
- ``electrical``: 54 ports met logic with no buffer. Placement now buffers
  every switching port.
- ``structure``: 17 AHB inputs are never read (the two low address bits,
  ``htrans[0]`` and ``hwdata[31:18]``), now listed with their reason.
- ``sdc``: the scan ports had zero budgets in functional mode.

Second run
----------

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.165 % (at most 2.5), 36.2 mV at u_column_accum.g_macro[2].u_sram_bg.u_macro
           fail drop/VSS: 4.5691 % (at most 2.5), 32 mV at u_column_accum.g_macro[0].u_sram_gd.u_macro
   FAIL  sdc          19 of 21 items passed
   figures: bench_pixels_per_lane_cycle=1 bench_latency_cycles=39 synth_cells=57835
            core_area_um2=24654 power_mw=139.45 setup_slack_ns=0.016619 hold_slack_ns=0.00556

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - checks passed
     - 6
     - 26
   * - bench runs passing
     - 1 of 9
     - 9 of 9
   * - setup slack, worst mode and corner
     - +20.3 ps
     - +16.6 ps
   * - hold slack
     - +4.5 ps
     - +5.6 ps
   * - power on the workload
     - not run
     - 139.5 mW

The scan port budgets in functional mode were 0 against a limit entry of
[0, 0], which the ``sdc`` check reads as no budget; they are now 100 ps in
the SDC and in the limit entry. The mutant survivors and the static drop are
the open items that the next runs take up.
