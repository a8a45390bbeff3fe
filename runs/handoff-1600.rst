Speed grade hand-off: one script a check, and one clean run
===========================================================

After release 1600-v1.0 the project held its floorplan and scan check in
three forks, one a layout kind, and the scan-chain walk a fourth time in the
scan shift trace. The spare procedures, the ECO pictures and the port
constraints were forked in the same way. We made each of them one script
that reads the level's own settings, ran the grade's two decode cases that
had only been argued, and then rebuilt and signed off every level from a
fresh clone at one commit. No RTL, limit, layout setting or released final
DEF changed.

One script each
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Script
     - Before (lines)
     - After (lines)
   * - Floorplan and scan check, chain walk
     - ``scripts/check_floorplan.tcl``, ``check_floorplan_x1.tcl``,
       ``check_floorplan_1600.tcl``, ``scan_shift_chains.tcl``: 2,222
     - ``scripts/check_floorplan.tcl``, ``scan_chains.tcl``,
       ``scan_shift_chains.tcl``, ``flow/check_settings.tcl``,
       ``flow/x1/check_settings.tcl``: 1,116
   * - Spare procedures
     - ``flow/spares.tcl``, ``flow/spare_cells.tcl``: 787
     - the same two, with every procedure in ``spare_cells.tcl``: 530
   * - Pictures
     - ``flow/picture.tcl``, ``eco_picture.tcl``, ``metal_picture.tcl``,
       ``spare_picture.tcl``: 259
     - ``flow/picture.tcl``: 184
   * - Floorplans
     - ``flow/floorplan.tcl``, ``flow/x1/floorplan.tcl``: 608
     - the same two with ``flow/outline.tcl`` and ``flow/macros.tcl``: 526
   * - Port constraints
     - ``constraints/cfar_ports.tcl``, ``cfar_x1_ports.tcl``: 137
     - ``constraints/cfar_ports.tcl``: 76

The records One floorplan and scan check and Flow scripts give the check
and the layout scripts in full. In short:

- The check takes the outline kind and its targets from each level's check
  settings, which the layout does not read, so no stage reruns. On the nine
  database and target pairs (four released final layouts, release 1.1's
  placed one, and the placed and final layouts of ``cfar_x1`` and
  ``cfar_1600``) every verdict and figure is as before. The releases'
  layouts now also pass the grade's extra L checks (macros inside the core,
  untapped rows, ports with a pin, wiring on M8 and M9, chain balance). All
  48 planted faults that call the check or the scan shift still fail with
  their text.
- The spare stage, the three floorplan stages and all seven pictures were
  rerun. Every database, DEF and picture came out the same byte for byte,
  so no later stage reran. What stays in each floorplan is what differs
  between the L and the rectangle (utilization, notch, column rows, the
  read-path region and the pins), because the one-lane settings would need
  an outline setting, and adding it would make every one-lane stage rerun.
- The two port files differed in the SRAM masters that carry the macro
  derate and in the clk-to-hclk hold exception, which the one-lane mode
  SDCs state themselves. The one-lane SDCs now set ``sram_masters`` and
  ``clk_to_hclk_hold_by_mode`` before they source the shared file. The
  output edge is a floorplan matter and is not in the constraints. The
  router read each of the five mode SDCs on its level's final database,
  and the release SDC on the eco, spare and metal layouts too, old and new,
  before and after the tree and with and without the views' switch: all 32
  ``write_sdc`` files were the same byte for byte. A copy
  that left out ``clk_to_hclk_hold_by_mode`` gave two extra hold
  exceptions in the one-lane shift SDC.

``duplicates`` over the three folders, pairs of six or more shared lines,
before (cedde72) and after (4528616):

.. list-table::
   :header-rows: 1

   * - Folder
     - Pairs before
     - Pairs after
   * - ``scripts/``
     - 25
     - 17
   * - ``flow/``
     - 24
     - 15
   * - ``constraints/``
     - 1
     - 0

The rows that paired the forks are gone:

.. code-block:: text

   before
   scripts  D1 check_floorplan_1600.tcl:534-621 ~ check_floorplan_x1.tcl:590-677 (+24 more runs)
   scripts  D2 check_floorplan.tcl:370-448 ~ check_floorplan_1600.tcl:546-624 (+15 more runs)
   scripts  D3 check_floorplan.tcl:370-445 ~ check_floorplan_x1.tcl:602-677 (+11 more runs)
   scripts  D4 check_floorplan.tcl:397-428 ~ scan_shift_chains.tcl:34-65
   scripts  D5 check_floorplan_1600.tcl:573-604 ~ scan_shift_chains.tcl:34-65
   scripts  D6 check_floorplan_x1.tcl:629-660 ~ scan_shift_chains.tcl:34-65
   scripts  D11 check_floorplan_x1.tcl:520-528 ~ check_floorplan_x1.tcl:538-546 shape
   scripts  D13 check_floorplan.tcl:282-289 ~ check_floorplan.tcl:297-304 shape
   scripts  D14 check_floorplan_1600.tcl:460-467 ~ check_floorplan_1600.tcl:475-482 shape
   flow     D1 spare_cells.tcl:151-201 ~ spares.tcl:215-265 (+7 more runs)
   flow     D2 floorplan.tcl:1-55 ~ x1/floorplan.tcl:1-54 (+6 more runs)
   flow     D3 eco_picture.tcl:1-32 ~ spare_picture.tcl:1-29 (+1 more run)
   flow     D4 eco_picture.tcl:1-32 ~ metal_picture.tcl:1-31
   flow     D5 metal_picture.tcl:1-31 ~ spare_picture.tcl:1-29
   flow     D11 eco_picture.tcl:12-22 ~ picture.tcl:13-25
   flow     D13 metal_picture.tcl:13-23 ~ picture.tcl:13-25
   flow     D14 picture.tcl:13-25 ~ spare_picture.tcl:11-21
   flow     D17 x1/floorplan.tcl:125-131 ~ x1/floorplan.tcl:144-150 shape
   constraints D1 cfar_ports.tcl:5-66 ~ cfar_x1_ports.tcl:5-66

   after
   scripts  D1 decode_cases.py:103-121 ~ stall_snapshot_bench.py:425-443 shape (+1 more run)
   flow     D1 1600/settings.tcl:10-26 ~ x1/settings.tcl:77-96
   flow     D3 1600/settings.tcl:14-27 ~ spares.tcl:14-27
   flow     D4 spares.tcl:14-26 ~ x1/settings.tcl:84-96
   flow     D8 floorplan.tcl:71-80 ~ x1/floorplan.tcl:46-57 (+1 more run)
   constraints no duplicates

