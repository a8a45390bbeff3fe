One floorplan and scan check
============================

The floorplan and scan check holds the placed and final layouts of every level
to the floorplan and scan targets. It had grown into three copies: one for the
release's L (``cfar``, ``cfar_eco``, ``cfar_spare``, ``cfar_metal``), one for
the rectangle of ``cfar_x1`` and one for the L of ``cfar_1600``, about 2,080
lines that shared runs of 60 to 90 lines. The scan chain walk stood in each of
them and a fourth time in the scan shift's chain trace.

We merged them into one script, ``scripts/check_floorplan.tcl``. The spare
flip-flop rule and the chain walk now stand once in ``scripts/scan_chains.tcl``,
which the check and ``scripts/scan_shift_chains.tcl`` both source. No layout
settings file changed, so no layout stage runs again and every released DEF
stays as it is.

Settings
--------

The check reads the flow settings, then the level's own settings, then the
check targets, then the level's own check targets.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout settings
     - Check targets
   * - ``cfar``, ``cfar_eco``, ``cfar_spare``, ``cfar_metal``
     - ``flow/settings.tcl``
     - ``flow/check_settings.tcl``
   * - ``cfar_x1``
     - and ``flow/x1/settings.tcl``
     - and ``flow/x1/check_settings.tcl``
   * - ``cfar_1600``
     - and ``flow/1600/settings.tcl``
     - ``flow/check_settings.tcl``

The check targets are those that the copies held as their own: the outline
(L or rectangle), the macro counts, the 30 um reach of the output pins, M7 as
the top signal layer, M8 and M9 for the straps, 64 pins on ``scan_en`` and 10%
chain balance. ``cfar_x1`` adds the rectangle, four column macros, the 62%
start utilization and its fabric chain, which takes core flip-flops at its
head. The grade needs no file of its own, and none may stand in ``flow/1600``
because every Tcl file there is an input of the grade's stages. The spare
checks run where the level's settings give a spare mix (``cfar_x1`` and
``cfar_1600``), and the spares' notch keep-out where they give
``spare_notch_keepout``.

The chain walk now follows each chain from its scan output back to a scan
input, as the scan shift did. The release and grade checks had walked forward
from the scan input. Both give the same chains on every layout below, and a
broken chain is now reported under its scan output's index.

Results
-------

We ran each caller of the old copies on the clean databases of the main
build, then the same targets after the change. Every run took 2 to 5 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Lines before
     - Lines after
     - Verdict before and after
     - Difference
   * - ``cfar``
     - ``2_place.odb`` (``check-floorplan``)
     - 57
     - 66
     - all passed
     - see below
   * - ``cfar``
     - ``5_final.odb`` (``floorplan-check``)
     - 57
     - 66
     - all passed
     - see below
   * - ``cfar_eco``
     - ``5_final.odb``
     - 57
     - 66
     - all passed
     - see below
   * - ``cfar_spare``
     - ``5_final.odb`` (``spare-floorplan``)
     - 57
     - 66
     - all passed
     - see below
   * - ``cfar_metal``
     - ``5_final.odb``
     - 57
     - 66
     - all passed
     - see below
   * - ``cfar_x1``
     - ``2_place.odb``, ``5_final.odb``
     - 67, 67
     - 67, 67
     - all passed
     - none, byte for byte
   * - ``cfar_1600``
     - ``2_place.odb``, ``5_final.odb``
     - 70, 70
     - 70, 70
     - all passed
     - none, byte for byte

The release's levels now take the grade's check of the L, which is the same
outline with the same macros, pins and rules. Of their 57 lines, 35 are
unchanged and 21 carry the same figures in the grade's words: ``chain N`` is
now ``scan chain N``, the macro lines give the count against 6 and 8, ``no row
reaches into the notch`` reads ``0 rows reach into the notch``, and the signal
and shape summaries read as in the grade. The line ``port edges (0
misplaced)`` gives way to the grade's two port lines, which also judge the pin
layer and unplaced pins. Nine lines are new, all PASS on the five databases:

- ``0 cells over a macro``, ``0 cells inside the 1.0 um macro halo`` and
  ``14 macros inside the core``
- ``0 of 440 rows without a TAPCELL_ASAP7_75t_L``
- ``every signal port has an edge and a pin``
- ``0 signal nets with special wiring`` and ``2 supply nets with straps on M8
  and M9``