The rows after are those that touch the files above. The first is new: the
log readers of the decode runs and the stall snapshots share a shape, but
not a pattern or a verdict line. The spare settings (counts, mix, ties) stay
in each level's settings file, since those files are inputs of every stage
of their level. The ten lines at ``floorplan.tcl:71-80`` check that the line
buffer fits, against the notch in the L and the whole north edge in the
rectangle. The other rows (ECO scripts, boilerplate stage headers, Python
scripts) are as before.

The speed grade's decode cases
------------------------------

The record Speed grade decode cases gives the two directed runs in full. A
flush request that reaches the core while a beat waits in the port register
(five trials in the decode cycle, offsets -2 to 3), and mid-line frame
starts that wait there through output holds of 1, 2, 3, 5 and 8 cycles (one
ending in the decode cycle), both pass bit-exact against the model and
against the ``s_axis_tready`` rules, on the RTL and on the final netlist.
The stall snapshot run now runs on the final netlist too. No case failed on
the released RTL, so there is no miss.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Final netlist
   * - ``1600-flush-decode``
     - FLUSH DECODE CHECK PASS
     - FLUSH DECODE CHECK PASS
   * - ``1600-frame-stall``
     - FRAME STALL CHECK PASS
     - FRAME STALL CHECK PASS
   * - ``1600-stall-snapshots``
     - STALL SNAPSHOT CHECK PASS
     - STALL SNAPSHOT CHECK PASS

Seven planted faults were added to the grade's sign-off configuration (52
in all). Each was first run by hand and failed with its text, and all 52
failed in the clean run's ``faults`` check below.

Clean-checkout run at 4528616
-----------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
4528616 with an empty build folder, alone on the machine, and took 85 min
5 s (5,105 s, exit 0):

.. code-block:: text

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_metal: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cfar_x1: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cfar_1600: 30 passed; not applicable: frozen, antenna, levels, record

Planted faults caught: 18 of 18, 3 of 3, 4 of 4, 4 of 4, 35 of 35 and 52
of 52, in the same order. The figures that ``--record`` wrote are those
already in runs/signoff.csv, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Final DEF (sha256)
     - Release's DEF
   * - ``cfar``
     - +29.3
     - +6.2
     - 133.67
     - 08461981cc12
     - same (1.1)
   * - ``cfar_eco``
     - +29.8
     - +5.9
     - 133.73
     - 967fdb4cb182
     - same (1.2)
   * - ``cfar_spare``
     - +29.7
     - +6.0
     - 133.73
     - 5ce43c54857a
     - same (spare base)
   * - ``cfar_metal``
     - +29.7
     - +6.3
     - 133.73
     - 2b9bd9f6fb2a
     - same (1.3)
   * - ``cfar_x1``
     - +30.5
     - +6.6
     - 101.84
     - fbb2744b32c1
     - same (x1-v1.0)
   * - ``cfar_1600``
     - +17.6
     - +4.8
     - 151.46
     - ed2d4c4f7ef7
     - same (1600-v1.0)

Every project check in the run passed: the reset check on RTL and netlists
(11 runs), scan shift through every chain on all six layouts, the flow
check (6), the floorplan and scan check (6), lanes (5), the abstract (5),
Liberty (5), drop-in (4) and library (2) view checks, the released bench
runs in the project's simulator (30 runs, 27 passed and the three listed
``resets`` runs failed as expected), the saturated wrap, the one-lane stall
mark, and the grade's STALLS, stall snapshot and decode runs on RTL and
netlist. The SRAM leads of the grade read 16.3 to 81.5 ps at SS and 7.4 to
39.8 ps at FF, as at release.

CI
--

``.ci/run`` on a fresh clone of 4528616 with an empty HOME, alone on the
machine before the clean run, ended with "40 passed, 0 failed" in 20 min
43 s (1,243 s), within the 30-minute aim. The two new steps are the grade's
RTL decode runs.

Not run or still open
---------------------

- No run judges the flush that meets a held mid-line frame start, and the
  interface gives when ``s_axis_tready`` falls but not the cycle it rises.
  The decode runs take that cycle from ``cfar`` and were checked on release
  1.3's RTL.
- The netlist runs have no timing, and the RTL assertions are not in the
  netlist.
- The decode runs are not an extra bench of sign-off's coverage and
  mutants.