- ``8 scan inputs, no more``
- ``clk chains from 2243 to 2245 flip-flops, the longest 0.1% over the
  shortest`` (``cfar``), 2243 to 2316 and 3.3% on the three later levels,
  whose chain 4 grew in release 1.2's stitch

The line ``supply pins on M9`` now follows the wiring lines, in the grade's
order. A release database without the notch blockage stopped the old check
with a script error after its FAIL line. It now fails with the FAIL line and
``Floorplan check: 1 failed``.

Scan shift
----------

The chain trace of ``scripts/scan_shift_chains.tcl`` ran before and after on
each level's final DEF. Its log lines, ``chains.f`` and the netlist it writes
are identical on all six levels. ``make scan-shift`` then passes on each:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flip-flops on chains
     - Unused spares
     - Simulation
   * - ``cfar``
     - 16,951
     - 0
     - 2277-bit pattern returns on 8 chains
   * - ``cfar_eco``
     - 17,054
     - 0
     - 2348-bit pattern returns on 8 chains
   * - ``cfar_spare`` (DEF and database)
     - 17,054
     - 68
     - 2348-bit pattern returns on 8 chains
   * - ``cfar_metal``
     - 17,054
     - 68
     - 2348-bit pattern returns on 8 chains
   * - ``cfar_x1``
     - 12,224
     - 58
     - 1560-bit pattern returns on 8 chains
   * - ``cfar_1600``
     - 17,091
     - 74
     - 2293-bit pattern returns on 8 chains

Planted faults
--------------

We reran every planted fault that calls a floorplan check or the scan shift,
48 in all, each on a copy of its level's databases, before and after the
change. All 48 fail after the change with their expected text, as before, and
the same commands pass on the clean copies.

.. list-table::
   :header-rows: 1

   * - Command
     - Faults
     - After
   * - ``make check-floorplan``
     - 3 of ``cfar``
     - caught
   * - ``make scan-shift``, ``make x1-scan-shift``, ``make 1600-scan-shift``
     - ``scan_shift_swapped_inputs`` at three levels, ``spare_flop_off_chain``
     - caught
   * - ``make spare-floorplan``
     - ``spare_flop_off_chain_floorplan``
     - caught
   * - ``make x1-check-floorplan``, ``make x1-floorplan-check``
     - 19 of ``cfar_x1``
     - caught
   * - ``make 1600-check-floorplan``, ``make 1600-floorplan-check``
     - 21 of ``cfar_1600``
     - caught

Four faults print differently:

- ``x1_floorplan_cross_domain_chain`` and
  ``1600_floorplan_cross_domain_chain`` name the two joined chains by their
  scan outputs, so the figures of the two chain lines trade places. In
  ``cfar_x1`` the line with ``in the order clk then hclk then clk`` is now
  ``scan chain 6``. In the grade the ``clk`` chain balance fails as well
  (1270 to 2261 flip-flops).
- ``floorplan_turned_macro`` fails three lines where it failed two, because
  the turned macro also leaves the core.
- ``x1_floorplan_unplaced_pin`` now names the pin (``1 unplaced: scan_en``).

Duplicates and size
-------------------

Before, ``duplicates --repo scripts --most 40`` gave 25 pairs. Nine of them
lay in the three copies and the chain trace, the longest three being::

  D1 check_floorplan_1600.tcl:534-621 ~ check_floorplan_x1.tcl:590-677 (+24 more runs)
  D2 check_floorplan.tcl:370-448 ~ check_floorplan_1600.tcl:546-624 (+15 more runs)
  D3 check_floorplan.tcl:370-445 ~ check_floorplan_x1.tcl:602-677 (+11 more runs)

After, it gives 16 pairs, none of them in these scripts.

.. list-table::
   :header-rows: 1

   * - File
     - Lines before
     - Lines after
   * - ``scripts/check_floorplan.tcl``
     - 502
     - 922
   * - ``scripts/check_floorplan_x1.tcl``
     - 817
     - removed
   * - ``scripts/check_floorplan_1600.tcl``
     - 759
     - removed
   * - ``scripts/scan_shift_chains.tcl``
     - 144
     - 69
   * - ``scripts/scan_chains.tcl``
     - none
     - 101
   * - ``flow/check_settings.tcl``, ``flow/x1/check_settings.tcl``
     - none
     - 24
   * - Total
     - 2,222
     - 1,116

Not run
-------

We ran the floorplan and scan-shift steps of the level checks, not the whole
``*-checks`` targets, ``make ci`` or sign-off's faults check.
